#------------------------------------------------------------------------------
# path_record.tcl : failing setup endpoints by unit and class
#------------------------------------------------------------------------------
# A flow stage (RECORD_STAGE, with the flow's settings and estimated
# parasitics), or a sign-off database (RECORD_DB, RECORD_SPEF, RECORD_SDC and
# RECORD_LIBS). RECORD_OUT names the table, one row per endpoint whose slack
# is below RECORD_SLACK_MAX (0, the failing ones, unless given).

if {[info exists env(RECORD_STAGE)]} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    source $flow_dir/queries.tcl
    open_stage $env(RECORD_STAGE)
    estimate_parasitics -placement
} else {
    foreach lib $env(RECORD_LIBS) {
        read_liberty $lib
    }
    read_db $env(RECORD_DB)
    read_spef $env(RECORD_SPEF)
    set ::clock_tree_built 1
    read_sdc $env(RECORD_SDC)
}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc pin_location {pin} {
    if {[$pin is_top_level_port]} {
        set term [$::block findBTerm [get_full_name $pin]]
        if {$term eq "NULL"} {
            return {}
        }
        set box [$term getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Unit of an instance: its hierarchy down to a unit's instance
proc unit_of {name} {
    set parts [split [regsub {/[^/]*$} $name {}] .]
    set unit {}
    foreach part [lrange $parts 0 end-1] {
        lappend unit $part
        if {[regexp {^u_(lane_rx|merger|gatherer|layer|combiner|out_arbiter|ahb|regs|ring|mcp_queue)} $part]} {
            break
        }
    }
    if {$unit eq ""} {
        return top
    }
    regsub -all {\[[0-9]+\]} [join $unit .] {[*]} unit
    return $unit
}

#------------------------------------------------------------------------------
# Failing endpoints
#------------------------------------------------------------------------------
set out [open $env(RECORD_OUT) w]
puts $out [join {endpoint startpoint slack_ns unit class depth wire_um adder_cells exception} \t]

set slack_max [expr {[info exists env(RECORD_SLACK_MAX)] ? $env(RECORD_SLACK_MAX) : 0.0}]
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $slack_max -sort_by_slack]
foreach end $ends {
    set pins  [lmap point [get_property $end points] { get_property $point pin }]
    set start [get_property $end startpoint]
    set last  [get_property $end endpoint]

    # logic depth, wire span and macro delay along the path
    set depth 0
    set span  0.0
    set adders 0
    set previous {}
    set previous_arrival 0.0
    foreach pin $pins {
        set location [pin_location $pin]
        if {![$pin is_top_level_port]} {
            set cell [get_property [$pin instance] ref_name]
            if {[sta::pin_direction $pin] eq "output"} {
                incr depth
                if {[regexp {__(fa|ha|xor|xnor|maj)} $cell]} {
                    incr adders
                }
            }
        }
        if {$previous ne "" && $location ne "" && [sta::pin_direction $pin] eq "input"} {
            lassign $previous x0 y0
            lassign $location x1 y1
            set span [expr {$span + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
        if {$location ne ""} {
            set previous $location
        }
    }

    set start_name [get_full_name $start]
    set end_name   [get_full_name $last]
    set start_cell [expr {[$start is_top_level_port] ? "port" : [get_property [$start instance] ref_name]}]
    set end_cell   [expr {[$last is_top_level_port] ? "port" : [get_property [$last instance] ref_name]}]
    set exception  [expr {[$end is_path_delay] ? "max_delay" : ""}]

    # class, first match wins
    if {[$end is_gated_clock] || [string match *sdlclkp* $end_cell]} {
        set class clock_gating
    } elseif {[string match *scan_in* $start_name] || [string match *scan_out* $end_name]} {
        set class scan
    } elseif {[string match sky130_sram_* $start_cell] || [string match sky130_sram_* $end_cell]} {
        set class macro
    } elseif {$exception ne ""} {
        set class crossing_bound
    } elseif {$start_cell eq "port" || $end_cell eq "port"} {
        set class port
    } elseif {$span > 1200.0} {
        set class wire
    } elseif {$adders > 0} {
        set class arithmetic
    } else {
        set class logic
    }

    set unit [unit_of [expr {$end_cell eq "port" ? $start_name : $end_name}]]
    puts $out [join [list $end_name $start_name [format %.3f [get_property $end slack]] $unit $class $depth \
                         [format %.0f $span] $adders $exception] \t]
}
close $out
puts "PATH RECORD [llength $ends] endpoints below $slack_max ns written to $env(RECORD_OUT)"
