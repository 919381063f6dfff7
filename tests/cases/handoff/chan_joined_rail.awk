# =============================================================================
# chan_joined_rail.awk  Thin rail joined to the floor slab by a stub
# =============================================================================

# A 1 um rail of the minimum width runs 32 nm below the first window's
# wire, and a 20 nm stub joins it to the floor slab 8 nm below. Alone each
# is thin, but together with the slab they are one wide shape, which must
# keep 72 nm. The track lies 88 nm above the slab in a good abstract.
/^  OBS/ { obs = 1 }
obs && /^    LAYER / { bus = ($2 == "M6") }
{ print }
bus && $1 == "RECT" && $3 == 0 {
    printf "     RECT  10 %.3f 11 %.3f ;\n", $5 + 0.008, $5 + 0.040
    printf "     RECT  10.5 %.3f 10.52 %.3f ;\n", $5, $5 + 0.008
}
