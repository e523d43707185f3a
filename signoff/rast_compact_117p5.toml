# rast sign-off of the compact outline at 117.5 MHz: the same configuration as
# signoff/rast_compact.toml, run with -D clk_period=8.51, whose power check runs
# the bench's workload at that period (the bench takes its clk period from
# +period_ns). The compact outline's 117.5 MHz row takes its power and IR drop
# from it, each in its own --out.
include = ["signoff/rast_compact.toml"]

[power]
workload = "+test=workload +period_ns=8.51"
