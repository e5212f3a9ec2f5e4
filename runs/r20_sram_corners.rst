R20: SRAMs timed at the specification's corner ratios
=====================================================

The constraints derated the SRAM arcs by 0.90 early and 1.10 late at every
corner, and left their setup requirements at the views' 50 ps. The
specification scales the typical-only SRAM views to the other corners by the
kit's own flop delays, 1.40 at SS and 0.75 at FF (Implementation notes, SRAM
input hold), so at SS a read was timed 65 ps short (218 x 1.10 = 240 ps in
place of 305 ps) and every input's setup 20 ps short. No run record gave the
slack of the SRAM paths.

Commit ``3140d2a`` derates every SRAM arc by 1.47 late (1.40 with the 5% OCV
derate on top) and 0.71 early (0.75 x 0.95), and every SRAM setup check by
1.40, in ``constraints/common.sdc``. One SDC serves both corners of a flow
session, so the late side is also applied at FF and the early side at SS,
where neither decides a path. The same commit names the APB bits that the
structure waivers cover (``apb_rdata[21]``, ``[23]``, ``[24]``, ``[26]``,
``[27]``, ``[29]``, ``[31]``, ``apb_addr[1:0]`` and ``apb_wdata[31:21]``) in
both sign-off configurations, in place of the whole buses.

A derate is a stage input, so the block was laid out again. This machine
started with an empty cache, so R18's databases were not at hand. A clean
clone of ``3140d2a`` at ``/work/b23`` with an empty build folder ran

.. code-block:: text

   make final views handoff
   make four-state scan-shift port-clock review-paths vt-mix outline
   signoff run signoff/rpdcch.toml --record -j 6
   make eco-design eco-handoff
   make eco-checks
   signoff run signoff/rpdcch_eco.toml --record -j 6

with every stage at 8 threads (the Makefile's default). The checkout was
brought to ``f44f631``, which adds the SRAM items of ``review-paths`` and
changes no stage input, before ``review-paths`` ran. The build took 2 h 17 min
(08:18 to 10:35), the ECO 42 min.

Layout
------

Synthesis is unchanged by a derate. From placement on, the layout is a new
one, and it closed without the routed ECO's help.

.. list-table::
   :header-rows: 1

   * - step
     - R18 (release 1.0.1)
     - R20
   * - useful skew at global route
     - not recorded here
     - 6 registers clocked earlier
   * - SS setup after global route repair and swaps
     - not recorded here
     - +5.0 ps (-44.1 before the swaps)
   * - detailed route, violations by iteration
     - 16,186, 1,541, 761, 1, 0
     - 16,566, 1,580, 751, 0
   * - routed ECO
     - 9 threshold swaps, hold and capture-skew cells, DRT-1231 once
     - nothing to repair (+3.00 ps at SS, +4.33 ps hold at FF)
   * - LEF abstract
     - committed
     - equal to the committed one

The routed ECO's stage read ``eco slack SS setup 3.00 ps, FF hold 4.33 ps,
no slew violation, nothing to repair``. The final stage's own report reads FF
hold as -0.1 ps, because it reads the SPEF once for both corners; sign-off,
which extracts each corner, reads the figure below.

SRAM paths
----------

``make review-paths`` now reports, for each macro type, the reads (from the
macro's clock to any register) and the paths into its address, enable and
data inputs. The table gives the worst setup slack at SS on R20's routed and
extracted database, once with the constraints of ``3140d2a`` and once with
those of the commit before it (``36eab08``), from a second checkout at that
commit with the new ``review_paths.tcl``. The layout is the same in both
columns.

.. list-table:: Worst setup slack at SS, ps (R20's database)
   :header-rows: 1

   * - item
     - earlier derates (1.10)
     - specification's ratio (1.47, setup 1.40)
   * - tone bank read
     - +336.8
     - +256.1
   * - tone bank inputs
     - +235.9
     - +215.9
   * - estimate store read
     - +475.0
     - +394.3
   * - estimate store inputs
     - +283.2
     - +263.2
   * - soft buffer read
     - +368.1
     - +287.4
   * - soft buffer inputs
     - +409.0
     - +389.0
   * - survivor bank read
     - +210.8
     - +130.2
   * - survivor bank inputs
     - +256.1
     - +236.1

Every read loses 80.7 ps (218 x 0.37) and every input 20 ps, as the derates
give. The worst SRAM path is the survivor bank read into the traceback state
(``u_viterbi.g_bank[1].u_survivor_bank.u_ram`` to
``u_viterbi.u_traceback.state[0]_reg``), met by 130.2 ps at SS. The block's
worst setup path does not touch an SRAM.

At FF the reads' hold slack falls from +183.2 to +142.3 ps (tone banks, the
worst), by the early derate of 0.71 in place of 0.90. The SRAM inputs' hold
at FF is unchanged (+4.3 ps at the estimate store, against the view's 50 ps,
which overstates the FF requirement by 12.5 ps). At SS the inputs' worst hold
slack is +38.5 ps against the view's 50 ps, so the 70 ps that the ratio gives
would leave +18.5 ps. Sign-off reads hold checks at the views' figure, and
this last figure is derived, not timed.

Sign-off
--------

Every own check passed on the release design: ``four-state``,
``scan-shift`` (16 chains), ``port-clock`` (port registers within 24.8 ps of
the mean at SS and 24.9 ps at FF), ``review-paths``, ``vt-mix`` (SLVT 2.6%)
and ``outline`` (51.8%, 1.484:1). Its sign-off ended

.. code-block:: text

   PASS  structure    7 of 7 items passed, 41 s
           note: constant outputs that are listed: 9
           note: unread inputs that are listed: 13
   PASS  slack        36 of 36 items passed, 409 s
   PASS  faults       23 of 23 items passed, 4698 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpdcch: 30 passed; not applicable: frozen, antenna, levels, record

Setup is met by +3.0 ps at SS, +113.4 at TT and +157.5 at FF, and hold by
+4.3 ps at FF, +14.1 at TT and +17.9 at SS (the worst of modes ``func`` and
``shift``). The static drop is 2.59% on VDD and 1.46% on VSS, the workload's
power 72.5 mW at TT, the wire 603,707 um, and 87,751 cells are placed.

On the ECO every own check passed too (``eco-compat``, ``four-state``,
``scan-shift``, ``port-clock``, ``review-paths``, ``vt-mix``, ``outline``).
It added 427 cells and removed 173, the same names as in R19, so
``scripts/eco_frozen.py`` wrote an unchanged ``[frozen]`` list. It needed no
hold cell (the new endpoints' worst hold at FF was +8.1 ps before routing),
and its incremental route went 1,322, 586, 587, 30, 3, 0 violations over 587
nets. Its sign-off ended

.. code-block:: text

   PASS  structure    7 of 7 items passed, 60 s
           note: constant outputs that are listed: 8
           note: unread inputs that are listed: 13
   PASS  frozen       6 of 6 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 393 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpdcch-eco: 31 passed; not applicable: antenna, levels, record

with setup +3.3 ps at SS and hold +4.3 ps at FF. Its worst SRAM path is the
same survivor bank read, +129.6 ps at SS. The structure waivers listed 9
constant outputs and 13 unread inputs in the release design (the 7 read-data
bits, the reserved record bits ``res_data[61:60]``, 2 address and 11
write-data bits), and 8 constant outputs in the ECO, whose ``res_data[60]`` is
driven by a register.

The hand-off views, pictures and compare-views tables were written again
(``make compare-views`` and ``make eco-compare-views`` pass, every model
figure within 0.1 ps of the derated block). ``est_data``'s setup in the SS
model is now +55.0 ps (R17: -17.3 ps), because hold repair put two HB4xp67
cells before ``est_data[21]``'s input register; its setup slack there is
+170.3 ps. The abstracts equal the committed ones.

Release run
-----------

``signoff run signoff/rpdcch_eco.toml --release -j 5 --out
/var/cache/harwich/eco_release`` then ran in the same checkout (12:18 to
13:04) and ended

.. code-block:: text

   PASS  faults       9 of 9 items passed, 415 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpdcch-eco: 32 passed; not applicable: antenna, levels

Release 1.1 is cut from it (``doc/release.rst``).

What was not run
----------------

* No ``--release`` run was made on the release design's configuration
  (``signoff/rpdcch.toml``), so the release design is not a release by itself.
* ``make signoff`` did not run as one command. Its targets and sign-off runs
  ran one by one, as listed above, in the Makefile's order.
* The release sign-off started while the ECO's detailed route held 31 GB. Its
  processes were paused for three minutes (11:10 to 11:13) with under 4 GB
  free, to avoid the out-of-memory killer, and no check failed or timed out.
  The ECO's sign-off then ran beside it, at 6 jobs each, so the release's
  planted faults took 78 minutes.
* Release 1.0.1's own layout (R17, R18) was not timed under the new derates.
