Runs
====

Each row is a run of the flow that decided something. Slack is at SS in mode
``func`` with 5% on-chip variation and 28 ps of setup uncertainty, with ideal
clocks before the clock tree. Hold is at FF once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `first_synthesis`_
     - 35c1102
     - detailed placement
     - -8.4
     - -73.6
     - not run
     - not run
     - not run
     - 84,384
     - 15,854
   * - `two_lanes`_
     - 1475ca7
     - detailed placement
     - +12.2
     - 0
     - not run
     - not run
     - not run
     - 69,592
     - 13,740

.. _first_synthesis: first_synthesis.rst
.. _two_lanes: two_lanes.rst
