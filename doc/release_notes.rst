.. ===========================================================================
.. release_notes.rst   Contents and figures of block release 1.4
.. ===========================================================================

================================
Javari-TSE Release Notes, 1.4
================================

1. Release
==========

Release 1.4 hands over Javari-TSE, the tree-ensemble scoring block of the
low-latency trading ASIC, in ASAP7 at 1.5 GHz, with the function and the
layouts of release 1.3: release 1.2's partition and the halt ECO on release
1.2's top, under which an instrument whose clip bounds are crossed scores 0.
The block ``tse_top`` holds four instances of the hardened partition
``tse_part``, seven tree lanes each, and 145 SRAM macros. It scores one
event every 4 cycles and returns its score 24 cycles after the event. The
chip carries two copies, one per exchange feed, and places them as the
integration notes describe (Javari-TSE Integration Notes).

Release 1.4 changes no RTL, no gate and no wire. It corrects the interface
document and the specification in nine places, makes continuous
integration judge the routed ECO top, and takes the peak power behind the
IR target from a complete random model (section 3). The three DEFs are
those of release 1.3 byte for byte.

The table identifies the release. One clean-checkout run of ``make signoff
SIGNOFF_OPTIONS=--release`` at commit 75dae67 built release 1.2 and the
ECO, signed off the partition, release 1.2's top and the ECO top (SIGNOFF
PASS at all three), and ran the project's checks and the hand-off on the
ECO top (run record "Run release-1.4: one clean-checkout sign-off with the
peak activity of a complete model"). The figures of these notes come from
that run.

=============================== ==============================================
item                            value
=============================== ==============================================
RTL                             release 1.2's (frozen at commit f0c507c) with
                                the patch ``eco/halt.patch``
partition layout                ``part-l7-o`` (release 1.2)
start of the ECO                ``top-ae`` (release 1.2's routed top)
top layout                      ``eco-halt-a`` (release 1.3)
release run                     commit 75dae67, ``make signoff
                                SIGNOFF_OPTIONS=--release``
sign-off runs                   ``signoff-part-j`` (partition),
                                ``signoff-top-h`` (release 1.2's top),
                                ``signoff-eco-c`` (ECO top)
sign-off command version        signoff 1.6d
run records                     "Run release-1.4: one clean-checkout sign-off
                                with the peak activity of a complete model";
                                "Run eco-halt-a: the halt ECO on release
                                1.2's routed top"
=============================== ==============================================

2. Contents
===========

The release contains release 1.3 with the changes of section 3.

* Release 1.2: the RTL of both levels, the SRAM models, the testbenches, the
  reference model and vectors, the constraints of every mode, the flow from
  RTL to GDS, the sign-off configurations of both levels and the project's
  own checks (Javari-TSE Release Notes, 1.2, in the commit of that release).
  ``make`` rebuilds its layouts as released.
* The halt ECO of release 1.3: the patch of the RTL, reference model,
  vectors, testbench, specification and interface document
  (``eco/halt.patch``), which the build applies to a copy of the project;
  the layout stage on release 1.2's routed top (``eco/halt.tcl``); the ECO
  top's configuration and its sign-off configuration with the locked
  limits, the frozen start and its own goals (``signoff/tse_top_eco.toml``).
* The hand-off views of the ECO top, built by ``make eco-handoff`` in
  ``build/handoff_eco`` as ``make handoff`` builds release 1.2's (Javari-TSE
  Hand-off).

3. Changes since release 1.3
============================

* Documents. The interface document and the specification now state nine
  points of the block's behaviour that they left open, stated twice or
  stated wrongly: the ignored lane field of target 9 in the request checks,
  the end of a node's holding window in register terms, the saturation of
  every frame-drop counter at 255, the partition's ports around its own
  resets, the score and ring outputs in the first edges after a reset pin
  falls, a BIST start that waits for the pipeline to drain like a model
  access, the score port cleared to 0 by a core reset, a frame straddling
  the end of a ring reset not counted as a drop, and ``partial_sum`` kept by
  a core reset. The patch carries the same text.
* Checks of the ECO top. ``make check`` runs the route and slack check on
  the routed ECO top (unrouted nets, global-route overflow of the ECO
  stage's incremental route, router violations, setup and hold slack
  against ``signoff/pending``), with its failure demonstration on a
  rerouted net left without wires and on negative hold slack, and the
  sign-off command's early checks on the ECO top's DEF. The ECO stage tests
  the router's violation report before it writes its database, and a failed
  stage leaves none behind. The ECO stage's global route now writes its
  congestion table to the log; the ECO top's DEF is unchanged.
* Peak activity. A new testbench run ``peak`` loads a complete random model
  after BIST and then sends the workload run's events at full rate. The
  peak window of the IR target and of the chip current comes from it. The
  workload run, from which the sign-off takes its power, is unchanged.
  Release 1.2's top's sign-off runs ``peak`` with its other runs; the ECO
  top's run list is at the sign-off's bar of twelve, so ``make check`` runs
  ``peak`` on the patched RTL instead, and ``make signoff`` on the ECO top's
  final netlists.
* Study. ``make eco-ir-groups`` splits each level's power and the
  partition's worst drops into current groups, at the sign-off's workload
  power and at the peak (Javari-TSE Specification, section 10.6).

4. Figures
==========

The table lists every target of the specification with the figure that the
release run measured on the ECO top. The partition's sign-off figures come
from ``signoff-part-j``, the ECO top's from ``signoff-eco-c``, and the other
figures from the project's checks in the same run on layouts ``part-l7-o``
and ``eco-halt-a``. Each equals release 1.3's figure on the same layouts
(``signoff-part-i``, ``signoff-eco-b``) but for the peak IR drop, which now
comes from a complete random model, and the partition's control mutants,
16 of 20 where ``signoff-part-i`` caught 15.

=========================================== ===================================== =========================================
target                                      limit                                 figure
=========================================== ===================================== =========================================
setup and hold, partition                   met in func, shift and capture, setup setup +19.4 ps, hold +11.0 ps
                                            at SS, hold at FF, 5% OCV
setup and hold, top                         same                                  setup +10.3 ps in func, 0 ps at the
                                                                                  lockup latches in shift and capture,
                                                                                  hold +5.9 ps
setup and hold, flat across the hierarchy   same                                  setup +5.7 ps in func, hold +9.1 ps,
                                                                                  0 ps at the lockup latches in capture
event and score ports                       300 ps input, 270 ps output delay     met, port registers within 15.9 ps
                                                                                  of the mean arrival
ring and scan ports                         2.0 ns, 40% of the test period        met
SLVT share                                  at most 28% of cells                  partition 11.7%, top 26.6%
partition utilization                       62%                                   62.1% at the floorplan, 65.2% routed
channels between partitions                 at most 10 um                         4.32 um
static IR drop, peak                        3% per rail at 1.25 times, levels     VDD 2.77%, VSS 1.75% simulated,
                                            summed                                judged; 3.04% and 2.04% scaled from
                                                                                  sign-off, not judged (estimate)
static IR drop, shift                       3% per rail at 1.25 times, levels     VDD 0.76%, VSS 0.46% (estimate)
                                            summed
hold buffers                                under 7% of cell area                 partition 1.97%, top 6.65%
scan chains                                 at most 1,600 flops, within 5%,       9 of 1,322 to 1,323 flops; 36 of
                                            lockup latch at every phase crossing  1,419 to 1,421 with one latch each
outline                                     21,100 and 120,000 um2 (goals)        21,073 and 118,805 um2
cycles per event                            4 (goal)                              4.00
latency                                     at most 26 cycles (goal)              24 cycles
ECO cells added, moved, nets rerouted       at most 2, 0 and 8 (the ECO's goals)  2, 0 and 7
coverage                                    90% of lines and branches             partition 99.5% and 98.8%, top 100%
                                                                                  and 99.5%
mutants                                     26 of 30, 14 of 20 in control logic   partition 28 and 16, top 27 and 19
power at the workload                       reported, no limit                    partition 29.0 mW, top 131.5 mW
peak power, complete random model           reported, no limit                    partition 49.6 mW, top 220.9 mW
DRC and LVS                                 no class of error beyond a stock      0 judged markers on the sampled
                                            block's                               windows, LVS clean
=========================================== ===================================== =========================================

Figures that rest on the SRAMs' typical-only views or on the
specification's SRAM power (IR drop and power) are estimates.

5. Known weaknesses
===================

Release 1.2's weaknesses stand (Javari-TSE Release Notes, 1.2, section 5):
estimated IR and power, a sampled DRC, an LVS without devices, the two sums
left to random cycles by sign-off and proved by the project, the layout's
extraction 7% above sign-off's, pessimistic mode-free timing views, the
top's hold buffers at 6.65% against 7%, and mutant survivors without a test.
So do release 1.3's: a halted score of 0 cannot be told apart from a total
that clips to 0, four mutants of the ECO top survive with the reasons that
the run record of ``eco-halt-a`` gives, and the ECO's equivalence check
needs the stages of the patched RTL's synthesis. Release 1.4 adds the items
below.

* The summed peak drop leaves the chip 0.23% of the VDD supply (1.6 mV) at
  1.25 times the peak. The sign-off drops scaled by the power ratio sum to
  3.04%, above the target; that figure is not judged, because it raises
  the clock trees' and SRAMs' currents with the events (Javari-TSE
  Specification, section 10.6).
* The ECO top's sign-off does not run the ``peak`` run, since its run list
  is at the sign-off's bar of twelve runs. That run passes on the patched
  RTL in ``make check`` and on the ECO top's final netlists in ``make
  signoff``, and release 1.2's top's sign-off runs it on RTL and both
  netlists. Release 1.2's top's runs take 85 s together on RTL, where the
  sign-off asks for 40 s.
* Only the top's peak run loads a complete model. The workload runs, from
  which the sign-off takes its power, and the partition's own bench still
  load a part of one.

6. Open items
=============

None. Every target of the specification and every goal of the ECO is met,
and ``signoff/pending`` lists nothing. The weaknesses of section 5 are not
shown by the figures of section 4.
