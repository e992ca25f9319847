# ==============================================================================
# balloch_mls.toml
# Sign-off configuration of the Balloch-MLS block
# ==============================================================================

include = "signoff/balloch_mls.limits.toml"
design  = "design.json"

# About 140,000 cells after routing, well above the tools' default sizes
patience = 3

# The layout under judgement; an earlier stage's database can stand in for
# the logic checks while working (-D layout=4_stitch).
[vars]
layout = "6_final"

[files]
synth = "build/balloch_mls/1_synth.v"
odb   = "build/balloch_mls/$layout.odb"
gds   = "build/balloch_mls/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's behavioural model ORs each write into the old word.
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Test logic added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in placement order after global placement"

# ------------------------------------------------------------------------------
# Tester budget and the ports that the specification's budgets leave out
# ------------------------------------------------------------------------------

# The tester takes 40% of the period of the clock that times a port, each
# way: 4.0 ns of the 10 ns shift cycle for every port, and 0.4 ns of clk for
# the scan ports in the other modes.
[[timing.port]]
name      = "tap_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, raw resets and test controls carry only the port driver.
[[timing.port]]
name      = "*"
modes     = ["func", "capture", "mbist"]
driver    = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

# The peak window of the workload run has both links detecting while all four
# chains replay. Each SRAM is taken at 3 mW there; its typical-only Liberty
# view gives the rest, so the added power is an estimate.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.fakeram_256x64 = 0.2

# Bumps on a 50 um pitch, VDD and VSS in a checkerboard, the first row and
# column 10 um inside the die. Each bump is a 16 um pad over the M9 mesh,
# where VDD and VSS straps of 1.8 um alternate every 3.125 um; it meets the
# two straps of its own net that lie wholly under it at five points each,
# 4 um apart, from 8 um below the bump's centre to 8 um above. The floorplan
# check holds every point to an M9 strap of its net. Run r09 fed one strap a
# bump and read 3.30% (VDD) and 3.47% (VSS) with 1.6 um pairs every 25 um,
# and 15.3% with one point at each bump's centre (runs/r09_routed.rst).
# Written by scripts/bump_sources.py from the bump array and the M9 mesh.
sources.VDD = [
  ["M9", 8.4375, 2.0], ["M9", 8.4375, 6.0], ["M9", 8.4375, 10.0], ["M9", 8.4375, 14.0], ["M9", 8.4375, 18.0],
  ["M9", 14.6875, 2.0], ["M9", 14.6875, 6.0], ["M9", 14.6875, 10.0], ["M9", 14.6875, 14.0], ["M9", 14.6875, 18.0],
  ["M9", 108.4375, 2.0], ["M9", 108.4375, 6.0], ["M9", 108.4375, 10.0], ["M9", 108.4375, 14.0], ["M9", 108.4375, 18.0],
  ["M9", 114.6875, 2.0], ["M9", 114.6875, 6.0], ["M9", 114.6875, 10.0], ["M9", 114.6875, 14.0], ["M9", 114.6875, 18.0],
  ["M9", 208.4375, 2.0], ["M9", 208.4375, 6.0], ["M9", 208.4375, 10.0], ["M9", 208.4375, 14.0], ["M9", 208.4375, 18.0],
  ["M9", 214.6875, 2.0], ["M9", 214.6875, 6.0], ["M9", 214.6875, 10.0], ["M9", 214.6875, 14.0], ["M9", 214.6875, 18.0],
  ["M9", 308.4375, 2.0], ["M9", 308.4375, 6.0], ["M9", 308.4375, 10.0], ["M9", 308.4375, 14.0], ["M9", 308.4375, 18.0],
  ["M9", 314.6875, 2.0], ["M9", 314.6875, 6.0], ["M9", 314.6875, 10.0], ["M9", 314.6875, 14.0], ["M9", 314.6875, 18.0],
  ["M9", 408.4375, 2.0], ["M9", 408.4375, 6.0], ["M9", 408.4375, 10.0], ["M9", 408.4375, 14.0], ["M9", 408.4375, 18.0],
  ["M9", 414.6875, 2.0], ["M9", 414.6875, 6.0], ["M9", 414.6875, 10.0], ["M9", 414.6875, 14.0], ["M9", 414.6875, 18.0],
  ["M9", 58.4375, 52.0], ["M9", 58.4375, 56.0], ["M9", 58.4375, 60.0], ["M9", 58.4375, 64.0], ["M9", 58.4375, 68.0],
  ["M9", 64.6875, 52.0], ["M9", 64.6875, 56.0], ["M9", 64.6875, 60.0], ["M9", 64.6875, 64.0], ["M9", 64.6875, 68.0],
  ["M9", 158.4375, 52.0], ["M9", 158.4375, 56.0], ["M9", 158.4375, 60.0], ["M9", 158.4375, 64.0], ["M9", 158.4375, 68.0],
  ["M9", 164.6875, 52.0], ["M9", 164.6875, 56.0], ["M9", 164.6875, 60.0], ["M9", 164.6875, 64.0], ["M9", 164.6875, 68.0],
  ["M9", 258.4375, 52.0], ["M9", 258.4375, 56.0], ["M9", 258.4375, 60.0], ["M9", 258.4375, 64.0], ["M9", 258.4375, 68.0],
  ["M9", 264.6875, 52.0], ["M9", 264.6875, 56.0], ["M9", 264.6875, 60.0], ["M9", 264.6875, 64.0], ["M9", 264.6875, 68.0],
  ["M9", 358.4375, 52.0], ["M9", 358.4375, 56.0], ["M9", 358.4375, 60.0], ["M9", 358.4375, 64.0], ["M9", 358.4375, 68.0],
  ["M9", 364.6875, 52.0], ["M9", 364.6875, 56.0], ["M9", 364.6875, 60.0], ["M9", 364.6875, 64.0], ["M9", 364.6875, 68.0],
  ["M9", 458.4375, 52.0], ["M9", 458.4375, 56.0], ["M9", 458.4375, 60.0], ["M9", 458.4375, 64.0], ["M9", 458.4375, 68.0],
  ["M9", 464.6875, 52.0], ["M9", 464.6875, 56.0], ["M9", 464.6875, 60.0], ["M9", 464.6875, 64.0], ["M9", 464.6875, 68.0]]
sources.VSS = [
  ["M9", 55.3125, 2.0], ["M9", 55.3125, 6.0], ["M9", 55.3125, 10.0], ["M9", 55.3125, 14.0], ["M9", 55.3125, 18.0],
  ["M9", 61.5625, 2.0], ["M9", 61.5625, 6.0], ["M9", 61.5625, 10.0], ["M9", 61.5625, 14.0], ["M9", 61.5625, 18.0],
  ["M9", 155.3125, 2.0], ["M9", 155.3125, 6.0], ["M9", 155.3125, 10.0], ["M9", 155.3125, 14.0], ["M9", 155.3125, 18.0],
  ["M9", 161.5625, 2.0], ["M9", 161.5625, 6.0], ["M9", 161.5625, 10.0], ["M9", 161.5625, 14.0], ["M9", 161.5625, 18.0],
  ["M9", 255.3125, 2.0], ["M9", 255.3125, 6.0], ["M9", 255.3125, 10.0], ["M9", 255.3125, 14.0], ["M9", 255.3125, 18.0],
  ["M9", 261.5625, 2.0], ["M9", 261.5625, 6.0], ["M9", 261.5625, 10.0], ["M9", 261.5625, 14.0], ["M9", 261.5625, 18.0],
  ["M9", 355.3125, 2.0], ["M9", 355.3125, 6.0], ["M9", 355.3125, 10.0], ["M9", 355.3125, 14.0], ["M9", 355.3125, 18.0],
  ["M9", 361.5625, 2.0], ["M9", 361.5625, 6.0], ["M9", 361.5625, 10.0], ["M9", 361.5625, 14.0], ["M9", 361.5625, 18.0],
  ["M9", 455.3125, 2.0], ["M9", 455.3125, 6.0], ["M9", 455.3125, 10.0], ["M9", 455.3125, 14.0], ["M9", 455.3125, 18.0],
  ["M9", 461.5625, 2.0], ["M9", 461.5625, 6.0], ["M9", 461.5625, 10.0], ["M9", 461.5625, 14.0], ["M9", 461.5625, 18.0],
  ["M9", 5.3125, 52.0], ["M9", 5.3125, 56.0], ["M9", 5.3125, 60.0], ["M9", 5.3125, 64.0], ["M9", 5.3125, 68.0],
  ["M9", 11.5625, 52.0], ["M9", 11.5625, 56.0], ["M9", 11.5625, 60.0], ["M9", 11.5625, 64.0], ["M9", 11.5625, 68.0],
  ["M9", 105.3125, 52.0], ["M9", 105.3125, 56.0], ["M9", 105.3125, 60.0], ["M9", 105.3125, 64.0], ["M9", 105.3125, 68.0],
  ["M9", 111.5625, 52.0], ["M9", 111.5625, 56.0], ["M9", 111.5625, 60.0], ["M9", 111.5625, 64.0], ["M9", 111.5625, 68.0],
  ["M9", 205.3125, 52.0], ["M9", 205.3125, 56.0], ["M9", 205.3125, 60.0], ["M9", 205.3125, 64.0], ["M9", 205.3125, 68.0],
  ["M9", 211.5625, 52.0], ["M9", 211.5625, 56.0], ["M9", 211.5625, 60.0], ["M9", 211.5625, 64.0], ["M9", 211.5625, 68.0],
  ["M9", 305.3125, 52.0], ["M9", 305.3125, 56.0], ["M9", 305.3125, 60.0], ["M9", 305.3125, 64.0], ["M9", 305.3125, 68.0],
  ["M9", 311.5625, 52.0], ["M9", 311.5625, 56.0], ["M9", 311.5625, 60.0], ["M9", 311.5625, 64.0], ["M9", 311.5625, 68.0],
  ["M9", 405.3125, 52.0], ["M9", 405.3125, 56.0], ["M9", 405.3125, 60.0], ["M9", 405.3125, 64.0], ["M9", 405.3125, 68.0],
  ["M9", 411.5625, 52.0], ["M9", 411.5625, 56.0], ["M9", 411.5625, 60.0], ["M9", 411.5625, 64.0], ["M9", 411.5625, 68.0]]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock to another"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rdata[25]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]", "s_axi_rresp[0]"]
reason = "no register of the map has these read bits, and the read response is OKAY or SLVERR only"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "accesses are whole words, and no writable register field reaches bit 24"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.stage1"]
reason = "core reset synchronizer, two plain flops that sample rst_n as data, so assertion and release both take two edges of a running clk"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_reset_axi.stage1"]
reason = "AXI reset synchronizer, two plain flops that sample aresetn as data, so assertion and release both take two edges of a running aclk"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_reset_tap_core.stage1"]
reason = "TAP reset into clk, so that a TAP reset also drops the MBIST select"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.ir", "u_tap.mbist_request", "u_tap.mbist_select", "u_tap.mbist_start", "u_tap.start_seen", "u_tap.state", "u_tap.tap_tdo"]
reason = "the TAP clears asynchronously from trst_n as IEEE 1149.1 requires, and tap_tms is held at 1 while trst_n rises, so every cleared flop's next value equals its clear value and the release is safe at any tck edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_select", "u_tap.mbist_request"]
reason = "MBIST select and request are levels from the TAP, synchronized into clk by two flops; request is start and select formed in tck and is never set while select is clear, so each Update-DR moves the engines' launch condition, request and select together, in one direction only, whichever bit arrives first"

[[crossing]]
scheme = "synchroniser"
from   = ["done_all"]
to     = ["u_tap.u_done_sync.stage1"]
reason = "the AND of both engines' done, registered in clk, is a level that stays set until the next start and is synchronized into tck by two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_band5.u_mbist.done", "u_band6.u_mbist.done", "u_band5.u_mbist.fail", "u_band6.u_mbist.fail",
          "u_band5.u_mbist.g_macro[*].g_slice[*].slice", "u_band6.u_mbist.g_macro[*].g_slice[*].slice"]
to     = ["u_tap.dr"]
reason = "pass bits and signatures are held once done is set, and the data register captures them only while the synchronized done is seen"

# ------------------------------------------------------------------------------
# Unit benches, for coverage of what the top bench does not reach
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "mls_tracker_tb"
files    = ["model/mls_model_tracker.sv", "tb/unit/mls_tracker_tb.sv"]
plusargs = ["+seed=1", "+seed=77"]

[[extra_bench]]
top      = "mls_cordic_vec_tb"
files    = ["model/mls_model_cordic.sv", "tb/unit/mls_cordic_vec_tb.sv"]
plusargs = ["+seed=1", "+seed=77"]

[[extra_bench]]
top      = "mls_ddc_tb"
files    = ["model/mls_model_detect.sv", "tb/unit/mls_ddc_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top      = "mls_tap_tb"
files    = ["tb/mls_tb_tap.sv", "tb/unit/mls_tap_tb.sv"]

[[extra_bench]]
top      = "mls_axi_slave_tb"
files    = ["tb/unit/mls_axi_slave_tb.sv"]

[[extra_bench]]
top      = "mls_reset_sync_tb"
files    = ["tb/unit/mls_reset_sync_tb.sv"]

[[extra_bench]]
top      = "mls_mbist_cross_tb"
files    = ["tb/mls_tb_tap.sv", "tb/unit/mls_mbist_cross_tb.sv"]
plusargs = ["+order=select_first", "+order=select_last", "+order=together"]

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

# The text matches both conditionals of the line, so the covered zero test
# goes out with the sign test.
[[coverage.exclude]]
module = "mls_tracker_divider"
text   = ["negative ? signed'(-drift_magnitude)"]
reason = "P01 is never negative in mls_tracker: reset and reinit clear it, a measurement scales it by 1 - K0 with K0 in [0, 1], and a prediction adds P11, which is clamped at 0, so the drift gain is never negated"
