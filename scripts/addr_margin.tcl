#------------------------------------------------------------------------------
# addr_margin.tcl : map address margin at the accept edge
#------------------------------------------------------------------------------
# The core reset or hresetn clears map_req at any time. At a map access's
# accept edge the address side (addr0's enables and the engine clock gates
# in front of addr0) must sample that fall no later than map_look and we0,
# or a word is written at a stale address. The margin and its terms are
# derived in the specification, section 12.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner      [setting_from_env ADDR_MARGIN_CORNER ss_100C_1v60]
set layout_file [setting_from_env ADDR_MARGIN_DB     [stage_file final def]]
set spef_file   [setting_from_env ADDR_MARGIN_SPEF   $project_dir/build/signoff/$design_name/parasitics/$corner.spef]
set plant_ns    [setting_from_env ADDR_MARGIN_PLANT  ""]

set failures 0
proc verdict {ok name detail} {
    puts [string trimright [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "ADDR MARGIN FAIL  $::corner: $::failures failed items"
        exit 1
    }
    puts "ADDR MARGIN PASS  $::corner"
    exit 0
}

# A read that raised an error or printed a warning counts as not read
proc read_step {name script} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $script} message]
    set printed [utl::teeStringEnd]
    set warnings [lsearch -all -inline -regexp [split $printed \n] {(WARNING|ERROR)}]
    if {$status != 0} {
        lappend warnings $message
    }
    verdict [expr {[llength $warnings] == 0}] "read $name" \
        [expr {[llength $warnings] == 0 ? "" : [join [lrange $warnings 0 4] "; "]}]
    return [expr {[llength $warnings] == 0}]
}

#------------------------------------------------------------------------------
# Design at one corner
#------------------------------------------------------------------------------
if {![dict exists $view_corners $corner]} {
    verdict 0 "corner" "$corner is not one of [dict keys $view_corners]"
    finish
}
foreach {name path} [list layout $layout_file parasitics $spef_file constraints $sdc_file] {
    if {![file readable $path] || [file size $path] == 0} {
        verdict 0 "input $name" "$path cannot be read"
    }
}
if {$failures > 0} {
    finish
}
puts "INFO  corner $corner"
puts "INFO  layout $layout_file"
puts "INFO  parasitics $spef_file"
puts "INFO  constraints $sdc_file"

set_thread_count $thread_count

# The layout tool's databases cannot be read here, so a layout is a DEF
# unless openroad itself wrote the database
if {[file extension $layout_file] eq ".odb"} {
    set layout_read [read_step layout { read_db $layout_file }]
} else {
    set layout_read [read_step layout {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $sram_masters {
            read_lef $sram_dir/lef/${master}.lef
        }
        read_def $layout_file
    }]
}
if {!$layout_read} {
    finish
}
read_step libraries {
    read_liberty [corner_lib $corner]
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
    }
}
read_step parasitics { read_spef $spef_file }
set ::clock_tree_built 1
read_step constraints { read_sdc $sdc_file }
if {$failures > 0} {
    finish
}

# Drivers that the parasitics left without a wire model
set unannotated [dict create]
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
foreach line [split [utl::redirectStringEnd] \n] {
    set driver [string trim $line]
    if {$driver ne "" && ![string match Found* $driver]} {
        dict set unannotated $driver 1
    }
}
puts "INFO  [dict size $unannotated] drivers without parasitics in the whole design"

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------
# Instance and pin names without the escapes of the layout's names
proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# A pin's name within its layer, or its whole name outside it
proc short_name {pin prefix} {
    set name [plain_name $pin]
    if {[string first $prefix $name] == 0} {
        return [string range $name [string length $prefix] end]
    }
    return $name
}

proc lib_pin {pin} {
    return [get_property $pin lib_pin_name]
}

proc inst_pin {inst name} {
    return [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"]
}

# Early and late arrival of core_clk's rising edge at a pin, and of the
# falling transition that an inverted branch carries there
proc clock_arrivals {pin} {
    if {[dict exists $::arrival_cache [get_full_name $pin]]} {
        return [dict get $::arrival_cache [get_full_name $pin]]
    }
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    set result {}
    foreach line [split $report \n] {
        if {[regexp {^\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $line \
                -> rise_early rise_late fall_early fall_late]} {
            set result [list $rise_early $rise_late $fall_early $fall_late]
            break
        }
    }
    dict set ::arrival_cache [get_full_name $pin] $result
    return $result
}
set arrival_cache [dict create]

# The clock path of a register's clock pin, from the clock port, as a list of
# {object kind inversions}: the port and the pins on the way, each with the
# number of inversions from it to the register. Buffers, inverters and clock
# gates are followed; any other cell stops the check.
proc clock_path {pin} {
    set key [get_full_name $pin]
    if {[dict exists $::path_cache $key]} {
        return [dict get $::path_cache $key]
    }
    set path [list [list $pin pin 0]]
    set inversions 0
    set current $pin
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} {
            return {}
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] > 0} {
            set path [linsert $path 0 [list [lindex $ports 0] port $inversions]]
            dict set ::path_cache $key $path
            return $path
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return {}
        }
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        set path [linsert $path 0 [list $driver pin $inversions]]
        if {[regexp {__(clk)?inv_|__bufinv_} $cell]} {
            incr inversions
            set input A
        } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $cell]} {
            set input A
        } elseif {[regexp {__s?dlclkp} $cell]} {
            set input CLK
        } else {
            return {}
        }
        set current [inst_pin [get_cells -of_objects $driver] $input]
        if {$current eq ""} {
            return {}
        }
        set path [linsert $path 0 [list $current pin $inversions]]
    }
    return {}
}
set path_cache [dict create]

# Pessimism of the clock path that two registers share: late less early
# arrival at the last pin of both paths, in the transition it carries there
proc shared_pessimism {path_a path_b} {
    set last {}
    foreach a $path_a b $path_b {
        if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
            break
        }
        set last $a
    }
    if {$last eq ""} {
        return {}
    }
    lassign $last object kind inversions
    lassign [clock_arrivals $object] rise_early rise_late fall_early fall_late
    if {$inversions % 2 == 0} {
        lassign [list $rise_early $rise_late] early late
    } else {
        lassign [list $fall_early $fall_late] early late
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return {}
    }
    return [list [expr {$late - $early}] [get_full_name $object]]
}

# Delay from map_req's output, falling, to a data pin, and the setup time
# of that pin, on the latest (max) or earliest (min) path
proc fall_delay {q_pin end_pin side} {
    set paths [find_timing_paths -fall_through $q_pin -to $end_pin -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set q_arrival {}
    set end_arrival {}
    set pins {}
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq [get_full_name $q_pin]} {
            set q_arrival [get_property $point arrival]
        }
        if {$q_arrival ne ""} {
            lappend pins $pin
        }
        set end_arrival [get_property $point arrival]
    }
    if {$q_arrival eq "" || $end_arrival eq ""} {
        return {}
    }
    return [list [expr {$end_arrival - $q_arrival}] $pins]
}

# Pins of a path whose net has no wire model
proc unannotated_pins {pins} {
    set missing {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                         [get_ports -quiet -of_objects $net]]
        foreach driver $drivers {
            if {[dict exists $::unannotated [get_full_name $driver]]} {
                lappend missing [plain_name $driver]
            }
        }
    }
    return [lsort -unique $missing]
}

# Library setup time of a data pin from its max path, and library hold time
# and hold uncertainty from its min path
proc check_times {q_pin end_pin} {
    set times {}
    foreach side {max min} pattern {{(library|clock gating) setup time} {(library|clock gating) hold time}} {
        with_output_to_variable report [list report_checks -fall_through $q_pin -to $end_pin \
                                            -path_delay $side -digits 4]
        set value {}
        set uncertainty {}
        foreach line [split $report \n] {
            if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$pattern" $line -> incr]} {
                set value [expr {$side eq "max" ? -$incr : $incr}]
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> incr]} {
                set uncertainty [expr {abs($incr)}]
            }
        }
        if {$value eq ""} {
            return {}
        }
        lappend times $value
        if {$side eq "min"} {
            if {$uncertainty eq ""} {
                return {}
            }
            lappend times $uncertainty
        }
    }
    return $times
}

#------------------------------------------------------------------------------
# Planted fault
#------------------------------------------------------------------------------
# ADDR_MARGIN_PLANT sets a late net delay of that many ns into the data pin
# of the first layer's map_look register, to see the check fail.
set plant_pin {}
if {$plant_ns ne ""} {
    foreach cell [get_cells -quiet -hierarchical *map_look*] {
        if {[regexp {^g_detector\[0\]\.u_detector\.g_layer\[0\]\.u_layer\.map_look\$} [plain_name $cell]]} {
            set plant_pin [inst_pin $cell D]
        }
    }
    if {$plant_pin eq ""} {
        verdict 0 "plant" "the first layer's map_look register is not found"
        finish
    }
    set plant_net [get_nets -of_objects $plant_pin]
    set plant_driver [get_pins -of_objects $plant_net -filter "direction == output"]
    set_assigned_delay -net -max -from $plant_driver -to $plant_pin $plant_ns
    puts "INFO  planted a late net delay of $plant_ns ns into [plain_name $plant_pin]"
}

#------------------------------------------------------------------------------
# Registers of each layer
#------------------------------------------------------------------------------
set requests [dict create]
foreach cell [get_cells -quiet -hierarchical *map_req*] {
    if {[regexp {^u_regs\.map_req\[([0-9]+)\]} [plain_name $cell] -> index]} {
        if {[dict exists $requests $index]} {
            verdict 0 "map_req\[$index\]" "more than one register"
        }
        dict set requests $index $cell
    }
}

set layer_count [expr {2 * 3}]
set rows {}
for {set index 0} {$index < $layer_count} {incr index} {
    set detector [expr {$index / 3}]
    set layer    [expr {$index % 3}]
    set name     "det$detector layer$layer"
    set prefix   "g_detector\[$detector\].u_detector.g_layer\[$layer\].u_layer."

    if {![dict exists $requests $index]} {
        verdict 0 "$name" "map_req\[$index\] register not found"
        continue
    }
    set q_pin [inst_pin [dict get $requests $index] Q]

    # Every endpoint that map_req's fall reaches
    set looks {}
    set enables {}
    set others 0
    set ends [find_timing_paths -fall_through $q_pin -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set addr_flops [dict create]
    set addr_clock_pins {}
    foreach end $ends {
        set pin  [get_property $end endpoint]
        set inst [get_cells -of_objects $pin]
        set iname [plain_name $inst]
        set pname [lib_pin $pin]
        if {[string first $prefix $iname] != 0} {
            incr others
            continue
        }
        set local [string range $iname [string length $prefix] end]
        if {[regexp {^(map_look|we0)\$} $local] && $pname eq "D"} {
            lappend looks $pin
        } elseif {[regexp {^addr0\[([0-9])\]\$} $local -> bit] && $pname in {D DE}} {
            lappend enables $pin
            dict set addr_flops $bit $inst
        } elseif {$pname eq "GATE"} {
            incr others
        } else {
            verdict 0 "$name $local/$pname" "a register of the layer that the check does not know samples map_req"
        }
    }

    # The clock gates on the address register's clock paths, where
    # map_req's fall reaches their enable
    set gates 0
    set end_names [lmap end $ends { get_full_name [get_property $end endpoint] }]
    foreach bit [dict keys $addr_flops] {
        foreach step [clock_path [inst_pin [dict get $addr_flops $bit] CLK]] {
            lassign $step pin kind
            if {$kind ne "pin" || [lib_pin $pin] ne "GCLK"} {
                continue
            }
            set gate_pin [inst_pin [get_cells -of_objects $pin] GATE]
            if {[get_full_name $gate_pin] ni $end_names} {
                verdict 0 "$name [plain_name $gate_pin]" "a clock gate of the address register that map_req does not reach"
            } elseif {$gate_pin ni $enables} {
                lappend enables $gate_pin
                incr gates
            }
        }
    }
    set enables [lsort -unique $enables]
    puts [format "INFO  %-16s %d map_look and we0 pins, %d address pins of %d registers, %d gate enables, %d other endpoints" \
              $name [llength $looks] [expr {[llength $enables] - $gates}] [dict size $addr_flops] $gates $others]
    if {[llength $looks] != 2 || [dict size $addr_flops] != 8 || $gates == 0} {
        verdict 0 "$name" "map_look, we0, the 8 address registers or their clock gate not reached by map_req"
        continue
    }

    # Sampling terms of each pin against its own clock edge
    set points [dict create]
    set broken 0
    foreach pin [concat $looks $enables] {
        set side [expr {$pin in $looks ? "max" : "min"}]
        set clock_pin [inst_pin [get_cells -of_objects $pin] CLK]
        set delay [fall_delay $q_pin $pin $side]
        set times [check_times $q_pin $pin]
        set arrivals [clock_arrivals $clock_pin]
        set path [clock_path $clock_pin]
        lassign $arrivals early late
        if {$delay eq "" || [llength $times] != 3 || $path eq ""
                || ![string is double -strict $early] || ![string is double -strict $late]} {
            verdict 0 "$name [plain_name $pin]" "delay, check times, clock arrival or clock path not found"
            set broken 1
            continue
        }
        lassign $delay delay data_pins
        set clock_pins {}
        set missing {}
        foreach step $path {
            lassign $step object kind
            if {$kind eq "pin"} {
                lappend clock_pins $object
            } elseif {[dict exists $unannotated [get_full_name $object]]} {
                lappend missing [get_full_name $object]
            }
        }
        lappend missing {*}[unannotated_pins [concat $data_pins $clock_pins]]
        if {[llength $missing] > 0} {
            verdict 0 "$name [plain_name $pin]" "no parasitics on [join [lrange $missing 0 4] {, }]"
            set broken 1
            continue
        }
        set clock [expr {$side eq "max" ? $early : $late}]
        dict set points [get_full_name $pin] [list $pin $delay $times $clock $path]
    }
    if {$broken} {
        continue
    }

    # Worst pair of the layer, and the worst pair whose enable side is a
    # clock gate
    set worst {}
    set worst_gate {}
    foreach look $looks {
        lassign [dict get $points [get_full_name $look]] - d_look times_look c_look path_look
        set setup_look [lindex $times_look 0]
        foreach enable $enables {
            lassign [dict get $points [get_full_name $enable]] - d_enable times_enable c_enable path_enable
            lassign $times_enable setup_enable hold_enable uncertainty
            set shared [shared_pessimism $path_look $path_enable]
            if {$shared eq ""} {
                verdict 0 "$name [plain_name $enable]" "no shared clock path with [plain_name $look]"
                continue
            }
            lassign $shared crpr shared_pin
            set window [expr {max($setup_enable + $hold_enable, 0.0)}]
            set margin [expr {($c_look - $c_enable + $crpr) - ($setup_look - $setup_enable) \
                                  - ($d_look - $d_enable) - $window - $uncertainty}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin $look $enable $d_look $d_enable $c_look $c_enable $crpr \
                               $setup_look $setup_enable $window $uncertainty]
            }
            if {[lib_pin $enable] eq "GATE" && ($worst_gate eq "" || $margin < [lindex $worst_gate 0])} {
                set worst_gate [list $margin $enable]
            }
        }
    }
    if {$worst eq ""} {
        continue
    }
    lassign $worst margin look enable d_look d_enable c_look c_enable crpr setup_look setup_enable \
        window uncertainty
    set short_look   [short_name $look $prefix]
    set short_enable [short_name $enable $prefix]
    lappend rows [list $name $margin $short_look $short_enable $d_look $d_enable $c_look $c_enable $crpr \
                      $setup_look $setup_enable $window $uncertainty]
    if {$worst_gate ne ""} {
        puts [format "INFO  %-16s worst clock gate enable %+.3f ns at %s" $name [lindex $worst_gate 0] \
                  [plain_name [lindex $worst_gate 1]]]
    }
    verdict [expr {$margin >= 0.0}] "$name $corner" \
        [format "margin %+.3f ns, %s against %s" $margin $short_look $short_enable]
}

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------
puts ""
puts "Address margin at the accept edge, $corner (ns)"
puts [format "%-12s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
          Layer Margin d_look d_enab C_look C_enab CRPR su_look su_enab window uncert "Look / enable pin"]
foreach row $rows {
    lassign $row name margin short_look short_enable d_look d_enable c_look c_enable crpr setup_look setup_enable \
        window uncertainty
    puts [format "%-12s %+7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s / %s" \
              $name $margin $d_look $d_enable $c_look $c_enable $crpr $setup_look $setup_enable \
              $window $uncertainty $short_look $short_enable]
}
puts ""
verdict [expr {[llength $rows] == $layer_count}] "layers" "[llength $rows] of $layer_count layers timed"
finish
