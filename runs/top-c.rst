============================================
Run top-c: test clock wires and routed slack
============================================

1. Failures
===========

Run ``top-c`` was the first top to reach detailed routing. It routed with no
router violations, but it failed in two ways.

The test clocks are no clocks of the functional constraints, so neither the
tree builder nor the electrical repair buffered their nets. test_clk3 and
test_clk4 run from the west edge to ``u_part2`` and ``u_part3`` and to eight
lockup latches each, and arrived with slews of 2.4 ns::

   scan_lockup_31/CLK        320.00 2367.78 -2047.78 (VIOLATED)
   u_part3/test_clk          319.23 2358.98 -2039.74 (VIOLATED)

Setup missed by 59.6 ps after routing (+16.0 ps after the clock tree) on the
sum of the four partial sums and the bias, a 40-bit five-operand add of
about 660 ps of logic between two registers of ``u_score``::

   Startpoint: u_score.partials[126]$_DFF_P_
   Endpoint: u_score.total[31]$_DFF_P_
   -59.64   slack (VIOLATED)

Repair on the global routes had left it at -63.1 ps.

2. Fixes
========

The clock stage now builds a tree of its own on every test clock port's net
(``clock_tree_synthesis -clk_nets``), after the functional trees, which it
leaves as they are: at the top one buffer for test_clk1, three for
test_clk2, 22 and 23 for test_clk3 and test_clk4 and 12 from test_clk0 to the
clock muxes. The route stage now repairs on extracted wires after detailed
routing, routing and extracting again after each round and taking back the
rounds that lose (the second of five rounds was kept).

3. Results
==========

The table gives the top before and after, setup at the slow corner and hold
at the fast corner on extracted wires.

======= ========== ========== ========== ======== ===== ==================
run     setup (ps) TNS (ps)   hold (ps)  overflow DRC   worst clock slew
======= ========== ========== ========== ======== ===== ==================
top-c   -59.6      -353.4     -2.2       26       0     2,368 ps
top-d   +15.4      0          +2.8       2        0     none over limit
======= ========== ========== ========== ======== ===== ==================

The ``u_score`` sum stays the top's longest path. It closes in the flow's
view with little to spare, and the specification's latency budget has two
spare cycles that would let it be split.

4. Not checked
==============

Sixteen signal pins remain over the 320 ps slew limit (scan inputs and
lockup latch outputs among them). Hold buffers are 17.3% of the top's cell
area, against the specification's 7% (run record ``top-hold``).
