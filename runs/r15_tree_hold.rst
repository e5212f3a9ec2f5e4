R15: clock tree over the macros, hold and slew margins
======================================================

This run takes R14's open items (hold, data-pin slew and the own port-clock
check) to their common cause, the clock tree around the estimate store, and
routes the result from a clean checkout with the flow of commit ``f79a099``.

Cause
-----

In R14 the registers west and east of the estimate store, and the store's own
clock, came far after the mean of the tree. Read on R14's final database with
its SPEF at FF:

.. code-block:: text

   clkbuf_4_2__f_clk_regs  BUFx24  at (43.7, 78.3)   12 leaves at x 2.4..21.5, y 93..155
   clkbuf_leaf_42_clk_regs BUFx16f at (3.6, 154.7)   21 sinks (u_est_store.in_data[*])
     21 12.4 14.5 80.7 215.5 ^ clkbuf_leaf_42_clk_regs/Y    (60 ps of it the wire from the level above)
   u_est_store.in_data[0]_reg/CLK   +40.0 ps from the mean
   u_est_store.u_ram.u_ram/clk      +54.8 ps

The tree builder was kept off the macros. The centre of that level-4 group
lies over the estimate store, so the builder put the buffer 47 um south of it,
back along its branch, and every leaf of the group paid about 116 um of wire.
The estimate store's clock gate hangs on the net above one of those leaves, so
the SRAM was later still. Its inputs then needed hold delay: the tree step
placed 227 hold buffers, most of them in the 6 um pin channel between the store
and the west edge. The legalizer had to reach 300 rows to place them, which
moved cells out of the channel and stretched the nets that broke the slew limit
after routing.

A second cause lay in the tree step itself: the repairs after the tree read
the clock buffers where the builder left them, before any legalization.

Fix
---

* The tree is built over the macros (``-no_obstruction_aware``). A buffer that
  lands on a macro is legalized to the nearest free site, at most 12.6 um away
  in this placement, and the level-4 buffer of that group now stands at
  (18.7, 108.5), just south of the store.
* The tree is legalized right after it is built, so the repairs see it where
  it will stand.
* Global route repairs slew to 15% under the limit (320.2 ps at global route
  became 358 ps routed in R14) and hold to 20 ps (R14 lost 9 ps from the repair
  to the full reroute and another 7.7 ps to detailed routing).
* The scan inputs keep 30 ps of hold margin in the shift repair. A margin of
  30 ps on every chain hop was tried first and placed 6,674 hold cells, so it
  was kept to the scan input ports (4 cells).
* The routed ECO adds hold cells in a session of its own and gives one cell to
  every near-critical load of a net. On R14's routed database the first form
  (one cell per endpoint) routed clean in 38 minutes but ended 1.7 ps worse,
  because a cell before one tone bank's ``wd_in[116]`` left the three other
  banks on that net faster.

Arrivals at FF on placement estimates, the same placed database, tree alone
(probe, before timing repair):

.. list-table::
   :header-rows: 1

   * - item
     - R14 tree
     - R15 tree
   * - registers more than 30 ps from the mean
     - 1,703 of 9,759
     - 642
   * - ``u_est_store.in_data[0]_reg``
     - +54.9
     - +13.2
   * - ``u_tone_store.in_data[0]_reg``
     - +46.7
     - +3.3
   * - estimate store clock
     - +78.9
     - +28.2
   * - tone bank 0 clock
     - +8.5
     - +15.0

Repairs, R14 against R15:

.. list-table::
   :header-rows: 1

   * - step
     - R14
     - R15
   * - hold buffers after the tree
     - 227
     - 76
   * - legalizer's largest move after the tree
     - 41.5 um
     - 10.7 um
   * - hold buffers at global route, SRAM hold cells
     - 189, 223
     - 32, 0
   * - global route, setup SS / hold FF before repair
     - -29.1 / -19.8
     - -25.4 / -7.2
   * - after repair and reroute
     - -60.4 / +0.9
     - -92.9 / +8.5
   * - after threshold swaps
     - +5.1 / +0.8
     - -6.1 / +8.5

Routing and the ECO
-------------------

Detailed routing converged in 37 minutes on 8 threads (peak 30.9 GB), 609,602
um of wire and 864,884 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16616.
   [INFO DRT-0199]   Number of violations = 1771.
   [INFO DRT-0199]   Number of violations = 770.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage ran both of its sessions. The swap session chose 6 threshold
swaps, and the hold session put two hold cells before estimate-store inputs
and routed them again in 29 minutes (peak 32.0 GB) with no violation and no
DRT-1231:

.. code-block:: text

   eco slack SS setup -13.19 -> 5.81 ps, FF hold -4.30 -> -4.30 ps, threshold swaps
   hold cell eco_hold_0 on net12896 before u_est_store.u_ram.u_ram/addr_in[5]
   hold cell eco_hold_1 on net16685 before u_est_store.u_ram.u_ram/wd_in[166]
   eco slack SS setup -13.19 -> -12.79 ps, FF hold -4.30 -> 4.67 ps before the swaps, 2 hold cells, 0 routing violations
   eco: 6 threshold swaps applied to build/rpdcch/5_3_hold.odb

Sign-off
--------

The sign-off run was made from a clean checkout of commit ``c4c2b3e`` with
``--record`` (``runs/signoff.csv``), in a folder with no lock beside it, so
``lock`` reads N/A in this run (it passes in CI and in the bench run from the
working copy). Worst slack from sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - item
     - R14
     - R15
   * - setup, worst at SS / TT / FF (ps)
     - met
     - +6.0 / +113.3 / +155.4
   * - hold, worst at SS / TT / FF (ps)
     - -6.8 at FF, -16.0 at SS in mode ``shift``
     - +34.1 / +17.7 / +4.7 in both modes
   * - own check ``port-clock`` (port registers from the mean)
     - fails, +40.0 ps at FF
     - passes, within 22.1 ps at SS and 22.8 ps at FF
   * - data-pin slew at SS
     - 358 ps on 39 pins
     - 392 ps on 8 pins
   * - static drop VDD / VSS
     - 2.78% / 2.18%
     - 3.25% (22.8 mV) / 1.45% (10.1 mV)
   * - power at TT (workload)
     - 72.3 mW
     - 72.4 mW

Every other check passes: rebuilt, placement, size, structure, grid, crossings,
design, equiv, lvs, parasitics, slack, corners, coverage, bench, power, macros,
clocks, exceptions, constrained, sdc, routing, gatesim, drc, rtl, mutants,
faults (23 of 23 planted faults failed their checks) and goals. The own checks ``four-state``, ``scan-shift``, ``port-clock``,
``review-paths``, ``vt-mix`` (SLVT 2.6%) and ``outline`` (51.8%) pass.

Mutant 24 (survivor bank write enable stuck at 1) is now caught by the memory
models. The three that survive are equivalent, so no test can catch them:

* 2: ``>= 64`` on a 7-bit sum depends only on bit 6, so bit 4 stuck at 1
  changes nothing for any K (checked for all 128 values and 32 columns).
* 29: offsets 1, 3 and 5 are always live, so the count at offset 6 is 3
  whenever that lane is taken, and its bit 0 is already 1.
* 97: ``acs_valid`` reset to 1 gives one survivor write while every memory is
  idle after reset. Each word a traceback reads is first rewritten by its own
  job.

Open and why
------------

* Data-pin slew. The eight pins sit at the far end of two-pin nets of 100 to
  170 um from BUFx3 placement buffers, which run east-west across the die. The
  slew repair at global route saw them within its margin, but the full reroute
  after the repair moved them to other layers: the stage's own report after
  that reroute lists ``place16345/A`` at 557 ps, and nothing repairs slew
  after it. The fix is a second slew repair after the full reroute, and a
  maximum wire length for the repair buffers.
* Static drop on VDD. The worst instance is the level-4 clock buffer that the
  tree now places against the south edge of the estimate store
  (``clkbuf_4_2__f_clk_regs``, BUFx24, 22.8 mV). In R14 that buffer stood in
  the open and the rail passed at 2.78%. The fix is to keep large clock buffers
  a few rows from the macro edges, where the straps are cut, or to give that
  edge its own strap.
* The lock was not compared in this run's folder (see above).
