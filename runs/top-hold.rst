==================================
Runs top-d and top-e: hold buffers
==================================

1. Failure
==========

Run ``top-d`` closed setup and hold in the flow, but its hold buffers are
7,428 cells (594 um2), 17.3% of the top's cell area against the
specification's limit of 7%. The partition's share in the same flow is 5.0%.

2. Diagnosis
============

Before repair, 754 endpoints of the top missed hold at the fast corner. Most
are the event input registers of ``u_broadcast``, next the scan inputs of
the broadcast and partial-sum registers::

   512  u_broadcast.features_in[*]/D       from the ev_features ports
   112  u_broadcast.features_*[*]/SI       scan path
    27  u_event_input, u_score             D and SI

The ports' input delay counts from the mean clock arrival of the registers
(``at_mean_arrival`` in the constraints) with a minimum of 0. The tree
clocks the ``features_in`` registers 58 ps after that mean, so each of the
512 feature bits needs about 73 ps of delay on its way in::

   233.23 ^ u_broadcast.bcast_features[0]$_DFF_P_/CLK   (the mean reference)
   291.06 ^ u_broadcast.features_in[258]$_DFF_P_/CLK
   -72.71   slack (VIOLATED)

The register tree spans 94 to 486 ps of latency, with its gated branches
(the broadcast and feature-copy registers behind clock gates) balanced
coarsely against the free ones, and the scan paths between the two need
buffers too. A limit of 60 ps on skew for the tree builder changed nothing, since it
had spent no skew on purpose, and evening the built tree to 50 ps moved no
cell.

3. Trial
========

Run ``top-e`` let the tree builder copy clock gates. On the same placement
the trial cut the hold buffers at the clock stage from 4,543 to 3,382, but
the full run (new partition views, new placement) ended worse, and the
option was taken out again.

======= ======================== ========== ========== ============= ======
run     clock gates              setup (ps) hold (ps)  hold buffers  share
======= ======================== ========== ========== ============= ======
top-d   as synthesized           +15.4      +2.8       7,428         17.3%
top-e   copied by the builder    +5.3       +18.4      9,875         19.2%
======= ======================== ========== ========== ============= ======

4. Open
=======

The limit is missed. The event input registers must be clocked within a few
picoseconds of the mean arrival, which needs the tree to balance port
registers to it (the sign-off rule allows them 30 ps), or the scan order to
follow the tree's latency. Neither was tried.
