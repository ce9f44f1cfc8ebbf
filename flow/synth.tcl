# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of the block
# ----------------------------------------------------------------------------
yosys -import

set platform     $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set out_dir      $::env(SYNTH_DIR)
set slow_lib     $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib     $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}

# ============================================================================
# Read
# ============================================================================
read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
read_liberty -lib -ignore_miss_dir -setattr blackbox $sram_lib
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# ============================================================================
# Generic synthesis
# ============================================================================
# Modules are kept, so that cells carry the instance path (u_cdc/...,
# u_ipt_ram0/u_macro) that the SDC names, and equal registers in the lanes
# are not merged across lane boundaries.
# Register arrays become word-wide flip-flops before synthesis. Left to the
# memory passes, the STS edge shift register (32 words of 16 bits) was
# widened into 2 words of 256 bits, so its flip-flops no longer carried the
# RTL's word and bit in their names.
yosys proc
memory -nowiden -nordff

# The rounding constants stay registers of their own. round_up_q[8] equals
# round_down_q[7] in every state, and once merged into it the register lost
# its name, so the rtl check of signoff-3 could not match it.
setattr -set keep 1 w:round_up_q %ci1 w:round_down_q %ci1 %u c:* %i
synth -top $::env(TOP) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ============================================================================
# Technology mapping
# ============================================================================
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

techmap -map $platform/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr

# Area script: the stock delay script gave slower logic on this kit.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args \
    -constr $out_dir/abc.constr -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ============================================================================
# Checks and netlist
# ============================================================================
tee -o $out_dir/check.rpt check
check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/fpc.v
