R17: a build that repeats, for release 1.0.1
============================================

Release 1.0 was cut from R16, but a clean build of its commit in another
checkout, whose build folder is not kept here, did not give R16's layout. By
its log it followed R16 through the clock tree by every figure, parted from
it inside the global-route stage's repairs (-65.4 / +8.0 ps after repair and
reroute against R16's -69.1 / +7.4), and ended with timing models 2,391
entries away from the committed ones, so sign-off's ``rebuilt`` failed. This
run finds the step that does not repeat, removes it, and builds release 1.0.1
from a clean checkout.

Every stage ran at 8 threads (``THREADS``, the Makefile's default), except
synthesis (Yosys and ABC, one thread) and the database scripts of the
floorplan and scan steps (one thread). Sign-off ran with ``-j 14``. Tools:
OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys 0.69+post, KLayout 0.30.8, Verilator
5.046, Python 3.11.7, signoff 1.6d.

Repeat tests
------------

Stage outputs were compared byte for byte (``cmp`` on the ``.odb`` files,
which hold no date). Inside the global-route stage, each step was compared
by its checkpoint (``CHECKPOINTS``, ``flow/checkpoint.tcl``): the DEF after
every step and the guides after every global route, 17 files, compared by
``scripts/compare_checkpoints.py``. Given a copy of a checkpoint with one
inverter moved by one site, the script named that file and that cell and
exited 1.

.. list-table::
   :header-rows: 1

   * - what ran
     - from
     - result
   * - global-route stage, 8 threads, twice
     - R16's ``4_cts.odb``
     - 17 of 17 checkpoints equal; ``5_1_global.odb`` equal to R16's
   * - the same at 1 thread
     - R16's ``4_cts.odb``
     - 17 of 17 checkpoints equal to the 8-thread runs
   * - the same at 8 threads, with glibc's AVX2 and FMA code paths off
       (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``)
     - R16's ``4_cts.odb``
     - 17 of 17 checkpoints equal
   * - ``make cts`` in a clean checkout of ``v1.0`` with an empty build
       folder (``/work/rb1``)
     - RTL
     - every database up to ``4_1_tree.odb`` equal to R16's; ``4_cts.odb``
       differs
   * - the shift stage (``4_2``), three times in the same checkout
     - that checkout's ``4_1_tree.odb``
     - all three equal to that checkout's ``4_cts.odb``
   * - the shift stage, three times in another checkout
     - the same ``4_1_tree.odb`` (equal to R16's)
     - all three equal to R16's ``4_cts.odb``
   * - the shift stage, from a third checkout on the first one's build folder
     - the same
     - equal to R16's

So the global-route stage repeats at any thread count, and the two stage
outputs that differed came from one input in two checkouts. The databases
differ in one cell:

.. code-block:: text

   4_cts.def: differs
     cells: 88980 and 88980; only in the first 0, only in the second 0, other master 0, other place 1
     nets: 84432 and 84432; in one only 0, other connections 0, other wires 0
       other place: u_est_store.in_data\[65\]_reg ('SDFHx1_ASAP7_75t_L', 'PLACED', '2268', '138240', 'FN') ('SDFHx1_ASAP7_75t_L', 'PLACED', '2268', '138240', 'N')

and the two logs in one line each, the rest being equal:

.. code-block:: text

   R16, and /work/main:  [INFO DPL-0020] Mirrored 30435 instances   HPWL after 516606.0 u
   /work/rb1:            [INFO DPL-0020] Mirrored 30434 instances   HPWL after 516605.7 u

Cause
~~~~~

``optimize_mirroring`` at the end of the shift stage decides one register
(``u_est_store.in_data[65]_reg``, the first cell of its row at the core's west
edge) by the checkout's path: a run in ``/work/rb1`` leaves it unmirrored, a
run in ``/work/r16`` or ``/work/main`` on the same files mirrors it. Adding an
environment variable did not change the outcome, and repeated runs in one
checkout always agree, so it is not a race or a memory layout that the
address randomization moves. The tool's source is not at hand, so the
mechanism inside it is not known. That one pin position then feeds the
global-route stage's first route, and its repairs part from there.

The flips never reached a layout. Each detailed placement after them sets
every cell back to its row's orientation: R16's global-route checkpoint after
the hold cells' legalization has only N and FS cells (43,802 and 43,970),
where the checkpoint before it has 15,093 FN and 15,337 S. They only moved the
pin positions that the clock tree and the first global route saw.

Fix
~~~

``optimize_mirroring`` is no longer run, in detailed placement or in the
clock-tree stages (commit ``64208eb``). Two clean checkouts at different paths
(``/work/rel`` and ``/work/rep``), built side by side from empty build folders,
then gave equal databases:

The two folders hold byte-identical ``synth.v``, ``2_floorplan.odb``,
``3_1_global.odb``, ``3_place.odb``, ``4_1_tree.odb``, ``4_cts.odb`` and
``5_1_global.odb``, and the global-route stage's 17 checkpoints are equal. A
third checkout, that of the continuous-integration run (``/work/ci``), gave the
same ``3_place.odb``. Detailed routing and the routed ECO were not repeated in
a second checkout: each takes 30 to 32 GB, and only one fits beside the other
runs on this machine. They remain the stages whose repeat is not shown.

Release build
-------------

Without mirroring, the global-route stage ended at -28.2 ps at SS after its
threshold swaps (R16: +5.0), and detailed routing (16,186, 1,541, 761, 1 and 0
violations; 38 minutes, peak 30.6 GB, 603,821 um and 862,201 vias) left the
extracted design at -36.6 ps at SS and +1.3 ps hold at FF. The ECO's swap
session chose 9 threshold swaps, which did not move the worst slack: all ten
failing endpoints were product-row registers of the combiner on SLVT paths,
captured 63 ps before their launching product registers
(``u_products.negative[4]_reg`` at 322.5 ps, ``product_rows[101]_reg`` at
259.5 ps).

.. code-block:: text

   u_combiner.product_rows[101]_reg/D   setup -36.6  outputs 133.3  hold 82.3
   u_combiner.product_rows[102]_reg/D   setup -26.8  outputs 129.2  hold 107.1
   u_combiner.product_rows[126]_reg/D   setup -25.0  outputs 137.3  hold 115.2
   ...
   u_combiner.product_rows[104]_reg/D   setup  -3.0  outputs 197.2  hold 100.7

Each had at least 129 ps of setup on its outputs and 82 ps of hold on its
input, so the routed ECO now clocks such a register later by a delay cell on
its clock pin (HB3xp67; plan, Clock tree; commits ``f325d80`` and ``1ee72da``).
The first version left the hold repair off when hold had been met before the
ECO, and its estimate read -5.1 ps at FF on ``product_rows[127]_reg/SI``, the
scan hop from ``product_rows[197]_reg``; it was stopped before its route, and
the hold repair now runs after the skew as well. The ECO that was kept
(``5_3_eco_hold_2.log``):

.. code-block:: text

   registers captured later: 10
   skewed slow max worst slack 2.36
   skewed fast min worst slack -5.06
   hold cells inserted: 8
   [ERROR DRT-1231] Pin u_dematcher.u_array1.field\[551\]_reg/D does not have access point
   DRT-1231 at u_dematcher.u_array1.field\[551\]_reg/D: net11773 loses its wires in the next session
   [INFO DRT-0199]   Number of violations = 632. 470. 469. 12. 1. 1. 0.
   eco slack SS setup -36.64 -> 2.83 ps, FF hold 1.31 -> 5.41 ps before the swaps, 20 new cells, slew violations 57 -> 0, 0 routing violations
   eco: 9 threshold swaps applied to build/rpdcch/5_3_hold.odb

Six of the eight hold cells stand before the scan inputs of the skewed
registers, two before estimate-store SRAM inputs. The final stage read +2.8 ps
at SS and +1.0 ps hold at FF (an estimate-store SRAM data input, whose typical
view overstates the FF hold requirement by about 12 ps; plan, SRAM input
hold).

Sign-off
~~~~~~~~

``make handoff`` copied the abstract (equal to R16's) and the two timing
models into ``views/``, and commit ``7deb1f5`` added them with the pictures.
``make signoff SIGNOFF_ARGS="--record -j 14"`` then ran in the same checkout
at that commit, beside the lock, and found every stage up to date: every own
check passed and sign-off gave ``SIGNOFF PASS rpdcch: 30 passed; not
applicable: frozen, antenna, levels, record`` (``runs/signoff.csv``), with
``rebuilt`` at 3 of 3 and all 23 planted faults caught. It did not start from
an empty build folder at that commit; the repeat tests above stand for that.

.. list-table::
   :header-rows: 1

   * - item
     - R16
     - R17
   * - setup, worst at SS / TT / FF (ps)
     - +3.0 / +110.7 / +154.2
     - +2.8 / +108.8 / +152.2
   * - hold, worst at SS / TT / FF (ps)
     - +30.7 / +19.9 / +6.8
     - +36.2 / +20.7 / +5.4
   * - data-pin slew, worst at SS / FF (limit 320 ps)
     - 279.1 / 298.0
     - 289.9 / 318.6 (``_102290_/B``)
   * - static drop VDD / VSS
     - 2.59% / 1.44%
     - 2.59% (18.1 mV, soft buffer 1's SRAM) / 1.46% (10.2 mV)
   * - own check ``port-clock`` at SS / FF
     - within 25.3 / 25.8 ps
     - within 22.7 / 23.7 ps
   * - SRAM clocks after the mean at FF (review row CG-3)
     - 17 to 38 ps
     - 18 to 42 ps
   * - metric recursion, setup SS / hold FF (``review-paths``)
     - +16.4 / +31.7 ps
     - +16.8 / +32.5 ps
   * - clock-pin slew at TT
     - not read
     - 35.3 ps
   * - SLVT share (``vt-mix``)
     - 3.0%
     - 2.6%
   * - power at TT (workload)
     - 72.4 mW
     - 72.4 mW
   * - wire
     - 604,484 um
     - 603,885 um

The release run (``signoff run signoff/rpdcch.toml --release -j 14``, its own
output folder, same checkout and commit) gave ``SIGNOFF PASS rpdcch: 31
passed; not applicable: frozen, antenna, levels``: all 27 faults, the four
planted only at a release included, and the 17 recorded figures equal to the
record.

Timing models
-------------

``write_timing_model`` sets the session's derates aside, so the models of
release 1.0 stated the ports 10.6 to 22.3 ps better than sign-off. The views
session now times every port with sign-off's derates and without them, and
``scripts/ocv_model.py`` moves each setup, hold and clock-to-output arc by the
difference (integration notes, Timing models). ``make compare-views`` fails
where a model lies more than 0.5 ps under the derated block; on the models as
``write_timing_model`` writes them it failed at all 32 figures. The early
derate cannot be carried at the outputs, and the integration notes give the
hold margin for each output class instead.

On R17's database every one of the 32 figures of ``make compare-views`` is
within 0.1 ps of the derated block (``VIEWS OCV PASS``), and ``clk``'s
clock-tree path in the models is 172 to 361 ps at SS and 112 to 230 ps at FF.

DRT-1231 in the routed ECO
--------------------------

Every routed ECO before R17 stopped in a search-and-repair iteration with
DRT-1231 on the scan-enable pin of a register that no edit touched (R16:
``u_tone_store.prb[2]_reg/SE``, the rebuild of release 1.0:
``g_soft[0].u_soft_buffer.wdata[23]_reg/SE``, both SDFHx1). R17's stopped on a
data pin, ``u_dematcher.u_array1.field[551]_reg/D``. What was read:

* The router raises DRT-1231 when a routing worker takes in a pin of a net
  whose wires cross its box, but none of that pin's access points lies inside
  the worker's route box. The error is not about a pin that lost its access:
  R16's routed database gives ``prb[2]_reg/SE`` a preferred access point (on
  M1, at the east end of its 1.02 um M2 bar), and no signal pin of that
  database is without one (296,006 checked).
* No cell moved near ``prb[2]_reg``: the databases before and after R16's ECO
  have the same cells within 3 um of it.
* The search-and-repair iterations only open workers with violations nearby.
  A first detailed route ends with few, but every routed ECO meets 470 to 480
  violations in its first iterations (M1 and M2 spacing between clock nets and
  the rails in R16), and those workers then cross registers that the main
  route left alone. R17's first session had 620 and 470 before it stopped.

So the error follows from the violations that the ECO route meets, whose
cause is still not traced, and from where a pin falls against a worker's box;
R17's case, a short D pin, shows that the long SE bar is not needed. It was not
fixed. A probe that was to write the ECO route's violations after each
iteration (``-drc_report_iter_step``) was stopped before its first report to
leave memory for the release build. The stage keeps its second session, which
takes the net's wires off and routes from a fresh session.

Noticed and left
----------------

* Setup at SS is met by 2.8 ps and hold at FF by 5.4 ps; the worst data-pin
  slew at FF is 318.6 ps against a limit of 320.
* The build's result hangs on small perturbations: without the mirroring, the
  same flow ended 37 ps worse at SS before the ECO than R16 did, and the ECO's
  capture skew recovered it. Margins this thin will not survive another
  change to the layout without a new closure run.
* Detailed routing and the routed ECO were not repeated in a second checkout.
* The routed ECO's first session still stops with DRT-1231, and every ECO
  route meets some 470 violations in its first iterations, whose cause is not
  traced.
* The mechanism inside ``optimize_mirroring`` that reads the checkout's path
  is not known; the tool's source was not at hand.
* The SRAM clocks arrive 18 to 42 ps after the mean register clock at FF
  (review row CG-3 stays open).
