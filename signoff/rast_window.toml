# rast sign-off, power in the fragment window only: the same configuration as
# signoff/rast.toml, with the power check's activity taken from the bench's
# workload_start_ns to its workload_end_ns FIGURE line (the window in which
# fragments flow). Run as `make power-window`, with its own --out.
include = ["signoff/rast.toml"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
