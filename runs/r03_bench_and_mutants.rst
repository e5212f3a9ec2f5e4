R03: testbench, coverage and mutants
====================================

``signoff run signoff/rpdcch.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 3b3ac7e with the bench and cases of this commit.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   figures: bench_passthrough_cycles=2 bench_slot_cycles=4601

The first mutant run caught 20 of 30 mutants over all modules and 12 of 20 in
control logic. The bench judged only records, and the Viterbi decoder hides a
small change of LLRs or soft values whenever the DCI decodes with margin. The
survivors sat in operand rounding, the product and square trees, the Booth
encoders, the reciprocal's leading-one search, tie handling in the
add-compare-select and best-state search, dematcher field updates, the commit
refusal rules and the tone-half check of an odd slot.

The fix was better tests, not design changes:

* edge cases (``edge_crs``, ``edge_dmrs``, ``edge_weak``) send each DCI at the
  lowest power at which the model still decodes it, and every other DCI just
  below, so any systematic change of the soft values turns an outcome,
* ``ties`` runs at ``LLR_GAIN`` 0, so path metrics tie often,
* ``fullscale`` saturates every operand, with pairs whose sums reach 2^21,
* ``erasure`` has E below 3K at K = 64 and K = 33,
* the ``config`` run breaks each commit refusal rule once and checks that
  out-of-range candidates at or above COUNT are accepted,
* the ``overrun`` run drops a waiting odd slot by an odd slot's tones.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants over all modules
     - 20 of 30
     - 28 of 30
   * - mutants in control logic
     - 12 of 20
     - 19 of 20
   * - bench time, eleven runs
     - 9.5 s
     - 13.0 s

Three survivors remain. Bit 4 of a 7-bit sum forced before a ``>= 64`` test
is equivalent, but its proof did not finish. A survivor-bank write enable
stuck at 1 only rewrites words with their old value before they are read.
The reset value of ``acs_valid`` is masked by the reset of the signals it
feeds. No test written from the specification can see these three at the
ports.

The edge cases catch some mutants by few events (three DCI outcomes for the
ACS compare's low bit), so a change to the model's random draws can move the
count. The cases regenerate byte for byte (``make check-cases``), which now
takes about 31 s because of the power search.
