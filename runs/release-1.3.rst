============================================================================
Run release-1.3: one clean-checkout sign-off of release 1.2 and the halt ECO
============================================================================

1. Run
======

A clean checkout of commit bc1d5a4, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release`` end to end with
no step run by hand. It built release 1.2's partition and top and the halt
ECO on that top, signed off all three against the release bars, and ran the
project's checks and the hand-off on the ECO top. The run began at 13:41
and ended at 16:10 with exit status 0, after 2 hours 29 minutes; no other
run shared the machine. The sign-off command compared the project with the
lock folder (``lock`` passed at all three).

============================================================== ========== ==========
step                                                           start      minutes
============================================================== ========== ==========
partition, synthesis to GDS, LEF, timing views and netlist     13:41      13
sign-off, partition (``signoff-part-i``)                       13:54      74
beside it: release 1.2's top to GDS, then the ECO stage        13:54      16
beside it: ECO top's scan shift, BIST, four-state, SLVT and    14:10      43
hold-buffer checks, then flat timing
sign-off, release 1.2's top (``signoff-top-g``)                15:08      62
sign-off, ECO top (``signoff-eco-b``), beside it               15:08      62
beside them: ``make eco-handoff``, then the ECO top's IR runs  15:09      44
IR budget of the ECO top, from ``signoff-eco-b``'s power       16:10      0
============================================================== ========== ==========

The three layouts are release 1.2's ``part-l7-o`` and ``top-ae`` and the
ECO top ``eco-halt-a``. Their DEFs equal, byte for byte, those of the release
run of 1.2, of the trial runs and of the clean-checkout runs of ``make
check`` at commits a4c477e and c784585 (MD5 543c5bbc..., 3ffaaa92... and
fc44fe0f...). The largest resident set of any one program was 10.6 GiB.

Commit bc1d5a4 is the one that the release run used. The commit that lands
this record adds only documents: this record, the rows of
``runs/runs.csv`` and the texts that name the runs.

2. Sign-off
===========

The three runs applied the release bars and ended SIGNOFF PASS, with
nothing open. The lines below are from their reports::

   SIGNOFF PASS tse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   tse_top_eco  frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
   tse_top_eco  goals cells_added 2 (at most 2), cells_moved 0 (at most 0), nets_rerouted 7 (at most 8)
   tse_top_eco  goals bench_cycles_per_event 4, bench_latency_cycles 24, die_area_um2 118,805 (at most 120,000)
   tse_part     slack setup/func/SS 0.019436 ns   hold/func/FF 0.011014 ns
   tse_top      slack setup/func/SS 0.010254 ns   hold/capture/FF 0.005863 ns
   tse_top_eco  slack setup/func/SS 0.010255 ns   hold/capture/FF 0.005863 ns
   tse_top_eco  slack hold/func/FF 0.008113 ns, u_broadcast.features_in[177] to u_broadcast.features_held[177]
   tse_top_eco  clocks port_skew/func/FF/clk 0.015904 ns (at most 0.033334)
   tse_top_eco  equiv 3499 of 3499 registers' next states proved equal to the synthesised netlist
   tse_top_eco  rtl 3469 of 3499 registers' next states proved equal to the RTL; 0 differences in 64 random runs
   tse_top_eco  ir drop/VDD 1.1547 % (at most 2), 8.08 mV at u_part1; drop/VSS 0.70629 %, at 131.54 mW
   tse_top_eco  drc: the deck ran on 250 of the die's 1248 windows, 0 judged markers
   tse_top_eco  coverage 100 % lines, 99.513 % branches
   tse_top_eco  mutants 27 of 30 (1 set aside), control 19 of 20
   tse_top      mutants 26 of 30 (1 set aside), control 19 of 20
   tse_part     mutants 28 of 30 (1 proved equivalent, 1 set aside), control 15 of 20
   tse_part, tse_top, tse_top_eco  record 15 of 15, 17 of 17, 17 of 17 items passed

The ECO top's sign-off reads the patched copy of the project in
``build/eco/src``: its equivalence and RTL checks, testbench, coverage and
mutants run on the patched RTL and testbench, whose 12 runs include
``halt`` and ``corners``. Its lock check compares the two locked files, as
the top's does. The top's second lock item, that the locked limits file of
the configuration's name is included, has nothing to compare for the name
``tse_top_eco``, since the locked limits carry no file of that name; the
ECO's configuration includes the top's locked limits file
(``signoff/tse_top.limits.toml``).

Every figure equals that of the run on the same layout before it:
``signoff-part-i`` those of ``signoff-part-h`` (release 1.2),
``signoff-top-g`` those of ``signoff-top-f`` (release 1.2), and
``signoff-eco-b`` those of the trial ``signoff-eco-a``, and the recorded
figures of each level stood within the record's tolerance, so nothing was
recorded again. Release 1.2 thus rebuilds and signs off unchanged beside
the ECO.

3. Project checks on the ECO top
================================

The project's checks ran on the partition ``part-l7-o`` and the ECO top in
the same run::

   scan shift      tse_part 9 chains of 1,322 to 1,323 flops, tse_top 36 chains of
                   1,419 to 1,421 flops with one lockup latch each, each shifts its length  PASS
   BIST netlist    five controllers, every macro, on the final netlists          PASS
   four-state      no control output unknown after reset, RTL and netlists       PASS
   SLVT share      tse_part 11.7%, tse_top 26.6% (5,365 of 20,198 cells)         PASS
   hold buffers    tse_part 1.97%, tse_top 6.65% of cell area (limit 7%)         PASS
   flat timing     every mode and corner met (worst hold +9.12 ps at FF)         PASS
   shift IR        tse_part 0.047%/0.043%, tse_top 0.560%/0.326% (VDD/VSS)        PASS
   IR budget       judged: simulated peak VDD 2.614%, VSS 1.660% at 1.25 x;
                   shift VDD 0.759%, VSS 0.462%; not judged: sign-off drops
                   scaled by peak/workload power, VDD 2.857%, VSS 1.917%         PASS

Flat timing met every mode and corner, with the same figures as on
release 1.2's top::

   func     SS  setup   +5.68   hold +21.76      func     FF  hold  +9.12
   shift    SS  setup +600.30   hold +21.76      shift    FF  hold  +9.48
   capture  SS  setup   +0.00   hold +21.76      capture  FF  hold  +9.12

The capture setup of 0 ps is at the lockup latches' D pins, where the
latches borrow time. Flat timing took 38 minutes.

4. Hand-off of the ECO top
==========================

``make eco-handoff`` wrote every view of the partition and the ECO top into
``build/handoff_eco``, 34 files with their sizes and SHA-256 in its
``manifest.csv``, and passed in 11 minutes. The GDS merge check and the pin
order check passed, the scan shift simulation shifted each chain by its
length, and the BIST of each of the five controllers passed on the final
netlists, with the patched testbench. Each corner's view was written in a
session of its own, from constraints without driving cells. The views
agreed with the routed levels within 1% or 0.5 ps at every corner::

   tse_part  slow: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 1.05 ps
   tse_part  typical: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 0.41 ps
   tse_part  fast: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 0.56 ps
   tse_top   slow: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.56 ps
   tse_top   typical: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.22 ps
   tse_top   fast: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.10 ps
   VIEW COMPARE PASS (each of the six)

The partition's views and the ECO top's LEF are the same files as in the
hand-off of release 1.2. The ECO top's timing views hold the same 5,634
tables as release 1.2's top's, and no entry differs by more than 0.80 ps
(the setup of ``ev_instrument[2]`` at the slow corner; 0.54 ps at the
typical and 0.48 ps at the fast corner), compared table by table with the
views of the release run of 1.2.

5. Not run here
===============

``make signoff`` does not run the ECO's equivalence check of the
equivalence checker (``make eco-equiv``) or its planted fault, nor the
floorplan, scan-structure and route checks; those are steps of ``make
check``, whose clean-checkout runs at commits a4c477e, c784585 and 81033d1
passed all 21 steps on the same layouts (the last in 29 minutes, after this
run), and which CI ran at commit bc1d5a4.
Release 1.2's top had no project checks in this run: its checks and
hand-off are those of the release run of 1.2 (run record "Run release-1.2:
one clean-checkout sign-off of both levels"), on the same DEFs.
