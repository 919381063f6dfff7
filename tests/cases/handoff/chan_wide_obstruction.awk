# =============================================================================
# chan_wide_obstruction.awk  Wide obstruction 32 nm from the first window
# =============================================================================

# The floor slab of the bus layer is raised by 40 nm, to 32 nm below the
# first window's wire, so the window fits but breaks the spacing table.
/^  OBS/ { obs = 1 }
obs && /^    LAYER / { bus = ($2 == "M6") }
bus && $1 == "RECT" && $3 == 0 { $5 = sprintf("%.3f", $5 + 0.040); print "     " $0; next }
{ print }
