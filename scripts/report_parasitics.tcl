# =============================================================================
# report_parasitics.tcl  Placement parasitics and netlist for flat timing
# =============================================================================

source flow/load.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/cts.odb"}]
set out $::env(OUT_DIR)
read_db $database

# Wires are estimated from placement with the platform's layer RC, because
# extraction needs routed wires.
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
file mkdir $out
estimate_parasitics -placement -spef_file $out/${level}_$corner.spef
write_verilog $out/$level.v
puts "parasitics: $level at [string toupper $corner] from $database into $out"
