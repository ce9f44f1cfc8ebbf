# ----------------------------------------------------------------------------
# synth_lane.tcl  Synthesis of one lane behind its operand register
# ----------------------------------------------------------------------------
yosys -import

set slow_lib $::env(SLOW_LIB)
set out_dir  $::env(OUT_DIR)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}

# Same recipe as the block synthesis, with the lane kept as its own module
read_liberty -lib -ignore_miss_dir -setattr blackbox $slow_lib
read_slang -D SYNTHESIS --keep-hierarchy --top lane_harness $::env(HARNESS) $::env(LANE)
hierarchy -check -top lane_harness
synth -top lane_harness -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr

abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args \
    -constr $out_dir/abc.constr -D 7140
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out_dir/stat.rpt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/lane.v
