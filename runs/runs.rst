Runs
====

Each row is one run of the physical flow. Slack is setup at the slow corner
with ideal clocks, at placement unless the column says otherwise. The last
slack column covers every path group, the reset paths to the ports among them.
Area is the placed standard-cell and macro area as the router reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS core / fab (ps)
     - TNS core (ps)
     - WNS all groups (ps)
     - Core WNS at global route (ps)
     - Hold
     - Overflow (gcells)
     - DRC
     - Area (um2)
   * - trial_floorplan
     - trial, 2,692 flops
     - global route, overflow
     - -174 / +664
     - -395
     - not kept
     - not kept
     - not run
     - 9,444
     - not run
     - 52,044
   * - place_channel10
     - 71,110 cells, 22,650 flops
     - global route, overflow
     - +40 / +479
     - 0
     - -211
     - -143
     - not run
     - 8,161
     - not run
     - 63,906
   * - place_channel14
     - 71,110 cells, 22,650 flops
     - global route, overflow
     - +24 / +478
     - 0
     - -200
     - -215
     - not run
     - 1,157
     - not run
     - 63,870
