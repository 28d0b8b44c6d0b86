=====================================================================
Runs top-ab to top-ae: repeater lines for the partitions' test clocks
=====================================================================

On ``top-aa`` (release 1.1) the test clock pin of ``u_part3`` reached its
aim 58.7 ps late at the slow corner, with no delay cell that the routed ECO
could cut, and the top's hold repair padded the capture paths into
``u_part3`` instead. The aim is the pin's core clock arrival with the top's
own difference between its test and core clocks added, less a lead of
12 ps (run record "Runs top-z to top-aa: the partitions' test clocks and derated views"). These runs give each partition's pin a path
that can reach its aim. Figures of the layout's own timing are the flow's
reports at the slow corner; ``top-ab`` and the line experiments reuse the
placement of ``top-aa``, and ``top-ac`` to ``top-ae`` are built from
synthesis on the partition views of the same commit.

1. Cause
========

The four test clock ports sit on the west edge. The tree builder put
``u_part3``'s pin, 455 um from its port, on a branch of the ``test_clk4``
tree that also feeds the lockup latches of ``u_part3``'s chains, and gave
the pin a leaf of its own two levels below the last shared buffer. Its
routed path on ``top-aa``, falling edge::

   test_clk4 (in)                         0.0
   clkbuf_0_test_clk4       BUFx16f      57.1   x  51 um
   clkbuf_1_0_0_test_clk4   BUFx16f     116.6   x 170 um
   clkbuf_2_0_0_test_clk4   BUFx16f     184.0   x 305 um
   clkbuf_3_0__f_test_clk4  BUFx8       258.2   x 455 um, drives 3.6 fF
   clkbuf_leaf_0_test_clk4  BUFx12f     280.5   drives the pin alone
   u_part3/test_clk                     281.0

The last two buffers drive nothing but the pin and cost 72 ps. The chain
of delay cells ahead of each pin can only lengthen the path, so the tree
fixed ``u_part3`` late.

2. Repeater lines
=================

The tree stage now builds the trees with the pins in place, because the
tree builder balances the lockup latches of ``test_clk3`` and
``test_clk4`` against the partition's own clock latency, and then moves
each pin onto a line of repeaters from its port (commit a74664e). The
branch that fed the pin alone is taken out. A first trial that took the
pins off before the trees were built left the latches on short trees,
192 ps against 530 ps before; the shift path from each latch into the
top then missed setup by up to 116 ps, and capture mode missed by 215 ps
from ``scan_en`` through ``u_part2`` into its latches.

The segment and the cell were chosen on the tree stage's estimate of
``u_part3``'s line, from the same placement, and the best two were routed.

========================= ======== ============== ===================
line                      segments tree stage,    routed, after the
                                   no delay cell  ECO (from led aim)
========================= ======== ============== ===================
BUFx16f SLVT, 90 um       6        +4.1 ps        +33.0 ps (top-ab)
BUFx16f SLVT, 60 um       8        +24.7 ps       not routed
BUFx24 SLVT, 60 um        8        +60.0 ps       not routed
BUFx16f SLVT, 120 um      4        -6.2 ps        not routed
BUFx16f SLVT, 160 um      3        +1.0 ps        not routed
INVx11 SLVT, 60 um        8        -14 ps         +60.2 ps (top-ab-i60)
INVx13 SLVT, 80 um        6        -11 ps         +47.6 ps (top-ab-i80)
========================= ======== ============== ===================

The inverter lines read fastest on the estimate and slowest once routed,
so the line keeps BUFx16f in SLVT at 90 um. On ``top-ab`` every routed
segment of 76 um took about 38 ps, 27 ps of it in the buffer, and the
line still reached ``u_part3``'s pin 33.0 ps behind its led aim, because
routing added 17 to 25 ps to every line over the tree stage's estimate.

3. The top's test clock at its port
===================================

The line alone cannot bring ``u_part3`` to its aim from the west edge, so
the tree stage delays ``test_clk0`` at its port, ahead of its tree, its
lockup latches and the clock mux, until every line reaches its pin 37 ps
ahead of its aim on the estimate: the routing's addition and the ECO's
lead. Every aim moves by the same delay, and each partition keeps delay
cells that the routed ECO can cut. On ``top-ac`` one cell at the port
moved the top's test clock by 50 ps::

   cts: 1 delay cells at the test_clk0 port, every partition line 50.4 ps or more ahead of its aim
   cts: u_part3 test clock +5.8 ps from its aim after 3 delay cells

Routed, with the couplings at the wires' far ends (run record "Extraction of the routed top against sign-off's"),
the lines came out 33 to 40 ps later than estimated. The routed repair
then padded the partitions' inputs against test clocks that the ECO stage
trimmed only afterwards: 270, 270, 31, 30 and 30 hold buffers in its
rounds, and 6.36% of the cell area at the end. The chains are now cut
once on the extracted wires before the routed repair, and again in the
ECO stage where they still stand late. On ``top-ad`` the routed repair
added 18 hold buffers in place of 631, and the ECO stage found every pin
at its aim::

   eco: u_part0 test clock -0.4 ps from its aim at the slow corner, 9 delay cells; 0 taken out
   eco: u_part3 test clock +11.0 ps from its aim at the slow corner, 0 delay cells; 0 taken out

4. Results
==========

``top-ae`` is the same flow on the partition layout ``part-l7-o``, whose
views changed with the view writer and the extraction (run record "Run views: the timing views of both levels against the routed levels",
run record "Extraction of the routed top against sign-off's"). Its test clock pins, from
``final_test_clocks.txt``::

   u_part0  test_clk1  arrival  219.7 ps  +12.1 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner
   u_part1  test_clk2  arrival  217.5 ps  +11.5 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner
   u_part2  test_clk3  arrival  264.1 ps  +9.7 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner
   u_part3  test_clk4  arrival  259.1 ps  +5.5 ps from its aim (12 ps ahead of the core clock alignment) at the slow corner

Every pin now stands within 12.1 ps behind its led aim, that is within
0.1 ps of the core clock alignment or ahead of it. The table compares the
layouts. The offsets are from the led aim after the ECO stage.

================================ ========= ========= ========= ========= =========
figure                           top-aa    top-ab    top-ac    top-ad    top-ae
================================ ========= ========= ========= ========= =========
u_part0 offset (ps)              +2.7      +4.2      -0.4      -0.4      +12.1
u_part1 offset (ps)              +2.0      +12.6     +6.6      +6.5      +11.5
u_part2 offset (ps)              +4.4      +7.8      +11.4     +11.6     +9.7
u_part3 offset (ps)              +58.7     +33.0     +10.9     +11.0     +5.5
hold buffers, share of cell area 5.63%     5.30%     6.36%     5.81%     6.65%
layout setup / hold (ps)         0 / 9.16  0 / 9.20  0 / 9.19  0 / 9.19  0 / 9.12
global-route overflow            0         0         0         0         0
================================ ========= ========= ========= ========= =========

The hold-buffer share follows the placement more than the test clocks:
``top-ad`` and ``top-ae`` differ only in the partition views that their
synthesis and placement read. On ``top-ae`` the ECO stage judged 746 hold
buffers spare, took them out, and put 751 back on ends under its 9 ps
margin.

5. Not checked here
===================

The experiments' sign-off timing was not run; the sign-off figures of the
chosen flow are those of the release run (run record "Run release-1.2: one clean-checkout sign-off of both levels").
