Runs
====

Each row is a run that decided something. Slack is setup at SS with ideal clocks unless the stage is later.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r001
     - 11f1c36
     - lane, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,888 lane cells, 2,363 top cells
   * - r002
     - 11f1c36
     - lane
     - detailed placement
     - +118.1
     - 0
     - not run
     - 0
     - not run
     - 24,607 core
