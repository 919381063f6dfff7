# =============================================================================
# sova_chan_grid.tcl  Partition power grid, M1 to M6
# =============================================================================

# The supply connections and the core grid's M1 and M2 rails come from
# the power grid stage; this file adds the level's straps.

# Rows beside the macros end up to 5 um from the nearest M5 strap. At a
# 5.4 um pitch their cells dropped 1.04% on VDD and 1.07% on VSS, so the
# core pitch is 3.6 um.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Macro grid
# =============================================================================

# The register files carry their supplies as M4 bars. At the core pitch only
# one M5 strap of each net crossed a macro, and its 3 mW dropped 1.9% there,
# so the macros get their own dense M5 with vias up to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
