R16: the rail under the estimate store, and slew after the last reroute
=======================================================================

This run takes R15's two open items, the static drop on VDD and the data-pin
slew limit, to their causes, and routes the result from a clean checkout with
an empty build folder. Synthesis to detailed routing ran with the flow of
commit ``c369350``, the routed ECO with that of ``f0d2a31`` (the commits
between them change the ECO, the sign-off target's arguments and the plan's
text; see Routed ECO). Synthesis, placement and the clock tree are the
same as in R15: the placed and tree databases have the same cells and the same
slack at every step (88,865 cells after the tree, 88,980 after the shift
repair, +1.5 ps and +14.3 ps at SS on placement estimates).

Static drop on VDD
------------------

Cause
~~~~~

Sign-off's drop map of R15 (``ir``, VDD) is bad in one row only. Worst drop by
row, in the band under the estimate store (x from 10 to 40 um):

.. code-block:: text

   y (um)   107.19  107.73  108.27  108.81
   drop      0.64%   0.79%   0.78%   3.25%

The row at y = 108.81 is the last one under the store's 2 um halo. Its VDD
rail had no via to M5 anywhere under the store: the core's M5 straps stop at
the macro grid's halo, and they ended at y = 108.828, 5 nm short of the via
stack that the rail at 108.81 needs (the rail one pitch lower, at 108.27, has
its vias). The rail was therefore fed along M1 and M2 alone, 0.018 um wide,
from beyond the store's two ends, some 16 um from the clock buffers that the
tree places there. The BUFx24 and BUFx16f side by side draw 52 uW between them,
and the rail showed 2.5% even where no clock buffer stands. In R14 that row
held no large buffer, so the fault did not show.

Fix
~~~

The macro grid's halo above and below a macro is now 1 um (``GRID_HALO_Y``),
inside the 2 um placement halo; beside a macro's pin edge it stays 2 um. Every
rail that carries cells then reaches its strap. On the power-grid database the
change adds 7 VDD and 1 VSS via stacks to M5, three of them on the rail under
the estimate store (at x = 14.6, 25.4 and 36.2 um), and moves nothing else.

Data-pin slew
-------------

Cause
~~~~~

The global-route stage repaired slew on its estimate, then routed the whole
repaired design again, and nothing repaired slew after that pass. In R15 the
stage's own report after the reroute lists 8 pins over the limit, worst
``place16345/A`` at 556.8 ps (two-pin nets of 100 to 170 um from BUFx3
placement buffers), and detailed routing left them at up to 391.8 ps.

Fix
~~~

* The global-route stage repairs slew once more after the full reroute, in an
  incremental route.
* The routed ECO reads the extracted parasitics and buffers any net whose slew
  is over 90% of the limit, in the session and incremental route of its hold
  cells. On R15's routed database (a trial, not a sign-off run)
  ``repair_design`` took the 8 pins to 1 (``place17227/A``, 109 um from a
  BUFx3, 353.5 ps extracted and 332.3 ps after the repair, since the repair
  sizes on its own wire estimate). A pin still over the limit now gets a
  BUFx4f halfway to its driver; on the same database that left none before
  the new route.

Global route and routing
------------------------

The global-route stage ran as in R15 up to the full reroute (setup -29.3 ps at
SS and hold -11.4 ps at FF before repair, -69.1 / +7.4 ps after repair and
reroute). Its new slew repair after the reroute found 4 nets and added 6
buffers; the threshold swaps then gave +5.0 ps at SS. The stage's electrical
report after the reroute is empty, where R15's listed 8 pins up to 556.8 ps.

Detailed routing converged in 37 minutes 51 seconds on 8 threads (peak
30.4 GB), 604,470 um of wire and 860,687 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16362.
   [INFO DRT-0199]   Number of violations = 1796.
   [INFO DRT-0199]   Number of violations = 851.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

Routed ECO
----------

Extracted before the ECO: setup -19.54 ps at SS, hold -7.60 ps at FF, and two
pins over the slew limit (``place16435/A`` 361.4 ps, ``place16415/A`` 337.6 ps).
The swap session chose 13 threshold swaps (+3.11 ps at SS on its own). The
cell session buffered 6 nets (``repair_design``, 2 violations to 0, none left
for a halfway buffer) and put two hold cells before estimate-store inputs.

Its first detailed route, with the in-session retry of commit ``d54639a``,
stopped in the third iteration with DRT-1231 on ``u_tone_store.prb[2]_reg/SE``
(net ``net17709``, which no edit touched). The retry in the same session took
that net's wires off and routed again, but stayed at 475 violations for 20
iterations, all but a few of them M1 and M2 spacing between clock nets (the
gate copies' trees) and the rails. R15's ECO route had met the same 475 in
its first two iterations and cleared them in its fourth. The retry was
therefore changed (commit ``f0d2a31``): the session writes the net to a file
and stops, and the stage starts a fresh session from the routed database that
takes that net's wires off with the edited ones. That second session was run
by the stage's own commands with the net already in the file, since the first
attempt's result was known, and routed clean in 29 minutes 48 seconds (peak
32.5 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 798.
   [INFO DRT-0199]   Number of violations = 479.
   [INFO DRT-0199]   Number of violations = 474.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco slack SS setup -19.54 -> -18.57 ps, FF hold -7.60 -> 6.80 ps before the swaps, 8 new cells, slew violations 2 -> 0, 0 routing violations
   eco: 13 threshold swaps applied to build/rpdcch/5_3_hold.odb

The swap session's choice is the same file in both attempts. The final stage
read +3.0 ps at SS and +4.0 ps hold at FF.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from the clean checkout at commit
``b3562c8`` (the flow of ``f0d2a31`` with R16's views and pictures, and an
empty ``signoff/pending``), beside the lock: every own check passed and
sign-off gave ``SIGNOFF PASS rpdcch: 30 passed; not applicable: frozen,
antenna, levels, record`` (``runs/signoff.csv``). Worst slack from sign-off's
timing reports:

.. list-table::
   :header-rows: 1

   * - item
     - R15
     - R16
   * - setup, worst at SS / TT / FF (ps)
     - +6.0 / +113.3 / +155.4
     - +3.0 / +110.7 / +154.2
   * - hold, worst at SS / TT / FF (ps)
     - +34.1 / +17.7 / +4.7
     - +30.7 / +19.9 / +6.8
   * - data-pin slew, worst at SS / FF (limit 320 ps)
     - 391.8 on 8 pins / 345 on 2 pins
     - 279.1 / 298.0, no violation
   * - static drop VDD / VSS
     - 3.25% (22.8 mV) / 1.45%
     - 2.59% (18.1 mV) / 1.44% (10.1 mV)
   * - worst VDD instance
     - ``clkbuf_4_2__f_clk_regs`` (19.5, 108.8)
     - soft buffer 1's SRAM (164.6, 149.4); the clock buffer 1.32%
   * - own check ``port-clock`` at SS / FF
     - within 22.1 / 22.8 ps
     - within 25.3 / 25.8 ps
   * - metric recursion, setup SS / hold FF (``review-paths``)
     - +22.9 / +32.0 ps
     - +16.4 / +31.7 ps
   * - power at TT (workload)
     - 72.4 mW
     - 72.4 mW
   * - wire
     - 609,602 um
     - 604,484 um

The own checks ``four-state``, ``scan-shift``, ``port-clock``,
``review-paths``, ``vt-mix`` (SLVT 3.0%) and ``outline`` (51.8%) pass. Faults:
23 of 23 planted faults failed their checks in this run. The release run
(``signoff run signoff/rpdcch.toml --release`` at the same commit, its own
output folder) gave ``SIGNOFF PASS rpdcch: 31 passed``: all 27 faults,
the four planted only at a release included, and the figures equal to the
record.

Noticed and left
----------------

* Setup at SS is met by 3.0 ps and hold at FF by 6.8 ps. The ECO's threshold
  swaps (13) gave the setup; the hold cells gave the hold.
* Every routed ECO so far has met some 475 violations in its first detailed
  route iterations, M1 and M2 spacing between the clock gate copies' tree nets
  and the rails, which the router clears once it reaches its later iteration
  modes. The main detailed route does not show them. Their cause was not
  traced; sign-off's ``routing`` notes that nets with a non-default rule are
  held to the LEF's spacing there, not to the rule's.
* The SRAM clocks arrive 17 to 38 ps after the mean register clock at FF
  (review row CG-3 stays open).
