====================================
Runs top-a to top-c: SRAM clock pins
====================================

1. Cause
========

Following the closing notes, the clock tree stage takes every SRAM clock pin
off its net before the tree is built and hangs it on the register tree
afterwards, so that the SRAMs are not clocked from a macro tree of their own.
In run ``top-a`` each SRAM took the leaf net of the nearest register on its
clock net. At the top the weight and bias SRAMs stand in the side columns,
while the registers of their clock net were placed along the strip beside
the partitions' pins, 100 um and more away. The three east SRAMs ended on
one leaf buffer at (350, 32) um, with a slew of 2 ns at their clock pins
and the clock skew report below::

   1139.60 source latency u_weight_lookup.g_memory[3].u_sram.u_macro/clk ^
   -397.23 target latency u_weight_lookup.g_memory[3].weight_word[35]$_DFF_P_/CLK ^

2. Fixes
========

Run ``top-b`` hung each SRAM on the leaf net, found through the clock
buffers of its tree, whose driver is nearest, and put a buffer of its own
beside the clock pin where that leaf was over 20 um away. The buffer took
373 ps, because its wire from the leaf still ran across the strip.

Run ``top-c`` hangs an SRAM on the register tree only where a register of
its clock net lies within 40 um of its clock pin, and leaves the others to
the tree builder. At the top all five SRAMs stay with the builder. In the
partition 34 of 35 SRAMs are hung, four of them through a buffer of their
own, and the partition's timing did not change (run ``part-l7-c``).

3. Results
==========

The table gives the top after the clock tree and its repair, with placement
estimates, setup at the slow corner and hold at the fast corner.

======= ========================================== ========== =========== ==========
run     SRAM clock pins                            setup (ps) TNS (ps)    hold (ps)
======= ========================================== ========== =========== ==========
top-a   leaf of the nearest register               -379.5     -110,884.6  -412.4
top-b   nearest leaf, own buffer beyond 20 um      -122.4     -19,611.0   -118.0
top-c   tree builder where registers are far off   +16.0      0           +10.6
======= ========================================== ========== =========== ==========

4. Not checked
==============

Whether the SRAMs that the builder clocks are balanced against their
registers at the fast corner was only seen through the hold slack of the
flow, not in sign-off.
