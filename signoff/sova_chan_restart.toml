# =============================================================================
# sova_chan_restart.toml  Channel partition sign-off of release 1.3 ECO
# =============================================================================

include = "signoff/sova_chan.limits.toml"
name    = "sova_chan"
design  = "build/eco/restart/designs/sova_chan.json"
patience = 3

[files]
synth = "build/sova_chan_restart/synth.v"
def   = "build/sova_chan_restart/final.def"
gds   = "build/sova_chan_restart/final.gds"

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
reason = "the core reset clears the rx side's synchronizer of it asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from   = ["u_xing.u_rst.core_req", "u_xing.u_rst.rx_ack"]
reason = "the reset handshake clears the other side's reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_xing.u_rst.u_rx_rst_sync.meta", "u_xing.u_rst.u_rx_rst_sync.stable"]
reason = "the rx reset port is released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
to     = ["u_xing.u_rst.ready"]
reason = "rx_rst_n clears smp_ready at once; at its release the synchronized rx reset still holds rx_hold high, so the flop loads its reset value and cannot change on that edge"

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
files    = ["build/eco/restart/tb/chan_tb.sv"]
inc      = ["build/eco/restart/tb"]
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
# The ECO starts from the routed 1.2 partition and patches the crossing's
# reset handshake. Only new gates are placed, and only the nets that the
# patch touched are routed again.

[frozen]
start  = "build/sova_chan_bus_windows/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_112362_", "_096302_", "_076741_", "_096355_", "_076415_"]
reason = "release 1.3 is a functional ECO of the routed 1.2 partition in the crossing's reset handshake; the five gates listed are those whose function the patch replaces or leaves without a load, and the ECO stage removes them"

# The change itself: 12 gates in, 5 out, no cell moved or resized
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 5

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
