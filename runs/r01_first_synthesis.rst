R01: first synthesis of the full RTL
====================================

The first synthesis of the complete RTL (commit a073705, ``flow/synth.tcl``,
Yosys with ``read_slang``, SS LVT Liberty, ABC at 889 ps) gives:

.. code-block:: text

       74728 1.85E+04 cells
        9719  2834.06   DFFHQNx1_ASAP7_75t_L
         392  102.876   ICGx1_ASAP7_75t_L
           4  5.5E+03   fakeram_256x128
           1 1.52E+03   fakeram7_64x256
           2 1.38E+03   fakeram_256x64
           2  164.826   fakeregfile_32x46
    Chip area for module '\rpdcch': 18500.633280

Unit syntheses of the same RTL put the cells roughly as follows:

=========================================  ========
unit                                       cells
=========================================  ========
combiner (eight complex multipliers)       30,900
viterbi (64 ACS, best state, traceback)    21,600
dematcher (two 1,344-flop arrays)           9,500
tone and estimate stores, cand_gather       8,000
cfg_sync (registers and working set)        5,000
crc_check, result_out                       2,500
pass-through, APB slave, synchronizers        750
=========================================  ========

Decision on ``MULTIPLIERS``
---------------------------

``MULTIPLIERS`` stays at 8. At 4 the combiner would take two cycles a pair,
about 84 cycles a PRB, and the reference slot would need about 8,100 cycles
against the 6,000-cycle bound. At 8 the workload measures 4,601 cycles (bench
run ``workload``, spaced slots).

Planned size
------------

The count is far from the planned 48,000 placed cells. The plan's estimate
left out two things that the specification now asks for: both DCI sizes are
dematched in one pass, which doubles the dematcher's arrays, and every RE uses
its own subcarrier's estimate, which keeps all eight products and sixteen
squares per pair. The combiner's product and square trees alone are about
18,000 cells. Nothing was padded or cut to move the count.

The corrected planned size is about 76,000 placed cells plus the nine SRAMs,
with about 10,000 um2 of standard cells and 8,565 um2 of macros. It is within
the specification's ceiling of 96,000 cells. The die grows with it: at 52%
starting utilization and 1.5:1 the outline is about 231 x 154 um instead of
the plan's 210 x 140 um.
