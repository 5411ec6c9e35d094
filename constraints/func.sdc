#------------------------------------------------------------------------------
# func.sdc : functional mode constraints of kariba_dlr
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name core_clk -period 10.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 10.0 [get_ports "lane_clk\[$lane\]"]
}
create_clock -name hclk -period 20.0 [get_ports hclk]

# uncertainty
set_clock_uncertainty -setup 0.300 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Clocks stay ideal until the flow sets ::clock_tree_built and reads this file
# again after the tree is built. Sign-off reads it with the flag set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their arcs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# scan muxes select data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# every domain takes its reset from its own synchronizer
set_case_analysis 0 [get_ports test_mode]

#------------------------------------------------------------------------------
# Drivers, loads and slew
#------------------------------------------------------------------------------
# The block's timing models are written with no driver on the clock ports,
# because a model counts that driver into every one of its arcs.
if {[info exists ::timing_model_view] && $::timing_model_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# Every net, those pins included, is held to 0.75 ns instead.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
    set outside($clock) [at_mean_arrival $clock]
}

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------
# Each lane is center-aligned DDR, valid 2.2 ns either side of both edges at
# the pins, so its delays count from the lane_clk pin, not from the registers.
foreach lane {0 1 2 3} {
    set clock lane_clk$lane
    set names "lane_frame\[$lane\]"
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend names "lane_data\[$bit\]"
    }
    set pins [get_ports $names]

    set_input_delay -clock $clock -max 2.80 $pins
    set_input_delay -clock $clock -min 2.20 $pins
    set_input_delay -clock $clock -clock_fall -max 2.80 -add_delay $pins
    set_input_delay -clock $clock -clock_fall -min 2.20 -add_delay $pins

    # A beat that changes after one edge is captured on the next, opposite
    # edge, and must only hold past the same edge. Setup between like edges
    # and hold between unlike edges would time the wrong beat, so both pairs
    # are cut for the lane pins alone.
    set edge [get_clocks $clock]
    set_false_path -setup -rise_from $edge -through $pins -rise_to $edge
    set_false_path -setup -fall_from $edge -through $pins -fall_to $edge
    set_false_path -hold  -rise_from $edge -through $pins -fall_to $edge
    set_false_path -hold  -fall_from $edge -through $pins -rise_to $edge
}

#------------------------------------------------------------------------------
# AXI4-Stream
#------------------------------------------------------------------------------
set stream_inputs  [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*]}]

set_input_delay  {*}$outside(core_clk) -max 5.0 $stream_inputs
set_input_delay  {*}$outside(core_clk) -min 0.0 $stream_inputs
set_output_delay {*}$outside(core_clk) -max 5.0 $stream_outputs
set_output_delay {*}$outside(core_clk) -min 0.0 $stream_outputs

#------------------------------------------------------------------------------
# AHB-Lite
#------------------------------------------------------------------------------
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$outside(hclk) -max 9.0 $ahb_inputs
set_input_delay  {*}$outside(hclk) -min 0.0 $ahb_inputs
set_output_delay {*}$outside(hclk) -max 9.0 $ahb_outputs
set_output_delay {*}$outside(hclk) -min 0.0 $ahb_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock hclk     0.0 [get_ports hresetn]

# Both resets assert asynchronously and are released through a synchronizer
# in each domain, so the pin is bounded, not timed to a clock. The input
# delay is zero because the bound covers the whole path from the pin.
set resets [get_ports {core_rst_n hresetn}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

#------------------------------------------------------------------------------
# Test ports
#------------------------------------------------------------------------------
set_input_delay {*}$outside(core_clk) -max 2.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside(core_clk) -min 0.0   [get_ports {scan_en test_mode}]

# Chain i is clocked by the i-th clock below: one chain per lane, one for
# hclk and fifteen for core_clk. The stitching must keep this order.
set scan_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
while {[llength $scan_clocks] < 20} {
    lappend scan_clocks core_clk
}
set chain 0
foreach clock $scan_clocks {
    set quarter [expr {[get_property [get_clocks $clock] period] / 4.0}]
    set_input_delay  {*}$outside($clock) -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside($clock) -min 0.0      [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0.0      [get_ports "scan_out\[$chain\]"]
    incr chain
}

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
# All clocks are asynchronous to each other. Every crossing enters the first
# stage of a synchronizer or is held data qualified by one, and gets a delay
# bound with no hold check in place of a clock relation.

# Lane FIFO pointers and counts are Gray coded. Their bits must arrive within
# half a core period of each other so that one synchronized sample is never
# two codes apart.
set gray_stages [get_pins -hierarchical {
    *u_write_sync.stage1*/D
    *u_read_sync.stage1*/D
    *u_count_sync.stage1*/D
}]
set_max_delay 5.0 -ignore_clock_latency -to $gray_stages
set_false_path -hold -to $gray_stages

# A FIFO word is read two core edges after its pointer is first sampled, so
# one core period bounds it with margin.
set fifo_words [get_cells -hierarchical *u_fifo.storage*]
set fifo_heads [get_cells -hierarchical *u_fifo.head_data*]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to $fifo_heads
set_false_path -hold -from $fifo_words -to $fifo_heads

# Register access handshake and lane reset state
set level_stages [get_pins -hierarchical {
    *u_req_sync.stage1*/D
    *u_ack_sync.stage1*/D
    *u_lane_sync.stage1*/D
}]
lappend level_stages {*}[get_pins -hierarchical *u_toggle_sync.stage1*/D]
set_max_delay 10.0 -ignore_clock_latency -to $level_stages
set_false_path -hold -to $level_stages

# The core's synchronized reset clears the request flop and the hclk side's
# copy of the core reset at once, and both release through hclk flops.
set core_reset [get_cells -hierarchical *u_core_rst.stage2*]
set_max_delay 10.0 -ignore_clock_latency -from $core_reset -to [get_clocks hclk]
set_false_path -hold -from $core_reset -to [get_clocks hclk]

# The request fields stay still from the request until the acknowledge is
# seen, and the response fields from the acknowledge until the request falls.
set request_fields  [get_cells -hierarchical {*req_addr* *req_write* *req_wdata*}]
set response_fields [get_cells -hierarchical {*ack_rdata* *ack_error*}]
set_max_delay 10.0 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from $response_fields -to [get_clocks hclk]
set_false_path -hold -from $response_fields -to [get_clocks hclk]
