#------------------------------------------------------------------------------
# spare_stubs.tcl : contact and met1 stub on every spare output
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/queries.tcl

set start_stage [setting_from_env SPARE_STUB_START 12_eco]
set stub_stage  [setting_from_env SPARE_STUB_STAGE 13_spare_stubs]
open_stage $start_stage
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set li1   [$tech findLayer li1]

#------------------------------------------------------------------------------
# Stub nets
#------------------------------------------------------------------------------
# Every spare output that drives nothing gets a net of its own, named after
# the pin, so that its contact and stub are wiring of that net. A later fix
# joins its loads to this net and keeps the contact. The tie cells' LO
# outputs and the outputs that a fix has used are on nets already.
set outputs {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
            continue
        }
        set net_name "[$inst getName]_[[$iterm getMTerm] getName]"
        if {[$block findNet $net_name] ne "NULL"} {
            error "spare stubs: net $net_name exists already"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        set inst_keep [$inst isDoNotTouch]
        $inst setDoNotTouch false
        $iterm connect $net
        $inst setDoNotTouch $inst_keep
        lappend outputs $iterm
    }
}
if {[llength $outputs] == 0} {
    error "spare stubs: no open spare output"
}

#------------------------------------------------------------------------------
# Candidate stubs
#------------------------------------------------------------------------------
# The router's access points give places on the li1 pin where a contact is
# clean against the cell itself. Each output tries them in the router's order
# of preference, the preferred one first, each with a met1 stub along its
# track to the next met2 track on the right, then on the left, then half as
# long, which still meets met1's minimum area.
pin_access
set candidate_limit 32

# Contacts stay on met1 tracks, so that a stub takes no more than its track
set met1 [$tech findLayer met1]
set on_track [dict create]
foreach y [[$block findTrackGrid $met1] getGridY] {
    dict set on_track $y 1
}

set stub_lengths [list [expr {round(0.46 * $dbu)}] [expr {round(0.23 * $dbu)}]]
set candidates [dict create]
foreach iterm $outputs {
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    set points {}
    set preferred [$iterm getPrefAccessPoints]
    foreach point [concat $preferred [$iterm getAccessPoints]] {
        # Access points are kept relative to the placed cell's lower left
        lassign [$point getPoint] x y
        if {[[$point getLayer] getName] ne "li1" || ![dict exists $on_track [expr {$inst_y + $y}]]} {
            continue
        }
        set via [lindex [$point getVias] 0 0]
        if {$via eq "" || $via eq "NULL"} {
            continue
        }
        set key [list [expr {$inst_x + $x}] [expr {$inst_y + $y}] $via]
        if {$key ni $points} {
            lappend points $key
        }
    }
    set list {}
    foreach key $points {
        foreach length $stub_lengths {
            lappend list [concat $key $length] [concat $key -$length]
        }
    }
    dict set candidates [[$iterm getNet] getName] [lrange $list 0 [expr {$candidate_limit - 1}]]
}

proc draw_stub {net candidate} {
    lassign $candidate x y via length
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $::li1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    $encoder addPoint [expr {$x + $length}] $y
    $encoder end
}

# Stub nets to move, from the router checker's markers. Where a marker
# names stubs alone, one of them stays, so that two neighbours that only
# meet each other do not move in step for ever: a stub of the list first if
# one is named, else the first by name.
set first {}
proc marked_stubs {report} {
    set marked [dict create]
    if {![file exists $report]} {
        return $marked
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set stubs {}
        set others 0
        foreach source [regexp -all -inline {\S+} $sources] {
            set name [string map {\\ {}} [regsub {^net:} $source {}]]
            if {[string match net:* $source] && [dict exists $::candidates $name]} {
                lappend stubs $name
            } else {
                incr others
            }
        }
        set stubs [lsort -unique $stubs]
        if {$others == 0 && [llength $stubs] > 1} {
            set kept [lindex $stubs 0]
            foreach name $stubs {
                if {$name in $::first} {
                    set kept $name
                    break
                }
            }
            set stubs [lsearch -all -inline -not -exact $stubs $kept]
        }
        foreach name $stubs {
            dict set marked $name 1
        }
    }
    close $handle
    return $marked
}

proc marker_count {report} {
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        set count [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    return $count
}

# A stub counts once its net holds wiring. The router can leave a net under
# two pins with an empty wire, which the database does not keep.
proc stub_missing {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" || [$wire length] == 0}]
}

# Each round draws the next candidate of every stub that is still marked,
# then checks the whole block again. The stubs left without a clean
# candidate are returned.
proc place_clean {nets} {
    set choice [dict create]
    set crowded {}
    set pending $nets
    while {[llength $pending] > 0} {
        set drawn 0
        foreach net_name $pending {
            set net [$::block findNet $net_name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set index [expr {[dict exists $choice $net_name] ? [dict get $choice $net_name] + 1 : 0}]
            dict set choice $net_name $index
            set candidate [lindex [dict get $::candidates $net_name] $index]
            if {$candidate eq ""} {
                lappend crowded $net_name
                continue
            }
            draw_stub $net $candidate
            incr drawn
        }
        if {$drawn == 0} {
            break
        }
        incr ::round
        drt::check_drc -output_file $::drc_report
        set marked [marked_stubs $::drc_report]
        puts "spare stubs: round $::round, $drawn stubs drawn, [dict size $marked] marked"
        set pending [dict keys $marked]
    }
    return $crowded
}

# Stubs within 2 um of the given ones, by their preferred contacts
proc stub_neighbours {nets} {
    set found {}
    set reach [expr {2 * $::dbu}]
    foreach net_name $nets {
        lassign [lindex [dict get $::candidates $net_name] 0] x y
        dict for {other list} $::candidates {
            if {$other in $nets || $other in $found} {
                continue
            }
            lassign [lindex $list 0] other_x other_y
            if {abs($other_x - $x) <= $reach && abs($other_y - $y) <= $reach} {
                lappend found $other
            }
        }
    }
    return $found
}

# A stub left without a clean candidate tries again beside its neighbours,
# now staying where it meets only them, so that they move instead.
proc place_stubs {nets} {
    set crowded [place_clean $nets]
    if {[llength $crowded] > 0} {
        set ::first $crowded
        set crowded [place_clean [concat $crowded [stub_neighbours $crowded]]]
        set ::first {}
    }
    return $crowded
}

#------------------------------------------------------------------------------
# Placing the stubs
#------------------------------------------------------------------------------
# Stubs go first where the router's checker finds them clean, so that no
# other wire moves.
set drc_report [stage_file $stub_stage drc]
drt::check_drc -output_file $drc_report
set markers_before [marker_count $drc_report]

set round   0
set crowded [place_stubs [dict keys $candidates]]

# An output with no clean candidate takes its preferred stub, and the router
# moves the other wires aside. Antennas of the moved wires are repaired by
# layer jumps alone, so that no cell is added. A stub that the router left
# empty is placed again by rounds among the moved wires, and up to three
# passes go to the router.
set cell_count [llength [$block getInsts]]
set by_router  [dict create]
set pass       0
while {[llength $crowded] > 0 && $pass < 3} {
    incr pass
    foreach net_name $crowded {
        draw_stub [$block findNet $net_name] [lindex [dict get $candidates $net_name] 0]
        dict set by_router $net_name 1
    }
    detailed_route -output_drc $drc_report -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas $diode_cell -jumper_only
        detailed_route -output_drc $drc_report -verbose 1
    }
    set emptied {}
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {[stub_missing $net]} {
            lappend emptied [$net getName]
            dict unset by_router [$net getName]
        }
    }
    puts "spare stubs: router pass $pass, [llength $crowded] stubs drawn, [llength $emptied] left empty"
    set crowded [place_stubs $emptied]
}

foreach iterm $outputs {
    [$iterm getNet] setDoNotTouch true
}

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
drt::check_drc -output_file $drc_report
set markers_after [marker_count $drc_report]

set antenna_nets [check_antennas]

set missing {}
foreach iterm $outputs {
    set net [$iterm getNet]
    if {[stub_missing $net]} {
        lappend missing [$net getName]
    }
}
set routed [dict size $by_router]
set line [format "spare stubs: %d of %d spare outputs with contact and stub, %d placed clean in %d rounds\
    and %d by the router in %d passes, %d router DRC markers before and %d after, %d antenna nets" \
    [expr {[llength $outputs] - [llength $missing]}] [llength $outputs] \
    [expr {[llength $outputs] - [llength $missing] - $routed}] $round $routed $pass \
    $markers_before $markers_after $antenna_nets]
puts $line
set report [stage_file $stub_stage rpt]
set handle [open $report w]
puts $handle $line
foreach net_name $missing {
    puts $handle "without stub: $net_name"
}
close $handle

save_stage $stub_stage
write_def [stage_file final def]

set cells_added [expr {[llength [$block getInsts]] - $cell_count}]
if {[llength $missing] > 0 || $markers_after > $markers_before || $antenna_nets > 0 || $cells_added != 0} {
    error "spare stubs: [llength $missing] outputs without stub, $markers_after router DRC markers,\
        $antenna_nets antenna nets, $cells_added cells added"
}
