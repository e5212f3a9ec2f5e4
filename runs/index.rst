Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
specification's uncertainty; placement runs use ideal clocks. Area is standard
cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - a073705
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,501
     - ``r01_first_synthesis.rst``
   * - R02
     - f522949
     - detailed placement
     - -4.2
     - -12.3
     - +11.4
     - not run
     - not run
     - 20,041
     - ``r02_placement.rst``
   * - R10
     - 6b26b70
     - detailed routing, stopped in the second pass
     - -410.4 (global route)
     - not read
     - -32.8 (FF)
     - 0
     - 6,174 (router, unfinished)
     - not read
     - ``r10_backend.rst``
   * - R11
     - 1dbb56b
     - detailed routing, trial sign-off
     - -54.3
     - -298
     - -4.0 (FF)
     - 0
     - 0 (router), drc passed
     - 21,012
     - ``r11_clock_tree.rst``
   * - R12
     - 47f30bc
     - final, full sign-off
     - -4.6
     - -4.6
     - -0.6 (FF)
     - 0
     - 0 (router), drc passed
     - 20,973
     - ``r12_signoff.rst``
   * - R13
     - 5fc412f
     - bench and synthesis at MULTIPLIERS 4 and 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r13_multipliers.rst``
   * - R14
     - 7a2a44d
     - final, routed ECO, full sign-off
     - +7.0
     - 0
     - -6.8 (FF)
     - 0
     - 0 (router), drc passed
     - 21,013
     - ``r14_closure.rst``
   * - R15
     - f79a099
     - final, routed ECO with hold cells, full sign-off
     - +6.0
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router), drc passed
     - 21,343
     - ``r15_tree_hold.rst``
   * - R16
     - f0d2a31
     - final, routed ECO with slew buffers and hold cells, full sign-off, release 1.0
     - +3.0
     - 0
     - +6.8 (FF)
     - 0
     - 0 (router), drc passed
     - 21,354
     - ``r16_grid_slew.rst``
   * - R17
     - 64208eb, 1ee72da
     - final, built from a clean checkout, routed ECO with capture skew, full sign-off, release 1.0.1
     - +2.8
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router), drc passed
     - 21,348
     - ``r17_repeat.rst``
   * - R18
     - 77f9d5f
     - final, from an empty build folder at the release 1.0.1 commit, full sign-off and release run; layout equal to R17's
     - +2.8
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router), drc passed
     - 21,348
     - ``r18_clean_release.rst``
   * - R19
     - e8f4d9f
     - functional ECO of release 1.1 on release 1.0.1's routed database, final and views, own checks, sign-off in part
     - +3.0
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 21,373
     - ``r19_eco.rst``
   * - R20
     - 3140d2a
     - final from an empty build folder with the SRAMs at their corner ratios, full sign-off with record; ECO of release 1.1 on it, full sign-off with record
     - +3.0 (ECO +3.3)
     - 0
     - +4.3 (FF)
     - 0
     - 0 (router), drc passed
     - 21,357 (ECO 21,381)
     - ``r20_sram_corners.rst``
