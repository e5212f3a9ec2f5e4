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
* ``tone_ready`` and ``est_ready`` can fall. Each hold is bounded to about 360
  cycles except the hold for a pending commit, which lasts until the older
  searches have sent their closing records.
* The pass-through has exactly two register stages, no enable and no reset.

Software
--------

* Write the configuration, then write 1 to ``COMMIT``. The copy takes effect at
  the next subframe, and ``STATUS.COMMIT_PENDING`` reads 1 until then. A
  refused commit sets ``STATUS.COMMIT_REFUSED`` and changes nothing.
* Each slot ends with a closing record. Its overrun bit says that the search
  was cut short, and ``STATUS.SLOT_LOST`` says that a slot was dropped.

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
0.5 ps). The views in ``views/`` come from R16, the routed run of the flow at
commit ``f0d2a31``.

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
10% on the SRAMs) and again without them. Clock uncertainty and pessimism
removal are off, because a model check starts from an ideal edge at the port.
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
uncertainty. ``clk`` has a clock-tree path of 174 to 307 ps at SS and 114 to
201 ps at FF (R16's models), which the chip's clock tree balancing should use.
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
different length (15 ps on ``res_data`` at FF), which the earlier models hid
as well.

.. list-table:: Earliest output under OCV, ahead of the model's clock to output (ps)
   :header-rows: 1

   * - output
     - FF, 1.44 fF
     - FF, 92.16 fF
     - SS, 1.44 fF
     - SS, 92.16 fF
   * - ``apb_rdata``
     - 19.1
     - 29.3
     - 34.2
     - 57.0
   * - ``apb_ready``
     - 15.6
     - 26.1
     - 27.9
     - 51.0
   * - ``apb_slverr``
     - 14.8
     - 25.3
     - 26.7
     - 49.8
   * - ``est_ready``
     - 58.1
     - 68.7
     - 91.8
     - 115.4
   * - ``pt_out_data``
     - 36.2
     - 46.7
     - 57.2
     - 80.1
   * - ``res_data``
     - 37.1
     - 47.6
     - 59.0
     - 82.2
   * - ``res_valid``
     - 35.9
     - 46.4
     - 59.9
     - 83.1
   * - ``scan_out``
     - 40.9
     - 51.1
     - 67.0
     - 90.4
   * - ``tone_ready``
     - 40.8
     - 51.0
     - 72.6
     - 92.1

Comparison with the block
^^^^^^^^^^^^^^^^^^^^^^^^^

``make compare-views`` times the routed block at one port class of each
interface and clock, one corner a session, with the same constraints and the
10 fF load, and sets the figures beside those of the models. Setup and hold
are taken back to the port as checks against the clock pin, the worst over
every bit and both edges. The target fails when a model figure lies more than
0.5 ps under the derated block. On the models as ``write_timing_model`` writes
them it failed at all 32 figures, by 4.4 to 24.8 ps. From R16's database:

======  ===============  ===============  =======  ======  ===========  ==========
corner  port             figure           Liberty  routed  routed, OCV  difference
======  ===============  ===============  =======  ======  ===========  ==========
SS      ``tone_data``    setup            35.0     14.0    35.0         +0.0
SS      ``tone_data``    hold             142.5    126.5   142.5        +0.0
SS      ``est_data``     setup            54.5     32.2    54.5         +0.0
SS      ``est_data``     hold             130.1    113.2   130.1        +0.0
SS      ``slot_valid``   setup            34.9     13.9    34.9         +0.0
SS      ``slot_valid``   hold             74.5     55.1    74.5         +0.0
SS      ``pt_in_data``   setup            69.4     44.8    69.4         -0.0
SS      ``pt_in_data``   hold             129.3    110.4   129.3        +0.0
SS      ``res_ready``    setup            90.5     65.7    90.5         -0.0
SS      ``res_ready``    hold             123.9    105.6   123.8        +0.0
SS      ``apb_wdata``    setup            105.2    95.2    105.2        +0.0
SS      ``apb_wdata``    hold             6.7      -0.4    6.7          +0.0
SS      ``res_data``     clock to output  395.3    376.4   395.2        +0.0
SS      ``pt_out_data``  clock to output  423.2    403.1   423.2        +0.0
SS      ``tone_ready``   clock to output  442.1    421.0   442.0        +0.1
SS      ``apb_rdata``    clock to output  261.3    248.9   261.3        +0.0
FF      ``tone_data``    setup            -17.2    -29.5   -17.1        -0.0
FF      ``tone_data``    hold             110.7    100.1   110.7        +0.0
FF      ``est_data``     setup            -9.4     -22.5   -9.4         +0.0
FF      ``est_data``     hold             106.0    94.8    106.0        +0.0
FF      ``slot_valid``   setup            -17.7    -30.0   -17.7        +0.0
FF      ``slot_valid``   hold             69.2     57.0    69.2         +0.0
FF      ``pt_in_data``   setup            -9.0     -23.6   -9.0         +0.0
FF      ``pt_in_data``   hold             109.6    97.2    109.6        +0.0
FF      ``res_ready``    setup            55.3     38.4    55.3         +0.0
FF      ``res_ready``    hold             102.1    90.7    102.1        +0.0
FF      ``apb_wdata``    setup            44.4     38.7    44.4         +0.0
FF      ``apb_wdata``    hold             15.2     10.8    15.2         +0.0
FF      ``res_data``     clock to output  246.5    234.8   246.5        +0.0
FF      ``pt_out_data``  clock to output  260.7    248.3   260.7        +0.0
FF      ``tone_ready``   clock to output  265.4    252.7   265.3        +0.1
FF      ``apb_rdata``    clock to output  143.9    137.0   143.9        +0.0
======  ===============  ===============  =======  ======  ===========  ==========

All figures are in ps. "routed" is the block without derates and "routed,
OCV" with the derates of sign-off. The models now equal the derated block
within 0.1 ps, and a difference of -0.0 is the rounding of the routed figure
to 0.01 ps. The SRAMs have a typical view only, so every arc through an SRAM
is an estimate.
