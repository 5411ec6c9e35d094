#------------------------------------------------------------------------------
# picture.tcl : layout picture of a stage's DEF
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 8_place]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/${master}.lef
}
read_def [stage_file $stage def]

# Supply wires and taps hide the cells at this scale
set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Instances/Physical/* false}
}
set image [stage_file $stage png]

# The spare picture draws each spare group as a blockage 30 um larger than
# the group on every side, over the macros and regions alone. The blockages
# live only in this session.
if {[setting_from_env PICTURE_SPARES 0]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $spare_plan]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] ne "group"} {
            continue
        }
        lassign [lrange $line 3 4] x y
        odb::dbBlockage_create $block [expr {round(($x - 30) * $dbu)}] [expr {round(($y - 30) * $dbu)}] \
            [expr {round(($x + 70.48) * $dbu)}] [expr {round(($y + 38.16) * $dbu)}]
    }
    close $handle
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {Instances/StdCells/* false}
    set image [stage_file ${stage}_spares png]
}
save_image -width 1600 {*}$options $image
