=======================
Javari-TSE Hand-off
=======================

1. Views
========

The hand-off holds the views of the top ``tse_top`` and of the partition
``tse_part`` that the integration notes list (Javari-TSE Integration Notes,
section 2). ``make handoff`` takes them from the routed levels, builds what is
missing, and writes them into ``build/handoff/tse_part`` and
``build/handoff/tse_top``. The files of each level are listed below.

========================== ===================================================
file                       content
========================== ===================================================
``LEVEL.gds``              merged layout (``final.gds``)
``LEVEL.lef``              abstract with pins, obstructions and supply pins
``LEVEL_slow.lib``,        timing view at each corner, written as in
``_typical``, ``_fast``    section 2.1
``LEVEL.v``                routed netlist without fill and tap cells
``LEVEL_slow.spef``,       parasitics, one file for each corner, all three
``_typical``, ``_fast``    from the kit's one set of extraction rules
``sdc/``                   the SDC file of each sign-off mode (func, shift,
                           capture), the file that they source, and
                           ``modes.txt`` with the modes and their variables
``tse_top.pins``           port, edge, layer and position of every signal pin
                           of the routed top (section 3)
``view_timing_CORNER.txt`` the top's timing view against the routed top
                           (section 2.3)
========================== ===================================================

``build/handoff/simulations.txt`` gives the scan and BIST simulations of the
final netlists (section 4), and ``build/handoff/manifest.csv`` the name, size
and SHA-256 of every file above. The work files of the checks stay in
``build/handoff/checks`` and are not listed.

The top's GDS holds the partition's layout. Before the files are copied, the
cell ``tse_part`` of the top's GDS is compared with the partition's own GDS:
it must be placed in the top and hold the same instances, shapes, child cells
and outline, which it does in the release run.

The constraint files are copied as sign-off reads them. Each sources the
sign-off helper ``/opt/signoff/sdc.tcl`` by its absolute path. The helper is
installed with the sign-off command and is not copied, so a tool that reads
the files elsewhere needs the helper at that path or a changed ``source``
line in its own copy. The helper places
the port delays at the mean clock arrival of the level's own registers, which
it measures on the loaded layout, so the files serve the block's own layout
and not a chip that reads the block's timing view.

2. Timing view of the top
=========================

2.1 How it is written
---------------------

The top's abstract and timing views are written as the partition's are. The
abstract comes from the routed database, and the Liberty is written one
corner a session from constraints that hold clocks alone
(``constraints/tse_top.views.sdc``), without drivers, loads or uncertainty,
which the chip applies. The constraints carry the block's 5% on-chip
variation (10% on the SRAMs): the writer applies it to the setup and hold
arcs, whose clock and data paths inside the block the chip's derate cannot
reach, and leaves the clock-to-output arcs plain, for the chip to derate.
The partition's views are written the same way, from
``constraints/tse_part.views.sdc``. The seven clocks are propagated, the
test clocks are aligned as in capture, and ``test_mode`` and ``scan_en`` are
left free.

The clock pin ``clk`` is given the clock latency of the event and score port
registers, which every path across the block's south edge starts or ends on.
The script takes them from ``PORT_CLOCK`` (``clk``) and ``PORT_CLOCK_PORTS``
(``ev_*`` and ``sc_*``) of the top's configuration. All 578 of them (537 input
and 41 output registers) are scan flops clocked by ``clk`` through the core
clock mux, so the latency is the one that the chip must balance against
(Javari-TSE Integration Notes, section 8). The pins ``ring_clk`` and
``test_clk0`` to ``test_clk4`` keep the latency that the writer gives, that of
their earliest and latest sink. The table gives the latency written at the
sharpest clock edge.

======== ======================
corner   ``clk`` latency (ps)
======== ======================
slow     424.9 to 431.6
typical  315.3 to 321.2
fast     253.0 to 258.8
======== ======================

2.2 Modes and arcs
------------------

The view has no modes. It holds the arcs of all of them at once, each against
the clock pin that it is timed from, as listed below.

================================ ==================================================
ports                            arcs
================================ ==================================================
``ev_*``, ``rst_n``              setup and hold against ``clk`` and ``test_clk0``
``ring_in_*``, ``ring_rst_n``    setup and hold against ``ring_clk`` and
                                 ``test_clk0``
``sc_*``                         clock to output from ``clk`` and ``test_clk0``
``ring_out_*``                   clock to output from ``ring_clk`` and
                                 ``test_clk0``
``scan_in``                      setup and hold against ``clk``, ``test_clk0``,
                                 ``test_clk3`` and ``test_clk4``
``scan_out``                     clock to output from ``clk``, ``ring_clk`` and
                                 ``test_clk0`` to ``test_clk2``, and a path from
                                 ``scan_en``
``scan_en``, ``test_mode``       setup and hold against every clock
clock pins                       clock latency, pulse width, and the minimum
                                 period of ``clk``, ``ring_clk``, ``test_clk0``,
                                 ``test_clk3`` and ``test_clk4``
================================ ==================================================

The view does not hold the following, and the chip's own constraints must
supply them.

* The mode. The view's arcs carry no conditions, so case analysis on
  ``test_mode`` or ``scan_en`` at its pins leaves the other pins' arcs in
  place. A functional run stops the test clocks and a test run stops ``clk``
  and ``ring_clk``, which leaves the arcs of the running clocks only.
* The exceptions of the block's constraints. The resets, ``scan_in`` in
  functional mode and the crossings between ``clk`` and ``ring_clk`` are
  bounded there by a maximum delay without hold checks, while the view gives
  the plain setup and hold arcs of the paths.
* The shift phases. Each arc counts from its own test clock pin, so the arcs
  hold for any test clock waveform, except the 16 arcs from ``scan_en`` to the
  falling edge of ``test_clk3`` and ``test_clk4`` (setup and hold). These end
  on lockup latches, where the routed top borrows time, and their figures
  (2,614 to 2,743 ps of setup at the slow corner) do not match it. ``scan_en``
  changes only in a dead cycle, so these arcs must not be used.
* Paths inside the block, apart from the minimum period, and the drive,
  load, uncertainty and clock-to-output derate that the block's constraints
  apply.

2.3 Comparison with the routed top
----------------------------------

At each corner every arc of the view at 27 ports (every scalar port and the
lowest and highest bit of every bus, 560 arcs) was timed again on the routed
top with its SPEF, the view's clocks, and a zero port delay against the arc's
clock. Each arc was read at two of its table's index points, those nearest
to clock and input slews of 20 and 80 ps and to loads of 10 and 46 fF beside
the pin's own capacitance, so that no figure is interpolated. A setup or hold
figure is taken from the slack of the worst path between the port and the
clock edge, with the view's derate, and a clock to output figure from the
path's arrival, with the derate taken off as the view has it.

A figure agrees when it lies within 1% or 0.5 ps of the routed one. That is
the margin that sign-off allows between a Liberty view and the same view
rebuilt (``rebuilt_percent``). Sign-off does not judge a block's Liberty
against its layout, and no other margin has been set for the partition's
views. The table gives the result of ``make handoff`` in the release run on
layouts part-l7-n and top-aa (``runs/release-1.1.rst``).

======== ====== ====== ======= ========= ===================
corner   arcs   agree  outside latch     largest difference
======== ====== ====== ======= ========= ===================
slow     560    520    24      16        4.02 ps
typical  560    491    53      16        4.04 ps
fast     560    459    85      16        4.06 ps
======== ====== ====== ======= ========= ===================

Every hold, clock to output and clock latency figure agrees. The figures
outside the margin are setup figures at eleven ports (``ev_instrument[0]``,
``ev_instrument[7]``, ``ev_tag[0]``, ``ev_tag[15]``, ``ev_valid``,
``ring_in_data[0]``, ``ring_in_data[7]``, ``ring_in_valid``, ``rst_n``,
``scan_in[35]`` and ``test_mode``), and in each the view asks less than the
routed top, so the view is optimistic there. On layout top-y, with views
written without the derate, the same comparison found 7, 12 and 29 such
figures at five ports, up to 3.75 ps, and on the earlier layouts part-l7-l
and top-n 78, up to 2.63 ps, at other ports. Two causes were seen on top-n.

* Inputs with a long net from the pin to the first buffer. At a sharp input
  edge the view and the routed top agree exactly (``ring_in_data[7]`` at the
  slow corner of top-n: -245.14 ps in both), and the view falls short by
  1.8 ps at a 20 ps input slew and 2.6 ps at 80 ps. The writer therefore
  undercounts how the input slew slows the pin's net. The difference is the
  same at all three corners, which points to the net and not to the cells.
* A shortfall of 0.6 to 1.0 ps that is the same at every slew and clock of a
  port. It lies within 1% of most figures and exceeds the margin only where
  the figure itself is small.

Because of these figures ``make handoff`` ends with a failure once every file
and the manifest are written. Until the view is written without them, the
chip should allow 4.1 ps more setup at the block's inputs than the view
gives. The arcs into the lockup latches (section 2.2) are listed as
``latch`` and were not compared.

3. Pin order
============

``tse_top.pins`` is written from the routed top's DEF, one line for each
signal pin with its port, edge, layer and centre in um, south and north edges
from west to east and west and east edges from south to north. The supply
pins are left out.

The south edge is checked against the order of the interface document
(Javari-TSE Interface, section 3), which the check reads from the document's
table. Every pin that the table lists must be on the south edge in that
order, no other pin may be there, and ``clk`` must lie within 0.5 um of the
middle of the edge. On the signed-off top the 579 south-edge pins are in
order and ``clk`` lies at 255.516 um against a middle of 255.528 um.

4. Simulations
==============

``make handoff`` runs the scan shift simulation through every chain and the
memory BIST simulation of every controller on the final netlists of both
levels (``make scan-shift bist-netlist``), and summarizes them in
``build/handoff/simulations.txt``. The table gives the result in the
release run on layouts part-l7-n and top-aa.

========== ======= ================ ======= ================ ===========================
level      chains  flops a chain    latches BIST controllers result
========== ======= ================ ======= ================ ===========================
tse_part   9       1,322 to 1,323   0       1 (35 macros)    every chain and controller
                                                             passes
tse_top    36      1,419 to 1,421   36      5 (5 and 4 x 35  every chain and controller
                                            macros)          passes
========== ======= ================ ======= ================ ===========================

Every chain shifts in as many cycles as it has flops. Each of the top's chains
holds one lockup latch, where it passes between the top's test phase and a
partition's.

5. Running
==========

``make handoff`` works on ``build/tse_part`` and ``build/tse_top`` after
``make signoff``, and builds what is missing through the levels' own targets.
``HANDOFF_BUILD`` names another folder holding ``tse_part`` and ``tse_top``,
``HANDOFF_DIR`` the output folder, and ``HANDOFF_THREADS`` the threads of the
layout and simulation runs (4 by default). ``make handoff-demo`` shows each
check of the hand-off fail on a bad input: two south-edge pins swapped in a
copy of the pin file, the partition's own GDS taken for the top's, and the
fast view compared with the routed top at the slow corner.

On copies of the signed-off layouts with two threads, ``make handoff`` took
349 s. The top's abstract took 1 s and its three timing views 14 to 17 s
each. The three comparison sessions took 41 to 51 s each. The scan shift
check took 108 s (40 s for the partition, 8 s for the top, and 58 s for the
top's shift activity run, which the check adds), and the BIST check 38 s
(15 s for the partition and 20 s for the top).
