Release 1.0
===========

Version 1.0 of Harwich-RPDCCH is the commit tagged ``v1.0``. Its layout is that of run R16 (``runs/r16_grid_slew.rst``), routed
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
------------------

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
------------------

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
---------

None: ``signoff/pending`` is empty.
