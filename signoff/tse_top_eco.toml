# ============================================================================
#  tse_top_eco.toml   Sign-off configuration of the top after the halt ECO
# ============================================================================
# The same limits and settings as the top of release 1.2, with the patched
# design, the ECO's layout, its frozen start and its own goals.
include = "signoff/tse_top.limits.toml"
design  = "designs/tse_top_eco.json"

# The five test clocks come from one tester period with fixed phases
related_clocks = [["test_clk0", "test_clk1", "test_clk2", "test_clk3", "test_clk4"]]

[files]
synth = "build/tse_top_eco/synth.v"
def   = "build/tse_top_eco/final.def"
gds   = "build/tse_top_eco/final.gds"

# ----------------------------------------------------------------------------
#  Frozen start and the ECO's goals
# ----------------------------------------------------------------------------
# Release 1.2's routed top. The halt adds two gates beside the score stage's
# select gates, in the fill's place, and moves no start cell.
[frozen]
start  = "build/tse_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on release 1.2's routed top: ports, pins, outline, the placement of every start cell and the clock trees stay as released"

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

# Six nets change their pins by the plan, and the router may move a
# neighbour of the new pins or two.
[[goal]]
figure = "nets_rerouted"
max = 8

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tse_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tse_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tse_top.capture.sdc"]

# ----------------------------------------------------------------------------
#  Partition
# ----------------------------------------------------------------------------
[[macro]]
name = "tse_part"
lef  = "build/tse_part/tse_part.lef"
gds  = "build/tse_part/final.gds"
lib  = { slow = "build/tse_part/tse_part_slow.lib", typical = "build/tse_part/tse_part_typical.lib", fast = "build/tse_part/tse_part_fast.lib" }

# ----------------------------------------------------------------------------
#  SRAM macros
# ----------------------------------------------------------------------------
# Run-time Liberty copies without power groups; the power figures come from
# power.macro_mw. The partition's three types are listed too, since they
# stand inside it.
[[macro]]
name  = "fakeram_256x64"
lib   = "build/macros/fakeram_256x64_typical.lib"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128_typical.lib"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_32x46"
lib   = "build/macros/fakeram_32x46_typical.lib"
model = ["rtl/macro_models/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_64x28"
lib   = "build/macros/fakeram7_64x28_typical.lib"
model = ["rtl/macro_models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_256x32"
lib   = "build/macros/fakeram7_256x32_typical.lib"
model = ["rtl/macro_models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own domain by tse_reset_sync"

[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_n", "ring_rst_n"]
reason = "in test mode the synchronizers are bypassed and the tester drives both resets as inputs on test_clk0"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_top_ctrl.u_handshake.hs_req", "u_top_ctrl.u_handshake.joint", "u_top_ctrl.score_enable"]
reason = "request, joint clear and scoring enable of the ring side, synchronized into the core domain"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_top_ctrl.u_handshake.hs_op", "u_top_ctrl.u_handshake.hs_target", "u_top_ctrl.u_handshake.hs_lane",
          "u_top_ctrl.u_handshake.hs_address", "u_top_ctrl.u_handshake.hs_wdata"]
reason = "request fields held stable while hs_req is high, read by the core side only after its synchronized request"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_top_core_access.u_handshake.hs_ack", "u_top_core_access.u_handshake.joint_ack", "u_core_reset.u_sync.second_q",
          "u_part*.maint_busy", "u_top_core_access.top_busy"]
reason = "acknowledge, joint clear acknowledge, core reset and busy flags, synchronized into the ring domain"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_top_core_access.u_handshake.hs_status", "u_top_core_access.u_engine.rdata"]
reason = "answer fields held stable while hs_ack is high, read by the ring side only after its synchronized acknowledge"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
reason = "scan data from the scan ports into the chains of u_part2 and u_part3, whose scan inputs are deselected while scan_en is low; the lockup latches of u_part0 and u_part1 share the clock of the partition's own registers"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_lockup_*"]
to     = ["u_part*.scan_in"]
reason = "a lockup latch ahead of a partition's scan input takes the functional clock of the last top register of its chain segment, which can be a ring-domain register; the partition reads its scan inputs only while scan_en is high, in test mode, where every register and latch runs on the test clocks"

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between the top's test phase and a partition's"

[[inserted]]
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after placement, so the stitch drives the scan_in pins of u_part0 and u_part1 from lockup latches; the RTL ties scan_out low, and a partition reads scan_in only while scan_en is high"

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------
# Each bump feeds the M9 straps of its own net whose centres lie under its
# 16 um pad, at four points 4 um apart on each. Bump centres lie on a 50 um
# pitch from (26.08, 26.08), VDD and VSS in a checkerboard. The nets'
# straps alternate every 2.5 um, so a VDD bump feeds its straps 2.5 and
# 7.5 um west and east of the centre, and a VSS bump those on the centre and
# 5 um west and east. The row at 226.08 um is left out, because its pads
# would cross the die's north edge at 232.47 um.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
    ["M9",  18.58,  20.08], ["M9",  18.58,  24.08], ["M9",  18.58,  28.08], ["M9",  18.58,  32.08],
    ["M9",  23.58,  20.08], ["M9",  23.58,  24.08], ["M9",  23.58,  28.08], ["M9",  23.58,  32.08],
    ["M9",  28.58,  20.08], ["M9",  28.58,  24.08], ["M9",  28.58,  28.08], ["M9",  28.58,  32.08],
    ["M9",  33.58,  20.08], ["M9",  33.58,  24.08], ["M9",  33.58,  28.08], ["M9",  33.58,  32.08],
    ["M9",  18.58, 120.08], ["M9",  18.58, 124.08], ["M9",  18.58, 128.08], ["M9",  18.58, 132.08],
    ["M9",  23.58, 120.08], ["M9",  23.58, 124.08], ["M9",  23.58, 128.08], ["M9",  23.58, 132.08],
    ["M9",  28.58, 120.08], ["M9",  28.58, 124.08], ["M9",  28.58, 128.08], ["M9",  28.58, 132.08],
    ["M9",  33.58, 120.08], ["M9",  33.58, 124.08], ["M9",  33.58, 128.08], ["M9",  33.58, 132.08],
    ["M9",  68.58,  70.08], ["M9",  68.58,  74.08], ["M9",  68.58,  78.08], ["M9",  68.58,  82.08],
    ["M9",  73.58,  70.08], ["M9",  73.58,  74.08], ["M9",  73.58,  78.08], ["M9",  73.58,  82.08],
    ["M9",  78.58,  70.08], ["M9",  78.58,  74.08], ["M9",  78.58,  78.08], ["M9",  78.58,  82.08],
    ["M9",  83.58,  70.08], ["M9",  83.58,  74.08], ["M9",  83.58,  78.08], ["M9",  83.58,  82.08],
    ["M9",  68.58, 170.08], ["M9",  68.58, 174.08], ["M9",  68.58, 178.08], ["M9",  68.58, 182.08],
    ["M9",  73.58, 170.08], ["M9",  73.58, 174.08], ["M9",  73.58, 178.08], ["M9",  73.58, 182.08],
    ["M9",  78.58, 170.08], ["M9",  78.58, 174.08], ["M9",  78.58, 178.08], ["M9",  78.58, 182.08],
    ["M9",  83.58, 170.08], ["M9",  83.58, 174.08], ["M9",  83.58, 178.08], ["M9",  83.58, 182.08],
    ["M9", 118.58,  20.08], ["M9", 118.58,  24.08], ["M9", 118.58,  28.08], ["M9", 118.58,  32.08],
    ["M9", 123.58,  20.08], ["M9", 123.58,  24.08], ["M9", 123.58,  28.08], ["M9", 123.58,  32.08],
    ["M9", 128.58,  20.08], ["M9", 128.58,  24.08], ["M9", 128.58,  28.08], ["M9", 128.58,  32.08],
    ["M9", 133.58,  20.08], ["M9", 133.58,  24.08], ["M9", 133.58,  28.08], ["M9", 133.58,  32.08],
    ["M9", 118.58, 120.08], ["M9", 118.58, 124.08], ["M9", 118.58, 128.08], ["M9", 118.58, 132.08],
    ["M9", 123.58, 120.08], ["M9", 123.58, 124.08], ["M9", 123.58, 128.08], ["M9", 123.58, 132.08],
    ["M9", 128.58, 120.08], ["M9", 128.58, 124.08], ["M9", 128.58, 128.08], ["M9", 128.58, 132.08],
    ["M9", 133.58, 120.08], ["M9", 133.58, 124.08], ["M9", 133.58, 128.08], ["M9", 133.58, 132.08],
    ["M9", 168.58,  70.08], ["M9", 168.58,  74.08], ["M9", 168.58,  78.08], ["M9", 168.58,  82.08],
    ["M9", 173.58,  70.08], ["M9", 173.58,  74.08], ["M9", 173.58,  78.08], ["M9", 173.58,  82.08],
    ["M9", 178.58,  70.08], ["M9", 178.58,  74.08], ["M9", 178.58,  78.08], ["M9", 178.58,  82.08],
    ["M9", 183.58,  70.08], ["M9", 183.58,  74.08], ["M9", 183.58,  78.08], ["M9", 183.58,  82.08],
    ["M9", 168.58, 170.08], ["M9", 168.58, 174.08], ["M9", 168.58, 178.08], ["M9", 168.58, 182.08],
    ["M9", 173.58, 170.08], ["M9", 173.58, 174.08], ["M9", 173.58, 178.08], ["M9", 173.58, 182.08],
    ["M9", 178.58, 170.08], ["M9", 178.58, 174.08], ["M9", 178.58, 178.08], ["M9", 178.58, 182.08],
    ["M9", 183.58, 170.08], ["M9", 183.58, 174.08], ["M9", 183.58, 178.08], ["M9", 183.58, 182.08],
    ["M9", 218.58,  20.08], ["M9", 218.58,  24.08], ["M9", 218.58,  28.08], ["M9", 218.58,  32.08],
    ["M9", 223.58,  20.08], ["M9", 223.58,  24.08], ["M9", 223.58,  28.08], ["M9", 223.58,  32.08],
    ["M9", 228.58,  20.08], ["M9", 228.58,  24.08], ["M9", 228.58,  28.08], ["M9", 228.58,  32.08],
    ["M9", 233.58,  20.08], ["M9", 233.58,  24.08], ["M9", 233.58,  28.08], ["M9", 233.58,  32.08],
    ["M9", 218.58, 120.08], ["M9", 218.58, 124.08], ["M9", 218.58, 128.08], ["M9", 218.58, 132.08],
    ["M9", 223.58, 120.08], ["M9", 223.58, 124.08], ["M9", 223.58, 128.08], ["M9", 223.58, 132.08],
    ["M9", 228.58, 120.08], ["M9", 228.58, 124.08], ["M9", 228.58, 128.08], ["M9", 228.58, 132.08],
    ["M9", 233.58, 120.08], ["M9", 233.58, 124.08], ["M9", 233.58, 128.08], ["M9", 233.58, 132.08],
    ["M9", 268.58,  70.08], ["M9", 268.58,  74.08], ["M9", 268.58,  78.08], ["M9", 268.58,  82.08],
    ["M9", 273.58,  70.08], ["M9", 273.58,  74.08], ["M9", 273.58,  78.08], ["M9", 273.58,  82.08],
    ["M9", 278.58,  70.08], ["M9", 278.58,  74.08], ["M9", 278.58,  78.08], ["M9", 278.58,  82.08],
    ["M9", 283.58,  70.08], ["M9", 283.58,  74.08], ["M9", 283.58,  78.08], ["M9", 283.58,  82.08],
    ["M9", 268.58, 170.08], ["M9", 268.58, 174.08], ["M9", 268.58, 178.08], ["M9", 268.58, 182.08],
    ["M9", 273.58, 170.08], ["M9", 273.58, 174.08], ["M9", 273.58, 178.08], ["M9", 273.58, 182.08],
    ["M9", 278.58, 170.08], ["M9", 278.58, 174.08], ["M9", 278.58, 178.08], ["M9", 278.58, 182.08],
    ["M9", 283.58, 170.08], ["M9", 283.58, 174.08], ["M9", 283.58, 178.08], ["M9", 283.58, 182.08],
    ["M9", 318.58,  20.08], ["M9", 318.58,  24.08], ["M9", 318.58,  28.08], ["M9", 318.58,  32.08],
    ["M9", 323.58,  20.08], ["M9", 323.58,  24.08], ["M9", 323.58,  28.08], ["M9", 323.58,  32.08],
    ["M9", 328.58,  20.08], ["M9", 328.58,  24.08], ["M9", 328.58,  28.08], ["M9", 328.58,  32.08],
    ["M9", 333.58,  20.08], ["M9", 333.58,  24.08], ["M9", 333.58,  28.08], ["M9", 333.58,  32.08],
    ["M9", 318.58, 120.08], ["M9", 318.58, 124.08], ["M9", 318.58, 128.08], ["M9", 318.58, 132.08],
    ["M9", 323.58, 120.08], ["M9", 323.58, 124.08], ["M9", 323.58, 128.08], ["M9", 323.58, 132.08],
    ["M9", 328.58, 120.08], ["M9", 328.58, 124.08], ["M9", 328.58, 128.08], ["M9", 328.58, 132.08],
    ["M9", 333.58, 120.08], ["M9", 333.58, 124.08], ["M9", 333.58, 128.08], ["M9", 333.58, 132.08],
    ["M9", 368.58,  70.08], ["M9", 368.58,  74.08], ["M9", 368.58,  78.08], ["M9", 368.58,  82.08],
    ["M9", 373.58,  70.08], ["M9", 373.58,  74.08], ["M9", 373.58,  78.08], ["M9", 373.58,  82.08],
    ["M9", 378.58,  70.08], ["M9", 378.58,  74.08], ["M9", 378.58,  78.08], ["M9", 378.58,  82.08],
    ["M9", 383.58,  70.08], ["M9", 383.58,  74.08], ["M9", 383.58,  78.08], ["M9", 383.58,  82.08],
    ["M9", 368.58, 170.08], ["M9", 368.58, 174.08], ["M9", 368.58, 178.08], ["M9", 368.58, 182.08],
    ["M9", 373.58, 170.08], ["M9", 373.58, 174.08], ["M9", 373.58, 178.08], ["M9", 373.58, 182.08],
    ["M9", 378.58, 170.08], ["M9", 378.58, 174.08], ["M9", 378.58, 178.08], ["M9", 378.58, 182.08],
    ["M9", 383.58, 170.08], ["M9", 383.58, 174.08], ["M9", 383.58, 178.08], ["M9", 383.58, 182.08],
    ["M9", 418.58,  20.08], ["M9", 418.58,  24.08], ["M9", 418.58,  28.08], ["M9", 418.58,  32.08],
    ["M9", 423.58,  20.08], ["M9", 423.58,  24.08], ["M9", 423.58,  28.08], ["M9", 423.58,  32.08],
    ["M9", 428.58,  20.08], ["M9", 428.58,  24.08], ["M9", 428.58,  28.08], ["M9", 428.58,  32.08],
    ["M9", 433.58,  20.08], ["M9", 433.58,  24.08], ["M9", 433.58,  28.08], ["M9", 433.58,  32.08],
    ["M9", 418.58, 120.08], ["M9", 418.58, 124.08], ["M9", 418.58, 128.08], ["M9", 418.58, 132.08],
    ["M9", 423.58, 120.08], ["M9", 423.58, 124.08], ["M9", 423.58, 128.08], ["M9", 423.58, 132.08],
    ["M9", 428.58, 120.08], ["M9", 428.58, 124.08], ["M9", 428.58, 128.08], ["M9", 428.58, 132.08],
    ["M9", 433.58, 120.08], ["M9", 433.58, 124.08], ["M9", 433.58, 128.08], ["M9", 433.58, 132.08],
    ["M9", 468.58,  70.08], ["M9", 468.58,  74.08], ["M9", 468.58,  78.08], ["M9", 468.58,  82.08],
    ["M9", 473.58,  70.08], ["M9", 473.58,  74.08], ["M9", 473.58,  78.08], ["M9", 473.58,  82.08],
    ["M9", 478.58,  70.08], ["M9", 478.58,  74.08], ["M9", 478.58,  78.08], ["M9", 478.58,  82.08],
    ["M9", 483.58,  70.08], ["M9", 483.58,  74.08], ["M9", 483.58,  78.08], ["M9", 483.58,  82.08],
    ["M9", 468.58, 170.08], ["M9", 468.58, 174.08], ["M9", 468.58, 178.08], ["M9", 468.58, 182.08],
    ["M9", 473.58, 170.08], ["M9", 473.58, 174.08], ["M9", 473.58, 178.08], ["M9", 473.58, 182.08],
    ["M9", 478.58, 170.08], ["M9", 478.58, 174.08], ["M9", 478.58, 178.08], ["M9", 478.58, 182.08],
    ["M9", 483.58, 170.08], ["M9", 483.58, 174.08], ["M9", 483.58, 178.08], ["M9", 483.58, 182.08]
]
sources.VSS = [
    ["M9",  21.08,  70.08], ["M9",  21.08,  74.08], ["M9",  21.08,  78.08], ["M9",  21.08,  82.08],
    ["M9",  26.08,  70.08], ["M9",  26.08,  74.08], ["M9",  26.08,  78.08], ["M9",  26.08,  82.08],
    ["M9",  31.08,  70.08], ["M9",  31.08,  74.08], ["M9",  31.08,  78.08], ["M9",  31.08,  82.08],
    ["M9",  21.08, 170.08], ["M9",  21.08, 174.08], ["M9",  21.08, 178.08], ["M9",  21.08, 182.08],
    ["M9",  26.08, 170.08], ["M9",  26.08, 174.08], ["M9",  26.08, 178.08], ["M9",  26.08, 182.08],
    ["M9",  31.08, 170.08], ["M9",  31.08, 174.08], ["M9",  31.08, 178.08], ["M9",  31.08, 182.08],
    ["M9",  71.08,  20.08], ["M9",  71.08,  24.08], ["M9",  71.08,  28.08], ["M9",  71.08,  32.08],
    ["M9",  76.08,  20.08], ["M9",  76.08,  24.08], ["M9",  76.08,  28.08], ["M9",  76.08,  32.08],
    ["M9",  81.08,  20.08], ["M9",  81.08,  24.08], ["M9",  81.08,  28.08], ["M9",  81.08,  32.08],
    ["M9",  71.08, 120.08], ["M9",  71.08, 124.08], ["M9",  71.08, 128.08], ["M9",  71.08, 132.08],
    ["M9",  76.08, 120.08], ["M9",  76.08, 124.08], ["M9",  76.08, 128.08], ["M9",  76.08, 132.08],
    ["M9",  81.08, 120.08], ["M9",  81.08, 124.08], ["M9",  81.08, 128.08], ["M9",  81.08, 132.08],
    ["M9", 121.08,  70.08], ["M9", 121.08,  74.08], ["M9", 121.08,  78.08], ["M9", 121.08,  82.08],
    ["M9", 126.08,  70.08], ["M9", 126.08,  74.08], ["M9", 126.08,  78.08], ["M9", 126.08,  82.08],
    ["M9", 131.08,  70.08], ["M9", 131.08,  74.08], ["M9", 131.08,  78.08], ["M9", 131.08,  82.08],
    ["M9", 121.08, 170.08], ["M9", 121.08, 174.08], ["M9", 121.08, 178.08], ["M9", 121.08, 182.08],
    ["M9", 126.08, 170.08], ["M9", 126.08, 174.08], ["M9", 126.08, 178.08], ["M9", 126.08, 182.08],
    ["M9", 131.08, 170.08], ["M9", 131.08, 174.08], ["M9", 131.08, 178.08], ["M9", 131.08, 182.08],
    ["M9", 171.08,  20.08], ["M9", 171.08,  24.08], ["M9", 171.08,  28.08], ["M9", 171.08,  32.08],
    ["M9", 176.08,  20.08], ["M9", 176.08,  24.08], ["M9", 176.08,  28.08], ["M9", 176.08,  32.08],
    ["M9", 181.08,  20.08], ["M9", 181.08,  24.08], ["M9", 181.08,  28.08], ["M9", 181.08,  32.08],
    ["M9", 171.08, 120.08], ["M9", 171.08, 124.08], ["M9", 171.08, 128.08], ["M9", 171.08, 132.08],
    ["M9", 176.08, 120.08], ["M9", 176.08, 124.08], ["M9", 176.08, 128.08], ["M9", 176.08, 132.08],
    ["M9", 181.08, 120.08], ["M9", 181.08, 124.08], ["M9", 181.08, 128.08], ["M9", 181.08, 132.08],
    ["M9", 221.08,  70.08], ["M9", 221.08,  74.08], ["M9", 221.08,  78.08], ["M9", 221.08,  82.08],
    ["M9", 226.08,  70.08], ["M9", 226.08,  74.08], ["M9", 226.08,  78.08], ["M9", 226.08,  82.08],
    ["M9", 231.08,  70.08], ["M9", 231.08,  74.08], ["M9", 231.08,  78.08], ["M9", 231.08,  82.08],
    ["M9", 221.08, 170.08], ["M9", 221.08, 174.08], ["M9", 221.08, 178.08], ["M9", 221.08, 182.08],
    ["M9", 226.08, 170.08], ["M9", 226.08, 174.08], ["M9", 226.08, 178.08], ["M9", 226.08, 182.08],
    ["M9", 231.08, 170.08], ["M9", 231.08, 174.08], ["M9", 231.08, 178.08], ["M9", 231.08, 182.08],
    ["M9", 271.08,  20.08], ["M9", 271.08,  24.08], ["M9", 271.08,  28.08], ["M9", 271.08,  32.08],
    ["M9", 276.08,  20.08], ["M9", 276.08,  24.08], ["M9", 276.08,  28.08], ["M9", 276.08,  32.08],
    ["M9", 281.08,  20.08], ["M9", 281.08,  24.08], ["M9", 281.08,  28.08], ["M9", 281.08,  32.08],
    ["M9", 271.08, 120.08], ["M9", 271.08, 124.08], ["M9", 271.08, 128.08], ["M9", 271.08, 132.08],
    ["M9", 276.08, 120.08], ["M9", 276.08, 124.08], ["M9", 276.08, 128.08], ["M9", 276.08, 132.08],
    ["M9", 281.08, 120.08], ["M9", 281.08, 124.08], ["M9", 281.08, 128.08], ["M9", 281.08, 132.08],
    ["M9", 321.08,  70.08], ["M9", 321.08,  74.08], ["M9", 321.08,  78.08], ["M9", 321.08,  82.08],
    ["M9", 326.08,  70.08], ["M9", 326.08,  74.08], ["M9", 326.08,  78.08], ["M9", 326.08,  82.08],
    ["M9", 331.08,  70.08], ["M9", 331.08,  74.08], ["M9", 331.08,  78.08], ["M9", 331.08,  82.08],
    ["M9", 321.08, 170.08], ["M9", 321.08, 174.08], ["M9", 321.08, 178.08], ["M9", 321.08, 182.08],
    ["M9", 326.08, 170.08], ["M9", 326.08, 174.08], ["M9", 326.08, 178.08], ["M9", 326.08, 182.08],
    ["M9", 331.08, 170.08], ["M9", 331.08, 174.08], ["M9", 331.08, 178.08], ["M9", 331.08, 182.08],
    ["M9", 371.08,  20.08], ["M9", 371.08,  24.08], ["M9", 371.08,  28.08], ["M9", 371.08,  32.08],
    ["M9", 376.08,  20.08], ["M9", 376.08,  24.08], ["M9", 376.08,  28.08], ["M9", 376.08,  32.08],
    ["M9", 381.08,  20.08], ["M9", 381.08,  24.08], ["M9", 381.08,  28.08], ["M9", 381.08,  32.08],
    ["M9", 371.08, 120.08], ["M9", 371.08, 124.08], ["M9", 371.08, 128.08], ["M9", 371.08, 132.08],
    ["M9", 376.08, 120.08], ["M9", 376.08, 124.08], ["M9", 376.08, 128.08], ["M9", 376.08, 132.08],
    ["M9", 381.08, 120.08], ["M9", 381.08, 124.08], ["M9", 381.08, 128.08], ["M9", 381.08, 132.08],
    ["M9", 421.08,  70.08], ["M9", 421.08,  74.08], ["M9", 421.08,  78.08], ["M9", 421.08,  82.08],
    ["M9", 426.08,  70.08], ["M9", 426.08,  74.08], ["M9", 426.08,  78.08], ["M9", 426.08,  82.08],
    ["M9", 431.08,  70.08], ["M9", 431.08,  74.08], ["M9", 431.08,  78.08], ["M9", 431.08,  82.08],
    ["M9", 421.08, 170.08], ["M9", 421.08, 174.08], ["M9", 421.08, 178.08], ["M9", 421.08, 182.08],
    ["M9", 426.08, 170.08], ["M9", 426.08, 174.08], ["M9", 426.08, 178.08], ["M9", 426.08, 182.08],
    ["M9", 431.08, 170.08], ["M9", 431.08, 174.08], ["M9", 431.08, 178.08], ["M9", 431.08, 182.08],
    ["M9", 471.08,  20.08], ["M9", 471.08,  24.08], ["M9", 471.08,  28.08], ["M9", 471.08,  32.08],
    ["M9", 476.08,  20.08], ["M9", 476.08,  24.08], ["M9", 476.08,  28.08], ["M9", 476.08,  32.08],
    ["M9", 481.08,  20.08], ["M9", 481.08,  24.08], ["M9", 481.08,  28.08], ["M9", 481.08,  32.08],
    ["M9", 471.08, 120.08], ["M9", 471.08, 124.08], ["M9", 471.08, 128.08], ["M9", 471.08, 132.08],
    ["M9", 476.08, 120.08], ["M9", 476.08, 124.08], ["M9", 476.08, 128.08], ["M9", 476.08, 132.08],
    ["M9", 481.08, 120.08], ["M9", 481.08, 124.08], ["M9", 481.08, 128.08], ["M9", 481.08, 132.08]
]
