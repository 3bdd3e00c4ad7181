Runs
====

Setup is at SS and hold at FF, on extracted wires from detailed routing on and on global routes
before it. Overflow counts gcells over the reduced capacity of the global route, none of them over
the full capacity. Router markers are those of the router's own checker, and area is the cell area
over the core. Each run's record gives the causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router markers
     - Area
   * - First routes of both levels
     - hvn_switched
     - GDS
     - -35.5 ps (sign-off -41.3)
     - -1,563 ps
     - 1.8 ps (sign-off 5.0)
     - 5
     - 882 (sign-off 2)
     - 1,750 um2, 61.3%
   * - First routes, second placement
     - hvn_switched
     - global route, stopped on setup
     - -85.4 ps
     - -15,858 ps
     - 1.1 ps
     - 2
     -
     - 1,780 um2, 61.4% placed
   * - First routes of both levels
     - hvn_top
     - global route, stopped on setup
     - -398.2 ps
     - -1,607,601 ps
     - -71.7 ps
     - 5,186
     -
     - 7,130 um2, 86.3% placed
