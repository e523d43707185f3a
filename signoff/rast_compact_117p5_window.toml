# The compact outline's 117.5 MHz power check in the fragment window:
# signoff/rast_compact_117p5.toml's workload at 8.51 ns, with the activity taken
# from the bench's workload_start_ns to its workload_end_ns FIGURE line. Run
# with -D clk_period=8.51 and its own --out.
include = ["signoff/rast_compact_window.toml"]

[power]
workload = "+test=workload +period_ns=8.51"
