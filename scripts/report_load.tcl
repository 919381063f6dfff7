# =============================================================================
# report_load.tcl  Level settings and one database for reports
# =============================================================================

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

# The routed database, under either of the names the flow has used
source scripts/report_files.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : [first_present [list build/$level/eco.odb build/$level/route.odb]]}]

source flow/$level.cfg.tcl

if {![file exists $database]} {
    puts "FAIL  $database does not exist"
    exit 1
}
if {[file extension $database] eq ".def"} {
    source flow/read_lefs.tcl
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc rule {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc finish {name} {
    puts "$::level $name: [expr {$::failures ? "FAILED ($::failures rules)" : "passed"}] on $::database"
    exit [expr {$::failures ? 1 : 0}]
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Standard cells that carry logic, so fill, decap and taps are left out.
proc logic_cell {master} {
    expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
