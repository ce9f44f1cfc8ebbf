# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and GDS
# ----------------------------------------------------------------------------
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage 5_eco
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
# next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Routing obstructions
# ============================================================================
# The notch obstructions kept the routers out of the cut-away quarter. The
# die polygon still excludes it, and obstructions would otherwise be
# streamed into the layout as shapes.
foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} continue
    odb::dbObstruction_destroy $obstruction
}

# ============================================================================
# Final views
# ============================================================================
# The database is written last, so that make sees a finished stage only
# once the GDS exists.
write_def $build/6_final.def
write_verilog $build/6_final.v -remove_cells $fill_cells
write_sdc -no_timestamp $build/6_final.sdc

# ============================================================================
# GDS
# ============================================================================
# KLayout reads the LEF files named in its technology file relative to the
# DEF, and drops every via it cannot resolve with only a warning, so a
# run-time copy of the platform's technology names them by absolute path.
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_cell.lef]
set gds_files [list \
    $platform/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/$sram_cell.gds]

set fp [open $platform/sg13g2.lyt]
set technology [read $fp]
close $fp
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>\s*</lef-files>} $technology $lef_entries technology]} {
    error "finish.tcl: no lef-files entry in $platform/sg13g2.lyt"
}
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>[file normalize $platform/sg13g2.map]</map-file>" technology
set fp [open $build/6_final.lyt w]
puts -nonewline $fp $technology
close $fp

# The SRAM's bit-cell kit holds cells that its GDS leaves empty on purpose.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete -force $build/6_final.gds
exec klayout -zz -rd design_name=$::env(TOP) -rd in_def=$build/6_final.def \
    -rd in_files=$gds_files -rd seal_file= -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/6_final.lyt -rd layer_map=[file normalize $platform/sg13g2.map] \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build/6_final.gds]} {
    error "finish.tcl: KLayout wrote no $build/6_final.gds"
}
save_stage 6_final

# ============================================================================
# Reports
# ============================================================================
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_corners $build/6_final
write_timing_summary $reports/finish_summary.rpt
tee -quiet -file $reports/finish_area.rpt {report_design_area}
