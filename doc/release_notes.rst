.. ===========================================================================
.. release_notes.rst   Contents and figures of block release 1.3
.. ===========================================================================

================================
Javari-TSE Release Notes, 1.3
================================

1. Release
==========

Release 1.3 hands over Javari-TSE, the tree-ensemble scoring block of the
low-latency trading ASIC, in ASAP7 at 1.5 GHz, with one change of function
since release 1.2: an instrument whose clip bounds are crossed scores 0
(section 3). The block ``tse_top`` holds four instances of the hardened
partition ``tse_part``, seven tree lanes each, and 145 SRAM macros. It scores
one event every 4 cycles and returns its score 24 cycles after the event.
The chip carries two copies, one per exchange feed, and places them as the
integration notes describe (Javari-TSE Integration Notes).

The change is an ECO on release 1.2's routed top. The partition and every
port, pin and cell placement of the top are those of release 1.2, so the
chip's floorplan, pin order and power hookup do not change.

The table identifies the release. One clean-checkout run of ``make signoff
SIGNOFF_OPTIONS=--release`` at commit bc1d5a4 built release 1.2 and the ECO,
signed off the partition, release 1.2's top and the ECO top (SIGNOFF PASS at
all three), and ran the project's checks and the hand-off on the ECO top
(run record "Run release-1.3: one clean-checkout sign-off of release 1.2 and
the halt ECO"). The figures of these notes come from that run.

=============================== ==============================================
item                            value
=============================== ==============================================
RTL                             release 1.2's (frozen at commit f0c507c) with
                                the patch ``eco/halt.patch``
partition layout                ``part-l7-o`` (release 1.2)
start of the ECO                ``top-ae`` (release 1.2's routed top)
top layout                      ``eco-halt-a``
release run                     commit bc1d5a4, ``make signoff
                                SIGNOFF_OPTIONS=--release``
sign-off runs                   ``signoff-part-i`` (partition),
                                ``signoff-top-g`` (release 1.2's top),
                                ``signoff-eco-b`` (ECO top)
sign-off command version        signoff 1.6d
run records                     "Run release-1.3: one clean-checkout sign-off
                                of release 1.2 and the halt ECO"; "Run
                                eco-halt-a: the halt ECO on release 1.2's
                                routed top"
=============================== ==============================================

2. Contents
===========

The release contains release 1.2 unchanged and the ECO on it.

* Release 1.2: the RTL of both levels, the SRAM models, the testbenches, the
  reference model and vectors, the constraints of every mode, the flow from
  RTL to GDS, the sign-off configurations of both levels and the project's
  own checks (Javari-TSE Release Notes, 1.2, in the commit of that release).
  ``make`` rebuilds its layouts as released.
* The ECO: the patch of the RTL, reference model, vectors, testbench,
  specification and interface document (``eco/halt.patch``), which the build
  applies to a copy of the project; the layout stage on release 1.2's
  routed top (``eco/halt.tcl``); the ECO top's configuration and its
  sign-off configuration with the locked limits, the frozen start and its
  own goals (``signoff/tse_top_eco.toml``).
* The hand-off views of the ECO top, built by ``make eco-handoff`` in
  ``build/handoff_eco`` as ``make handoff`` builds release 1.2's (Javari-TSE
  Hand-off).

3. Changes since release 1.2
============================

* Function. An instrument whose low clip bound is above its high bound, in
  a signed compare, is halted. Each of its accepted events returns a score
  of 0 with its tag, at the same latency of 24 cycles. Release 1.2 returned
  the high bound. Equal bounds are not crossed, and clip every total to
  their value as before. Acceptance, spacing, counters, the ring, BIST,
  scan and every port are unchanged. The host halts and resumes an
  instrument by writing its bias word while scoring is off (Javari-TSE
  Specification, sections 2.4, 7.1 and 7.9, as patched).
* Layout. Two gates are added beside the score stage's select gates, in the
  place of fill, and six nets are routed again. They give the score
  registers the reset's value of 0 when a valid total meets crossed bounds.
  No start cell moved, and sign-off's slack at every mode and corner equals
  release 1.2's within 0.01 ps (run record "Run eco-halt-a: the halt ECO on
  release 1.2's routed top").
* Testbench. Every run of the top's bench checks the new outcome, and a new
  run ``halt`` checks crossed, one-LSB-crossed and equal bounds at full
  rate, and instruments crossed and uncrossed by a bias write between two of
  their events. A run ``corners`` checks that a write enabling scoring is
  refused while a refused BIST start is still open on the core side. The
  ``model`` run fails when its vector file is missing.
* Build. ``make signoff`` builds release 1.2 and the ECO and signs off the
  partition, release 1.2's top and the ECO top, with the project's checks
  and the hand-off of the ECO top. ``make check`` applies the patch, tests
  the patched model and bench, builds the ECO and proves it equal to the
  patched RTL.

4. Figures
==========

The table lists every target of the specification with the figure that the
release run measured on the ECO top. The partition's sign-off figures come
from ``signoff-part-i``, the ECO top's from ``signoff-eco-b``, and the other
figures from the project's checks in the same run on layouts ``part-l7-o``
and ``eco-halt-a``. Each equals the trial runs' figure on the same layouts
(``signoff-part-h``, ``signoff-eco-a``).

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
static IR drop, peak                        3% per rail at 1.25 times, levels     VDD 2.61%, VSS 1.66% simulated,
                                            summed                                judged; 2.85% and 1.92% scaled from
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
mutants                                     26 of 30, 14 of 20 in control logic   partition 28 and 15, top 27 and 19
power at the workload                       reported, no limit                    partition 29.0 mW, top 131.5 mW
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
The ECO adds the items below.

* A halted score of 0 cannot be told apart from a total that clips to 0, so
  a host that must know which instruments are halted keeps that itself.
* Four mutants of the ECO top survive, 3 of 30 and 1 of 20 in control
  logic. A new run ``corners`` catches a fifth that release 1.2 left. The
  four show at no port, and the run record gives the reason for each.
* The ECO's equivalence check needs the stages of the patched RTL's
  synthesis. With release 1.2's, the equivalence checker found no relation
  between the registers and gave no answer.

6. Open items
=============

None. Every target of the specification and every goal of the ECO is met,
and ``signoff/pending`` lists nothing. The weaknesses of section 5 are not
shown by the figures of section 4.
