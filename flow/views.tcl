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
set driver     sg13g2_buf_4
set clocks     {core_clk pclk}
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

set libraries [list $platform/lib/sg13g2_stdcell_$suffix.lib $sram_dir/lib/${sram_cell}_$sram_suffix.lib]
foreach library $libraries {
    read_liberty $library
}
read_db $build/6_final.odb

# ============================================================================
# Constraints by mode
# ============================================================================
# The SPEF comes before the SDC, so that the port delays take their
# reference register from the extracted clock tree, as in sign-off.
if {[info exists ::env(VIEW_MODE)]} {
    read_spef $parasitics/$suffix.spef
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $views/${top}_$mode.sdc
    exit
}

# ============================================================================
# Input slews of the specified driver
# ============================================================================
# The model's port-to-register checks are scalars without an input-slew
# index, and a driving cell would add its own delay to every arc. Each data
# input therefore gets, as an input transition, the slew that the port
# budgets' driver gives at that port's load. The slews are measured in the
# default mode, because OpenSTA cannot take a driving cell off a port again.
# The extraction is read once, under a name that both scenes take.
read_spef -name extracted $parasitics/$suffix.spef
define_scene default -mode default -liberty $libraries -spef extracted

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} { lappend data_inputs $port }
}
set_driving_cell -lib_cell $driver -pin X $data_inputs

set slews {}
foreach port $data_inputs {
    dict set slews [get_full_name $port] [list \
        [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
        [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
}

# ============================================================================
# Timing model
# ============================================================================
# The new mode replaces the default one, and its scene the default scene,
# so the model comes from one scene whose constraints hold no driving cell.
# A measuring scene left beside it moved the slow clock-to-output arcs by
# 14 ps.
set_mode model
define_scene model -mode model -liberty $libraries -spef extracted
if {[get_modes *] ne "model" || [llength [get_scenes *]] != 1} {
    error "views.tcl: the timing model needs a single mode and scene"
}

# The SDC's set_driving_cell is skipped in this mode.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)

set sdc_inputs [all_inputs -no_clocks]
if {[llength $sdc_inputs] != [dict size $slews]} {
    error "views.tcl: the SDC's clock ports are not $clocks"
}
foreach port $sdc_inputs {
    lassign [dict get $slews [get_full_name $port]] max_rise max_fall min_rise min_fall
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
}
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
