# =============================================================================
# port_buffers.tcl  Port buffers kept through repair
# =============================================================================

# Setup repair takes out port buffers, dont_touch or not, and keeping them
# with -skip_buffer_removal cost the partition 46 ps at placement. Each
# repair is therefore followed by this pass, which puts a buffer back on
# every data port whose net lost it.

proc port_buffer_master {iterm} {
    string match BUF* [[[$iterm getInst] getMaster] getName]
}

proc port_needs_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 0
    }
    if {[$bterm getName] in $::clock_ports} {
        return 0
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 0
    }
    foreach iterm $iterms {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    expr {[llength $iterms] != 1 || ![port_buffer_master [lindex $iterms 0]]}
}

proc restore_port_buffers {stage} {
    set restored 0
    foreach bterm [$::block getBTerms] {
        if {![port_needs_buffer $bterm]} continue
        set name [$bterm getName]
        set net  [$bterm getNet]
        set tag  port_${stage}_$restored
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_buffer_cell \
                -buffer_name ${tag}_buffer -net_name ${tag}_net
        } else {
            insert_buffer -load_pins [get_ports $name] -buffer_cell $::port_buffer_cell \
                -buffer_name ${tag}_buffer -net_name ${tag}_net
        }
        incr restored
    }
    puts "port buffers: $restored restored after $stage"
    return $restored
}
