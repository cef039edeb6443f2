# ============================================================================
# uoc_way.toml : sign-off configuration of the way partition
# ============================================================================

include = "signoff/uoc_way.limits.toml"
design  = "designs/uoc_way.json"

[files]
synth = "build/uoc_way/synth.v"
def   = "build/uoc_way/final.def"
gds   = "build/uoc_way/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/uoc_way_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uoc_way_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/uoc_way_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/uoc_way_bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain, transparent while the clock is low"

# ----------------------------------------------------------------------------
# Port budgets, for the worst position in the row
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*_in", "wr_*_in"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 0.670]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "sel_*_out"
modes     = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 0.670]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["rst", "fill_en", "bist_start", "test_mode"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 0.390]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["hit", "bist_done", "bist_fail"]
modes     = ["func", "shift", "capture", "bist"]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name      = ["clk", "scan_en"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# The catch-all entry takes the strongest driver of any port: sel_*_in,
# driven at the top by the west neighbour's sel_*_out buffer (LVT BUFx4 or
# larger) or by tie cells. Every other input is named above with the
# weaker RVT BUFx2.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
