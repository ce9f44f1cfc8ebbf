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


# ============================================================================
# Rebuffer chains
# ============================================================================
# Setup repair can string dozens of rebuffer cells in series on one side
# path and then fail on that path (38 buf_1 cells, 3.3 ns, on one path of
# the first full run). Every run of three or more in series is removed, and
# setup repair runs again without buffering.
proc remove_rebuffer_chains {report} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        if {[rebuffer_driver $inst] ne "NULL"} continue
        set chain [list $inst]
        set next  [rebuffer_single_load $inst]
        while {$next ne "NULL"} {
            lappend chain $next
            set next [rebuffer_single_load $next]
        }
        if {[llength $chain] >= 3} {
            lappend chains $chain
        }
    }
    set names {}
    set fp [open $report w]
    foreach chain $chains {
        puts $fp [format "%3d cells from %s" [llength $chain] [[lindex $chain 0] getName]]
        foreach inst $chain {
            lappend names [$inst getName]
        }
    }
    puts $fp "removed rebuffer cells: [llength $names]"
    close $fp
    # remove_buffers with no argument strips every buffer, the clock tree
    # included, so the list is checked first.
    if {[llength $names] > 0} {
        set cells [get_cells $names]
        if {[llength $cells] != [llength $names]} {
            error "remove_rebuffer_chains: [llength $cells] cells found for [llength $names] names"
        }
        remove_buffers {*}$cells
    }
    return [llength $names]
}

# The rebuffer cell that drives this one's input, if any.
proc rebuffer_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *rebuffer* [[$other getInst] getName]]} {
                return [$other getInst]
            }
        }
    }
    return NULL
}

# The rebuffer cell that is this one's only load, if any.
proc rebuffer_single_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return NULL
        }
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [$other getInst]
            }
        }
        if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
            return [lindex $loads 0]
        }
    }
    return NULL
}

# ============================================================================
# Extraction by corner
# ============================================================================
# The extraction rules are nominal. The slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88. The cut layers get the via
# resistances of the technology LEF explicitly.
proc extract_corners {prefix} {
    write_corner_spefs $prefix
    read_corner_spefs $prefix
}

proc write_corner_spefs {prefix} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    if {![info exists ::extraction_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner_defined 1
    }
    foreach {corner factor} {slow 1.12 fast 0.88} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef ${prefix}_$corner.spef
    }
}

proc read_corner_spefs {prefix} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
