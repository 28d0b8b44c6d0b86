==========================
Javari-TSE Specification
==========================

1. Design
=========

Javari-TSE is the tree-ensemble scoring block of a low-latency trading ASIC.
It takes one market-data event every 4 core cycles from the neighboring
decoder, scores it with an ensemble of depth-6 decision trees and a linear
term, and returns a 24-bit score with the event's tag exactly 24 cycles after
the event was sampled. The chip carries two copies, one per exchange feed.

The block is built in two levels. The partition ``tse_part`` is hardened once
and placed four times (``u_part0`` to ``u_part3``). Each partition holds
LANES tree lanes and each lane walks four trees per event, so an event visits
16 x LANES trees. LANES may lie between 2 and 7, and the block is built with
7, the count whose first synthesis came nearest to 70,000 cells a partition
(38,732 cells at 6 lanes, 42,884 at 7). An event therefore visits 112 trees,
and the block holds 145 SRAM macros. The top ``tse_top`` holds the
event and score datapath, the weight and bias memories, the four partitions,
and the ring and test control.

The core runs at 1.5 GHz (666.67 ps) in ASAP7 at the slow corner. Model
loading, register access and memory BIST use a byte-wide register ring on its
own 250 MHz clock, with one controller at the top and one in each partition.

The RTL is frozen at commit f0c507c, after both levels had been taken to GDS
and through the sign-off command. Any later change to it needs a reason from
a report, a review or a failing test.

2. Function
===========

2.1 Number formats
------------------

Every value is two's complement. The table gives the formats used by the RTL,
the reference model and the testbench.

============= ==== ====== ==============================
value         bits format note
============= ==== ====== ==============================
feature       16   Q8.8   0x8000 means missing
threshold     16   Q8.8
leaf value    32   Q24.8
weight        16   Q4.12
bias          16   Q8.8
clip bound    24   Q16.8  low and high
lane sum      34   Q26.8  four leaves
partial sum   40   Q32.8
total         40   Q32.8  four partials and the bias
score         24   Q16.8
============= ==== ====== ==============================

An event carries 32 features. Feature i is ``ev_features[16i+15:16i]``.

2.2 Tree walk
-------------

A node word holds a feature index, a threshold and a default direction. The
walk at a node goes right when the feature is missing and the default
direction is 1, or when the feature is present and not less than the
threshold (signed compare). Otherwise it goes left. The path bit of a level is
1 for right.

The node index at level k (k = 0 to 5) is formed from the k path bits taken so
far, with the first decision in the most significant bit. Level k of a lane
holds 4 x 2^k nodes, addressed by ``{tree[1:0], node_index[k-1:0]}``. After
level 5 the six path bits address the leaf memory at ``{tree[1:0],
path[5:0]}``, which spans its 256 words.

The trees are numbered within a lane 0 to 3. In the reference model and in the
vector file, tree t of lane l of partition p is tree 4 x (LANES x p + l) + t of
the ensemble.

2.3 Linear residual and sums
----------------------------

Partition p receives all 32 features and the weight slice of the event's
instrument for features 8p to 8p+7. Weight i of the slice is bits 16i+15:16i
and belongs to feature 8p+i. The residual is

.. code-block:: text

   r = ( sum over i = 0..7 of  w[i] * f[8p+i] )  >>>  12

where a missing feature counts as 0. Each product is 32 bits signed, the sum
is 35 bits signed, and the shift is arithmetic. The residual is then sign
extended to 40 bits.

A lane sum is the sum of the lane's four leaf values. The partial sum of a
partition is the sum of its 4 x LANES leaf values, each sign extended to 40
bits, plus the residual, modulo 2^40. The total is the sum of the four partial
sums plus the bias sign extended to 40 bits, modulo 2^40. No sum can wrap with
real leaves and weights, because 28 leaves a partition at 7 lanes stay below
2^36.8 in magnitude, but the reference model applies the modulo to define the
result for any input.

2.4 Clip and score
------------------

The low and high bounds are sign extended to 40 bits and the total is clipped
as

.. code-block:: text

   clipped = min( max(total, low), high )

so when the low bound is above the high bound the result is the high bound.
The score is ``clipped[23:0]``. Because the bounds are 24-bit values, the
clipped total always fits the score exactly.

2.5 Event acceptance and counters
---------------------------------

The top registers the event pins at every core clock edge (edge 0 of an
event). An event is accepted when all of the following hold for the registered
values:

* ``ev_valid`` was high,
* scoring is enabled in the core domain (``score_en_core``),
* no event was accepted at any of the 3 previous edges.

Spacing is measured from the last accepted event, so an event that is dropped
does not restart the window. An accepted event always returns its score, even
if scoring is disabled while it is in flight. A dropped event returns nothing.
Three 32-bit counters of the core domain record the outcome of every valid
event, as the table shows. They wrap, are cleared by a core reset and are read
through the ring.

========================= ========================================================
counter                   incremented when a valid event is
========================= ========================================================
accepted                  accepted
overrun                   dropped with scoring enabled, less than 4 cycles after the last accepted event
disabled                  dropped while scoring is disabled
========================= ========================================================

Events sampled while the top's core logic is in reset are neither accepted
nor counted. After a core reset the first valid event with scoring enabled is
accepted regardless of spacing.

3. Pipeline and latency
=======================

The pipeline is fixed, with no stall. The table gives the clock edge, counted
from edge 0 at which the event pins are sampled, at which each step is
registered. Levels are numbered k = 0 to 5 and the trees of a lane t = 0 to 3.

======= =============================================================================
edge    step
======= =============================================================================
0       top input register (``ev_valid``, ``ev_instrument``, ``ev_tag``, ``ev_features``)
1       weight SRAMs sample the instrument (chip enable = accepted), tag queue entry
2       weight register and broadcast register (``bcast_valid``, ``bcast_features``,
        ``bcast_weights``, ``score_en``)
3       partition input register, which is the level 0 feature copy
3+2k    level k feature copy loads from the level k-1 copy (k = 1 to 5)
3+2k+t  level k, tree t: cycle A begins (node read, index decode, two 16:1 selects)
4+2k+t  level k, tree t: first select stage registered, cycle B begins (2:1 select,
        compare, next address)
5+2k+t  level k, tree t: next address at the next memory's pins
15      leaf address of tree 0 sampled by the leaf SRAM
16      leaf value of tree 0 registered
19      leaf value of tree 3 registered
20      lane sum registered, bias SRAM samples the instrument
21      partition sum registered (``partial_valid``, ``partial_sum``), bias word registered
22      top register of the four partial sums
23      sum of the partials and the bias
24      clip and output register (``sc_valid``, ``sc_tag``, ``sc_score``)
======= =============================================================================

The latency is 24 cycles against the 26 allowed, and the block accepts one
event every 4 cycles. At the partition's own pins the latency is 18 cycles,
from the edge that samples ``bcast_valid`` to the edge that registers
``partial_valid``.

The level 3, 4 and 5 node SRAMs and the leaf SRAM sample the address formed
in the previous level's cycle B, so a level's cycle A starts with the SRAM's
read. Levels 0 to 2 read their node from flops. A feature copy holds an event
from edge 3+2k to edge 7+2k at the earliest, which covers cycle A of all four
trees of level k at an event spacing of 4 or more. The bias word is held from
edge 21 to edge 24.

4. Memories and word layouts
============================

All 145 macros are the kit's fakeram views, each behind a wrapper whose ports
are ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. A write replaces
the word, a read returns the old word, and read data is undefined in the cycle
after a cycle with the chip enable low. The RTL never uses read data after
such a cycle. The chip enable is forced low while ``scan_en`` is high. The
table lists the macros.

=================== =============== ======== ============= ==========
use                 macro           per lane per partition at the top
=================== =============== ======== ============= ==========
level 3 nodes       fakeram_32x46   1        7
level 4 nodes       fakeram7_64x28  1        7
level 5 nodes       fakeram7_64x28  2        14
leaf values         fakeram7_256x32 1        7
weights             fakeram_256x128                        4
bias and clip       fakeram_256x64                         1
total                                        35            5
=================== =============== ======== ============= ==========

Levels 0, 1 and 2 of a lane (4, 8 and 16 nodes) are held in flops without
reset, behind clock gates, and change only through the ring. Level 5 of a lane
uses two macros: macro A holds node addresses 0 to 63 (trees 0 and 1) and
macro B holds addresses 64 to 127 (trees 2 and 3), so ``tree[1]`` selects the
macro.

The word layouts are given below. Bits of a macro word outside the fields are
written as zero and never read.

=================== =========== =========================================
word                bits        field
=================== =========== =========================================
node (22 bits)      4:0         feature index
node                20:5        threshold
node                21          default direction (1 = right)
leaf (32 bits)      31:0        leaf value
weight (128 bits)   16i+15:16i  weight i of memory p, for feature 8p+i
bias (64 bits)      15:0        bias
bias                39:16       low bound
bias                63:40       high bound
=================== =========== =========================================

The weight memory and the bias memory are addressed by the instrument.

5. Ring and maintenance
=======================

5.1 Ring path
-------------

The ring is one byte wide with a valid bit, on ring_clk. It runs from
``ring_in`` through the top's input register and the top controller (node 0),
then through ``u_part0`` to ``u_part3`` (nodes 1 to 4, node = part_id + 1),
and back through the top's output register to ``ring_out``. The frame layout,
the operation and target codes, the request checks, the status bits and the
register map are given in the interface document (Javari-TSE Interface,
sections 4 and 5).

The host keeps one frame in the ring at a time and sends the next frame only
after the last one has returned at ``ring_out``. A node passes on a frame for
another node after one register stage, byte for byte, so a frame that no node
executes returns after 11 register stages. The top adds three stages (input
register, node 0, output register) and each partition two (pin register,
output register).

5.2 Frame execution
-------------------

A node takes its own frame (node field equal to its number, or 15 at a
partition) into a buffer of 21 bytes. When byte 4+N has arrived the node
checks the request, executes the accesses of the frame, and then sends the
frame on as one run with its status ORed into the status byte and, for a
read, the data bytes replaced. A frame for node 15 is executed by ``u_part0``,
passed on, executed by ``u_part1`` and so on, so its status collects the done
bits of all four partitions. Node 15 takes only word writes and BIST starts,
and any other operation is a bad request at every partition. The request
checks, the status bits and the holding window are given in the interface
document (Javari-TSE Interface, section 4).

Every word of a memory access is one exchange of the crossing handshake
(section 5.3). A write with lane 15 (or weight memory 15) writes the same word
into every lane (or every weight memory) in one exchange. The node issues the
words in address order, one exchange at a time. The handshake operations are
listed below.

======= ============== =================================================
hs_op   operation      used for
======= ============== =================================================
0       read           frame operation 2, one word
1       write          frame operation 1, one word
2       BIST start     frame operation 3
3       register read  frame operation 4, one exchange for the frame
======= ============== =================================================

Every register read makes one exchange, whatever bytes it covers. The core
side answers it at once with its whole register image, sampled in one core
cycle, and never refuses it. The node then fills the data bytes one per ring
cycle, taking a ring-domain byte from its register in that cycle and a
core-domain byte from the image. A register write at the top touches only the
ring-domain control register and needs no exchange.

The core side answers each exchange with one of the codes below, and the ring
side turns the code into status bits of the frame.

======== ================================== =====================================
rstatus  meaning                            frame status
======== ================================== =====================================
0        done                               node's done bit, once every exchange
                                            of the frame has returned 0
1        core domain in reset               bit 7
2        refused, scoring enabled           bit 5
3        refused, BIST running              bit 5
======== ================================== =====================================

The node stops at the first exchange that returns 1, 2 or 3. It issues no
further words and sends the frame on without its done bit. The words answered
0 before that one were executed. The data bytes of read words that were not
reached keep the bytes that the host sent. A register read is the exception,
because its single exchange is answered before any byte is filled: after
rstatus 1 the node still fills the ring-domain bytes and returns 0 in the
core-domain bytes.

5.3 Crossing handshake
----------------------

Each controller (the top and every partition) has one four-phase handshake
from its ring side (ring_clk) to its core side (clk). The ring side holds
``hs_op``, ``hs_target``, ``hs_lane``, ``hs_address`` and ``hs_wdata`` stable
while ``hs_req`` is high. The core side holds ``hs_rdata`` and ``hs_status``
stable while ``hs_ack`` is high. Each side sees the other's signal through a
two-flop synchronizer. One exchange runs as follows:

#. The ring side sets the request fields and raises ``hs_req``.
#. The core side sees the request, executes it (or refuses it) and raises
   ``hs_ack`` with the result.
#. The ring side sees ``hs_ack``, takes the result and lowers ``hs_req``.
#. The core side sees the request low and lowers ``hs_ack``.
#. The ring side sees ``hs_ack`` low. The exchange is closed.

The node uses the result as soon as step 3 has taken it, while steps 4 and 5
still run, but the ring side opens a new exchange only after the last one has
closed. The core side executes a model access or BIST start only with its
``score_en`` low and its pipeline empty, and waits for the pipeline to drain
when ``score_en`` is low and events are still in flight.

``hs_req``, ``hs_ack``, ``hs_status`` and the state of each side are cleared
only by the joint clear (section 6.5), never by one reset alone. The held
request fields and ``hs_rdata`` have no reset at all. The ring side loads
``hs_op``, ``hs_target``, ``hs_lane`` and ``hs_address`` when it opens an
exchange, and ``hs_wdata`` one byte per ring cycle just before, while no
exchange is open. The core side loads ``hs_rdata`` only when it answers a
word read or a register read with rstatus 0.

5.4 Scoring enable and busy
---------------------------

``score_en`` is bit 0 of the top's control register, in the ring domain, and
a ring reset clears it (scoring off). The top synchronizes it into the core
domain as ``score_en_core``, which gates event acceptance. The top sends it to
the partitions through the same number of registers as ``bcast_valid``, so a
partition sees ``score_en`` fall only after the ``bcast_valid`` of the last
accepted event.

While scoring is enabled a node refuses model writes, model reads and BIST
starts (status bit 5) and changes nothing. A node also refuses them while its
own BIST runs. Register reads are always served.

Each partition drives ``maint_busy`` from a core-domain register, high while
an exchange is open on its core side or its BIST runs. The top synchronizes
the four into its ring domain and refuses a register write that enables
scoring while any of them is high or its own core side is busy (an exchange
open or its BIST running).

5.5 Model loading
-----------------

A model is loaded with scoring disabled. The host sequence is:

#. Write 0 to the top's control register and check the done bit.
#. Optionally start BIST (section 5.6) and poll until every node reports done.
#. Write the node words of levels 0 to 5 and the leaf values of every lane of
   every partition (targets 0 to 6 of nodes 1 to 4).
#. Write the weight and bias words of every instrument used (targets 8 and 9
   of node 0).
#. Read back any word to verify it.
#. Write 1 to the top's control register and check the done bit.

A frame carries at most 16 data bytes, which is 5 node words, 4 leaf words,
2 bias words or 1 weight word. The node flops of levels 0 to 2 and the SRAMs
keep the model through a core reset and a ring reset.

5.6 Memory BIST
---------------

Each controller has a March C- engine that tests all of its macros in
parallel at the core clock: 35 in a partition (5 per lane) and 5 at
the top. A BIST start frame (operation 3) is answered as soon as the run has
started, with the node's done bit, and the host polls the BIST register (top
byte 17, partition byte 5) until bit 0 (done) is set. The engine steps the
address from 0 to 255 through the elements below, with solid data of the
macro's word width (all zeros for 0 and all ones for 1). A macro takes part in
an access only while the address is below its depth, so the level 5 macros A
and B each test their own 64 words.

===== ========== ==================
step  direction  operations
===== ========== ==================
1     up         w0
2     up         r0, w1
3     up         r1, w0
4     down       r0, w1
5     down       r1, w0
6     up         r0
===== ========== ==================

A read that differs from the expected word in any bit sets the macro's fail
bit. Starting BIST clears the fail bits and the done bit and sets the running
bit. At the end the done bit is set and the running bit cleared. ``maint_busy``
is high while the engine runs. A core reset aborts the run and clears the
results. BIST leaves every macro of the node at zero, so the model must be
loaded again afterwards. The level 0 to 2 node flops are not tested and keep
their values.

6. Clocks, modes and resets
===========================

6.1 Clocks
----------

Three clock domains exist, and the ring and test clocks are asynchronous to
the core clock. The table gives the SDC names and periods.

========================= ============ ========= ==================================
clock                     port         period    use
========================= ============ ========= ==================================
clk                       clk          666.67 ps core, functional mode
ring_clk                  ring_clk     4.0 ns    ring, model load and BIST control
test_clk0 to test_clk4    same names   5.0 ns    top level, shift and capture
test_clk                  test_clk     5.0 ns    partition level, shift and capture
========================= ============ ========= ==================================

Every clock carries 20 ps of setup and 8 ps of hold uncertainty. Each level
has its own clock muxes (``tse_clock_mux``, output = ``test_mode`` ? test
clock : functional clock), which put the core and ring clocks of the level on
its test clock in test mode. In test mode every register and memory of a
partition runs on its ``test_clk`` and every register of the top on
test_clk0. The top drives ``u_part0`` to ``u_part3`` with test_clk1 to
test_clk4. Clock gates (``tse_clock_gate``) take ``scan_en`` on their test
enable.

6.2 Modes
---------

The modes are set by two ports, as the table shows.

======= ========= ======= ==================================================
mode    test_mode scan_en clocks
======= ========= ======= ==================================================
func    0         0       clk and ring_clk
shift   1         1       five phases, rising at 0, 1, 2, 3 and 4 ns
capture 1         0       five test clocks aligned, waveform {0 2.5}
======= ========= ======= ==================================================

6.3 Resets
----------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the top's pins. The top synchronizes each one in its own domain
(``tse_reset_sync``, two flops for assertion and release, the first one
bypassed in test mode), uses the result for its own registers, registers it once more and
sends it to each partition, which registers it at its pins. Every register has
a synchronous reset or none. Both clocks must run while either reset is
asserted. The table shows what each reset clears and keeps.

============= ============================================= =========================================
reset         clears                                        keeps
============= ============================================= =========================================
core          pipelines and valid bits, tag queue, event    SRAMs, level 0 to 2 node flops,
              counters, BIST state and results,             handshake registers, ``partial_sum``
              ``partial_valid`` and the score port,
              maint_busy
ring          ring registers, frames held in nodes, frame   SRAMs, node flops, core domain,
              drop counters, score_en (scoring off)         handshake registers
both          all of the above and the handshake            SRAMs and node flops
              registers (joint clear, section 6.5)
============= ============================================= =========================================

No port accepts a transfer while the logic behind it is in reset. An event
sampled while the top's core logic is in reset is ignored. A ring byte
sampled while the top's ring logic is in reset is ignored, and after a ring
reset the top starts a frame only at a valid byte that follows a cycle with
``ring_in_valid`` low, so a frame whose bytes are still arriving when the
reset ends is ignored to its end and not counted as a drop.

6.4 A reset of one domain
-------------------------

A reset of one side alone lets an open exchange finish, so neither side sees a
handshake signal change under it.

While the core side is in reset it answers every new request with
``hs_ack`` and ``hs_status`` = 1, executes nothing and leaves ``hs_rdata``
unchanged. An exchange that the core side had taken before the reset is
answered with ``hs_status`` = 1 when the reset arrives, and its word may or
may not have been executed. An exchange that the core side had already answered
before the reset keeps its answer. BIST is aborted. The node stops at that
exchange, and the frame leaves with status bit 7.

While the ring side is in reset it opens no exchange, but it still completes
the four-phase return of an open one: it lowers ``hs_req`` when it sees
``hs_ack``, waits for ``hs_ack`` low and discards the result. The held frame is
cleared, so the frame is lost. A write that the core side had already taken is
done. A frame that arrives after the reset waits in its node until that
exchange has closed.

6.5 Joint clear
---------------

The handshake registers are cleared only when both resets are asserted
together. The decision is taken once, in the ring domain of each controller:

.. code-block:: text

   joint_request  = ring reset (own, registered)  and  core reset (synchronized into ring_clk)
   joint_next     = joint_request  or  (joint and not joint_ack_sync)
   joint_ack_next = joint_sync  and  core side in its cleared state

``joint`` (ring domain) and ``joint_ack`` (core domain) have no reset. When
the core side sees ``joint_sync`` it lets an access in progress run to its end
but does not raise ``hs_ack`` for it, and then enters its cleared state with
``hs_ack`` low and ``hs_status`` 0. If its own reset is asserted at that time
it enters the cleared state at once, because the reset has already stopped the
access. It accepts no request while ``joint_sync`` or ``joint_ack`` is high,
and after a joint clear it leaves the cleared state only when ``hs_req``,
``joint_sync`` and ``joint_ack`` are all low. A request that was open when the
clear began is therefore never taken twice. The ring side clears ``hs_req``
and its state only when ``joint`` and ``joint_ack_sync`` are both high, that
is after the core side has confirmed that it stopped, and it opens no exchange
while ``joint`` or ``joint_ack_sync`` is high.

When one reset ended just before the other began, the ring domain may still
see both and decide a joint clear. Both sides are then cleared coherently and
no access is started, because each side clears only in the stopped state that
the other has confirmed. At power-on both resets are asserted together for at
least the minimum length.

6.6 Minimum reset length
------------------------

Each reset, alone or together with the other, must be asserted for at least
16 ring_clk cycles (64 ns). The length is set by the joint clear, which must
be complete in every controller before either reset ends, so that no
handshake register is cleared after an exchange could start. The table
derives it along the longest path, the partition's, with every step counted
in ring_clk cycles (a step in the core domain takes less).

======================================================== ====== =======
step                                                     cycles ns
======================================================== ====== =======
top synchronizer (two flops and the asynchronous edge)   3      12
distribution (top register, partition pin register)      2      8
partition's ring-domain view of the core reset           3      12
``joint`` register                                       1      4
core side: ``joint_sync`` and ``joint_ack``              1      4
ring side: ``joint_ack_sync``                            3      12
ring side clears its handshake registers                 1      4
margin for the skew between the two resets' release      2      8
total                                                    16     64
======================================================== ====== =======

The other paths are shorter: a core reset reaches every pipeline register in
5 core cycles (3.3 ns) and clears the 24-cycle pipeline at once, because every
valid bit has a reset, and a ring reset reaches every node's ring registers in
5 ring_clk cycles (20 ns). One figure is used for both resets, because a core
reset that meets a ring reset can start a joint clear.

In test mode the first flop of each synchronizer is bypassed, so the tester
drives both resets through one register stage on the test clock.

6.7 Reset release
-----------------

The reset synchronizers release two or three clock edges after the pin rises,
and the partitions follow the top two cycles later, before the first event or
frame can reach them. The synchronizer of ``score_en_core`` has no reset. The
table gives what a port does in the first cycles after a reset pin rises,
counting the edges of the reset's own clock.

========================= ================= ============ ==================
port                      edges 1 and 2     edge 3       edge 4 onward
========================= ================= ============ ==================
event pins (``rst_n``)    ignored           either       normal
ring_in (``ring_rst_n``)  ignored           either       normal
========================= ================= ============ ==================

A frame must start with an idle cycle before its first byte after a ring
reset (section 6.3). No score is returned for an event that was in flight when
a core reset began, and ``sc_valid`` stays low from the edge at which the
reset reaches the output register until the first event accepted after it.

7. Outcome where requests meet
==============================

The cases below are the ones in which two requests meet on one resource. The
interface document lists the same outcomes as seen at the ports.

7.1 A ring access while scoring
-------------------------------

Model writes, model reads and BIST starts are refused with status bit 5 and
change nothing, at the top and in every partition. Register reads are served.
A write of 0 to the control register disables scoring at once. The frames
themselves travel as usual, because the ring does not depend on the core
clock.

7.2 BIST during a load
----------------------

A load is a sequence of frames and BIST is started by a frame of its own, so
the two never share a frame. A BIST start that arrives between load frames is
executed, and the words loaded so far into that node's macros are overwritten
with zeros, while its level 0 to 2 node flops keep theirs. Load frames sent
while the run continues are refused (7.3). The host must wait for done and
load the node's macros again.

7.3 A model write during BIST
-----------------------------

A model write, a model read or a second BIST start at a node whose BIST runs
is refused with status bit 5 and changes nothing. Other nodes are not
affected. A write that enables scoring is refused while any node's BIST runs.

7.4 A frame that meets a busy node
----------------------------------

A node that holds a frame drops every frame that reaches it until it has
sent the last byte of the held frame, and counts each drop in its frame-drop
counter. The dropped frame never returns, and the host finds the loss by its
timeout of 1,024 ring_clk cycles and by the counter. The held frame is not
disturbed. The order between the two frames is therefore fixed: the first one
wins.

7.5 Events closer than 4 cycles
-------------------------------

The later event is dropped and counted as an overrun, and no score is
returned for it. The window runs from the last accepted event, so of events
sampled at edges 0, 2 and 4 the first and the third are accepted.

7.6 Scoring switched on or off with events and frames in flight
---------------------------------------------------------------

Scoring changes at the edge at which ``score_en_core`` changes, two or three
core cycles after the ring write is executed at node 0. An event sampled
before that edge follows the old setting and an event sampled after it the
new one. Every accepted event returns its score, also when scoring is switched
off while it is in flight, and a partition sees ``score_en`` fall only after
the ``bcast_valid`` of that event. A model access that reaches a partition
after scoring was switched off waits until the partition's pipeline is empty.

Because the host keeps one frame in the ring, a frame that enables scoring
never overlaps a model access. A model access still open in a partition, or a
BIST run, makes the enabling write fail with status bit 5 (section 5.4). A
frame executed after scoring was switched on is refused.

7.7 A reset of one domain during a handshake
--------------------------------------------

The exchange finishes, as described in section 6.4. A core reset makes the
open or next exchange return rstatus 1, the node issues no further words, and
the frame returns with status bit 7 and without the node's done bit. Words
answered before the reset were executed and the word in progress may have
been, so a write may be partly done. A ring reset loses the held frame, while
the core side finishes the word it has taken. Neither side ever executes a
word twice or a word that was not requested.

7.8 Two resets close together
-----------------------------

When the two resets overlap in the ring domain of a controller, its
handshake registers are cleared by the joint clear (section 6.5), even when
one reset had nearly ended. When they do not overlap there, each acts as a
reset of one domain. In both cases no access starts until both sides are out
of reset and the exchange state is closed. Each reset must last at least
16 ring_clk cycles.

7.9 Crossed clip bounds
-----------------------

When the low bound is above the high bound, the score is the high bound for
every total.

7.10 Missing features
---------------------

A missing feature (0x8000) sends every node that tests it in the node's
default direction, whatever the threshold, and contributes 0 to the residual.
The value 0x8000 never takes part in a compare.

8. Test
=======

8.1 Scan chains
---------------

Every register is a scan flop. A partition has nine chains on its
``test_clk``, of about 1,323 flops each, balanced within 5%. The top has 36
chains of about 1,420 flops, and top chain c = 9q + j holds chain j of
``u_part``\ q and a segment of about 1/36 of the top's registers on
test_clk0. No chain may exceed 1,600 flops and all 36 stay within 5% of each
other. If a scan netlist gives a partition chain more than 1,450 flops, the
chain count goes up. The first one gave 11,906 flops a partition, which is
1,489 a chain with eight chains, so the count was raised to nine.

Chains are stitched by placed location. A partition chain is a column of
the core, climbed on its west half and descended on its east half. A top
segment is a strip of the top's flops by x position, given to the chain whose
lockup latch stands nearest it, and walked from that latch to the nearest
flop each time. Both levels keep the flops of one clock branch (a clock gate,
the port registers' own tree or a clock root) together, because a scan link
between two branches needs hold buffers for their skew.

Each top chain crosses a phase once, at a lockup latch placed at the top
level, so the top holds 36 lockup latches. The segment comes first in the
chains through ``u_part0`` and ``u_part1`` and last in the chains through
``u_part2`` and ``u_part3``, so at every crossing the capture edge follows the
launch edge by at most 2 ns. The table gives the elements of each group of
chains in order, from ``scan_in`` to ``scan_out``.

========== ======== ========================= =============================== =========================
group      chains   first element             lockup latch                    last element
========== ======== ========================= =============================== =========================
u_part0    0 to 8   top segment, test_clk0    test_clk0, transparent low      u_part0 chain, test_clk1
u_part1    9 to 17  top segment, test_clk0    test_clk0, transparent low      u_part1 chain, test_clk2
u_part2    18 to 26 u_part2 chain, test_clk3  test_clk3, transparent high     top segment, test_clk0
u_part3    27 to 35 u_part3 chain, test_clk4  test_clk4, transparent high     top segment, test_clk0
========== ======== ========================= =============================== =========================

8.2 Phase crossings
-------------------

Into ``u_part0`` and ``u_part1`` the latch opens when test_clk0 falls at
2.5 ns and passes the bit that the segment launched at 0 ns. It closes at the
next test_clk0 rising edge (5.0 ns), as the segment launches the next bit, and
stays closed until 7.5 ns. The first partition flop therefore takes the bit at
6.0 ns (test_clk1) or 7.0 ns (test_clk2), which leaves the path from the latch
3.5 or 4.5 ns. The latch itself is checked for hold at its closing edge,
against the segment's next launch, and the partition flop has until 7.5 ns.

Out of ``u_part2`` and ``u_part3`` the latch is open while the launching
clock is high, from 3.0 to 5.5 ns (test_clk3) or from 4.0 to 6.5 ns
(test_clk4). It passes the bit at once, and the first segment flop takes it
at the test_clk0 edge at 5.0 ns, 2.0 ns (``u_part2``) or 1.0 ns (``u_part3``)
after the launch. The latch opens again only at 8.0 or 9.0 ns, well after the
hold window of that edge. A latch that was transparent while the launching
clock is low would close at 3.0 or 4.0 ns and hand the top the previous bit,
which would add a stage.

Either way the crossing adds no stage and loses none, so a chain's length in
shift cycles equals its flop count. The timing of the scan ports against the
tester is given in the interface document (Javari-TSE Interface, section 1.1).

8.3 Test sequence
-----------------

The shift clocks rise at 0, 1, 2, 3 and 4 ns (test_clk0 at the top, test_clk1
to test_clk4 at ``u_part0`` to ``u_part3``) to keep peak current within the
tester's supply. Capture pulses are aligned. ``test_mode`` stays 1 throughout.
A pattern runs through the cycles below, each one test period long.

============= ======= ========================================================
cycle         scan_en test clocks
============= ======= ========================================================
shift         1       five phases, one pulse each, as many cycles as the
                      longest chain
dead          1 to 0  no pulse, ``scan_en`` falls
capture       0       one pulse on all five clocks, waveform {0 2.5}
dead          0 to 1  no pulse, ``scan_en`` rises
shift         1       unload and next load
============= ======= ========================================================

``scan_en`` changes only in a dead cycle, because test_clk3 and test_clk4 are
still high at the end of a shift cycle and a change at another time would
reach ``u_part2`` and ``u_part3`` before their last shift edge. The capture SDC
leaves ``scan_en`` free, so its paths to every scan enable and clock-gate test
pin are timed within one test period. Clock gates take ``scan_en`` on their
test pin, and the SRAM chip enables are forced low while ``scan_en`` is high,
so the memories keep their contents and add no shift power. In test mode the first
flop of each reset synchronizer is bypassed, so the tester controls both
resets through one register stage.

9. Floorplan
============

9.1 Arrangement
---------------

Data enters at the south edge, fans out north into the four partitions and
returns to the same edge. The partitions stand in a row along the north side,
``u_part0`` to ``u_part3`` from west to east, all R0 and 4.32 um apart. The
table gives the regions of the die, whose sizes are derived in sections 9.2
and 9.3.

============= ========================== ================================================
region        size                       contents
============= ========================== ================================================
partitions    111.024 x 189.81 um each   ``u_part0`` to ``u_part3``
south strip   40.5 um tall with its      input registers, feature bus, broadcast
              channel                    registers, partial sums, score logic
west column   21.6 um wide               weight SRAMs of ``u_part0`` and ``u_part1``,
                                         ring and test control, west-edge ports
east column   21.6 um wide               weight SRAMs of ``u_part2`` and ``u_part3``,
                                         bias and clip SRAM
============= ========================== ================================================

Score pins and the final adder sit at the centre of the south edge. Top
macros face their pins toward the strip (MY in the west column, R0 in the
east).

Inside a partition the levels run from south to north in bands, each holding
one level for all lanes with its feature copy, so that each 512-bit bus stays
inside its band. The level 3 to 5 macros sit at the two ends of their bands
(MY on the west, R0 on the east, pins toward the centre). Seven lanes do not
split evenly, so lanes 0 to 3 use the west macros and lanes 4 to 6 the east.
Level 3 lies in one row a side. Level 4 stacks one macro per lane against the
edge, and level 5 one row of two per lane (macros A and B), so both bands have
four rows on the west and three on the east. The seven leaf SRAMs sit in one
row along the north edge. Macros keep a halo of at least 2 um, lie on the
manufacturing grid and are never rotated by 90 degrees. Macros of one row are
4.32 um apart and stacked rows 4.05 um, which is two halos rounded to the
sites and rows, so no cell row is left between them. Partitions route on M1
to M6 and the top on M1 to M7.

9.2 Partition outline
---------------------

The outline is sized from the first synthesis at seven lanes (42,884 cells, of
which 11,906 are registers) at 62% utilization, counting standard cells, taps
and macros over the core. Every register becomes a scan flop after the
floorplan, which makes it 0.27 um wider (0.0729 um2). The run record "Outline
derivation" gives the areas in the table.

=============================== =========== ==========================================
item                            area (um2)  source
=============================== =========== ==========================================
standard cells                  6,943.3     synthesis, less the macros' Liberty area
scan flop growth                868.0       11,906 x 0.0729
macros                          4,777.9     LEF outlines, table below
taps                            70.0        estimate, about 2,400 taps
total                           12,659.1
core at 62%                     20,417.9    12,659.1 / 0.62
=============================== =========== ==========================================

The macro area of one partition is made up as below.

================ ============== ===== ===============
macro            size (um)      count area (um2)
================ ============== ===== ===============
fakeram_32x46    6.08 x 11.20   7     476.7
fakeram7_64x28   14.63 x 6.00   21    1,843.4
fakeram7_256x32  8.36 x 42.00   7     2,457.8
total                           35    4,777.9
================ ============== ===== ===============

The partition's shape follows from its core area and the die's 2.2:1 aspect.
With a partition of w by h, a core margin of 1.08 um on every side, the two
21.6 um SRAM columns, five 4.32 um channels (between the partitions and
toward the columns) and the south strip of 40.5 um with its channel:

.. code-block:: text

   (w - 2.16) (h - 2.16)                 = 20,417.9 um2
   2.16 + 2 x 21.6 + 4 w + 5 x 4.32      = 2.2 (2.16 + h + 40.5)

which gives h = 189.68 um and w = 111.05 um. Rounded to whole rows (0.27 um)
and sites (0.054 um), the partition is 111.024 by 189.81 um and its core
108.864 by 187.65 um (20,428.3 um2), which puts the estimate at 61.97%. The
first floorplan at this outline (run ``part-l7-a``) measured 12,667 um2 with
its 2,665 taps, which is 62.0%.

The width holds the leaf row (four macros on the west and three on the east,
8.36 um each with 4.32 um channels) and the level 5 band, whose rows of two
macros take 33.6 um on each side and leave 41.7 um in the centre for the
lanes' level 5 logic. From the north edge, the height holds the leaf row
(42 um), the level 5 and level 4 bands (four rows of 6 um with 4.05 um between
them, 36.15 um each), the level 3 row (11.2 um) and three band gaps of
6.48 um, which leaves 42.7 um for the south band.

9.3 Die outline
---------------

The die holds the four partitions in a row along its north edge, the south
strip beneath them and an SRAM column at each end. The table gives its
dimensions.

=============================== ============ ============
item                            width (um)   height (um)
=============================== ============ ============
core margin                     2 x 1.08     2 x 1.08
SRAM columns                    2 x 21.6
channels                        5 x 4.32
partitions                      4 x 111.024  189.81
south strip and its channel                  40.5
die                             511.056      232.47
=============================== ============ ============

The aspect is 2.198:1. The strip's height is set by its horizontal routing.
The widest cut carries the 512-bit feature bus, the 256 weight bits that one
column sends to its two partitions, 160 bits of partial sums and about 40
bits of score and control, about 1,000 wires. Over the 36 um of strip below
the channel, M4 and M6 give 750 and 562 tracks and M2 adds about 200 clear of
the cells, so the buses use about two thirds of some 1,500 tracks. The top's
planned 25,000 cells (about 3,150 um2) fit the strip's 17,000 um2 at low
density.

Each column holds a 16.72 um wide 256x128 macro with its 2 um halos. The west
column stacks two 256x128 (84 um each). The east column stacks the 256x64
(42 um) and two 256x128, which reach 220.8 um with their 4.05 um gaps and a
2.7 um inset, within the core height of 230.31 um.

10. Power
=========

10.1 Estimate
-------------

Every figure in this section is an estimate. The SRAM figures are the
specification's figures for full-rate access, not a measurement, and the
block's power has not yet been measured on a routed layout. The table gives
the SRAM share with events at full rate.

================ ======== ===== ===== ==============
macro            mW each  count where total (mW)
================ ======== ===== ===== ==============
fakeram_32x46    0.3      28    parts 8.4
fakeram7_64x28   0.3      84    parts 25.2
fakeram7_256x32  0.8      28    parts 22.4
fakeram_256x128  2.0      4     top   8.0
fakeram_256x64   1.2      1     top   1.2
total                     145         65.2
================ ======== ===== ===== ==============

That is 14.0 mW of SRAM a partition and 9.2 mW at the top. At six lanes the
block was estimated at about 150 mW at the typical corner with events at full
rate and random features. Seven lanes add 8.0 mW of SRAM and about a tenth
more partition logic, which gives roughly 165 mW, or 1.4 W/mm2 over the die's
0.119 mm2. The kit's fakeram Liberty gives every macro the same placeholder
energy, so a build step writes run-time copies without power groups and the
figures above enter through the limits.

10.2 Grid
---------

Bumps sit on a 50 um pitch across the outline, with VDD and VSS alternating in
a checkerboard, and feed M9 and M8 straps. Both layers carry 1.6 um straps on
a 10 um pitch, VDD and VSS alternating 5 um apart, with a VDD strap 2.5 um
before each bump centre and a VSS strap 2.5 um after it, so that every bump
lands on two straps of its own net. M8 and M9 have the same sheet resistance
as the lower layers at sign-off, so a single pair under each bump row and
column dropped 4.1% of the supply in the first analysis. The top's grid
continues on M7, which crosses each partition's M6 straps, and those straps
are the partition's supply pins. The M7 pitch is a tenth of the partition step
(partition width and channel), so the four instances see the same M7 straps
over their M6 pins. The sign-off IR check feeds each bump as the points on
the M9 straps under its 16 um pad.

Inside a partition the M6 straps lie on a 5.4 um pitch and the M5 straps on
half of it. The cell rails are 18 nm wide on M1 and M2, so a rail carries the
current of a large clock buffer only a few microns to the next M5 via. A row
that ends at a macro halo also gets an M5 pair just inside its end, since the
SRAM clock buffers sit there, beside the macros' clock pins.

10.3 IR drop split
------------------

The limit is a static drop of 3% per rail at 1.25 times peak functional power.
The drop is linear in current, so at the workload's power the limit is
3% / 1.25 = 2.4%. The two levels' drops add along the path from a bump to a
cell, so the 2.4% is shared out between them:

* the top carries the whole block's current from the bumps across up to half
  the 50 um bump pitch on M9 and M8, and down the stacks to the partitions'
  M6 pins, which is most of the path and most of the drop,
* a partition carries only its own current from the nearest M7 crossing of
  its M6 straps down to the cell rails, a path shorter than one strap pitch.

With one source point per bump the top's drop is estimated at 2.0 to 2.5% for
1.2 to 1.5 W/mm2, and it is lower with each bump fed as the points under its
pad. The split is therefore 2.0% for the top and 0.4% for each partition,
which the limits hold. Shift power gets the same limits at 1.25 times the
power of a shift simulation with random data in every chain.

The split assumes that the sign-off's workload power is the peak. It is not
(section 10.5), so the limits of each level do not by themselves hold the
3%, and the sum of both levels' drops at 1.25 times the peak is checked on
its own.

10.4 Summed drop at 1.25 times peak and shift power
---------------------------------------------------

A partition cell sees the drop of its own grid and that of the top, so the
3% limit applies to their sum. The table gives each level's worst static
drop at the typical corner on the layouts of release 1.3, ``part-l7-o`` and
the ECO top ``eco-halt-a``, their sum, and the sum at 1.25 times the power.
The simulated rows come from the IR checks of the ECO top (``func-ir`` and
``shift-ir`` of ``make eco-targets``) in the release run of commit
75dae67, which feed each level as the sign-off does: the partition at its
M6 supply pins, the top at the points of each net's M9 straps under its
bumps. The scaled rows take the drops of the sign-off runs
``signoff-part-j`` and ``signoff-eco-c`` at the workload's power and
multiply each level's by its peak over workload power, 1.707 for the
partition and 1.680 for the top. A sum is an upper bound, because the
two worst points need not lie on one path. The ECO top has release 1.2's
grid and placement with two gates added, and release 1.2's top ``top-ae``
was not analysed with this activity.

===== =============== ==== =========== ===== ===== =========== ==========
power basis           rail partition % top % sum % sum x1.25 % result
===== =============== ==== =========== ===== ===== =========== ==========
peak  simulated       VDD  0.299       1.916 2.215 2.77        met
peak  simulated       VSS  0.291       1.110 1.401 1.75        met
peak  sign-off scaled VDD  0.492       1.939 2.431 3.04        not judged
peak  sign-off scaled VSS  0.445       1.186 1.632 2.04        not judged
shift simulated       VDD  0.047       0.560 0.607 0.76        met
shift simulated       VSS  0.043       0.326 0.370 0.46        met
===== =============== ==== =========== ===== ===== =========== ==========

The target is judged on the simulated peak, 2.77% on VDD and 1.75% on
VSS, and is met, with 0.23% of the VDD supply left to the chip. The
scaled figure would miss it, at 3.04% on VDD, but it describes currents
that the block cannot draw. It raises the clock trees' and the SRAMs'
currents with the events, which neither follows, while the partition's worst
drop is almost all clock current (section 10.6). ``ir-budget`` computes both
figures and prints where each level's worst drop lies. It fails where a
simulated sum exceeds 3% at 1.25 times, or where a level's simulated peak
drop falls below its sign-off drop at the workload's power, since the event
window would then miss currents of the workload run.

On the earlier layouts ``part-l7-l`` and ``top-n``, with the events of the
workload run as the peak window, the peak VDD sum was 3.56% at 1.25 times,
over the limit, with the top's grid at 2.54%. The top's M8 and M9 mesh then
had one 1.6 um strap of each net every 10 um; it now has one of 1.48 um
every 5 um (run record "Runs part-l7-m to top-y: port hold, global-route
overflow and IR"). The worst points of the top lie at the partitions' pins
near the middle of the die, and those of the partition at SRAM clock
buffers.

The power behind each figure is given in the next table, at the typical
corner.

======== ============= ========= ==========
level    workload (mW) peak (mW) shift (mW)
======== ============= ========= ==========
tse_part 29.04         49.56     14.42
tse_top  131.54        220.93    64.89
======== ============= ========= ==========

The workload figures are the sign-off's (runs ``signoff-part-j`` and
``signoff-eco-c``). The top's figures include its four partition instances.

10.5 Activity
-------------

The sign-off's power and IR checks take the activity of the testbench's
``workload`` run (``test=workload,part=0`` for the partition,
``test=workload`` for the top) and average it over the whole run. Events at
full rate fill 4,000 of its roughly 121,000 core cycles, and the rest is BIST
and model loading, so the workload power is not the peak. That run also
loads only a part of a model after BIST, which leaves the other words at 0:
levels 0 to 4, no level 5 word and a quarter of the leaves, so that its
events read word 0 at every level 5 node and 0 from about three leaf reads
in four.

The peak is taken from the top's ``peak`` run. It runs BIST, then writes a
complete random model, every node word of levels 0 to 5 and every leaf of
every lane of every partition, each its own random word, and six
instruments with random weights and clip bounds, and then sends the
workload run's 1,000 events, one every 4 cycles, with random features of
which 8% are missing. The run is simulated on the final netlists of both
levels together, with the activity of every net recorded over the events.
The window opens 32 core cycles after the first event, when the pipeline is
full, and closes at the last, 3,964 core cycles from 566.82 to 569.46
us. The partition takes the activity of its busiest instance by net toggles
(``u_part1``), and the top counts every instance at the partition's
peak. SRAMs draw the full-rate figures of section 10.1, as at sign-off.

For shift power the scan shift check runs the top's final netlists a second
time and records the activity of every net over 1,000 shift cycles (5.0 us),
from shift cycle 1,453, when every chain holds random data from the scan
inputs. Each cycle pulses the five test clock phases 1.0 ns apart through
the clock trees of the final netlists. The partition takes the busiest of
the four instances (``u_part0``). SRAMs add only their leakage, since their
chip enables stay low.

In both activity runs the SRAM models hold their read data at a random
value, where they would make it unknown after an idle cycle, because an
unknown net counts no toggles. Nets that stay unknown through the whole
window are taken as static. In the peak window these are 1.39% of
the partition's nets and 0.13% of the top's.

10.6 Scaled sign-off drop
-------------------------

The scaled figure of section 10.4 holds only if every current of a level rises
from the workload to the peak by the level's power ratio. The next table gives
each level's power by group at the typical corner: the sign-off's at the
workload's activity (``signoff-part-j`` and ``signoff-eco-c``), the same times
the power ratio, and the peak window's (``func-ir``), on ``part-l7-o`` and the
ECO top, from ``make eco-ir-groups`` (``scripts/ir_groups``) on the build of
the release run.

======== =========== ============= =========== =========
level    group       workload (mW) scaled (mW) peak (mW)
======== =========== ============= =========== =========
tse_part SRAMs       14.07         24.01       14.00
tse_part clock trees 5.82          9.93        6.43
tse_part registers   8.16          13.93       15.54
tse_part logic       1.00          1.70        13.60
tse_part total       29.04         49.56       49.56
tse_top  partitions  116.17        195.11      198.25
tse_top  clock trees 2.44          4.10        2.83
tse_top  registers   3.04          5.11        4.83
tse_top  logic       0.66          1.11        5.82
tse_top  SRAMs       9.23          15.50       9.20
tse_top  total       131.54        220.93      220.93
======== =========== ============= =========== =========

Leakage is counted within the groups. The SRAMs draw the full-rate figures of
section 10.1 in both runs, since the sign-off enters them from the limits
whatever the activity. The clock trees run at 1.5 GHz through the whole
workload run, BIST and model loading included, so their power changes little
with the events: 5.82 mW at the workload's activity and 6.43 mW at the peak in
the partition. In the partition the scaling adds 10.0 mW of SRAM and 3.5 mW of
clock power that the peak does not draw, and leaves out 11.9 mW of logic and
1.6 mW of registers that it does.

Where these currents flow decides the drop. The partition's worst VDD point
lies at the same cell at both powers, ``sram_clock_buffer6639`` at (70.96,
182.25) um, in a cluster of three SRAM clock buffers and a leaf clock buffer
(BUFx12f) within 1 um of each other. The worst VSS point,
``sram_clock_buffer6617`` at (9.13, 144.18) um, lies in a like cluster at the
west edge. The partition's grid was solved with the currents of each group
alone, with the model of ``func-ir``; with all groups the solution gives
``func-ir``'s drops at the peak, and the groups' drops add up to the whole at
each point. The next table gives each group's drop at the two points.

===== =========== ============= =========== =========
rail  group       workload (mV) scaled (mV) peak (mV)
===== =========== ============= =========== =========
VDD   clock trees 1.964         3.352       1.969
VDD   registers   0.049         0.084       0.087
VDD   logic       0.004         0.007       0.033
VDD   SRAMs       0.000         0.000       0.000
VDD   total       2.017         3.442       2.090
VSS   clock trees 1.702         2.905       1.709
VSS   registers   0.083         0.142       0.154
VSS   logic       0.018         0.031       0.152
VSS   SRAMs       0.024         0.041       0.024
VSS   total       1.827         3.118       2.039
===== =========== ============= =========== =========

The totals are 0.288%, 0.492% and 0.299% of 0.7 V on VDD, and 0.261%, 0.445%
and 0.291% on VSS. Clock current makes 97% of the VDD drop at the workload's
power and 94% at the peak, so the scaled 0.492% asks 71% more current of clock
buffers that run at a fixed frequency.

The top's worst VDD point lies at ``u_part1``'s supply pins near the middle of
the die, (197.88, 135.36) um, at both powers. The partitions' currents rule
there and rise with the partition's power, so the drop rises 1.659 times for a
power ratio of 1.680, and the scaled 1.939% lies close to the simulated
1.916%. The top's worst VSS point lies at ``u_part1``'s pins too, (197.88,
134.97) um, at both powers; its drop rises 1.571 times, and the scaled 1.186%
lies 7% above the simulated 1.110%.

The scaled figure thus overstates the partition's VDD drop by 65%, and the
target is judged on the simulated peak. No window of BIST or model loading was
simulated on its own. At the worst points the clock buffers draw about the
same in the workload's average as in the peak window.

10.7 Cross-checks
-----------------

On layouts ``part-l7-l`` and ``top-n``, with the activity window over the
whole workload run, the same checks give
the top 126.5 mW and 1.50% (VDD) and 1.10% (VSS), against the sign-off's
132.9 mW, 1.64% and 1.18%. Scaled to the same power, the top's drops lie 2
to 4% below the sign-off's. The partition, here ``u_part3`` of the top's
run where the sign-off runs the partition's own testbench, gives 27.8 mW,
0.292% and 0.272%, against 29.33 mW, 0.292% and 0.274%.

Before the shift simulation gave activity, the shift check took 0.5 toggles
a test clock cycle on every scan flop and propagated it through the logic.
The next table compares the two on layouts ``part-l7-l`` and ``top-n``, as
drops at shift power.

======== ==== ============= ========== ===========
level    rail power (mW)    estimate % simulated %
======== ==== ============= ========== ===========
tse_part VDD  16.66 / 14.52 0.255      0.054
tse_part VSS  16.66 / 14.52 0.268      0.046
tse_top  VDD  74.67 / 65.68 0.908      0.792
tse_top  VSS  74.67 / 65.68 0.669      0.587
======== ==== ============= ========== ===========

The power column gives the estimate, then the simulation. The estimate puts
the logic's power at 7.5 mW in a partition where the simulation finds
3.2 mW, and its worst drop at (65.7, 141.2) um, where the simulated drop
stays below 0.38 mV. It puts the clock trees at 0.66 mW against 1.47 mW,
because the 202 clock gates of a partition are held open in shift. The
estimate remains available (``scripts/shift_ir --estimate``).

The activity comes from zero-delay simulations, so glitch power is left
out. Each activity window is one seed of the testbench. The SRAM powers are
the specification's figures, not measurements. The figures are for the
typical corner and static drop only.

11. Reference model and vectors
===============================

The reference model is written in Python and is bit-exact for the function of
section 2, event acceptance (section 2.5) and the ring frames at frame level
(section 5 and the interface document). Its tests run with
``python3 -m pytest model -q``. A generator writes ``tests/cases/vectors.hex``
from a fixed seed: a random model image (every node word and leaf of every
lane, and the weight and bias words of the instruments used) and 400 events
with their expected scores. The file's header gives its record format.
