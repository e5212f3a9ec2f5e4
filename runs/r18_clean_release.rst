R18: release 1.0.1 from an empty build folder at its commit
===========================================================

Release 1.0.1 (R17) was signed off in a build folder that had started empty at
an earlier commit and whose routed ECO ran again at a later one. This run makes
the sign-off that release 1.0.1 names: a clean clone of the release commit
``77f9d5f`` at a new path (``/work/c101``), a build folder that starts empty,
then

.. code-block:: text

   make signoff SIGNOFF_ARGS="--record -j 14"
   signoff run signoff/rpdcch.toml --release -j 14 --out build/signoff_release

Every stage ran at 8 threads (the Makefile's default), synthesis and the
database scripts at one. Tools as in R17. The machine ran other work beside it,
so the build took three hours (20:44 to 23:45) instead of R17's two and a half.

Comparison with R17
-------------------

R17 was built in ``/work/rel``. Its files were compared with this run's.

.. list-table::
   :header-rows: 1

   * - files
     - result
   * - ``synth.v`` to ``3_place.odb``
     - equal, byte for byte
   * - ``4_1_tree.odb`` to ``6_final.odb``
     - 29 bytes differ in each, at the same size; the DEF written from
       ``4_1_tree``, ``4_cts`` and ``5_route`` is equal
   * - ``6_final.def``, ``6_final.v``
     - equal
   * - ``6_final.spef``
     - equal but for its ``*DATE`` line
   * - ``5_3_eco.swaps``
     - equal (9 threshold swaps)

The layout, netlist and parasitics are therefore R17's. Detailed routing went
16,186, 1,541, 761, 1, 0 violations in both runs. The routed ECO chose the
same swaps, hold cells and capture-skew cells, its first session stopped with
DRT-1231 on the same pin (``u_dematcher.u_array1.field[551]_reg/D``), and the
second went 632, 470, 469, 12, 1, 1, 0 in both, ending at +2.83 ps setup at SS
and +5.41 ps hold at FF. Detailed routing and the routed ECO thus repeat in a
second checkout at another path, which R17 could not show.

The 29 bytes first differ in the clock-tree step, whose logs are equal apart
from times. Two of them trade places (offsets 1,278,001 and 1,278,013 hold 220
and 217 in one file and 217 and 220 in the other), which looks like the order
of two entries of a list that the DEF does not show. What the entries are was
not traced. Nothing later in the flow read a different layout from them.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran 4 h 16 min in all and
passed every own check: ``four-state``, ``scan-shift`` (16 chains, 9,759
registers), ``port-clock`` (port registers within 22.7 ps of the mean at SS and
23.7 ps at FF), ``review-paths``, ``vt-mix`` (SLVT 2.6%) and ``outline``
(51.8%, 1.484:1). Sign-off ended

.. code-block:: text

   PASS  faults       23 of 23 items passed, 2577 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpdcch: 30 passed; not applicable: frozen, antenna, levels, record

The ``runs/signoff.csv`` it wrote equals the committed one, and the views,
pictures and record that the build wrote left the checkout unchanged (``git
status`` clean), so ``rebuilt`` compared the committed views with equal ones.

The release run in the same checkout then ended

.. code-block:: text

   PASS  faults       27 of 27 items passed, 2649 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpdcch: 31 passed; not applicable: frozen, antenna, levels
