# =============================================================================
# load_corners.tcl  Read the kit and the level at SS and FF
# =============================================================================
# Hold is repaired at SS and FF together, so both corners stay loaded.

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

source flow/read_lefs.tcl

define_corners ss ff
foreach corner {ss ff} {
    set kit_corner [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    foreach master $block_masters {
        read_liberty -corner $corner $views/$master/abstract/${master}_$corner.lib
    }
}
