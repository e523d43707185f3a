# rast sign-off of the compact outline, power in the fragment window only: the
# same configuration as signoff/rast_compact.toml, with the power check's
# activity taken from the bench's workload_start_ns to its workload_end_ns
# FIGURE line (the window in which fragments flow). Run as
# `make power-window-compact`, with its own --out.
include = ["signoff/rast_compact.toml"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
