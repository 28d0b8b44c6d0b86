==========================================================
Run eco-halt-a: the halt ECO on release 1.2's routed top
==========================================================

1. Change
=========

An instrument whose clip bounds are crossed (low bound above high bound)
now scores 0, with its tag, 24 cycles after its event (Javari-TSE
Specification, sections 2.4 and 7.9, as patched). Release 1.2 returned the
high bound. The RTL change is one line of ``tse_score``: the output register
takes 0 while ``bounds_crossed`` is set, and the clip no longer reads it.
``eco/halt.patch`` holds that line with the reference model, the vectors,
the testbench and the documents. The layout change is the stage
``eco/halt.tcl`` on release 1.2's routed top ``top-ae``. The partition
``part-l7-o`` is not touched, and its GDS, LEF and timing views are those of
release 1.2.

The stage ran at commit 7b94ef2 with eight threads in 38 s. A second run
wrote the same DEF byte for byte (MD5 fc44fe0f...), and so did the
clean-checkout run of ``make check`` at commit a4c477e, which also rebuilt
release 1.2's ``part-l7-o`` and ``top-ae`` byte for byte (MD5 543c5bbc...
and 3ffaaa92...).

2. Plan
=======

``sc_score`` is 0 while the core reset is asserted, so its next state
already holds a path to 0. In the routed top the reset reaches the 24
registers' D pins through the select gates of the clip, which all bits
share: the NOR ``_16694_`` ahead of the upper selects, and the AND
``_16738_`` of the middle one. Where the reset enters gates whose outputs
feed only the score registers, the stage gives those gates the reset or the
halt instead, so that a halted event takes the reset's value. The OR that
also selects the hold of ``sc_tag`` keeps the reset itself. The script finds
the entry points by query: the reset's buffer and inverter tree from
``u_core_reset.u_sync.second_q``, the fan-in cone of the score registers
(255 cells), and within it the 173 gates whose every load lies in the cone.
It stops unless it finds exactly one entry of each polarity.

The halt is ``total_valid`` and ``bounds_crossed``, two registers of the
score stage, set at edges 23 and 22. The two new gates read their QN pins and
the reset's inverted net, so they run beside the compares and add nothing to
the path that limits the score registers. The table gives them.

====================== ========================= ==============================================
gate                   cell                      output, load
====================== ========================= ==============================================
``eco_halt_reset``     ``OAI21x1_ASAP7_75t_R``   reset or halt, into ``_16694_/B`` (was the
                                                 reset)
``eco_halt_reset_n``   ``OA21x2_ASAP7_75t_R``    neither, into ``_16738_/A`` (was the reset's
                                                 complement)
====================== ========================= ==============================================

Copying the cones of the changed registers from the patched RTL's
synthesis, the other way to take a functional patch into a routed layout,
would have brought 193 cells and taken out up to 255.

3. Layout
=========

Each gate was placed at the gate that it drives, in the score stage near the
south edge (327.3 and 327.7 um, 8.91 um), with every other cell locked. The
fill within 2 um in its row and the rows above and below, 37 cells, was
taken out and 30 fill cells put back round the new gates. No start cell
moved. Six nets changed their pins and were routed again: the two new nets,
the QN nets of ``total_valid`` and ``bounds_crossed``, the reset net that
lost the NOR's pin, and the reset's complement, which gained the two gates.
The router's first pass left 11 violations round the new pins, and its
second pass none. It also rerouted one neighbour, ``net2428``, so seven nets
differ from the start DEF.

.. image:: ../doc/pictures/tse_top_eco_halt.png
   :alt: The two new gates and the six nets that the ECO routed again
   :width: 400px

4. Timing before and after
==========================

The sign-off slack of release 1.2 (``signoff-top-f``) and of the ECO top
(``signoff-eco-a``) are compared below. No worst path moved, and the two
agree within 0.01 ps at every mode and corner.

=============================== ============ ============ ================================================
figure                          release 1.2  ECO          path
=============================== ============ ============ ================================================
setup, func, SS                 +10.25 ps    +10.26 ps    ``u_score.partials[86]`` to ``u_score.total[19]``
setup, func, TT / FF            +145.5 ps /  +145.5 ps /  event inputs
                                +179.9 ps    +179.9 ps
hold, func, SS / TT / FF        +23.4 /      +23.4 /      ``ev_tag[0]``, the broadcast registers
                                +14.6 /      +14.6 /
                                +8.1 ps      +8.1 ps
hold, shift and capture, FF     +5.86 ps     +5.86 ps     ``u_broadcast`` to a busy-flag synchronizer
score output hold, func, FF     +63.4 ps     +63.4 ps     ``sc_score[6]``
=============================== ============ ============ ================================================

The layout's own timing of the score registers, from its extraction at the
slow corner, moved from +13.07 to +13.18 ps on their worst path
(``u_score.bias_word[49]`` through the compare to ``sc_score[13]``). Through
the new gates, setup has +138.1 ps (from the reset synchronizer to
``sc_score[13]`` at SS) and hold +84.7 ps (from ``bounds_crossed`` to
``sc_score[23]`` at FF).

5. Checks
=========

The table gives the checks of the ECO top on this layout, run between
commits 7b94ef2 and c784585. The sign-off command ran in four parts, which
together are ``signoff-eco-a``: ``logic,timing,layout,decks`` (101 min),
``function,lock`` (35 min, repeated in 25 min with the ``corners`` run of
section 6), the figures with ``--record`` (30 min, which
wrote the ECO top's rows of ``runs/signoff.csv``), and ``power,ir`` again
(19 min), because the first part ran before the partition's sign-off report
was in the build and counted the partitions' power as 0 (15.4 mW, where the
top draws 131.5 mW with them). Every part passed.

============================== ======================================================== ========
check                          result                                                   state
============================== ======================================================== ========
frozen                         ports, pins, pin order, outline, placement, clock trees  pass
                               unchanged; 2 cells added, 0 removed, 0 resized, 0
                               moved, 7 nets rerouted
goals                          cells_added 2 (at most 2), cells_moved 0 (at most 0),    pass
                               nets_rerouted 7 (at most 8)
equiv                          3,499 registers and 50 outputs against the patched       pass
                               RTL's synthesis
rtl                            3,469 of 3,499 registers proved against the patched      pass
                               RTL, the 30 of ``u_score.total`` on 64 random runs
bench, gatesim                 12 runs, the new ``halt`` and ``corners`` runs among     pass
                               them, on RTL and both netlists
coverage                       100% of lines, 99.5% of branches                         pass
mutants                        27 of 30, 19 of 20 in control logic                      pass
drc, lvs                       0 violations in 250 windows, 0 opens and shorts          pass
IR drop                        sign-off VDD 1.15%, VSS 0.71% at 131.5 mW (limit 2.0%);  pass
                               levels summed at 1.25 times, peak VDD 2.61%, VSS 1.66%,
                               shift 0.76%, 0.46% (limit 3%)
equivalence                    ECO top equal to the patched RTL in 8 s (``make          pass
                               eco-equiv``); release 1.2's top unequal to it at
                               ``sc_score[0]`` (``make eco-equiv-fault``)
flat timing                    func setup +5.68 ps, hold +21.76 ps at SS and +9.12 ps   pass
                               at FF; shift hold +9.48 ps; capture hold +9.12 ps
SLVT share, hold buffers       top 26.6% (5,365 of 20,198 cells), 6.65% of cell area    pass
scan shift, four-state, BIST   36 chains shift their length, no control output          pass
                               unknown after reset, every BIST controller passes
hand-off                       ``make eco-handoff``: 34 files, the ECO top's views      pass
                               within 1% or 0.5 ps of the routed top at every
                               corner (largest difference 1.56 ps), in 14 min
============================== ======================================================== ========

6. Open
=======

The shift IR run was repeated, because the first one failed on a DEF that
the build wrote again, with the same content, while it ran.

Release 1.2's top left five mutants that no run caught, and they survived
the halt's runs too. A run ``corners`` was added for them. It slows the
core clock to 200 ns while a BIST start is refused, so that a write
enabling scoring reaches node 0 while the core side still holds the
exchange, and must be refused (Javari-TSE Specification, section 5.1). It
catches the busy flag that ignores BIST starts, which raised the count from
26 to 27 of 30. The other four show at no port, by the following reasoning,
and have no test.

* ``partial_valid`` of ``u_part1`` stuck at 1 in the score stage: the four
  partitions share their reset, broadcast, enable and fixed pipeline, so
  their valid bits are always equal.
* The BIST start's ``~running`` stuck at 1: the engine starts BIST only from
  a state that it enters while BIST is idle, so the term is always 1.
* The lost reset of ``compare_pending`` in the weight lookup: the register
  is loaded every cycle from reset registers, and the shortest reset lasts
  many core cycles.
* Lane 6's level 4 and 5 BIST compare stuck off: it only hides fail bits of
  a faulty macro, and the fault-free models never give one.

A halted score of 0 cannot be told apart from a total that clips to 0, so a
host that must know an instrument is halted keeps that state itself. The
clean-checkout release run of ``make signoff`` at commit bc1d5a4 rebuilt
this layout byte for byte and repeated every figure of this record (run
record "Run release-1.3: one clean-checkout sign-off of release 1.2 and the
halt ECO").
