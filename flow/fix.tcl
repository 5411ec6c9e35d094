#------------------------------------------------------------------------------
# fix.tcl : metal-only fix from spare cells on release 2.1
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/queries.tcl

set ::clock_tree_built 1
open_stage_corners 12_release21
set block [ord::get_db_block]

proc cell_places {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set before [cell_places]

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------
# Each table line names a cell and the nets of its pins. A listed pin leaves
# its old net, which is then routed again without it, and joins the new one.
# Spares and their tie nets are don't-touch, so each is freed for its edit.
set table [setting_from_env FIX_TABLE $project_dir/flow/eco_fix.txt]
set handle [open $table]
set lines [split [read $handle] "\n"]
close $handle

set touched [dict create]
set left [dict create]
set made 0
set used 0
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3} {
        error "fix: unread table line: $line"
    }
    set inst_name [lindex $fields 1]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "fix: no instance $inst_name"
    }
    if {[is_spare $inst]} {
        incr used
    }
    set inst_keep [$inst isDoNotTouch]
    $inst setDoNotTouch false
    foreach item [lrange $fields 2 end] {
        if {![regexp {^([^=]+)=(.+)$} $item -> pin net_name]} {
            error "fix: unread connection $item of $inst_name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "fix: $inst_name has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            incr made
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set old_keep [$old isDoNotTouch]
            $old setDoNotTouch false
            $iterm disconnect
            $old setDoNotTouch $old_keep
            dict set left [$old getName] 1
        }
        $iterm connect $net
        dict set touched $net_name 1
    }
    $inst setDoNotTouch $inst_keep
}
puts "fix: $used spares used, $made nets made, [dict size $touched] nets joined, [dict size $left] nets left"

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# A net that lost a pin is routed again whole, since its old wire still
# reaches that pin. A net that only gained pins keeps its wire, and the
# router adds the branches. The router keeps every other wire, though it may
# move one to make way. Its antenna repair can add diodes, which a
# metal-only fix cannot, so antennas are repaired by layer jumps alone.
global_route -start_incremental
set rerouted 0
foreach net_name [dict keys $left] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        set net_keep [$net isDoNotTouch]
        $net setDoNotTouch false
        odb::dbWire_destroy [$net getWire]
        $net setDoNotTouch $net_keep
        incr rerouted
    }
}
global_route -end_incremental
puts "fix: $rerouted nets unrouted to be routed again"

set drc_report [stage_file 13_fix drc]
detailed_route -output_drc $drc_report -verbose 1 -skip_antennas
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_nets [check_antennas]
    puts "fix: antenna round $round, $antenna_nets nets"
    if {$antenna_nets == 0} {
        break
    }
    repair_antennas $diode_cell -jumper_only
    detailed_route -output_drc $drc_report -verbose 1 -skip_antennas
}

#------------------------------------------------------------------------------
# Rules of a metal-only fix
#------------------------------------------------------------------------------
set after [cell_places]
set changed {}
dict for {name record} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $record} {
        lappend changed $name
    }
}
dict for {name record} $after {
    if {![dict exists $before $name]} {
        lappend changed $name
    }
}
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antenna_nets [check_antennas -report_file [stage_file 13_fix antenna]]
set line "fix: [llength $changed] cells added, removed, moved or resized, $violations DRC violations,\
    $antenna_nets antenna nets"
puts $line

save_stage 13_fix

#------------------------------------------------------------------------------
# Timing on extracted parasitics
#------------------------------------------------------------------------------
# The extractor's result reaches the timer only through a SPEF file, one
# for each corner under its own rules
dict for {corner rules} $corner_rcx {
    set spef [stage_file 13_fix_$corner spef]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef -corner $corner $spef
}
set report [stage_file 13_fix rpt]
tee -file $report {report_worst_slack -max}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_tns -max}
tee -file $report -append {report_tns -min}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set fix_pins [get_pins -of_objects [get_cells spare_*] -filter "direction == input"]
tee -file $report -append [list report_checks -to $fix_pins -corner slow -group_path_count 10 -format end]
tee -file $report -append [list report_checks -to $fix_pins -corner fast -path_delay min -group_path_count 10 -format end]
tee -file $report -append [list report_checks -to [get_ports {hreadyout hresp}] -corner slow -group_path_count 2 -format end]
tee -file $report -append [list report_checks -to [get_ports {hreadyout hresp}] -corner fast -path_delay min -group_path_count 2 -format end]
set handle [open $report a]
puts $handle $line
close $handle

if {[llength $changed] > 0 || $violations > 0 || $antenna_nets > 0} {
    error "fix: the layout breaks the rules of a metal-only fix: [lrange $changed 0 4]"
}
