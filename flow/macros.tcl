#------------------------------------------------------------------------------
# macros.tcl : SRAM placement from the data flow, taps
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/queries.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
set die [outline $block]
set die_width    [dict get $die width]
set die_height   [dict get $die height]
set notch_width  [dict get $die notch_width]
set notch_height [dict get $die notch_height]
set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$die_width - $core_margin_x}]
set core_top    [expr {$die_height - $core_margin_y}]

#------------------------------------------------------------------------------
# Instances by role
#------------------------------------------------------------------------------
# Roles are map<detector><layer> and ring<detector>, layers u, v, w
set macro_inst [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master ni $sram_masters} {
        continue
    }
    if {![regexp $detector_pattern $name -> detector]} {
        error "no detector number in macro $name"
    }
    if {$master eq $ring_master} {
        set role ring$detector
    } else {
        if {![regexp $layer_pattern $name -> layer]} {
            error "no layer number in macro $name"
        }
        set role map$detector[lindex {u v w} [expr {$layer % 3}]]
    }
    if {[dict exists $macro_inst $role]} {
        error "two macros for $role: [[dict get $macro_inst $role] getName] and $name"
    }
    dict set macro_inst $role $inst
}
foreach role [dict keys $macro_orient] {
    if {![dict exists $macro_inst $role]} {
        error "no macro found for $role"
    }
}

set map_master_obj  [[ord::get_db] findMaster $map_master]
set ring_master_obj [[ord::get_db] findMaster $ring_master]
set map_width   [expr {double([$map_master_obj getWidth]) / $dbu}]
set map_height  [expr {double([$map_master_obj getHeight]) / $dbu}]
set ring_width  [expr {double([$ring_master_obj getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master_obj getHeight]) / $dbu}]

#------------------------------------------------------------------------------
# Positions
#------------------------------------------------------------------------------
# Top edges sit 0.8 um above a multiple of 6.9 um, the global router's tile,
# because SRAM pins at 2.5 to 3.6 um above a tile edge overflow there.
proc snap_top_down {bottom height} {
    set top [expr {floor(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {$top - $height}]
}
proc snap_top_up {bottom height} {
    set top [expr {ceil(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {$top - $height}]
}
proc snap_site_up {x} {
    return [expr {ceil($x / $::site_width - 1e-9) * $::site_width}]
}

# North row: ion maps from the west corner, with a channel above for the
# dout1 registers and between neighbours for both read ports
set north_y [snap_top_down [expr {$core_top - $macro_channel - $map_height}] $map_height]
set location(map0u) [list $core_left $north_y]
set location(map0v) [list [snap_site_up [expr {$core_left + $map_width + $macro_channel}]] $north_y]
set location(map0w) [list [snap_site_up [expr {[lindex $location(map0v) 0] + $map_width + $macro_channel}]] $north_y]

# East column: electron maps flush with the east edge. The stream leaves
# through the wider channel between map1v and map1w.
set east_x [expr {$core_right - $map_width}]
set location(map1u) [list $east_x $north_y]
set map1v_y [snap_top_down [expr {$north_y - $macro_channel - $map_height}] $map_height]
set location(map1v) [list $east_x $map1v_y]
set map1w_y [snap_top_down [expr {$map1v_y - $stream_channel - $map_height}] $map_height]
set location(map1w) [list $east_x $map1w_y]

# Ion ring on the west edge above lanes 0 and 1, electron ring on the south
# edge beside lanes 2 and 3
set ring0_y [snap_top_down [expr {$north_y - $macro_channel - $ring_height}] $ring_height]
set location(ring0) [list $core_left $ring0_y]
set ring1_x [snap_site_up [expr {$notch_width + $core_margin_x + $lane_clearance}]]
set ring1_y [snap_top_up [expr {$core_bottom + $macro_channel}] $ring_height]
set location(ring1) [list $ring1_x $ring1_y]

if {$ring0_y - ($notch_height + $core_margin_y) < $lane_clearance} {
    error [format "ring0 leaves %.1f um above the notch, %d needed" \
        [expr {$ring0_y - $notch_height - $core_margin_y}] $lane_clearance]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
foreach {role orient} $macro_orient {
    set inst [dict get $macro_inst $role]
    lassign $location($role) x y
    set x [expr {round($x * $dbu / $grid) * $grid / double($dbu)}]
    set y [expr {round($y * $dbu / $grid) * $grid / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-6s %-7s %-3s %9.3f %9.3f %9.3f %9.3f  %s" $role \
        [expr {[$inst getMaster] eq $ring_master_obj ? "ring" : "map"}] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [$inst getName]]
}

#------------------------------------------------------------------------------
# South-east corner
#------------------------------------------------------------------------------
# The far south-east corner is the longest way from core_clk's pin, so a soft
# blockage keeps registers and logic out of it, past the channels of ring1
# and map1w
set ring1_box [[dict get $macro_inst ring1] getBBox]
set map1w_box [[dict get $macro_inst map1w] getBBox]
set corner_x [expr {[$ring1_box xMax] / double($dbu) + $macro_channel}]
set corner_y [expr {[$map1w_box yMin] / double($dbu) - $macro_channel}]
if {$corner_x < $core_right && $corner_y > $core_bottom} {
    create_blockage -region [list $corner_x $core_bottom $core_right $corner_y] -soft
}

#------------------------------------------------------------------------------
# Channels between macros
#------------------------------------------------------------------------------
# The placer fills the channels between neighbouring macros with logic, and
# their mouths then overflow in global routing. A soft blockage over each
# channel, reaching channel_mouth past its ends, keeps global placement out
# and leaves the tracks to the macro pins' wires.
set macro_boxes {}
foreach inst [dict values $macro_inst] {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}]
}
set channel_count 0
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set region {}
        if {$bx0 >= $ax1 && $bx0 - $ax1 <= $stream_channel + 1 && min($ay1, $by1) > max($ay0, $by0)} {
            set region [list $ax1 [expr {max($ay0, $by0) - $channel_mouth}] \
                $bx0 [expr {min($ay1, $by1) + $channel_mouth}]]
        } elseif {$by0 >= $ay1 && $by0 - $ay1 <= $stream_channel + 1 && min($ax1, $bx1) > max($ax0, $bx0)} {
            set region [list [expr {max($ax0, $bx0) - $channel_mouth}] $ay1 \
                [expr {min($ax1, $bx1) + $channel_mouth}] $by0]
        }
        if {$region eq ""} {
            continue
        }
        lassign $region x0 y0 x1 y1
        set region [list [expr {max($x0, $core_left)}] [expr {max($y0, $core_bottom)}] \
            [expr {min($x1, $core_right)}] [expr {min($y1, $core_top)}]]
        create_blockage -region $region -soft
        puts [format "channel blockage %.1f %.1f %.1f %.1f" {*}$region]
        incr channel_count
    }
}
puts "macros: $channel_count channels under soft blockages"

#------------------------------------------------------------------------------
# South corners of the maps
#------------------------------------------------------------------------------
# At a map's south corners the west or east face pins meet the south face's
# dout0, din0 and addr1 pins. At 10 ns the repaired logic there took every
# track: global routing overflowed by one or two tracks at map0w's south
# corners. A soft blockage of channel_mouth below each south corner,
# reaching corner_reach along the south face, leaves those tracks to the
# pins' wires.
set corner_count 0
dict for {role inst} $macro_inst {
    if {![string match map* $role]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    foreach x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] {
        set region [list [expr {max($x - $corner_reach, $core_left)}] [expr {max($y0 - $channel_mouth, $core_bottom)}] \
            [expr {min($x + $corner_reach, $core_right)}] $y0]
        create_blockage -region $region -soft
        puts [format "corner blockage %-6s %.1f %.1f %.1f %.1f" $role {*}$region]
        incr corner_count
    }
}
puts "macros: $corner_count south map corners under soft blockages"

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros
