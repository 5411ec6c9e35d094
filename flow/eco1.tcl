#------------------------------------------------------------------------------
# eco1.tcl : ECO 1 on the routed database of release 1.1
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/queries.tcl

set start_db  [setting_from_env ECO_START_DB $project_dir/build/layout/11_eco.odb]
set cone_file [setting_from_env ECO_CONE     $project_dir/build/eco1/cone.tcl]
set views_dir [setting_from_env ECO_VIEWS    [file dirname $start_db]/views]
set eco_name  12_eco1
set eco_start [clock seconds]

#------------------------------------------------------------------------------
# Start database
#------------------------------------------------------------------------------
set_thread_count $thread_count
define_corners {*}[dict keys $corner_libs]
read_db $start_db
dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    foreach master $sram_masters {
        read_liberty -corner $corner $views_dir/${master}.lib
    }
}
read_sdc $sdc_file
set_dont_use $dont_use
foreach corner [dict keys $corner_libs] {
    set_scaled_rc $corner $corner
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $results_dir
set report [stage_file $eco_name rpt]
file delete -force $report

proc note {line} {
    puts "eco1: $line"
    set handle [open $::report a]
    puts $handle $line
    close $handle
}

set handle [open $cone_file]
set cone [read $handle]
close $handle

# Every cell before the change, with its master, place and nets
proc note_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $cells
}

# The fill is noted with the rest and counted apart, since the database is
# filled again at the end
proc is_fill {master_name} {
    return [expr {[lsearch -exact $::fill_cells $master_name] >= 0}]
}

set before [note_cells]
remove_fillers
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
global_route -start_incremental

#------------------------------------------------------------------------------
# Nets of the cone
#------------------------------------------------------------------------------
# Names as the reader stores them, with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# A reference names a port, a new net, or old cells whose output has the
# structure wanted; the first old cell that is still in the layout serves.
proc resolve {ref} {
    if {[dict exists $ref port]} {
        set bterm [$::block findBTerm [dict get $ref port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port [dict get $ref port]"
        }
        return [$bterm getNet]
    }
    if {[dict exists $ref pin]} {
        lassign [dict get $ref pin] cell pin
        set inst [$::block findInst [db_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            error "no net on $cell/$pin"
        }
        return [[$inst findITerm $pin] getNet]
    }
    if {[dict exists $ref new]} {
        set name [db_name [dict get $ref new]]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    foreach candidate [dict get $ref old] {
        lassign $candidate cell pin
        set inst [$::block findInst [db_name $cell]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block [db_name ${cell}_$pin]]
            $iterm connect $net
        }
        return $net
    }
    error "none of [llength [dict get $ref old]] old cells is left, such as [lindex [dict get $ref old] 0]"
}

#------------------------------------------------------------------------------
# New logic
#------------------------------------------------------------------------------
set added_cells {}
foreach cell [dict get $cone cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
    dict for {pin ref} [dict get $cell pins] {
        set net [resolve $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added_cells $inst
}

#------------------------------------------------------------------------------
# Registers
#------------------------------------------------------------------------------
# Each new register is built on the scan twin of the synthesized flop, as
# the scan stage builds every flop.
set added_registers {}
set released_nets {}
foreach register [dict get $cone registers] {
    set name [db_name [dict get $register name]]
    regexp {^(sky130_fd_sc_hd__)([a-z]+)_([0-9]+)$} [dict get $register master] -> prefix kind drive
    set master [$db findMaster $prefix[dict get $scan_twin $kind]_$drive]
    set inst [odb::dbInst_create $block $master $name]
    lappend added_registers $inst
    dict for {pin ref} [dict get $register pins] {
        if {$ref eq "null" || [dict exists $ref peers]} {
            continue
        }
        set net [resolve $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

#------------------------------------------------------------------------------
# Read data patch
#------------------------------------------------------------------------------
# The patch module's inputs take the nets that their pins have now, and its
# outputs then drive the response registers' data pins in place of them.
foreach cell [dict get $cone patch cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
    dict for {pin ref} [dict get $cell pins] {
        set net [resolve $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added_cells $inst
}
foreach drive [dict get $cone patch drives] {
    set inst [$block findInst [db_name [dict get $drive cell]]]
    set iterm [$inst findITerm [dict get $drive pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend released_nets $old_net
    touch $old_net
    set net [resolve [list new [dict get $drive net]]]
    $iterm connect $net
    touch $net
}

#------------------------------------------------------------------------------
# Logic left without loads
#------------------------------------------------------------------------------
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Nets go by name on the stack, since a net can be destroyed while it waits
set removed_cells {}
set stack {}
foreach net $released_nets {
    lappend stack [$net getName]
}
while {[llength $stack] > 0} {
    set net [$block findNet [lindex $stack end]]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$master isBlock]} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [signal_inputs $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
            touch [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    lappend stack {*}$inputs
}
note "[llength $added_cells] logic cells and [llength $added_registers] registers added, [llength $removed_cells] cells removed"

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that it connects to,
# in rounds, so that cells joined only to new ones follow, and is then
# legalized with every other cell locked.
set new_cells [concat $added_cells $added_registers]
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $is_new [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
                    continue
                }
                lassign [location_of $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            $inst setLocation $x $y
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] connects to nothing placed"
    }
    $inst setPlacementStatus PLACED
}

set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
# The mean places crowd the new cells together: in the trials, 1,100
# tracks of global routing overflow gathered where they met. Global
# placement of the new cells alone, with the old ones fixed, spreads them
# to the density of the original placement. Old cells stay locked through
# routing and the antenna repair, whose diodes would otherwise push a
# neighbour aside.
set_placement_padding -masters $padded_masters -left 1 -right 1
global_connect
global_placement -skip_initial_place -density $place_density
detailed_placement
check_placement -verbose

#------------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
#------------------------------------------------------------------------------
# Each new register takes the clock and reset nets of the nearest old
# register that synthesis drove alike, and scan_en from the nearest scan
# flop, so that it hangs on the nearest leaf of the existing trees. A leaf
# takes no more sinks than the tree builder gave it at most, and the
# nearest leaf with room serves.
proc nearest {inst candidates} {
    lassign [location_of $inst] x y
    set best NULL
    set best_distance 0
    foreach other $candidates {
        lassign [location_of $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set leaf_limit [dict create CLK $clock_leaf_sinks RESET_B $clock_leaf_sinks SET_B $clock_leaf_sinks \
    SCE $enable_fanout]

# A clock leaf is a net that a leaf buffer drives. Balance delay chains also
# end at registers, whose clock is later than a leaf's by design: in a trial,
# flops hung on them took core_clk's skew at ss from 0.477 to 0.966 ns.
proc is_clock_leaf {net} {
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::clock_leaf_cell}]
}

proc hang {inst pin candidates} {
    set limit [dict get $::leaf_limit $pin]
    set open {}
    foreach peer $candidates {
        set net [[$peer findITerm $pin] getNet]
        if {[sink_count $net] < $limit && ($pin ne "CLK" || [is_clock_leaf $net])} {
            lappend open $peer
        }
    }
    set peer [nearest $inst $open]
    if {$peer eq "NULL"} {
        error "no $pin leaf with room for [$inst getName]"
    }
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
    lassign [location_of $inst] x y
    lassign [location_of $peer] px py
    note [format "%-7s %s on %s (%d sinks), %.1f um from %s" $pin [$inst getName] [$net getName] \
        [sink_count $net] [expr {(abs($px - $x) + abs($py - $y)) / double($::dbu)}] [$peer getName]]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![dict exists $is_new [$inst getName]]} {
        lappend scan_flops $inst
    }
}

set peer_insts [dict create]
dict for {key names} [dict get $cone peers] {
    set insts {}
    foreach name $names {
        set inst [$block findInst [db_name $name]]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    dict set peer_insts $key $insts
}

foreach register [dict get $cone registers] {
    set inst [$block findInst [db_name [dict get $register name]]]
    dict for {pin ref} [dict get $register pins] {
        if {$ref ne "null" && [dict exists $ref peers]} {
            hang $inst $pin [dict get $peer_insts [dict get $ref peers]]
        }
    }
    hang $inst SCE $scan_flops
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# The chains are traced from their scan_in ports, through the hold buffers
# that repair put between some flops. Each new flop goes in ahead of the
# scan input of the flop that follows the nearest rising-edge core_clk flop
# of a chain with room left, so such buffers stay ahead of the new flop.
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[is_register [$inst getMaster]] || [llength [signal_inputs $inst]] != 1} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return NULL
}

set chain_of [dict create]
set chain_next [dict create]
set chain_length [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set previous ""
    while {1} {
        set iterm [next_scan_input $net]
        if {$iterm eq "NULL"} {
            break
        }
        set next [$iterm getInst]
        dict set chain_of [$next getName] $index
        if {$previous ne ""} {
            dict set chain_next $previous $iterm
        }
        set previous [$next getName]
        incr length
        set net [[$next findITerm Q] getNet]
    }
    dict set chain_length $index $length
}

set hosts {}
foreach inst $scan_flops {
    if {![dict exists $chain_next [$inst getName]]} {
        continue
    }
    lassign [clock_source [clock_iterm $inst]] domain edge
    if {$domain eq $core_clock_port && $edge eq "rise"} {
        lappend hosts $inst
    }
}

foreach inst $added_registers {
    set candidates {}
    foreach host $hosts {
        if {[dict get $chain_length [dict get $chain_of [$host getName]]] < $chain_max_length} {
            lappend candidates $host
        }
    }
    set host [nearest $inst $candidates]
    if {$host eq "NULL"} {
        error "no chain has room for [$inst getName]"
    }
    set index [dict get $chain_of [$host getName]]
    set successor [dict get $chain_next [$host getName]]
    set scan_net [$successor getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "[$inst getName]_Q"]
        [$inst findITerm Q] connect $q_net
    }
    $successor disconnect
    [$inst findITerm SCD] connect $scan_net
    $successor connect $q_net
    touch $scan_net
    touch $q_net
    dict set chain_of [$inst getName] $index
    dict set chain_next [$host getName] [$inst findITerm SCD]
    dict set chain_next [$inst getName] $successor
    dict incr chain_length $index
    lappend hosts $inst
    note "scan: [$inst getName] after [$host getName] in chain $index"
}
dict for {index length} $chain_length {
    note [format "chain %2d %5d flops" $index $length]
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# The wires of every touched net are taken up, so that the router joins
# them again, and the rest stays as routed.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_connect
global_route -end_incremental
note "$rerouted nets routed again, of $routed_nets routed before"

# Rerouted long nets can break the antenna rule again, so repair and route
# once more while check_antennas still finds a net. The antenna repair keeps
# to the touched nets: every other net is untouchable meanwhile. In a trial
# it put a load gate on hwdata[15], whose ratio lay within the repair margin
# though not over the rule, and that changed the pin's antenna figures in
# the abstract. Returns the router's violations.
proc route_changes {} {
    set held {}
    foreach net [$::block getNets] {
        if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin -spare_given
    global_connect
    set drc_report [stage_file $::eco_name drc]
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set antenna_nets [check_antennas]
        note "antenna round $round, $antenna_nets nets"
        if {$antenna_nets == 0} {
            break
        }
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin -spare_given
        global_connect
        detailed_route -output_drc $drc_report -verbose 1
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    return $violations
}

# The extractor's result reaches the timer through a SPEF file per corner
proc extract_corners {name} {
    dict for {corner rules} $::corner_rcx {
        extract_parasitics -ext_model_file $rules
        set spef [stage_file ${name}_$corner spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc timing_figures {title} {
    set figures [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
    note [format "%s: setup %.3f ns, hold %.3f ns, %d slew violations" $title {*}$figures]
    return $figures
}

set violations [route_changes]

# Timing of the routed ECO. Where it misses the repair margins, only the
# ECO's own cells and nets are repaired: every old cell and net is marked
# untouchable, and the new and resized cells are legalized and routed again
# as above.
extract_corners ${eco_name}_routed
lassign [timing_figures "routed ECO, extracted"] setup hold slews
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0} {
    foreach inst [$block getInsts] {
        if {![dict exists $is_new [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set repair_before [note_cells]
    global_route -start_incremental
    repair_design_with_test_ports
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $repair_before $name] && [lindex [dict get $repair_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set repaired 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $repair_before $name]} {
            lassign [dict get $repair_before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        incr repaired
        dict set is_new $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
                if {[[$iterm getNet] getWire] ne "NULL"} {
                    odb::dbWire_destroy [[$iterm getNet] getWire]
                }
            }
        }
    }
    global_connect
    global_route -end_incremental
    note "timing repair: $repaired new or resized cells"
    set violations [route_changes]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    extract_corners ${eco_name}_repaired
    timing_figures "after the repair, extracted"
} else {
    note "timing repair: not needed"
}

#------------------------------------------------------------------------------
# Fill and checks
#------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unpowered] > 0} {
    error "[llength $unpowered] supply pins unconnected, such as [lrange $unpowered 0 4]"
}

#------------------------------------------------------------------------------
# Figures and final views
#------------------------------------------------------------------------------
set figures [dict create added 0 removed 0 resized 0 moved 0 fill_before 0 fill_after 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} {
        dict incr figures fill_after
        continue
    }
    if {![dict exists $before $name]} {
        dict incr figures added
        continue
    }
    lassign [dict get $before $name] old_master location
    if {$location ne [$inst getLocation]} {
        dict incr figures moved
    }
    if {$old_master ne $master} {
        dict incr figures resized
    }
}
dict for {name record} $before {
    if {[is_fill [lindex $record 0]]} {
        dict incr figures fill_before
    } elseif {[$block findInst $name] eq "NULL"} {
        dict incr figures removed
    }
}
note [format "cells added %d, removed %d, resized %d, moved %d; fill cells %d before, %d after" \
    {*}[dict values $figures]]
note "$violations DRC violations after detailed routing"

foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Removed cells and added registers, for the frozen check's exceptions
set handle [open [stage_file $eco_name changes] w]
foreach name [lsort $removed_cells] {
    puts $handle "removed $name"
}
foreach inst $added_registers {
    puts $handle "register [$inst getName]"
}
close $handle

save_stage $eco_name
write_def [stage_file final def]

foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    tee -file $report -append $command
}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
note [format "%.0f s" [expr {[clock seconds] - $eco_start}]]
