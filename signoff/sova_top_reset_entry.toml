# =============================================================================
# sova_top_reset_entry.toml  Top level sign-off of release 1.6 ECO
# =============================================================================

include = "signoff/sova_top.limits.toml"
name    = "sova_top"
design  = "build/eco/reset_entry/design.json"
patience = 3

# The top is patched in the register port. Its GDS takes the 1.6 partition.
[files]
synth = "build/sova_top_reset_entry/synth.v"
def   = "build/sova_top_reset_entry/final.def"
gds   = "build/sova_top_reset_entry/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sova_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sova_top.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/mem/regfile_model.v", "rtl/mem/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/mem/regfile_model.v", "rtl/mem/fakeregfile_64x64.v"]

[[macro]]
name   = "sova_chan"
lef    = "build/sova_chan_reset_entry/abstract/sova_chan.lef"
gds    = "build/sova_chan_reset_entry/final.gds"
lib    = { slow = "build/sova_chan_reset_entry/abstract/sova_chan_ss.lib", fast = "build/sova_chan_reset_entry/abstract/sova_chan_ff.lib", typical = "build/sova_chan_reset_entry/abstract/sova_chan_tt.lib" }
report = "build/signoff/sova_chan_reset_entry/report.json"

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
from   = ["u_reg_port.req_level", "u_regfile.ack"]
reason = "request and acknowledge levels of the register port handshake, each into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reg_core_sync.meta", "u_reg_core_sync.stable", "u_rst_tree.u_sync.meta", "u_rst_tree.u_sync.stable"]
reason = "the core reset port clears the core reset synchronizer and, for the register port, a synchronizer of its own on reg_clk at once, and each releases it on an edge of its own clock; the register port takes that synchronizer's output through one register, u_reg_port.core_rst, so its other registers see a core reset begin and end at the same reg_clk edge"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_rst_sync.meta", "u_reg_rst_sync.stable"]
reason = "the register reset port clears its synchronizer at once and is released through it; the register port takes the synchronizer's output through one register, u_reg_port.rst, so every register of its handshake sees a register reset begin and end at the same reg_clk edge and an access is taken whole or not at all, while cfg_ack and cfg_rdata fall at once through a gate on the synchronizer's output"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_rst_tree.stage1"]
reason = "the synchronized core reset asserts at once with the port and releases on a core_clk edge; the first tree stage samples it, and two more stages lie before any register that the reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_we"]
reason = "address, data and write enable are held while req_level is high, and the register file uses them only once the synchronized request shows it"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.rdata"]
to     = ["u_reg_port.rdata_q"]
reason = "read data is held from the core side's acknowledge until the request falls, and the register port loads it only once the synchronized acknowledge shows it"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n*"]
to     = ["u_chan*.rx_rst_n"]
reason = "the rx reset ports pass straight to the partitions, which release them through their own synchronizers"

[[crossing]]
scheme = "other"
from   = ["u_rst_tree.rst_chan"]
to     = ["u_chan*.core_rst"]
reason = "the core reset enters each partition on core_clk; only the partition's rx side takes it across, through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_rst_tree.u_sync.stable"]
to     = ["smp*_ready"]
reason = "the top holds smp_ready low while the core is in reset; the front end samples it on its rx clock, and a late change only delays the sample stream by a cycle"

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================
# Scan ports move data only in shift mode; in functional mode they get the
# partition's own scan budget of 30% of the core period.

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# =============================================================================
# Benches
# =============================================================================
# The 300 us bm_ready stall takes about 30 s alone, so it stands beside the
# main list, which must stay under 40 s together. It counts in the coverage
# and mutant checks, not in the bench check.

[[extra_bench]]
top      = "sova_tb"
files    = ["tb/sova_tb.sv"]
inc      = ["tb"]
plusargs = ["+case=long +stall_long +blocks=200 +rx_step_khz=100"]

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
# The ECO starts from the routed 1.5 top and adds a register in front of
# the register port's view of the register reset. Only new gates are
# placed, and only the nets that the patch touched are routed again.

[frozen]
start  = "build/sova_top_reset_edge/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_reg_port.rst$_DFF_P_", "rebuffer5936", "load_slew15088"]
reason = "release 1.6 is a functional ECO of the routed 1.5 top in the register port; the register listed is the new one in front of the port's view of the register reset, which joins the leaf net of the reg_clk synchronizers, and the two buffers are those of the old reset net whose loads the new register takes over, which the ECO stage removes"

# The change itself: 6 gates in (the register, an inverter and four
# buffers of its net), 2 out, no cell moved or resized
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
