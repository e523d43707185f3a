# rast sign-off at 117.5 MHz: the same configuration as signoff/rast.toml, run
# with -D clk_period=8.51, whose power check runs the bench's workload at that
# period (the bench takes its clk period from +period_ns). The 117.5 MHz row
# of the targets takes its power and IR drop from it, each in its own --out.
include = ["signoff/rast.toml"]

[power]
workload = "+test=workload +period_ns=8.51"
