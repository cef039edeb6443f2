# ============================================================================
# miyako_uoc.toml : sign-off configuration of the top level
# ============================================================================

# The supply bumps as IR sources are written by the power grid stage of the
# top's flow (flow/miyako_uoc/power.tcl) and committed; make check-bumps
# holds the committed copy equal to the one just built.
include = ["signoff/miyako_uoc.limits.toml", "signoff/miyako_uoc.bumps.toml"]
design  = "design.json"

[files]
synth = "build/miyako_uoc/synth.v"
def   = "build/miyako_uoc/final.def"
gds   = "build/miyako_uoc/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "uoc_way"
lef  = "build/uoc_way/views/uoc_way.lef"
gds  = "build/uoc_way/final.gds"
lib  = { slow = "build/uoc_way/views/uoc_way_SS.lib", typical = "build/uoc_way/views/uoc_way_TT.lib", fast = "build/uoc_way/views/uoc_way_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/miyako_uoc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/miyako_uoc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/miyako_uoc_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/miyako_uoc_bist.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.enable", "u_apb_regs.merge_off", "u_apb_regs.u_flush_request.req", "u_apb_regs.u_snap_request.req"]
reason = "APB enable and compaction-off levels and four-phase command requests into core_clk synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_scheduler.flush_ack", "u_core.u_counters.snap_ack", "u_core.u_scheduler.busy", "u_core.u_scheduler.bist_active"]
reason = "four-phase acknowledges and status levels into APB synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_counters.snap_hit", "u_core.u_counters.snap_miss", "u_core.u_counters.snap_fill", "u_core.u_counters.snap_merge"]
to     = ["u_apb_regs.hit_count", "u_apb_regs.miss_count", "u_apb_regs.fill_count", "u_apb_regs.merge_count"]
reason = "the APB side loads the copy only while its snap_req and its synchronized snap_ack are high; the copy has no reset and is taken only while snap_ack is low outside the core reset, and snap_ack falls only after snap_req has fallen, in reset too, so the copy holds from the rise of snap_ack until snap_req falls, under rst_n alone as well (assertion copy_held in uoc_counters)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run"]
reason = "BIST RUN level from the TAP into a core_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_way[*].u_way.bist_done", "g_way[*].u_way.bist_fail"]
reason = "BIST done and fail levels of each way into tck synchronizers; the TAP shows done a tck cycle after its rise and holds fail a tck cycle after its fall, so the two resolving a cycle apart never show a way done without its fail"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed, so that the tester drives the resets from the pins between patterns"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets into their own synchronizers, which align assertion and release to the clock"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP reset acts asynchronously as IEEE 1149.1 defines it; TMS is held high while it is released, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["scan_out*"]
modes  = ["func", "bist"]
reason = "scan outputs are strobed only while shifting, when clk also clocks the APB branch that the chain with the APB flops ends in"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable registers CTRL and CMD have fields in write data bits 0 and 1 only (MIYAKO-UOC interface, section 8.1); the other 30 bits have no field and are not read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain and between the core and APB clock branches"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The BIST_STATUS clear mend is patched into the routed top after its hold
# rounds (flow/miyako_uoc/eco_status.tcl), and the final layout is held to
# that start. The eight fail_late registers are the only new sinks of the
# tck tree.
[frozen]
start  = "build/miyako_uoc/12_hold_SS.def"
keep   = ["ports", "placement", "pin_order", "pins", "outline", "clock_tree"]
except = ["u_tap.fail_late*"]
reason = "the mend adds the TAP's eight fail_late registers on the clock leaves of done_late, and every other cell keeps its place"

# ----------------------------------------------------------------------------
# Port budgets in the modes that the specification leaves open
# ----------------------------------------------------------------------------

# The lookup, fill and micro-op ports keep their functional budgets while
# shifting.
[[timing.port]]
name      = ["lookup_valid", "lookup_addr*", "lookup_ready"]
modes     = ["shift"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "uop_*"
modes     = ["shift"]
output_ns = [0.0, 0.475]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# In test mode the APB pins are tester pins on core_clk, like the scan pins.
[[timing.port]]
name       = "apb_*"
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The scan pins keep their budget outside shift, where nothing strobes them.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "capture", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5
