# =============================================================================
# eco_netlist.tcl  Router hook: logic patch from a new netlist
# =============================================================================
# Sourced by flow/eco_patch.tcl. laypnr's update_netlist matches registers,
# macros and ports by name, proves equal nets, and brings in only the gates
# that the new netlist needs. The netlist from synthesis has no scan, clock
# tree or repair buffers, so the update also takes those out. It runs inside
# a trial that is then undone, and only its new gates and the gate pins it
# moves are kept as the patch, which the stage applies itself.

# ECO_SCOPE names the instances whose RTL the patch changes (u_blkctl, for
# example). A change whose logic reaches no register inside them then
# stays as routed, because a compare that gives up on a net rebuilds logic
# that the patch never touched. The ECO's equivalence job proves the rest.
proc eco_in_scope {name scope} {
    foreach prefix $scope {
        if {[string match "${prefix}.*" $name]} {
            return 1
        }
    }
    return 0
}

proc eco_reaches_scope {inst scope} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return [eco_in_scope [$inst getName] $scope]
    }
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set next [$load getInst]
                if {[dict exists $seen $next]} continue
                dict set seen $next 1
                set master [$next getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    if {[eco_in_scope [$next getName] $scope]} {
                        return 1
                    }
                    continue
                }
                lappend queue $next
            }
        }
    }
    return 0
}

# Cells and moves both start with an instance name and one more field,
# which the message names.
proc eco_scoped {items scope label} {
    set block [ord::get_db_block]
    set kept {}
    foreach item $items {
        lassign $item name detail
        if {[eco_reaches_scope [$block findInst $name] $scope]} {
            lappend kept $item
        } else {
            puts "eco patch: left out [format $label $name $detail], it reaches no register of $scope"
        }
    }
    return $kept
}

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

    # A register that synthesis names anew for a new cone (rx_ack$_DFF_P_
    # for rx_ack$_SDFF_PP0_, say) would come in as a second flop on the old
    # one's output. Where the old flop of the same RTL name is gone and the
    # new one drives the same net, the old flop stays, on its scan chain,
    # takes the new name, which the equivalence job's hints know, and only
    # its D pin moves.
    set gone {}
    dict for {name state} $before {
        if {[$block findInst $name] ne "NULL"} continue
        set library_cell [[ord::get_db] findMaster [lindex $state 0]]
        if {$library_cell ne "NULL" && [$library_cell isSequential]} {
            dict lappend gone [lindex [split $name \$] 0] $name
        }
    }
    set renamed {}
    set names {}

    set cells {}
    set moves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set base [lindex [split $name \$] 0]
        if {![dict exists $before $name] && [[$inst getMaster] isSequential] && [dict exists $gone $base]
            && [llength [dict get $gone $base]] == 1} {
            set old_name [lindex [dict get $gone $base] 0]
            set old_pins [lindex [dict get $before $old_name] 1]
            set output [$inst findITerm QN]
            set data [$inst findITerm D]
            if {$output ne "NULL" && $data ne "NULL" && [dict exists $old_pins QN]
                && [[$output getNet] getName] eq [dict get $old_pins QN]} {
                if {[[$data getNet] getName] ne [dict get $old_pins D]} {
                    puts "eco patch: $name takes the place of $old_name, whose D pin moves"
                    lappend renamed [list $old_name D [[$data getNet] getName]]
                } else {
                    puts "eco patch: $name is $old_name under another name"
                }
                lappend names $old_name $name
                continue
            }
        }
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
    if {[info exists ::env(ECO_SCOPE)]} {
        set cells [eco_scoped $cells $::env(ECO_SCOPE) "%s (%s)"]
        set moves [eco_scoped $moves $::env(ECO_SCOPE) "the move of %s/%s"]
        foreach move $renamed {
            if {![eco_in_scope [lindex $move 0] $::env(ECO_SCOPE)]} {
                puts "eco patch: FAIL, [lindex $move 0] lies outside $::env(ECO_SCOPE)"
                exit 1
            }
        }
    }
    set moves [concat $moves $renamed]
    end_trial -undo
    return [list $cells $moves $names]
}
