# Caliban-SOVA top level, 1.15 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                   # twice the top-logic estimate of 35,000

[limits]
ir_drop_pct = 1.5               # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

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
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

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

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["smp*"]                 # rx_clk is forwarded with the samples
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bm_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_detect_gsps"    # lowest partition's sustained detection rate, Gsample/s
min = 2.0

# The grade keeps the released outline, 650.4 x 260 um, so the chip's
# floorplan stays as it is
[[goal]]
figure = "die_area_um2"
max = 169200
