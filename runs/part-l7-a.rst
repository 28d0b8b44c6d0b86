=======================================
Run part-l7-a: partition at seven lanes
=======================================

1. Run
======

The first run of the partition at seven lanes went from the synthesized
netlist (run ``part-l7-synth``) to GDS with the outline of the outline
derivation, the macros placed by query for seven lanes and the scan chains
stitched after the first global placement. It was made on the working tree
over commit 64f7c0b with eight place-and-route threads.

2. Results
==========

The table gives the figures of each stage. Setup is at the slow corner and
hold at the fast corner, with placement estimates up to the clock tree and
extracted wires at the end.

=============== ========== ========== ========== ============ ========= ========== ======
stage           setup (ps) TNS (ps)   hold (ps)  overflow     DRC       area (um2) time
=============== ========== ========== ========== ============ ========= ========== ======
floorplan                                                               12,667     7 s
placement       +24.9      0                     estimate ok            12,983     16 s
clock tree      +2.4       0          +6.0                              13,583     67 s
route           +13.5      0          +11.1      2 tracks     0         13,670     94 s
=============== ========== ========== ========== ============ ========= ========== ======

The floorplan measured 62.0% utilization and placement 63.7%. No strap of
the cell grid ends on a macro's supply pins, after the macros were moved by
whole sites clear of the M5 straps, and the grid builder reported no missing
via. Peak memory was 1.9 GB.

3. Scan chains
==============

The partition has 11,906 scan flops, which the eight scan ports cut into
chains of 1,488 and 1,489 flops. The stitch reports::

   scan_stitch: WARNING chains of 1489 flops exceed 1450; 9 chains are needed
   scan_stitch: 8 chains of 1488, 1488, 1488, 1489, 1488, 1488, 1488, 1489 flops

The chains are balanced, and each top chain (partition chain and a segment
of 109 or 110 top flops) stays within 1,600 flops (1,597 to 1,599). The
specification's trigger of 1,450 flops a partition chain is missed, so the
partition needs nine chains: ports ``scan_in[8:0]`` and ``scan_out[8:0]`` on
the partition and 36 chains at the top. The stitch takes its chain count from
the port width and needs no change. The floorplan check fails on this until
the ports change::

   FAIL tse_part: a scan chain of 1489 flops is over 1450

4. Not checked
==============

Shift-mode timing, the power grid's drop and the sign-off checks were not
run on this layout.
