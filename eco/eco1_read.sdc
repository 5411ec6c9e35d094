#------------------------------------------------------------------------------
# eco1_read.sdc : budgets of the read data patch
#------------------------------------------------------------------------------
# The patch sits between the response registers and the read multiplexer of
# release 1.1, whose data arrives about 10.9 ns into the 12.5 ns crossing
# budget at ss. The patch gets what is left, less the registers' setup.
create_clock -name patch_clk -period 12.5

set_input_delay  10.9 -clock patch_clk [get_ports {rdata_d* error_d}]
set_input_delay  2.0  -clock patch_clk [get_ports {req_addr* start ion_* electron_*}]
set_output_delay 1.0  -clock patch_clk [get_ports {rdata_next* error_next}]
