#------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan rules
#------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/queries.tcl

set placed_def    [setting_from_env CHECK_DEF     [stage_file 8_place def]]
set floorplan_def [setting_from_env FLOORPLAN_DEF [stage_file 3_macros def]]

set failures 0
proc verdict {ok name detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

foreach file [list $placed_def $floorplan_def] {
    if {![file readable $file]} {
        puts "FAIL  input                  $file cannot be read"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/${master}.lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
# The die must be exactly the fixed L of the settings, whatever the netlist
set planned [list $die_width $die_height $notch_width $notch_height]
set die [outline $block]
set die_width    [dict get $die width]
set die_height   [dict get $die height]
set notch_width  [dict get $die notch_width]
set notch_height [dict get $die notch_height]
set points       [dict get $die points]
set outline_ok [expr {[llength $points] == 6 && [lsearch -exact $points {0.0 0.0}] < 0}]
foreach measured [list $die_width $die_height $notch_width $notch_height] expected $planned {
    if {abs($measured - $expected) > 0.005} {
        set outline_ok 0
    }
}
verdict $outline_ok outline [format "die %.2f x %.2f um, south-west notch %.2f x %.2f um (%.1f%% x %.1f%%), fixed L %s" \
    $die_width $die_height $notch_width $notch_height \
    [expr {100 * $notch_width / $die_width}] [expr {100 * $notch_height / $die_height}] \
    [format "%.2f x %.2f less %.2f x %.2f" {*}$planned]]

proc in_notch {x0 y0 x1 y1} {
    return [expr {$x0 < $::notch_width && $y0 < $::notch_height && $x1 > 0 && $y1 > 0}]
}
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders [$row getName]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {[llength $intruders] == 0}] notch \
    "[llength $intruders] rows or cells inside the notch [lrange $intruders 0 4]"

#------------------------------------------------------------------------------
# Utilization of the L
#------------------------------------------------------------------------------
# From the macro stage's DEF: the netlist's cells and the macros over the L's
# core, before scan, repair and taps add to it. The outline is fixed, so the
# figure follows the netlist and is reported, not judged.
set source [open $floorplan_def]
set text [read $source]
close $source
set cell_area 0.0
set macro_area 0.0
set in_components 0
foreach line [split $text "\n"] {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            verdict 0 utilization "unknown master $master_name in $floorplan_def"
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$master_name ne $tap_master} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y) \
    - $notch_width * $notch_height}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO  %-22s %.1f%% of the L core (%.0f um2 cells, %.0f um2 macros, %.0f um2 core; %.0f%% at RTL freeze)" \
    utilization $utilization $cell_area $macro_area $core_area [expr {100 * $start_utilization}]]

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "INFO  %-22s %.1f%% of the L core with %.0f um2 of spare cells" \
    utilization_spares [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}] $spare_area]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set role unknown
    if {[regexp $detector_pattern $name -> detector]} {
        if {[[$inst getMaster] getName] eq $ring_master} {
            set role ring$detector
        } elseif {[regexp $layer_pattern $name -> layer]} {
            set role map$detector[lindex {u v w} [expr {$layer % 3}]]
        }
    }
    set box [$inst getBBox]
    lappend macros [list $role $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set roles [lsort [lmap macro $macros {lindex $macro 0}]]
verdict [expr {$roles eq [lsort [dict keys $macro_orient]]}] macros "found $roles"

set grid [[ord::get_db_tech] getManufacturingGrid]
set wrong {}
foreach macro $macros {
    lassign $macro role inst
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    if {![dict exists $macro_orient $role] || $orient ne [dict get $macro_orient $role] \
        || $x % $grid != 0 || $y % $grid != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$role $orient [$inst getPlacementStatus]"
    }
}
verdict [expr {[llength $wrong] == 0}] orientation \
    "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] as planned, on grid and fixed $wrong"

# Distance from each face to the nearest macro or outline edge in front of it
proc spans_overlap {a0 a1 b0 b1} {
    return [expr {$a0 < $b1 && $b0 < $a1}]
}
set outline_edges {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
    lappend outline_edges [concat [lindex $points $i] [lindex $points [expr {($i + 1) % $count}]]]
}
set channel_faults {}
set narrowest [dict create]
foreach macro $macros {
    lassign $macro role inst x0 y0 x1 y1
    foreach face {N S E W} {
        set best 1e9
        set kind outline
        foreach edge $outline_edges {
            lassign $edge ex0 ey0 ex1 ey1
            if {$ey0 == $ey1 && $face in {N S} && [spans_overlap $x0 $x1 [expr {min($ex0, $ex1)}] [expr {max($ex0, $ex1)}]]} {
                set gap [expr {$face eq "N" ? $ey0 - $y1 : $y0 - $ey0}]
            } elseif {$ex0 == $ex1 && $face in {E W} && [spans_overlap $y0 $y1 [expr {min($ey0, $ey1)}] [expr {max($ey0, $ey1)}]]} {
                set gap [expr {$face eq "E" ? $ex0 - $x1 : $x0 - $ex0}]
            } else {
                continue
            }
            if {$gap >= 0 && $gap < $best} {
                set best $gap
            }
        }
        foreach other $macros {
            lassign $other other_role other_inst ox0 oy0 ox1 oy1
            if {$other_inst eq $inst} {
                continue
            }
            switch $face {
                N { set gap [expr {[spans_overlap $x0 $x1 $ox0 $ox1] ? $oy0 - $y1 : 1e9}] }
                S { set gap [expr {[spans_overlap $x0 $x1 $ox0 $ox1] ? $y0 - $oy1 : 1e9}] }
                E { set gap [expr {[spans_overlap $y0 $y1 $oy0 $oy1] ? $ox0 - $x1 : 1e9}] }
                W { set gap [expr {[spans_overlap $y0 $y1 $oy0 $oy1] ? $x0 - $ox1 : 1e9}] }
            }
            if {$gap < 0 && [spans_overlap $x0 $x1 $ox0 $ox1] && [spans_overlap $y0 $y1 $oy0 $oy1]} {
                lappend channel_faults "$role overlaps $other_role"
            }
            if {$gap >= 0 && $gap < $best} {
                set best $gap
                set kind $other_role
            }
        }
        set needed $edge_channel
        if {$kind ne "outline" || ([string match map* $role] && $face in {N S})} {
            set needed $macro_channel
        }
        # A 0.5 um allowance covers the snapping of top edges to the router's tiles
        if {$best < $needed - 0.5} {
            lappend channel_faults [format "%s %s %.1f um to %s, %d needed" $role $face $best $kind $needed]
        }
        dict set narrowest $role$face [format %.1f $best]
    }
}
verdict [expr {[llength $channel_faults] == 0}] channels \
    "macro channels [expr {[llength $channel_faults] ? [join $channel_faults {; }] : "at least $macro_channel um at map faces and neighbours, $edge_channel um at the outline"}]"

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $layer \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_side {name} {
    lassign [pin_centre $name] x y layer x0 y0 x1 y1
    if {$x eq ""} {
        return missing
    }
    if {abs($y1 - $::die_height) < 0.01} { return north }
    if {abs($x1 - $::die_width) < 0.01} { return east }
    if {abs($y0) < 0.01} { return south }
    if {abs($x0) < 0.01} { return west }
    # Notch pins stand off the notch by the wide-metal spacing (up to 0.40 um)
    if {abs($y0 - $::notch_height) < 0.5 && $x < $::notch_width} { return notch_north }
    if {abs($x0 - $::notch_width) < 0.5 && $y < $::notch_height} { return notch_east }
    return inside
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}

proc expect_side {check ports side} {
    set faults {}
    foreach name $ports {
        set found [pin_side $name]
        if {$found ne $side} {
            lappend faults "$name $found"
        }
    }
    verdict [expr {[llength $faults] == 0}] $check \
        "[llength $ports] pins on the $side edge[expr {[llength $faults] ? ": [lrange $faults 0 5]" : ""}]"
}

proc ports_matching {patterns} {
    set names {}
    foreach name $::signal_ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set lane_order_faults {}
foreach {lane share} $lane_position {
    set names {}
    foreach bit {0 1 2 3 4 5 6 7} {
        lappend names "lane_data\[[expr {8 * $lane + $bit}]\]"
    }
    lappend names "lane_frame\[$lane\]" "lane_clk\[$lane\]"
    expect_side lane$lane $names [expr {$lane < 2 ? "notch_north" : "notch_east"}]
    set axis [expr {$lane < 2 ? 0 : 1}]
    set clock [lindex [pin_centre "lane_clk\[$lane\]"] $axis]
    set before 0
    set after 0
    foreach name [lrange $names 0 8] {
        set position [lindex [pin_centre $name] $axis]
        if {$position < $clock} { incr before } else { incr after }
        lappend lane_span($lane) $position
    }
    lappend lane_span($lane) $clock
    if {abs($before - $after) > 1} {
        lappend lane_order_faults "lane $lane clock has $before pins on one side, $after on the other"
    }
}
foreach {first second} {0 1 2 3} {
    set ascending [expr {$first < 2}]
    set first_max [tcl::mathfunc::max {*}$lane_span($first)]
    set first_min [tcl::mathfunc::min {*}$lane_span($first)]
    set second_max [tcl::mathfunc::max {*}$lane_span($second)]
    set second_min [tcl::mathfunc::min {*}$lane_span($second)]
    if {($ascending && $first_max >= $second_min) || (!$ascending && $second_max >= $first_min)} {
        lappend lane_order_faults "lanes $first and $second out of order"
    }
}
verdict [expr {[llength $lane_order_faults] == 0}] lane_order \
    "[expr {[llength $lane_order_faults] ? [join $lane_order_faults {; }] : "lanes in order round the notch, each clock amid its pins"}]"

set stream [expand_pins $stream_pins]
expect_side stream $stream east
set heights [lmap name $stream {lindex [pin_centre $name] 1}]
set middle [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2 / $die_height}]
verdict [expr {$middle > 0.35 && $middle < 0.65}] stream_height [format "stream pins centred at %.2f of the height" $middle]

expect_side ahb [expand_pins $ahb_pins] north
expect_side test [concat $test_pins [ports_matching {scan_in* scan_out*}]] north
expect_side core_clk core_clk north
set clock_share [expr {[lindex [pin_centre core_clk] 0] / $die_width}]
verdict [expr {abs($clock_share - $core_clk_share) < 0.02}] core_clk_position \
    [format "core_clk at %.3f of the width" $clock_share]

set layer_faults {}
foreach name $signal_ports {
    set layer [lindex [pin_centre $name] 2]
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend layer_faults "$name $layer"
    }
}
verdict [expr {[llength $layer_faults] == 0}] pin_layers \
    "[llength $signal_ports] signal pins on $pin_layer_vertical and $pin_layer_horizontal [lrange $layer_faults 0 5]"

#------------------------------------------------------------------------------
# Lane capture flops
#------------------------------------------------------------------------------
foreach {lane share} $lane_position {
    set ports {}
    foreach bit {0 1 2 3 4 5 6 7} {
        lappend ports "lane_data\[[expr {8 * $lane + $bit}]\]"
    }
    lappend ports "lane_frame\[$lane\]"
    set pins [lmap name [concat $ports "lane_clk\[$lane\]"] {lrange [pin_centre $name] 0 1}]
    set count 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]]} {
            continue
        }
        set clock [clock_iterm $inst]
        if {$clock eq "NULL" || [lindex [clock_source $clock] 0] ne "lane_clk\[$lane\]"} {
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL"} {
            continue
        }
        set captures 0
        foreach port [fanin_ports $data $capture_logic_depth] {
            if {$port in $ports} {
                set captures 1
                break
            }
        }
        if {!$captures} {
            continue
        }
        incr count
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest 1e9
        foreach pin $pins {
            set distance [expr {hypot($cx - [lindex $pin 0], $cy - [lindex $pin 1])}]
            set nearest [expr {min($nearest, $distance)}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    verdict [expr {$count > 0 && $farthest <= $capture_reach}] capture$lane \
        [format "%d capture flops of lane %d, farthest %.1f um from a lane pin (limit %d)" \
            $count $lane $farthest $capture_reach]
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
# Follows a net through buffers and inverters to the scan inputs and ports
# that it reaches
proc scan_sinks {net depth} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend sinks [list flop $inst]
        } elseif {$depth > 0 && [llength [signal_inputs $inst]] == 1 \
            && [regexp {__((clk)?(buf|inv)|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sinks
}

# Spare flops and clock gates stay off the chains and scan_en until a fix
# uses them, so the scan items count working cells alone
set scan_flops [dict create]
set spare_registers 0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        incr spare_registers [is_register [$inst getMaster]]
        continue
    }
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
puts "INFO  $spare_registers spare flops and clock gates left off the chains and scan_en"
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master] && [$master findMTerm SCD] eq "NULL"} {
        lappend unswapped [$inst getName]
    }
}
verdict [expr {[llength $unswapped] == 0}] scan_flops \
    "[dict size $scan_flops] scan flops, [llength $unswapped] flops without scan [lrange $unswapped 0 4]"

set chain_faults {}
set core_lengths {}
set chain_lines {}
for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$i\] missing or open"
        continue
    }
    set net [$bterm getNet]
    set domains {}
    set edges {}
    set length 0
    set end ""
    set last_inst NULL
    while {1} {
        set sinks [scan_sinks $net 32]
        set flops [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -index 0 $sinks port]
        if {[llength $flops] + [llength $ports] != 1} {
            lappend chain_faults "chain $i forks or stops after $length flops"
            break
        }
        if {[llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        }
        set inst [lindex $flops 0 1]
        set name [$inst getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend chain_faults "chain $i meets $name twice or a non-scan cell"
            break
        }
        dict set scan_flops $name 1
        lassign [clock_source [clock_iterm $inst]] domain edge
        if {$domain ni $domains} {
            lappend domains $domain
        }
        if {[lindex $edges end] ne $edge} {
            lappend edges $edge
        }
        incr length
        set last_inst $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $i ends open at $name"
            break
        }
    }
    if {$end ne "scan_out\[$i\]"} {
        lappend chain_faults "chain $i ends at '$end'"
    }
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $i mixes clocks $domains"
    }
    if {$edges ni {rise fall {fall rise}}} {
        lappend chain_faults "chain $i edges run $edges"
    }
    if {$length > $chain_max_length} {
        lappend chain_faults "chain $i holds $length flops"
    }
    if {$last_inst ne "NULL" && [is_sync_first_stage $last_inst [lindex $domains 0]]} {
        lappend chain_faults "chain $i ends on synchronizer stage [$last_inst getName]"
    }
    if {[lindex $domains 0] eq "core_clk"} {
        lappend core_lengths $length
    }
    lappend chain_lines [format "%2d %-12s %5d %s" $i [lindex $domains 0] $length $edges]
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops in no chain"
}
verdict [expr {[llength $chain_faults] == 0}] chains \
    "$chain_count chains, one clock and falling edges first in each, at most $chain_max_length flops [lrange $chain_faults 0 5]"
foreach line $chain_lines {
    puts "      chain $line"
}
if {[llength $core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    verdict [expr {$longest - $shortest <= $chain_balance * $longest}] chain_balance \
        "[llength $core_lengths] core_clk chains of $shortest to $longest flops"
} else {
    verdict 0 chain_balance "no core_clk chain found"
}

# Every SCE from scan_en through buffers and an even number of inverters
set enable_sinks {}
set enable_port [$block findBTerm scan_en]
set stack [list [list [$enable_port getNet] 0]]
set direct [llength [[$enable_port getNet] getITerms]]
while {[llength $stack] > 0} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {!$inverted} {
                dict set enable_sinks [$inst getName] 1
            }
        } elseif {[regexp {__(clk)?(bufbuf|bufinv|buf|inv|dlygate4sd\d|dlymetal6s\ds|dlybuf4s\d+kapwr|dlybuf4s\d+)_\d+$} \
                       $master_name -> clock kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stack [list [$output getNet] [expr {$kind in {inv bufinv} ? !$inverted : $inverted}]]
                }
            }
        }
    }
}
set missing 0
foreach name [dict keys $scan_flops] {
    if {![dict exists $enable_sinks $name]} {
        incr missing
    }
}
verdict [expr {$missing == 0 && $direct <= 64}] scan_enable \
    "[expr {[dict size $scan_flops] - $missing}] of [dict size $scan_flops] SCE pins on scan_en, $direct loads on the port's net"

# Clock gates open in shift through their test enable. A macro's gate drives
# no scan flop, so the shift simulation would not see a gate left closed.
set gates {}
set closed {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        lappend gates [$inst getName]
        if {![dict exists $enable_sinks [$inst getName]]} {
            lappend closed [$inst getName]
        }
    }
}
verdict [expr {[llength $gates] > 0 && [llength $closed] == 0}] gate_scan_enable \
    "[expr {[llength $gates] - [llength $closed]}] of [llength $gates] clock gates with SCE on scan_en [lrange $closed 0 3]"

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------
set layer_ok [expr {$signal_layers eq "met1-met4" && [lindex $strap_h 0] eq "met5" \
    && [lindex $grid_layers end] eq "met5" && [lindex $strap_v 0] eq "met4"}]
set supply_faults {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        lappend supply_faults "$net_name missing"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "met5"} {
        lappend supply_faults "$net_name pins on [lsort -unique $pin_layers]"
    }
}
# Signal wires on met5, counted in the DEF's NETS section, since the database
# gives no layer for each segment of a routed wire
set handle [open $placed_def]
set def_text [read $handle]
close $handle
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text $nets_start]
if {$nets_start < 0 || $nets_end < 0} {
    puts "FAIL  routing_layers         no NETS section in $placed_def"
    exit 1
}
set high_signals [regexp -all {[ (]met5[ )]} [string range $def_text $nets_start $nets_end]]
unset def_text

verdict [expr {$layer_ok && [llength $supply_faults] == 0 && $high_signals == 0}] routing_layers \
    "signals on $signal_layers, grid $grid_layers with supply pins on met5 $supply_faults, $high_signals signal shapes on met5"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
