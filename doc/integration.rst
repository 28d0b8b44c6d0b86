.. ===========================================================================
.. integration.rst   Placing the block on the chip
.. ===========================================================================

===============================
Javari-TSE Integration Notes
===============================

1. Block
========

Javari-TSE (``tse_top``) is a hard block of 511.056 by 232.47 um in ASAP7.
It takes market-data events from the decoder on its south edge and returns
scores on the same edge, and it is loaded through a register ring and tested
through its west edge. The chip carries two copies, one per exchange feed,
and both are integrated in the same way. Each copy holds four instances of
the partition ``tse_part`` and 145 SRAM macros, all inside its views. The
function, pipeline and ring protocol are given in the specification
(Javari-TSE Specification, sections 2 to 5), and every port in the interface
document (Javari-TSE Interface, section 1).

The figures in these notes come from the layouts ``part-l7-o`` and
``top-ae`` of release 1.2, from their sign-off runs ``signoff-part-h`` and
``signoff-top-f`` and from the project's checks in the same release run,
unless another run is named.

Release 1.3 changes one function of the top by an ECO on ``top-ae``: an
instrument whose clip bounds are crossed scores 0 (section 5). The ECO top
``eco-halt-a`` keeps every port, pin, cell placement and clock tree of
``top-ae`` and adds two gates, and the partition is that of release 1.2.
Its sign-off slack equals that of ``top-ae`` within 0.01 ps at every mode
and corner (runs ``signoff-eco-b`` and ``signoff-top-g`` of the release run
of 1.3), so the figures of these notes hold for it too. Its hand-off views
are built by ``make eco-handoff`` (section 10), and their timing tables
differ from those of ``top-ae`` by at most 0.80 ps (run record "Run
release-1.3: one clean-checkout sign-off of release 1.2 and the halt
ECO").

Release 1.4 changes no layout. Its release run takes the peak power from
events scored with a complete random model, and the peak power, supply
current and IR figures of section 7 come from that run on the ECO top
(run record "Run release-1.4: one clean-checkout sign-off with the peak
activity of a complete model").

2. Ports and pins
=================

The table gives the port groups of one copy with their edge and pin layer.
Directions, widths and timing of every port are in the interface document
(Javari-TSE Interface, section 1).

============================================================== ===== ===== ===== ============
ports                                                          pins  edge  layer clock
============================================================== ===== ===== ===== ============
``ev_valid``, ``ev_instrument``, ``ev_tag``, ``ev_features``   537   south M5    clk
``clk``                                                        1     south M5
``sc_valid``, ``sc_tag``, ``sc_score``                         41    south M5    clk
``rst_n``, ``ring_rst_n``                                      2     west  M4    asynchronous
``ring_clk``                                                   1     west  M4
``ring_in_valid``, ``ring_in_data``                            9     west  M4    ring_clk
``ring_out_valid``, ``ring_out_data``                          9     west  M4    ring_clk
``test_clk0`` to ``test_clk4``                                 5     west  M4
``test_mode``, ``scan_en``                                     2     west  M4    test_clk0
``scan_in``, ``scan_out``                                      72    west  M4    test_clk0
``VDD``, ``VSS``                                                     top   M9
============================================================== ===== ===== ===== ============

The south-edge order is fixed by the decoder's interface definition and is
given in the interface document (Javari-TSE Interface, section 3). Its 579
pins lie between 25.6 and 276.7 um from the west edge, with ``clk`` at
255.5 um, the centre of the edge. The 100 west-edge pins lie between 4.8 and
107.8 um from the south edge, in an order chosen by the pin placer. The
hand-off folder of the top (``build/handoff/tse_top/``) holds a pin-order
file written from the routed top, which lists every signal pin's edge,
layer and position in order along each edge. The supply pins are the M9 straps over the whole outline
(section 7.1).

3. Clocks
=========

The block has seven clock ports and generates or divides no clock of its
own. The table gives each clock, its source and its relation to the others.

======================== ========= ======== ====================================================
clock                    period    used in  source
======================== ========= ======== ====================================================
clk                      666.67 ps func     chip core clock (1.5 GHz), synchronous to the
                                            decoder's output registers
ring_clk                 4.0 ns    func     ring host (250 MHz), asynchronous to clk
test_clk0 to test_clk4   5.0 ns    shift,   tester (200 MHz) through the chip's test pins, one
                                   capture  port a phase, all from one tester period
======================== ========= ======== ====================================================

clk must be synchronous to the decoder, because the event and score pins are
timed against it. The five test clocks are related. In shift test_clk0 to
test_clk4 rise at 0, 1, 2, 3 and 4 ns of every period, and in capture they
rise together. test_clk0 clocks the top's registers and test_clk1 to
test_clk4 clock ``u_part0`` to ``u_part3``. In functional mode the test
clocks must stay low, and in test mode clk and ring_clk must stay low.

Every clock carries 20 ps of setup and 8 ps of hold uncertainty in the
constraints, and the chip's jitter and its skew to the block's clock pins
must fit within them. Every port delay counts from the clock's mean arrival
at the block's own registers, so the chip's tree must deliver each clock to
the block's pin earlier by the block's insertion delay. The table gives
that delay, from the pin to the mean arrival at the top's registers, as
sign-off measured it in ``signoff-top-f`` (clk and ring_clk in functional
mode, test_clk0 in capture mode).

========= =========== ============ ===========
clock     slow (ps)   typical (ps) fast (ps)
========= =========== ============ ===========
clk       441.7       334.4        274.9
ring_clk  484.4       369.2        304.8
test_clk0 476.9       358.8        292.3
========= =========== ============ ===========

The layout's own timing of ``top-ae`` puts the mean arrival of clk at
438.5 ps at the slow corner and 271.2 ps at the fast corner. The 578 event
and score registers arrive 2.5 ps before to 4.7 ps after that mean at the
slow corner and 13.9 to 10.7 ps before it at the fast corner, where
sign-off measured at most 15.9 ps from the mean against the 33.3 ps that it
allows. The timing model carries each clock pin's insertion delay. For clk
that is the port registers' latency timed without modes, which on layout
``top-aa`` was 5.7, 4.7 and 3.8 ps earlier at the slow, typical and fast
corners than their latency in functional mode (section 10), and the chip's
tree should be balanced against the functional figure.

The five test clocks must reach the block's pins in their nominal
relation, together in capture and 1.0 ns apart in shift, within the
uncertainty above. The capture paths between the top's registers and the
partitions lie inside the block and are timed with the clocks aligned at
its pins, and the timing model does not hold them. The chip therefore
delivers ``test_clk1`` to ``test_clk4`` with the insertion delay of
``test_clk0``, and does not balance each against the latency that the
timing model gives its own pin.

Inside the block, ``test_clk0`` passes two delay cells at its port, ahead
of its tree, its lockup latches and the top's clock muxes. Each of
``test_clk1`` to ``test_clk4`` reaches its partition's pin over a line of
repeaters of its own (BUFx16f in SLVT, segments of about 90 um) and a few
delay cells, which the layout trims on the extracted wires. A pin is aimed
at its partition's core clock arrival, shifted by the top's own difference
between its test and core clocks, less a lead of 12 ps. The table gives
each pin at the slow corner in the layout's own timing of ``top-ae``.

======== ========= ============= ================ ===================
instance clock     repeaters     arrival from pin behind its led aim
======== ========= ============= ================ ===================
u_part0  test_clk1 2 over 111 um 219.7 ps         12.1 ps
u_part1  test_clk2 3 over 227 um 217.5 ps         11.5 ps
u_part2  test_clk3 4 over 342 um 264.1 ps         9.7 ps
u_part3  test_clk4 6 over 457 um 259.1 ps         5.5 ps
======== ========= ============= ================ ===================

Every pin thus stands within 0.1 ps of the core clock alignment or ahead of
it.

4. Resets
=========

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the block's pins. Each must be asserted for at least 16 ring_clk cycles
(64 ns), alone or together, with clk and ring_clk running (Javari-TSE
Specification, section 6.6). At power-on the sequence below applies to each
copy.

#. Start clk and ring_clk, with ``test_mode`` and ``scan_en`` low.
#. Assert both resets together for at least 64 ns.
#. Release them. Send the first event no earlier than the fourth clk edge
   after ``rst_n`` rises, and the first ring frame no earlier than the fourth
   ring_clk edge after ``ring_rst_n`` rises, after at least one idle cycle.
#. Load the model and enable scoring (section 5).

A core reset alone keeps the model, the ring-domain registers and the
scoring enable, so the chip can reset the core without reloading. A ring
reset alone clears the scoring enable. What each reset clears is given in
the specification (Javari-TSE Specification, section 6.3), and the ports'
behavior around a reset in the interface document (Javari-TSE Interface,
section 6). In test mode the first flop of each reset synchronizer is
bypassed, and the tester drives both resets as ordinary inputs on test_clk0.

5. Ring hookup and model loading
================================

Each copy needs a ring host port of its own: ``ring_clk``, ``ring_rst_n``,
the byte-wide input with its valid bit and the byte-wide output with its
valid bit. The node numbers are fixed inside the block, as the table shows,
and are the same in both copies. Two copies chained into one ring would
therefore both execute every frame, so the rings must not be chained.

=========== =================================== ===============================
node        controller                          executes
=========== =================================== ===============================
0           top (``u_top_ctrl``)                weights, bias, top registers
1 to 4      ``u_part0`` to ``u_part3``          tree nodes and leaves of its
            (``part_id`` + 1, tied in the top)  lanes, partition registers
15          all four partitions in turn         word writes and BIST starts
=========== =================================== ===============================

The host keeps one frame in the ring at a time and treats a frame that has
not returned within 1,024 ring_clk cycles as lost. A frame addressed to no
node returns 10 ring_clk cycles after it was sampled. A model is loaded with
scoring disabled in the sequence of the specification (Javari-TSE
Specification, section 5.5). The frame layout, the codes and the registers
are given in the interface document (Javari-TSE Interface, sections 4 and
5).

From release 1.3 on, the host halts an instrument by writing its bias word
with the low clip bound above the high one, and resumes it by writing
uncrossed bounds, each time with scoring disabled around the write
(Javari-TSE Specification, sections 2.4 and 7.9). A halted instrument's
events are still accepted and counted, and each returns a score of 0 with
its tag at the usual latency. A score of 0 can also be a total that clips
to 0, so the host must keep its own list of halted instruments if the
strategy needs to tell the two apart.

6. Test
=======

6.1 Modes
---------

Two ports set the mode, as the table shows. ``test_mode`` stays constant
within a test.

======= ============= =========== ============================================
mode    ``test_mode`` ``scan_en`` clocks
======= ============= =========== ============================================
func    0             0           clk and ring_clk
shift   1             1           five test clocks, rising 1.0 ns apart
capture 1             0           five test clocks aligned, waveform {0 2.5}
======= ============= =========== ============================================

6.2 Tester sequence
-------------------

The top has 36 scan chains of 1,419 to 1,421 flops. Each holds one chain of a
partition and a segment of the top's registers, with one lockup latch where
it crosses from one phase to the other (Javari-TSE Specification, sections
8.1 and 8.2). A pattern runs as the table shows, one 5.0 ns test period a
cycle, with times counted from the test_clk0 rising edge.

============= =========== ====================================================
cycle         ``scan_en`` test clocks
============= =========== ====================================================
shift         1           test_clk0 to test_clk4 rise at 0, 1, 2, 3 and 4 ns
                          and stay high 2.5 ns, for 1,421 cycles
dead          1 to 0      no pulse, ``scan_en`` falls at 2.0 ns
capture       0           one pulse on all five clocks, rising at 0 ns
dead          0 to 1      no pulse, ``scan_en`` rises at 2.0 ns
shift         1           unload of this pattern and load of the next
============= =========== ====================================================

``scan_en`` changes only in a dead cycle, because test_clk3 and test_clk4
are still high at the end of a shift cycle. The tester drives every input,
``scan_in`` included, by 2.0 ns after the test_clk0 rising edge and strobes
every output, ``scan_out`` included, at 3.0 ns. Which phase captures a
``scan_in`` bit and which launches a ``scan_out`` bit depends on the chain's
group, and so does the period in which the bit appears (Javari-TSE
Interface, section 1.1). The SRAMs keep their contents while ``scan_en`` is
high. The two copies can share the test clocks, ``test_mode`` and
``scan_en``, in which case their shift currents add in every phase.

7. Power
========

7.1 Bumps
---------

The block takes its supply from bumps over its own outline, fed down the
M9, M8 and M7 straps to the top's cells and the partitions' M6 pins. The
table gives the bump pattern of one copy, with positions from the die's
south-west corner.

==================== =========================================================
item                 value
==================== =========================================================
pitch                50 um in x and y
bump centres         x = 26.08 + 50 i (i = 0 to 9), y = 26.08 + 50 j
                     (j = 0 to 3)
nets                 checkerboard, VDD where i + j is even, VSS where it is
                     odd, 20 bumps each
pad                  16 um, over the M9 straps of its own net: four VDD
                     straps (2.5 and 7.5 um either side of the centre) or
                     three VSS straps (on the centre and 5 um either side)
straps               M8 and M9, 1.48 um wide, VDD and VSS alternating every
                     2.5 um, so each net has a strap every 5 um
left out             the row at y = 226.08 um, whose pads would cross the
                     north edge at 232.47 um
==================== =========================================================

The chip's bump grid must meet these centres, so each copy is placed in the
same orientation with its origin on the same offset from the grid. With a
chip-wide checkerboard the copies must also stand an even number of pitches
apart (a multiple of 100 um), or the chip's bump map must follow each
copy's own pattern.

7.2 Supply current
------------------

The peak power of one copy is 220.9 mW at the typical corner, with events
at full rate (one every 4 cycles, random features) scored with a complete
random model. It is taken from the testbench's peak run simulated on the
final netlists of both levels, over its 1,000 events, and includes the four
partitions at 49.6 mW each (Javari-TSE Specification, section 10.5). The
sign-off's own power, 131.5 mW, averages the whole workload run, most of
which is BIST and model loading, and is not the peak. The table gives the
current of one copy at 0.7 V.

================================== ========== ========= ============
basis                              power (mW) current   per VDD bump
================================== ========== ========= ============
peak with events at full rate      220.9      315.6 mA  15.8 mA
1.25 x peak                        276.2      394.5 mA  19.7 mA
sign-off workload power            131.5      187.9 mA  9.4 mA
shift with random data             64.9       92.7 mA   4.6 mA
1.25 x shift                       81.1       115.9 mA  5.8 mA
================================== ========== ========= ============

Two copies draw twice these currents. In shift the block draws 64.9 mW
with random data in every chain.

7.3 IR drop left to the chip
----------------------------

The limit is a static drop of 3% per rail (21 mV) at 1.25 times peak
functional power. The block's checks feed each bump as an ideal source at
the points of its own net's M9 straps under its pad, and each partition at
its M6 pins. They cover the path from the bump pads to the cells and leave
out the bumps, the package and the chip's own grid. The table sums the two
levels' worst drops at the peak and scales them to 1.25 times. The rest of
the 3% is left to the chip.

==== ============== ============== ============== =============== ===============
rail top            partition      sum            at 1.25 x       left to chip
==== ============== ============== ============== =============== ===============
VDD  1.92% 13.4 mV  0.30% 2.1 mV   2.21% 15.5 mV  2.77% 19.4 mV   0.23% 1.6 mV
VSS  1.11% 7.8 mV   0.29% 2.0 mV   1.40% 9.8 mV   1.75% 12.3 mV   1.25% 8.7 mV
==== ============== ============== ============== =============== ===============

The figures come from the IR checks of the release 1.4 run on layouts
``part-l7-o`` and ``eco-halt-a`` (Javari-TSE Specification, section 10.4).
The sum is an upper bound, because the two worst points need not lie on one
path. The drop is linear in current, so the chip's own share must hold at
the same 1.25 times the peak.

8. Keep-outs and layers
=======================

The block's outline is a placement and routing keep-out for the chip on
every metal layer. M1 holds the cell rails, M2 to M7 the block's signal
wiring and lower grid, and M8 and M9 its straps over the whole outline, with
the bumps on top. No layer is left free over the block, and the abstract
obstructs every layer that the block uses. Chip signals route around the
block and reach the pins at the die edge on their own layers (section 2).
Inside, the partitions route their signals on M2 to M6 and the top on M2 to
M7. The partitions stand in a row along the north edge, 4.32 um apart, with
an SRAM column at each end (Javari-TSE Specification, section 9).

9. Constraints at the pins
==========================

The block's timing holds only when the chip meets the budgets in the table
at the block's pins. Delays count from the clock's mean arrival at the
block's own registers (section 3).

========================= ============ ===============================================
ports                     clock        the chip must
========================= ============ ===============================================
``ev_*``                  clk          drive them valid within 300 ps of the edge
                                       and hold them at least to the edge
``sc_*``                  clk          capture them with at most 270 ps of its own
                                       path and no hold need beyond the edge
``ring_in_*``             ring_clk     drive them valid within 2.0 ns of the edge
``ring_out_*``            ring_clk     capture them with at most 2.0 ns of its own
                                       path
``rst_n``, ``ring_rst_n`` none         assert them asynchronously, for the minimum
                                       length of section 4
tester ports, ``scan_*``  test_clk0    drive by 2.0 ns and strobe at 3.0 ns
every input               none         drive it no weaker than BUFx4_ASAP7_75t_R
every output              none         load it with at most 10 fF
========================= ============ ===============================================

10. Hand-off views
==================

``make handoff`` builds the views of each level into
``build/handoff/tse_part/`` and ``build/handoff/tse_top/``, and ``make
eco-handoff`` those of release 1.3, with the ECO top, into
``build/handoff_eco/``. The chip needs
only those of the top. The partition's views serve hierarchical timing and
checks that descend into the block. The table lists the views.

=========== ===================================================================
view        content
=========== ===================================================================
GDS         merged layout with the standard cells and, at the top, the
            partition
LEF         abstract with the signal pins, the M9 supply pins and obstructions
            over every layer that the block uses
Liberty     timing model at the slow (SS, 0.63 V, 100 C), typical (TT,
            0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners; its setup
            and hold arcs carry the block's own 5% on-chip variation
            (10% on the SRAMs), and its clock-to-output arcs carry none, for
            the chip to derate as it derates any cell
netlist     Verilog netlist of the routed layout, without fill and tap cells
SPEF        parasitics of the routed layout, one file a corner, with the same
            extraction in all three because the kit has one set of rules
SDC         one file a mode: func, shift and capture
pin order   every signal pin's edge, layer and position, written from the
            routed top
=========== ===================================================================

The views rest on the items below, which the chip's own checks should take
into account.

* The setup and hold arcs of the Liberty views hold the block's clock and
  data paths behind each input, which the chip's derate cannot reach, so the
  block's variation is written into them. Written without it, the views of
  the partition read hold into a partition about 11 ps better at the fast
  corner, and setup about 20 ps better at the slow one, than flat timing
  across the levels did (run record "Runs top-z to top-aa: the partitions'
  test clocks and derated views"). A chip that derates the block's instance
  must not apply a check derate to it again.
* Each setup table also counts the late delay that the input's wire, from
  the pin to its first cell, gains with the slew at the pin, which the
  timing model alone leaves out. It raises the top's setup arcs by up to
  4.36 ps and the partition's by up to 0.43 ps. With it, every compared arc of both
  levels' views lies within 1% or 0.5 ps of the routed level (Javari-TSE
  Hand-off, section 2.3).
* The views have no modes (Javari-TSE Hand-off, section 2.2), so every
  clock is timed through its clock mux as if the other mode's inputs could
  still switch. The early clock-to-output arcs and the setup arcs of the
  top's view are pessimistic by up to 12.9, 10.3 and 8.3 ps at the slow,
  typical and fast corners, before the chip's derate, and its hold and late
  arcs by at most 1.0 ps. None is optimistic, so the chip may time with the
  views as they are. A hold miss on a path out of the block, or a setup
  miss on a path into it, that lies within these amounts can be this
  pessimism alone. Before the chip buffers or rebuilds such a path, it
  should time the path flat in its own mode, from the netlists and SPEF
  files of both levels in the hand-off (``read_spef -path`` for each
  partition instance), with the mode's case analysis at the block's pins.
  Inside the block, the partition's view took 6.3 ps from the top's
  capture hold into the busy flag's synchronizer on layout ``top-aa``,
  which cost no hold buffer. These figures were measured on layouts
  ``part-l7-n`` and ``top-aa`` (Javari-TSE Hand-off, section 2.2), and the
  clock muxes and their trees are built in the same way on ``part-l7-o``
  and ``top-ae``.
* The SRAMs have typical-only timing views. The constraints give them twice
  the cells' 5% derate, and every SRAM arc in the slow and fast models comes
  from the typical view.
* The kit's SRAMs have no layout. Their 145 cells in the GDS are empty and
  must be replaced with the memories' layouts at the chip. Sign-off DRC and
  LVS took them as their LEF pins.
* Every power and IR figure rests on the specification's SRAM power at
  full-rate access (Javari-TSE Specification, section 10.1), not on a
  characterized view, and is an estimate.
* The sign-off DRC deck ran on a sample of windows, 250 of the top's 1,248 and 46 of the partition's 228.
* The kit has no LVS deck. Sign-off LVS traced the GDS's metal and vias to
  the cells' pins and extracted no device.
