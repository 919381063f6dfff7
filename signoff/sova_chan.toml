# =============================================================================
# sova_chan.toml  Channel partition sign-off configuration
# =============================================================================

include = "signoff/sova_chan.limits.toml"
design  = "designs/sova_chan.json"
patience = 3

[files]
synth = "build/sova_chan/synth.v"
def   = "build/sova_chan/final.def"
gds   = "build/sova_chan/final.gds"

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

# The top's interleave macros appear only in the bench, which runs the
# partition where it stands in the top.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem/fakeram_256x128.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"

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
