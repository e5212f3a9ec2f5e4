R19: the antenna-selection ECO on release 1.0.1 (release 1.1)
=============================================================

The ECO of ``doc/plan.rst`` (Release 1.1 ECO) ran with ``make eco-design
THREADS=8`` in the working checkout at commit ``e8f4d9f``, on release 1.0.1's
routed database (R17's ``6_final.odb``, which R18 rebuilt with equal layout).
Tools as in R17. The ECO stage took 39 minutes, most of it the incremental
detailed route at about 31 GB, and the final stage, GDS and views 7 more.

A first trial of the same stage on the same database, before its commit,
routed clean too and then stopped on a missing ``check_supplies`` command
before writing its database. Its placement, written separately, passed
sign-off ``equiv`` and ``structure`` against the resynthesised RTL. A second
start was ended by the kernel's out-of-memory killer when it ran beside R18's
sign-off (45 GB in use), so the run below ran alone.

Logic and placement
-------------------

.. code-block:: text

   new registers 14: dci_data[60]_reg res_data[60]_reg u_cand_gather.work[397]_reg ... u_result_out.entry[252]_reg
   changed registers 6: dci_valid_reg dec_ready_reg job_retired_reg dci_data[58]_reg dci_data[59]_reg u_apb_regs.xfer_rdata[17]_reg
   ports driven again: res_data[60]
   legalised 427 cells, largest move 2.20 um, mean 0.57 um
   functional eco: 435 cells added, 173 removed, 603 nets routed again, 0 routing violations

The 435 cells are 427 copied from the resynthesised netlist (14 registers,
114 BUFx2 of its port and fanout buffering, and XOR, XNOR, NOR and AO cells of
the masked and unmasked compares) and eight HB2 hold cells on new paths, which
hold had reached by less than 5 ps on placement estimates. The hold loop's
lines did not reach the log, so which endpoints took them is known only from
their places, near the configuration and working-set registers. The 173
removed cells are the old check logic and the tie cell of ``res_data[60]``.

Each new register took the clock leaf and chain place of a release register
under 4 um away: the four configuration bits on ``clknet_leaf_139``, the
queue entries on ``clknet_leaf_128`` after ``u_result_out.entry[241]``,
``res_data[60]`` after the port register ``res_valid``. Chains 9, 10, 11, 13
and 14 grew by 4, 1, 3, 5 and 1 registers (651, 647, 649, 651 and 648).

Routing and timing
------------------

The wires of 603 nets were removed: the new nets, the nets of moved pins, 11
clock leaves and the scan-enable nets that took new loads. Detailed routing
went 1,170, 458, 436, 6, 0 violations in five iterations (14.5, 13.5, 3.3,
2.4 minutes), with no DRT-1231, so the fallback session was not needed.

Sign-off's timing of the ECO's database (extracted, 5% OCV), against release
1.0.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - R19 (1.1)
     - R17 and R18 (1.0.1)
   * - setup at SS / TT / FF (ps)
     - +3.0 / +104.1 / +148.4
     - +2.8 / +108.8 / +152.2
   * - hold at FF / TT / SS, worst mode (ps)
     - +5.4 / +20.7 / +36.2
     - +5.4 / +20.7 / +36.2
   * - port registers' clock, within the mean (SS / FF, ps)
     - 22.5 / 23.6
     - 22.7 / 23.7
   * - wire (um)
     - 605,464
     - 603,885
   * - placed cells
     - 88,014
     - 87,760

The worst hold at FF stays on an estimate-store SRAM input, which the ECO did
not touch. The final stage's own report reads it as 1.0 ps in both releases,
because it reads the SPEF once for both corners; sign-off reads each corner's
parasitics on their own.

Sign-off's frozen figures: ``cells_added`` 427 (it does not count the eight
hold cells as added logic), ``cells_removed`` 173, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 1,160. The timing models of the ECO
are within 0.1 ps of its derated routed timing at all 32 figures of
``make eco-compare-views`` (none optimistic by more than 0.5 ps).

Checks
------

The own checks on the ECO's database and patched RTL (``make eco-checks``)
and a sign-off run of ``signoff/rpdcch_eco.toml`` with
``--only lock,design,bench,size,equiv,structure,frozen,placement,routing,antenna,macros,grid,goals,rebuilt,corners,parasitics,slack,electrical,clocks,sdc,constrained,exceptions``
gave the lines below. ``outline`` is judged on the release's floorplan,
whose die and core the ECO keeps (``frozen``), and ``scan-shift`` traced 16
chains with 9,773 registers.

.. code-block:: text

   ECO COMPAT PASS: the patched crc_check with every AS bit clear equals release 1.0.1's
   FOUR-STATE PASS: control outputs known at 2250 clk and 208 pclk edges after reset
   SCAN SHIFT PASS
   PORT CLOCK PASS: slow corner, clk insertion delay 250.1 ps, clk port registers within 22.5 ps of the mean
   PORT CLOCK PASS: fast corner, clk insertion delay 157.9 ps, clk port registers within 23.6 ps of the mean
   PORT CLOCK PASS: slow and fast corners
   REVIEW PATHS PASS: mode func, corner slow, 7 items found
   REVIEW PATHS PASS: mode func, corner fast, 7 items found
   REVIEW PATHS PASS: mode shift, corner slow, 2 items found
   REVIEW PATHS PASS: mode shift, corner fast, 2 items found
   REVIEW PATHS PASS: reports in build/eco/rpdcch/reports/review_*.rpt
   VT MIX PASS: SLVT is 2.6% of cells, at most 28%
   OUTLINE PASS: utilization 51.8%, die 1.484:1, core 155.520 um tall
   
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  bench        16 of 16 items passed, 147 s
   PASS  macros       19 of 19 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  frozen       6 of 6 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  corners      11 of 11 items passed, 193 s
   PASS  routing      6 of 6 items passed, 547 s
   PASS  exceptions   3 of 3 items passed, 867 s
   PASS  clocks       16 of 16 items passed, 867 s
   PASS  constrained  19 of 19 items passed, 867 s
   PASS  sdc          23 of 23 items passed, 868 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL rpdcch-eco (not signed off): 21 passed; not applicable: antenna; not run: coverage, mutants, gatesim, rtl, crossings, power, ir, drc, lvs, levels, faults, record

A second sign-off run, ``--only gatesim,rtl,crossings,power,ir,drc,lvs``
(``-j 6``), gave:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 90 s
   PASS  lvs          7 of 7 items passed, 218 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 878 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  drc          3 of 3 items passed, 1085 s
   SIGNOFF PARTIAL rpdcch-eco (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants, size, equiv, structure, frozen, placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Power is 72.4 mW at TT, and the static drop 2.59% (18.1 mV) on VDD at the SRAM
of soft buffer 1 and 1.46% (10.2 mV) on VSS, as in release 1.0.1.

A third, ``--only faults`` (``-j 8``), gave ``PASS  faults  9 of 9 items
passed, 424 s``: each of the eight review faults in ``eco/rtl.patch`` failed
its bench run, and the ninth failed ``eco-compat``.

Every check of the ECO's configuration has thus passed on R19, in parts.
``coverage`` and ``mutants`` ran on the patched RTL before the last change to
the testbench patch (AS inverted during searches, row AS-09), not after it.
No single full run was made, ``record`` was not written, and no release run was
made, because the ECO's route could not share the machine with R18's sign-off
and came late in the session. Release 1.1 is therefore not signed off and not
cut.
