.. ===========================================================================
.. release_notes.rst   Contents and figures of block release 1.2
.. ===========================================================================

================================
Javari-TSE Release Notes, 1.2
================================

1. Release
==========

Release 1.2 hands over Javari-TSE, the tree-ensemble scoring block of the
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
build commit                    e8d9f25 (clean checkout, empty build folder)
RTL                             frozen at commit f0c507c
partition layout                ``part-l7-o``
top layout                      ``top-ae``
partition sign-off run          ``signoff-part-h``, release bars
top sign-off run                ``signoff-top-f``, release bars
sign-off command version        signoff 1.6d
run record                      "Run release-1.2: one clean-checkout sign-off
                                of both levels"
=============================== ==============================================

The layouts were first built at commit a74664e in trial runs, and their
sign-off figures recorded at commit cad99ef. Commit e8d9f25 adds only the
layout pictures and the tool notes. The release build gave the same
layouts, byte for byte, as those trial builds (MD5 543c5bbc... and
3ffaaa92...), and the recorded figures held within the record's 2%. The
later commits change the continuous-integration script, add the run record
and bring the documents to its figures; none changes the RTL, testbench,
constraints, flow, scripts or sign-off configurations.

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
  hierarchy, SLVT share, hold-buffer area, the IR drop of both levels at
  1.25 times shift and peak power from simulated activity, the equivalence
  of both routed netlists with the RTL, and the proofs of the top's score
  sum and of the partition sum.
* The hand-off views of both levels, built by ``make handoff``: GDS, LEF,
  Liberty at the slow, typical and fast corners, the routed netlist, SPEF for
  each corner, SDC for each mode, the pin order, the comparison of each
  level's timing views with its routed layout, and a manifest (Javari-TSE
  Hand-off).
* The specification, the interface document, the integration notes, the
  design review findings and the run records.

3. Changes since release 1.1
============================

Release 1.1 (layouts ``part-l7-n`` and ``top-aa``) changed as follows.

* Test clocks. Each partition's test clock pin is fed by a line of
  repeaters of its own from its port (BUFx16f in SLVT, segments of 90 um).
  The top's test clock ``test_clk0`` is delayed at its port so that every
  line can reach its aim, and the delay chains ahead of the partition pins
  are cut on the extracted wires before the routed repair. On ``top-ae``
  every partition's test clock pin ends within 12.1 ps behind its led aim,
  that is within 0.1 ps of the core clock alignment or ahead of it. On
  ``top-aa`` ``u_part3``'s pin was 58.7 ps late (run record "Runs top-ab to
  top-ae: repeater lines for the partitions' test clocks").
* Timing views. Each setup table counts the late delay that the input's
  wire gains with the slew at the pin, which the top's view of release 1.1
  left out, so that it was optimistic by up to 4.1 ps. ``make handoff``
  compares the partition's views with the routed partition as well as the
  top's, and the comparison takes the worst path of each report. The 15 ps
  by which the top's sign-off read the capture hold out of ``u_part0``'s
  maintenance busy flag below flat timing was traced: 8.5 ps come from the
  sign-off's own extraction of the top, and 6.3 ps from the partition
  view's arc through its clock mux, which is timed without modes (run
  record "Run views: the timing views of both levels against the routed
  levels").
* Extraction. The layout's own extraction keeps each wire between branches
  as one resistor, as sign-off's does, with the same wire and via
  resistance. It still reads 7% more capacitance than sign-off's, for a
  cause that was not found, and the ECO stages keep their hold margins of
  9 ps at the top and 6 ps in the partition (run record "Extraction of the
  routed top against sign-off's").
* IR drop. The specification gives both peak figures, the simulated peak
  and the sign-off drops scaled by each level's peak over workload power,
  and the target is judged on the simulated peak (Javari-TSE Specification,
  sections 10.4 and 10.6).
* Partition sum. ``make part-sum-equiv`` proves the partition sum
  (``u_sum.sum_q``, the 35 points that sign-off leaves to random cycles) on
  its own, and ``make part-sum-equiv-fault`` shows it failing on a planted
  fault. ``make check`` now has 15 steps, and a clean-checkout run of commit
  3806cde passed all 15 in 26.6 minutes.
* Layouts. The partition's layout is ``part-l7-o``, the flow of
  ``part-l7-n`` with the new extraction, and the top's is ``top-ae``.

4. Signed-off figures
=====================

The table lists every target of the specification with the figure that the
release's runs measured. Sign-off figures come from ``signoff-part-h`` and
``signoff-top-f``, and the other figures from the project's checks in the
same run, on layouts ``part-l7-o`` and ``top-ae``.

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
                                            summed                                judged; 2.86% and 1.92% scaled from
                                                                                  sign-off, not judged (estimate)
static IR drop, shift                       3% per rail at 1.25 times, levels     VDD 0.76%, VSS 0.46% (estimate)
                                            summed
hold buffers                                under 7% of cell area                 partition 1.97%, top 6.65%
scan chains                                 at most 1,600 flops, within 5%,       9 of 1,322 to 1,323 flops; 36 of
                                            lockup latch at every phase crossing  1,419 to 1,421 with one latch each
outline                                     21,100 and 120,000 um2 (goals)        21,073 and 118,805 um2
cycles per event                            4 (goal)                              4.00
latency                                     at most 26 cycles (goal)              24 cycles
coverage                                    90% of lines and branches             partition 99.5% and 98.8%, top 100%
                                                                                  and 99.5%
mutants                                     26 of 30, 14 of 20 in control logic   partition 28 and 15, top 26 and 19
power at the workload                       reported, no limit                    partition 29.0 mW, top 131.5 mW
DRC and LVS                                 no class of error beyond a stock      0 judged markers on the sampled
                                                                                  windows, LVS clean
                                            block's
sign-off verdict, both levels               SIGNOFF PASS                          SIGNOFF PASS, release bars
=========================================== ===================================== =========================================

Figures that rest on the SRAMs' typical-only views or on the
specification's SRAM power (IR drop and power) are estimates.

5. Known weaknesses
===================

The release has the weaknesses below, which the figures above do not show.

* The IR and power figures rest on the specification's SRAM power and the
  SRAMs' typical-only views, and are estimates. Their activity comes from
  zero-delay simulations, so glitch power is left out.
* The DRC deck of the sign-off command runs on a sample of windows (250 of
  the top's 1,248 and 46 of the partition's 228). The SRAMs have no layout
  in the kit, so DRC and LVS take them as their LEF pins.
* The kit has no LVS deck. Sign-off LVS traces the GDS's metal and vias to
  the cells' pins and extracts no device.
* Sign-off compares each level with the RTL in the functional mode, with
  scan held off, and leaves the two sums to random cycles: 30 of the top's
  13,854 points (``u_score.total``) and 35 of the partition's 37,243
  (``u_sum.sum_q``). The project proves each sum on its own
  (``make top-sum-equiv`` and ``make part-sum-equiv``).
* The layout's extraction reads 7% more capacitance than sign-off's, for a
  cause that was not found, and the two timings of a path differ by up to
  8.5 ps at the top. The ECO stages therefore keep 9 ps (top) and 6 ps
  (partition) of hold in their own timing, and sign-off's worst hold at the
  top is +5.9 ps.
* The timing views have no modes, so every clock is timed through its clock
  mux as if the other mode's inputs could still switch. Their early
  clock-to-output and setup arcs are pessimistic by 6.7 to 12.9 ps, as
  measured on ``part-l7-n`` and ``top-aa``, and none is optimistic. A chip
  path that misses by less should be timed flat in its own mode before it
  is repaired (Javari-TSE Integration Notes, section 10).
* The top's hold buffers take 6.65% of its cell area against the limit
  of 7%. The share follows the placement more than the clocks, and moved
  between 5.30% and 6.65% over the layouts ``top-aa`` to ``top-ae``.
* Mutants that no test catches remain, within the bars: 2 of the
  partition's 30 and 5 of its 20 in control logic, 4 of the top's 30 and 1
  of its 20. They are listed in the sign-off reports, and no test has yet
  been added for them.
* The block holds 145 SRAMs, not the 125 of the requirements, because the
  sizing rule gave seven lanes.

6. Open items
=============

Both release runs ended SIGNOFF PASS with nothing of their own open, every
project check passes, and ``make handoff`` passes, the comparison of both
levels' timing views with the routed levels included; ``signoff/pending``
lists nothing. The weaknesses of section 5 stand.

The items below stay open beyond this release and belong to the chip.

* The SRAM layouts, and timing and power views characterized at every
  corner, replace the kit's placeholders at the chip. The block's timing,
  power and IR drop are then checked again with them.
* The whole DRC deck runs on the merged chip, with the memories' layouts in
  place.
