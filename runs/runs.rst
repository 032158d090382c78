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

   * - `clock_tree_and_routing`_ (first routed)
     - fe8bc92
     - GDS
     - +32.0
     - 0
     - -11.3 (shift)
     - 0
     - 0
     - 76,025
     - 15,608
   * - `clock_tree_and_routing`_ (final)
     - fe8bc92
     - GDS
     - +29.7
     - 0
     - +10.3
     - 0
     - 0
     - 76,110
     - 15,612

   * - `eco_shift_hold`_ (rebuilt shift-hold miss, ECO stage)
     - ab0e5b0
     - ECO
     - +29.7
     - 0
     - -22.6 to +10.7
     - not run
     - 0
     - 76,221
     - not run
   * - `whole_signoff`_ (scan ports on their own clock, two-mode repair)
     - ab0e5b0
     - GDS
     - +36.5
     - 0
     - +6.0
     - 0
     - 0
     - 76,990
     - 15,635

   * - `release`_ (``make signoff`` from a clean clone)
     - c53a042
     - GDS
     - +36.5
     - 0
     - +6.0
     - 0
     - 0
     - 76,990
     - 15,635

   * - `power_1_1`_ (SRAM clock gates, whole sign-off, 52.2 mW)
     - c844d0b
     - GDS
     - +36.8
     - 0
     - +9.4
     - 0
     - 0
     - 76,677
     - 15,618
   * - `release_1_1`_ (``make signoff`` from a clean clone)
     - 9545ed6
     - GDS
     - +36.8
     - 0
     - +9.4
     - 0
     - 0
     - 76,677
     - 15,618
   * - `eco_1_2`_ (functional ECO of release 1.2 on the routed 1.1 database, whole sign-off of ``ullapool_eco``)
     - ba44969
     - GDS
     - +36.7
     - 0
     - +9.4
     - 0
     - 0
     - 76,787
     - 15,637
   * - `release_1_2`_ (``make signoff`` from a clean clone, both layouts; ``--release`` on ``ullapool_eco``)
     - ba44969
     - GDS
     - +36.7
     - 0
     - +9.4
     - 0
     - 0
     - 76,787
     - 15,637
   * - `release_1_3`_ (respin: ``make signoff`` from a clean clone, ``--release``, ``--record``)
     - b994dde
     - GDS
     - +34.0
     - 0
     - +9.0
     - 0
     - 0
     - 78,186
     - 15,823
   * - `release_1_4`_ (metal-only change: ``make signoff`` from a clean clone, ``--release``, ``--record``)
     - da51cb1
     - GDS
     - +34.0
     - 0
     - +9.0
     - 0
     - 0
     - 78,186
     - 15,823
   * - `release_1_5`_ measurement: the 1.3 layout timed at 833 ps with the grade's constraints
     - de4064e
     - GDS (1.3)
     - -78.1
     - -35,200
     - not run
     - 0
     - 0
     - 78,186
     - 15,823
   * - `release_1_5`_ (1.2 GHz grade, attempt 1: ``make grade-layout``, whole sign-off with ``--record``)
     - 6bdd425
     - GDS
     - +26.9
     - 0
     - +8.2
     - 0
     - 0
     - 77,627
     - 15,912
   * - `release_1_5`_ (1.2 GHz grade: ``make signoff`` from a clean clone, ``--release``, ``--record``)
     - bd705cd
     - GDS
     - +26.9
     - 0
     - +8.2
     - 0
     - 0
     - 77,627
     - 15,912
   * - `release_1_6`_ (four-lane derivative, attempt 1: ``make l4-layout``, whole sign-off, then ``--record``)
     - e9065c9
     - GDS
     - +31.6
     - 0
     - +9.4
     - 0
     - 0
     - 113,067
     - 21,007
   * - `release_1_6`_ (four-lane derivative: ``make signoff`` from a clean clone, ``--release``)
     - 82db456
     - GDS
     - +31.6
     - 0
     - +9.4
     - 0
     - 0
     - 113,067
     - 21,007
   * - `release_1_7`_ (bench grown, all four levels: ``make signoff`` from a clean clone, ``--release`` on ``ullapool`` and ``ullapool_4lane``)
     - 395bae2
     - GDS
     - as 1.3 to 1.6
     - as 1.3 to 1.6
     - as 1.3 to 1.6
     - 0
     - 0
     - as 1.3 to 1.6
     - as 1.3 to 1.6
   * - `release_1_8`_ (first release run, stopped after ``ullapool``: its sign-off passed, ``check-views`` failed on ``ring_rst_n`` against ``clk``)
     - 401ea69
     - GDS
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
   * - `release_1_8`_ (``ullapool``, the 1.3 sources: ``make signoff`` from a clean clone with ``--record``)
     - 884ff3e
     - GDS
     - +28.3
     - 0
     - +9.9
     - 0
     - 0
     - 78,727
     - 15,847
   * - `release_1_8`_ (``ullapool_metal``, the 1.4 sources by the 1.3 flow: the same run)
     - 884ff3e
     - GDS
     - +33.2
     - 0
     - +10.2
     - 0
     - 0
     - 78,678
     - 15,861
   * - `release_1_8`_ (``ullapool_1200``, 1.2 GHz grade: the same run)
     - 884ff3e
     - GDS
     - +32.8
     - 0
     - +6.0
     - 0
     - 0
     - 78,983
     - 15,957
   * - `release_1_8`_ (``ullapool_4lane``: the same run)
     - 884ff3e
     - GDS
     - +29.6
     - 0
     - +8.9
     - 0
     - 0
     - 113,471
     - 21,057

Whole sign-off runs on the final layout are in `whole_signoff`_, and the
project's own checks in `own_checks`_. The slack of the eight rows before
the 1.5 rows is the sign-off's; the flow's own extraction read +29.8 ps and
+7.0 ps for 1.0, +29.4 ps and +9.5 ps for 1.1 and 1.2, and +26.9 ps and
+10.0 ps for 1.3 and 1.4. The 1.0 to 1.2 release runs rebuilt the layout of the row above them byte for
byte, and the 1.2 release run the 1.1 layout as well. The 1.3 release run
recorded its figures with ``--record`` in a third sign-off of its build, and
they are those that the development build of its commit had given. The 1.4
row is the metal-only change of the 1.3 layout, which its release run
rebuilt byte for byte first; the change routes 96 nets again and adds no
cell, so the cell count and area are those of 1.3. The power of each
release is broken down in `power_1_0`_ and `power_1_1`_, and for 1.3 and
1.4 in `release_1_3`_ and `release_1_4`_. The 1.5 rows are the 1.2 GHz
grade, timed at 833 ps with 25 ps of setup uncertainty; the measurement row
is the flow's own extraction of the 1.3 layout, and the grade's rows the
sign-off's (the flow read +22.7 ps and +9.0 ps), with its power in
`release_1_5`_. The 1.6 rows are the four-lane derivative in its own outline, with the
sign-off's slack (the flow read +25.7 ps and +9.8 ps) and its power in
`release_1_6`_. The 1.7 row rebuilt the four layouts of 1.3 to 1.6 byte for
byte (but the dates in the GDS) with a grown bench, and every recorded
figure held (`release_1_7`_).

.. _first_synthesis: first_synthesis.rst
.. _two_lanes: two_lanes.rst
.. _clock_tree_and_routing: clock_tree_and_routing.rst
.. _whole_signoff: whole_signoff.rst
.. _own_checks: own_checks.rst
.. _eco_shift_hold: eco_shift_hold.rst
.. _release: release.rst
.. _power_1_0: power_1_0.rst
.. _power_1_1: power_1_1.rst
.. _release_1_1: release_1_1.rst
.. _eco_1_2: eco_1_2.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst
.. _release_1_4: release_1_4.rst
.. _release_1_5: release_1_5.rst
.. _release_1_6: release_1_6.rst
.. _release_1_7: release_1_7.rst
.. _release_1_8: release_1_8.rst
