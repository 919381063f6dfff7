# =============================================================================
# report_files.tcl  Routed files of a level for the report scripts
# =============================================================================

# routed files, under either of the names the flow has used
proc first_present {files} {
    foreach file $files {
        if {[file exists $file]} {
            return $file
        }
    }
    lindex $files end
}
