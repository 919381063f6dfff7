# =============================================================================
# ports_like.tcl  Port names by pattern, for the level's pin script
# =============================================================================
# Sourced by the floorplan stage and by the pin order report, which both run
# flow/<level>_pins.tcl.

# The level's ports whose names match any of the patterns
proc ports_like {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
