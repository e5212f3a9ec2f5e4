R10: first back-end run
=======================

We took the scan-stitched placement (78,278 cells, setup -4.2 ps at SS by
placement estimate) through the clock tree and into detailed routing, which
had not finished when this record was written. The stages are ``flow/cts.tcl``
(steps ``tree`` and ``shift``), ``flow/route.tcl`` and ``flow/final.tcl``, with
their settings in ``flow/backend.mk``. Each stage loads the SS and FF Liberty
of LVT and SLVT as the corners ``slow`` and ``fast``. The SRAMs have a typical
view only, which both corners share, so every SRAM figure below is an
estimate.

Clock tree
----------

The SRAM clock pins were taken off ``clk`` before the tree was built and hung
on the nearest register leaf afterwards (9 to 29 um from its buffer). The tree
itself is not balanced. The tree builder put the 392 clock gates on its macro
tree, the arrivals spread over 280 ps, and registers behind a gate are clocked
up to 100 ps after the free registers that they feed. The latest sink is an
SRAM clock pin on its leaf:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 392 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3980 sinks.
     206.7         network latency u_viterbi.u_best_state.first_metric[122]_reg/CLK
             486.9 network latency u_viterbi.g_bank[0].u_survivor_bank.u_ram/clk
             280.2 skew

The worst path after the tree runs from a register behind the best-state gate
(clock at 396 ps) to a free register (290 ps). Five delay buffers that the
builder put at the root of ``clk_regs`` did not close the gap.

Setup repair after the tree did not finish its first pass in ten minutes at
78,000 cells and two corners, so we stopped it and turned it off
(``SETUP_REPAIR = 0``) to reach routing within the run. Hold repair then found
4,739 endpoints and added only 63 buffers, because the rest would have broken
setup (``RSZ-0064``). By placement parasitics, ``report_check_types`` found no
slew, capacitance or fanout violation after either step, and the clock pins on
the worst path saw 12 to 41 ps of slew at SS.

Shift-mode hold
---------------

The first version of the shift step repaired hold on every register input at
the 10 ns shift period. It added 222 hold cells, some of them on single-cycle
functional paths (two ``HB4xp67`` cells of 100 and 78 ps on
``u_viterbi.best[0]_reg/D``). The step now sets the functional inputs false
for hold in its own session, so only the scan inputs are repaired. On the same
tree database:

==============================  ===========  ===========
shift step                      first        now
==============================  ===========  ===========
hold endpoints repaired         813          95
hold cells added                222          101
shift hold, slow / fast (ps)    14.8 / 9.9   14.8 / 9.9
func setup at SS (ps)           not kept     -103.5
==============================  ===========  ===========

The first version's database was overwritten before its functional timing was
read, so its setup figure is missing from the table.

Routing
-------

Global routing on M2 to M7 with a 0.3 adjustment left no overflow (2 minutes,
758,643 um the first time). Timing by global-route parasitics is far worse than
by placement, because the multiplier trees have long buffered nets on top of the
clock skew.

.. code-block:: text

   Total          4381346       1087580           24.82%             0 /  0 /  0
   global_route slow max worst slack -410.4
   global_route slow min worst slack -6.2
   global_route fast max worst slack -37.0
   global_route fast min worst slack -32.8

The kit has no antenna rules, and ``check_antennas`` found no violation. Fill
and decap cells of both Vt are placed ahead of detailed routing, so that the
router sees their rails. The first try stopped there with ``[ERROR DPL-0050]
No fillers found for SLVTN``, because only the LVT fillers were listed.

Detailed routing on 7 threads is slow and large at this size. Pin access took
4 minutes, and the first pass 24 minutes at a peak of 29.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21066.
   [INFO DRT-0267] cpu time = 02:39:06, elapsed time = 00:23:50, memory = 28668.43 (MB), peak = 29759.29 (MB)

The second pass had brought the count down to 6,174 at 80% of its work when
we stopped the run, 52 minutes after the router started. There is no routed
database, GDS or full sign-off run from it. M2 carries 45% of its derated
capacity at global route against 8% on M5, so the next run will derate M2 and
M3 harder than the layers above.

Sign-off before routing
-----------------------

While the router ran, we ran the checks that need no routed wires on the
database after the tree (``--only`` with size, equiv, structure, crossings,
placement, macros, grid and the timing checks). The timing checks cannot run
there and count as errors (``extraction found no routed net``). The others
report:

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   FAIL  structure    4 of 6 items passed, 82 s
           fail constant_output: 9 constant outputs not listed under [[allow]] what = "constant_output": apb_rdata[21], ...
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1], ...
   PASS  grid         7 of 7 items passed, 168 s
   FAIL  equiv        4 of 6 items passed, 175 s
           fail outputs: 16 of 373 outputs differ from the synthesised netlist: scan_out[0], ...
           fail registers: 9710 of 9710 registers' next states differ from the synthesised netlist: ...
           note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
   PASS  placement    4 of 4 items passed, 225 s
   PASS  macros       19 of 19 items passed, 228 s
   FAIL  crossings    2 of 4 items passed, 231 s
           fail unlisted/func: 60 crossings with no [[crossing]] entry: presetn (asynchronous) to u_prst_sync.meta_reg (pclk), ...

The three failures pointed at the sign-off configuration, not at the clock
tree or routing: that scratch copy had no ``[[inserted]]`` entry for the scan
ports, no ``[[allow]]`` entries for the unused APB bits and no ``[[crossing]]``
entries. With the entries now in ``signoff/rpdcch.toml`` (register names as the
first run's ``crossings.tsv`` gave them, and two reserved record bits added to
``[[allow]]``), the same database gives:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    8 of 8 items passed, 62 s

Figures
-------

======================  ===========  ===========  ===========  ===========
stage                   setup SS     hold SS      setup FF     hold FF
======================  ===========  ===========  ===========  ===========
placement (estimate)    -4.2         11.4         not read     not read
tree, before repair     -100.4       -105.1       195.1        -111.2
tree, after hold        -102.9       -7.2         157.2        -31.9
shift step (func)       -103.5       -7.2         157.2        -31.9
global route, first     -233.2       3.4          140.0        -36.4
global route            -410.4       -6.2         -37.0        -32.8
======================  ===========  ===========  ===========  ===========

Slack is in ps in the functional mode. The first global route ran on the
database from the first version of the shift step and stopped at the filler
error. The two differ by the same 177 ps at both corners, which points at one
wire rather than at the cells, and we have not found it yet. The cell count is
91,618 after the tree and 91,719 after the shift step, taps and clock buffers
included. The utilization went from 56% after placement to 59% after the tree.

======================  ==========================================
stage                   run time
======================  ==========================================
tree (8 threads)        5 minutes, without setup repair
shift step (1 thread)   3 minutes
global route            2 minutes, plus 3 to load and report
detailed route          4 minutes of pin access, 24 for the first pass,
                        stopped at 80% of the second
======================  ==========================================

Open
----

- The tree must be balanced across the clock gates before timing repair can
  work. We will try hanging the gates on the register tree as the SRAMs are,
  and building the gated nets with ``-clk_nets``.
- Setup repair must run after the tree once the skew is down.
- Detailed routing needs a lighter M2 and the end of the skew problem before
  a full run can finish in a working session.
- The final views (``flow/final.tcl``, the GDS merge and the picture) were
  only tried on the database after the tree. The merge ran clean there
  (``[INFO] No orphan cells in the final layout``, with the SRAMs left empty
  by ``GDS_ALLOW_EMPTY`` in all four SRAM masters).
- OpenROAD's ``save_image`` wrote no file with the GUI offscreen
  (``GUI-0078 Failed to write image``) in PNG, JPEG or WebP, so the picture is
  drawn by KLayout from the GDS.
