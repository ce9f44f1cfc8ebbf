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

# ============================================================================
# Reroute the touched nets
# ============================================================================
# A net is rerouted when one of its cells is new, resized or moved. Its old
# wires go first, or the detailed router keeps them.
set after   [placement_snapshot $block]
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The router cannot read back its own off-grid access to the SRAM pins
# and block ports (DRT-1010, non-orthogonal wire), so those nets are
# rerouted as well.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

set removed_cells 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        incr removed_cells
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

tee -variable detailed_route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1]
set drc_count ""
foreach line [split $detailed_route_log \n] {
    regexp {Number of violations = (\d+)} $line -> drc_count
}
if {$drc_count eq ""} {
    error "eco.tcl: no violation count from the detailed router"
}

tee -variable antenna_log [list check_antennas -report_file $reports/eco_antenna.rpt]
set antenna_nets ""
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
if {$antenna_nets eq ""} {
    error "eco.tcl: no net count from check_antennas"
}

set fp [open $reports/eco_result.rpt w]
puts $fp [format "%-26s %s" "threads" [thread_count]]
puts $fp [format "%-26s %s" "changed or new cells" $changed_cells]
puts $fp [format "%-26s %s" "removed cells" $removed_cells]
puts $fp [format "%-26s %s" "rerouted nets" [dict size $touched]]
puts $fp [format "%-26s %s" "router violations" $drc_count]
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
