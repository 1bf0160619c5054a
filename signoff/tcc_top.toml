include = ["signoff/tcc_top.limits.toml", "signoff/tcc_top.common.toml"]

# partition run for power and levels
[vars]
port_run = "build/signoff/tcc_port"

# The workload run fills the log within its first 2.3 us and then reads it
# back over AHB for about 80 us; power is taken over the traffic alone.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
