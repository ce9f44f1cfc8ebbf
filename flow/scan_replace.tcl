# ----------------------------------------------------------------------------
# scan_replace.tcl  Netlist import and scan flop replacement
# ----------------------------------------------------------------------------
source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_verilog $::env(SYNTH_DIR)/$::env(TOP).v
link_design $::env(TOP)
read_constraints

# ============================================================================
# Synthesis buffers
# ============================================================================
# The mapper's buffers are sized without wires; placement repair rebuffers.
remove_buffers
tee -quiet -file $reports/netlist_area.rpt {report_design_area}
report_cell_usage -verbose -file $reports/netlist_cells.rpt

# ============================================================================
# Scan replacement
# ============================================================================
# Every flop is swapped for its scan twin before the power grid exists,
# because scan_replace fails on this kit once the grid is built. The SRAMs
# have no scan twin and stay out of the chains.
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master]} {
        incr plain
    }
}
if {$plain} {
    error "scan_replace left $plain flip-flops without scan"
}

tee -quiet -file $reports/scan_area.rpt {report_design_area}
report_cell_usage -verbose -file $reports/scan_cells.rpt
save_stage 2_1_scan
