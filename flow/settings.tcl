#------------------------------------------------------------------------------
# settings.tcl : layout settings of kariba_dlr by stage
#------------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

#------------------------------------------------------------------------------
# Design and files
#------------------------------------------------------------------------------
set design_name  kariba_dlr
set results_dir  [setting_from_env RESULTS_DIR         $project_dir/build/layout]
set netlist_file [setting_from_env SYNTH_NETLIST_FILES $project_dir/build/synth/kariba_dlr.v]
set sdc_file     [setting_from_env SDC_FILE            $project_dir/constraints/func.sdc]
set thread_count [expr {min(8, [setting_from_env NUM_CORES 8])}]
set views_dir    $results_dir/views

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
# The cell LEFs are the flow platform's copies of the kit's, which sign-off
# reads too: the kit's own cell LEF gives other antenna figures, and a layout
# repaired by it broke the antenna rule on 19 nets at sign-off.
set platform_dir [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/lef
set tech_lef     $platform_dir/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/sky130_fd_sc_hd_merged.lef
set slow_lib     $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir     $kit_dir/sky130_sram_macros
set ring_master  sky130_sram_2kbyte_1rw1r_32x512_8
set map_master   sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $ring_master $map_master]

set site_name    unithd
set site_width   0.46
set row_height   2.72
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
# These cells break the rule npc.2 beside some neighbours, so each keeps a
# site free on either side in every legalization. In run 006 an o21ai_0 or a
# clkbuf_1 abutting the left edge of an and2_0 gave all nine markers.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set dont_use     {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# Wire estimates per um (kOhm, pF) from the kit's nominal extraction rules,
# for a minimum-width wire with one free track on each side
set layer_rc {
    met1  8.93e-4  0.73e-4
    met2  8.93e-4  1.45e-4
    met3  1.57e-4  1.34e-4
    met4  1.57e-4  1.77e-4
    met5  1.78e-5  1.37e-4
}
set signal_rc_layers {met2 met3}
set clock_rc_layers  {met3 met4}

# Scale of the estimates (resistance, capacitance) per corner, fitted on a
# routed database: extraction with the maximum rules read 33% more signal
# resistance and 26% more capacitance than the global-route estimate, and
# with the minimum rules 2% and 3% more. Unscaled, repair at global route
# met setup that extraction then missed by 0.18 ns.
set rc_scale {
    slow  {1.33 1.26}
    fast  {1.02 1.03}
}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# The outline was fixed at RTL freeze, where the frozen netlist's cells and
# the macros filled 45% of the L core. It is drawn from these figures, never
# from the cell area, so that later RTL raises the utilization and never
# grows the die. Sizes in um, on the site and row grid.
set die_width          2782.54
set die_height         2464.32
set notch_width        1113.20
set notch_height       1232.16
set start_utilization  0.45

# The core margins are whole sites and rows, so that the L's corners fall on
# the row grid. Macros sit flush with the core edge, and the margin is then
# their routing channel toward the outline.
set core_margin_x      [expr {44 * $site_width}]
set core_margin_y      [expr {8 * $row_height}]
set tap_distance       14

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
# Channels in um. The stream channel between map1v and map1w takes the 66
# stream pins at two met3 tracks each. Between ring0 and the notch the lane
# clearance holds lanes 0 and 1's capture flops and FIFO write side.
set macro_channel  80
set stream_channel 120
set edge_channel   20
set lane_clearance 140
set macro_halo     4
set channel_mouth  40

# Reach of the south corner blockages along a map's south face. With 40 um,
# release 3.4's placement overflowed global routing by one track under
# map0w's south face 55 um west of its east corner, where release 3.3's
# tightest area (114%) already lay; with 60 um and 80 um the tightest area
# moved west and global routing ended without overflow, at 116% and 115%
# (run 049).
set corner_reach   80

# Instance paths of the wrappers' macros: the detector and layer are read from
# the first number after these words
set detector_pattern {det[^0-9]*([0-9]+)}
set layer_pattern    {layer[^0-9]*([0-9]+)}

# Orientations from the LEF pin faces
#   map  S: din0 dout0 wmask0 clk0 addr1[7:4]  W: addr0 csb0 web0
#        E: addr1[3:1] csb1                    N: dout1 clk1 addr1[0]
#   ring as the map, with clk0 on W
set macro_orient {
    map0u R0  map0v R0  map0w R0
    map1u R0  map1v R0  map1w R0
    ring0 MY  ring1 MX
}

#------------------------------------------------------------------------------
# Spares
#------------------------------------------------------------------------------
# Groups of spare cells, placed and fixed ahead of global placement. The plan
# gives every cell's place and tie net (specification, section 9.5).
set spare_plan $flow_dir/spare_plan.txt

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set lane_pin_pitch       4.6
set stream_pin_pitch     1.36
set core_clk_share       0.58

# Lane centres as shares of their notch edge, from the die's west edge for
# lanes 0 and 1 and from its south edge for lanes 2 and 3
set lane_position {0 0.40  1 0.72  2 0.64  3 0.30}

# Pin rows by interface, west to east on the north edge and north to south on
# the east edge. A range names the bits of a bus.
set ahb_pins {
    haddr[0:15] hsel htrans[0:1] hwrite hsize[0:2] hready hwdata[0:31]
    hclk hresetn hrdata[0:31] hreadyout hresp
}
set test_pins   {core_rst_n test_mode scan_en}
set stream_pins {m_axis_tready m_axis_tvalid m_axis_tdata[0:63]}

#------------------------------------------------------------------------------
# Lane capture regions
#------------------------------------------------------------------------------
# Box depth from the core edge and overhang past the lane's end pins, in um,
# and the gates searched back from a flop's D for a lane pin
set capture_depth       40
set capture_overhang    40
set capture_reach       100
set capture_logic_depth 4

# Box of a lane's other registers behind its capture box: depth from the
# core edge and overhang past the lane's end pins, in um. The depth leaves
# a 20 um channel to ring0 and ring1, which stand lane_clearance from the
# notch, because global routing was tightest at ring1's west face with 10.
set lane_depth          120
set lane_overhang       150

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
set power_net   VPWR
set ground_net  VGND
set rail_layer  met1
set rail_width  0.48
# Straps: layer, width, pitch and offset in um
set strap_v     {met4 1.6 54.28 13.57}
set strap_h     {met5 3.2 54.4  13.6}
set grid_layers {met1 met4 met5}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
# The RTL's 20 scan ports fix the chain count, so the core chains grew with
# the registers added after RTL freeze (15,623 core flops, 1,042 a chain)
set chain_count       20
set chain_max_length  1100
set chain_balance     0.10
set scan_buffer_cell  sky130_fd_sc_hd__buf_2

# Chain i is clocked by the i-th port below, as the constraints time it, and
# the chains after them by core_clk
set chain_clock_ports {lane_clk[0] lane_clk[1] lane_clk[2] lane_clk[3] hclk}
set core_clock_port   core_clk

# scan_en tree: sinks per leaf and per trunk buffer, and cells by level
set enable_fanout       16
set enable_trunk_fanout 8
set enable_leaf_cell    sky130_fd_sc_hd__buf_4
set enable_trunk_cell   sky130_fd_sc_hd__buf_12
set enable_root_cell    sky130_fd_sc_hd__buf_16

# Scan twins, which keep every other pin's name
set scan_twin {
    dfxtp  sdfxtp
    dfrtp  sdfrtp
    dfrtn  sdfrtn
    dfstp  sdfstp
    dfsbp  sdfsbp
    dfrbp  sdfrbp
    dfbbp  sdfbbp
    dfbbn  sdfbbn
    dfxbp  sdfxbp
    edfxtp sedfxtp
    edfxbp sedfxbp
}

#------------------------------------------------------------------------------
# Placement and routing layers
#------------------------------------------------------------------------------
set signal_layers met1-met4
set clock_layers  met3-met4
set place_density 0.55
set slew_margin   10
# Sign-off's extraction gave a routed net to a map's din0 0.7887 ns where the
# ECO stage's gave 0.703 ns, 12% more, so routed nets keep 15% below the limit
set routed_slew_margin 15
set test_case_ports {scan_en test_mode}
set cap_margin    10
set report_paths  10

#------------------------------------------------------------------------------
# Stage databases
#------------------------------------------------------------------------------
proc stage_file {name {ext odb}} {
    return $::results_dir/$name.$ext
}

proc open_stage {name} {
    set_thread_count $::thread_count
    read_db [stage_file $name]
    read_liberty $::slow_lib
    foreach master $::sram_masters {
        read_liberty $::views_dir/${master}.lib
    }
    read_sdc $::sdc_file
    set_dont_use $::dont_use
    set_scaled_rc slow
}

# Layer values under a corner's scale, for that corner or for a session
# with one corner
proc set_scaled_rc {scale {corner ""}} {
    lassign [dict get $::rc_scale $scale] r_scale c_scale
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer {*}$option \
            -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
    }
    set_wire_rc -signal -layers $::signal_rc_layers {*}$option
    set_wire_rc -clock -layers $::clock_rc_layers {*}$option
}

# The constraints hold scan_en and test_mode constant, and repair leaves
# constant nets alone, so their slews are repaired with the two ports free
proc repair_design_with_test_ports {{slew_margin ""}} {
    if {$slew_margin eq ""} {
        set slew_margin $::slew_margin
    }
    set test_ports [get_ports $::test_case_ports]
    unset_case_analysis $test_ports
    repair_design -slew_margin $slew_margin -cap_margin $::cap_margin
    set_case_analysis 0 $test_ports
}

proc save_stage {name} {
    file mkdir $::results_dir
    write_db [stage_file $name]
    write_def [stage_file $name def]
}

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
# Repair after the tree times setup at ss and hold at ff. The SRAMs have a
# typical view only, read at both corners under the constraints' derate.
set fast_lib    $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rcx_rules   $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_libs [dict create slow $slow_lib fast $fast_lib]
set corner_rcx  [dict create slow $rcx_rules.max.calibre fast $rcx_rules.min.calibre]

proc open_stage_corners {name} {
    set_thread_count $::thread_count
    define_corners {*}[dict keys $::corner_libs]
    read_db [stage_file $name]
    dict for {corner lib} $::corner_libs {
        read_liberty -corner $corner $lib
        foreach master $::sram_masters {
            read_liberty -corner $corner $::views_dir/${master}.lib
        }
    }
    read_sdc $::sdc_file
    set_dont_use $::dont_use
    foreach corner [dict keys $::corner_libs] {
        set_scaled_rc $corner $corner
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------
set clock_root_cell     sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_small_cell    sky130_fd_sc_hd__clkbuf_4
set clock_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set clock_inverter_cell sky130_fd_sc_hd__clkinv_4
set clock_cluster       36

# core_clk trunk: roots this far inside the core from the pin, root_pitch
# um apart, feed buffers per root, and the longest wire in um that a feed or
# repeater drives on the way to the taps and gate copies. The pin's driver
# (buf_2) sees the roots' inputs: ten clkbuf_16 roots gave it 0.769 ns of
# slew at ss against 0.75, nine gave 3.651 ns of insertion, and eight
# clkbuf_8 roots with up to ten taps or gate copies a feed 3.268 ns (run
# 039). Feed columns stand feed_pitch um apart, from feed_shift um east of
# the pin: feed wires that ran down beside the east edge of the map west of
# the pin overflowed global routing by a track at its south-east corner, where
# that layer's address logic sits (runs 039 to 041).
set root_inset          20
set root_pitch          8
set feed_pitch          14
set feed_shift          60
set root_fanout         13
set root_count_max      12
set core_root_cell      sky130_fd_sc_hd__clkbuf_8
set spine_step          1600

# Leaves, the buffers that drive the registers: pins per leaf and the
# largest half perimeter in um of a leaf's pins. Run 006 had clkbuf_8 leaves
# of up to 32 flops within 250 um, whose clock pins reached 208 ps at tt
# against 150. Leaves of 20 flops took so many more leaves and gate copies
# that global routing overflowed by a track.
set clock_leaf_cell     sky130_fd_sc_hd__clkbuf_16
set clock_leaf_sinks    24
set clock_leaf_span     130

# Leaves per tap and per clock gate copy, and taps or copies per feed, each
# with the largest half perimeter in um of what it drives
set tap_fanout          10
set tap_span            400
set clone_fanout        3
set clone_span          300
set feed_fanout         10
set feed_span           400

# Lane trees: pins per leaf, leaves per head, and the delay buffer of a flop
# that takes the falling edge at its own clock pin
set lane_leaf_sinks     24
set lane_head_fanout    6
set lane_delay_cell     sky130_fd_sc_hd__clkbuf_2

# A clock net with this many register pins or fewer gets a buffer of its own
set small_clock_sinks   10

# core_clk branches are balanced at the slow corner by chains of delay
# buffers, each worth about balance_step ns, to within balance_window ns of
# the latest branch, judged on balance_samples registers spread over each
# branch, in balance_passes passes
set balance_cell        sky130_fd_sc_hd__clkbuf_2
set balance_step        0.20
set balance_window      0.15
set balance_samples     40
set balance_passes      3

set setup_margin        0.05
set hold_margin         0.10

# Delay cell ahead of each map address register's enable pins (eco.tcl):
# about 0.4 ns at ff and 1.4 ns at ss
set address_enable_delay_cell sky130_fd_sc_hd__dlygate4sd3_1

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Share of each layer's tracks that global routing keeps back for detailed
# routing. The channel blockages keep logic out of the mouths below the
# north maps, which overflowed at 10% without them. With 15% on met2 and
# met3, map0w's south face still overflowed by one or two tracks, and with
# 15% on met1 by one track.
# met2 and met3 keep smaller reserves: with the platform's cell LEFs a few
# gcell edges under the north maps' south faces, where their dout pins leave,
# were one track short at 0.10 and 0.05
set route_adjustment    {met1 0.10 met2 0.05 met3 0.00 met4 0.05}
set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30
set antenna_rounds      3
set fill_cells          {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
# Corners of the views, each with its cell library and extraction rules
set view_corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
set view_modes {func shift}
set obstruction_layers {met1 met2 met3 met4}
set views_out  [setting_from_env VIEWS_DIR $project_dir/build/views]
set view_stage [setting_from_env VIEW_STAGE 12_eco]

# Cut resistances in ohms from the kit's technology LEF. The platform's copy,
# which the layout reads, has none, so every via would extract with none.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

proc corner_lib {corner} {
    return $::kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

proc corner_rules {corner} {
    return $::rcx_rules.[dict get $::view_corners $corner].calibre
}

# The final layout from its DEF, for sessions in OpenROAD, which cannot read
# the layout tool's database
proc read_view_def {} {
    set_thread_count $::thread_count
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef $::views_dir/${master}.lef
    }
    read_def [stage_file $::view_stage def]
}

# Timing at one corner as sign-off times it: the kit's own SRAM views and
# the parasitics of the corner's SPEF view
proc read_view_timing {corner} {
    read_liberty [corner_lib $corner]
    foreach master $::sram_masters {
        read_liberty $::sram_dir/lib/${master}_TT_1p8V_25C.lib
    }
    read_spef $::views_out/${::design_name}_$corner.spef
    set ::clock_tree_built 1
}

proc open_view_corner {corner} {
    set_thread_count $::thread_count
    read_db [stage_file $::view_stage]
    read_view_timing $corner
}

proc open_view_def_corner {corner} {
    read_view_def
    read_view_timing $corner
}
