# ----------------------------------------------------------------------------
# views.tcl  Hand-off abstract and timing views
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build    $::env(BUILD)
set views    $build/views
set corner   $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
set ::env(SIGNOFF_MODE) func

# ============================================================================
# One corner per session
# ============================================================================
# With several corners loaded, a written model takes the slow corner's
# clock-to-output delays for the fast one as well.
switch $corner {
    slow { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
    fast { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
    default { error "views.tcl: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_db $build/6_final.odb

# A model written with a driving cell on the inputs adds that cell's delay
# to every arc, so the SDC's set_driving_cell is skipped in this session.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
read_spef $build/6_final_$corner.spef

file mkdir $views
write_timing_model -library_name fpc_$suffix -cell_name $::env(TOP) $views/$::env(TOP)_$suffix.lib

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
    file copy -force $build/6_final.v   $views/$::env(TOP).v
    file copy -force $build/6_final.gds $views/$::env(TOP).gds
    file copy -force $build/6_final.sdc $views/$::env(TOP).sdc
    foreach spef_corner {slow fast} {
        file copy -force $build/6_final_$spef_corner.spef $views/$::env(TOP)_$spef_corner.spef
    }
}
