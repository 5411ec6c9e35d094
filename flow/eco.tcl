#------------------------------------------------------------------------------
# eco.tcl : timing and slew fixes on the routed database
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/queries.tcl

set ::clock_tree_built 1
open_stage_corners 11_finish
set block [ord::get_db_block]
set eco_start [clock seconds]

#------------------------------------------------------------------------------
# Extracted parasitics
#------------------------------------------------------------------------------
# The extractor's result reaches the timer only through a SPEF file, one
# for each corner under its own rules
proc extract_corners {name} {
    dict for {corner rules} $::corner_rcx {
        set spef [stage_file ${name}_$corner spef]
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc report_figures {title} {
    set report [stage_file 12_eco rpt]
    puts "eco: $title"
    tee -file $report -append {report_worst_slack -max}
    tee -file $report -append {report_tns -max}
    tee -file $report -append {report_worst_slack -min}
    tee -file $report -append {report_tns -min}
    tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

file delete -force [stage_file 12_eco rpt]
remove_fillers
extract_corners 12_eco_before
report_figures "routed database, extracted"

#------------------------------------------------------------------------------
# Edit rounds
#------------------------------------------------------------------------------
# Every cell is noted before a round's edits, so that new, resized and moved
# ones and the nets of removed ones are known afterwards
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

# Cells added, resized or removed since a note
proc changed_count {before} {
    set count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    dict for {name record} $before {
        if {[$::block findInst $name] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Legalizes the new and resized cells alone, and takes up the wires of every
# net whose pins were added, removed, resized or moved, so that the router
# joins them again
proc place_and_reroute {before} {
    set changed {}
    set kept {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend kept $inst
            }
        } else {
            lappend changed $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {name record} $before {
        if {[$::block findInst $name] eq "NULL"} {
            foreach net_name [lindex $record 2] {
                dict set touched $net_name 1
            }
        }
    }
    set rewired 0
    foreach net_name [dict keys $touched] {
        set net [$::block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    global_route -end_incremental
    puts "eco: [llength $changed] new or resized cells, $rewired nets routed again"
}

# Rerouted long nets can break the antenna rule again, so repair and route
# once more while check_antennas still finds a net. Returns the router's
# violations.
proc route_changes {} {
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    global_connect
    set drc_report [stage_file 12_eco drc]
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set antenna_nets [check_antennas]
        puts "eco: antenna round $round, $antenna_nets nets"
        if {$antenna_nets == 0} {
            break
        }
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin
        global_connect
        detailed_route -output_drc $drc_report -verbose 1
    }
    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    return $violations
}

#------------------------------------------------------------------------------
# Map address enable delay
#------------------------------------------------------------------------------
# A reset clears map_req at any time. At a map access's accept edge each
# layer's address register must sample map_req's fall no later than its
# map_look and we0 registers, or a word can be written at a stale address
# (specification, section 12). The address register's clock comes later,
# through the engine clock gate, and without these cells the margin was
# negative with on-chip variation (make addr-margin). One delay cell ahead
# of each group of the register's enable pins that share a net lets the
# enable sample earlier. The enable keeps about 2.9 ns of setup slack at ss.
proc insert_enable_delays {} {
    set groups [dict create]
    foreach cell [get_cells -hierarchical *addr0*] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {![regexp {^g_detector\[([0-9])\]\.u_detector\.g_layer\[([0-9])\]\.u_layer\.addr0\[[0-7]\]\$} \
                  $name -> detector layer]} {
            continue
        }
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == DE"]
        dict lappend groups [list $detector $layer [get_full_name [get_nets -of_objects $pin]]] $pin
    }
    set pins_found [llength [concat {*}[dict values $groups]]]
    if {$pins_found != 48} {
        error "map address enable delay: $pins_found enable pins found, 48 expected"
    }

    set dbu [$::block getDbUnitsPerMicron]
    set index 0
    foreach key [lsort [dict keys $groups]] {
        lassign $key detector layer
        set pins [dict get $groups $key]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
            set x [expr {$x + double($px) / $dbu / [llength $pins]}]
            set y [expr {$y + double($py) / $dbu / [llength $pins]}]
        }
        set cell [insert_buffer -buffer_cell $::address_enable_delay_cell -load_pins $pins \
                      -location [list $x $y] -buffer_name addr_enable_delay_${detector}_${layer}_$index \
                      -net_name addr_enable_${detector}_${layer}_$index]
        set_dont_touch $cell
        puts [format "eco: map address enable delay %s, %d enable pins, at %.1f %.1f um" \
                  [get_full_name $cell] [llength $pins] $x $y]
        incr index
    }
}

set_placement_padding -masters $padded_masters -left 1 -right 1

# timing
set before [note_cells]
global_route -start_incremental
insert_enable_delays
repair_design_with_test_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
place_and_reroute $before
set violations [route_changes]

# Slew after routing. Hold buffers are weak, and the nets behind them came
# out of detailed routing with up to 18% more slew than estimated (0.80 ns
# against 0.75), which only extraction shows, and sign-off's extraction adds
# up to 12% to this stage's. Nets within the routed margin of the limit are
# therefore repaired in a second round on the extracted parasitics.
extract_corners 12_eco_routed
set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations slew violations after routing"
set before [note_cells]
global_route -start_incremental
repair_design_with_test_ports $routed_slew_margin
set changed_cells [changed_count $before]
puts "eco: $changed_cells cells new or resized for the routed slew margin"
if {$changed_cells > 0} {
    place_and_reroute $before
    set violations [route_changes]
} else {
    global_route -end_incremental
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
# Final views
#------------------------------------------------------------------------------
save_stage 12_eco
write_def [stage_file final def]

extract_corners 12_eco
report_figures "after the ECO, extracted"
set line "eco: $violations DRC violations after detailed routing"
puts $line
set handle [open [stage_file 12_eco rpt] a]
puts $handle $line
close $handle
puts [format "eco: %.0f s" [expr {[clock seconds] - $eco_start}]]
