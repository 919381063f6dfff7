# =============================================================================
# sova_top.toml  Top level sign-off configuration
# =============================================================================

include = "signoff/sova_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/sova_top/synth.v"
def   = "build/sova_top/final.def"
gds   = "build/sova_top/final.gds"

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
name  = "sova_chan"
lef   = "build/sova_chan/abstract/sova_chan.lef"
gds   = "build/sova_chan/final.gds"
lib   = { slow = "build/sova_chan/abstract/sova_chan_ss.lib", fast = "build/sova_chan/abstract/sova_chan_ff.lib", typical = "build/sova_chan/abstract/sova_chan_tt.lib" }

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"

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
