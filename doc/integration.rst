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
     - ``write_timing_model``, SS libraries only, SPEF, ``constraints/views.sdc``
   * - timing model at FF 0.77 V 0 C
     - ``rpdcch.fast.lib``, committed
     - ``write_timing_model``, FF libraries only, SPEF, ``constraints/views.sdc``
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

Note that the models carry no OCV derate and no clock uncertainty. Setup and
hold are scalars, taken with an ideal edge at the port. Clock-to-output is a
table over the load on the port. ``clk`` has a clock-tree path of 174 to
307 ps at SS and 114 to 201 ps at FF (R16's models), which the chip's clock tree balancing
should use. The models are of mode ``func``. Scan shift is handed over as its
SDC only.

Two runs gave byte-identical models, with 2 and with 4 threads.

``make compare-views`` times the routed block at each port, one corner a
session, with the same constraints and the 10 fF load, and sets the figures
beside those of the models. Setup and hold are taken back to the port as
checks against the ``clk`` pin, the worst over every bit and both edges. From
R16:

======  ===============  ===============  =======  ======  ===========  ==========
corner  port             figure           Liberty  routed  routed, OCV  difference
======  ===============  ===============  =======  ======  ===========  ==========
SS      ``tone_data``    setup            14.0     14.0    35.0         -21.0
SS      ``tone_data``    hold             126.5    126.5   142.5        -16.0
SS      ``est_data``     setup            32.3     32.2    54.5         -22.3
SS      ``est_data``     hold             113.2    113.2   130.1        -16.9
SS      ``slot_valid``   setup            13.9     13.9    34.9         -21.0
SS      ``slot_valid``   hold             55.1     55.1    74.5         -19.4
SS      ``res_data``     clock to output  376.4    376.4   395.2        -18.8
SS      ``pt_out_data``  clock to output  403.1    403.1   423.2        -20.1
FF      ``tone_data``    setup            -29.5    -29.5   -17.1        -12.3
FF      ``tone_data``    hold             100.1    100.1   110.7        -10.6
FF      ``est_data``     setup            -22.5    -22.5   -9.4         -13.1
FF      ``est_data``     hold             94.8     94.8    106.0        -11.2
FF      ``slot_valid``   setup            -30.0    -30.0   -17.7        -12.3
FF      ``slot_valid``   hold             57.1     57.0    69.2         -12.1
FF      ``res_data``     clock to output  234.8    234.8   246.5        -11.7
FF      ``pt_out_data``  clock to output  248.3    248.3   260.7        -12.4
======  ===============  ===============  =======  ======  ===========  ==========

All figures are in ps. "routed" is the block without derates and "routed,
OCV" with the 5% derates of sign-off (10% on the SRAMs). Without derates the
models equal the routed block within 0.1 ps. With them the block needs 10.6
to 22.3 ps more than its models state, so the chip must apply its own OCV derate to
the block's arcs or keep that much margin at these ports. The SRAMs have a
typical view only, so every arc through an SRAM is an estimate.
