# =============================================================================
# scan_swap.tcl  Plain flops to scan flops, after the floorplan
# =============================================================================
# SDFHx1..3 take the place of DFFHQNx1..3 of the same Vt. The new D, CLK
# and QN keep their nets, SE joins the scan enable and SI stays open until
# the chains are stitched after global placement.

source flow/load.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped  0
set excluded 0
set others   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            incr others
        }
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr excluded
        continue
    }

    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "${name}__scan"]
    odb::dbInst_destroy $inst
    $twin rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $excluded kept off the chains by name, $others other sequential cells"

write_db $build/scan.odb
