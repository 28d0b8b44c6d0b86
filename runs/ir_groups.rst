=================================
Peak IR drop by current group
=================================

1. Question
===========

``ir-budget`` prints two peak figures for layouts ``part-l7-n`` and
``top-aa`` in the release run of commit 32b4d04. The simulated peak sums to
2.61% on VDD at 1.25 times, and the sign-off drops scaled by each level's
peak over workload power sum to 2.86%. The two part in the partition,
0.298% against 0.460% on VDD, while the top's differ little (1.792% against
1.830%)::

   tse_part  VDD   0.288   sram_clock_buffer6639 (70.96, 182.25)   0.298   sram_clock_buffer6639 (70.96, 182.25)   1.035   1.596
   tse_part  VSS   0.261   sram_clock_buffer6617 (9.13, 144.18)    0.289   sram_clock_buffer6617 (9.13, 144.18)    1.107   1.596
   tse_top   VDD   1.155   u_part1 (197.88, 135.36)                1.792   u_part1 (197.88, 135.36)                1.552   1.585
   tse_top   VSS   0.940   clkbuf_leaf_40__05097_ (489.78, 219.24) 1.040   u_part1 (197.88, 134.97)                1.106   1.585

The columns are the sign-off drop in percent at the workload's power and
its place, the simulated peak drop and its place, their ratio, and the
ratio of the two powers. The partition's drop rises by 3.5% where its power
rises by 60%, at the same cell.

2. Method
=========

The study ran in a build folder holding a copy of the release build, with
the worktree at commit 2737a09. Each instance of the partition got two
powers at the typical corner. The workload's came from the sign-off's
power report of ``signoff-part-f`` (``power/instances.tsv``), with each
SRAM's figure of the limits' ``power.macro_mw`` added, which gives exactly
the instance powers of the sign-off's IR check. The peak's came from OpenROAD's ``sta::instance_power`` with
the activity of the peak window of ``func-ir`` and the same figures for the
SRAMs. Summed by group, both sets equal the reports of the two runs within
0.01 mW.

The instances fall into four groups: SRAMs (the 35 fakeram macros), clock
trees (clock buffers, the 34 SRAM clock buffers and the clock gates, 559
instances), registers (flops and latches, 11,906) and logic (the other
37,593 cells). The grid of ``part-l7-n`` was solved for VDD and VSS with
the model of ``scripts/shift_ir.tcl`` (the platform's layer resistances,
M8 and M9 from the extraction rules, feed at the M6 supply pins), once for
each group alone and once for all groups, at each of the two powers.

The grid analysis adds a power set with ``set_pdnsim_inst_power`` to the
instance's own power from its Liberty and the activity, instead of
replacing it. Each set power was therefore given as the wanted power less
the instance's own. ``func-ir`` sets powers only on instances whose Liberty
carries none (the SRAMs' run-time copies and, at the top, the partition's
block view), so it is not affected.

3. Results
==========

With all groups the solution gives 2.017 mV (VDD) and 1.827 mV (VSS) at the
workload's power, the sign-off's 2.02 mV and 1.83 mV, and 2.088 mV and
2.022 mV at the peak, the figures of ``func-ir``. The two grid models
therefore agree, and the figures differ by their currents alone. The group
drops add up to the whole within 0.001 mV. The table gives each group's
drop at the worst point of each rail, in mV, with the scaled column equal
to the workload's times 1.596.

============================== ========== ======== ====== =====
point                          group      workload scaled peak
============================== ========== ======== ====== =====
VDD, sram_clock_buffer6639     clock      1.964    3.134  1.970
(70.96, 182.25) um             registers  0.049    0.078  0.087
                               logic      0.004    0.006  0.032
                               SRAMs      0.000    0.000  0.000
                               total      2.017    3.218  2.088
VSS, sram_clock_buffer6617     clock      1.702    2.716  1.709
(9.13, 144.18) um              registers  0.083    0.132  0.137
                               logic      0.018    0.029  0.152
                               SRAMs      0.024    0.038  0.024
                               total      1.827    2.915  2.022
============================== ========== ======== ====== =====

Each worst point lies in a cluster of large clock buffers. At VDD three
SRAM clock buffers and the leaf buffer ``clkbuf_leaf_133__13244_`` (all
BUFx12f) stand within 1 um of each other, about 2 um from the nearest M6
strap. Together they draw 109.4 uW at the workload's activity and 109.8 uW
at the peak (156 and 157 uA). The sign-off's current map carries 36.5 uA
down the via stack beside the worst point at (71.77, 182.25) um. The SRAMs
add nothing at the VDD point and 0.024 mV at the VSS point.

Scaling only the registers and logic by 1.596, with the clock trees and
SRAMs as signed off, gives a worst drop of 2.049 mV on VDD and 1.937 mV on
VSS anywhere in the partition, against 2.088 mV and 2.022 mV from the peak
analysis.

At the top the place was compared from the voltage files of sign-off and
``func-ir``. At ``u_part1``'s pins the VDD drop rises from 8.08 to 12.55 mV
(1.552 times) and the VSS drop from 4.95 to 7.28 mV (1.471 times). At
``clkbuf_leaf_40__05097_``, the sign-off's worst VSS point, it rises from
6.58 to 7.16 mV (1.087 times), where scaling makes it 10.43 mV.

4. Not checked
==============

The top's grid was not split by group. No window of BIST or model loading
was simulated on its own, so the peak window was compared with the
workload's average only. The study's scripts stayed in the build folder.
