# =============================================================================
# sova_top_grid.tcl  Top power grid, M1 to M7
# =============================================================================

# The supply connections and the core grid's M1 and M2 rails come from
# the power grid stage; this file adds the level's straps.

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5

# The drop solver feeds each partition at the middle of its M6 pins, and in
# run t18 16 of the 17.5 mV lay in M6 between that middle and the nearest
# M7 pair. The M7 offset therefore puts a VDD and VSS pair as close to every
# partition's middle as the pitch allows.
# Residues are taken round the first partition's, since one that falls just
# short of a whole pitch lies next to one just past it.
set core_x   [[$block getCoreArea] xMin]
set units    [$block getDbUnitsPerMicron]
set first    ""
set residues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    set box     [$inst getBBox]
    set middle  [expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_x) / $units}]
    set residue [expr {fmod($middle, $m7_pitch)}]
    if {$first eq ""} {
        set first $residue
    }
    set residue [expr {$residue - $first}]
    set residue [expr {$residue - $m7_pitch * round($residue / $m7_pitch)}]
    lappend residues [expr {$first + $residue}]
}
set residues  [lsort -real $residues]
set centre    [expr {([lindex $residues 0] + [lindex $residues end]) / 2.0}]
# The offset places the first strap's centre, and the pair's centre lies
# half a width and spacing beyond it.
set m7_offset [expr {fmod($centre - ($m7_width + $m7_spacing) / 2.0 + 2 * $m7_pitch, $m7_pitch)}]
puts [format "pdn: M7 pairs at offset %.3f um, within %.3f um of each partition's middle" \
          $m7_offset [expr {([lindex $residues end] - [lindex $residues 0]) / 2.0}]]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the cut spacing rule, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# =============================================================================
# Macro grids
# =============================================================================

define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch
