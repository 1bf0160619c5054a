include = ["signoff/tcc_port.limits.toml", "signoff/tcc_port.common.toml"]

[power]
workload = "test=workload"
