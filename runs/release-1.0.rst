=====================================================================
Run release-1.0: one clean-checkout sign-off of both levels
=====================================================================

1. Run
======

A clean checkout of commit 2915ff6, with an empty build folder, ran
``make signoff SIGNOFF_OPTIONS=--release``: synthesis to GDS at both levels,
the sign-off command on each level against the release bars
(``signoff-part-e`` and ``signoff-top-d``), and then ``make checks
targets``. ``make handoff`` followed on the same build. The layouts are
``part-l7-n`` and ``top-y``, whose DEFs equal, byte for byte, those of the
trial runs of the same names (MD5 7170912c... and b85b026a...).

An earlier clean-checkout run of commit 4706f87 built ``part-l7-n`` and
``top-x``. Its partition sign-off ended SIGNOFF PASS (29 checks), and its
top sign-off failed the electrical check on the static ``test_mode`` tree
and the crossing check on one lockup latch (run record "Runs part-l7-m to top-y: port hold, global-route overflow and IR", section 6).
It was stopped there, the causes were mended in commit 2915ff6, and this
run started again from an empty build folder.

2. Sign-off
===========

Both runs applied the release bars and ended SIGNOFF PASS, with nothing
open: ``signoff-part-e`` with 29 checks passed, and ``signoff-top-d`` with
30. The lines below are from their reports::

   SIGNOFF PASS tse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tse_part  slack setup/func/SS 0.018724 ns   hold/func/FF 0.009048 ns
   tse_top   slack setup/func/SS 0.014629 ns   hold/shift/FF 0.005827 ns
   tse_top   clocks port_skew/func/SS/clk 0.02456 ns (at most 0.033334)
   tse_part  ir drop/VDD 0.28814 %, drop/VSS 0.261 % (at most 0.4) at 29.04 mW
   tse_top   ir drop/VDD 1.1549 %, drop/VSS 0.70657 % (at most 2) at 131.56 mW
   tse_part  drc: the deck ran on 46 of the die's 228 windows, 0 judged markers
   tse_top   drc: the deck ran on 250 of the die's 1248 windows, 0 judged markers
   tse_part  mutants 28 of 30, control 16 of 20; coverage 99.546 % lines, 98.837 % branches
   tse_top   mutants 26 of 30, control 19 of 20; coverage 100 % lines, 99.511 % branches
   tse_top   record 17 of 17 items passed; goals 3 of 3 (die area 118,805 um2)

The partition took 41 minutes and the top 57, the top's DRC and mutant
checks most of it. The top's setup slack of 0 ps in shift and capture is at
the lockup latches' D pins, where the latches borrow time.

3. Project checks
=================

``make checks targets`` ran after the sign-off. Every check passed but flat
timing, which stopped ``make signoff``; the remaining targets then ran in the
same build (``make -k shift-ir func-ir ir-budget checks``)::

   SLVT share      tse_part 11.7%, tse_top 24.0% of cells (limit 28%)        PASS
   hold buffers    tse_part 1.95%, tse_top 6.57% of cell area (limit 7%)     PASS
   flat timing     capture FF hold -0.75 ps, top -> u_part3                  FAIL
   shift IR        tse_part 0.047%/0.043%, tse_top 0.560%/0.326%             PASS
   peak IR         tse_part 0.298%/0.289%, tse_top 1.792%/1.039%             (summed below)
   IR budget       peak VDD 2.61%, VSS 1.66%; shift 0.76%, 0.46% at 1.25 x    PASS
   scan shift      9 and 36 chains shift their length                        PASS
   BIST netlist    five controllers, every macro                             PASS
   four-state      no control output unknown after reset                     PASS

Flat timing met every other mode and corner (func setup +15.8 ps at SS, hold
+9.1 ps at FF; shift setup +596.4 ps, hold +9.1 ps; capture hold +11.5 ps at
SS). The miss runs from ``u_weight_lookup.g_memory[3].weight_word[83]`` on
test_clk0 into ``u_part3/u_input.event_weights[83]`` on test_clk4, whose
pulses are aligned in capture. ``u_part3``'s test clock reaches its pin
16.5 ps after its aim (``cts: u_part3 test clock +16.5 ps from its aim after
1 delay cells``), because the delay cells ahead of a partition's test clock
pin come in steps of about 15 ps; the top's sign-off, which times the
partition by its view, read +5.8 ps. The miss stands in ``signoff/pending``,
and a finer last step of that delay chain takes it out.

4. Hand-off
===========

``make handoff`` wrote every view of both levels, 31 files with their
sizes and SHA-256 in ``build/handoff/manifest.csv``, in 4 minutes. The
partition's GDS is placed four times in the top's, with the same contents.
The pin-order check holds the 579 south-edge pins to the interface
document's order. The scan shift simulation shifts each of the nine
partition chains (1,322 to 1,323 flops) and the 36 top chains (1,419 to
1,421 flops, one lockup latch each) by its length, and the BIST of each of
the five controllers passes on the final netlists. The top's timing view
differs from the routed top in 7, 12 and 29 of 560 arcs at the slow, typical
and fast corners, all setup figures at five ports, by up to 3.75 ps, so the
hand-off ends with its one failure after writing the manifest::

   slow: 560 arcs on 27 ports, 7 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 3.65 ps
   typical: 560 arcs on 27 ports, 12 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 3.69 ps
   fast: 560 arcs on 27 ports, 29 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 3.75 ps
   top view outside its tolerance at: fast slow typical
