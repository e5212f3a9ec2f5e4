R02: first placement on the designed floorplan
==============================================

.. image:: r02_placement.png

The full RTL (commit f522949) was taken through ``make place`` at eight
threads: synthesis, floorplan from the synthesized area at 52% and 1.5:1,
macro placement by script, power grid, taps, scan swap, timing-driven global
placement with the port and ACS register columns pre-placed, scan stitching
by location, repair and detailed placement. It took 16 min 52 s, 13 min of it
in global placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 74,615 (9,710 flops, 392 clock gates)
   * - die and core
     - 236.736 x 159.840 um and 232.416 x 155.520 um (1.494:1)
   * - starting utilization
     - 51.7%
   * - placed cells, utilization
     - 78,278, 56%
   * - SLVT cells
     - 1,264 (1.6%)
   * - func setup at SS, WNS and TNS
     - -4.2 ps, -12.3 ps
   * - func hold (ideal clock)
     - +11.4 ps
   * - shift setup and hold
     - +399 ps, +11.4 ps
   * - metric recursion (ACS loop)
     - +36.6 ps
   * - slew, capacitance, fanout violations
     - 0

The first placement, before setup repair, missed by 271 ps on the same
endpoints. All five remaining violations start at one working-set bit and end
at the combiner's Booth-encoded tone operands. The path runs through the
operand rounder, whose shift amount comes from ``TONE_SHIFT``, and then the
Booth encoding, in one cycle:

.. code-block:: text

   Startpoint: u_cand_gather.work[362]_reg
   Endpoint: u_combiner.g_output[0].g_antenna[0].u_products.one[11]_reg
        0.0 ^ u_cand_gather.work[362]_reg/CLK (SDFHx4_ASAP7_75t_SL)
      179.8 ^ place19089/Y (BUFx12f_ASAP7_75t_SL)
      ...
      648.4 v _091975_/Y (OR2x2_ASAP7_75t_SL)

The miss is within the 5% of the period allowed at placement. The working set
is constant during a search, but no multicycle path is declared on it,
because a proof or an assertion would be needed. If the miss grows after the
clock tree, the rounder's shift will be decoded one cycle earlier in the RTL.

Checks
------

``make check-floorplan`` passes (utilization, halos, pin sides, macro
orientation and flush placement, 16 chains with 15 on ``clk`` and one on
``pclk``, routing layers). ``signoff run --early`` passes lock, placement,
constrained, exceptions and sdc on ``3_place.odb``.

Not checked at this stage: the fast corner, the clock tree, IR drop and
routing. ``make outline`` reports 55-56% on the placed database, because the
scan flops and placement buffers come after the core is sized; the
specification's 52% is met at the floorplan (51.7%).

The picture was drawn by ``scripts/layout_picture.py`` from the placed DEF.
