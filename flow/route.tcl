# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing on Metal1 to Metal5
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 4_cts
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Layers and tracks
# ============================================================================
# Metal1 carries the rails and the cell pins, so routes start on Metal2,
# which reaches the Metal1 pins by vias. Nothing routes above Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The routing tracks must sit on the cell grid (0.48 um across, 0.42 um up),
# which the floorplan sets in place of the platform's.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid eq "NULL"} {
        error "route.tcl: no tracks on $layer_name"
    }
    set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    if {abs($x_pitch - 0.48) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
        error "route.tcl: $layer_name tracks at $x_pitch x $y_pitch um, expected 0.48 x 0.42"
    }
}

# Crowding Metal2 slows detailed routing most, so global routing leaves
# more of it free than of the layers above. Metal3 carries the macro
# channels' nets out of their mouths: at 0.50, trial t18 overflowed by 57 in
# the STS channel with 70 um channels (18 of it on Metal3), and at 0.40 the
# 77.78 um channels of trial t17 routed with none. At 0.50, t17's hold
# repair also stopped on GRT-0229, an edge whose usage the incremental
# router had counted below zero.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Input diodes
# ============================================================================
# The chip's antenna check sees the block only through its abstract, so
# each input gets a diode beside its first gate, whatever the chip routes
# to the pin. An input that drives no gate gets one beside the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_box     [$block getCoreArea]
set diodes       0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set anchor ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set anchor [[$iterm getInst] getLocation]
            break
        }
    }
    if {$anchor eq ""} {
        lassign [$bterm getFirstPinLocation] found x y
        set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - 2 * $dbu)}]
        set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - 4 * $dbu)}]
        set anchor [list $x $y]
    }
    set name  input_diode_[regsub -all {[][]} [$bterm getName] _]
    set diode [odb::dbInst_create $block $diode_master [string trimright $name _]]
    [$diode findITerm A] connect $net
    $diode setLocation {*}$anchor
    $diode setPlacementStatus PLACED
    incr diodes
}
detailed_placement
global_connect
check_placement -verbose
puts "route.tcl: $diodes input diodes"

# ============================================================================
# Global route
# ============================================================================
pin_access
tee -variable global_route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/route_congestion.rpt]

set fp [open $reports/route_grt.rpt w]
puts $fp $global_route_log
close $fp

set overflow ""
foreach line [split $global_route_log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "route.tcl: no total overflow in the global route report"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_timing_summary $reports/grt_summary.rpt

# ============================================================================
# Repair on global routes
# ============================================================================
# Global-route parasitics read about 0.25 ns worse than the routed block's
# extraction for setup, so setup is repaired here to zero. Fast-corner hold
# went the other way in signoff-3, from +0.051 ns here to +0.000 ns after
# extraction, so hold is repaired with 0.10 ns to keep about 0.05 ns at
# sign-off. Only the changed nets are routed again.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
global_connect

# The repair's buffers can leave a little overflow, which detailed routing
# resolves, so this route may end congested. The report names the cells.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
write_timing_summary $reports/grt_repair_summary.rpt
save_stage 5_1_grt

set fp [open $reports/route_overflow.rpt w]
puts $fp "global route overflow: $overflow"
close $fp
if {$overflow > 0} {
    if {[info exists ::env(FORCE_ROUTE)] && $::env(FORCE_ROUTE) eq "1"} {
        puts "route.tcl: global route overflow $overflow, detailed routing forced"
    } else {
        error "route.tcl: global route overflow $overflow, see $reports/route_congestion.rpt"
    }
}

# ============================================================================
# Antennas
# ============================================================================
# Each round of repair reroutes the nets it touches, so the margin is
# generous enough that one round holds after detailed routing. The repair
# keeps the congestion that the route after timing repair may leave: its own
# reroute otherwise marks the guides congested, and detailed routing refuses
# them (DRT-0352 in run signoff-16).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect

# ============================================================================
# Detailed route
# ============================================================================
# The router's result depends on its thread count, so the count is fixed
# by the make variable THREADS and written to the report.
tee -variable detailed_route_log [list detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1]

set drc_count ""
foreach line [split $detailed_route_log \n] {
    regexp {Number of violations = (\d+)} $line -> drc_count
}
if {$drc_count eq ""} {
    error "route.tcl: no violation count from the detailed router"
}

# ============================================================================
# Antennas after detailed routing
# ============================================================================
# Detailed routes differ from the global ones, so a few nets break the
# antenna rule again. Each round puts diodes at their gates and lets the
# router mend only the nets it touched, up to three rounds.
proc antenna_net_count {report} {
    tee -variable antenna_log [list check_antennas -report_file $report]
    if {![regexp {Found (\d+) net violations} $antenna_log -> count]} {
        error "route.tcl: no net count from check_antennas"
    }
    return $count
}
set antenna_rounds 0
set antenna_nets [antenna_net_count $reports/route_antenna_0.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement -verbose
    global_connect
    tee -variable detailed_route_log [list detailed_route -output_drc $reports/route_drc.rpt \
        -droute_end_iter 64 -verbose 1]
    set drc_count ""
    foreach line [split $detailed_route_log \n] {
        regexp {Number of violations = (\d+)} $line -> drc_count
    }
    if {$drc_count eq ""} {
        error "route.tcl: no violation count from the detailed router"
    }
    set antenna_nets [antenna_net_count $reports/route_antenna_$antenna_rounds.rpt]
}
file copy -force $reports/route_antenna_$antenna_rounds.rpt $reports/route_antenna.rpt

set fp [open $reports/route_result.rpt w]
puts $fp [format "%-26s %s" "threads" [thread_count]]
puts $fp [format "%-26s %s" "global route overflow" $overflow]
puts $fp [format "%-26s %s" "router violations" $drc_count]
puts $fp [format "%-26s %s" "antenna repair rounds" $antenna_rounds]
puts $fp [format "%-26s %s" "antenna nets" $antenna_nets]
close $fp

save_stage 5_route
write_def $build/5_route.def

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
write_timing_summary $reports/route_summary.rpt
tee -quiet -file $reports/route_area.rpt {report_design_area}
