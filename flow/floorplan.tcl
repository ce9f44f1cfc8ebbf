# ----------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, rows, tracks and keep-outs
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 2_1_scan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline size
# ============================================================================
# The outline is fixed at RTL freeze: a core that is the bounding square of
# side 2 x 846.72 um less its north-east quarter. It was sized for a starting
# utilization of 46% over the L, to a half side on a 30.24 um step, which puts
# the inside corner on both the site width (0.48) and the row height (3.78).
# The memory test of release 1.3 added 34,000 um2 of cells inside that
# outline, 48.4% at synthesis. A netlist that moves the utilization by more
# than two points from there stops here.
set half      846.72
set side      [expr {2 * $half}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (3 * $half * $half)}]
if {abs($utilization - 48.4) > 2.0} {
    error "floorplan.tcl: utilization [format %.1f $utilization]% over the frozen outline, 48.4% planned"
}

# Core margins: a whole number of sites across and rows up.
set margin_x 10.08
set margin_y 11.34

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $side}]
set core_y1 [expr {$core_y0 + $side}]
set inner_x [expr {$core_x0 + $half}]
set inner_y [expr {$core_y0 + $half}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]
set notch_x [expr {$inner_x + $margin_x}]
set notch_y [expr {$inner_y + $margin_y}]

set fp [open $reports/floorplan_size.rpt w]
puts $fp [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $fp [format "%-22s %10.1f um2" "macros" $macro_area]
puts $fp [format "%-22s %10.1f um2" "L core" [expr {3 * $half * $half}]]
puts $fp [format "%-22s %10.1f %%" "utilization" $utilization]
puts $fp [format "%-22s %10.2f um" "bounding core side" $side]
puts $fp [format "%-22s %10.2f x %.2f um" "die" $die_x1 $die_y1]
close $fp

# ============================================================================
# Outline and rows
# ============================================================================
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $inner_y $inner_x $inner_y $inner_x $core_y1 $core_x0 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# Notch keep-out
# ============================================================================
# The die polygon already leaves the notch out. Routing obstructions on every
# layer keep the global router, which works on the bounding box, out too.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [string match *Metal* [$layer getName]]} {
        odb::dbObstruction_create $block $layer \
            [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
            [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
    }
}

# ============================================================================
# Inside corner
# ============================================================================
# The lane fan-out and the reduction tree must not pile up where the notch
# narrows the block, so the square south-west of the inside corner is held
# to a low density.
set corner_size 151.2
create_blockage -region [list [expr {$inner_x - $corner_size}] [expr {$inner_y - $corner_size}] $inner_x $inner_y] \
    -max_density 40

save_stage 2_2_floorplan
