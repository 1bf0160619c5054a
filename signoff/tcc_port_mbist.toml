include = ["signoff/tcc_port.limits.toml", "signoff/tcc_port.common.toml"]

# The last run of the test, started from an idle pipeline, drives all twelve
# macros at once.
[power]
workload = "test=mbist"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
