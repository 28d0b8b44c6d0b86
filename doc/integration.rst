===============================
Javari-TSE Integration Notes
===============================

1. Block
========

Javari-TSE (``tse_top``) is a hard block of 511.056 by 232.47 um in ASAP7. It
takes market-data events from the decoder on its south edge and returns
scores on the same edge, and it is loaded and tested through its west edge.
The chip carries two instances, one per exchange feed, and every instance is
integrated in the same way. The block holds four instances of the partition
``tse_part`` and 145 SRAM macros, which are inside its views and need no
handling by the chip. Function, pipeline and ring protocol are given in the
specification (Javari-TSE Specification), and every port in the interface
document (Javari-TSE Interface, section 1).

2. Deliverables
===============

The views below are handed over for the top and for the partition. The chip
needs only those of the top. The partition's views are given for
hierarchical timing and for checks that descend into the block.

================== ==============================================================
view               content
================== ==============================================================
GDS                merged layout with the standard cells, the SRAMs and, at
                   the top, the partition
LEF                abstract with signal pins, obstructions and the M9 supply pins
Liberty            timing model at the slow (SS, 0.63 V, 100 C), typical
                   (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners
netlist            Verilog netlist of the routed layout, without fill and tap
                   cells
SPEF               extracted parasitics of the routed layout, one file for
                   both corners, because the kit has one set of extraction
                   rules
SDC                one file per mode: func, shift and capture
pin order          the south-edge pin order (Javari-TSE Interface, section 3)
================== ==============================================================

The SRAM timing views are typical-only, so the SDC gives the SRAMs twice the
cells' 5% derate. Every figure that rests on the SRAMs' power is an estimate
(Javari-TSE Specification, section 10.1).

3. Clocks
=========

The block has seven clock ports, none of which it generates or divides. The
table gives each clock and where it comes from.

============================ ========= ============================================
clock                        period    source
============================ ========= ============================================
clk                          666.67 ps chip core clock, shared with the decoder's
                                       output registers
ring_clk                     4.0 ns    ring host, asynchronous to clk
test_clk0 to test_clk4       5.0 ns    tester, through the chip's test pins, one
                                       port per phase
============================ ========= ============================================

clk must be synchronous to the decoder, because the event pins are timed
against it. In functional mode the five test clocks must stay low, and in
test mode clk and ring_clk must stay low. The constraints carry 20 ps of
setup and 8 ps of hold uncertainty on every clock, and the chip's jitter and
its skew to the block's clock pin must fit in them.

4. Resets
=========

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the block's pins. Each must be asserted for at least 16 ring_clk cycles
(64 ns), alone or together, with both clocks running. At power-on both must
be asserted together for that length. A core reset keeps the loaded model, so
the chip can reset the core alone without reloading. What each reset clears
is given in the specification (Javari-TSE Specification, section 6.3), and the
ports' behavior around a reset in the interface document (Javari-TSE
Interface, section 6). No event should be sent in the first three core cycles
after ``rst_n`` rises, and no frame in the first three ring cycles after
``ring_rst_n`` rises.

5. Ring and model loading
=========================

The ring is one byte wide with a valid bit on ring_clk. The host drives
``ring_in_valid`` and ``ring_in_data`` and reads ``ring_out_valid`` and
``ring_out_data``, and every frame that it sends returns at ``ring_out``. The
host keeps one frame in the ring at a time and treats a frame that has not
returned within 1,024 ring_clk cycles as lost. A model is loaded with scoring
disabled, in the steps below.

#. Write 0 to the top's control register (node 0, register 0).
#. Optionally run BIST at every node and poll until each reports done. BIST
   clears the memories.
#. Write the node and leaf words of every lane of every partition (nodes 1 to
   4, targets 0 to 6, lane 15 writes all lanes).
#. Write the weight and bias words of every instrument used (node 0, targets
   8 and 9).
#. Read back any word to verify it.
#. Write 1 to the control register and check the frame's done bit.

The frame layout, the codes and the registers are given in the interface
document (Javari-TSE Interface, sections 4 and 5), and the sequence in the
specification (Javari-TSE Specification, section 5.5). A frame carries up to
16 data bytes. A write to a memory while scoring is enabled is refused and
changes nothing.

6. Test
=======

6.1 Modes
---------

Two ports set the mode, as the table shows. Both are driven by the tester,
and ``test_mode`` stays constant within a test.

======= ============= =========== ============================================
mode    ``test_mode`` ``scan_en`` clocks
======= ============= =========== ============================================
func    0             0           clk and ring_clk
shift   1             1           five test clocks, rising 1.0 ns apart
capture 1             0           five test clocks aligned, waveform {0 2.5}
======= ============= =========== ============================================

In test mode the first flop of each reset synchronizer is bypassed, so the
tester drives both resets through one register stage, and every register runs
on its test clock.

6.2 Scan sequence
-----------------

The top has 36 scan chains, and each holds one chain of a partition and a
segment of the top's registers. In shift the top runs on test_clk0 and
``u_part0`` to ``u_part3`` on test_clk1 to test_clk4, which rise at 0, 1, 2, 3
and 4 ns of every 5.0 ns period to keep the peak current within the tester's
supply. A lockup latch at each phase crossing keeps a chain's length in shift
cycles equal to its flop count. A pattern runs as below, one test period a
cycle.

============= =========== ======================================================
cycle         ``scan_en`` test clocks
============= =========== ======================================================
shift         1           five phases, one pulse each, as many cycles as the
                          longest chain
dead          1 to 0      no pulse, ``scan_en`` falls
capture       0           one pulse on all five clocks together
dead          0 to 1      no pulse, ``scan_en`` rises
shift         1           unload of this pattern and load of the next
============= =========== ======================================================

``scan_en`` may change only in a dead cycle. While ``scan_en`` is high the SRAM
chip enables are held low, so the memories keep their contents. The chain
groups and the phase crossings are given in the specification (Javari-TSE
Specification, sections 8.1 and 8.2).

6.3 Scan port timing
--------------------

Every scan port is timed against test_clk0. The tester drives each
``scan_in`` bit by 2.0 ns after the test_clk0 rising edge and strobes each
``scan_out`` bit at 3.0 ns. Which phase captures ``scan_in`` and which
launches ``scan_out`` depends on the chain's group, and so does the period in
which a bit appears (Javari-TSE Interface, section 1.1). Every other port that
the tester drives or strobes in shift and capture gets the same 2.0 ns window
against test_clk0.

7. Power
========

The block takes its supply from bumps over its own outline, on a 50 um pitch,
with VDD and VSS alternating in a checkerboard. The first bump centre lies
26.08 um from the die's south and west edges. M8 and M9 carry 1.6 um straps on
a 10 um pitch, a VDD strap 2.5 um before each bump centre and a VSS strap
2.5 um after it, so that every bump lands on two straps of its own net under
a 16 um pad. The bumps of the row 226.08 um from the south edge would cross
the north edge and are left out. The M9 straps are the block's supply pins.
Below them the top's grid runs on M7 and the partitions' on M6 (Javari-TSE
Specification, section 10.2).

The static IR limit is 3% per rail at 1.25 times peak power, which is 2.4% at
the workload's power. The block uses all of it, 2.0% in the top and 0.4% in
each partition, from an ideal source at each bump. The drop in the package
and the bumps is therefore the chip's own budget and is not included.

8. Constraints at the pins
==========================

The block's timing holds only when the chip meets the budgets in the table at
the block's pins. Delays count from the clock's mean arrival at the block's
own registers, so the chip's clock tree must balance its registers against
that point, using the insertion delay of the block's timing model.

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
``scan_*`` and other      test_clk0    drive by 2.0 ns and strobe at 3.0 ns
tester ports
every input               none         drive it no weaker than BUFx4_ASAP7_75t_R
every output              none         load it with at most 10 fF
========================= ============ ===============================================

Signals route inside the block up to M7, and M8 and M9 carry its straps
across the whole outline. Event and score pins sit on M5 along the south
edge in the decoder's order, with ``clk`` at its centre, and the ring,
reset, mode and scan pins on M4 along the west edge.
