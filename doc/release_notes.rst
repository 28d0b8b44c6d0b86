.. ===========================================================================
.. release_notes.rst   Contents and figures of block release 1.1
.. ===========================================================================

================================
Javari-TSE Release Notes, 1.1
================================

1. Release
==========

Release 1.1 hands over Javari-TSE, the tree-ensemble scoring block of the
low-latency trading ASIC, in ASAP7 at 1.5 GHz. The block ``tse_top`` holds
four instances of the hardened partition ``tse_part``, seven tree lanes each,
and 145 SRAM macros. It scores one event every 4 cycles and returns its
score 24 cycles after the event. The chip carries two copies, one per
exchange feed, and places them as the integration notes describe
(Javari-TSE Integration Notes).

The table identifies the release.

=============================== ==============================================
item                            value
=============================== ==============================================
release commit                  the commit that adds these notes
build commit                    32b4d04 (clean checkout, empty build folder)
sign-off commit                 c4e7e03 (32b4d04 with the top's recorded
                                figures)
RTL                             frozen at commit f0c507c
partition layout                ``part-l7-n``
top layout                      ``top-aa``
partition sign-off run          ``signoff-part-f``, release bars
top sign-off run                ``signoff-top-e``, release bars
sign-off command version        signoff 1.6d
run record                      ``runs/release-1.1.rst``
=============================== ==============================================

2. Contents
===========

The release contains the items below.

* The RTL of both levels, one module per file, the simulation models of the
  five SRAM types, the self-checking testbenches and the bit-exact reference
  model with its test vectors.
* The constraints of both levels in the func, shift and capture modes.
* The synthesis, floorplan, power grid, placement, scan, clock tree, routing,
  ECO and GDS scripts, and the build that runs them from RTL to GDS.
* The sign-off configurations of both levels with their locked limits, and
  the project's own checks: scan shift and memory BIST simulations on the
  final netlists, the four-state reset simulation, flat timing across the
  hierarchy, SLVT share, hold-buffer area, and the IR drop of both levels at
  1.25 times shift and peak power from simulated activity.
* The hand-off views of both levels, built by ``make handoff``: GDS, LEF,
  Liberty at the slow, typical and fast corners, the routed netlist, SPEF for
  each corner, SDC for each mode, the pin order and a manifest (Javari-TSE
  Hand-off).
* The specification, the interface document, the integration notes, the
  design review findings and the run records.

3. Signed-off figures
=====================

The table lists every target of the specification with the figure that the
release's runs measured. Sign-off figures come from ``signoff-part-f`` and
``signoff-top-e``, and the other figures from the project's checks in the
same run, on layouts ``part-l7-n`` and ``top-aa``.

=========================================== ===================================== =========================================
target                                      limit                                 figure
=========================================== ===================================== =========================================
setup and hold, partition                   met in func, shift and capture, setup setup +18.7 ps, hold +9.0 ps
                                            at SS, hold at FF, 5% OCV
setup and hold, top                         same                                  setup +36.4 ps in func, 0 ps at the
                                                                                  lockup latches in shift and capture,
                                                                                  hold +3.6 ps
setup and hold, flat across the hierarchy   same                                  setup +15.8 ps in func, hold +9.1 ps,
                                                                                  0 ps at the lockup latches in capture
event and score ports                       300 ps input, 270 ps output delay     met, port registers within 16.8 ps
                                                                                  of the mean arrival
ring and scan ports                         2.0 ns, 40% of the test period        met
SLVT share                                  at most 28% of cells                  partition 11.7%, top 23.6%
partition utilization                       62%                                   62.1% at the floorplan, 65.2% routed
channels between partitions                 at most 10 um                         4.32 um
static IR drop, peak                        3% per rail at 1.25 times, levels     VDD 2.61%, VSS 1.66% (estimate)
                                            summed
static IR drop, shift                       3% per rail at 1.25 times, levels     VDD 0.76%, VSS 0.46% (estimate)
                                            summed
hold buffers                                under 7% of cell area                 partition 1.95%, top 5.63%
scan chains                                 at most 1,600 flops, within 5%,       9 of 1,322 to 1,323 flops; 36 of
                                            lockup latch at every phase crossing  1,419 to 1,421 with one latch each
outline                                     21,100 and 120,000 um2 (goals)        21,073 and 118,805 um2
cycles per event                            4 (goal)                              4.00
latency                                     at most 26 cycles (goal)              24 cycles
coverage                                    90% of lines and branches             partition 99.5% and 98.8%, top 100%
                                                                                  and 99.5%
mutants                                     26 of 30, 14 of 20 in control logic   partition 28 and 16, top 26 and 19
power at the workload                       reported, no limit                    partition 29.0 mW, top 131.6 mW
DRC and LVS                                 no class of error beyond a stock      0 judged markers on the sampled
                                            block's                               windows, LVS clean
sign-off verdict, both levels               SIGNOFF PASS                          SIGNOFF PASS, release bars
=========================================== ===================================== =========================================

Figures that rest on the SRAMs' typical-only views or on the
specification's SRAM power (IR drop and power) are estimates.

4. Known weaknesses
===================

The release has the weaknesses below, which the figures above do not show.

* The IR and power figures rest on the specification's SRAM power and the
  SRAMs' typical-only views, and are estimates. Their activity comes from
  zero-delay simulations, so glitch power is left out.
* The DRC deck of the sign-off command runs on a sample of windows (250 of the top's 1,248, 46 of the partition's 228).
  The SRAMs have no layout in the kit, so DRC and LVS take them as their
  LEF pins.
* The kit has no LVS deck. Sign-off LVS traces the GDS's metal and vias to
  the cells' pins and extracts no device.
* The top's comparison with the RTL covers the functional mode, with scan
  held off, and leaves 30 of its 13,854 points (``u_score.total``) to random
  cycles. The project proves that sum on its own (``make top-sum-equiv``).
* The layout's clock trees extract a few picoseconds apart from sign-off's,
  so the top's routed ECO stage keeps 9 ps of hold in its own timing;
  sign-off's worst hold is +3.6 ps. That path runs from ``u_part0``'s
  maintenance busy flag into its synchronizer at the top in capture mode,
  where flat timing reads +18.4 ps; why the view is 15 ps more pessimistic
  there was not found.
* ``u_part3``'s test clock reaches its pin 47 ps after its aim at the slow
  corner, on a leaf of the ``test_clk4`` tree, and is covered by the top's
  hold repair.
* The partition's comparison with the RTL leaves 35 of its 37,243 points
  (``u_sum.sum_q``) to random cycles, and no proof of its own covers them.
* Mutants that no test catches remain (partition 2 and 4 in control logic,
  top 4 and 1), within the bars. They are listed in the sign-off reports.
* The top's timing view differs from the routed top by up to 4.1 ps of input
  setup on eleven ports, against the tolerance of 1% or 0.5 ps (Javari-TSE
  Hand-off, section 2.3). The chip should allow that much more setup at the
  block's inputs.
* The block holds 145 SRAMs, not the 125 of the requirements, because the
  sizing rule gave seven lanes.

5. Open items
=============

Both release runs ended SIGNOFF PASS with nothing of their own open, and
every project check passes; ``signoff/pending`` lists nothing. One hand-off
check misses: the top's timing view against the routed top (section 4).

Against release 1.0, flat timing across the hierarchy is now met: the
partitions' test clocks are aimed again on the routed top's extracted wires,
and both levels' timing views carry their on-chip variation in their setup
and hold arcs (``runs/top-z.rst``). The top's layout changed to ``top-aa``;
the partition's layout is unchanged.

The items below stay open beyond this release and belong to the chip.

* The SRAM layouts, and timing and power views characterized at every
  corner, replace the kit's placeholders at the chip. The block's timing,
  power and IR drop are then checked again with them.
* The whole DRC deck runs on the merged chip, with the memories' layouts in
  place.
