# =============================================================================
# sova_chan_reset_entry.toml  Channel partition sign-off of release 1.6 ECO
# =============================================================================

include = "signoff/sova_chan.limits.toml"
name    = "sova_chan"
design  = "build/eco/reset_entry/designs/sova_chan.json"
patience = 3

[files]
synth = "build/sova_chan_reset_entry/synth.v"
def   = "build/sova_chan_reset_entry/final.def"
gds   = "build/sova_chan_reset_entry/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sova_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sova_chan.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/mem/regfile_model.v", "rtl/mem/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/mem/regfile_model.v", "rtl/mem/fakeregfile_64x64.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_sched.run_to_rx", "u_xing.u_core.free_toggle", "u_xing.u_rst.rx_req", "u_xing.u_rst.rx_req_echo",
          "u_xing.u_rx.drop_gray", "u_xing.u_rx.full_toggle", "u_xing.u_rx.run_echo", "u_xing.u_rx.rx_beat"]
reason = "toggles, Gray counts and handshake levels, each into its own two-stage synchronizer; at a reset the rx side clears its toggles and drop count only while the core side waits, and the core side waits until its synchronized copies read 0, so the order in which they arrive does not matter"

[[crossing]]
scheme = "reset"
from   = ["core_rst"]
to     = ["u_xing.u_rst.u_core_rst_sync.meta", "u_xing.u_rst.u_core_rst_sync.stable"]
reason = "the core reset clears the rx side's synchronizer of it at once and is released through it; the rx side takes that synchronizer's output, with the core request's, through one register, u_xing.u_rst.core_seen_n, so its other registers and the ring's write port see a core reset begin and end at the same rx_clk edge"

[[crossing]]
scheme = "reset"
from   = ["u_xing.u_rst.core_req", "u_xing.u_rst.rx_ack"]
reason = "the reset handshake clears the other side's reset synchronizer at once and is released through it; on the rx side that synchronizer's output reaches only u_xing.u_rst.core_seen_n and the asynchronous clear of smp_ready"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_xing.u_rst.u_rx_rst_sync.meta", "u_xing.u_rst.u_rx_rst_sync.stable"]
reason = "the rx reset port clears its synchronizer at once and is released through it; the rx half takes the synchronizer's output through one register, u_xing.u_rst.own_rst_n, so every register of the rx half and the ring's write enables see an rx reset begin and end at the same rx_clk edge, and a unit is marked full only with all of its words written"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
to     = ["u_xing.u_rst.ready"]
reason = "rx_rst_n clears smp_ready at once; the rx half takes words on u_xing.u_rst.take_q, which has no asynchronous clear, so the words on the lines until own_rst_n or core_seen_n takes the reset are still taken; at the release the synchronized rx reset still holds rx_hold high, so the flop loads its reset value and cannot change on that edge"

[[crossing]]
scheme = "qualified"
from   = ["u_xing.u_rx.tag_block", "u_xing.u_rx.tag_slot", "u_xing.u_rx.tag_first"]
reason = "unit tags are written before the unit's full toggle and held until its free toggle returns; the core side loads them only when the synchronized full toggle shows the unit"

# =============================================================================
# Port budgets, derived from the top's
# =============================================================================

[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 1.45]
output_ns = [0.0, 1.45]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["core_rst", "ctl_*", "det_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["core_rst", "ctl_*", "det_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# =============================================================================
# Benches
# =============================================================================
# The list holds at most twelve runs, so the v1.0 drops run stands beside
# it for coverage and mutants, where the R24 run took its place.

[[extra_bench]]
top      = "chan_tb"
files    = ["build/eco/reset_entry/tb/chan_tb.sv"]
inc      = ["build/eco/reset_entry/tb"]
plusargs = ["+case=long +drops +part=1 +ready_pct=70 +seed=6"]

# =============================================================================
# Coverage exclusions
# =============================================================================

[[coverage.exclude]]
module = "sova_sched"
text   = ["default: begin"]
reason = "the state register only ever takes its six named codes, because reset and every transition load one of them"

[[coverage.exclude]]
module = "sova_xing_rx"
text   = ["end else if (resync) begin"]
reason = "a counted resync restarts the count at a unit's first word, so the begin_unit arm above always takes it, and an uncounted one comes with stop"

# =============================================================================
# ECO
# =============================================================================
# The ECO starts from the routed 1.3 partition and puts one register behind
# each reset synchronizer of the crossing's rx side. Only new gates are
# placed, and only the nets that the patch touched are routed again.

[frozen]
start  = "build/sova_chan_restart/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_096299_", "_096306_", "u_xing.u_rst.own_rst_n$_DFF_P_", "u_xing.u_rst.core_seen_n$_DFF_P_", "u_xing.u_rst.take_q$_DFF_P_",
          "u_xing.u_rst.rx_ack$_SDFF_PP0_", "u_xing.u_rst.rx_ack$_DFF_P_", "u_outarb.skid_valid$_DFFE_PP_", "u_outarb.skid_valid$_SDFFE_PP0P_"]
reason = "release 1.6 is a functional ECO of the routed 1.3 partition in the crossing's reset handshake; the two gates listed are those that the patch leaves without a load, which the ECO stage removes, the three registers named _DFF_P_ in u_xing.u_rst beside rx_ack are the new ones behind the rx reset's and the core reset's synchronizers and the copy of smp_ready, which join the rx_clk leaf nets, and rx_ack and skid_valid keep their place and their cells under the names that the new synthesis gives them"

# The change itself: 6 gates in, 2 out, no cell moved or resized. The
# figures compare names, so the two registers that keep their cells and
# places under new names count once as added and once as removed.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The run stop phases of the bench reach three completed units waiting
# behind the unit being read, and the R24 run is entry 5 of the list.
[[goal]]
figure = "bench_max_stop_units_waiting"
min = 3
