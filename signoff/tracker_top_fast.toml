# Release 1.2: the top of the 1.125 GHz speed grade (plan, Release 1.2),
# release 1.1's patched RTL and bench built afresh at 888 ps, on the grade's
# partition
include = "signoff/tracker_top.limits.toml"
name = "tracker_top-$variant"
design = "fast/tracker_top.json"
patience = 4

[vars]
variant = "fast"
sc_lef = "build/fast/tracker_sc/views/tracker_sc.lef"
sc_slow = "build/fast/tracker_sc/views/tracker_sc_slow.lib"
sc_typical = "build/fast/tracker_sc/views_typical/tracker_sc_typical.lib"
sc_fast = "build/fast/tracker_sc/views_fast/tracker_sc_fast.lib"

[files]
synth = "build/fast/tracker_top/synth/tracker_top.v"
def = "build/fast/tracker_top/final/tracker_top.def"
gds = "build/fast/tracker_top/final/tracker_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/tracker_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/tracker_top_shift.sdc"]

# Master-state SRAM and the partitions' context SRAM, with our own models
# on the Liberty's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["build/fast/eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/fast/eco/src/rtl/models/fakeram7_128x64.sv"]

# The grade's partition, hardened once, with the views of its own build.
# The views can be pointed elsewhere with -D, for example at a placed build.
[[macro]]
name = "tracker_sc"
lef = "$sc_lef"
gds = "build/fast/tracker_sc/final/tracker_sc.gds"
lib = { slow = "$sc_slow", typical = "$sc_typical", fast = "$sc_fast" }

# Ports that the specification leaves to us
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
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

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, and no register field lies above bit 27, so write data bits 31:28 are never stored"

# Scan is stitched in the layout flow, and its ports are tied off in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en holds them in functional mode"

# Resets
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "hclk_rst_n"]
modes = ["func"]
reason = "each reset clears its own two-flop synchronizer asynchronously and is released on that domain's clock"

# AHB handshake, hclk to dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_slave.req", "u_ahb_regs.u_slave.slave_ready"]
gated_by = ["u_clock_trunk.rst_top_n"]
reason = "four-phase request, and the slave's out-of-reset flag, each through a two-flop synchronizer on gclk_top"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_slave.req_addr", "u_ahb_regs.u_slave.req_write", "u_ahb_regs.u_slave.req_wdata"]
reason = "written only when the slave accepts a transfer, which it does only while no request is raised, and not reset, because the dsp side can still copy them for a few dsp cycles after an hclk reset drops the request. They hold from before the request rises until the next transfer and are read only when the synchronized request is high."

# AHB handshake, dsp to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_reg_file.ack", "u_ahb_regs.u_reg_file.ready_delay"]
gated_by = ["u_clock_trunk.u_hclk_reset_sync.rst_sync_n"]
reason = "four-phase acknowledge, and the register file's out-of-reset flag, each through a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_reg_file.ack_rdata"]
reason = "loaded at the edge where the acknowledge rises and not reset, because the slave can still take it before it sees a dsp reset. It holds until the next request is served and is taken only when the synchronized acknowledge is high."

# The grade's period (plan, Release 1.2)
[[goal]]
figure = "period_ns"
max = 0.8889

# Faults of the design review, planted one at a time in a copy of the
# grade's sources: the bench must fail on each (review table, DR-18, DR-19
# and DR-4's first plant, as for release 1.1).
[[fault]]
name = "gate_behind_lock_copy"
patch = "fast/faults/gate_behind_lock_copy.patch"
fails = "bench:run/test=lock"

[[fault]]
name = "lost_on_lock_fall"
patch = "fast/faults/lost_on_lock_fall.patch"
fails = "bench:run/test=lost"

[[fault]]
name = "dsp_ready_data_phase"
patch = "fast/faults/dsp_ready_data_phase.patch"
fails = "bench:run/test=resets"

# Held words of the AHB crossing cleared by their own domain's reset
[[fault]]
name = "read_data_reset"
patch = "fast/faults/read_data_reset.patch"
fails = "bench:run/test=crossing_resets"

[[fault]]
name = "request_words_reset"
patch = "fast/faults/request_words_reset.patch"
fails = "bench:run/test=crossing_resets"
