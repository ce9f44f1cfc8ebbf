# ----------------------------------------------------------------------------
# fpc_test_power.toml  Power of the memory test at the typical corner
# ----------------------------------------------------------------------------
# The sign-off configuration with the power workload moved to the fault-free
# memory test run, over the window of its first passing test. Only the power
# group is run from it (make test-power); fpc.toml stays the sign-off.

include = "signoff/fpc.toml"

[power]
workload = "test=mbist,seed=11"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_done_ns"
