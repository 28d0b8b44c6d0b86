=====================================================================
Runs top-z to top-aa: the partitions' test clocks and derated views
=====================================================================

The release run of commit 2915ff6 (run record "Run release-1.0: one clean-checkout sign-off of both levels") passed the
sign-off of both levels, but flat timing across the levels missed capture
hold at the fast corner by 0.75 ps, from the top's weight lookup into
``u_part3``. These runs find the causes and mend them. Each trial reuses the
partition layout ``part-l7-n``, whose DEF is unchanged throughout (MD5
7170912c...). Figures of the layout's own timing are the flow's reports;
figures named sign-off come from ``signoff run --only slack,electrical,clocks``
on the trial, and flat figures from ``scripts/flat_timing``.

1. top-z: the last delay cell of a test clock chain
===================================================

The tree stage puts delay cells ahead of each partition's test clock pin
until the pin is clocked as its core clock pin is, with the top's own
difference between its test and core clocks added. The loop judged the next
cell by half the step of the last one, and started from a step of zero, so
``u_part3``, about 1 ps early, took one cell of about 15 ps and ended
16.5 ps late. Commit 3ffd307 keeps a cell only where it leaves the pin nearer
its aim than it was without it, and takes it out again otherwise. On
``top-z`` the tree stage logged::

   cts: u_part0 test clock +4.7 ps from its aim after 12 delay cells
   cts: u_part1 test clock -4.3 ps from its aim after 7 delay cells
   cts: u_part2 test clock +3.3 ps from its aim after 3 delay cells
   cts: u_part3 test clock: a delay cell would leave it +16.5 ps from its aim, taken out (-4.6 ps without it)

The placement is that of ``top-y``. Hold buffers came to 6.66% of the cell
area, and the layout's timing to 0 ps of setup and +9.03 ps of hold. Flat
timing in capture mode then missed at the fast corner by 0.55 ps, on
another partition::

   u_broadcast.bcast_features[22] (test_clk0) -> u_part0/u_input.features_level0[22] (test_clk1)
   launch clock 268.4, data at the pin 300.2, two hold cells inside u_part0 (66.0) -> 366.2
   capture clock at the register 356.4 + uncertainty 8.0 + hold time 2.4    -> 366.7   slack -0.55

The top's own timing, which takes the partition from its view, gave the same
input +10.06 ps. The worst capture input of every partition showed the same
gap between the two:

========= =================== =========== ====== =====
partition input               by the view flat   gap
========= =================== =========== ====== =====
u_part0   bcast_features[22]  +10.06      -0.55  10.6
u_part1   bcast_features[285] +41.27      +30.51 10.8
u_part2   bcast_weights[55]   +31.36      +20.40 11.0
u_part3   bcast_weights[56]   +25.05      +14.24 10.8
========= =================== =========== ====== =====

Two causes stood behind the miss.

* The views carried no derate. A setup or hold arc at a partition input
  holds the partition's clock path to the register (about 190 ps from the
  pin at the fast corner) and its data path (66 ps of hold cells here). Flat
  timing derates both by 5%, 12.8 ps on this path; the top's derate reaches
  only the view's delay arcs, not its checks. The gap does not follow the
  test clock's slew at the pin (5 to 13 ps among the four), which rules out
  the slew.
* The test clock chains came out later than aimed. Timed on the extracted
  wires at the slow corner, the four pins stood +32.2, +10.8, +25.0 and
  -1.4 ps from the aim, against +4.7, -4.3, +3.3 and -4.6 ps on the tree
  stage's placement estimates: each chain of delay cells spreads on
  legalization and gains wire once routed.

2. top-z2: a lead at the tree stage (rejected)
==============================================

Commit aedf773 aimed the test clocks 12 ps early at the tree stage. That
moved two chains by one cell, and the layout that followed differed from
``top-z`` from the tree on. Detailed routing left hold at -44.1 ps on the
event inputs, and the routed repair added 3,662 hold buffers on 172 ends:
hold buffers 10.75% of the cell area against less than 7%, and setup
-7.55 ps. A second detailed route of its ``5_1_grt`` database read
``ev_instrument[6]`` at -29.74 ps in functional mode at the slow corner,
with the port register's clock (558.5 ps, late) 114.9 ps after the input
delay's reference register (443.6 ps, early). The lead was taken out again
(commit 26f4376), and the test clocks are aimed on the routed database
instead, where no other part of the layout moves.

3. top-z3: the test clocks aimed on the extracted wires
=======================================================

Commit 7271759 adds a first step to the routed ECO: on the extracted wires
it times each test clock pin at the slow corner against the same aim, less
a lead of 12 ps, and cuts the chain from the pin end to the length that
brings the pin nearest that point. It only shortens a chain. On
``top-z3`` (the tree and routing of ``top-z``)::

   eco: u_part0 test clock +44.2 ps from its aim at the slow corner, 12 delay cells; 2 taken out, +2.3 ps expected
   eco: u_part1 test clock +22.8 ps from its aim at the slow corner, 7 delay cells; 1 taken out, -1.4 ps expected
   eco: u_part2 test clock +37.0 ps from its aim at the slow corner, 3 delay cells; 2 taken out, -5.0 ps expected
   eco: u_part3 test clock +10.6 ps from its aim at the slow corner, 0 delay cells; 0 taken out, +10.6 ps expected

Routed again, the pins stood +8.5, +5.6, +1.3 and +10.5 ps from the led aim
(``final_test_clocks.txt``), that is 3.5, 6.4 and 10.7 ps ahead of the
alignment for the first three. Hold buffers 6.67%, layout setup 0 ps, hold
+8.99 ps. Flat timing met every capture check (worst input +14.09 ps, into
``u_part3``), and now missed functional setup at the slow corner by 6.58 ps
(TNS -125.07 ps), from the broadcast registers into ``u_part3``: the view's
missing derate on the setup side. The partition's slow view gave
``bcast_features[214]`` a setup arc of -42.61 ps against ``clk``; the same
view written with the derate gives -21.32 ps.

Sign-off timing of ``top-z3`` passed, with hold at +0.056 ps at the fast
corner on ``u_broadcast.features_in[257]`` to ``features_held[257]``, a path
inside the top that the layout's timing read at +9.49 ps: sign-off's capture
clock arrived 6.8 ps later and its reconvergence credit was 2.5 ps smaller.

4. top-aa: views with the on-chip variation
===========================================

Commit d150ac0 writes both levels' timing views from constraints that
carry the 5% derate of cells and wires (10% on the SRAMs). The writer
applies it to the setup and hold arcs and leaves the clock-to-output arcs
as they were, which the top derates as it derates any cell. In the
partition's views the check arcs grew by about 21 ps at the slow corner and
12 to 13 ps at the fast one, and the clock pin's latency by 0.5 to 0.8 ps.
The top was built again from synthesis on these views (commit 32b4d04).

The tree stage left ``u_part3``'s test clock 45.8 ps late with no delay cell:
its pin hangs on a leaf of the ``test_clk4`` tree, which the chain can only
lengthen. The routed ECO cut one, two and one cells from the other three
chains::

   u_part0  test_clk1  arrival  172.8 ps  +2.7 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner
   u_part1  test_clk2  arrival  190.5 ps  +2.0 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner
   u_part2  test_clk3  arrival  193.4 ps  +4.4 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner
   u_part3  test_clk4  arrival  248.3 ps  +58.7 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner

The hold repair, which now reads the partition inputs as flat timing does,
covered ``u_part3``. The results:

=================================== ========= ========= =========
figure                              top-y     top-z3    top-aa
=================================== ========= ========= =========
hold buffers, share of cell area    6.57%     6.67%     5.63%
global-route overflow               0         0         0
layout setup / hold (ps)            0 / 9.17  0 / 8.99  0 / 9.16
sign-off setup, func SS (ps)        +14.6     (passed)  +36.4
sign-off hold, worst (ps)           +5.8      +0.056    +3.56
sign-off port skew (ps, limit 33.3) 24.6      (passed)  16.8
flat func SS setup (ps)             +15.8     -6.58     +15.79
flat capture FF hold (ps)           -0.75     +8.86     +9.11
=================================== ========= ========= =========

The flat timing of ``top-aa`` met every mode and corner::

   func     SS  setup  15.79   hold 17.50      func    FF  hold  9.11
   shift    SS  setup 555.90   hold 18.06      shift   FF  hold  9.11
   capture  SS  setup   0.00   hold 17.38      capture FF  hold  9.11
   worst across the boundary: capture FF hold +13.77 ps, top -> u_part3;
   func SS setup +66.54 ps, u_part0 -> top

The capture setup of 0 ps is at the lockup latches' D pins, where the
latches borrow time.

``top-aa``'s sign-off hold of +3.56 ps, thinner than ``top-y``'s +5.8 ps, is
in capture mode at the fast corner, from ``u_part0``'s maintenance busy flag
into its synchronizer's first stage at the top (``test_clk1`` to
``test_clk0``). It is one of the paths out of a partition that the 12 ps
lead shortens. Flat timing read the same path at +18.40 ps, so the view is
the pessimistic side there; why the two differ by 15 ps on this path was not
found. In functional mode the flag crosses from ``clk`` to ``ring_clk`` and
is not timed for hold.
