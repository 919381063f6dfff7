# =============================================================================
# load.tcl  Read the kit, the level's settings and one corner
# =============================================================================

set level    $::env(LEVEL)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set kit_corner [string toupper $corner]
set platform $::env(PLATFORM_DIR)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

# =============================================================================
# Technology and cells
# =============================================================================

source flow/read_lefs.tcl

foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach master $block_masters {
    read_liberty $views/$master/abstract/${master}_$corner.lib
}
