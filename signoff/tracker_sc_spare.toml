# Release 1.3: the partition of the ECO-ready base (plan, Release 1.3),
# release 1.0's design at 941 ps with spare groups
include = "signoff/tracker_sc.limits.toml"
name = "tracker_sc-$variant"
design = "designs/tracker_sc.json"

[vars]
variant = "spare"

[files]
synth = "build/spare/tracker_sc/synth/tracker_sc.v"
def = "build/spare/tracker_sc/final/tracker_sc.def"
gds = "build/spare/tracker_sc/final/tracker_sc.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker_sc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_sc_shift.sdc"]

# Context SRAM, with our own model on the Liberty's pin names
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Port budgets, derived from the top's floorplan and timing in the
# constraints document. Times count from the mean clock arrival at the
# partition's registers.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.725]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mst_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dif_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In shift the tester drives and strobes every pin on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The partition has no clock gate and no synchronizer, so test_mode reaches
# nothing inside it. The port stays so that every partition pin of the top
# is wired alike.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or reset synchronizer for test_mode to hold"

# Scan is stitched in the layout flow, and its ports are tied off in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en holds them in functional mode"

# Faults of the design review, planted one at a time in a copy of the
# project: the bench must fail on each (review table, DR-6, DR-7).
[[fault]]
name = "start_not_superseded"
patch = "tests/faults/start_not_superseded.patch"
fails = "bench:run/test=context"

[[fault]]
name = "stale_word_after_reset"
patch = "tests/faults/stale_word_after_reset.patch"
fails = "bench:run/test=reset"
