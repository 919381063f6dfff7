# =============================================================================
# synth.tcl  gatesyn synthesis of one level at SS
# =============================================================================
# Run from the repository root as: gatesyn tools/synth.tcl
# Inputs come from the environment (tools/tools.mk sets them).

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc_files  $::env(SYNTH_SDC)
set macros     $::env(SYNTH_MACROS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set out        $::env(SYNTH_OUT)
set netlist    $::env(SYNTH_NETLIST)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir    $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Standard cells come first because the first file sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $lef_dir/$macro.lef
}

# DONT_USE keeps out DFFHQx4 and the falling-edge flops, which have no scan
# twin, and the scan flops, which come only from the scan swap.
set_dont_use $::env(DONT_USE)

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and are neither joined nor dropped, so that the
# RTL's registers can be traced in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend read_options -parameter $parameter
}
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

foreach file $sdc_files {
    read_sdc -read_dir /opt/signoff $file
}

# =============================================================================
# Build
# =============================================================================

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

file mkdir $out
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $netlist

# =============================================================================
# Threshold mix
# =============================================================================

# SLVT may make up at most 25% of the standard cells.
set counts [dict create R 0 L 0 SL 0]
set report [open $out/cells.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
        dict incr counts $vt $count
    }
}
close $report
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "vt RVT %d LVT %d SLVT %d of %d standard cells, SLVT %.1f%%" \
          [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]]
