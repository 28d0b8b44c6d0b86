.. ===========================================================================
.. design_review.rst   Review findings against the plan and their cover
.. ===========================================================================

=====================================
Javari-TSE Design Review Findings
=====================================

1. Scope
========

The plan was checked before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below comes with its failing case. The plan was fixed before the RTL was
written, and no requirement was eased. A second reading of the plan against
the requirements added the cases S1 to S3.

The "covered by" column names the testbench run, script or flow run that
shows each fix, with its result on the layouts that passed sign-off:
``part-l7-o`` for the partition and ``top-ae`` for the top of release 1.2,
judged in the sign-off runs ``signoff-part-h`` and ``signoff-top-f``, unless
another run is named. A testbench run
named there passes in the bench check of those runs on the RTL and in their
gate-level check on the synthesized and final netlists. No finding is open.

2. Findings
===========

The table gives each finding with its failing case, severity, fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's fakeram models OR each write into the word, so March C-
       writes 1 then 0 and the next read of 0 fails on every macro. A model
       reloaded after BIST reads back all ones.
     - Serious
     - Project models of all five macro types, in which a write replaces the
       word and a read returns the old word. They are named as the macros'
       models at both levels and used in every simulation.
     - Testbench run ``test=bist`` (BIST at both levels, reload, scores
       checked), which passes in sign-off runs ``signoff-part-h`` and
       ``signoff-top-f``, and the BIST simulation on the routed netlists of
       ``part-l7-o`` and ``top-ae`` (``make bist-netlist``), which passes at
       both levels.
   * - R2
     - One register stage per ring node cannot return read data, because the
       frame's data slots have left before the core answers.
     - Serious
     - A node takes its own frame into a buffer, completes every access and
       then sends the frame on with status and read data. One frame is in the
       ring at a time, and a frame that meets a busy node is dropped and
       counted.
     - Testbench run ``test=model`` (read-back of every memory type,
       consecutive words, a frame sent while another is held), which passes
       in sign-off runs ``signoff-part-h`` and ``signoff-top-f``.
   * - R3
     - Scoring enabled while BIST or a model write is still open lets events
       walk memories that are being written.
     - Serious
     - Each partition drives ``maint_busy``. The top refuses to enable
       scoring while any controller is busy.
     - Testbench runs ``test=switch`` and ``test=bist`` (enable during BIST
       and directly after the last write, refusal and scores checked), which
       pass in sign-off run ``signoff-top-f``.
   * - R4
     - A reset of one side changes handshake signals that the other side is
       still sampling, so a read returns cleared data with a good status or
       a write lands at a cleared address.
     - Serious
     - Handshake registers are cleared only by the joint clear. A reset of
       one side alone lets the open exchange finish, and the frame's status
       records it.
     - Testbench runs ``test=reset_core``, ``test=reset_ring`` and
       ``test=reset_both`` (each reset alone in a read and in a write, both
       together, an access in the first cycle after each), which pass in
       sign-off run ``signoff-top-f``, ``test=reset_both`` also from a random
       start state.
   * - R5
     - No safe point exists to switch from shift to capture, because the
       late phases are still high when an aligned capture pulse would come.
     - Serious
     - One dead cycle with no test clock pulse after the last shift and after
       capture. ``scan_en`` changes only in a dead cycle, and the capture
       constraints leave it free so that its paths are timed.
     - Capture-mode timing of ``scan_en`` in sign-off run
       ``signoff-top-f`` (met at SS, TT and FF, with 0 ps at the lockup
       latches' D pins, where the latches borrow time), and the scan shift
       and capture simulation on the routed netlists of ``part-l7-o`` and
       ``top-ae`` with the dead cycles (``make scan-shift``), which passes on
       the nine partition chains and the 36 top chains.
   * - R6
     - A partition-to-top lockup latch that is transparent while its clock is
       low adds a stage to the u_part2 and u_part3 chains.
     - Minor
     - The latch into u_part0 and u_part1 is transparent while test_clk0 is
       low, and the latch out of u_part2 and u_part3 while the launching clock
       is high.
     - Scan shift simulation on the routed netlists of ``part-l7-o`` and
       ``top-ae``, which checks every chain's length in shift cycles against
       its flop count (``make scan-shift``: 36 chains of 1,419 to 1,421
       flops at the top, each with one lockup latch, all passing).
   * - R7
     - A missing feature (0x8000) enters the linear term as -128.0.
     - Minor
     - A missing feature contributes zero to the residual.
     - Reference model tests and testbench run ``test=workload``, which has
       missing features in every position and passes in sign-off runs
       ``signoff-part-h`` and ``signoff-top-f``.
   * - R8
     - The partition's south region cannot hold its logic with one macro
       column a side, and three 512-bit buses cross one cut.
     - Serious
     - Level 3 in one row a side, level 5 in rows of two, bands by level so
       that each feature bus stays in its band, outline sized from synthesis
       at 62% utilization.
     - Floorplan and routing of the partition at seven lanes (layout
       ``part-l7-o``, outline sized for 62.0% utilization, 62.1% at the
       floorplan, no router violation, sign-off run ``signoff-part-h``
       PASS), its layout picture, and the floorplan check script, which
       passes on the same placement with 63.9% in the clean-checkout run of
       ``make check`` at commit 3806cde (62% allowed within 2 points).
   * - R9
     - A level's second cycle closes only in SLVT, whose select cones alone
       would take 16 to 25% of the cells.
     - Serious
     - The index decode and two 16:1 selects move into the first cycle. The
       second cycle keeps the 2:1 select, the compare and the address.
     - Routed timing at SS of both levels in sign-off (setup +19.4 ps in
       ``signoff-part-h``, +10.3 ps in func at the top in
       ``signoff-top-f``), and the SLVT share check on ``part-l7-o`` and
       ``top-ae`` (``make slvt-share``: 11.7% of the cells in the partition,
       26.6% at the top, limit 28%).
   * - R10
     - The top's IR share fails with one source point per bump.
     - Serious
     - Bumps are fed as the points on the M9 straps under each pad, the node
       flops sit behind clock gates, and the limit is split as 2.0% for the
       top and 0.4% for each partition.
     - Sign-off power and IR at both levels at the workload's power, met in
       ``signoff-part-j`` and ``signoff-eco-c``, and the IR budget of
       ``make eco-targets`` on ``part-l7-o`` and the ECO top in the release
       run of 1.4, which sums both levels at 1.25 times the peak and the
       shift power from simulated activity: 2.77% (VDD) and 1.75% (VSS) at
       the simulated peak of events scored with a complete random model,
       which the target is judged on, 3.04% and 2.04% from sign-off's drops
       scaled to the peak power, not judged, and 0.76% and 0.46% in shift,
       against 3%. The figures are estimates, because they rest on the
       specification's SRAM power and the SRAMs' typical-only views.
   * - R11
     - A partition chain of 1,500 flops plus a top segment of 99 gives 1,599
       against the limit of 1,600.
     - Minor
     - Chains are added when a partition chain would exceed 1,450 flops.
     - Scan stitching of ``part-l7-o`` and ``top-ae``: nine partition chains
       of 1,322 to 1,323 flops (eight had given 1,489 in run ``part-l7-a``),
       and top chains of 1,419 to 1,421 flops, each shifting its length in
       the scan shift simulation (``make scan-shift``). The floorplan check
       fails on a partition chain over 1,450 flops.
   * - S1
     - The core reset ends and the ring reset starts 1 ns later. The ring side
       still sees the core reset through its synchronizer and clears its
       side of the handshake, while the core side keeps its acknowledge and
       starts an access that nobody sent.
     - Serious
     - The joint clear is decided once, in the ring domain of each
       controller, and held until the core side confirms. The core side
       finishes any access in progress, clears its side and acknowledges.
       Only then does the ring side clear its side, and the core side takes
       no new request until the old one is withdrawn.
     - Testbench run ``test=reset_both`` (core reset ending 1 ns before a
       ring reset starts, during an open write), which passes in sign-off run
       ``signoff-top-f``, also from a random start state.
   * - S2
     - A model write sent to a partition during its BIST run meets March C-
       on the same macro and is lost with a good status.
     - Serious
     - While a node's BIST runs, model reads, model writes and further BIST
       starts to it are refused with the refused status and change nothing.
       Register reads are served.
     - Testbench runs ``test=bist`` and ``test=switch``, which pass in
       sign-off runs ``signoff-part-h`` (``test=bist``) and
       ``signoff-top-f`` (both).
   * - S3
     - The scan port delays name no reference phase, so a chain whose output
       is launched by test_clk2 can pass timing while the tester strobes the
       previous bit.
     - Serious
     - Every scan port is timed against test_clk0. The tester drives
       ``scan_in`` by 2.0 ns and strobes ``scan_out`` at 3.0 ns, and the
       interface document gives each chain group's launching and capturing
       phase. The shift constraints use the same times.
     - Shift-mode timing in sign-off run ``signoff-top-f``, met at SS, TT
       and FF across the 1 ns phase gaps (0 ps at the lockup latches' D pins,
       where the latches borrow time, and hold +5.9 ps in shift), the
       flat shift timing on ``part-l7-o`` and ``top-ae`` (setup +600.3 ps at
       SS, hold +9.5 ps at FF), and the scan shift simulation on the routed netlists with these times
       (``make scan-shift``), which passes.

3. Halt ECO
===========

The halt of release 1.3 changes one function and no part of the
architecture. Its plan was checked in the same way, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - An event in flight while its instrument's bias word is rewritten
       meets the new bounds at the clip and the old bias in its total, and
       is scored by neither.
     - Serious
     - The bias word is written by a model write only, which scoring must
       be off for, and the core side executes it with its pipeline empty.
       Every event before the write keeps the old bounds, every event after
       scoring is enabled again the new ones (Javari-TSE Specification,
       section 7.9).
     - Testbench run ``test=halt`` (an instrument crossed and one uncrossed
       by a bias write between two of their events), which passes on the
       patched RTL and on both netlists in the trial sign-off
       ``signoff-eco-a`` and in the release run's ``signoff-eco-b``.
   * - H2
     - The halt takes the reset's path to 0 in the score registers. Where
       the reset gates are shared with ``sc_tag`` or the output enable, a
       halted event would lose its tag or its valid bit too.
     - Serious
     - The ECO gives the halt only to gates whose every load is a score
       register, and stops unless it finds exactly the two planned entry
       points. The gate that also holds the tag keeps the reset.
     - Equivalence of the ECO top with the patched RTL (``make eco-equiv``
       and sign-off's equiv and rtl checks in ``signoff-eco-a`` and
       ``signoff-eco-b``), and the
       tags checked with every score in ``test=halt``.
   * - H3
     - Bounds crossed by one LSB are missed if the compare of the bounds is
       unsigned or ignores bit 0.
     - Moderate
     - The compare is signed over all 24 bits, as before the ECO.
     - Testbench run ``test=halt`` (0x000125 over 0x000124, and 0x000000
       over 0xFFFFFF), and the reference model's tests.
