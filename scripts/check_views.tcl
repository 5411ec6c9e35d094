#------------------------------------------------------------------------------
# check_views.tcl : read-back of the hand-off views
#------------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set part      [setting_from_env VIEW_PART ""]
set reference [setting_from_env VIEWS_REFERENCE $project_dir/build/signoff/$design_name/report.json]
set check_dir $views_out/check
set def_file  [stage_file $view_stage def]

# Sign-off's report keeps its slacks to five or six digits, and they come
# from the same extraction, timer and constraints as the read-back, so a
# difference of more than 2 ps means that a view lost or changed something.
set slack_tolerance [setting_from_env VIEW_SLACK_TOLERANCE_NS 0.002]

# The model stands for the flat netlist within its table interpolation. It
# carries no derate, so the constraints' late cell derate and output load
# are applied to it as a top level would apply them.
set model_tolerance [setting_from_env VIEW_MODEL_TOLERANCE_NS 0.02]
set model_derate 1.05
set model_load   0.020

set failures 0
proc verdict {ok name detail} {
    puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    exit [expr {$::failures > 0}]
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

#------------------------------------------------------------------------------
# Parts, each in a session of its own
#------------------------------------------------------------------------------
# The netlist and SPEF views are timed per mode, then the LEF is read into a
# fresh database and each Liberty model into a timer of its own. The ports of
# the netlist view are the reference for the other two.
if {$part eq ""} {
    file delete -force $check_dir
    file mkdir $check_dir
    set parts [list timing:func sta timing:shift sta flat sta lef [info nameofexecutable]]
    foreach corner [dict keys $view_corners] {
        lappend parts liberty:$corner sta
    }
    foreach {name tool} $parts {
        set ::env(VIEW_PART) $name
        set status [catch {exec $tool -exit -no_init -no_splash [file normalize [info script]] \
            2>@1} output]
        set handle [open $check_dir/[string map {: _} $name].log w]
        puts $handle $output
        close $handle
        set lines [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL|INFO) }]
        puts [join $lines \n]
        if {$status != 0 && [lsearch -regexp $lines {^FAIL }] < 0} {
            verdict 0 $name "session ended with an error, see [file tail $check_dir]/[string map {: _} $name].log"
        } elseif {$status != 0} {
            incr failures
        }
    }

    # Clock to output through each model: the corners must keep their order,
    # which a model written with several corners loaded would lose
    set delays {}
    foreach corner [dict keys $view_corners] {
        set path $check_dir/model_$corner.txt
        if {[file readable $path]} {
            lappend delays $corner [lindex [read_lines $path] 0]
        }
    }
    if {[llength $delays] != 2 * [dict size $view_corners]} {
        verdict 0 "liberty corners" "clock to output missing for a corner"
    } else {
        lassign [dict values $delays] slow_delay typical_delay fast_delay
        verdict [expr {$slow_delay > $typical_delay && $typical_delay > $fast_delay}] "liberty corners" \
            [format "core_clk to m_axis_tvalid %.3f, %.3f, %.3f ns at %s" $slow_delay $typical_delay $fast_delay \
            [join [dict keys $delays] ", "]]
    }

    # The slow model against the flat netlist under the same constraints
    set slow [lindex [dict keys $view_corners] 0]
    set flat_file $check_dir/flat.txt
    if {[dict exists $delays $slow] && [file readable $flat_file]} {
        set model [dict get $delays $slow]
        set flat [lindex [read_lines $flat_file] 0]
        verdict [expr {abs($model - $flat) <= $model_tolerance}] "liberty against flat" \
            [format "core_clk to m_axis_tvalid %.3f ns by the model, %.3f ns flat at %s (tolerance %s)" \
            $model $flat $slow $model_tolerance]
    } else {
        verdict 0 "liberty against flat" "no flat or model figure at $slow"
    }

    puts "VIEWS CHECK [expr {$failures > 0 ? "FAIL" : "PASS"}]"
    finish
}

#------------------------------------------------------------------------------
# Netlist and SPEF against sign-off
#------------------------------------------------------------------------------
if {[string match timing:* $part]} {
    package require json
    set mode [lindex [split $part :] 1]
    set corner [lindex $view_corners 0]
    if {![file readable $reference]} {
        verdict 0 "reference" "$reference cannot be read"
        finish
    }
    set handle [open $reference]
    set report [json::json2dict [read $handle]]
    close $handle

    # The reference must be sign-off's run on the layout that the views
    # come from. A run with a frozen table reads its start DEF too, so the
    # layout must be one of the DEFs that the run read.
    set layout_hash [lindex [exec sha256sum $def_file] 0]
    set signed {}
    set match ""
    dict for {name hash} [dict get $report inputs] {
        if {[string match *.def $name]} {
            lappend signed [string range $hash 0 11]
            if {$hash eq $layout_hash} {
                set match $name
            }
        }
    }
    verdict [expr {$match ne ""}] "reference $mode" \
        "sign-off's DEFs [join $signed {, }], the views' [string range $layout_hash 0 11]"

    read_liberty [corner_lib $corner]
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
    }
    read_verilog $views_out/$design_name.v
    link_design $design_name
    read_spef $views_out/${design_name}_$corner.spef
    read_sdc $views_out/${design_name}_$mode.sdc

    foreach {side figure} {max setup min hold} {
        with_output_to_variable text [list report_worst_slack -$side -digits 6]
        if {![regexp {worst slack \S+ (\S+)} $text -> slack] || ![string is double -strict $slack]} {
            verdict 0 "$figure $mode" "no worst slack reported"
            continue
        }
        set key ${figure}_slack_${mode}_${corner}_ns
        if {![dict exists $report figures $key]} {
            verdict 0 "$figure $mode" "sign-off figure $key missing"
            continue
        }
        set signed [dict get $report figures $key]
        verdict [expr {abs($slack - $signed) <= $slack_tolerance}] "$figure $mode $corner" \
            [format "%.6f ns read back, %.6f ns at sign-off (tolerance %s)" $slack $signed $slack_tolerance]
    }

    if {$mode eq "func"} {
        set handle [open $check_dir/ports.txt w]
        foreach port [get_ports *] {
            puts $handle "[get_full_name $port] [get_property $port direction]"
        }
        close $handle
    }
    finish
}

#------------------------------------------------------------------------------
# Flat netlist as the models are written
#------------------------------------------------------------------------------
if {$part eq "flat"} {
    set corner [lindex $view_corners 0]
    read_liberty [corner_lib $corner]
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
    }
    read_verilog $views_out/$design_name.v
    link_design $design_name
    read_spef $views_out/${design_name}_$corner.spef
    set ::clock_tree_built 1
    set ::timing_model_view 1
    read_sdc $project_dir/constraints/func.sdc
    with_output_to_variable text {report_checks -to [get_ports m_axis_tvalid] -path_delay max \
        -format end -digits 6}
    if {![regexp {m_axis_tvalid \(output\)\s+(\S+)\s+(\S+)} $text -> required arrival]} {
        verdict 0 "flat $corner" "no path to m_axis_tvalid"
        finish
    }
    set handle [open $check_dir/flat.txt w]
    puts $handle $arrival
    close $handle
    puts [format "INFO  %-28s %.3f ns arrival at m_axis_tvalid with an undriven clock port" "flat $corner" $arrival]
    finish
}

set ports {}
if {[file readable $check_dir/ports.txt]} {
    foreach line [read_lines $check_dir/ports.txt] {
        dict set ports {*}$line
    }
}
if {[dict size $ports] == 0} {
    verdict 0 "ports" "no port list from the netlist view"
    finish
}

#------------------------------------------------------------------------------
# LEF abstract in a fresh database
#------------------------------------------------------------------------------
# Outline of the layout, for the abstract's size, obstructions and pin edges
proc die_polygon {def_file dbu} {
    set handle [open $def_file]
    set points {}
    set scale 1.0
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
            set scale [expr {double($dbu) / $def_dbu}]
        }
        if {[string match "DIEAREA *" $line]} {
            foreach {-> x y} [regexp -all -inline {\( (-?\d+) (-?\d+) \)} $line] {
                lappend points [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
            }
            break
        }
    }
    close $handle
    if {[llength $points] == 2} {
        lassign $points low high
        set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
    }
    return $points
}

# Inside or on the boundary of an orthogonal polygon
proc inside {polygon x y} {
    set count 0
    set n [llength $polygon]
    for {set i 0} {$i < $n} {incr i} {
        lassign [lindex $polygon $i] x1 y1
        lassign [lindex $polygon [expr {($i + 1) % $n}]] x2 y2
        if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            return 1
        }
        if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
            return 1
        }
        if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
            incr count
        }
    }
    return [expr {$count % 2}]
}

proc polygon_area {polygon} {
    set area 0.0
    set n [llength $polygon]
    for {set i 0} {$i < $n} {incr i} {
        lassign [lindex $polygon $i] x1 y1
        lassign [lindex $polygon [expr {($i + 1) % $n}]] x2 y2
        set area [expr {$area + double($x1) * $y2 - double($x2) * $y1}]
    }
    return [expr {abs($area) / 2.0}]
}

if {$part eq "lef"} {
    if {[catch {
        read_lef $tech_lef
        read_lef $views_out/$design_name.lef
    } message]} {
        verdict 0 "lef read" $message
        finish
    }
    set db [ord::get_db]
    set master [$db findMaster $design_name]
    if {$master eq "NULL" || ![$master isBlock]} {
        verdict 0 "lef read" "no block $design_name in [file tail $views_out/$design_name.lef]"
        finish
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set polygon [die_polygon $def_file $dbu]
    set xs [lmap point $polygon {lindex $point 0}]
    set ys [lmap point $polygon {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] "lef size" \
        [format "%.3f x %.3f um, layout %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

    # Obstructions: the outline on every signal layer and nothing else
    set covered [dict create]
    set stray 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]]
        foreach {x y} $corners {
            if {![inside $polygon $x $y]} {
                incr stray
            }
        }
        dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0.0) + \
            double([$box getDX]) * [$box getDY]}]
    }
    set outline_area [polygon_area $polygon]
    set full {}
    dict for {layer area} $covered {
        if {abs($area - $outline_area) < $dbu} {
            lappend full $layer
        }
    }
    verdict [expr {[lsort [dict keys $covered]] eq [lsort $obstruction_layers] && \
        [lsort $full] eq [lsort $obstruction_layers] && $stray == 0}] "lef obstructions" \
        "layers [lsort [dict keys $covered]], covering the outline on [llength $full], $stray corners outside it"

    # Signal pins on their edges and layers, supply pins on met5
    set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
    set misplaced {}
    set missing {}
    set found {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            dict set found $type $name
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne [lindex $grid_layers end]} {
                        lappend misplaced $name
                    }
                }
            }
            continue
        }
        if {![dict exists $ports $name]} {
            lappend misplaced "$name (no such port)"
            continue
        }
        set direction [string tolower [$mterm getIoType]]
        if {$direction ne [dict get $ports $name]} {
            lappend misplaced "$name ($direction)"
        }
        dict set found signal $name 1
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set layer [$box getTechLayer]
                if {[$layer getName] ni $pin_layers} {
                    lappend misplaced "$name on [$layer getName]"
                    continue
                }
                # A pin on a notch edge stands off it by the layer's wide
                # spacing, so it must reach the outside within that distance
                set reach [expr {[$layer getSpacing [expr {10 * $dbu}] [expr {10 * $dbu}]] + 1}]
                set outside 0
                foreach {x y} [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax] \
                        [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]] {
                    if {![inside $polygon $x $y]} {
                        set outside 1
                    }
                }
                set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {!$outside || ![inside $polygon $centre_x $centre_y]} {
                    lappend misplaced "$name off the edge"
                }
            }
        }
        if {$shapes == 0} {
            lappend misplaced "$name without a shape"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $found signal $name]} {
            lappend missing $name
        }
    }
    set detail "[dict size [dict get $found signal]] of [dict size $ports] ports on $pin_layers at the outline"
    if {[llength $misplaced] > 0} {
        append detail ", wrong: [lrange $misplaced 0 4]"
    }
    if {[llength $missing] > 0} {
        append detail ", missing: [lrange $missing 0 4]"
    }
    verdict [expr {[llength $misplaced] == 0 && [llength $missing] == 0}] "lef signal pins" $detail
    verdict [expr {[dict exists $found POWER] && [dict exists $found GROUND]}] "lef supply pins" \
        "power [expr {[dict exists $found POWER] ? [dict get $found POWER] : "none"}], ground [expr {[dict exists $found GROUND] ? [dict get $found GROUND] : "none"}], on [lindex $grid_layers end] only"
    finish
}

#------------------------------------------------------------------------------
# Liberty model of one corner
#------------------------------------------------------------------------------
if {[string match liberty:* $part]} {
    set corner [lindex [split $part :] 1]
    set library ${design_name}_$corner
    if {[catch {read_liberty $views_out/$library.lib} message]} {
        verdict 0 "liberty $corner" $message
        finish
    }
    set cell [get_lib_cells -quiet $library/$design_name]
    if {[llength $cell] != 1} {
        verdict 0 "liberty $corner" "no cell $design_name in library $library"
        finish
    }

    # Pins against the netlist's ports; buses stand beside their bits
    set wrong {}
    set pins {}
    foreach pin [get_lib_pins $library/$design_name/*] {
        set name [get_name $pin]
        if {[$pin is_bus]} {
            continue
        }
        dict set pins $name 1
        if {![dict exists $ports $name] || [get_property $pin direction] ne [dict get $ports $name]} {
            lappend wrong $name
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $pins $name]} {
            lappend wrong "$name missing"
        }
    }
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    set arcs [lmap role {setup hold "Reg Clk to Q"} {expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}}]
    set detail "[dict size $pins] pins, [join $arcs /] setup/hold/clock-to-output arcs"
    if {[llength $wrong] > 0} {
        append detail ", wrong: [lrange $wrong 0 4]"
    }
    verdict [expr {[llength $wrong] == 0 && 0 ni $arcs}] "liberty $corner" $detail

    # The model timed in a wrapper with no driver on core_clk
    set buses {}
    foreach name [dict keys $ports] {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set wrapper $check_dir/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design_name}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base bits} $buses {
        set direction [dict get $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $handle "  $direction $range$base;"
    }
    puts $handle "  $design_name u_block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
    puts $handle "endmodule"
    close $handle

    read_verilog $wrapper
    link_design ${design_name}_wrapper
    create_clock -name core_clk -period 10.0 [get_ports core_clk]
    set_propagated_clock [get_clocks core_clk]
    set_output_delay 0 -clock core_clk [get_ports m_axis_tvalid]
    set_load $model_load [get_ports m_axis_tvalid]
    set_timing_derate -late -cell_delay $model_derate
    with_output_to_variable text {report_checks -to [get_ports m_axis_tvalid] -path_delay max -format end -digits 6}
    if {![regexp {m_axis_tvalid \(output\)\s+(\S+)\s+(\S+)} $text -> required arrival]} {
        verdict 0 "liberty $corner timing" "no path from core_clk to m_axis_tvalid through the model"
        finish
    }
    set handle [open $check_dir/model_$corner.txt w]
    puts $handle $arrival
    close $handle
    puts [format "INFO  %-28s %.3f ns arrival at m_axis_tvalid with a 5%% late derate" "model $corner" $arrival]
    finish
}

verdict 0 "part" "$part is not a part of this check"
finish
