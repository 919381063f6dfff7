# =============================================================================
# eco_netlist.tcl  Router hook: logic patch from a new netlist
# =============================================================================
# Sourced by flow/eco_patch.tcl. laypnr's update_netlist matches registers,
# macros and ports by name, proves equal nets, and brings in only the gates
# that the new netlist needs. The netlist from synthesis has no scan, clock
# tree or repair buffers, so the update also takes those out. It runs inside
# a trial that is then undone, and only its new gates and the gate pins it
# moves are kept as the patch, which the stage applies itself.

proc eco_logic_patch {netlist top} {
    set block [ord::get_db_block]
    set before_nets {}
    foreach net [$block getNets] {
        dict set before_nets [$net getName] 1
    }
    set before {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] $pins]
    }

    begin_trial
    update_netlist -top $top $netlist
    set cells {}
    set moves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            set pins {}
            set reaches {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                lappend pins [[$iterm getMTerm] getName] [$net getName]
                if {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {![$load isOutputSignal]} {
                            lappend reaches [[$load getInst] getName]
                        }
                    }
                    foreach port [$net getBTerms] {
                        lappend reaches [$port getName]
                    }
                }
            }
            lappend cells [list $name $master $pins $reaches]
            continue
        }
        lassign [dict get $before $name] old_master old_pins
        # Flops that the update turned into plain ones keep their scan
        # pins in the database, and are compared on D alone.
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$old_master ne $master && $pin ne "D"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $old_pins $pin]} continue
            if {[$net getName] ne [dict get $old_pins $pin]} {
                lappend moves [list $name $pin [$net getName]]
            }
        }
    }
    end_trial -undo
    return [list $cells $moves]
}
