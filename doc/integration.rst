Integration notes
=================

These notes are for the chip team that places two instances of
Harwich-RPDCCH, one per backhaul carrier.

Clocks and resets
-----------------

* ``clk`` is 1.125 GHz and ``pclk`` 100 MHz, asynchronous to each other. Both
  must run during a reset, for at least the specification's minimum reset
  lengths (``rst_n`` 100 ns, ``presetn`` 60 ns).
* Both resets are synchronized inside. They may be driven from any domain.
* Port budgets count from the mean arrival of the block's internal clock tree,
  so the chip's tree should deliver ``clk`` to the block pin balanced with its
  own registers at the FFT, the demodulator and the MAC.

Ports
-----

* Tones, estimates, slot timing and the pass-through input come in on the west
  edge, the pass-through output and results leave on the east edge, APB is on
  the north edge and scan on the south edge.
* The FFT must announce each slot with ``slot_valid`` after the previous slot's
  last tone word and estimate beat and before the slot's first ones. A word
  still waiting for ready at ``slot_valid`` must be withdrawn.
* ``tone_ready`` and ``est_ready`` can fall. Each hold lasts at most 687 cycles
  (one level-8 candidate's combining, lengthened by the new slot's tone
  writes), and the FFT side's buffering is sized from that figure. The
  exception is the hold for a pending commit, which lasts until the older
  searches have queued their closing records.
* The FFT must raise valid without waiting for ready, because an older slot
  gives way only to a presented tone word or ``est_first`` beat.
* The pass-through has exactly two register stages, no enable and no reset.

Software
--------

* Write the configuration, then write 1 to ``COMMIT``. The copy takes effect at
  the next subframe, and ``STATUS.COMMIT_PENDING`` reads 1 until then. A
  refused commit sets ``STATUS.COMMIT_REFUSED`` and changes nothing.
* Each slot ends with a closing record. Its overrun bit says that at least one
  candidate was skipped, and ``STATUS.SLOT_LOST`` says that a slot was dropped.

Release 1.1
-----------

Release 1.1 is the release design (release 1.0.1's RTL) with the
antenna-selection mask added by an ECO on its routed database. Its die, core
outline and pins, with their layers, shapes and order, are those of 1.0.1, so
a chip floorplan and its routing to the block stay as they are.

* ``RNTI0`` to ``RNTI3`` gain bit 17 (``AS``), which software sets only on the
  C-RNTI whose uplink grants the base station masks for antenna selection.
  ``K0`` must then be the format 0/1A size, because only second-slot blocks of
  size index 0 are compared with the mask.
* Bit 60 of a DCI record gives the antenna port of the match (0 or 1). In 1.0.1
  it is 0. ``res_data[60]`` is now driven by a register, as the other record
  bits are.
* With every ``AS`` bit clear the block gives 1.0.1's records, bit for bit.
* Scan: 14 new registers sit on existing chains, so the chains that hold them
  are longer. ``scan_in``, ``scan_out`` and ``scan_en`` are unchanged.
* Views: the abstract equals 1.0.1's, and the timing models, GDS, netlist and
  SPEF differ (``views/eco``, from R20's ECO).

The timing models of release 1.1 against its routed block, from
``make eco-compare-views`` on R20's ECO (times in ps, at the output load of mode
``func``; the columns are as in Timing models below):

======  ===============  ===============  =======  ======  ===========  ==========
corner  port             figure           Liberty  routed  routed, OCV  difference
======  ===============  ===============  =======  ======  ===========  ==========
SS      ``tone_data``    setup            39.9     18.9    39.9         +0.0
SS      ``tone_data``    hold             139.1    123.3   139.1        +0.0
SS      ``est_data``     setup            54.7     32.5    54.7         -0.0
SS      ``est_data``     hold             130.6    113.8   130.6        +0.0
SS      ``slot_valid``   setup            35.1     14.4    35.1         +0.0
SS      ``slot_valid``   hold             74.1     55.0    74.1         +0.0
SS      ``pt_in_data``   setup            74.9     50.2    74.9         +0.0
SS      ``pt_in_data``   hold             125.2    106.5   125.2        -0.0
SS      ``res_ready``    setup            98.0     72.7    98.0         +0.0
SS      ``res_ready``    hold             128.2    110.1   128.2        +0.0
SS      ``apb_wdata``    setup            101.7    91.8    101.7        +0.0
SS      ``apb_wdata``    hold             6.2      -0.9    6.2          -0.0
SS      ``res_data``     clock to output  394.6    375.8   394.6        +0.0
SS      ``pt_out_data``  clock to output  428.7    408.2   428.6        +0.0
SS      ``tone_ready``   clock to output  439.6    418.6   439.5        +0.1
SS      ``apb_rdata``    clock to output  265.1    252.5   265.1        +0.0
FF      ``tone_data``    setup            -13.7    -25.9   -13.7        +0.0
FF      ``tone_data``    hold             107.8    97.3    107.8        +0.0
FF      ``est_data``     setup            -9.7     -22.8   -9.7         +0.0
FF      ``est_data``     hold             106.6    95.3    106.5        +0.0
FF      ``slot_valid``   setup            -16.8    -28.9   -16.8        +0.0
FF      ``slot_valid``   hold             67.7     55.9    67.7         +0.0
FF      ``pt_in_data``   setup            -6.8     -21.4   -6.8         +0.0
FF      ``pt_in_data``   hold             107.1    94.9    107.1        +0.0
FF      ``res_ready``    setup            56.5     39.5    56.5         +0.0
FF      ``res_ready``    hold             104.5    93.2    104.5        +0.0
FF      ``apb_wdata``    setup            42.1     36.5    42.1         -0.0
FF      ``apb_wdata``    hold             14.9     10.4    14.9         +0.0
FF      ``res_data``     clock to output  245.9    234.1   245.8        +0.0
FF      ``pt_out_data``  clock to output  266.5    253.8   266.5        +0.0
FF      ``tone_ready``   clock to output  263.3    250.7   263.2        +0.1
FF      ``apb_rdata``    clock to output  145.9    138.9   145.8        +0.0
======  ===============  ===============  =======  ======  ===========  ==========

Power and floorplan
-------------------

* The block's supply pins are its M7 straps. The chip's M8 straps must cross
  them, and M8 and M9 above the block carry the chip's power only.
* Memory power for the drop analysis is 4 mW per 256 x 128 bank, 6 mW for the
  64 x 256 store, 3 mW per 256 x 64 bank and 1 mW per 32 x 46 buffer, on top
  of what the macros' views charge. Every SRAM clock is gated by its access
  enable inside the block.
* The block's own drop is judged with the chip's M8 straps every 40 um, VDD
  and VSS alternating 20 um apart. A sparser chip grid needs the drop run
  again with its crossings as sources.

Test
----

* 16 scan chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk``
  and chain 15 on ``pclk``. Every stage inverts, because the mux-D flop has only
  an inverted output. Hold ``scan_en`` at 0 in normal operation.

Hand-off views
--------------

``make views`` after ``make final`` writes every view from the final database
into ``build/rpdcch/views``. ``make handoff`` copies the abstract and both
timing models into ``views/``, where they are committed, and sign-off checks
that the committed copies equal the ones just built (Liberty within 1% or
0.5 ps). The views in ``views/`` come from R20, the routed run of the flow at
commit ``3140d2a``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/rpdcch/views``
     - written by
   * - layout
     - ``rpdcch.gds`` (link to ``6_final.gds``)
     - KLayout from the final DEF. The SRAMs are abstract cells, to be merged
       with the chip's memory GDS.
   * - abstract
     - ``rpdcch.lef``, committed
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing model at SS 0.63 V 100 C
     - ``rpdcch.slow.lib``, committed
     - ``write_timing_model``, SS libraries only, SPEF, ``constraints/views.sdc``,
       arcs moved by the OCV derates (``scripts/ocv_model.py``)
   * - timing model at FF 0.77 V 0 C
     - ``rpdcch.fast.lib``, committed
     - ``write_timing_model``, FF libraries only, SPEF, ``constraints/views.sdc``,
       arcs moved by the OCV derates (``scripts/ocv_model.py``)
   * - netlist
     - ``rpdcch.v`` (link to ``6_final.v``)
     - ``write_verilog`` in the final stage, without supply pins
   * - parasitics
     - ``rpdcch.spef`` (link to ``6_final.spef``)
     - OpenRCX in the final stage
   * - constraints
     - ``rpdcch.func.sdc``, ``rpdcch.shift.sdc``
     - ``write_sdc`` after reading ``constraints/func.sdc`` or
       ``constraints/shift.sdc`` with the SPEF

The abstract is 237.168 x 159.840 um. Its 964 signal pins lie on the edges
given in the specification (524 west, 322 east, 85 north, 33 south). ``VDD``
and ``VSS`` are 44 M7 straps each (5.4 um pitch), and M1 to M7 are obstructed
over the whole block.

The written SDC has every port budget against a named register clock pin, the
one nearest the mean clock arrival of this layout. It must be written again
whenever the block is routed again.

One SPEF serves both corners. The kit ships one set of extraction rules with a
single density model, so an extraction at FF would give the same file.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own with only that
corner's libraries loaded, because a model written with both corners loaded
mixes their delays. The session reads ``constraints/views.sdc``,
which is mode ``func`` without the port drivers and the output load.
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc (29 ps of clock latency at SS, 11 ps at FF) and count the
10 fF output load twice in each clock-to-output arc (26 ps at SS, 12 ps at
FF). The chip brings its own drivers and loads.

OpenSTA's ``write_timing_model`` sets the session's derates aside while it
builds a model, so the model carries no OCV as written. We checked this on
R16's database at FF. Models written with the derates of
``constraints/common.sdc``, without any derate, and with only the ``-data``,
``-clock`` or ``-cell_check`` form of ``set_timing_derate`` were
byte-identical, while the setup slack that the same sessions reported at
``tone_data[0]`` moved by 20 ps.

The flow therefore carries the derates itself. Once the model is written, the
same session times every port with sign-off's derates (5% on cells and nets,
and the SRAMs' corner ratios) and again without them. Clock uncertainty and
pessimism removal are off, because a model check starts from an ideal edge at the port.
``scripts/ocv_model.py`` then moves each arc by the difference at its pin and
edge, rounded up to 0.01 ps.

* Setup and hold move up by the change of the required time at the input.
* Clock to output moves up by the change of the arrival at the output, at each
  load of its table, because the derate grows with the driver's delay.
* At loads below the wire capacitance of its output net, a table entry lies
  under the block's own timing even without derates (by up to 6.7 ps at SS on
  ``apb_rdata`` and 5.2 ps on ``scan_out``, at 1.44 fF). Such an entry is
  raised to the derated arrival itself.
* The setup arcs of ``rst_n``, ``presetn`` and ``scan_in`` stand for their
  ``set_max_delay`` bounds and move by the change of the data delay. They
  count the clock tree to the capturing register, which the bound ignores, so
  they are more lenient than the bound by 64 to 254 ps at SS. The chip should
  time these asynchronous and test ports by its own bounds.
* The clock-tree paths stay without derates, since they serve balancing only.

The script fails on an arc without a figure, and on a setup or hold arc of a
port with input delays that differs from the timing without derates by more
than 0.5 ps. On R16 they agree within 0.002 ps. The header of each model says
how its arcs were moved. Two runs gave byte-identical models, one with both
corners at once on 2 threads each and one with 4 threads.

Setup and hold are scalars, taken with an ideal edge at the port. Clock to
output is a table over the load on the port. The models carry no clock
uncertainty. ``clk`` has a clock-tree path of 171 to 313 ps at SS and 112 to
205 ps at FF (R20's models), which the chip's clock tree balancing should use.
The models are of mode ``func``. Scan shift is handed over as its SDC only.

Hold at the outputs
^^^^^^^^^^^^^^^^^^^

A clock-to-output arc has one table per edge, and the chip's timing reads the
same table for hold as for setup. A second, earlier arc beside it does not
help, because OpenSTA times with the first arc between two pins only. The
models give the late figure, so the early derate cannot be carried at the
outputs. The chip must add the margin below to the hold requirement of every
register that one of these outputs feeds. Part of it is there without
derates, where an output is reached from several registers over paths of
different length (15 ps on ``res_data`` at FF in R16), which the earlier models hid
as well.

.. list-table:: Earliest output under OCV, ahead of the model's clock to output (ps, R20)
   :header-rows: 1

   * - output
     - FF, 1.44 fF
     - FF, 92.16 fF
     - SS, 1.44 fF
     - SS, 92.16 fF
   * - ``apb_rdata``
     - 19.3
     - 29.3
     - 34.6
     - 57.2
   * - ``apb_ready``
     - 15.5
     - 26.0
     - 27.9
     - 51.0
   * - ``apb_slverr``
     - 14.8
     - 25.3
     - 26.6
     - 49.7
   * - ``est_ready``
     - 58.1
     - 68.8
     - 91.8
     - 115.5
   * - ``pt_out_data``
     - 36.9
     - 47.5
     - 57.9
     - 80.8
   * - ``res_data``
     - 36.6
     - 47.1
     - 58.6
     - 81.8
   * - ``res_valid``
     - 35.7
     - 46.3
     - 59.6
     - 82.8
   * - ``scan_out``
     - 39.7
     - 50.0
     - 65.7
     - 89.1
   * - ``tone_ready``
     - 40.6
     - 50.7
     - 72.3
     - 91.9

Comparison with the block
^^^^^^^^^^^^^^^^^^^^^^^^^

``make compare-views`` times the routed block at one port class of each
interface and clock, one corner a session, with the same constraints and the
10 fF load, and sets the figures beside those of the models. Setup and hold
are taken back to the port as checks against the clock pin, the worst over
every bit and both edges. The target fails when a model figure lies more than
0.5 ps under the derated block. On the models as ``write_timing_model`` writes
them it failed at all 32 figures, by 4.4 to 24.8 ps (R16's database). From
R20's database:

======  ===============  ===============  =======  ======  ===========  ==========
corner  port             figure           Liberty  routed  routed, OCV  difference
======  ===============  ===============  =======  ======  ===========  ==========
SS      ``tone_data``    setup            40.1     19.2    40.1         +0.0
SS      ``tone_data``    hold             138.8    123.0   138.8        -0.0
SS      ``est_data``     setup            55.0     32.8    55.0         +0.0
SS      ``est_data``     hold             130.3    113.5   130.3        -0.0
SS      ``slot_valid``   setup            35.4     14.7    35.4         +0.0
SS      ``slot_valid``   hold             73.8     54.7    73.8         -0.0
SS      ``pt_in_data``   setup            75.2     50.5    75.2         -0.0
SS      ``pt_in_data``   hold             124.9    106.2   124.9        +0.0
SS      ``res_ready``    setup            91.6     66.7    91.6         +0.0
SS      ``res_ready``    hold             116.8    98.4    116.8        +0.0
SS      ``apb_wdata``    setup            101.6    91.6    101.5        +0.0
SS      ``apb_wdata``    hold             6.5      -0.7    6.4          +0.0
SS      ``res_data``     clock to output  394.1    375.3   394.1        +0.0
SS      ``pt_out_data``  clock to output  428.2    407.8   428.2        +0.0
SS      ``tone_ready``   clock to output  439.3    418.3   439.2        +0.1
SS      ``apb_rdata``    clock to output  264.9    252.3   264.9        +0.0
FF      ``tone_data``    setup            -13.5    -25.7   -13.5        +0.0
FF      ``tone_data``    hold             107.6    97.1    107.6        +0.0
FF      ``est_data``     setup            -9.5     -22.6   -9.5         +0.0
FF      ``est_data``     hold             106.3    95.1    106.3        +0.0
FF      ``slot_valid``   setup            -16.6    -28.7   -16.6        +0.0
FF      ``slot_valid``   hold             67.4     55.6    67.4         +0.0
FF      ``pt_in_data``   setup            -6.5     -21.2   -6.6         +0.0
FF      ``pt_in_data``   hold             106.8    94.6    106.8        +0.0
FF      ``res_ready``    setup            53.5     36.7    53.5         +0.0
FF      ``res_ready``    hold             98.9     87.5    98.9         +0.0
FF      ``apb_wdata``    setup            42.0     36.4    42.0         +0.0
FF      ``apb_wdata``    hold             15.1     10.7    15.1         +0.0
FF      ``res_data``     clock to output  245.4    233.7   245.4        +0.0
FF      ``pt_out_data``  clock to output  266.2    253.5   266.1        +0.0
FF      ``tone_ready``   clock to output  263.0    250.4   262.9        +0.1
FF      ``apb_rdata``    clock to output  145.7    138.7   145.7        +0.0
======  ===============  ===============  =======  ======  ===========  ==========

All figures are in ps. "routed" is the block without derates and "routed,
OCV" with the derates of sign-off. The models now equal the derated block
within 0.1 ps, and a difference of -0.0 is the rounding of the routed figure
to 0.01 ps. The SRAMs have a typical view only, so every arc through an SRAM
is an estimate.
