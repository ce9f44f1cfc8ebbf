# ----------------------------------------------------------------------------
# report.tcl  Stage timing summary by corner
# ----------------------------------------------------------------------------
proc write_timing_summary {path} {
    set fp [open $path w]
    foreach scene {slow fast} {
        foreach {check min_max} {setup max hold min} {
            set wns [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}]
            set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
            puts $fp [format "%-6s %-5s wns %9.3f ns  tns %11.3f ns" $check $scene $wns $tns]
        }
    }
    close $fp
}
