R13: combiner size by measurement
=================================

R01 kept ``MULTIPLIERS`` at 8 on an estimate of about 8,100 cycles for the
reference slot at 4, made when each candidate was to be combined once per DCI
size. As built, one combining pass feeds both sizes, so a candidate decodes
twice (about 272 cycles at K = 64) and combining binds only at levels 4 and 8.
The requirements accept 4 to 8 multipliers, so we measured the half-rate
combiner before the next full run.

Half-rate build
---------------

The half-rate combiner has four complex multipliers and takes a CRS pair in
two cycles. The first cycle forms z0 and the second z1, from the same operand
registers with the a and b operands swapped and the Booth signs of y(r,a)
inverted. DMRS needs only four products a pair and stays at one pair a cycle.
The read side is paced by a hold that the combiner adds to the stores' read
stall, so the stores treat it like a bank busy with a write and every stream
hold stays bounded (the ``overrun`` run's longest hold is 106 cycles at 4).

The change is kept as ``r13_half_rate_combiner.patch`` beside this record. It
applies to commit ``5fc412f``, on which it was measured. With it applied,
``make sim MULTIPLIERS=4 TEST=name`` builds the bench at 4.
Checks made on it:

* every bench run except ``reg_worst`` passes at 4 and at 8,
* the LLRs of nine runs (up to 20,688 words each) are identical at 4 and 8,
* a Yosys equivalence check of the patched combiner at 8 against the
  committed one proved all 19,448 matched points,
* before layout, every combiner path at 4 is a one-cycle path.

Figures
-------

Slot bound (``FIGURE slot_cycles``, limit 6,000 cycles):

.. list-table::
   :header-rows: 1

   * - bench run
     - MULTIPLIERS = 8
     - MULTIPLIERS = 4
   * - ``workload`` (reference case, VRB)
     - 4,601
     - 5,370
   * - ``sizes`` (K = 44 and 64)
     - 4,040
     - 4,884
   * - ``dmrs`` (late estimates)
     - 2,519
     - 2,519
   * - ``reg_worst`` (16 level-8 REG candidates, table build)
     - 4,764
     - 6,047 (fails)

Cells after synthesis with the flow's script, the combiner also synthesized
alone:

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - combiner
     - block
     - flops
   * - 8
     - 30,740
     - 74,915
     - 9,735
   * - 4
     - 25,188
     - 69,692
     - 9,571

.. code-block:: text

   run reg_worst, MULTIPLIERS = 4
   BENCH FAIL reg_worst: slot took 6047 cycles, the bound is 6000

Decision
--------

``MULTIPLIERS`` stays at 8. At 4 the REG worst case misses the slot bound by
47 cycles: a level-8 REG candidate then combines for about 290 cycles, longer
than its 272 cycles of decoding, and sixteen of them add up past the bound.
Four multipliers would have saved 5,223 cells (7%). The planned size stays at
about 76,000 placed cells, and the outline declared at RTL freeze stands.

The 16 squares for the channel power were kept at 4, because the power must be
ready in a pair's first cycle. Sharing them would save more area but adds an
accumulation step, and it does not change the cycle count that decided.
