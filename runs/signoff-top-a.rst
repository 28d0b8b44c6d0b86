=====================================
Sign-off run signoff-top-a: top
=====================================

1. Run
======

The first whole sign-off of the top on a current layout ran on ``top-l``
(commit 1c10f6c) with ten jobs, right after the partition's run
``signoff-part-d`` on the same partition layout, and took 32 minutes. The
pending list held no row of the top. It was run with ``--record``, which
wrote the top's main figures to ``runs/signoff.csv``. The verdict is PASS:
29 checks passed, and frozen, antenna, rebuilt, faults and record had nothing
to judge.

Before it, partial runs on the layouts ``top-i`` and ``top-k`` found what
this run no longer shows: the partitions' scan inputs differed from the RTL in
the equivalence check until the configuration held them at 0 as inserted
scan, the crossing entry named lockup latches that now share their
partition's clock, a shift setup miss of 107 ps at the ``u_part3`` crossing
(``top-i``), and two pins over the slew limit (``top-k``), which led to the
ECO stage (run record "Runs part-l7-k to top-n: power grids, scan order and the ECO stage").

2. Results
==========

The table gives the main figures.

=============================== ============================================
figure                          signoff-top-a
=============================== ============================================
layout                          top-l, partition part-l7-l
verdict                         PASS
setup slack, func at SS         +22.8 ps
setup slack, shift and capture  0 ps at the lockup latches' D pins, where
                                the latches borrow time; output ports
                                +247.8 ps (shift, SS)
hold slack, all modes           +5.1 ps
port registers from the mean    11.6 ps (SS, clk), limit 33.3 ps
clock pin slew at TT            38.7 ps, limit 60 ps
pins over a slew limit          0
IR drop, VDD and VSS            1.64%, 1.18% at 132.9 mW (limit 2.0%)
DRC                             0 judged markers on 250 of 1,248 windows
coverage, lines and branches    100%, 99.5%
mutants, all and control        26 of 30, 19 of 20
goals                           4.00 cycles an event, latency 24 cycles
=============================== ============================================

Some lines of the report::

   pass setup/func/SS 0.022751 ns (at least 0), u_weight_lookup.pattern_ready$_DFF_P_/QN to u_weight_lookup.bist_mismatch[0]$_DFF_P_/D
   pass hold/func/FF 0.006676 ns (at least 0), u_broadcast.bcast_features[411]$_DFF_P_/QN to u_broadcast.bcast_features[413]$_DFF_P_/SI
   pass output_setup/shift/SS 0.24779 ns (at least 0), u_part1/scan_out[8] to scan_out[17]
   pass port_skew/func/SS/clk 0.011635 ns (at most 0.033334), u_broadcast.features_in[113]$_DFF_P_/CLK at 0.4422, mean 0.4539; 0 of 578 port registers over
   pass drop/VDD 1.6407 % (at most 2), 11.5 mV at u_part2 (313.224, 135.357)
   pass drop/VSS 1.1771 % (at most 2), 8.24 mV at u_part1 (197.88, 134.973)
   pass levels tse_part build/signoff/tse_part/report.json says PASS
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Notes
========

The partitions are timed by their Liberty views and counted in power with
their own run's 29.3 mW, and the IR figure rests on the specification's
SRAM power, so it is an estimate. The deck ran on a sample of 250 of the
die's 1,248 windows, as the command draws them. The equivalence check
compares the functional mode only, with scan_en and the partitions' scan
inputs held at 0, and 30 of the RTL comparison's 13,854 points (``u_score.total``) rest on
random cycles rather than a proof.
