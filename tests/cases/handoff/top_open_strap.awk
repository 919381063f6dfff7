# =============================================================================
# top_open_strap.awk  Top abstract opened over a supply strap
# =============================================================================

/^  OBS/ { obs = 1 }
obs && /^    LAYER / { bus = ($2 == "M6") }
bus && /RECT/ && ++rect == 2 { next }
{ print }
