#------------------------------------------------------------------------------
# picture_eco1.tcl : ECO 1's new cells among the macros
#------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/${master}.lef
}
read_def [stage_file 12_eco1 def]

# The picture tool marks nothing without a window, so every other standard
# cell is taken out of this session's copy, and the ECO's cells (the copied
# cones, the read patch, the new counters and event registers, and the
# repair's buffers) remain with the macros.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match eco1_* $name] || [string match {*g_count\\\[3[89]\\\]*} $name]
        || [string match *cnt_stall_pass* $name]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
puts "picture: $kept cells of the ECO"

save_image -width 1600 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [stage_file 12_eco1 png]
