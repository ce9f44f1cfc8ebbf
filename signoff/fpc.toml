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
from   = ["u_cdc.*"]
reason = "request and acknowledge levels of the configuration and verdict copies"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.transfer_*", "u_cdc.hold_*"]
reason = "held copy data, loaded only after the synchronized request"

# ----------------------------------------------------------------------------
# Scan, added during layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
