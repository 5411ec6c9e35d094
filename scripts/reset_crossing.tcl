#------------------------------------------------------------------------------
# reset_crossing.tcl : reset assertion paths into other reset domains
#------------------------------------------------------------------------------
# A reset asserts asynchronously. Every register whose data, enable or clock
# gate enable it reaches between clock edges, through the registers that it
# clears at once and through logic, must be cleared by that reset at once too.
# The rules file gives the resets, the reset of each clock domain, the
# registers that must keep their content through a reset and the listed
# exceptions, each with its reason.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set netlist_file [setting_from_env RESET_CROSSING_NETLIST $netlist_file]
set rules_file   [setting_from_env RESET_CROSSING_RULES   $project_dir/scripts/reset_crossing.txt]

set failures 0
proc verdict {ok name detail} {
    puts [string trimright [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "RESET CROSSING FAIL  $::failures failed items"
        exit 1
    }
    puts "RESET CROSSING PASS"
    exit 0
}

#------------------------------------------------------------------------------
# Rules
#------------------------------------------------------------------------------
foreach {name path} [list netlist $netlist_file rules $rules_file] {
    if {![file readable $path] || [file size $path] == 0} {
        verdict 0 "input $name" "$path cannot be read"
    }
}
if {$failures > 0} {
    finish
}
puts "INFO  netlist $netlist_file"
puts "INFO  rules $rules_file"

# A register pattern names registers as the netlist does, without the cell
# suffix, with * for any text. Brackets are literal.
proc pattern_glob {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

set resets     {}
set domains    {}
set constants  {}
set kept       {}
set exceptions {}
set line_number 0
set channel [open $rules_file r]
while {[gets $channel line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    set fields [regexp -inline -all {\S+} $text]
    set keyword [lindex $fields 0]
    if {$keyword eq "reset" && [llength $fields] == 2} {
        lappend resets [lindex $fields 1]
    } elseif {$keyword eq "domain" && [llength $fields] == 3} {
        lappend domains [lrange $fields 1 2]
    } elseif {$keyword eq "constant" && [llength $fields] == 3 && [lindex $fields 2] in {0 1}} {
        lappend constants [lrange $fields 1 2]
    } elseif {$keyword eq "kept" && [llength $fields] >= 3} {
        lappend kept [list [lindex $fields 1] [join [lrange $fields 2 end] " "] 0]
    } elseif {$keyword eq "except" && [llength $fields] >= 4} {
        lappend exceptions [list [lindex $fields 1] [lindex $fields 2] [join [lrange $fields 3 end] " "] 0]
    } else {
        verdict 0 "rules line $line_number" "not understood: $text"
    }
}
close $channel
if {[llength $resets] == 0 || [llength $domains] == 0} {
    verdict 0 "rules" "no reset or no clock domain"
}
foreach entry [concat $domains $exceptions] {
    set reset [lindex $entry 1]
    if {$reset ni $resets} {
        verdict 0 "rules" "$reset is not a listed reset"
    }
}
if {$failures > 0} {
    finish
}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
set status [catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/${master}.lef
    }
    read_liberty $slow_lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
    }
    read_verilog $netlist_file
    link_design $design_name
} message]
if {$status != 0} {
    verdict 0 "read netlist" $message
    finish
}

foreach entry $domains {
    lassign $entry port reset
    set clock_name [string map {[ _ ] {}} $port]
    if {[llength [get_ports -quiet $port]] != 1} {
        verdict 0 "domain $port" "no such clock port"
        continue
    }
    create_clock -name $clock_name -period 10.0 [get_ports $port]
}
foreach entry $constants {
    lassign $entry port value
    if {[llength [get_ports -quiet $port]] != 1} {
        verdict 0 "constant $port" "no such port"
        continue
    }
    set_case_analysis $value [get_ports $port]
}
foreach reset $resets {
    if {[llength [get_ports -quiet $reset]] != 1} {
        verdict 0 "reset $reset" "no such port"
    }
}
if {$failures > 0} {
    finish
}

proc register_name {cell} {
    regsub {\$.*$} [string map {\\ {}} [get_full_name $cell]] {} name
    return $name
}

proc group_name {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} group
    return $group
}

#------------------------------------------------------------------------------
# Registers and their clock domains
#------------------------------------------------------------------------------
set registers [all_registers -cells]
if {[llength $registers] == 0} {
    verdict 0 "registers" "the netlist holds no register"
    finish
}
set domain_of [dict create]
foreach entry $domains {
    lassign $entry port reset
    set clock_name [string map {[ _ ] {}} $port]
    set count 0
    foreach cell [all_registers -clock $clock_name -cells] {
        set name [get_full_name $cell]
        if {[dict exists $domain_of $name]} {
            verdict 0 "domain of $name" "clocked by [dict get $domain_of $name] and $port"
        }
        dict set domain_of $name $port
        incr count
    }
    puts "INFO  domain $port: $count registers, reset $reset"
    if {$count == 0} {
        verdict 0 "domain $port" "clocks no register"
    }
}
foreach cell $registers {
    if {![dict exists $domain_of [get_full_name $cell]]} {
        verdict 0 "domain of [register_name $cell]" "no listed clock reaches it"
    }
}

set gates [get_cells -quiet -filter "ref_name =~ *__sdlclkp_*"]
puts "INFO  [llength $registers] registers and [llength $gates] clock gates"

#------------------------------------------------------------------------------
# Reach of each reset
#------------------------------------------------------------------------------
# Pins that a reset reaches between clock edges: through logic from the pin,
# and on from the outputs of every register whose clear or set it reaches.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

foreach reset $resets {
    set frontier [get_ports $reset]
    set reached [dict create]
    set cleared [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach pin [get_fanout -from $frontier -flat -trace_arcs enabled] {
            set name [get_full_name $pin]
            if {[dict exists $reached $name]} {
                continue
            }
            dict set reached $name 1
            if {[dict exists $async_pins $name]} {
                set cell [get_cells -of_objects $pin]
                dict set cleared [get_full_name $cell] 1
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
        set frontier $next
    }
    set reach($reset) $reached
    set clears($reset) $cleared
    puts "INFO  reset $reset: clears [dict size $cleared] registers at once, reaches [dict size $reached] pins"
    if {[dict size $cleared] == 0} {
        verdict 0 "reset $reset" "clears no register"
    }
}
if {$failures > 0} {
    finish
}

#------------------------------------------------------------------------------
# Resets that clear each register at once
#------------------------------------------------------------------------------
# A register with a clear or set takes the resets that reach it. One without
# takes the reset of its clock domain, because it is loaded again before its
# content is used after that reset, unless it is listed as kept. A clock gate
# takes the resets common to all the registers that it clocks.
set domain_reset [dict create]
foreach entry $domains {
    dict set domain_reset [lindex $entry 0] [lindex $entry 1]
}

proc kept_entry {name} {
    set index 0
    foreach entry $::kept {
        if {[string match [pattern_glob [lindex $entry 0]] $name]} {
            return $index
        }
        incr index
    }
    return -1
}

set owned [dict create]
foreach cell $registers {
    set full [get_full_name $cell]
    set name [register_name $cell]
    set resets_here {}
    set has_clear 0
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $async_pins [get_full_name $pin]]} {
            set has_clear 1
        }
    }
    if {$has_clear} {
        foreach reset $resets {
            if {[dict exists $clears($reset) $full]} {
                lappend resets_here $reset
            }
        }
    } else {
        set index [kept_entry $name]
        if {$index >= 0} {
            lset kept $index 2 [expr {[lindex $kept $index 2] + 1}]
        } elseif {[dict exists $domain_of $full]} {
            lappend resets_here [dict get $domain_reset [dict get $domain_of $full]]
        }
    }
    dict set owned $full $resets_here
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
}
foreach gate $gates {
    set common $resets
    set count 0
    set output [get_pins -of_objects $gate -filter "direction == output"]
    foreach pin [get_fanout -from $output -flat -trace_arcs all] {
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name]} {
            set register_resets [dict get $owned [dict get $clock_pins $name]]
            set shared {}
            foreach reset $common {
                if {$reset in $register_resets} {
                    lappend shared $reset
                }
            }
            set common $shared
            incr count
        }
    }
    if {$count == 0} {
        verdict 0 "gate [get_full_name $gate]" "clocks no register"
    }
    dict set owned [get_full_name $gate] $common
}

foreach entry $kept {
    lassign $entry pattern reason used
    if {$used == 0} {
        verdict 0 "kept $pattern" "matches no register without a clear"
    }
}

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------
# Receiving pins: every data and enable pin of a register, macro inputs
# included, and the enable of every clock gate. The first stage of a
# synchronizer (kdl_sync, kdl_reset_sync, register stage1) takes a signal
# between edges by design.
set receivers [all_registers -data_pins]
foreach gate $gates {
    lappend receivers {*}[get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
}

set findings [dict create]
set sync_stages [dict create]
set reached_pins 0
foreach pin $receivers {
    set pin_name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set full [get_full_name $cell]
    set name [register_name $cell]
    foreach reset $resets {
        if {![dict exists $reach($reset) $pin_name]} {
            continue
        }
        incr reached_pins
        if {$reset in [dict get $owned $full]} {
            continue
        }
        if {[regexp {\.stage1(\[[0-9]+\])?$} $name]} {
            dict set sync_stages "$reset [group_name $name]" 1
            continue
        }
        set key [list $reset [group_name $name] [get_property $pin lib_pin_name]]
        regsub -all {\[[0-9]+\]} [lindex $key 2] {[*]} pin_group
        lset key 2 $pin_group
        dict lappend findings $key $pin
    }
}
puts "INFO  [llength $receivers] receiving pins, $reached_pins reached by a reset"
if {$reached_pins == 0} {
    verdict 0 "receiving pins" "no reset reaches any"
    finish
}
dict for {key value} $sync_stages {
    puts "INFO  synchronizer first stage $key"
}

# The registers, or the reset pin, that a receiving pin takes the reset from
proc sources {pin reset} {
    set names {}
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
        set cell [get_cells -quiet -of_objects $start]
        if {[sta::object_type $start] eq "Port" || [llength $cell] != 1} {
            if {[get_full_name $start] eq $reset} {
                lappend names $reset
            }
        } elseif {[dict exists $::clears($reset) [get_full_name $cell]]} {
            lappend names [group_name [register_name $cell]]
        }
    }
    return [lsort -unique $names]
}

set flagged 0
set excepted 0
foreach key [lsort -index 0 [lsort -dictionary -index 1 [dict keys $findings]]] {
    lassign $key reset group pin_group
    set pins [dict get $findings $key]
    set index -1
    set position 0
    foreach entry $exceptions {
        if {[lindex $entry 1] eq $reset && [string match [pattern_glob [lindex $entry 0]] $group]} {
            set index $position
            break
        }
        incr position
    }
    set from [sources [lindex $pins 0] $reset]
    set detail [format "%s %s/%s (%d pins) from %s" $reset $group $pin_group [llength $pins] \
                    [join [lrange $from 0 3] ", "]]
    if {[llength $from] > 4} {
        append detail " and [expr {[llength $from] - 4}] more"
    }
    if {$index >= 0} {
        lset exceptions $index 3 [expr {[lindex $exceptions $index 3] + 1}]
        puts "EXCEPT  $detail"
        incr excepted
    } else {
        puts "FLAG  $detail"
        incr flagged
    }
}

foreach entry $exceptions {
    lassign $entry pattern reset reason used
    if {$used == 0} {
        verdict 0 "exception $pattern" "excuses no path of $reset"
    }
}
verdict [expr {$flagged == 0}] "reset paths" "$flagged flagged, $excepted excepted, [dict size $sync_stages] synchronizer first stages"
finish
