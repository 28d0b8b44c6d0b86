=====================================================================
Extraction of the routed top against sign-off's
=====================================================================

The layout's own timing (the routed repair in ``flow/scripts/route.tcl``
and the ECO stage in ``flow/scripts/eco.tcl``) reads parasitics from the
layout tool's extraction, called through the hooks ``flow_extract`` and
``flow_routed_repair`` (``flow/scripts/read.tcl``, ``tools/hooks.tcl``).
Sign-off extracts afresh with OpenROAD's extraction and the same rules file,
after setting each cut layer's resistance with ``setResistance``, and times
each mode and corner in a session of its own. On the trial layout
``top-z3`` sign-off read the hold path ``u_broadcast.features_in[257]`` to
``u_broadcast.features_held[257]`` 9.4 ps below the layout's figure, and the
top's ECO stage keeps ``ECO_HOLD_MARGIN`` = 9 ps for that reason
(run record "Runs top-z to top-aa: the partitions' test clocks and derated views", section 3). This record finds the causes on the
release layouts ``top-aa`` and ``part-l7-n``, against their sign-off runs
``signoff-top-e`` and ``signoff-part-f``. All figures are at the fast
corner unless named otherwise. Each path was timed in one program with one
SPEF at a time: OpenROAD sessions on sign-off's database of ``top-aa``, with
the mode's sign-off constraints and the libraries that sign-off reads, and
sessions of the layout tool on ``build/tse_top/final.odb`` set up as the ECO
stage sets them up. The OpenROAD session with sign-off's SPEF gives
sign-off's figures to the last digit of its report (35.219 ps on the path
above, 9.036 ps worst hold in functional mode).

1. Causes
=========

The two extractions agree on resistance and differ on capacitance and on
where they place it.

* Via resistance is the same. The platform's ``setRC.tcl``, which the stages
  source, sets the cut layers with ``set_layer_rc -via``, and both programs
  write those figures into the database's cut layers (V1 to V3 17.2 ohm, V4
  and V5 11.8, V6 and V7 8.2, V8 6.3, as ``getResistance`` returns them in
  the ECO session). These are sign-off's figures; sign-off also gives V9
  6.3 ohm, where the flow has none, and no signal net uses V9. A single cut
  of V1 to V3 is 17.11 to 17.16 ohm in the layout's SPEF and 17.2 in
  sign-off's. With the cut resistances set to zero the path above would
  read 46.6 ps in place of 41.4 ps, so the vias are in the layout's
  figures.
* Wire resistance is the same. A least-squares fit of each net's total
  resistance over its routed length by layer gives 29.71, 31.29, 18.03,
  18.99, 11.87 and 12.51 ohm/um on M2 to M7 for both.
* Capacitance differs. Summed over the top's nets the layout's extraction
  reads 135.0 pF against sign-off's 125.8 pF: 68.3 pF to ground against
  48.2 pF, and 66.7 pF of coupling against 77.7 pF. The same fit gives, per
  micron of signal wire, 0.241 against 0.198 fF on M2, 4 to 6% more on M3
  to M5, and M6 and M7 within 3%. Data nets on the lower layers are
  therefore slower in the layout's timing than in sign-off's.
* Where the capacitance sits differs. Sign-off keeps each straight wire as
  one resistor, splits its capacitance to ground between the two ends, and
  puts all the wire's coupling at its far end. The layout's extraction cut
  wires into pieces of 50 ohms at most with the capacitance spread along
  them. On a long wire sign-off's placement adds about half the wire's
  resistance times its coupling: 3.1 and 2.4 ps of Elmore delay on the two
  M6 wires of 107 and 74 um in the clock tree above ``u_broadcast``
  (``clknet_0_clk`` and ``clknet_0__05097_``).
* The clock nets' non-default rule (``CTS_NDR_0``, twice the spacing) is in
  both databases' routed shapes, and both extractions read the shapes, so it
  adds no difference. Both read one model of the rules for every corner,
  and sign-off's SS, TT and FF SPEFs are the same file.

2. One clock net
================

The net ``clknet_0__05097_`` (driver ``clkbuf_0__05097_``, one load
``clkbuf_2_0_0__05097_``) lies on the capture side of the path, below the
point that launch and capture share. The table gives its figures from each
SPEF; the delays are OpenROAD's, late, in functional mode, with the 5%
derate.

================================= ========== ============ ============
figure                            sign-off   layout,      layout,
                                             before       after
================================= ========== ============ ============
total capacitance (fF)            17.41      16.87        16.87
of it, coupling (fF)              6.67       4.83         4.85
total resistance (ohm)            1,565.8    1,557.6      1,557.7
resistors                         13         36           1
Elmore delay to the load (ps)     16.87      13.72        13.72
wire delay to the load (ps)       16.97      14.63        14.17
driver and wire (ps)              32.36      30.08        30.55
================================= ========== ============ ============

Sign-off's SPEF carries the net's 74 um of M6 as one resistor of 881 ohm
with 5.3 fF of coupling on its far node. Spreading that coupling half to
each end of the wire takes the Elmore delay from 16.87 to 14.45 ps. The
clock leaf net at ``features_held[257]`` (52 loads) reads 5.28 fF and
3,440 ohm in sign-off and 6.19 fF and 3,351 ohm in the layout, 0.49 and
0.55 ps to the register's clock pin.

3. The path
===========

On ``top-aa`` the layout read the path at +41.42 ps and sign-off at
+35.22 ps. Sign-off's launch clock arrived 2.0 ps later, its data path was
0.75 ps shorter, its capture clock arrived 4.4 ps later and its
reconvergence credit was 3.0 ps smaller.

The split below changes one thing a step: sign-off's SPEF with each
coupling moved half to the near end of its wire, then with each net's
capacitance scaled to the layout's total, then the layout's own SPEF in
OpenROAD, then the layout's own timing. The same steps were taken on four
other paths, the worst that the layout reads too high.

==================================== ======== ======== ======== ======== ========
step (slack, ps)                     path 1   path 2   path 3   path 4   path 5
==================================== ======== ======== ======== ======== ========
sign-off                             35.22    26.83    13.84    4.58     3.56
couplings spread along the wires     37.26    32.25    15.50    4.12     8.56
and the layout's capacitance         40.70    35.58    27.90    14.03    10.92
layout's SPEF, OpenROAD              41.17    36.63    26.04    12.38    12.11
layout's own timing                  41.42    36.91    26.13    12.53    10.32
after the change, OpenROAD           38.65    35.51    26.45    12.96    11.39
after the change, layout's timing    38.92    35.79    26.52    13.06    9.62
==================================== ======== ======== ======== ======== ========

The paths are: 1 ``features_in[257]`` to ``features_held[257]`` (functional
mode); 2 ``u_event_input.event_instrument[1]`` to
``u_tag_queue.instrument_entry[5][1]`` (functional); 3
``u_weight_lookup.g_memory[3].weight_word[71]`` to ``u_part3/bcast_weights[71]``
(capture, ``test_clk0`` to ``test_clk4``); 4 ``part_rst_n[3]`` to
``u_part3/rst_n`` (capture); 5 ``u_part0/maint_busy`` to
``u_top_ctrl.u_sync_part_busy.first_q[0]``, sign-off's worst hold (capture).

On path 1 the 6.20 ps are 2.04 ps of coupling placement, 3.44 ps of
capacitance, 0.47 ps of the pieces and their resistance, and 0.25 ps between
the two timers. On paths 3 and 4 the capacitance alone gives 12.4 and
9.9 ps: their data nets run far across the south strip on the lower layers
(``weight_word[71]`` drives 9.36 fF in the layout and 7.27 fF in sign-off),
and their capture clock comes through the long ``test_clk4`` tree. The two
timers agree to 0.3 ps on the same SPEF except on path 5, where the layout
reads 1.8 ps lower.

4. Change
=========

The layout tool's extraction now merges resistors in series up to
100 kohm, so each wire between branches becomes one resistor with half its
capacitance, couplings included, at each end. A new hook,
``flow_extract_options`` in ``flow/scripts/read.tcl``, gives the
extraction's options beside its rules; ``tools/hooks.tcl`` sets the limit
there for the layout tool's extraction and its routed repair, and
``flow/scripts/netlist.tcl`` writes the level's SPEF with the same options,
so that the SPEF and the timing views come from one extraction. Limits of 50
and 200 ohms left the figures as they were, and 3,000 ohms or more gave the
figures below. With OpenROAD the hook stays empty: OpenROAD's extraction
with the same limit keeps the couplings at the far end of the longer
resistors, and read path 1 at +30.66 ps, 4.6 ps below sign-off, while its
default is sign-off's own extraction.

On the routed ``top-aa``, without running the layout again, the change
removes the part of the path's difference that the pieces and the placement
of the couplings made (2.51 ps before, 0.0 ps after): the layout now reads
path 1 at +38.92 ps against sign-off's +35.22 ps. The capacitance (3.44 ps)
and the timers (0.27 ps) remain. Over every end that sign-off reads under
40 ps, in the three modes (15,355 ends), the difference sign-off minus
layout is as follows.

================================== =========== ===========
figure (ps)                        before      after
================================== =========== ===========
1st percentile                     -7.17       -5.41
5th percentile                     -6.33       -3.90
median                             -0.47       -0.52
lowest                             -12.29      -12.68
``features_held`` D pins, median   -6.16       -3.64
``features_held`` D pins, lowest   -8.19       -5.62
setup at SS, 5th percentile        -6.44       -3.24
setup at SS, worst (sign-off 36.4) 39.31       36.93
================================== =========== ===========

The setup rows cover the functional ends under 150 ps at the slow corner.
On ``part-l7-n`` the change is neutral: over 37,521 ends the lowest
difference goes from -4.90 to -5.04 ps, the 1st percentile from -2.58 to
-2.71 ps. At the slow corner the 5th percentile of setup goes from +0.75
to +0.79 ps and the layout's worst setup from 13.48 to 12.44 ps (sign-off
18.72 ps). The partition's fast view written with the change moves its
clock-to-output arcs by +1.4 ps (median), its hold arcs by +0.6 ps, its
setup arcs by -0.6 ps and its clock pin latency by +0.5 to +0.8 ps. The
routed repair of the partition ran one round on ``final.odb`` with the new
options and read setup +12.42 ps and hold +9.02 ps, as the ECO session
does.

5. Hold margin
==============

The ECO margin must cover the difference on the ends that it brings to
the margin, which are the ends that the layout reads lowest. Over the top's
ends that the layout reads under 15 ps (482 after the change), the lowest
difference is -8.48 ps, on ``u_part3/rst_n`` in capture mode (layout
13.06 ps, sign-off 4.58 ps), followed by ``u_part3/bcast_weights[98]``
(-7.39 ps) and ``u_top_ctrl.u_sync_part_busy.first_q[0]`` (-6.06 ps); the
1st percentile is -4.78 ps. The capture-mode inputs of ``u_part3`` read up
to 12.7 ps lower in sign-off (``bcast_weights[71]``, at 13.8 ps there), from
the capacitance of their long data nets and the ``test_clk4`` tree. The
feature pipeline, which holds most of the top's hold buffers, now needs
5.6 ps. ``ECO_HOLD_MARGIN`` therefore stays 9 ps at the top: 8.5 ps is
needed for the partition inputs in capture mode, and the margin could go to
6 ps only if these ends were covered otherwise. On ``top-aa`` the change
leaves two ends under 9 ps in the layout's timing
(``u_top_core_access.u_engine.maint_wdata``, 8.08 ps), so it adds few hold
buffers at the same margin.

At the partition the ends that the layout reads under 15 ps differ by
-2.90 ps at most, and every end under 40 ps in sign-off by -5.04 ps at most
(``u_input.scoring_enabled`` in capture mode, 28.2 ps in sign-off), so
``ECO_HOLD_MARGIN`` stays 6 ps. Neither ``config.mk`` was changed.

6. Not checked
==============

The layout was not run again with the change, so its hold-buffer count,
sign-off and flat timing are not known. The partition's views, the level
SPEFs and the hand-off view check were not rebuilt in the build folder;
the figures above come from sessions on the existing databases. Why the
layout tool's extraction reads more capacitance on M2 to M5 was not found.
Its own settings move every layer together: a shallower context brought M2
to sign-off's figure and took M6 and M7 5 to 10% below it, and left the
top's differences wider. Hold at the slow and typical corners was not
compared beyond functional mode at the slow corner before the change
(lowest difference -2.5 ps, none under 24 ps in sign-off).
