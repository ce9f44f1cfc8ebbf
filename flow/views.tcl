# ----------------------------------------------------------------------------
# views.tcl  Hand-off abstract, timing models and constraints
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set sram_dir   $::env(SRAM_DIR)
set build      $::env(BUILD)
set parasitics $::env(PARASITICS)
set views      $build/views
set top        $::env(TOP)
set sram_cell  RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count $::env(THREADS)

# ============================================================================
# Session
# ============================================================================
# A session writes either the timing model of one corner (VIEW_CORNER, mode
# func) or the constraints of one mode (VIEW_MODE). With several corners
# loaded, a written model takes the slow corner's clock-to-output delays for
# the fast one as well, so every corner has a session of its own. The
# constraints are written at the slow corner, because the reference register
# of the port delays is chosen per corner.
if {[info exists ::env(VIEW_MODE)]} {
    set mode   $::env(VIEW_MODE)
    set corner slow
} else {
    set mode   func
    set corner $::env(VIEW_CORNER)
}
switch $corner {
    slow    { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
    typ     { set suffix typ_1p20V_25C;   set sram_suffix typ_1p20V_25C }
    fast    { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
    default { error "views.tcl: unknown corner $corner" }
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_suffix.lib
read_db $build/6_final.odb

# The SPEF comes before the SDC, so that the port delays take their
# reference register from the extracted clock tree, as in sign-off.
read_spef $parasitics/$suffix.spef

# ============================================================================
# Constraints by mode
# ============================================================================
if {[info exists ::env(VIEW_MODE)]} {
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $views/${top}_$mode.sdc
    exit
}

# ============================================================================
# Timing model
# ============================================================================
# A model written with a driving cell on the inputs adds that cell's delay
# to every arc, so the SDC's set_driving_cell is skipped in this session.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ${top}_$suffix -cell_name $top $views/${top}_$suffix.lib

# ============================================================================
# Abstract
# ============================================================================
# write_abstract_lef obstructs the whole bounding box, notch included, on
# every layer in use, and the die polygon's own obstructions, which cannot be
# deleted, mark TopMetal2 as used too. scripts/fix_lef.py therefore cuts the
# notch out of the written obstructions and drops TopMetal2, after checking
# the routed layout for TopMetal2 shapes.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/6_final_abstract.lef
}
