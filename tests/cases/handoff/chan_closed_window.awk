# =============================================================================
# chan_closed_window.awk  Partition abstract closed over its first window
# =============================================================================

# The floor slab of the bus layer is raised to 16 nm below the first
# window's wire, under the minimum spacing. The track lies 88 nm above the
# slab in a good abstract.
/^  OBS/ { obs = 1 }
obs && /^    LAYER / { bus = ($2 == "M6") }
bus && $1 == "RECT" && $3 == 0 { $5 = sprintf("%.3f", $5 + 0.056); print "     " $0; next }
{ print }
