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

# The extraction rules carry no via resistance, so extraction takes each
# cut's from the database, where it is whatever an earlier stage set. These
# are the cut resistances that sign-off sets before its own extraction, as
# the parasitics script of a sign-off run gives them (17.2, 11.8, 8.2 and
# 6.3 ohm from the lower to the upper cuts). They are in kOhm here, the
# unit of the kit's Liberty.
proc set_cut_resistances {} {
    foreach {cut resistance} {
        V1 0.0172  V2 0.0172  V3 0.0172
        V4 0.0118  V5 0.0118
        V6 0.0082  V7 0.0082
        V8 0.0063  V9 0.0063
    } {
        set_layer_rc -via $cut -resistance $resistance
    }
}

# Detailed routing on the level's signal layers
proc route_detailed {} {
    global signal_layers reports route_iterations
    lassign [split $signal_layers -] bottom top
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer $top \
        -output_drc $reports/route_drc.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
}
