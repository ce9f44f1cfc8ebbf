# ----------------------------------------------------------------------------
# eco.tcl  Incremental timing repair on the routed block
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 5_route
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ============================================================================
# Procedures
# ============================================================================
proc routed_violations {report} {
    tee -variable log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]
    set count ""
    foreach line [split $log \n] {
        regexp {Number of violations = (\d+)} $line -> count
    }
    if {$count eq ""} {
        error "eco.tcl: no violation count from the detailed router"
    }
    return $count
}

proc antenna_net_count {report} {
    tee -variable log [list check_antennas -report_file $report]
    if {![regexp {Found (\d+) net violations} $log -> count]} {
        error "eco.tcl: no net count from check_antennas"
    }
    return $count
}

proc placement_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# ============================================================================
# Rounds
# ============================================================================
# The stage extracts the routed block and stops once it meets setup at the
# slow corner, hold at both corners and the electrical limits. Otherwise it
# repairs, legalizes only the new and resized cells and reroutes. One round
# is the default: a second round in the same session stops in repair
# (RSZ-0074, no tree from the global routes), and a full reroute moves the
# worst slack by up to 0.7 ns, so the margin is made before routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Extraction drops the router's patches from the database in memory, so
# the stage's database is written before each extraction: the routed one
# as it came, and the rerouted one right after detailed routing.
# The copies get the current time, so that make sees the stage as new.
file copy -force $build/5_route.odb $build/5_eco.odb
file copy -force $build/5_route.def $build/5_eco.def
file mtime $build/5_eco.odb [clock seconds]
file mtime $build/5_eco.def [clock seconds]

set result [open $reports/eco_result.rpt w]
puts $result [format "%-26s %s" "threads" [thread_count]]
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
    extract_corners $build/5_eco
    write_timing_summary $reports/eco_round_$round.rpt

    set setup_wns  [expr {1e9 * [sta::worst_slack_scene slow max]}]
    set hold_wns   [expr {1e9 * min([sta::worst_slack_scene fast min], [sta::worst_slack_scene slow min])}]
    set slew_count [sta::max_slew_violation_count]
    set cap_count  [sta::max_capacitance_violation_count]
    puts $result [format "round %d: setup wns %.3f ns, hold wns %.3f ns, slew %d, cap %d" \
        $round $setup_wns $hold_wns $slew_count $cap_count]
    flush $result
    if {$setup_wns >= 0.0 && $hold_wns >= 0.0 && $slew_count == 0 && $cap_count == 0} break
    if {$round > $max_rounds} break

    # Repair
    set before [placement_snapshot $block]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.02 -repair_tns 100
    if {[remove_rebuffer_chains $reports/eco_rebuffer_chains_$round.rpt] > 0} {
        repair_timing -setup -setup_margin 0.02 -skip_buffering -repair_tns 100
    }
    repair_timing -hold -hold_margin 0.05

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose

    set after [placement_snapshot $block]
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        incr changed_cells
    }

    # Reroute
    # Every signal and clock wire goes, and the router starts again from the
    # guides. A database read back from disk has lost the router's patches,
    # so keeping the untouched wires left 348,000 violations (min area and
    # shorts) in the first iteration, which did not fall in the next one.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    set drc_count [routed_violations $reports/eco_drc.rpt]

    # Antennas
    set antenna_rounds 0
    set antenna_nets [antenna_net_count $reports/eco_antenna_${round}_0.rpt]
    while {$antenna_nets > 0 && $antenna_rounds < 3} {
        incr antenna_rounds
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement -verbose
        global_connect
        set drc_count [routed_violations $reports/eco_drc.rpt]
        set antenna_nets [antenna_net_count $reports/eco_antenna_${round}_$antenna_rounds.rpt]
    }
    puts $result [format "round %d: %d changed or new cells, %d nets rerouted, %d router violations, %d antenna nets" \
        $round $changed_cells $rerouted $drc_count $antenna_nets]
    flush $result
    save_stage 5_eco
    write_def $build/5_eco.def
}
close $result

write_timing_summary $reports/eco_summary.rpt
tee -quiet -file $reports/eco_area.rpt {report_design_area}
