# ----------------------------------------------------------------------------
# fpc.toml  Sign-off configuration of the fpc block
# ----------------------------------------------------------------------------

include  = "signoff/fpc.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/fpc/synth/fpc.v"
odb   = "build/fpc/6_final.odb"
gds   = "build/fpc/6_final.gds"

# The bench's model of the macro injects memory faults by plusarg and flags
# an A_BIST_EN change while a port is active.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/fpc_sram_model.sv"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/fpc.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fpc.sdc"]

# ----------------------------------------------------------------------------
# Port budgets not in the specification's limits
# ----------------------------------------------------------------------------

# Scan ports are idle in func but still carry a delay of a quarter period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.785]
output_ns = [0.0, 1.785]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clocks, resets and test pins
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Tester budget in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins, released through fpc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request_q", "u_cdc.config_acknowledge_q", "u_cdc.cfg_valid_q",
          "u_cdc.metrics_request_q", "u_cdc.metrics_acknowledge_q"]
reason = "request and acknowledge levels of the configuration and verdict copies, and the configured flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.start_request_q", "u_mbist.start_acknowledge_q", "u_mbist.start_open_q",
          "u_cdc.status_request_q", "u_cdc.status_acknowledge_q"]
reason = "request, acknowledge and open-handshake levels of the memory test START, and the request and acknowledge of the test status copy"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.transfer_*", "u_cdc.hold_*"]
reason = "held copy data, loaded only after the synchronized request; the transfer set carries the pclk copy of MEM_FAULT"

[[crossing]]
scheme = "qualified"
from   = ["u_ipt_ram*.record_q*", "u_sts_ram*.record_q*"]
reason = "first-fail records of the memory test, which change only while a test runs, and no status copy is in flight then"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register is 16 bits or narrower, so the upper write data is ignored"

# ----------------------------------------------------------------------------
# Scan, added during layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Release 1.1 goals
# ----------------------------------------------------------------------------

# Power of the sign-off workload at the typical corner
[[goal]]
figure = "power_mw"
max    = 50

# Mean core_clk arrival at the registers, slow corner
[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max    = 2.0

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# The views exist only once make signoff has written them after the first
# signoff run, so their faults are planted at a release.

# Floorplan: STS macro turned, STS pin moved, one chain cut
[[fault]]
name    = "floorplan_placed_faults"
build   = "env PLACED_ODB=build/fpc/3_place.odb BAD_ODB=build/fpc/3_place.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad/mutate.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit -python scripts/check_floorplan.py --floorplan build/fpc/2_5_pdn.odb --global-placement build/fpc/3_1_gpl.odb --placed build/fpc/3_place.odb"
says    = "FAIL u_sts_ram1/u_macro is R0, not MX"
needs   = ["build/fpc/2_5_pdn.odb", "build/fpc/3_1_gpl.odb", "build/fpc/3_place.odb"]

# Spare cells: one deleted, one gate output loaded, one input left open
[[fault]]
name    = "spares_placed_faults"
build   = "env PLACED_ODB=build/fpc/3_place.odb BAD_ODB=build/fpc/3_place.odb openroad -no_init -no_splash -exit tests/cases/spares_bad/mutate.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit -python scripts/check_spares.py --odb build/fpc/3_place.odb"
says    = "SPARES FAIL spare_xor2_5 is missing"
needs   = ["build/fpc/3_place.odb"]

# Clock gating: skid registers of the STS input moved off their gate
[[fault]]
name    = "gating_bypassed_gate"
build   = "python3 tests/cases/gating_bad/mutate.py --netlist build/fpc/synth/fpc.v --out build/fpc/synth/fpc.v"
command = "python3 scripts/check_gating.py build/fpc/synth/fpc.v --min-width 8"
says    = "ungated hold registers, at most 0 allowed"
needs   = ["build/fpc/synth/fpc.v"]

# Four-state: verdict valid register without reset
[[fault]]
name    = "xcheck_unreset_valid"
build   = "python3 tests/cases/xcheck_bad/mutate.py --netlist build/fpc/6_final.v --out build/fpc/6_final.v"
command = "scripts/run_xcheck.sh build/fpc/6_final.v"
says    = "vrd_valid=x"
needs   = ["build/fpc/6_final.v"]

# Clock measurement: high-resistance clock pin of one SRAM, so only the
# macro sink is late
[[fault]]
name    = "clock_resistive_macro_pin"
build   = "python3 tests/cases/clock_bad/mutate.py build/fpc/6_final_slow.spef build/fpc/6_final_fast.spef"
command = "openroad -python -no_splash -exit scripts/measure_clock.py --odb build/fpc/6_final.odb --spef 'build/fpc/6_final_{corner}.spef'"
says    = "MEASURE FAIL core_skew_slow_ns"
needs   = ["build/fpc/6_final.odb", "build/fpc/6_final_slow.spef", "build/fpc/6_final_fast.spef"]
release = true

# Scan shift: one stage of chain 6 with its scan enable tied low
[[fault]]
name    = "scan_enable_held_low"
build   = "env GOOD_ODB=build/fpc/6_final.odb BAD_ODB=build/fpc/6_final.odb openroad -no_init -no_splash -exit tests/cases/scan_bad/mutate.tcl"
command = "env SCAN_OUT=build/fpc/scan-final SCAN_THREADS=2 scripts/run_scan_shift.sh build/fpc/6_final.odb"
says    = "SCAN FAIL seed 1: chain 6:"
needs   = ["build/fpc/6_final.odb"]
release = true

# Abstract: obstruction, pin and TopMetal2 shapes over the notch
[[fault]]
name    = "abstract_over_notch"
build   = "python3 tests/cases/lef_bad/mutate.py build/fpc/views/fpc.lef build/fpc/views/fpc.lef"
command = "python3 scripts/check_lef.py --lef build/fpc/views/fpc.lef --netlist build/fpc/views/fpc.v"
says    = "reaches into the notch"
needs   = ["build/fpc/views/fpc.lef", "build/fpc/views/fpc.v"]
release = true

# Liberty view: one register-to-port arc 100 ps late
[[fault]]
name    = "late_output_arc"
build   = "tclsh tests/cases/liberty_bad/mutate.tcl build/fpc/views/fpc_slow_1p08V_125C.lib build/fpc/views/fpc_slow_1p08V_125C.lib 'vrd_data[51]' 0.1"
command = "make check-liberty"
says    = "by more than 25 ps on core_clk register to port"
needs   = ["build/fpc/views/fpc_slow_1p08V_125C.lib", "build/fpc/views/fpc_typ_1p20V_25C.lib", "build/fpc/views/fpc_fast_1p32V_m40C.lib", "build/fpc/6_final.v", "build/fpc/views/fpc_slow_1p08V_125C.spef", "build/fpc/views/fpc_typ_1p20V_25C.spef", "build/fpc/views/fpc_fast_1p32V_m40C.spef"]
release = true
