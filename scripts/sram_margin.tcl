#------------------------------------------------------------------------------
# sram_margin.tcl : SRAM macro paths at the slow corner
#------------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Slow-corner factors of the macro arcs against their typical view
# (specification, section 6.1)
set read_factor  [setting_from_env SRAM_READ_FACTOR  1.84]
set setup_factor [setting_from_env SRAM_SETUP_FACTOR 2.4]

set layout_file [setting_from_env SRAM_MARGIN_DB   [stage_file final def]]
set spef_file   [setting_from_env SRAM_MARGIN_SPEF $project_dir/build/signoff/$design_name/parasitics/ss_100C_1v60.spef]
set plant_ns    [setting_from_env SRAM_MARGIN_PLANT ""]

set failures 0
proc verdict {ok name detail} {
    puts [string trimright [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "SRAM MARGIN FAIL  $::failures failed items"
        exit 1
    }
    puts "SRAM MARGIN PASS"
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
# Design
#------------------------------------------------------------------------------
foreach {name path} [list layout $layout_file parasitics $spef_file constraints $sdc_file] {
    if {![file readable $path] || [file size $path] == 0} {
        verdict 0 "input $name" "$path cannot be read"
    }
}
if {$failures > 0} {
    finish
}
puts "INFO  layout $layout_file"
puts "INFO  parasitics $spef_file"
puts "INFO  constraints $sdc_file"
puts [format "INFO  factors: read access %.2f, setup %.2f" $read_factor $setup_factor]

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
    read_liberty $slow_lib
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

#------------------------------------------------------------------------------
# Slow-corner factor
#------------------------------------------------------------------------------
# The late cell derate of the macros replaces the constraints' 1.10, and
# their setup checks are scaled too. The early derate and the hold checks
# keep the constraints' values, since the slow corner only lengthens the read
# access and a scaled hold would be looser than the typical one.
set macro_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay $read_factor  $macro_masters
set_timing_derate -late -cell_check $setup_factor $macro_masters

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *]
set found {}
foreach master $sram_masters {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master" *]]
    lappend found "$count $master"
    if {$count == 0} {
        verdict 0 "macros" "no instance of $master"
    }
}
puts "INFO  macros: [join $found {, }]"

# Short names as in the floorplan settings (ring0, map1w)
proc macro_name {inst} {
    set path [get_full_name $inst]
    regexp $::detector_pattern $path -> detector
    if {[get_property $inst ref_name] eq $::ring_master} {
        return ring$detector
    }
    regexp $::layer_pattern $path -> layer
    return map$detector[lindex {u v w} $layer]
}

# Nets that the parasitics left without a wire model
set unannotated {}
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
# Planted fault
#------------------------------------------------------------------------------
# SRAM_MARGIN_PLANT sets a net delay of that many ns into the first address
# pin of lookup B on the first map, to see the check fail.
if {$plant_ns ne ""} {
    foreach inst $macros {
        if {[macro_name $inst] eq "map0u"} {
            set plant_pin [get_pins -of_objects $inst -filter "lib_pin_name == addr1\[0\]"]
        }
    }
    set plant_net [get_nets -of_objects $plant_pin]
    set plant_driver [get_pins -of_objects $plant_net -filter "direction == output"]
    set_assigned_delay -net -max -from $plant_driver -to $plant_pin $plant_ns
    puts "INFO  planted a net delay of $plant_ns ns into [get_full_name $plant_pin]"
}

#------------------------------------------------------------------------------
# Macro pins
#------------------------------------------------------------------------------
# Every data pin of a macro is timed: setup and hold at its inputs, and every
# path through its read data outputs. A failing path is one failing check at
# an input pin, or one failing endpoint behind an output pin.
proc failing_ends {pin side} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
    return [llength $ends]
}

set groups {}
set worst [dict create max {INF {}} min {INF {}}]
foreach inst $macros {
    set macro [macro_name $inst]
    foreach pin [get_pins -of_objects $inst] {
        set direction [sta::pin_direction $pin]
        if {[get_property $pin is_clock] || $direction ni {input output}} {
            continue
        }
        set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
        set key "$macro $bus"
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create pins 0 tied 0 open 0 untimed 0 max INF min INF max_fail 0 min_fail 0]
        }
        dict with groups $key {
            incr pins
        }

        # Tied inputs and unused outputs have no path
        set net [get_nets -quiet -of_objects $pin]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict with groups $key { incr tied }
            continue
        }
        if {$direction eq "output" && ($net eq "" ||
                [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
            dict with groups $key { incr open }
            continue
        }

        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver ne "" && [dict exists $unannotated [get_full_name $driver]]} {
            verdict 0 "parasitics [get_full_name $pin]" "the net of the pin has none"
        }

        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {$slack eq "INF" || $slack eq "-INF" || ![string is double -strict $slack]} {
                dict with groups $key { incr untimed }
                continue
            }
            dict with groups $key {
                set $side [expr {[set $side] eq "INF" ? $slack : min([set $side], $slack)}]
            }
            if {[lindex [dict get $worst $side] 0] eq "INF" || $slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $pin]
            }
            if {$slack < 0.0} {
                set count [expr {$direction eq "input" ? 1 : [failing_ends $pin $side]}]
                dict with groups $key { incr ${side}_fail $count }
            }
        }
    }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
proc slack_text {value} {
    if {$value eq "INF"} {
        return --
    }
    return [format %.3f $value]
}

puts ""
puts [format "%-6s %-7s %4s %4s %4s %7s %9s %5s %9s %5s" \
          Macro Pins Bits Tied Open Untimed Setup Fail Hold Fail]
set total_pins 0
set untimed 0
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key macro bus
    set group [dict get $groups $key]
    puts [format "%-6s %-7s %4d %4d %4d %7d %9s %5d %9s %5d" $macro $bus \
              {*}[lmap field {pins tied open untimed} { dict get $group $field }] \
              [slack_text [dict get $group max]] [dict get $group max_fail] \
              [slack_text [dict get $group min]] [dict get $group min_fail]]
    incr total_pins [dict get $group pins]
    incr untimed [dict get $group untimed]
}
puts ""

verdict [expr {$untimed == 0}] "timed" "$untimed pin checks without a constrained path"
if {[dict size $groups] == 0} {
    verdict 0 "macro pins" "none found"
}

foreach side {max min} check {setup hold} {
    lassign [dict get $worst $side] slack pin
    if {$pin eq ""} {
        verdict 0 "worst $check" "no macro path timed"
        continue
    }
    set failing 0
    dict for {key group} $groups {
        incr failing [dict get $group ${side}_fail]
    }
    verdict [expr {$failing == 0}] "macro $check" \
        [format "worst %.3f ns at %s, %d failing paths" $slack [get_full_name $pin] $failing]
    set through [expr {[sta::pin_direction $pin] eq "input" ? "-to" : "-through"}]
    report_checks $through $pin -path_delay $side -format full_clock -digits 3
}
puts "INFO  $total_pins macro data pins in [dict size $groups] groups"

finish
