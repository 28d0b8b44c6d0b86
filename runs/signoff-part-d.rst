=========================================
Sign-off run signoff-part-d: partition
=========================================

1. Run
======

The fourth whole sign-off of the partition ran on the layout of run
``part-l7-l`` (commit 1c10f6c) with eight jobs and an empty pending list for
the partition, and took 22 minutes. It was run with ``--record``, which wrote
the 13 main figures to ``runs/signoff.csv``. The verdict is PASS: 27 checks
passed, and frozen, antenna, rebuilt, levels, goals, faults and record had
nothing to judge.

The third run, ``signoff-part-c`` on the first layout with the new grid
(``part-l7-k``), failed on VSS drop (0.571%, 4.0 mV at a leaf clock buffer at
18.31, 99.36 um) and on the figures recorded by ``signoff-part-b``. There a
regular M5 pair stood half inside the halo of the west level 4 and 5 macros,
so its VSS strap missed the rail ends, and the halo-edge rule counted the
pair as present. The rule now asks both straps of a pair to cross the row
ends, which added the pair at 18.29 um.

2. Results
==========

The table gives the main figures beside those of the last run before the
grid change.

=============================== =================== ===================
figure                          signoff-part-b      signoff-part-d
=============================== =================== ===================
layout                          part-l7-h           part-l7-l
verdict                         OPEN (ir)           PASS
setup slack, all modes          +21.4 ps            +18.7 ps
hold slack, all modes           +12.0 ps            +14.6 ps
clock pin slew at TT            28.5 ps             36.6 ps
port registers from the mean    7.9 ps (SS)         10.1 ps (SS)
pins over a slew limit          0                   0
IR drop, VDD and VSS            0.97%, 1.52%        0.29%, 0.27%
power                           30.4 mW             29.3 mW
=============================== =================== ===================

Some lines of the report::

   pass setup/func/SS 0.018679 ns (at least 0), g_lane[6].u_lane.u_level2.u_step.upper_q$_DFF_P_/QN to g_lane[6].u_lane.u_level3.g_macro[0].g_32x46.u_sram.u_macro/addr_in[0]
   pass hold/func/FF 0.014645 ns (at least 0), u_input.event_weights[45]$_DFF_P_/QN to u_input.event_weights[13]$_DFF_P_/SI
   pass port_skew/func/SS/clk 0.010144 ns (at most 0.033334), u_sum.sum_q[36]$_DFFE_PP_/CLK at 0.2883, mean 0.2782; 0 of 683 port registers over
   pass drop/VDD 0.29229 % (at most 0.4), 2.05 mV at sram_clock_buffer6639 (70.956, 182.25)
   pass drop/VSS 0.27386 % (at most 0.4), 1.92 mV at sram_clock_buffer6617 (9.126, 144.18)
   SIGNOFF PASS tse_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3. Notes
========

The drop figures rest on the specification's SRAM power and on the SRAMs'
typical-only views, so they are estimates. The deck ran on 46 of the die's
228 windows, as the command samples them, and the mutant analysis left the
same survivors as before (partition 28 of 30 and 16 of 20, above the bars).
