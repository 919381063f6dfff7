# =============================================================================
# read_lefs.tcl  Technology, cell, macro and partition LEFs
# =============================================================================
# Expects platform, macro_masters and block_masters to be set.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach master $block_masters {
    read_lef build/$master/abstract/$master.lef
}
