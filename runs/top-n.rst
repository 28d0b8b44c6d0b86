=====================================================================
Runs part-l7-k to top-n: power grids, scan order and the ECO stage
=====================================================================

1. Causes
=========

The partition's static drop was 0.97% (VDD) and 1.52% (VSS) against 0.4%
in sign-off run ``signoff-part-b``. The bulk of the grid lay at 1 to 2.5 mV,
and the worst nodes were large clock buffers on rails that were fed from one
end only. The cell rails are 18 nm wide on M1 and M2, and the M5 straps stood
5.4 um apart. Where a row ends at a macro halo, the rail ran on past the last
M5 via, and the SRAM clock buffers stand exactly there, beside the macros'
clock pins::

   10.67 mV  sram_clock_buffer6329   18.31, 98.82   (two buffers at one rail end)
    7.67 mV  clkbuf_leaf_5           20.14, 65.34

The top's feed points in its sign-off configuration lay on no M9 strap. Fed
at the straps under each bump's pad, the top of layout ``top-i`` dropped 4.1%
against 2.0%, 28.9 mV at the partitions' pins. The grid had a single M8 and
M9 pair under each bump row and column, 50 um apart, and sign-off takes
0.4 ohm a square on M8 and M9, as on the layers below. The bump-to-strap
segments carried up to 15 mA.

The top's shift setup missed by 107 ps on layout ``top-i`` and by 70 ps on a
trial of ``top-j``, on the 1 ns crossing from ``u_part3`` through its lockup
latch into the top segment. The first flop of the segment was far from the
latch, behind four repair buffers::

   5.1087 v scan_lockup_32/D   (0.557 ns borrowed)
   5.4009 v u_score.partials[139]$_DFF_P_/SI   (after four load_slew buffers)
  -0.0696   slack (VIOLATED)

The hold buffers at the top were 7.93% of its cell area on ``top-j``. Many sat
on scan links between registers of different clock branches, since the
chains were ordered by location and clock root only::

   features_held/SI 909, bcast_features/SI 763, features_in/SI 119,
   weight_word/SI 184, tag_entry/SI 86   (of 5,335 hold buffers)

2. Fixes
========

* The partition's M5 straps stand 2.7 um apart, and every macro halo edge
  that faces rows gets an M5 pair just inside the rows. Macro placement
  keeps its pin ends clear of the new pitch.
* M8 and M9 at the top carry 1.6 um straps on a 10 um pitch, so that every
  bump lands on two straps of its own net. The sign-off configuration feeds
  each bump at four points on each of those straps.
* Both levels keep each clock branch's flops together in a chain (a clock
  gate, the port registers' own tree or a clock root). At the top, each
  segment is the strip of flops nearest its chain's lockup latch, walked from
  the latch to the nearest flop each time.
* The layout's port delays take a reference register for each corner: the
  one nearest the slow corner's mean arrival for maximum delays and the one
  nearest the fast corner's for minimum delays, as sign-off does with one
  corner loaded. The effect on hold buffers was within the run-to-run spread.
* The top's hold margin in the flow went from 2 to 3 ps, after a trial layout
  missed hold by 0.03 ps in sign-off.
* A scripted ECO stage splits the nets that are over the slew limit on the
  routed layout (section 4).

3. Results
==========

Layouts ``part-l7-k`` and ``top-k`` ran on a working tree between commits
6329e2d and d320bdc, whose halo-edge rule counted a regular M5 pair that
stood half inside a halo (section 5). Layouts ``part-l7-l`` and ``top-l``
come from commit 1c10f6c. The table gives the flow's own figures; the
sign-off results are in run record "Sign-off run signoff-part-d: partition" and
run record "Sign-off run signoff-top-a: top".

================================ ========== ========== ========== ========== ========== ==========
figure                           part-l7-j  part-l7-k  part-l7-l  top-j      top-k      top-l
================================ ========== ========== ========== ========== ========== ==========
setup slack (ps)                 +10.62     +3.32      +2.36      0.00       0.00       0.00
hold slack (ps)                  +6.42      +6.54      +6.61      +2.01      +2.24      +1.17
hold buffers, share of area      2.58%      2.45%      2.28%      7.93%      6.67%      7.41%
hold buffers after the tree      1.67%      1.54%      1.45%      8.74%      6.56%      7.13%
SLVT share of cells              n/a        12.0%      12.0%      n/a        26.3%      26.7%
router violations                0          0          0          0          0          0
================================ ========== ========== ========== ========== ========== ==========

The top's setup slack of 0.00 ps is the lockup latches' D pins, where the
latch borrows time. Trials on the way, each through routing and a sign-off
IR run:

=========================================== ========= ============== ==============
trial                                       power     VDD drop       VSS drop
=========================================== ========= ============== ==============
partition, M5 at 2.7 um                     30.4 mW   0.67%          0.75%
partition, with the halo-edge pairs         30.4 mW   0.31%          0.26%
top-i grid, bumps on the real straps        136.9 mW  4.13%          3.72%
top, M8 and M9 on a 10 um pitch             15.8 mW   0.63%          0.64%
top-l in sign-off (``signoff-top-a``)       132.9 mW  1.64%          1.18%
=========================================== ========= ============== ==============

The trial of the mesh ran without a sign-off run of the partition in its
folder, so it counted the partitions at their Liberty power only and is no
measure of the grid. Sign-off of ``top-l``, with each partition at the
29.3 mW of its own run, found 1.64% at ``u_part2``'s pins, within the 2.0%
share.

At the clock stage of ``top-k`` the hold buffers on scan links between
clock branches fell to a few tens (features_held/SI 41, features_in/SI 32).
On ``top-l`` the event inputs hold 1,589 of the 3,403 hold buffers and the
feature pipeline's data inputs 511. The port registers stand 8 to 14 ps
before the mean arrival at the fast corner and the feature-held registers
after it, and 5% OCV on both clock paths adds about 29 ps to every such hold
check. The share also moves with the repairs after the tree, which differ
from run to run. The global-route repair of ``top-l`` began 203 ps short
on 1,472 ends (``top-j``: 143 ps on 889), took the SLVT share from 19% to
30%, and the routed repair still began 74 ps short::

   0 | ... | -202.845 | -57679.5 | 1472 | u_part3/bcast_features[122]

4. ECO stage
============

Sign-off of ``top-k`` found two pins over the 320 ps slew limit, on a net of
62 loads and on a 165 um net to ``u_part3``'s feature pins, and the flow's
own extraction a third. The routed repair
had taken back its last round, which had fixed them, for losing slack. A
repair_design over the routed top resized thousands of cells and lost 213 ps
of setup, so the ECO stage splits only the nets over a limit: a repeater
halfway to each load over 40 um away, and near loads in groups of at most
twelve. The first version, with the far half of the loads on one buffer at
their centre, left the repeater's input over the limit. The final version
split the three nets with nine buffers and left no pin over a limit in the
flow's report, at the same setup slack and 0.7 ps less hold slack.

On ``part-l7-l`` the full extraction found setup 0.09 ps short on a
partition input, which the routed repair's quick pricing had not seen, and on
``top-l`` hold 5.7 ps short on event inputs. The stage now also repairs
setup and hold where the full extraction misses them, with margins of 2 and
1 ps, and routes the changed nets again (partition +2.36 ps, top +1.17 ps).
Last, it returns SLVT cells with 20 ps of setup slack or more to LVT until
27% of the cells are SLVT, which keeps footprints and wires; on ``top-l`` it
moved 700 cells and left setup and hold unchanged.

Layouts ``top-m`` and ``top-n`` are ``top-l``'s routed database through an
ECO stage that also removes spare hold buffers at the top. Hold repair had
placed them on estimated wires, and after routing many chains held 30 to
45 ps of hold slack in the layout's timing::

   hold slack at the hold buffers' outputs:  30-35 ps 209,  35-40 ps 534,  40-45 ps 329

Each chain gives up as many buffers from its source side as its extracted
hold slack pays for at 25 ps a buffer after a 10 ps margin, and a second
round mends whatever the extracted wires then show. For ``top-m`` (commit
e0b6e9d) the stage removed 998 buffers, and sign-off run ``signoff-top-b``
then missed hold at FF by 2.8 ps on one endpoint in all three modes::

   fail hold/func/FF: -0.002829 ns (at least 0), u_event_input.event_instrument[1]$_DFF_P_/QN to u_tag_queue.instrument_entry[1][1]$_DFFE_PP_/D; 1 of 10184 endpoints miss

The run was stopped once the layout was superseded, before its deck and
mutants had finished. The layout's timing had that path at +2.8 ps: it
credited 27.9 ps of clock reconvergence, where sign-off credited 19.1 ps. For ``top-n`` (commit
d228f3a) the slack is judged without reconvergence credit, and the stage
removed 238 buffers.

================================ ========== ========== ==========
figure                           top-l      top-m      top-n
================================ ========== ========== ==========
hold buffers                     3,403      2,841      3,165
hold buffers, share of area      7.41%      5.80%      6.91%
hold slack, flow (ps)            +1.17      +0.95      +1.17
hold slack, sign-off (ps)        +5.1       -2.8       +4.8
SLVT share of cells              26.7%      26.9%      26.5%
pins over a limit                0          0          0
router violations                0          0          0
================================ ========== ========== ==========

5. Failed and unchecked
=======================

The first halo-edge rule skipped a pair wherever a regular pair stood
within half a micron. On ``part-l7-k`` the regular pair at 17.58 um stood
half inside the west level 4 and 5 halos, so its VSS strap missed the rail
ends, and sign-off found 0.571% VSS drop at a leaf clock buffer there
(``signoff-part-c``). The rule now asks both straps of a pair to cross the
row ends, and keeps new straps 0.5 um from any other, since the grid builder
dropped a VSS strap that stood 0.21 um from a VDD one.

The per-corner port references gave no measurable change in hold buffers
against the spread between runs, and the hold margin of 3 ps at the top was
not compared with 2 ps on the same placement.
