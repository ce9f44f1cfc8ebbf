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
# Parasitics from the routed layout
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
write_timing_summary $reports/eco_before_summary.rpt

# ============================================================================
# Decision
# ============================================================================
# The stage changes nothing when the routed block meets setup at the slow
# corner, hold at the fast one and every electrical limit.
set setup_wns [expr {1e9 * [sta::worst_slack_scene slow max]}]
set hold_wns  [expr {1e9 * [sta::worst_slack_scene fast min]}]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]
set needs_repair [expr {$setup_wns < 0.0 || $hold_wns < 0.0 || $slew_count > 0 || $cap_count > 0}]

set fp [open $reports/eco_result.rpt w]
puts $fp [format "%-26s %s" "threads" [thread_count]]
puts $fp [format "%-26s %.3f ns" "setup wns before (slow)" $setup_wns]
puts $fp [format "%-26s %.3f ns" "hold wns before (fast)" $hold_wns]
puts $fp [format "%-26s %s" "slew violations before" $slew_count]
puts $fp [format "%-26s %s" "cap violations before" $cap_count]
puts $fp [format "%-26s %s" "repair" [expr {$needs_repair ? "yes" : "no"}]]
close $fp

if {!$needs_repair} {
    save_stage 5_eco
    write_def $build/5_eco.def
    write_spef $build/5_eco.spef
    write_timing_summary $reports/eco_summary.rpt
    exit
}

# ============================================================================
# Repair
# ============================================================================
proc placement_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}
set before [placement_snapshot $block]

# Global routing is taken up from the guides in the database, so that the
# repaired nets are estimated from their new global routes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move: every other cell is locked while
# the changes are legalized, then released again.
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

set after   [placement_snapshot $block]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr changed_cells
}
set removed_cells 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        incr removed_cells
    }
}

# ============================================================================
# Reroute
# ============================================================================
# Every signal and clock wire goes and the router starts again from the
# guides. Keeping the untouched wires failed here: the router cannot read
# back its own off-grid access to the SRAM pins and block ports (DRT-1010),
# and the first iteration then reported 346,000 violations.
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

set drc_count [routed_violations $reports/eco_drc.rpt]
set antenna_rounds 0
set antenna_nets [antenna_net_count $reports/eco_antenna_0.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    global_connect
    set drc_count [routed_violations $reports/eco_drc.rpt]
    set antenna_nets [antenna_net_count $reports/eco_antenna_$antenna_rounds.rpt]
}
file copy -force $reports/eco_antenna_$antenna_rounds.rpt $reports/eco_antenna.rpt

set fp [open $reports/eco_result.rpt a]
puts $fp [format "%-26s %s" "changed or new cells" $changed_cells]
puts $fp [format "%-26s %s" "removed cells" $removed_cells]
puts $fp [format "%-26s %s" "rerouted nets" $rerouted]
puts $fp [format "%-26s %s" "router violations" $drc_count]
puts $fp [format "%-26s %s" "antenna repair rounds" $antenna_rounds]
puts $fp [format "%-26s %s" "antenna nets" $antenna_nets]
close $fp

save_stage 5_eco
write_def $build/5_eco.def

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef $build/5_eco.spef
write_timing_summary $reports/eco_summary.rpt
tee -quiet -file $reports/eco_area.rpt {report_design_area}
