# ----------------------------------------------------------------------------
# setup.tcl  Libraries, corners and stage databases
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set sram_dir   $::env(SRAM_DIR)
set build      $::env(BUILD)
set reports    $build/reports
set sram_cell  RM_IHPSG13_1P_256x32_c2_bm_bist

set_thread_count $::env(THREADS)
set ::env(SIGNOFF_MODE) func

# ============================================================================
# Corners
# ============================================================================
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# ============================================================================
# Stage databases
# ============================================================================
proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
}

proc read_constraints {} {
    global dont_use
    set_dont_use $dont_use
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

