# ----------------------------------------------------------------------------
# fpc.sdc  Block constraints for modes func and shift
# ----------------------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "fpc.sdc: unknown mode $mode"
}

proc matched {what objects} {
    if {![llength $objects]} {
        error "fpc.sdc: $what matches nothing"
    }
    return $objects
}

# ============================================================================
# Clocks
# ============================================================================
set core_clk_port [matched core_clk [get_ports core_clk]]
set pclk_port     [matched pclk [get_ports pclk]]

if {$mode eq "func"} {
    set core_period 7.14
    set pclk_period 20.0
} else {
    set core_period 40.0
    set pclk_period 40.0
}

# Mode shift: both ports carry one tester clock, in phase, so both clocks
# keep the same waveform and are timed together.
create_clock -name core_clk -period $core_period $core_clk_port
create_clock -name pclk     -period $pclk_period $pclk_port

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold  0.05                         [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk]
set_clock_uncertainty -hold  0.05                         [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Test mode
# ============================================================================
# Mode func: test_mode and scan_en are tied low by the chip in operation.
# Mode shift: the tester holds both high, which bypasses the reset
# synchronizers and opens every clock gate.
if {$mode eq "func"} {
    set_case_analysis 0 [matched test_mode [get_ports test_mode]]
    set_case_analysis 0 [matched scan_en [get_ports scan_en]]
} else {
    set_case_analysis 1 [matched test_mode [get_ports test_mode]]
    set_case_analysis 1 [matched scan_en [get_ports scan_en]]
}

# The tester holds both resets released while it shifts.
if {$mode eq "shift"} {
    set_case_analysis 1 [matched core_rst_n [get_ports core_rst_n]]
    set_case_analysis 1 [matched presetn [get_ports presetn]]
}

# ============================================================================
# Environment
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pclk_outside [at_mean_arrival pclk]

# ============================================================================
# core_clk interfaces
# ============================================================================
# Ipatov stream, west edge
set ipt_inputs  [matched ipt_inputs [get_ports {ipt_valid ipt_data[*] ipt_last ipt_fp_index[*]}]]
set ipt_outputs [matched ipt_outputs [get_ports ipt_ready]]
set_input_delay  {*}$core_outside -max 2.9 $ipt_inputs
set_input_delay  {*}$core_outside -min 0.0 $ipt_inputs
set_output_delay {*}$core_outside -max 2.9 $ipt_outputs
set_output_delay {*}$core_outside -min 0.0 $ipt_outputs

# STS stream, notch edges
set sts_inputs  [matched sts_inputs [get_ports {sts_valid sts_data[*] sts_last sts_fp_index[*]}]]
set sts_outputs [matched sts_outputs [get_ports sts_ready]]
set_input_delay  {*}$core_outside -max 2.5 $sts_inputs
set_input_delay  {*}$core_outside -min 0.0 $sts_inputs
set_output_delay {*}$core_outside -max 2.5 $sts_outputs
set_output_delay {*}$core_outside -min 0.0 $sts_outputs

# Verdict, south edge
set vrd_inputs  [matched vrd_inputs [get_ports vrd_ready]]
set vrd_outputs [matched vrd_outputs [get_ports {vrd_valid vrd_data[*]}]]
set_input_delay  {*}$core_outside -max 3.6 $vrd_inputs
set_input_delay  {*}$core_outside -min 0.0 $vrd_inputs
set_output_delay {*}$core_outside -max 3.6 $vrd_outputs
set_output_delay {*}$core_outside -min 0.0 $vrd_outputs

# Scan, south edge. The chains start and end on core_clk registers, and a
# quarter of the period is left to the tester.
set scan_inputs  [matched scan_inputs [get_ports {scan_in[*]}]]
set scan_outputs [matched scan_outputs [get_ports {scan_out[*]}]]
set scan_budget  [expr {0.25 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0          $scan_outputs

# ============================================================================
# pclk interfaces
# ============================================================================
# APB3, south edge
set apb_inputs  [matched apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]]
set apb_outputs [matched apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]]
set_input_delay  {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================
if {$mode eq "func"} {
    set reset_ports [matched resets [get_ports {core_rst_n presetn}]]

    # Reset assertion is asynchronous and release passes a reset
    # synchronizer, so only the reach to the synchronizers is bounded,
    # to half a core_clk period.
    set_max_delay 3.5 -ignore_clock_latency -from $reset_ports
    # Reset assertion has no hold relation to either clock.
    set_false_path -hold -from $reset_ports
}

# ============================================================================
# Crossings between core_clk and pclk
# ============================================================================
# Registers of the crossing unit by the clock that captures them; every
# crossing of the design ends on one of these.
proc crossing_registers {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match u_cdc/* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return [matched "u_cdc registers on $clock" $found]
}

if {$mode eq "func"} {
    set core_crossing [crossing_registers core_clk]
    set pclk_crossing [crossing_registers pclk]

    # Request and acknowledge pass two-flop synchronizers, and the held
    # configuration and metrics words are stable for at least two cycles of
    # the capturing clock before they are taken. The bound of one core_clk
    # period keeps the skew across a word below that settling time.
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to $core_crossing
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to $pclk_crossing
    # The clocks are asynchronous, so the crossings have no hold relation.
    set_false_path -hold -from [get_clocks pclk] -to $core_crossing
    set_false_path -hold -from [get_clocks core_clk] -to $pclk_crossing
} else {
    # In shift mode scan_en selects the scan data pin of every register, so
    # a crossing register's functional data pin captures nothing that is
    # used, and the two clock trees differ by the core tree's depth. The
    # functional crossings keep their setup relation but have no hold
    # relation, as in func. The chains themselves cross on the scan data
    # pins through the lockup latches and stay timed.
    set core_crossing [crossing_registers core_clk]
    set pclk_crossing [crossing_registers pclk]
    set_false_path -hold -from [get_clocks pclk]     -to [get_pins -of_objects $core_crossing -filter "name == D"]
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins -of_objects $pclk_crossing -filter "name == D"]
}

# ============================================================================
# Scan lockup latches
# ============================================================================
# The lockup latches exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {$mode eq "func" && [llength $lockup_latches]} {
    # A lockup latch feeds only a scan data pin in the next clock domain,
    # which scan_en low deselects here, so it is bounded like the other
    # crossings. It is timed in mode shift, where both clocks are one.
    set_max_delay 7.0 -ignore_clock_latency -from $lockup_latches
    # As above: asynchronous in this mode, with no hold relation.
    set_false_path -hold -from $lockup_latches
}
