=======================
Javari-TSE Hand-off
=======================

1. Views
========

The hand-off holds the views of the top ``tse_top`` and of the partition
``tse_part`` that the integration notes list (Javari-TSE Integration Notes,
section 2). ``make handoff`` takes them from the routed levels, builds what is
missing, and writes them into ``build/handoff/tse_part`` and
``build/handoff/tse_top``. ``make eco-handoff`` does the same for release
1.3, with the halt ECO's top in place of release 1.2's, into
``build/handoff_eco``, and runs its simulations with the patched
testbench. The files of each level are listed below.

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
``view_timing_CORNER.txt`` the level's timing view against the routed
                           level (section 2.3)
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

2. Timing views
===============

2.1 How they are written
------------------------

The abstract and timing views of both levels come from the routed database.
The Liberty is written one corner a session from constraints that hold
clocks alone (``constraints/tse_part.views.sdc`` and
``constraints/tse_top.views.sdc``), without drivers, loads or uncertainty,
which the level above applies. The constraints carry the block's 5% on-chip
variation (10% on the SRAMs). The writer applies it to the setup and hold
arcs, whose clock and data paths inside the block the chip's derate cannot
reach, and leaves the clock-to-output arcs plain, for the chip to derate.
The clocks are propagated, the test clocks are aligned as in capture, and
``test_mode`` and ``scan_en`` are left free. The writer extracts the wires
itself, with the rules of the level's SPEF files (section 2.3).

Two corrections follow the timing model in the same session.

* The clock pin ``clk`` is given the clock latency of the port registers,
  which every path across the block's edge starts or ends on. The script
  takes them from ``PORT_CLOCK`` and ``PORT_CLOCK_PORTS`` of the level's
  configuration (``ev_*`` and ``sc_*`` at the top). All 578 of the top's
  (537 input and 41 output registers) are scan flops clocked by ``clk``
  through the core clock mux, so the latency is the one that the chip must
  balance against (Javari-TSE Integration Notes, sections 3 and 10). The
  other clock pins keep the latency that the writer gives, that of their
  earliest and latest sink.
* Every setup table is raised by the late delay that the input's own wire,
  from the pin to its first cell, gains with the slew at the pin. The model
  counts that wire in its setup arcs as if the pin's edge were sharp, while
  the routed level's late wire delay grows with the slew (section 2.3). The
  growth is taken in the writing session from the latest arrival at the
  wire's first cell, at every slew of the port's own tables, with the
  derate. Every input of both levels drives one cell. The growth reaches
  4.36 ps at the top and 0.43 ps at the partition on layouts ``top-ae`` and
  ``part-l7-o``. The early wire delay is
  the same at every slew, and the delay arcs from an input (``scan_en`` to
  ``scan_out``) already count the growth, so neither is changed.

The table gives the latency written at each level's ``clk`` pin at the
sharpest clock edge, on layouts ``top-ae`` and ``part-l7-o`` in the release
run.

======== ====================== ======================
corner   top ``clk`` (ps)       partition ``clk`` (ps)
======== ====================== ======================
slow     406.8 to 414.0         262.1 to 277.0
typical  303.4 to 308.0         196.5 to 209.9
fast     244.2 to 247.5         160.5 to 172.5
======== ====================== ======================

2.2 Modes and arcs
------------------

The views have no modes. Each holds the arcs of all of them at once, each
against the clock pin that it is timed from. The top's arcs are listed
below. The partition's view holds the same kinds of arcs at its own ports,
against its three clock pins (``clk``, ``ring_clk`` and ``test_clk``).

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

The views do not hold the following, and the level above must supply them.

* The mode. The arcs carry no conditions, so case analysis on ``test_mode``
  or ``scan_en`` at the pins leaves the other pins' arcs in place. A
  functional run stops the test clocks and a test run stops ``clk`` and
  ``ring_clk``, which leaves the arcs of the running clocks only.
* The exceptions of the block's constraints. The resets, ``scan_in`` in
  functional mode and the crossings between ``clk`` and ``ring_clk`` are
  bounded there by a maximum delay without hold checks, while the views give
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

Because ``test_mode`` is free while the views are written, every clock is
timed through its clock mux as if the other mode's inputs could still
switch. Each level has two clock muxes, for the core and the ring clock,
and each is an OA222 gate, Y = (A1 + A2)(B1 + B2)(C1 + C2), with
``test_mode`` on B1, its inverse on A1, the core or ring clock on B2 and C2
and the test clock on A2 and C1. In a mode, one clock reaches two inputs of
the gate and the others stand still. Free, the timer also takes the arc
through one of those inputs alone, which only a state of the other mode
opens, and that arc is the faster. The earliest clock path of every
register is then too early, which makes the early clock-to-output arcs
shorter and the setup arcs larger than in the mode where the clock runs.
The views are therefore pessimistic there, never optimistic, by the amounts
below, measured on the routed layouts ``part-l7-n`` and ``top-aa`` (four to
seven sample ports each, plain delays before the level above applies its
derate). The clock muxes and the trees behind them are built in the same
way on ``part-l7-o`` and ``top-ae``, where they were not measured again. Hold and late arcs move
by 1.0 ps at most, on the pessimistic side as well.

======== ========================== ==========================
corner   top: clk, ring_clk,        partition: clk, ring_clk,
         test_clk0 (ps)             test_clk (ps)
======== ========================== ==========================
slow     12.9, 11.7, 10.3           11.8, 12.5, 11.3
typical  10.3, 9.5, 8.0             9.5, 9.8, 8.4
fast     8.3, 7.6, 6.8              7.6, 7.9, 7.2
======== ========================== ==========================

On ``part-l7-n`` the earliest ``test_clk`` path to the maintenance busy
register passes the mux ``_44879_`` from C1 alone in 11.65 ps at the fast
corner, an arc that needs A1 high, that is ``test_mode`` low. In capture,
with A2 and C1 switching together, the gate takes 18.04 ps. The view's arc
to ``maint_busy`` is 6.8 ps shorter than the partition's capture-mode path,
and the top's sign-off on ``top-aa`` read hold into the busy flag's
synchronizer at +3.56 ps where flat timing read +18.40 ps. Of that gap
6.3 ps is this arc and 8.5 ps the top's capture clock, which sign-off times
on its own extraction of the top and flat timing on the level's SPEF (run
record "Run views: the timing views of both levels against the routed
levels"). No hold buffer of layout ``top-aa`` was added for it. Timed on
the top's SPEF at the fast corner, no path out of a partition with less
than 60 ps of hold slack (ten in capture, three in the functional mode and
none in shift) held a hold cell. On ``top-ae`` flat timing reads the same
path at +20.33 ps in capture at the fast corner.

The clock latency of ``clk`` (section 2.1) is written from the same free
timing, and on ``top-aa`` the port registers' functional latency was 5.7,
4.7 and 3.8 ps later at the slow, typical and fast corners. A view written per mode would
take each clock pin's arcs and latency from a model written in that clock's
own mode (``test_mode`` and ``scan_en`` low and the test clocks stopped for
``clk`` and ``ring_clk``, ``test_mode`` high and ``clk`` and ``ring_clk``
stopped for the test clocks) and keep the free arcs of ``test_mode`` and
``scan_en`` themselves. The views are not yet written that way.

2.3 Comparison with the routed levels
-------------------------------------

``make handoff-views`` compares each level's views with its routed layout.
At each corner every arc at 27 ports of the view (every scalar port and the
lowest and highest bit of every bus, 560 arcs at the top and 480 at the
partition) is timed again on the routed level with its SPEF, the view's
constraints and a zero port delay against the arc's clock. Each arc is read
at two of its table's index points, those nearest to clock and input slews
of 20 and 80 ps and to loads of 10 and 46 fF beside the pin's own
capacitance, so that no figure is interpolated. A setup or hold figure is
taken from the slack of the worst path between the port and the clock
edge, with the views' derate, and a clock to output figure from the path's
arrival, with the derate taken off as the views have it. A port checked at
a register and at a clock mux's gating check (``test_mode``) has a path in
each group, and the worst of them is taken. Both sides are timed without
modes, so the comparison does not see the pessimism of section 2.2.

A figure agrees when it lies within 1% or 0.5 ps of the routed one. That is
the margin that sign-off allows between a Liberty view and the same view
rebuilt (``rebuilt_percent``). Sign-off does not judge a block's Liberty
against its layout. The table gives the figures of release 1.2, from
``make handoff`` in the release run on layouts ``part-l7-o`` and ``top-ae``,
and those of the top's views of release 1.1 on ``top-aa``, which were
written without the correction of section 2.1. The arcs into the lockup
latches (section 2.2) are not compared. The last two columns give the
largest difference on the optimistic and on the pessimistic side.

======== ======= ======== ====== ======= ===== ========== ===========
level    release corner   arcs   outside latch optimistic pessimistic
======== ======= ======== ====== ======= ===== ========== ===========
tse_part 1.2     slow     480    0       0     0.35 ps    1.05 ps
tse_part 1.2     typical  480    0       0     0.31 ps    0.41 ps
tse_part 1.2     fast     480    0       0     0.33 ps    0.56 ps
tse_top  1.2     slow     560    0       16    0.36 ps    1.56 ps
tse_top  1.2     typical  560    0       16    0.29 ps    1.22 ps
tse_top  1.2     fast     560    0       16    0.41 ps    1.10 ps
tse_top  1.1     slow     560    24      16    4.02 ps    1.40 ps
tse_top  1.1     typical  560    53      16    4.04 ps    1.08 ps
tse_top  1.1     fast     560    85      16    4.06 ps    1.03 ps
======== ======= ======== ====== ======= ===== ========== ===========

No figure of release 1.2 lies outside the margin, at either level or any
corner. The largest pessimistic differences are clock-to-output figures of
``ring_out_data`` and ``scan_out``, 0.4 to 1.6 ps on figures of 730 to
1,220 ps, that is within 0.15%. The largest optimistic ones are the paths
from ``scan_en`` to ``scan_out``, 0.29 to 0.41 ps, within the 0.5 ps
margin.

In the release run of release 1.3, ``make eco-handoff`` compared the views
of ``part-l7-o`` and of the ECO top ``eco-halt-a`` in the same way. Every
corner of both levels gave the counts of release 1.2 above, none outside
the margin, with the same largest differences (1.05, 0.41 and 0.56 ps for
the partition, 1.56, 1.22 and 1.10 ps for the top). The partition's views
are the files of release 1.2, and no entry of the ECO top's views differs
from release 1.2's top's by more than 0.80 ps (run record "Run release-1.3:
one clean-checkout sign-off of release 1.2 and the halt ECO").

The views of release 1.1 fell short at eleven of the top's ports
(``ev_instrument[0]``, ``ev_instrument[7]``, ``ev_tag[0]``, ``ev_tag[15]``,
``ev_valid``, ``ring_in_data[0]``, ``ring_in_data[7]``, ``ring_in_valid``,
``rst_n``, ``scan_in[35]`` and ``test_mode``), all in setup figures. On
``ev_tag[0]`` at the slow corner the shortfall was 0.13, 1.93, 4.02 and
4.11 ps at input slews of 5, 20, 80 and 160 ps, the same at every clock
slew, and 4.02 to 4.06 ps at 80 ps at the three corners. The derated late
arrival at the input's first cell is 9.30, 9.43, 11.23, 13.32 and 13.41 ps
at slews of 0, 5, 20, 80 and 160 ps, so the shortfall is its growth over
the sharp edge, to 0.01 ps. Hold agreed, because the early arrival stays
8.18 ps at every slew. Other causes were ruled out. The writer's own
extraction, which the layout tool hands to the timer without its list of
couplings, and the SPEF give the same path delays on ``ev_tag[0]``, to
0.001 ps. Written and timed without any derate, the shortfall is the same
growth without the 5%, so the derate of the input wires is not lost. A
path launched at a port has no clock reconvergence credit, and every figure
is read at a table point. The partition's views of release 1.1 fell short
in the same way by at most 0.43 ps, in setup figures of ``scan_en``, within
the margin.

Release 1.1 did not compare the partition's views. With the check as it
then stood, they showed 12 hold figures of ``test_mode`` outside the margin
at each corner, pessimistic by up to 175.9 ps. The check took the slack of
the register path, which reports last, and not that of the clock mux's
gating check, which the view gives. It now takes the worst path of a
report and fails on a path that it cannot read.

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
release run of release 1.2 on layouts ``part-l7-o`` and ``top-ae``.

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

In the release run of release 1.3, ``make eco-handoff`` gave the same result
on ``part-l7-o`` and the ECO top, with the patched testbench.

5. Running
==========

``make handoff`` works on ``build/tse_part`` and ``build/tse_top`` after
``make signoff``, and builds what is missing through the levels' own targets.
``HANDOFF_BUILD`` names another folder holding ``tse_part`` and ``tse_top``,
``HANDOFF_DIR`` the output folder, and ``HANDOFF_THREADS`` the threads of the
layout and simulation runs (4 by default). ``make handoff-views`` compares
both levels' views, and ``HANDOFF_LEVELS=tse_part`` or ``tse_top`` limits it
to one. ``make handoff-demo`` shows each check of the hand-off fail on a bad
input: two south-edge pins swapped in a copy of the pin file, the
partition's own GDS taken for the top's, and the top's fast view compared
with the routed top at the slow corner.

On copies of the signed-off layouts with two threads, ``make handoff`` took
349 s, with the top's view compared alone. The top's abstract took 1 s and
its three timing views 14 to 17 s each. With four threads, the views
written with the correction of section 2.1 took 20 to 22 s a corner for the
partition and 13 to 14 s for the top, and ``make handoff-views`` took 334 s,
six comparison sessions of 49 to 58 s each. The scan shift
check took 108 s (40 s for the partition, 8 s for the top, and 58 s for the
top's shift activity run, which the check adds), and the BIST check 38 s
(15 s for the partition and 20 s for the top). In the release run of
release 1.2, ``make handoff`` took 12.5 minutes on the signed-off build with
four threads, both levels' views compared.
