# Subcarrier partition of the upstream tracker, placed eight times at the top.
# Its port budgets follow from the top's and are set in signoff/tracker_sc.toml.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_128x64 = 1.2

[[timing.clock]]
name = "gclk_sc"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the partition's routed cells and SRAM at 58%,
# about 75.8 x 69.4 um, with room for two more rows.
[[goal]]
figure = "die_area_um2"
max = 5300
