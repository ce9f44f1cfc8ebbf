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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
scheme = "qualified"
from   = ["u_cdc.transfer_*", "u_cdc.hold_*"]
reason = "held copy data, loaded only after the synchronized request"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "constant_output"
names  = ["vrd_data[15]"]
reason = "verdict bit 15 is reserved and always 0"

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
