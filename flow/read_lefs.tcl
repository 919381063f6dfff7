# =============================================================================
# read_lefs.tcl  Technology, cell, macro and partition LEFs
# =============================================================================
# Expects platform, macro_masters and block_masters to be set. Partition
# views come from VIEWS_DIR when it is given.

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
    read_lef $views/$master/abstract/$master.lef
}
