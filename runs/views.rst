=====================================================================
Run views: the timing views of both levels against the routed levels
=====================================================================

1. Run
======

The runs below use copies of the release build of layouts ``part-l7-n``
and ``top-aa`` (commit c4e7e03), whose layouts were not rebuilt. The views
of both levels were written again by ``flow/scripts/view.tcl`` at the three
corners, the partition's first, and ``make handoff-views`` compared both
levels with their routed layouts. The partition's new views are newer than
the top's synthesis and floorplan, so the top's views were made with
``make -o`` on ``synth.v`` and ``2_floorplan.odb``, and the top keeps the
layout that the release views built. Paths on the routed levels come from
the layout tool's timing with the level's SPEF and view constraints; the
sign-off path from ``signoff-top-e``; flat paths from ``scripts/flat_timing``
of the release build and from ``sta`` sessions on the same files.

2. Setup of the top's inputs
============================

The release views of the top asked up to 4.06 ps less setup than the routed
top, at eleven ports. The worst figure, ``ev_tag[0]`` against ``clk`` at
80 ps slews at the slow corner, is this path on the routed top (slews,
delays and times in ps, with the 5% derate)::

   80.000    0.000    0.000 ^ ev_tag[0] (in)
  108.078   13.318   13.318 ^ hold36357/A (HB2xp67_ASAP7_75t_R)
   24.042   74.860   88.178 ^ hold36357/Y (HB2xp67_ASAP7_75t_R)
   20.113   33.597  121.819 ^ hold38705/Y (HB1xp67_ASAP7_75t_R)
   22.321   33.500  155.386 ^ hold45960/Y (HB1xp67_ASAP7_75t_R)
   22.321    0.054  155.440 ^ u_event_input.event_tag[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   24.915    2.180 1068.662 ^ u_event_input.event_tag[0]$_DFF_P_/CLK
                  -34.085 1034.577   library setup time
                           879.137   slack, so the setup figure is 666.670 - 879.137 = -212.47

The view's table gave -216.49 ps at the same index point. Read at 5, 20, 80
and 160 ps of input slew, the view fell short by 0.13, 1.93, 4.02 and
4.11 ps, the same at clock slews of 5, 20 and 80 ps. The wire from the pin
to ``hold36357/A`` accounts for all of it::

   input slew              0       5      20      80     160 ps
   late arrival at A     9.300   9.434  11.234  13.318  13.416 ps (derated)
   growth over 0 ps        -     0.13    1.93    4.02    4.11 ps
   early arrival at A    8.181   8.181   8.181   8.181   8.181 ps

Written and timed with no derate at all, the shortfall was 0.13, 1.84, 3.83
and 3.92 ps, the plain growth, so the writer does not lose the derate but
the slew's share of the late wire delay. The writer's extraction and the
SPEF gave the same path to 0.001 ps. The writer now raises every setup
table by the growth at its own slew index (commit 0903984), at most 4.36 ps
at the top and 0.43 ps at the partition. After it the table reads
-212.47 ps, and the most optimistic figure of the top is 0.38 ps, on a path
from ``scan_en`` to ``scan_out``.

3. The partition's comparison
=============================

The comparison now runs on the partition too (commit ca4430f). With the
check as the release had it, each corner showed 12 figures outside the
margin, all hold figures of ``test_mode``, and all on the pessimistic side
(up to 175.9 ps at the slow corner). The report held two paths, one for
each path group, and the check took the first path's launch edge with the
second path's slack. At the slow corner, 20 ps slews::

   gated clock: test_mode -> input5567 -> _44879_/B1 (clock gating hold)  slack   7.10
   clk:         test_mode -> ... -> u_core_access.u_handshake.u_sync_req.second_q/D slack 168.28

The view gives -7.10 ps, the gating check of the clock mux. The check now
takes the worst path of a report and fails on a path that it cannot read.

4. The 15 ps hold path out of u_part0
=====================================

In capture at the fast corner the top's sign-off read hold into
``u_top_ctrl.u_sync_part_busy.first_q[0]`` from ``u_part0``'s
``maint_busy`` at +3.56 ps, and flat timing at +18.40 ps. The two paths
(times in ps)::

   sign-off (top, partition view)              flat (both netlists)
   test_clk1 -> u_part0/test_clk     90.1      test_clk1 -> delay chain          89.5
   view arc test_clk -> maint_busy  216.3      u_part0 tree to the register     248.0
                                               CLK -> QN, inverter, buffer      312.2
   first_q/D                        306.5      first_q/D                        312.7
   test_clk0 tree to first_q/CLK    289.5      test_clk0 tree to first_q/CLK    280.8
   uncertainty 8.0, hold 5.5        303.0      uncertainty 8.0, hold 5.5        294.3
   slack                            +3.56      slack                           +18.40

The same top timed in ``sta`` with sign-off's libraries and the release
partition view, but on the top's SPEF, read +12.11 ps: data at 306.44 ps
and capture clock at 280.81 ps, equal to flat's. The gap thus splits into
8.5 ps on the capture side, where sign-off's own extraction of the top puts
the clock 8.7 ps later (the tree's five most loaded stages each 1.4 to
2.4 ps slower), and 6.3 ps of data, which the partition view's arc gives
earlier.

The view is written with ``test_mode`` free. In the partition the register's
clock passes the mux ``_44879_`` (OA222, A1 = not ``test_mode``, B1 =
``test_mode``, A2 and C1 = ``test_clk``, B2 and C2 = ``clk``). Timed on the
routed partition at the fast corner, plain, 10.4 ps clock slew and 2.5 fF::

   test_mode   earliest test_clk path             mux arc          register clock  maint_busy
   free        C1 alone (needs A1 high)           11.65             159.79          228.68
   capture     A2, with C1 switching alike        18.04             166.55          235.44

Free, the earliest arc is one that only functional mode opens, where the
test clock stands still. The same holds for every clock of both levels:
early clock-to-output arcs and setup arcs are 6.7 to 12.9 ps pessimistic
across the corners, hold and late arcs at most 1.0 ps (Javari-TSE Hand-off,
section 2.2). Timed on the top's SPEF at the fast corner, the paths out of
the partitions with less than 60 ps of hold slack are ten in capture, three
in functional mode and none in shift, and none holds a hold cell, so the
pessimism added no hold buffer to ``top-aa``. The writer was not changed
for it.

5. Results
==========

The table gives ``make handoff-views`` before and after: arcs outside the
margin out of 560 (top) and 480 (partition), then the largest optimistic and
pessimistic differences in ps. The release's hand-off did not compare the
partition, so its rows give the release views under the release's check
script, run on them here, and under the present one.

======== ======================== ================ =============== ===============
level    views and check          slow             typical         fast
======== ======================== ================ =============== ===============
tse_top  release, release check   24, 4.02 / 1.40  53, 4.04 / 1.08 85, 4.06 / 1.03
tse_top  corrected, present check 0, 0.27 / 1.40   0, 0.25 / 1.08  0, 0.38 / 1.03
tse_part release, release check   12, 0.39 / 175.9 12, 0.41 / 97.0 12, 0.43 / 45.5
tse_part release, present check   0, 0.39 / 1.05   0, 0.41 / 0.42  0, 0.43 / 0.56
tse_part corrected, present check 0, 0.37 / 1.05   0, 0.31 / 0.42  0, 0.33 / 0.56
======== ======================== ================ =============== ===============

The final run printed::

   slow: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 1.05 ps
   typical: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 0.42 ps
   fast: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 0.56 ps
   slow: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.40 ps
   typical: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.08 ps
   fast: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.03 ps

``make handoff-demo`` failed each of its three checks as it must, the views
demonstration on the clock pin latency.

6. Not done
===========

* The layouts were not built again on the corrected views. The partition's
  setup arcs rose by at most 0.43 ps, and neither the top's sign-off nor
  flat timing was run with them.
* The views are still written without modes. Writing each clock's arcs in
  its own mode, as the hand-off notes propose, was not tried.
* Why sign-off's extraction of the top gives its capture tree 8.7 ps more
  delay than the top's SPEF was not looked into.
* The whole ``make handoff`` was not run, only ``make handoff-views`` and
  ``make handoff-demo``.
