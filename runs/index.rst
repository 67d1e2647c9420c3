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
   * - :doc:`005 <005-first-full-pass>`
     - 8d17c6e
     - GDS, whole sign-off run
     - -0.408
     - -0.769 (outputs)
     - -0.065 (shift)
     - 0
     - 0
     - 620,726
   * - :doc:`006 <006-signoff-run>`
     - ae9e5b6
     - GDS, whole sign-off run
     - 0.031
     - 0
     - 0.049
     - 0
     - 0
     - 630,205
   * - :doc:`007 <007-signoff-after-flow-fixes>`
     - 6f56210
     - GDS, whole sign-off run
     - 0.175
     - 0
     - 0.040
     - 0
     - 0
     - 632,799
   * - :doc:`008 <008-run-of-record>`
     - 6ee136c
     - GDS, whole sign-off run (SIGNOFF PASS, recorded)
     - 0.125
     - 0
     - 0.015
     - 0
     - 0
     - 633,057
   * - :doc:`009 <009-repeat-run>`
     - 3fe1e0a
     - GDS, whole sign-off run (SIGNOFF PASS, repeats 008 exactly)
     - 0.125
     - 0
     - 0.015
     - 0
     - 0
     - 633,057
   * - :doc:`010 <010-release>`
     - d715fd7
     - GDS, whole sign-off run at release 1.0 (SIGNOFF PASS, repeats 008 exactly)
     - 0.125
     - 0
     - 0.015
     - 0
     - 0
     - 633,057
   * - :doc:`011 <011-eco-development>`
     - 9087e1b to 05f52d2
     - release 1.1: ECO on release 1.0's routed database, development rounds
     - -1.178 to -0.011
     - -8.737 to -0.011
     - 0.019
     - up to 2 in a few gcells (allowed; detailed routing clean)
     - 0
     - about 658,000
   * - :doc:`012 <012-both-releases-first>`
     - ca8cfc7
     - GDS, whole sign-off runs of release 1.0 (PASS) and 1.1 (FAIL)
     - -0.011 (1.1)
     - -0.011
     - 0.023
     - 0
     - 0
     - 658,046 (1.1)
   * - :doc:`013 <013-release-1.1>`
     - ae78a3a
     - GDS, whole sign-off runs of release 1.0 (PASS) and 1.1 (FAIL: electrical)
     - 0.006 (1.1)
     - 0
     - 0.023
     - 0
     - 0
     - 658,047 (1.1)
   * - :doc:`014 <014-eco-development-1.2>`
     - 3665ac8 to 67f268f
     - release 1.2: development layouts of the ECO
     - -0.908 to +0.050
     - -4.758 to 0
     - 0.002 to 0.036
     - 0 (the ECO's global route)
     - 0
     - about 651,600
   * - :doc:`015 <015-release-1.2>`
     - 11998c9
     - GDS, whole sign-off runs of release 1.0 (PASS) and 1.2 (PASS)
     - 0.047 (1.2)
     - 0
     - 0.023
     - 0
     - 0
     - 651,595 (1.2)
   * - :doc:`016 <016-eco-development-1.3>`
     - 4efd6d9 to 3c302a7
     - release 1.3: development layouts of the ECO
     - +0.079 to +0.175 (stage)
     - 0
     - 0.002 to 0.189 (stage)
     - 0 (the ECO's global route)
     - 0 to 82 (blockages)
     - not recorded
   * - :doc:`017 <017-release-1.3>`
     - d65f675
     - GDS, whole sign-off runs of release 1.0 (PASS) and 1.3 (PASS)
     - 0.140 (1.3)
     - 0
     - 0.015
     - 0
     - 0
     - 651,930 (1.3)
   * - :doc:`018 <018-release-1.4>`
     - eac3e7f
     - release 1.0 whole sign-off run (PASS); the ECO stopped in its detailed route; 1.4 from a development layout
     - 0.189 (1.4, development)
     - 0
     - 0.015
     - 0 (the ECO's global route)
     - 0
     - 651,473 (1.4, development)
   * - :doc:`019 <019-release-1.4>`
     - e650671
     - GDS, whole sign-off runs of release 1.0 (PASS) and 1.4 (PASS)
     - 0.176 (1.4)
     - 0
     - 0.016
     - 0 (the ECO's global route)
     - 0
     - 651,580 (1.4)
   * - :doc:`020 <020-release-1.4>`
     - 3b3371a
     - GDS, whole sign-off runs of release 1.0 (PASS) and the ECO (FAIL, routing)
     - passed (repair stage +0.180)
     - 0
     - passed
     - 0 (the ECO's global route)
     - 9,761 router markers at sign-off
     - not recorded
   * - :doc:`021 <021-release-1.5>`
     - ed51d07
     - GDS, whole sign-off runs of release 1.0 (PASS) and 1.5 (PASS)
     - 0.208 (1.5)
     - 0
     - 0.016
     - 0 (the ECO's global route)
     - 0
     - 651,769 (1.5)
