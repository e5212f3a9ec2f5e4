Releases
========

Release 1.1
-----------

Version 1.1 of Harwich-RPDCCH is the commit that adds this section (tag
``v1.1``). It adds the
antenna-selection mask on uplink grants (TS 36.212 section 5.3.3.2) as a
functional ECO on the routed database of the release design, which is
release 1.0.1's RTL, bench and outline laid out again with the SRAMs timed at
the specification's corner ratios. The RTL and bench changes are the patches
in ``eco/``, and ``make eco-design`` copies the patched RTL's new logic into
the database (``doc/plan.rst``, Release 1.1 ECO).

Run R20 (``runs/r20_sram_corners.rst``) built both from an empty build folder
at commit ``3140d2a`` and ran the steps of ``make signoff`` in that checkout,
brought to ``f44f631`` before ``review-paths``. The ECO added 427 cells and
removed 173, moved or resized no release cell, kept the outline, pins and
clock tree, and routed 587 nets again with no violation.

.. code-block:: text

   signoff run signoff/rpdcch.toml --record         SIGNOFF PASS rpdcch: 30 passed
   signoff run signoff/rpdcch_eco.toml --record     SIGNOFF PASS rpdcch-eco: 31 passed
   signoff run signoff/rpdcch_eco.toml --release    SIGNOFF PASS rpdcch-eco: 32 passed

The release run gave ``SIGNOFF PASS rpdcch-eco: 32 passed; not applicable:
antenna, levels``, with 9 of 9 planted faults failing their checks and 17 of
17 recorded figures equal, and every own check passed on both designs.
``signoff/pending`` is empty. The commits after ``f44f631`` add the views,
pictures and record that R20 wrote, and documents, and change no input of the
flow. Setup at SS is met by 3.3 ps and hold at FF by 4.3 ps. The worst SRAM
path at SS, a survivor bank read, is met by 129.6 ps.

Changes from release 1.0.1:

* ``RNTI0`` to ``RNTI3`` gain bit 17 (``AS``), and bit 60 of a DCI record gives
  the antenna port of a match (interface, Registers and Result records).
* The constraints time every SRAM arc by 1.47 late and 0.71 early, and every
  SRAM setup check by 1.40 (specification, SRAM input hold), in place of 1.10
  and 0.90 on the arcs alone. Release 1.0.1's layout was not timed under them.
* The layout is R20's, not R17's. The abstract is unchanged.
* The structure waivers name the APB bits that their reasons cover.

Stated limitations, beyond those of release 1.0.1 below:

* An RNTI with ``AS`` set accepts two parity patterns on an eligible block,
  so its false-detection rate doubles, and ``K0`` must then be the format 0/1A
  size (specification, Antenna-selection mask).
* The release design under the ECO had a full sign-off with ``--record`` but
  no ``--release`` run of its own, so it is not a release by itself.
* ``make signoff`` was not run as one command at the release commit. R20 ran
  its targets and sign-off runs one by one, in the order the Makefile gives.
* The ECO's hold step logs where it places a hold cell but not the endpoint
  it serves. In R20 it placed none.
* The mask is applied to second-slot blocks only, as the statement of work
  puts uplink grants there. Whether cross-interleaved R-PDCCH (TS 36.216)
  can carry uplink grants in the first slot was not checked.

Release 1.0.1
-------------

Version 1.0.1 of Harwich-RPDCCH is commit ``77f9d5f`` (tag ``v1.0.1``). Its RTL,
bench and outline are those of release 1.0. Its layout is that of run R17
(``runs/r17_repeat.rst``). R17 was built from a clean checkout of commit
``64208eb`` with an empty build folder, up to detailed routing; its routed ECO
then ran again in the same build folder at commit ``1ee72da``, which changes
only that stage. The sign-off ran in that checkout at commit
``7deb1f5``, which adds the hand-off views and pictures that the build
wrote and changes no input of the flow, so ``make signoff`` found every stage
up to date.

Run R18 (``runs/r18_clean_release.rst``) then made the sign-off from an empty
build folder at the release commit: a clean clone of ``77f9d5f`` at a new
path, ``make signoff SIGNOFF_ARGS=--record`` and the release run. Its layout,
netlist and parasitics equal R17's, detailed routing and the routed ECO
included, and its record and views equal the committed ones. ``make signoff``
gave ``SIGNOFF PASS rpdcch: 30 passed`` with every own check passing, and the
release run ``SIGNOFF PASS rpdcch: 31 passed; not applicable: frozen, antenna,
levels``, with 27 of 27 faults and 17 of 17 recorded figures.

Release 1.0's committed views do not rebuild from its own commit. A clean
build in another checkout mirrored one register differently in the clock-tree
stage (``optimize_mirroring`` decided it by the checkout's path), parted
from R16 in the global-route stage's repairs, and gave timing models 2,391
entries away from the committed ones. Release 1.0.1 no longer mirrors cells.
Two clean checkouts at different paths gave equal databases through global
routing (R17), and a third gave R17's layout, netlist and parasitics through
the final stage, with 29 bytes of database order differing from the
clock-tree step on (R18).

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record           own checks, then signoff run --record
   signoff run signoff/rpdcch.toml --release    the release bars

Both passed. ``make signoff`` gave ``SIGNOFF PASS rpdcch: 30 passed; not
applicable: frozen, antenna, levels, record`` with every own check passing,
and the release run gave ``SIGNOFF PASS rpdcch: 31 passed; not applicable:
frozen, antenna, levels``, with all 27 planted faults failing their checks and
the figures equal to the record. ``signoff/pending`` is empty. The figures are
in the README's table and R17's record.

Changes from release 1.0:

* No ``optimize_mirroring`` in placement and the clock-tree stages, so the
  build repeats at any checkout path.
* The routed ECO clocks a failing capture register later by a delay cell on
  its clock pin (R17: ten product rows), and repairs hold after it.
* The timing models carry sign-off's OCV derates on their setup, hold and
  clock-to-output arcs; ``make compare-views`` fails where a model is more
  than 0.5 ps under the derated block.
* The plan derives that SRAM inputs need no hold guard band of their own at
  FF.

Stated limitations, beyond those of release 1.0 below:

* The early derate cannot be carried at the outputs. The integration notes
  give the hold margin that the chip must add for each output class.
* The routed ECO's first detailed route still stops with DRT-1231 on a pin of
  a net that no edit touched (R17: ``u_dematcher.u_array1.field[551]_reg/D``),
  and its second session routes clean. R17's record gives what was found;
  the cause is not removed.
* Setup at SS is met by 2.8 ps, hold at FF by 5.4 ps, and the worst data-pin
  slew at FF is 318.6 ps against 320.
* Detailed routing and the routed ECO were not repeated in a second checkout,
  and sign-off did not start from an empty build folder at the release commit.

Release 1.0
-----------

Version 1.0 of Harwich-RPDCCH is commit ``5541108`` (tag ``v1.0``). Its layout is that of run R16 (``runs/r16_grid_slew.rst``), routed
by the flow of commit ``f0d2a31`` from a clean checkout with an empty build
folder. Its sign-off ran at commit ``b3562c8``, which adds the hand-off views
and the layout pictures that the build wrote; the commits after it add only
the run's record (``runs/signoff.csv``) and documents, and change no input of
the flow.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record           own checks, then signoff run --record
   signoff run signoff/rpdcch.toml --release    the release bars

Both passed. ``make signoff`` gave ``SIGNOFF PASS rpdcch: 30 passed; not
applicable: frozen, antenna, levels, record`` with every own check passing,
and the release run gave ``SIGNOFF PASS rpdcch: 31 passed; not applicable:
frozen, antenna, levels``, with all 27 planted faults failing their checks
(the four that need a routed database included) and the figures equal to the
record.

What is signed off
~~~~~~~~~~~~~~~~~~

* Function: the bench's runs bit-exact against the reference model, RTL
  coverage, mutants, the gate-level simulation of the routed netlist, and the
  equivalence of RTL, synthesized and routed netlists.
* Timing: setup and hold at SS, TT and FF in modes ``func`` and ``shift``,
  with the specification's OCV and uncertainty, on the extracted layout; clock
  slew, data-pin slew, capacitance and fanout at every corner.
* Layout: the deck's rules, LVS, routing, placement, the outline goal
  (37,909 um2) and the macros. The kit has no antenna rules, so sign-off's
  ``antenna`` check reads N/A; the flow's own ``check_antennas`` is clean.
* Power: the workload's power at TT and the static drop on each rail, with
  sources where the chip's M8 straps cross the block's M7 pins.
* Hand-off views: the abstract and the two timing models in ``views/`` equal
  the ones the build wrote.
* Planted faults: every entry under ``[[fault]]``, the four that need a routed
  database included, fails its check.

Stated limitations
~~~~~~~~~~~~~~~~~~

* DCI sizes: K from 33 to 64 (payloads of 17 to 48 bits). Format 2 at 20 MHz
  with two CRS ports (K = 67) and format 2C (K = 66) are larger; a commit that
  asks for them is refused (specification, Supported DCI sizes).
* The SRAMs have a typical view only. Every SRAM timing and power figure is an
  estimate: SRAM inputs keep a hold guard band of 20 ps at global route for the
  slow corner, and the drop analysis adds the memory power stated in the
  specification's Power grid section.
* The drop figures assume the chip's M8 straps every 40 um, VDD and VSS
  alternating 20 um apart. A sparser chip grid needs the drop run again with
  its crossings as sources (integration notes, Power and floorplan).
* The timing models carry no OCV derate. Under sign-off's derates the block
  needs 10.6 to 22.3 ps more at the ports than its models state (integration
  notes, Timing models).
* Three mutants survive and are equivalent (2, 29 and 97; reasons in R15's
  record). One line of ``cand_gather`` is reached by no bench run.
* Review row CG-3 stays open: the SRAM clocks arrive 17 to 38 ps after the
  mean register clock at FF (own check ``port-clock``); hold and setup are met
  with them.

Open rows
~~~~~~~~~

None: ``signoff/pending`` is empty.
