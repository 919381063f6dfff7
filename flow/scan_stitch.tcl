# =============================================================================
# scan_stitch.tcl  Chains by clock root and location
# =============================================================================
# Sourced by place.tcl after global placement. Each clock root gets the chain
# indices of its settings, and its scan flops are ordered in a snake over
# bands of 10 um, then cut into chains of equal length. SDFH has QN only, so
# every chain inverts at each flop.

proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set band 10000
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $root [list $row $key $inst]
}

set chain_report {}
dict for {root chains} $scan_chains {
    if {![dict exists $flops $root]} {
        error "scan stitch: no scan flops on clock root $root"
    }
    set ordered [lsort -integer -index 1 [dict get $flops $root]]
    set ordered [lsort -integer -index 0 $ordered]
    set count   [llength $ordered]
    set length  [expr {int(ceil(double($count) / [llength $chains]))}]
    set start   0
    foreach chain $chains {
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        set scan_in  [$block findBTerm [format $scan_in_format $chain]]
        set scan_out [$block findBTerm [format $scan_out_format $chain]]

        # The RTL ties the scan outputs low: free them first.
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[[$tie getMaster] getType] ne "BLOCK" && [llength [$tie getITerms]] <= 3} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
        }

        set feed [$scan_in getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $feed
        }
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SI] connect $feed
            set feed [[$inst findITerm QN] getNet]
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "[$inst getName]__qn"]
                [$inst findITerm QN] connect $feed
            }
        }
        $scan_out connect $feed
        lappend chain_report "$chain:$root:[llength $members]"
    }
    dict unset flops $root
}
dict for {root members} $flops {
    puts "scan stitch: [llength $members] scan flops on clock root '$root' have no chain"
}
puts "scan stitch: [join $chain_report { }]"
