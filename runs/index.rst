Runs
====

Each run that decided something, with its record. Slack is the worst setup
slack at the slow corner; hold is not timed before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001 <001-first-synthesis>`
     - d3628cb
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 492,246
   * - :doc:`002 <002-first-placement>`
     - d3628cb
     - detailed placement
     - -4.146
     - -459.3
     - not timed
     - not run
     - not run
     - 544,051
   * - :doc:`003 <003-placement-closed>`
     - 8d17c6e
     - detailed placement, global-route estimate
     - -0.027
     - -0.027
     - not timed
     - 0
     - not run
     - 564,890
   * - :doc:`004 <004-lane-timing>`
     - 8d17c6e
     - ``edge_lane`` synthesis
     - 1.676 (worst group, buffered)
     - 0
     - not timed
     - not run
     - not run
     - 64,969
