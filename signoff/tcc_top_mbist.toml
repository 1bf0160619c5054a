include = ["signoff/tcc_top.limits.toml", "signoff/tcc_top.common.toml"]

# Each partition counts with the power of its own MBIST sign-off, a whole
# run of signoff/tcc_port_mbist.toml, which must come first.
[vars]
port_run = "build/signoff/tcc_port_mbist"

# One start pulse runs March C- on all fifty macros at once. The log macros
# take twice as long as the partitions' register files, so the window, from
# the start to the TAP scan that reads DONE, is set by the log.
[power]
workload = "test=mbist"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
