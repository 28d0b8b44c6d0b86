=====================================================================
Run release-1.1: one clean-checkout sign-off of both levels
=====================================================================

1. Run
======

A clean checkout of commit 32b4d04, with an empty build folder, ran
``make signoff SIGNOFF_OPTIONS=--release``: synthesis to GDS at both levels
and the sign-off command on the partition against the release bars
(``signoff-part-f``). The layouts are ``part-l7-n`` and ``top-aa``, whose
DEFs equal, byte for byte, those of the trial runs of the same names (MD5
7170912c... and 3259b636...), and the partition's timing views equal the
trial's.

The top's main figures had moved beyond the 2% that the sign-off's record
check allows (cell area 3,097.97 to 3,351.11 um2; run record "Runs top-z to top-aa: the partitions' test clocks and derated views"), so
the run was stopped once the partition's sign-off had ended, before the
top's began. On the same build, ``signoff run signoff/tse_top.toml --only
placement,routing,power,constrained,exceptions,size,slack --record`` wrote
the top's figures into ``runs/signoff.csv``, which commit c4e7e03 holds. The
checkout was brought to that commit, which changes nothing that the build
reads, and the two remaining steps of ``make signoff`` ran on the same
build: the sign-off command on the top against the release bars
(``signoff-top-e``) and ``make checks targets``. The IR budget, which reads
the top's sign-off report, ran again once that report was written.
``make handoff`` followed on the same build.

2. Sign-off
===========

Both runs applied the release bars and ended SIGNOFF PASS, with nothing
open: ``signoff-part-f`` with 29 checks passed, and ``signoff-top-e`` with
30. The lines below are from their reports::

   SIGNOFF PASS tse_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tse_part  slack setup/func/SS 0.018724 ns   hold/func/FF 0.009048 ns
   tse_top   slack setup/func/SS 0.036424 ns   hold/capture/FF 0.003564 ns
   tse_top   clocks port_skew/func/SS/clk 0.01682 ns (at most 0.033334)
   tse_part  ir drop/VDD 0.28814 % (at most 0.4) at 29.04 mW
   tse_top   ir drop/VDD 1.1546 % (at most 2) at 131.65 mW
   tse_part  drc: the deck ran on 46 of the die's 228 windows, 0 judged markers
   tse_top   drc: the deck ran on 250 of the die's 1248 windows, 0 judged markers
   tse_part  mutants 28 of 30, control 16 of 20; coverage 99.546 % lines, 98.837 % branches
   tse_top   mutants 26 of 30, control 19 of 20; coverage 100 % lines, 99.511 % branches
   tse_top   record 17 of 17 items passed; goals 3 of 3 (die area 118,805 um2)

The partition's figures equal those of ``signoff-part-e`` of release 1.0,
on the same layout. The partition took 58 minutes and the top 70, with
other runs beside them; the top's DRC and mutant checks took most of it.
The top's setup slack of 0 ps in shift and capture is at the lockup
latches' D pins, where the latches borrow time. Its worst hold, +3.6 ps, is
in capture mode at the fast corner, from ``u_part0``'s maintenance busy flag
into its synchronizer's first stage (run record "Runs top-z to top-aa: the partitions' test clocks and derated views", section 4).

3. Project checks
=================

``make checks targets`` ran on the release build::

   SLVT share      tse_part 11.7%, tse_top 23.6% of cells (limit 28%)        PASS
   hold buffers    tse_part 1.95%, tse_top 5.63% of cell area (limit 7%)     PASS
   flat timing     every mode and corner met (worst +9.11 ps hold at FF)     PASS
   shift IR        tse_part 0.047%/0.043%, tse_top 0.560%/0.327%             PASS
   peak IR         tse_part 0.298%/0.289%, tse_top 1.792%/1.040%             (summed below)
   IR budget       peak VDD 2.61%, VSS 1.66%; shift 0.76%, 0.46% at 1.25 x    PASS
   scan shift      9 and 36 chains shift their length                        PASS
   BIST netlist    five controllers, every macro                             PASS
   four-state      no control output unknown after reset                     PASS

The IR budget reads the top's sign-off report, so its first run, which
began while the top's sign-off was still running, failed on the missing
report (``ir_budget: missing build/signoff/tse_top/report.json``); it passed
when run again after the sign-off.

Flat timing met every mode and corner::

   func     SS  setup  +15.79   hold +17.50      func    FF  hold  +9.11
   shift    SS  setup +555.90   hold +18.06      shift   FF  hold  +9.11
   capture  SS  setup   +0.00   hold +17.38      capture FF  hold  +9.11

The capture setup of 0 ps is at the lockup latches' D pins, where the
latches borrow time. Across the partition boundary the worst paths were
capture hold at FF +13.77 ps (top into ``u_part3``) and functional setup at
SS +66.54 ps (``u_part0`` into the top's score registers).

4. Hand-off
===========

``make handoff`` wrote every view of both levels, 31 files with their sizes
and SHA-256 in ``build/handoff/manifest.csv``. The GDS merge check and the
pin-order check passed, the scan shift simulation shifted each of the nine
partition chains (1,322 to 1,323 flops) and the 36 top chains (1,419 to
1,421 flops, one lockup latch each) by its length, and the BIST of each of
the five controllers passed on the final netlists. The top's timing view
differs from the routed top in 24, 53 and 85 of 560 arcs at the slow,
typical and fast corners, all setup figures at eleven ports, by up to
4.06 ps, with the view on the optimistic side in each, so the hand-off ends
with its one failure after writing the manifest::

   slow: 560 arcs on 27 ports, 24 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 4.02 ps
   typical: 560 arcs on 27 ports, 53 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 4.04 ps
   fast: 560 arcs on 27 ports, 85 outside 1% or 0.5 ps, 16 into a latch not compared, largest difference 4.06 ps
   top view outside its tolerance at: fast slow typical

On ``top-y``, with views written without the derate, the same comparison
found 7, 12 and 29 such arcs at five ports, up to 3.75 ps.
