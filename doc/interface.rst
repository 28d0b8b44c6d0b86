======================
Javari-TSE Interface
======================

1. Top ports
============

The top ``tse_top`` connects to the market-data decoder on its south edge and
to the ring host and the tester on its west edge. Every port is a scalar or a
packed vector. The table lists the ports in the order of the south-edge pin
groups (section 3), then the west edge.

==================== ====== === ===== ======================================
port                 bits   dir edge  timing
==================== ====== === ===== ======================================
ev_valid             1      in  south 300 ps input delay on clk
ev_instrument        8      in  south 300 ps input delay on clk
ev_tag               16     in  south 300 ps input delay on clk
ev_features          512    in  south 300 ps input delay on clk
clk                  1      in  south core clock, 666.67 ps
sc_valid             1      out south 270 ps output delay on clk
sc_tag               16     out south 270 ps output delay on clk
sc_score             24     out south 270 ps output delay on clk
rst_n                1      in  west  asynchronous, active low
ring_rst_n           1      in  west  asynchronous, active low
ring_clk             1      in  west  ring clock, 4.0 ns
ring_in_valid        1      in  west  2.0 ns input delay on ring_clk
ring_in_data         8      in  west  2.0 ns input delay on ring_clk
ring_out_valid       1      out west  2.0 ns output delay on ring_clk
ring_out_data        8      out west  2.0 ns output delay on ring_clk
test_clk0..test_clk4 1 each in  west  test clocks, 5.0 ns
test_mode            1      in  west  static within a mode
scan_en              1      in  west  changes only in a dead cycle
scan_in              36     in  west  shift: on test_clk0, section 1.1
scan_out             36     out west  shift: on test_clk0, section 1.1
==================== ====== === ===== ======================================

Feature i is ``ev_features[16i+15:16i]``. Every input is driven by a
BUFx4_ASAP7_75t_R and every output carries 10 fF. In shift and capture every
port that the tester drives or strobes is held to 40% of the test period
(2.0 ns) against test_clk0. The score port holds its value until the next
score or a core reset, which clears it to 0, and ``sc_tag`` and ``sc_score``
are meaningful only with ``sc_valid`` high, which lasts one cycle per score.

1.1 Scan port timing
--------------------

In shift every scan port is timed against test_clk0. The tester drives each
``scan_in`` within 40% of the period, by 2.0 ns after the test_clk0 rising
edge, and strobes each ``scan_out`` at 3.0 ns, 40% of the period before the
next test_clk0 rising edge. The clock at a port depends on the chain's group
(specification, section 8.1), because the top segment comes first in the
chains through ``u_part0`` and ``u_part1`` and last in the others. The table
gives, for each group, the clock that captures ``scan_in`` and the clock that
launches ``scan_out``, with times from the test_clk0 rising edge at 0 ns and
the time available to the path.

======= ======== =================================== ========= =================================== =========
group   bits     ``scan_in`` captured by             available ``scan_out`` launched by            available
======= ======== =================================== ========= =================================== =========
u_part0 0 to 8   top segment, test_clk0 at 5.0 ns    3.0 ns    u_part0 chain, test_clk1 at 1.0 ns  2.0 ns
u_part1 9 to 17  top segment, test_clk0 at 5.0 ns    3.0 ns    u_part1 chain, test_clk2 at 2.0 ns  1.0 ns
u_part2 18 to 26 u_part2 chain, test_clk3 at 3.0 ns  1.0 ns    top segment, test_clk0 at 0 ns      3.0 ns
u_part3 27 to 35 u_part3 chain, test_clk4 at 4.0 ns  2.0 ns    top segment, test_clk0 at 0 ns      3.0 ns
======= ======== =================================== ========= =================================== =========

A ``scan_in`` bit of the ``u_part2`` and ``u_part3`` groups is captured in the
same test period in which it is driven, and a ``scan_out`` bit of the
``u_part0`` and ``u_part1`` groups is strobed in the period in which it is
launched.

2. Partition ports
==================

All partition ports sit on the partition's south edge. Inputs are registered
at the pins and outputs leave straight from registers. ``rst_n`` and
``ring_rst_n`` are registered at the pins like every input, so the partition
resets from the edge after the one at which its pin register samples a reset
low, and takes inputs from the edge after the one at which it samples it high
(a ring frame only after an idle cycle). A partial sum or ring byte
registered at the edge at which the pin register samples a reset low still
leaves. The table lists the ports.

================ ==== === ======== ================================================
port             bits dir clock    function
================ ==== === ======== ================================================
clk              1    in           core clock
ring_clk         1    in           ring clock
test_clk         1    in           test clock (the partition's shift phase)
rst_n            1    in  clk      core reset, synchronous, active low
score_en         1    in  clk      scoring enable, in step with bcast_valid
bcast_valid      1    in  clk      an accepted event is on the bus
bcast_features   512  in  clk      the event's 32 features
bcast_weights    128  in  clk      weight slice for features 8p to 8p+7
partial_valid    1    out clk      partial sum valid (one cycle)
partial_sum      40   out clk      partial sum, Q32.8
maint_busy       1    out clk      an exchange is open on the core side, or BIST runs
ring_rst_n       1    in  ring_clk ring reset, synchronous, active low
ring_in_valid    1    in  ring_clk ring byte valid
ring_in_data     8    in  ring_clk ring byte
ring_out_valid   1    out ring_clk ring byte valid
ring_out_data    8    out ring_clk ring byte
test_mode        1    in  test_clk test mode
scan_en          1    in  test_clk scan enable
scan_in          9    in  test_clk chain inputs
scan_out         9    out test_clk chain outputs
part_id          2    in  static   partition number p, tied at the top
================ ==== === ======== ================================================

The partition's port budgets start at 350 ps on inputs and 300 ps on outputs
against clk, and flat timing across the hierarchy refines them. Ring ports of
the partition are budgeted at half the ring period (2.0 ns) each way, and scan
ports at 40% of the test period against test_clk. In the top the windows of
section 1.1 and the phase crossings of the specification (section 8.2) apply
instead. They are tighter than this budget at every partition scan port except
``scan_in`` of ``u_part0`` and ``u_part1``, which the lockup latch feeds.

3. South-edge pin order
=======================

The decoder's interface definition fixes the order of the event and score
pins along the south edge. The pins run from west to east in the groups below,
with ``clk`` at the centre of the edge. Within a group, bit 0 is the
westernmost pin and the index rises to the east. The features are therefore
in feature order, feature 0 bit 0 first and feature 31 bit 15 last.

===== ================== ==== ===========================================
group pins               bits order within the group, west to east
===== ================== ==== ===========================================
1     ev_valid           1
2     ev_instrument      8    bit 0 to bit 7
3     ev_tag             16   bit 0 to bit 15
4     ev_features        512  bit 0 to bit 511 (feature 0 to feature 31)
5     clk                1    centre of the south edge
6     sc_valid           1
7     sc_tag             16   bit 0 to bit 15
8     sc_score           24   bit 0 to bit 23
===== ================== ==== ===========================================

The south edge carries 579 pins. No other port sits on the south edge.

4. Ring frames
==============

4.1 Frame layout
----------------

The ring carries bytes on ``ring_in_data`` with ``ring_in_valid`` high, one
byte per ring_clk cycle. A frame is a run of consecutive valid bytes, and the
host leaves at least one idle cycle between frames. A frame of N data bytes
has 5+N bytes, laid out as below.

=========== ========= =====================================================
byte        bits      field
=========== ========= =====================================================
0           3:0       node: 0 top, 1 to 4 partition part_id+1, 15 all partitions
0           7:4       operation
1           3:0       target
1           7:4       lane (partition), weight memory (top)
2           7:0       address of the first word or register byte
3           7:0       N, number of data bytes (0 to 16)
4 to 3+N    7:0       data, consecutive words, each little endian
4+N         7:0       status (the host sends 0)
=========== ========= =====================================================

A frame returns at ``ring_out`` with the same length and the same header, as a
run of consecutive valid bytes. Each node that executes the frame ORs its own
status into the status byte, and a read replaces the data bytes with the read
data.

4.2 Operations and targets
--------------------------

The operation codes are listed below. The select byte is used only by
operations 1 and 2 and is otherwise ignored.

==== ================= =========================================================
code operation         data bytes
==== ================= =========================================================
1    write words       the words to write, from the address upward
2    read words        N bytes of any value, replaced by the words read
3    start BIST        any N bytes, returned unchanged
4    read registers    N bytes of any value, replaced by register bytes
5    write registers   one byte, the control register (node 0 only)
==== ================= =========================================================

A BIST start ignores the select, address and length fields, so it is never a
bad request.

The targets of operations 1 and 2 are listed below with their word size and
depth.

====== ======== ================= ========== ===== ===========================
node   target   memory            word bytes depth lane field
====== ======== ================= ========== ===== ===========================
1..4   0        level 0 nodes     3          4     lane 0 to LANES-1, or 15
1..4   1        level 1 nodes     3          8     lane 0 to LANES-1, or 15
1..4   2        level 2 nodes     3          16    lane 0 to LANES-1, or 15
1..4   3        level 3 nodes     3          32    lane 0 to LANES-1, or 15
1..4   4        level 4 nodes     3          64    lane 0 to LANES-1, or 15
1..4   5        level 5 nodes     3          128   lane 0 to LANES-1, or 15
1..4   6        leaf values       4          256   lane 0 to LANES-1, or 15
0      8        weights           16         256   memory 0 to 3, or 15
0      9        bias and clip     8          256   ignored
====== ======== ================= ========== ===== ===========================

Lane (or memory) 15 writes the same words into every lane (or all four weight
memories). A node word travels in 3 bytes, of which bits 23:22 are written as
0 whatever the host sends and read back as 0. A write frame returns its data
bytes as the host sent them. Node 15 addresses the four partitions, which
execute the frame in turn (u_part0 first). Node 0 passes it on unchanged.

4.3 Request checks
------------------

A node checks its own frame before it executes anything. The frame is a bad
request, and nothing is done, when any of the following holds:

* the operation is 0 or 6 to 15,
* operation 1, 2, 4 or 5 has N = 0,
* operation 1 or 2 names a target that the node does not have,
* the lane field is not a lane of the node (or a weight memory 0 to 3 at
  target 8), nor 15 on a write, target 9 excepted, whose lane field is
  ignored,
* operation 2 names lane (or memory) 15, target 9 excepted, whose lane field
  is ignored,
* N is not a multiple of the word size,
* address + N / word size is above the target's depth,
* operation 4 has address + N above the size of the register space
  (section 5),
* operation 2 or 4 is sent to node 15,
* operation 5 is sent to a partition or to node 15, or to node 0 with an
  address other than 0 or N other than 1.

4.4 Status byte
---------------

Each node that executes a frame ORs the bits below into the status byte.

=== ============================================================================
bit meaning
=== ============================================================================
0   done by node 0 (top)
1   done by node 1 (u_part0)
2   done by node 2 (u_part1)
3   done by node 3 (u_part2)
4   done by node 4 (u_part3)
5   refused: scoring is enabled, or the node's BIST is running, or enabling
    scoring was refused because a controller is busy
6   bad request (section 4.3)
7   the node's core domain was in reset during an access, and the words of the
    frame may be partly done
=== ============================================================================

A node executes the words of a frame in address order and stops at the first
word that is refused (bit 5) or meets a core reset (bit 7). It sets its done
bit only when every word was done. The words before the one that stopped the
frame were executed, and the data bytes of read words that were not reached
keep the bytes that the host sent. A register read is the exception
(section 5.3). A frame with bit 6 has no other bit from that node.

4.5 Ring latency and frame loss
-------------------------------

A frame that no node executes (node 5 to 14) passes 11 register stages and
leaves ``ring_out`` 10 ring_clk cycles after the edge that sampled it at
``ring_in``, unchanged. Each partition adds 2 stages (pin register and output
register) and the top adds 3 (input register, node 0 and output register).

A node holds its own frame from the cycle in which the frame's first byte
reaches the node until the cycle in which the frame's status byte leaves it. A
frame whose first byte reaches the node in that window is lost, including one
that arrives in the same cycle as the outgoing status byte; that is, a frame
is lost when the node's input register (a partition's pin register, the top's
input register for node 0) samples its first byte no later than the edge at
which the node registers the held frame's status byte, and a frame sampled one
edge later is passed or taken. A frame is also lost when it is the node's own
frame and its run ends before 5+N bytes, or its length byte is above 16, in
which case the rest of the run is ignored. Each lost frame is counted once in
the frame-drop counter of the node that lost it, which saturates at 255, and
never appears at that node's output. Bytes after the 5+N bytes of a run are
ignored by the node that owns the frame and are not counted. A node passes on
frames of other nodes byte for byte, whatever their length. The host therefore
treats a frame that has not returned within 1,024 ring_clk cycles as lost. The
longest frame (node 15, five node words, with every partition waiting for its
pipeline to drain) returns within about 350 cycles.

5. Registers
============

5.1 Top registers
-----------------

Operations 4 and 5 to node 0 address the top's register bytes, at addresses
0 to 17. Multi-byte registers are little endian, and bits not listed read as
0. The table lists the top's registers.

======= ============================================ ====== ====== ===========
address register                                     access domain cleared by
======= ============================================ ====== ====== ===========
0       control: bit 0 score_en                      RW     ring   ring reset
1       status: bit 0 any partition busy, bit 1 top  RO     ring   ring reset
        core busy
2..3    reserved, read as 0                          RO     ring
4..7    accepted events                              RO     core   core reset
8..11   overrun drops                                RO     core   core reset
12..15  disabled drops                               RO     core   core reset
16      frame drops of node 0                        RO     ring   ring reset
17      BIST: bit 0 done, bits 5:1 fail of weight    RO     core   core reset
        memories 0 to 3 and of the bias memory,
        bit 6 running
======= ============================================ ====== ====== ===========

Every register resets to 0. The fail bit of weight memory m is bit 1+m of
register 17, and the fail bit of the bias memory is bit 5. A register write
must address exactly byte 0 with N = 1, and only bit 0 of the byte is stored.
Writing 0 always takes effect and disables scoring at once. Writing 1 enables
scoring unless a partition's ``maint_busy`` (as seen in the ring domain) or
the top's own core side is busy when node 0 executes the frame, in which case
the write is refused (status bit 5) and the register keeps its value. The
status bits of register 1 are the ring-domain views of the same busy signals.
The top's core side is busy while a word access or BIST start is open on it
or its BIST runs. A register read does not make it busy.

5.2 Partition registers
-----------------------

Operation 4 to node 1 to 4 addresses the partition's register bytes, at
addresses 0 to 6. No byte is writable, and bits not listed read as 0. The
table lists the registers.

======= =================================== ====== ====== ===========
address register                            access domain cleared by
======= =================================== ====== ====== ===========
0       frame drops                         RO     ring   ring reset
1..4    BIST fail bits 31:0                 RO     core   core reset
5       BIST: bit 0 done, bit 1 running     RO     core   core reset
6       BIST fail bits 34:32 in bits 2:0    RO     core   core reset
======= =================================== ====== ====== ===========

The fail bits form one little-endian field with one bit per macro, grouped by
macro type and in lane order within a group, with the two level 5 macros of a
lane side by side. The table gives the bit positions for LANES lanes
(L = LANES). Bits from 5L upward read as 0, and register 6 is used only with
7 lanes.

=================== ====================== ==================================
macros              bits                   bit of lane l
=================== ====================== ==================================
level 3             L-1 : 0                l
level 4             2L-1 : L               L + l
level 5 macro A     4L-1 : 2L, even        2L + 2l
level 5 macro B     4L-1 : 2L, odd         2L + 2l + 1
leaf                5L-1 : 4L              4L + l
=================== ====================== ==================================

For 7 lanes this gives level 3 in bits 6:0, level 4 in 13:7, level 5 in 27:14
and the leaves in 34:28.

5.3 Register reads across clocks
--------------------------------

Every register read makes one handshake exchange, whatever bytes it covers.
The core side samples all of its register bytes in one core clock cycle when
it takes the request, so a counter is never torn, and it never refuses the
read. The node then fills the data bytes in address order, one per ring
cycle, and takes each ring-domain byte from its register in that cycle.
Register reads are served in every state, including while scoring is enabled
and while BIST runs.

A register read during a core reset of that node sets status bit 7 and not
the node's done bit, even when it covers ring-domain bytes only. It still
returns the ring-domain bytes, and returns 0 in the core-domain bytes.

6. Resets at the ports
======================

``rst_n`` and ``ring_rst_n`` are asynchronous and active low at the top's
pins, and each must be asserted for at least 16 ring_clk cycles (64 ns),
alone or together, with both clocks running. The table gives how the ports
behave around a reset, counting edges of the reset's own clock after the pin
falls (during the reset) or rises (after it).

===================== ====================================== ================================
port                  during the reset                       after the pin rises
===================== ====================================== ================================
ev_* (rst_n)          ignored, not counted                   edges 1 and 2 ignored, edge 3
                                                             either, edge 4 onward normal
sc_* (rst_n)          what is registered at edges 1 and 2    the first score is that of the
                      still leaves, edge 3 either,           first event accepted
                      sc_valid low from edge 4; in-flight
                      events lost
ring_in (ring_rst_n)  ignored                                edges 1 and 2 ignored, edge 3
                                                             either, edge 4 onward normal,
                                                             a frame starts only after an
                                                             idle cycle
ring_out (ring_rst_n) what is registered at edges 1 and 2    frames that were passing are
                      still leaves, edge 3 either,           lost
                      ring_out_valid low from edge 4; held
                      frames lost
===================== ====================================== ================================

A core reset keeps the model, the ring-domain registers and ``score_en``. A
ring reset keeps the model, the counters and BIST results, and clears
``score_en`` (scoring off), so events are dropped as disabled from two or three
core cycles after the ring reset reaches the top's ring logic.

7. Where requests meet
======================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

==================================== ==========================================================
case                                 outcome
==================================== ==========================================================
event less than 4 cycles after the   dropped, overrun counter +1, no score; the window counts
last accepted event                  from the last accepted event only
event while scoring is disabled      dropped, disabled counter +1, no score
event and a change of scoring        the change takes effect at one edge, 2 or 3 core cycles
enable                               after node 0 executes the write; which events fall before
                                     it is free within that window
scoring disabled with events in      every accepted event returns its score
flight
model write, model read or BIST      refused, status bit 5, nothing changes
start while scoring is enabled
register read in any state           served, also while scoring and during BIST
enable scoring while a partition's   refused, status bit 5, control register unchanged
maint_busy or the top's core side
is busy
model access or BIST start at a      refused, status bit 5, nothing changes; other nodes not
node whose BIST runs                 affected
BIST start between load frames       runs; that node's macros read 0 afterwards and must be
                                     loaded again; its node flops keep their words
model access or BIST start after     waits in the partition until its pipeline is empty, then
scoring is switched off              executes
frame reaches a node that holds a    the arriving frame is dropped and counted in that node's
frame                                frame-drop counter; the held frame is not disturbed
own frame shorter than 5+N bytes,    dropped and counted by the node that owns it; nodes before
or N above 16                        it pass it unchanged
bytes after 5+N in one run           ignored by the owning node, which returns 5+N bytes
word or register read, or register    bad request (status bit 6) at every partition, data bytes
write, sent to node 15               unchanged
write with lane 15 or memory 15      all lanes (memories) written in one exchange per word
counter read while events are        the counters are sampled in one core cycle, so the bytes
counted                              of one frame are coherent; which events are included is
                                     free
register read during a core reset    ring-domain bytes served, core-domain bytes 0, status
of its node                          bit 7, done bit clear
core reset during a word access      the exchange finishes with rstatus 1, status bit 7, done
                                     bit clear, no further word is issued; words answered
                                     before the reset were executed, the word in progress may
                                     have been
ring reset during a word access      the exchange finishes on both sides, the frame is lost; a
                                     write that the core side had taken is done
both resets overlapping              joint clear of the handshake registers; an access in
                                     progress on the core side finishes without an answer, and
                                     no access starts until both sides are out of reset and
                                     the old request has been withdrawn
both resets near each other, not     each acts as a reset of one domain
overlapping in the ring domain
low bound above high bound           score = high bound
missing feature                      default direction at every node, 0 in the residual
==================================== ==========================================================
