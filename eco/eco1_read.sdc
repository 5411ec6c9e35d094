#------------------------------------------------------------------------------
# eco1_read.sdc : budgets of the read data patch
#------------------------------------------------------------------------------
# The patch sits between the response registers and the read multiplexer of
# release 1.1, whose data arrives about 10.9 ns into the 12.5 ns crossing
# budget at ss. The patch gets what is left, less the registers' setup. The
# address comes from the hclk side over long wires, and a trial with 2.0 ns
# here left a carry chain behind the address select that missed by 0.12 ns.
create_clock -name patch_clk -period 12.5

set_input_delay  10.9 -clock patch_clk [get_ports {rdata_d* error_d}]
set_input_delay  2.0  -clock patch_clk [get_ports {ion_* electron_*}]
set_input_delay  6.0  -clock patch_clk [get_ports {req_addr* start}]
set_output_delay 1.0  -clock patch_clk [get_ports {rdata_next* error_next}]
