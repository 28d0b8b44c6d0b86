=====================================================================
Runs part-l7-m to top-y: port hold, global-route overflow and IR
=====================================================================

1. Hold at the event inputs
===========================

On layout ``top-n`` the top's hold buffers were 6.91% of its cell area
against less than 7%, and 1,589 of its 3,165 hold buffers padded the 537
event inputs. A hold path of sign-off run ``signoff-top-c`` at the fast
corner breaks down as follows::

   input external delay at the reference register   256.9 ps  (early, 270.4 ps nominal)
   ev_features[1] -> input buffer -> 3 hold buffers  +64.1 ps  (14.0 ps without the buffers)
   features_in[1]/CLK                                289.7 ps  (late, 275.9 ps nominal)
   uncertainty 8.0, library hold time 5.8            303.5 ps  required
   slack                                             +17.5 ps

The requirement of 46.6 ps above the reference came from four parts:

=============================================== ==========
part                                            ps
=============================================== ==========
5% early and late derate on 270 ps of insertion 27.3
hold uncertainty                                8.0
library hold time                               5.8
register 5.5 ps after the reference (nominal)   5.5
=============================================== ==========

Of the clock spread, about 10 ps came from the test clock mux. It takes the
clock on two pins, and the tree builder gave each pin a leaf buffer of its
own (``clkbuf_leaf_0_clk`` and ``clkbuf_leaf_1_clk``). Sign-off timed the
early path through one pin and the late path through the other, and a port
path has no reconvergence credit. The wire from the pin to the register is
short and adds little; the input buffer supplies most of the 14 ps.

The rest of the padding had no cause in sign-off. The layout timed one
merged mode, with ``test_mode`` free, in which the mux took the fastest and
slowest arcs of every select state, and the reference register of its port
delays differed from the modes'. On the same path the layout read 3.6 ps of
slack where sign-off read 17.5 ps, so each event input carried 1 to 2 hold
buffers that no mode asked for. Of the requirement, the derate, the
uncertainty and the hold time (41 ps) are inherent in the port budget,
which counts the minimum input delay of 0 from the mean clock arrival at
the registers.

2. Fixes
========

* The clock mux's two pins share one leaf net, and the spare leaf buffer is
  removed, at both levels (``flow/scripts/cts.tcl``).
* Behind the tree, the stages time the three sign-off modes, each at the
  slow and fast corners, in scenes of their own (``read_mode_constraints``
  in ``flow/scripts/read.tcl``, ``flow/scripts/cts_repair.tcl``). The
  merged layout constraints still build the trees.
* At the top, the port inputs' hold repair waits for global routing: on the
  placement estimate the event inputs missed hold by 65 ps at the slow
  corner, and about 25 ps of that was gone on the routed wires.
* The layout's clock trees extract about 6 ps apart from sign-off's on the
  paths from the port registers into ``features_held``, where the
  reconvergence credit is 14 to 17 ps. With a routed hold margin of 6 ps,
  sign-off read +0.03 ps there (``top-s``); the top's ECO stage now keeps
  9 ps (``ECO_HOLD_MARGIN``), and sign-off read +5.2 ps (``top-u``).
* The port registers' delay chain stops only when no corner's earliest port
  register is more than 25 ps early, which keeps the fast corner inside the
  33 ps window that sign-off allows.

3. Global-route overflow
========================

The figure of 166 in ``runs/runs.csv`` for ``top-l`` to ``top-n`` was the
overflow at the start of the global router's last extra iteration, taken
from the log. The final congestion table of those routes shows no overflow,
but the marker file held two markers on gcell edges of no capacity, both on
read data nets of the east and west SRAM columns at the partitions' outer
edges (``_03854_`` at 483.4, 63.3 um and ``net14003`` at 26.8, 74.1 um).
The route check now counts the table's total and the markers, and fails on
either.

The congestion map of the routed wires (``scripts/routing_density``) shows
the south strip's horizontal layers at up to 89% of their tracks in a band
from 30 to 41 um, under the partitions' pin row, where the 512 broadcast
feature nets turn up into four partitions each. The global router clears
that band in 6 to 9 extra iterations and ends without overflow. The markers
came from the SRAM columns' channels instead. The east column's pins faced
the partition 6.5 um away, and global routing ran column nets down M7 just
inside the partition's edge and turned them where the partition blocks
every lower layer. The east column now stands against the core's side
(9.2 um channel), and M7 is kept clear over the outer 1.5 um of the two
partition edges that face the columns (``flow/scripts/macros.tcl``).

4. IR drop at peak power
========================

The IR checks now take their activity from simulation (the workload's
events at full rate, and the scan shift with random data in every chain),
and sum both levels at 1.25 times. On ``part-l7-l`` and ``top-n`` the peak
VDD sum was 3.56% against 3%, and the top's M8 and M9 mesh carried most of
it: one 1.6 um strap of each net every 10 um spreads a bump's current with
about 2.5 ohms a square. Each net now has a strap every 5 um (the layers
allow 2 um at most). At 1.6 um on a 2.5 um step the router reported 293
spacing violations between the nets on ``top-v`` and ``top-w``, since
straps of 1 um and more need 1 um between them on a long run, so the straps
are 1.48 um wide (``top-x``). The sign-off configuration feeds each bump at
every strap of its own net under its 16 um pad, four VDD or three VSS
straps. Timed with the workload's events on ``part-l7-n`` and ``top-x``,
the top's peak drop fell from 2.54% to 1.79% on VDD and from 1.87% to
1.04% on VSS, and the sums at 1.25 times are 2.61% and 1.66%.

5. Results
==========

The table gives each trial's flow figures (setup at the slow corner, hold
over all scenes) and the sign-off slack check (``--only slack``) where it
ran. Trials ``top-o`` to ``top-w`` reuse earlier stages where only later
scripts changed.

========= ================================= ======== ========= ========== ======== ===========
layout    change                            setup    hold      hold bufs  overflow sign-off hold
========= ================================= ======== ========= ========== ======== ===========
part-l7-l before (signoff-part-d)           +2.36    +6.61     2.28%      0        +14.6
part-l7-n mux leaf, sign-off modes          +13.48   +9.07     1.95%      0        +9.0
top-n     before (signoff-top-c)            0.00     +1.17     6.91%      2        +4.85
top-o     mux leaf, merged mode             -6.02    +1.07     9.99%      n/a      not run
top-p     sign-off modes                    0.00     +2.18     6.00%      1        -2.78
top-q     routed hold margin 6              0.00     +6.13     6.21%      1        +0.70
top-r     east column at the core side      -0.62    +6.21     5.19%      0        not run
top-s     port hold after global route      0.00     +6.18     6.21%      0        +0.03
top-u     ECO hold margin 9                 0.00     +9.13     6.34%      0        +5.23
top-v     M8/M9 strap every 5 um            0.00     +9.17     5.51%      4        not run
top-w     M7 clear at partition edges       0.00     +9.12     5.34%      0        not run
top-x     M8/M9 straps 1.48 um              0.00     +9.17     6.59%      0        +5.10
top-y     ECO slew with test_mode free      0.00     +9.17     6.57%      0        +5.83
========= ================================= ======== ========= ========== ======== ===========

``top-r`` lost setup in routing (-134 ps before the ECO stage) and ended
with 35.5% SLVT cells; its placement was the first with the east column
moved, and ``top-s`` to ``top-x`` placed again without that loss. ``top-v``
and ``top-w`` left 293 router violations on the mesh (section 4). The
overflow column counts the final table's total and the markers.

The hold-buffer share moves by about a point between placements of the
same scripts (5.34% on ``top-w``, 6.59% on ``top-x``, which differ only in
the M8 and M9 straps). On ``top-x`` the event inputs hold 984 of the 2,570
hold buffers, about two for each bit, which is what the 41 ps of the port
budget's own requirement asks for at the slow and fast corners. The feature
pipeline behind the port registers holds most of the rest: 499 pad
``features_held`` and 622 ``bcast_features``, register copies with no logic
between them whose clocks come through the port tree and two clock gates,
some tens of picoseconds apart at the fast corner. That skew, and not the
port budget, is the next place to take hold buffers out. The top's
sign-off hold slack stays near 5 ps only because the routed ECO
stage keeps 9 ps in the layout's own timing.

6. Slew on the static test_mode tree
====================================

The first clean-checkout sign-off of ``top-x`` in its release form failed
the electrical check: 43 pins over the 320 ps slew limit at the slow corner,
all on the ``test_mode`` tree (worst ``rebuffer10594/A`` at 615 ps, behind a
delay cell driving a 100 um net). Every mode holds ``test_mode`` constant by
case analysis, so the layout's timing gave that tree no slew once it timed
the sign-off modes, and the repairs shrank its buffers to delay cells. The
ECO stage now reads the slew and capacitance limits with the static inputs
free, makes a delay cell or small buffer that drives a net over the limit a
BUFx4f, and splits the net as before. On ``top-y`` (``top-x`` through the new
ECO stage) it found 47 pins, split 10 nets, and the electrical check of
sign-off passed; the partition's layout did not change.

The same run found a crossing that no entry covered: the new chain order put
a lockup latch on the ring clock ahead of ``u_part1``'s ``scan_in[7]``. The
partitions read their scan inputs only while ``scan_en`` is high, in test
mode, where every register and latch runs on the test clocks, so the
crossing is declared with that reason in the sign-off configuration.

