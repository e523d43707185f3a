# rast sign-off: the part that both outlines share (the released outline,
# signoff/rast.toml, and the compact outline, signoff/rast_compact.toml)
include = ["signoff/rast.limits.toml"]
design = "design.json"

# clk's period in ns, handed to the functional constraints: 7.50 for release
# 1.2. "-D clk_period=8.51" times the same layout at 117.5 MHz.
[vars]
clk_period = "7.50"

[[mode]]
name = "func"
sdc = ["constraints/rast_func.sdc"]
vars = { CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/rast_shift.sdc"]

# Ports that the specification gives no budget: the clocks, the resets and the test
# ports in both modes, and the functional ports while shifting. The constraints give
# each of them at least this much outside the block.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan ports in test mode: the tester keeps 40% of the 40 ns test period, on
# each clock whose registers a port reaches (scan_en: both).
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# register crossing between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle"]
reason = "APB request toggle, taken into clk by u_ctrl.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.answer_toggle"]
reason = "core answer toggle, taken into pclk by u_apb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "request words held from the toggle flip until the answer, read once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.answer_data", "u_ctrl.answer_error"]
reason = "answer words held until the next request, read once the synchronized toggle changes"

# resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode hands the raw resets to every flop in the test mode, shift and capture, and the tester holds them inactive"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "asserted asynchronously and released through a two-stage synchronizer in its own domain, and sampled through a two-stage synchronizer in the other"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains after global placement"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "vtx_data[138]", "vtx_data[139]", "vtx_data[140]", "vtx_data[141]", "vtx_data[142]", "vtx_data[143]"]
reason = "the specification ignores APB address bits 1:0 (word accesses) and vertex beat bits 143:138"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB side registers its answer from the setup phase (psel with penable low) and holds it through the access phase, so penable carries nothing it needs"

# slips in the plane arithmetic, each caught by the bench
[[fault]]
patch = "tests/faults/q_floor.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/low_bits_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/difference_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/t_clamped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_wrong_term.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fog_shift_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lower_clamp_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/upper_clamp_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wide_rounding_dropped.patch"
fails = "bench"

# a coefficient buffer freed before its last reader: the first is caught by the
# assertion on a write into a buffer in use, the second, with the count cut short
# as well, only by the fragments of the mesh case's refilled buffers
[[fault]]
patch = "tests/faults/buffer_freed_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/buffer_count_short.patch"
fails = "bench"

# A slip in the reference model, caught by its own checks: since the mesh case
# holds the turnover bins, the model stops on its bound on P before the mesh
# coverage check is reached.
[[fault]]
name = "model_negative_shift"
patch = "tests/faults/model_negative_shift.patch"
command = "python3 model/check_model.py"
says = "assert abs(P) < 8 * Q + 254"

# A stray borrow in one restoring step of the reciprocal makes about 400 of the
# 2^23 quotients one too small. The exhaustive reciprocal test finds them all,
# where a random sample of the divisors would likely miss every one.
[[fault]]
name = "recip_step_borrow"
patch = "tests/faults/recip_step_borrow.patch"
command = "make recip-test"
says = "recip: FAIL"
