# =============================================================================
# top_wide_channel.awk  Wide obstruction in a channel below the first window
# =============================================================================

# A 1 um piece, 288 nm high, is placed in the channel between u_chan0 and
# u_chan1 with its top edge 32 nm below the first window's wire. The track
# lies 88 nm above the bus layer's floor slab.
/^  OBS/ { obs = 1 }
obs && /^    LAYER / { bus = ($2 == "M6") }
bus && $1 == "RECT" && $3 == 0 { top = $5 + 0.088 - 0.016 - 0.032 }
{ print }
bus && $1 == "RECT" && $3 == 0 { printf "     RECT  160 %.3f 161 %.3f ;\n", top - 0.288, top }
