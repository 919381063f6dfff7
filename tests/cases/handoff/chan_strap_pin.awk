# =============================================================================
# chan_strap_pin.awk  VDD strap pin 68 nm below the first window
# =============================================================================

# The pin keeps clear of the thin shapes on the track below the window,
# which lie 32 to 64 nm from its wire. The first window's track is 88 nm
# above the bus layer's floor slab, which comes after the pins, so the
# file is read whole before it is printed.
{ line[NR] = $0 }
/^  SIZE / { width = $2 }
/^  OBS/ { obs = 1 }
obs && /^    LAYER / { bus = ($2 == "M6") }
bus && $1 == "RECT" && $3 == 0 { floor = $5 }

END {
    top = floor + 0.088 - 0.016 - 0.068
    for (i = 1; i <= NR; i++) {
        print line[i]
        if (line[i] ~ /^  PIN VDD$/) vdd = 1
        if (vdd && line[i] ~ /^      LAYER M6 ;/) {
            printf "        RECT  1.08 %.3f %.3f %.3f ;\n", top - 0.288, width - 1.08, top
            vdd = 0
        }
    }
}
