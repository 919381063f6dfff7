# Caliban-SOVA channel partition, 1.15 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 126000                  # twice the partition estimate of 63,000 at four engines

[limits]
ir_drop_pct = 1.0               # the partition's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869                 # 1.15 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.095]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.095]

# The grade keeps the released outline, 152.07 x 146.34 um, so the
# chip's floorplan stays as it is
[[goal]]
figure = "die_area_um2"
max = 22300
