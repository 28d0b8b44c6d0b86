===========================================================
Run release-1.2: one clean-checkout sign-off of both levels
===========================================================

1. Run
======

A clean checkout of commit e8d9f25, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release`` end to end with
no step run by hand, and ``make handoff`` followed on the same build. The
run began at 02:00, ``make signoff`` ended at 07:17 with exit status 0, and
the hand-off ended at 07:30 with exit status 0. Other runs shared the
machine: a clean-checkout run of ``make check`` in the first 34 minutes,
and ``make handoff`` and the project's targets on that run's build from
05:05 to 06:50. The sign-off command compared the project with the lock
folder (``lock`` passed at both levels).

=========================================== ========== ==========
step                                        start      minutes
=========================================== ========== ==========
synthesis to GDS, partition and top         02:00      26
sign-off, partition (``signoff-part-h``)    02:26      74
sign-off, top (``signoff-top-f``)           03:40      133
``make checks targets``                     05:53      84
``make handoff``                            07:17      13
=========================================== ========== ==========

The layouts are ``part-l7-o`` and ``top-ae``. Their DEFs equal, byte for
byte, those of the trial runs of the same names and those of the run of
``make check`` beside this one (MD5 543c5bbc... and 3ffaaa92...). The
sign-off figures recorded from the trial layouts at commit cad99ef stood
within the record's 2%, so nothing was recorded again. Commit e8d9f25
differs from cad99ef only in the layout pictures and the tool notes.

2. Sign-off
===========

Both runs applied the release bars and ended SIGNOFF PASS, with nothing
open: ``signoff-part-h`` with 29 checks passed, and ``signoff-top-f`` with
30. The lines below are from their reports::

   SIGNOFF PASS tse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tse_part  slack setup/func/SS 0.019436 ns   hold/func/FF 0.011014 ns
   tse_top   slack setup/func/SS 0.010254 ns   hold/capture/FF 0.005863 ns
   tse_top   slack hold/func/FF 0.008113 ns, u_broadcast.features_in[177] to u_broadcast.features_held[177]
   tse_top   clocks port_skew/func/FF/clk 0.015904 ns (at most 0.033334)
   tse_part  ir drop/VDD 0.28814 % (at most 0.4), 2.02 mV at sram_clock_buffer6639, at 29.04 mW
   tse_part  ir drop/VSS 0.261 % (at most 0.4)
   tse_top   ir drop/VDD 1.1547 % (at most 2), 8.08 mV at u_part1, at 131.54 mW
   tse_top   ir drop/VSS 0.70629 % (at most 2)
   tse_part  drc: the deck ran on 46 of the die's 228 windows, 0 judged markers
   tse_top   drc: the deck ran on 250 of the die's 1248 windows, 0 judged markers
   tse_part  mutants 28 of 30 (1 proved equivalent, 1 set aside), control 15 of 20
   tse_part  coverage 99.546 % lines, 98.837 % branches
   tse_top   mutants 26 of 30 (1 set aside), control 19 of 20
   tse_top   coverage 100 % lines, 99.511 % branches
   tse_top   goals bench_cycles_per_event 4, bench_latency_cycles 24, die_area_um2 118,805 (at most 120,000)
   tse_part  record 15 of 15 items passed; tse_top record 17 of 17

The partition's figures equal those of the trial run ``signoff-part-g`` on
the same layout, and the top's equal the figures recorded from the trial
layout ``top-ae``. The top's setup slack of 0 ps in shift and capture is at
the lockup latches' D pins, where the latches borrow time. Its worst hold,
+5.86 ps in shift and capture at the fast corner, runs from the broadcast
register ``u_broadcast.bcast_features[92]`` into the scan input of the
first stage of ``u_top_ctrl.u_sync_part_busy``; on ``top-aa`` in release
1.1 it was +3.56 ps, in capture mode from ``u_part0``'s maintenance busy
flag into the same synchronizer. The partition's control mutants were 16
of 20 in release 1.1 on the same RTL and testbench, and 15 now; the
mutants caught are listed in the reports' mutant tables.

3. Project checks
=================

``make checks targets`` ran on the release build::

   scan shift      tse_part 9 chains of 1,322 to 1,323 flops, tse_top 36 chains of
                   1,419 to 1,421 flops with one lockup latch each, each shifts its length  PASS
   BIST netlist    five controllers, every macro                                  PASS
   four-state      no control output unknown after reset, RTL and netlists       PASS
   SLVT share      tse_part 11.7%, tse_top 26.6% of cells (limit 28%)             PASS
   hold buffers    tse_part 1.97%, tse_top 6.65% of cell area (limit 7%)          PASS
   flat timing     every mode and corner met (worst hold +9.12 ps at FF)          PASS
   shift IR        tse_part 0.047%/0.043%, tse_top 0.560%/0.326% (VDD/VSS)         PASS
   peak IR         tse_part 0.298%/0.289%, tse_top 1.793%/1.039%                   (summed below)
   IR budget       judged: simulated peak VDD 2.614%, VSS 1.660% at 1.25 x;
                   shift VDD 0.759%, VSS 0.462%; not judged: sign-off drops
                   scaled by peak/workload power, VDD 2.857%, VSS 1.917%          PASS

Flat timing met every mode and corner::

   func     SS  setup   +5.68   hold +21.76      func     FF  hold  +9.12
   shift    SS  setup +600.30   hold +21.76      shift    FF  hold  +9.48
   capture  SS  setup   +0.00   hold +21.76      capture  FF  hold  +9.12

The capture setup of 0 ps is at the lockup latches' D pins, where the
latches borrow time. Across the partition boundary the worst paths were
capture hold at FF +11.46 ps (top into ``u_part3``, from
``u_weight_lookup.g_memory[3].weight_word[8]``) and functional setup at SS
+52.20 ps (top into ``u_part3``, from ``u_broadcast.bcast_features[147]``).
The capture hold from ``u_part0``'s maintenance busy flag into the top's
synchronizer read +20.33 ps at FF (+18.40 ps on ``top-aa``). Flat timing
took 40 minutes, in two sessions side by side.

4. Hand-off
===========

``make handoff`` wrote every view of both levels, 34 files with their
sizes and SHA-256 in ``build/handoff/manifest.csv``, and passed. The GDS
merge check and the pin-order check passed, the scan shift simulation
shifted each of the nine partition chains (1,322 to 1,323 flops) and the 36
top chains (1,419 to 1,421 flops, one lockup latch each) by its length, and
the BIST of each of the five controllers passed on the final netlists. Both
levels' timing views agreed with the routed levels within 1% or 0.5 ps at
every corner, the partition's compared for the first time::

   tse_part  slow: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 1.05 ps
   tse_part  typical: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 0.41 ps
   tse_part  fast: 480 arcs on 27 ports, 0 outside 1% or 0.5 ps, 0 into a latch not compared, largest difference 0.56 ps
   tse_top   slow: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.56 ps
   tse_top   typical: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.22 ps
   tse_top   fast: 560 arcs on 27 ports, 0 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 1.10 ps
   VIEW COMPARE PASS (each of the six)

The largest differences are pessimistic clock-to-output figures of
``ring_out_data`` and ``scan_out`` (1.56 ps at the top, 1.05 ps at the
partition, both at the slow corner); the largest optimistic ones are the
paths from ``scan_en`` to ``scan_out``, 0.29 to 0.41 ps (Javari-TSE
Hand-off, section 2.3).

5. Before and after the fixes of release 1.2
============================================

The table compares the top of release 1.1 (``top-aa``, sign-off run
``signoff-top-e``) with that of release 1.2 (``top-ae``,
``signoff-top-f``). Test clock offsets are from each pin's led aim at the
slow corner, after the ECO stage (run record "Runs top-ab to top-ae:
repeater lines for the partitions' test clocks").

======================================= ============ ============
figure                                  release 1.1  release 1.2
======================================= ============ ============
``u_part0`` test clock offset           +2.7 ps      +12.1 ps
``u_part1`` test clock offset           +2.0 ps      +11.5 ps
``u_part2`` test clock offset           +4.4 ps      +9.7 ps
``u_part3`` test clock offset           +58.7 ps     +5.5 ps
top hold buffers, share of cell area    5.63%        6.65%
top sign-off hold slack                 +3.56 ps     +5.86 ps
top sign-off setup slack, func          +36.4 ps     +10.3 ps
top view arcs outside the tolerance     24, 53, 85   0, 0, 0
partition view arcs outside             not compared 0, 0, 0
======================================= ============ ============

A pin 12 ps behind its led aim stands at the core clock alignment. The
hold-buffer share rose although ``u_part3``'s capture paths no longer need
padding, because it follows the placement more than the test clocks
(``top-ad`` and ``top-ae``, which differ only in the partition views that
their synthesis read, gave 5.81% and 6.65%). The top's functional setup
slack fell from +36.4 to +10.3 ps on the same constraints. Its worst path
is now ``u_score.partials[86]`` to ``u_score.total[19]``, in the score
adder; why it lost 26 ps between the two layouts was not traced.
