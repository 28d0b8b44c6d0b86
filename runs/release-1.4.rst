=======================================================================================
Run release-1.4: one clean-checkout sign-off with the peak activity of a complete model
=======================================================================================

1. Run
======

A clean checkout of commit 75dae67, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release`` end to end with
no step run by hand. It built release 1.2's partition and top and the halt
ECO on that top, signed off all three against the release bars, and ran the
project's checks and the hand-off on the ECO top. The run began at 02:53
and ended at 04:49 with exit status 0, after 1 hour 56 minutes. A clean-checkout
run of ``.ci/run`` at commit 75dae67 shared the machine from 02:54 to
03:31. The sign-off command compared the project with the lock folder
(``lock`` passed at all three).

============================================================== ========== ==========
step                                                           start      minutes
============================================================== ========== ==========
partition, synthesis to GDS, LEF, timing views and netlist     02:53      8
sign-off, partition (``signoff-part-j``)                       03:01      56
beside it: release 1.2's top to GDS, then the ECO stage        03:01      15
beside it: ECO top's scan shift, BIST, four-state, SLVT and    03:16      28
hold-buffer checks, then flat timing
sign-off, release 1.2's top (``signoff-top-h``)                03:57      52
sign-off, ECO top (``signoff-eco-c``), beside it               03:57      49
beside them: ``make eco-handoff``, then the ECO top's IR runs  03:57      48
IR budget of the ECO top, from ``signoff-eco-c``'s power       04:49      0
============================================================== ========== ==========

The three layouts are release 1.2's ``part-l7-o`` and ``top-ae`` and the
ECO top ``eco-halt-a``. Their DEFs equal, byte for byte, those of the
release runs of 1.2 and 1.3 (MD5 543c5bbc..., 3ffaaa92... and
fc44fe0f...), although the ECO stage now writes its global route's
congestion table and tests the router's report before it saves. The largest
resident set of any one program was 11.0 GiB.

An earlier attempt at commit c11d77e, with the ``peak`` run in both tops'
sign-off run lists, ended SIGNOFF FAIL at the ECO top on the design check
(``bench/runs``: 13 runs, at most 12), after SIGNOFF PASS at the partition
and at release 1.2's top and with every project check and the hand-off of
the ECO top passing. Commit 75dae67 took the run out of the ECO top's list
and runs it on the patched RTL in ``make check``. The attempt's build folder
was not kept, and its sign-off runs are not named.

Commit 75dae67 is the one that the release run used. The commit that lands
this record adds documents and the results of the group study of section
4: this record, the rows of ``runs/runs.csv`` and the texts that name the
runs.

2. Sign-off
===========

The three runs applied the release bars and ended SIGNOFF PASS, with
nothing open. The lines below are from their reports::

   SIGNOFF PASS tse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   tse_top_eco  frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
   tse_top_eco  goals cells_added 2 (at most 2), cells_moved 0 (at most 0), nets_rerouted 7 (at most 8)
   tse_part     slack setup/func/SS 0.019436 ns   hold/func/FF 0.011014 ns
   tse_top      slack setup/func/SS 0.010254 ns   hold/capture/FF 0.005863 ns
   tse_top_eco  slack setup/func/SS 0.010255 ns   hold/capture/FF 0.005863 ns
   tse_top      bench run/test=peak BENCH PASS; gatesim synth/test=peak, final/test=peak passes from seed1, seed2, seed3, ones
   tse_top      bench rtl_simulation_s 85.3 (twelve runs)
   tse_part     ir drop/VDD 0.28814 % (at most 0.4), 2.02 mV at sram_clock_buffer6639, at 29.04 mW
   tse_top_eco  ir drop/VDD 1.1547 % (at most 2), 8.08 mV at u_part1; drop/VSS 0.70629 %, 4.94 mV at u_part1, at 131.54 mW
   tse_top_eco  coverage 100 % lines, 99.513 % branches
   tse_top_eco  mutants 27 of 30 (1 set aside), control 19 of 20
   tse_top      mutants 26 of 30 (1 set aside), control 19 of 20; coverage 100 % lines, 99.511 % branches
   tse_part     mutants 28 of 30 (1 proved equivalent, 1 set aside), control 16 of 20 (2 set aside)
   tse_part, tse_top, tse_top_eco  record 15 of 15, 17 of 17, 17 of 17 items passed

Every figure equals that of release 1.3's run on the same layout
(``signoff-part-i``, ``signoff-top-g``, ``signoff-eco-b``) but for the
partition's control mutants, caught 16 of 20 where ``signoff-part-i``
caught 15 of 20 on the same RTL and testbench, with two set aside. The
recorded figures of each level stood within the record's tolerance, so
nothing was recorded again. Release 1.2's top ran the new ``peak`` run
among its twelve, on RTL and from every start on both netlists. The ECO
top's list does not hold it (section 1).

3. Project checks on the ECO top
================================

The project's checks ran on ``part-l7-o`` and the ECO top in the same run,
with the figures of release 1.3 but for the peak IR drop::

   scan shift, BIST netlist, four-state                                          PASS
   SLVT share      tse_part 11.7%, tse_top 26.6% (5,365 of 20,198 cells)         PASS
   hold buffers    tse_part 1.97%, tse_top 6.65% of cell area (limit 7%)         PASS
   flat timing     func SS setup +5.68 ps, FF hold +9.12 ps; shift FF hold +9.48 PASS
   shift IR        tse_part 0.047%/0.043%, tse_top 0.560%/0.326% (VDD/VSS)        PASS
   peak activity   1000 events from 566797.3 to 569461.3 ns, window 566818.7 to
                   569461.3 ns (3964 core cycles); peak run 469 s, activity 683 s  PASS
   func IR         tse_part 2.090 mV (0.299%) VDD, 2.039 mV (0.291%) VSS;
                   tse_top 13.413 mV (1.916%) VDD, 7.768 mV (1.110%) VSS          PASS
   IR budget       judged: simulated peak VDD 2.768%, VSS 1.751% at 1.25 x;
                   shift VDD 0.759%, VSS 0.462%; not judged: sign-off drops
                   scaled by peak/workload power, VDD 3.039%, VSS 2.040%         PASS

The budget's power and worst points, as ``ir-budget`` printed them::

   level     sign-off mW  sign-off run          peak mW  peak/sign-off  shift mW
   tse_part  29.04        test=workload,part=0  49.56    1.707          14.42
   tse_top   131.54       test=workload         220.93   1.680          64.89

   level     rail  workload %  at um                                  peak %  at um                                  drop ratio
   tse_part  VDD   0.288       sram_clock_buffer6639 (70.96, 182.25)  0.299   sram_clock_buffer6639 (70.96, 182.25)  1.036
   tse_part  VSS   0.261       sram_clock_buffer6617 (9.13, 144.18)   0.291   sram_clock_buffer6617 (9.13, 144.18)   1.116
   tse_top   VDD   1.155       u_part1 (197.88, 135.36)               1.916   u_part1 (197.88, 135.36)               1.659
   tse_top   VSS   0.706       u_part1 (197.88, 134.97)               1.110   u_part1 (197.88, 134.97)               1.571

The partition took the activity of ``u_part1``, the busiest instance by net
toggles (46,755,262 in the window). 1.39% of the partition's nets and
0.13% of the top's stayed unknown through the window and were taken as
static. With release 1.3's window, the events of the workload run, the
same build gave release 1.3's drops (0.298% and 1.793% on VDD) in a trial
on the working tree before this run; the release run itself ran only the
new window.

4. Power and drop by current group
==================================

``make eco-ir-groups`` ran on the release run's build after the run, at
commit ffa1cf7 (the run's commit with ``scripts/ir_groups`` taking back
fewer settings between solves, a change of run time only), and passed its
checks: each power set summed to its run's power within 0.01 mW, the
partition's solve with all groups gave ``func-ir``'s worst drops at the
peak, and the groups' drops added up to the whole at both worst points. It
took 632 s for the partition's twenty grid solves and 95 s for the top. An
excerpt of its output::

   level     group        instances  workload  scaled  peak
   tse_part  SRAMs        35         14.07     24.01   14.00
   tse_part  clock trees  561        5.82      9.93    6.43
   tse_part  registers    11906      8.16      13.93   15.54
   tse_part  logic        165022     1.00      1.70    13.60
   tse_part  total        177524     29.04     49.56   49.56
   tse_top   partitions   4          116.17    195.11  198.25
   tse_top   total        633348     131.54    220.93  220.93

   rail  point                                  group        workload  scaled  peak
   VDD   sram_clock_buffer6639 (70.96, 182.25)  total        2.017     3.442   2.090
   VDD   sram_clock_buffer6639 (70.96, 182.25)  clock trees  1.964     3.352   1.969
   VSS   sram_clock_buffer6617 (9.13, 144.18)   total        1.827     3.118   2.039
   VSS   sram_clock_buffer6617 (9.13, 144.18)   clock trees  1.702     2.905   1.709
   ir_groups: PASS

The worst point of each rail is the same cell at both powers. The
workload's figures equal those of the earlier study on ``part-l7-n`` (run
record "Peak IR drop by current group") to the last digit. The complete
model raises the partition's logic power from 11.27 mW in that study's peak
window to 13.60 mW and its registers' from 14.64 to 15.54 mW, while its
clock trees stay at 6.43 mW, so the worst drops, almost all clock current,
rise by 0.002 mV on VDD and 0.017 mV on VSS. The top's worst drop lies at
``u_part1``'s supply pins and rises with the partitions' power, from
12.55 mV to 13.41 mV.

Before this run the script was seen to fail on bad inputs: given the top's
power-only report (15.37 mW, without the partitions) it failed on the
workload sum, and a trial in which an SRAM's set power stayed on in the
solves that followed failed on the VSS groups, which summed to 0.072 mV
more than the whole.

5. Hand-off of the ECO top
==========================

``make eco-handoff`` wrote the 34 files of release 1.3's hand-off into
``build/handoff_eco`` and passed: the GDS merge check, the pin order check
and the six view comparisons, whose largest differences were 1.05, 0.41
and 0.56 ps for the partition and 1.56, 1.22 and 1.10 ps for the ECO top at
the slow, typical and fast corners, with no arc outside 1% or 0.5 ps.

6. Continuous integration
=========================

A clean checkout of commit 75dae67 ran ``.ci/run`` with an empty home
folder and a bare ``PATH`` from 02:54 to 03:31, beside the release run, and
passed all 26 steps of ``make check``. It rebuilt the three layouts byte
for byte. The new steps passed: ``eco-peak-bench`` (the ``peak`` run of the
patched bench on the patched RTL, 17 s, 1,000 scores checked),
``bench-run-demo``, ``eco-route-check`` (0 overflow, 0 violations, setup
+0.00 ps at the lockup latches, hold +9.12 ps), ``eco-route-check-demo``
(a copy with ``u_score.halt_reset`` left without wires fails with "1 nets
have no wires, first u_score.halt_reset", one with -1.00 ps of hold slack
with "hold slack -1.00 ps, not listed as pending") and ``eco-early``. The
longest step was the top's function checks, 2,187 s. A second clean
checkout, of commit 8987d7f, which adds this record and the documents,
ran ``.ci/run`` from 05:11 to 05:41 on an otherwise idle machine and passed
all 26 steps, with the same layouts.

7. Not run here
===============

``make signoff`` does not run the ECO's equivalence check of the
equivalence checker (``make eco-equiv``) or its planted fault, nor the
floorplan, scan-structure and route checks; those are steps of ``make
check`` (section 6). Release 1.2's top had no project checks in this run:
its checks and hand-off are those of the release run of 1.2 (run record
"Run release-1.2: one clean-checkout sign-off of both levels"), on the same
DEFs, and its IR budget was not computed with the new peak window. The
partition's own bench has no ``peak`` run; the partition's peak activity
comes from its busiest instance in the top's run.
