R14: closure run with gated SRAM clocks
=======================================

This run takes R12's open items by class (drop, clock slew, setup and hold) to
their causes, and routes the result with the flow of commit ``7a2a44d``.

Static drop
-----------

The soft buffers were the worst instances in R12 (107 mV on VDD, 60 mV on
VSS). They are not 1 mW loads: the kit's view of the 32 x 46 register file
charges 1.345 pJ on every edge of each of its two clocks, and sign-off adds the
stated 1 mW on top, so each drew 7.2 mW.

.. code-block:: text

   g_soft[1].u_soft_buffer.u_ram  fakeregfile_32x46  internal 0.006052 W ... total 0.006183 W

Their macro grid was complete (33 M4-M5 cuts onto 11 M4 pins a net, two core
M6 straps across each). The drop came from the path: the nearest VDD row of
the chip's M8 is 14 to 28 um south, and an M7 strap of 0.544 um has about
0.74 ohm/um. VSS, whose M8 row lies over the buffers, dropped half as much on
the same macro grid. We made two changes:

* every SRAM clock is gated by its port's access enable (the workload enables
  the soft buffers' reads 38% and writes 10% of the cycles),
* M7 straps at a pitch of 5.4 um instead of 21.6 um.

The M7 pitch was judged alone on R12's routed database with sign-off's own drop
analysis (``--only ir``, one folder a run):

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - VDD worst
     - VSS worst
     - ACS array (VDD / VSS)
     - estimate store (VDD / VSS)
   * - 21.6 um (R12)
     - 107.4 mV
     - 59.6 mV
     - 21.5 / 24.9 mV
     - 20.1 / 14.6 mV
   * - 10.8 um
     - 72.0 mV
     - 35.9 mV
     - 14.5 / 14.6 mV
     - 15.2 / 9.5 mV
   * - 5.4 um
     - 48.2 mV
     - 22.0 mV
     - 11.9 / 10.9 mV
     - 12.9 / 6.6 mV

A macro grid with its own M6 over the soft buffers cut the core M6 there and
left one buffer without a path to M7 (PSM-0038), so it was not kept.

Clock slew
----------

The 22 pins over 60 ps at TT in R12 had two causes, found with the TT SPEF of
R12's sign-off:

* 21 registers behind the dematcher's field gates (61 ps). Those gates drive
  seven registers with no tree and were the kit's smallest ICG. As ICGx2, every
  field register is under 49 ps at SS and 41 ps at TT on the same wires.
* ``read_row[0]`` of the first dematcher array (74 ps), which the useful-skew
  step had hung on a level-4 trunk. The step now moves a register only where
  the trunk's slew at the leaf buffer is at most 55 ps at SS, and never one
  whose D input is a constant. The register with infinite input slack in R12
  (``power_rows[72]``) has its D tied low by synthesis, because that bit of the
  power sum is always 0.

SRAM input hold
---------------

R12 gave 841 SRAM inputs a hold cell under a 40 ps margin, a figure taken from
a routed report that had not read the SPEF back. The guard band is now derived
in the plan (SRAM input hold): 20 ps, the amount by which the typical-only
views understate the 50 ps requirement at SS.

Setup
-----

Two attempts routed globally with the gated clocks and the tree changes missed
setup on one path class, from a working-set shift field to the combiner's
operand rounders:

.. code-block:: text

   Startpoint: u_cand_gather.work[362]_reg     (tone_shift[0])
   Endpoint: u_combiner.g_output[0].g_antenna[0].u_products.two[17]_reg
      340.8 ^ u_cand_gather.work[362]_reg/QN (SDFHx4_ASAP7_75t_SL)
      514.4 v _091671_/Y (NOR2x2_ASAP7_75t_SL)
      ...
      -26.3   slack (VIOLATED)

About 170 ps of the path is the buffer tree from one register to all 24
rounders. Letting the useful-skew step reach the shift fields again (trunk
slew limit 55 ps instead of 45 ps) gave -12.7 ps. Each group of rounders now
has its own copy of the shift fields in the combiner, loaded every cycle. The
working set only changes between searches, and every bench run passes.

.. list-table::
   :header-rows: 1

   * - attempt
     - global route
     - after repair and reroute
     - after threshold swaps
     - FF hold
   * - gated clocks, skew limit 45 ps
     - -27.6
     - -41.5
     - -26.3
     - +3.4
   * - skew limit 55 ps
     - -27.6
     - -86.9
     - -12.7
     - +3.4
   * - shift-field copies
     - -29.1
     - -60.4
     - +5.1
     - +0.8

With the copies the tree step's repair left 17 cells in the 6 um pin channel
beside the estimate store without a site (DPL-0036), so the legalizer's reach
in that step was raised to 1,500 sites and 300 rows.

Detailed route and the routed ECO
---------------------------------

Detailed routing converged in 37 minutes on 8 threads at a peak of 30.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16304.
   [INFO DRT-0199]   Number of violations = 1685.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 604508 um.
   Total number of vias = 848674.

The ECO stage (``make eco``) extracts the routed database and reads the SPEF
once for each corner, which gives sign-off's figures exactly. It then repairs
setup by threshold swaps alone, with the stored guides loaded into the global
router first, because a swap with no global route loaded crashed in R12
(``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``):

.. code-block:: text

   routed slow max worst slack -0.75
   routed fast min worst slack -6.79
   eco slack SS setup -0.75 -> 7.04 ps, FF hold -6.79 -> -6.79 ps, threshold swaps only, no routing changed

Written from that session, the four swapped cells left 13 nets open (sign-off
``lvs`` and ``parasitics``), although the two flavours have the same pins: the
router's callback had taken part of their wires. The session now only decides
the swaps, and ``flow/eco_swaps.py`` applies them to the routed database in a
plain database session, where every wire stays. With that, ``lvs`` and
``parasitics`` pass.

Hold cells are scripted in the same stage (one HB1xp67 for each FF endpoint
under 2 ps, then an incremental detailed route) but are off by default
(``ECO_HOLD_CELLS = 0``). On R12 the incremental route swept the whole die in
every pass (5 minutes of pin access and about 22 minutes an iteration on 4
threads, 31.4 GB) and stopped after 52 minutes with DRT-1231 on a pin of a net
that no edit had touched. A retry that removes that net's wires and routes
again is in the script but has not been run. On this run the stage chose 9
hold cells (tone bank ``wd_in`` pins and scan inputs of ``tone_rd_data``); the
run was stopped in its detailed route to leave time for sign-off.

Sign-off
--------

The final stage reads setup +7.0 ps at SS and hold -8.7 ps at FF (the SPEF read
once for both corners). Sign-off of the final database in modes ``func`` and
``shift``, against R12:

.. list-table::
   :header-rows: 1

   * - item
     - R12
     - R14
   * - setup, worst at SS (``slack``)
     - -4.6 ps, 1 endpoint
     - met at SS, TT and FF
   * - hold at FF, mode ``func``
     - -0.6 ps, 1 endpoint
     - -6.8 ps, 4 endpoints
   * - hold, mode ``shift``
     - -0.6 ps at FF
     - -16.0 ps at SS, one scan input port
   * - clock-pin slew at TT (``clocks``)
     - 74.1 ps on 22 pins
     - within 60 ps
   * - data-pin slew (``electrical``)
     - passed
     - 358 ps at SS on 39 pins (limit 320)
   * - static drop VDD / VSS (``ir``)
     - 15.3% / 8.5%
     - 2.78% / 2.18% (19.5 / 15.3 mV)
   * - power, workload at TT (``power``)
     - 98.8 mW
     - 72.3 mW (38.2 mW in the SRAMs)
   * - RTL coverage, lines / branches
     - 98.8% / 99.1%
     - 99.8% / 99.8%
   * - mutants caught
     - 93% / 95%
     - 90% (27 of 30) / 95% (19 of 20)
   * - SRAM input hold cells at global route
     - 841 (40 ps)
     - 223 (20 ps)
   * - routed wire, vias
     - 603,319 um, 850,101
     - 604,508 um, 848,674
   * - SLVT share
     - 3.1%
     - 2.6%

The run's verdict was SIGNOFF FAIL: ``slack`` and ``electrical`` fail, and
``clocks`` failed only on the pending rows written for R12, whose misses are
gone. Checks that pass: lock, rebuilt, placement, size, grid, structure, design,
equiv, lvs, crossings, parasitics, corners, coverage, bench (12 runs), power,
exceptions, constrained, sdc, routing, macros, gatesim, rtl, drc, mutants,
faults and goals (the die-area goal included). ``ir`` passed when it was run
again with this grid's feed points (below). The ``faults`` check planted all 20 faults that need no routed database, and each failed its check (20 of 20).

The drop was judged with the chip's M8 crossing every M7 strap (172 feed points
a rail, from ``scripts/power_sources.py`` on this database). The full run read
the feed points written for R12's grid (44 a rail, every fourth strap) and gave
3.83% and 3.34%. The ``ir`` check was run again on its own with the points
of this grid and passed. ``runs/signoff.csv`` is from the full run and holds
no drop figure.

Own checks on the final database: ``four-state``, ``scan-shift`` (16 chains),
``review-paths``, ``vt-mix`` (SLVT 2.6%) and ``outline`` (51.8%, 1.484:1)
pass. ``port-clock`` fails:

.. code-block:: text

   PORT CLOCK FAIL: fast corner, 230 of 853 clk port registers more than 30 ps
   from the mean, worst u_est_store.in_data[0]_reg/CLK at +40.0 ps

Review paths from routed timing (setup from the SS session, hold from the FF
session, ps):

.. list-table::
   :header-rows: 1

   * - item
     - setup SS
     - hold FF
   * - ACS recursion (768 metric registers, 18,432 pairs, no exception)
     - 26.9
     - 44.3
   * - best state, stages 1, 2, 3
     - 10.5, 15.5, 21.3
     - 41.2, 24.6, 33.5
   * - pass-through in, stage, out
     - 55.6, 471.8, 266.0
     - 41.5, 73.5, 28.5
   * - ``scan_en`` to scan flops, clock gates (mode shift)
     - 3353.5, 3460.2
     - 64.9, 776.5

Open and why
------------

* Hold at FF and in mode ``shift``: the routed ECO's hold cells were not run
  (see above). Every miss is a scan input or an SRAM data input, where the
  SRAMs' typical-only views decide the figure.
* Data-pin slew and the estimate port registers' clock: the tree step's
  legalizer now reaches 300 rows, and it moved cells out of the 6 um pin
  channel beside the estimate store. The estimate ports' registers left their
  leaf (+40 ps at FF against the 30 ps budget), and some nets there stretched
  past the slew limit after routing. The cause of the crowding, 227 hold
  buffers after the tree against 18 in the first attempt, was not found.
* The ``est_data`` port's setup requirement in the timing model grew from
  -50.7 ps (R12) to 212.9 ps at SS, for the same reason.
* Mutant 24 (the survivor bank's write enable stuck at 1) survives every bench
  run and needs a better test.
