# =============================================================================
# pin_order.tcl  Pin order along each edge, checked against its region
# =============================================================================

source scripts/report_load.tcl

set die     [$block getDieArea]
set epsilon 0.0005

proc um {value} {
    expr {$value / double($::dbu)}
}

# =============================================================================
# Regions from the floorplan
# =============================================================================

# The level's own pin script is sourced with the placement commands replaced
# by a recorder, so that each region is exactly the one the floorplan gave
# and nothing is moved. The blockages that the partition's macro script adds
# stay in this session, which writes no database.
set regions {}
proc set_io_pin_constraint {args} {
    if {![regexp {^(top|bottom|left|right):(-?[0-9.]+)-(-?[0-9.]+)$} [dict get $args -region] -> side low high]} {
        error "pin order: region [dict get $args -region] is not an edge and a range"
    }
    set side [dict get {top north bottom south left west right east} $side]
    foreach name [dict get $args -pin_names] {
        dict set ::regions $name [list $side $low $high]
    }
}
proc place_pins {args} {}
proc place_pin {args} {}
proc place_macro {args} {}

# The top places each sample pin above the partition pin that its net
# reaches, which after the port buffers is no longer one net, so those pins
# are checked by name below and the pin script is given no partitions.
set partitions {}

# The partition's regions rest on the pair places that its macro script
# works out. That script steps a pair above the core top down until it
# fits, which never ends with placement replaced, so such a pair stops
# the check first.
if {![llength $block_masters]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
            puts "FAIL  macro [$inst getName] stands above the core"
            exit 1
        }
    }
    source flow/${level}_macros.tcl
}
source flow/ports_like.tcl
source flow/${level}_pins.tcl

# Partition p of the top is the p-th in name order, as the floorplan has it.
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        dict set named [$inst getName] $inst
    }
}
set blocks [lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }]

# {partition_pin_name index} of a top sample, rx clock or rx reset pin
proc partition_pin {name} {
    if {[regexp {^smp([0-9]+)_(.+)$} $name -> index rest]} {
        return [list smp_$rest $index]
    }
    if {[regexp {^(rx_clk|rx_rst_n)([0-9]+)$} $name -> base index]} {
        return [list $base $index]
    }
    return ""
}

# =============================================================================
# Pins by edge
# =============================================================================

# {side layer offset} of a pin, the offset of its centre along the edge in um
proc pin_place {bterm} {
    set box    [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer  [[$box getTechLayer] getName]
    set die    $::die
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side none
    }
    if {$side in {north south none}} {
        set low  [um [expr {[$box xMin] - [$die xMin]}]]
        set high [um [expr {[$box xMax] - [$die xMin]}]]
    } else {
        set low  [um [expr {[$box yMin] - [$die yMin]}]]
        set high [um [expr {[$box yMax] - [$die yMin]}]]
    }
    list $side $layer [expr {($low + $high) / 2.0}]
}

set rows     {}
set outside  {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    lassign [pin_place $bterm] side layer offset
    lappend rows [list $side $offset $name [string tolower [$bterm getIoType]] $layer]

    # The pin placer keeps a region's slots, which are pin centres, inside
    # it, so a pin at the end of a region overhangs it by half a width and
    # only its centre is checked.
    if {[dict exists $regions $name]} {
        lassign [dict get $regions $name] want from to
        if {$side ne $want || $offset < $from - $epsilon || $offset > $to + $epsilon} {
            lappend outside [format "%-24s %-5s %9.3f  region %s %.3f to %.3f" $name $side $offset $want $from $to]
        }
        continue
    }

    # A top sample pin stands over its partition pin, on the same layer.
    set target [partition_pin $name]
    if {[llength $blocks] && $target ne ""} {
        lassign $target pin index
        set inst  [lindex $blocks $index]
        set iterm [expr {$inst eq "" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
            lappend outside [format "%-24s %-5s %9.3f  no partition pin %s of partition %s" $name $side $offset $pin $index]
            continue
        }
        set box [$iterm getBBox]
        set from [um [expr {[$box xMin] - [$die xMin]}]]
        set to   [um [expr {[$box xMax] - [$die xMin]}]]
        set below [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {$side ne "north" || $layer ne $below || $offset < $from - $epsilon || $offset > $to + $epsilon} {
            lappend outside [format "%-24s %-5s %9.3f  over %s/%s, %s %.3f to %.3f" $name $side $offset \
                [$inst getName] $pin $below $from $to]
        }
        continue
    }
    lappend outside [format "%-24s %-5s %9.3f  no region" $name $side $offset]
}

# =============================================================================
# Pin order file
# =============================================================================

# North and south run west to east, west and east run south to north.
set order {north south west east none}
set rows [lsort -command {apply {{a b} {
    set side [expr {[lsearch $::order [lindex $a 0]] - [lsearch $::order [lindex $b 0]]}]
    if {$side} { return $side }
    if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}] }
    string compare -dictionary [lindex $a 2] [lindex $b 2]
}}} $rows]

if {[info exists ::env(PIN_ORDER)]} {
    set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : ""}]
    set channel [open $::env(PIN_ORDER) w]
    puts $channel "# Generated by scripts/pin_order.tcl (make tables) from $database, do not edit."
    puts $channel "# Run: $run"
    puts $channel "# Offsets are the pin centre in um from the south-west die corner, along x on"
    puts $channel "# the north and south edges and along y on the west and east edges."
    puts $channel "#"
    puts $channel [format "# %-22s %-9s %-5s %-5s %10s" Pin Direction Side Layer Offset]
    foreach row $rows {
        lassign $row side offset name direction layer
        puts $channel [format "%-24s %-9s %-5s %-5s %10.3f" $name $direction $side $layer $offset]
    }
    close $channel
}

# =============================================================================
# Checks
# =============================================================================

set count {}
foreach row $rows {
    dict incr count [lindex $row 0]
}
puts "Pins of $level by edge: [join [lmap {side number} $count {format "%s %d" $side $number}] {, }]"
foreach line $outside {
    puts "outside  $line"
}
rule [expr {![llength $unplaced]}] "every signal pin placed ([llength $unplaced] without a shape)"
rule [expr {![llength $outside]}] "every signal pin inside its floorplan region ([llength $outside] outside)"
finish "pin order"
