===============================================================
Runs top-h and top-i: port register tree and test clock balance
===============================================================

1. Causes
=========

Run ``top-g`` closed in the flow's functional timing, but 17.3% of its cell
area was hold buffers (run record ``top-hold``), and it had never been timed
in the test modes. Four causes were found.

* The tree builder clocked the 512 ``features_in`` registers 58 ps after
  the mean arrival that the event ports' delays count from, so every feature
  bit took about 73 ps of hold buffers. Sign-off also holds the port
  registers to 33 ps of that mean.
* Each input port's minimum delay counts from the register nearest the
  mean, which the constraints pick as they are read. The flow read them
  before the wires were estimated, and a second reading behind the tree
  added the test clock's delays to those of the first reading, which had no
  reference register. Hold repair then saw the tester's inputs several
  hundred picoseconds too early.
* In capture the partitions take aligned pulses on test_clk1 to test_clk4,
  whose trees reached ``u_part0`` to ``u_part2`` 100 to 400 ps before the
  top's registers took test_clk0 (the top's flow never timed the test
  clocks).
* Global-route repair padded hold on about 5,500 ends that met it, while
  setup missed by 184 ps on the nets to ``u_part3``.

2. Fixes
========

The layout reads ``constraints/tse_top.flow.sdc``, which times the core,
ring and test clocks together (the test clocks aligned as in capture) with
``test_mode`` and ``scan_en`` free. The clock stage takes the registers at
the event and score ports off their nets before the tree is built, gives
them a tree of their own from a buffer beside the clock mux, and then puts
delay cells ahead of that buffer until the port registers sit 15 ps before
the mean arrival, taken over the slow and fast corners (eight delay cells).
It then puts delay cells ahead of each partition's test clock pin until the
pin is clocked as its core clock pin is, plus the top's own difference
between test_clk0 and clk. Every port delay is taken off before the
constraints are read again, and the wires are estimated before each
reading. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67).
At the global routes, setup is repaired first and hold only at the ends
that miss its margin.

3. Results
==========

The table compares the routed top before and after. Setup is at the slow
corner and hold at both, on extracted wires, in the flow's own timing
(functional alone for ``top-g``, all clocks for ``top-h``).

=============================== ============== ==============
figure                          top-g          top-h
=============================== ============== ==============
setup slack (ps)                +10.59         0.00
hold slack (ps)                 +2.84          +1.88
hold buffers                    7,428          2,887
hold buffers, share of area     17.3%          7.05%
port registers from the mean    +58 ps         -24.8 to -14.1 ps (slow)
pins over the slew limit        16             8
router violations               0              0
=============================== ============== ==============

The flow's report of the port registers::

   slow     mean   371.2 ps  port registers  -24.8 to  -14.1 ps  limit 33.3 ps  578 registers MET
   fast     mean   225.2 ps  port registers  -21.2 to  -16.7 ps  limit 33.3 ps  578 registers MET

Trials on the same placement set the port aim: 0 ps left 13.3% of hold
buffers without the delay cells, -15 ps with them 8.05% after the tree,
and -22 ps 7.58% but 28 ps from the mean at the slow corner.

4. With the partition's latest views
====================================

Run ``top-i`` is the same flow on the views of run ``part-l7-h``, the
partition that is signed off. The mean clock arrival of the top's
registers rose from 392 to 501 ps at the slow corner after the tree, since
the builder balances them against the partitions' inner latency (307 to
345 ps in the new view), and the routed top came out far worse.

=============================== ============== ==============
figure                          top-h          top-i
=============================== ============== ==============
partition views                 part-l7-g      part-l7-h
setup slack (ps)                0.00           -171.13
setup TNS (ps)                  0              -25,070
hold slack (ps)                 +1.88          +2.05
hold buffers, share of area     7.05%          11.55%
global-route overflow (tracks)  2              61
=============================== ============== ==============

The worst setup paths are a BIST compare inside ``u_weight_lookup``
(-171 ps) and ``bcast_features`` into ``u_part3`` (-145 ps). The cause of
the rise in latency and of the new misses was not found in this run.

5. Open
=======

The hold share stayed just over 7% in ``top-h`` and rose with the latency
in ``top-i``. Most of what is left pads the event inputs (740 ends, 57 ps each before repair). The clock mux of the RTL is
mapped to an OA222 whose two inputs both carry each clock, and its early
and late arcs differ by 28 ps at the slow corner, which reaches every
input's hold check with no common-path credit. A mux cell that passes each
clock through one input would remove that spread. The top's whole
sign-off was not run on either layout.
