# =============================================================================
# clock_groups.tcl  Scheduled clock groups and their planned offsets
# =============================================================================
# Expects macro_masters, block_masters, cts_macro_clock_pins, cts_groups,
# cts_offsets, cts_corner_scale and views to be set, and cts_view_slew
# where a group is planned by view.

# {group instance master {pin net ...}} for each macro and partition, found
# from its master and the nets on its clock pins
proc scheduled_members {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::macro_masters && $master ni $::block_masters} continue
        set nets {}
        foreach pin $::cts_macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets $pin [[$iterm getNet] getName]
            }
        }
        set split [expr {[llength [lsort -unique [dict values $nets]]] > 1}]
        foreach {group masters pins condition} $::cts_groups {
            if {$master ni $masters} continue
            if {$condition eq "split" && !$split} continue
            if {$condition eq "shared" && $split} continue
            set members {}
            foreach pin $pins {
                if {[dict exists $nets $pin]} {
                    dict set members $pin [dict get $nets $pin]
                }
            }
            if {[dict size $members]} {
                lappend found [list $group [$inst getName] $master $members]
            }
        }
    }
    return $found
}

# {earliest latest} clock tree paths inside a partition from one of its
# clock pins, as its view for the corner gives them at cts_view_slew
proc view_insertion {master pin corner} {
    set file $::views/$master/abstract/${master}_$corner.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "clock groups: no pin $pin in $file"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set times {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\S+)\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $body -> template values]} {
            error "clock groups: $file gives no ${kind}_clock_tree_path on $pin"
        }
        set slews 0
        if {$template ne "scalar"} {
            set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}]
            regexp $pattern $text -> slews
        }
        lappend times [table_lookup [split $slews ,] [split $values ,] $::cts_view_slew]
    }
    if {[lindex $times 1] <= 0} {
        error "clock groups: $file has no clock tree behind $pin, so it was written before the tree"
    }
    return $times
}

# linear in a one-dimensional table, held at its ends
proc table_lookup {indices values point} {
    if {[llength $indices] == 1 || $point <= [lindex $indices 0]} {
        return [lindex $values 0]
    }
    for {set index 1} {$index < [llength $indices]} {incr index} {
        set high [lindex $indices $index]
        if {$point <= $high} {
            set low  [lindex $indices $index-1]
            set from [lindex $values $index-1]
            set to   [lindex $values $index]
            return [expr {$from + ($to - $from) * ($point - $low) / double($high - $low)}]
        }
    }
    lindex $values end
}

# Planned offset of a member at a corner, in ps. A number in cts_offsets is
# the planned SS and FF midpoint, scaled by corner. A partition pin is
# planned at minus the latest clock tree path of its view, which lies within
# a few ps of the mean of the partition's registers. The earliest path is
# no guide, because it ends at the partition's own scheduled macros.
proc planned_offset {group master pin corner} {
    set plan [dict get $::cts_offsets $group]
    if {$plan eq "view"} {
        lassign [view_insertion $master $pin $corner] earliest latest
        return [expr {-$latest}]
    }
    expr {$plan * [dict get $::cts_corner_scale $corner]}
}
