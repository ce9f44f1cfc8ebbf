# ----------------------------------------------------------------------------
# fpc.toml  Sign-off configuration of the fpc block
# ----------------------------------------------------------------------------

include  = "signoff/fpc.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/fpc/synth/fpc_synth.v"
odb   = "build/fpc/final/fpc_final.odb"
gds   = "build/fpc/final/fpc_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/fpc/fpc.sdc"]
vars = { FPC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/fpc/fpc.sdc"]
vars = { FPC_MODE = "shift" }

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
