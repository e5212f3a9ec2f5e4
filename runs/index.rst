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
