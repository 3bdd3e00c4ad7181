Placed timing of both levels
============================

We took both levels through detailed placement at SS in ``func`` with the Makefile's own netlists,
four threads a run, and read the worst paths, the per-engine and per-lane report and the global
route after each run. All figures here are placed figures with ideal clocks and wires estimated from
placement. The top was placed against the partition's placed timing views. The rows of
``runs.csv`` named ``place-*`` belong to this record.

The outline was written afresh from the current synthesis (6,392 um2 of cells and 25,527 um2 of
macros at 63%), which gives a core of 276.48 x 185.76 um and a die of 280.8 x 190.08 um, against
280.8 x 187.9 um in the earlier runs.

Starting point
--------------

The flow as handed over legalized after ``repair_design`` and did no setup repair::

    hvn_switched  == worst slack -68.9 ps, tns -4082.7 ps
    hvn_top       == worst slack -367.1 ps, tns -90221.3 ps
    class lookup into u_switched          -268.9 ps  to u_switched/map_class[6]
    next state g_lane[1].u_lane.g_engine[1].u_engine   -63.7 ps

The partition missed on port paths from single flops (``vrd_match`` from an x1 scan flop, the E2
byte registers into ``map_byte``). The top missed on four kinds of path:

- ``pc_sw_iso`` to ``dec2_ready``, ``dec3_ready`` and ``scan_out[15:8]`` through the clamps
  (-367 ps), which should be a test path only
- the reset synchronizer output into the gated ready and valid outputs on both edges (-124 to
  -196 ps)
- the merger's verdict queues and credit counters (-190 to -230 ps)
- the class lookup of the partition's lanes (-269 ps) and of lane 1 (-164 ps)

Fixes kept
----------

- Setup repair after the first legalization, with a 10 ps margin for the tree and the routes.
  Scan flops may now change size and threshold, which the map byte registers needed.
- At the top the repair gave up early on the test path, which placement cannot mend. It now closes
  the ends within reach, at the higher repair effort. Neither setting helped the top alone
  (``place-20``, ``place-21``).
- The lane template steps a macro east by one site until its M4 supply bars end clear of the M5
  straps. One bank at each level had its bars end inside a strap, which left 109 and 218 M4-M5
  vias out. The memory grid's halo went from 1.08 to 0.81 um, so the rail at the edge of each top
  context memory's keep-out meets a strap again.

Regions tried and dropped
-------------------------

We tried every region that the floorplan asks for, with the group's members found by hierarchy and
grown by the logic wholly between them. None was kept:

- The detailed placer keeps every cell that is not a member out of a region, inclusive or not.
  Engine channels as regions took 4,000 um2 from the south half, where the top's 7,000 um2 of
  cells already fill about half of the free rows. Legalization failed at once, and with smaller
  boxes the merger spilled and TNS grew from -56 to -211 ns (``place-07``).
- Repair buffers join no group, so those inside a region were legalized up to 120 um away. Adding
  them to the region they stand in before each legalization cured that but not the crowding.
- The band left between the south macro row and the boundary is 7.8 um high. The class map with
  its read logic, clamps and the lanes' E2 registers is 845 um2, so a fence at 63% is a strip of
  172 x 7.8 um. The lookup into the partition came out at -285 ps with the fence alone and
  -146 ps with the clamp enable register inside it, against -184 ps without a fence, while the
  top's TNS grew from -56 ns to -129 ns and more and lanes 0 and 1 lost up to 140 ps
  (``place-09``, ``place-10``, ``place-14``).
- Port register boxes at the pins, three seeds each, left the top's TNS where it was (-48 to
  -61 ns against -44 to -56 ns) and the partition's slack 16 ps lower on average (``place-15`` to
  ``place-17``).

Without regions the placer puts the class map at the west end of the south half, beside the
configuration decoder that writes it, and the next-state loops close in every seed.

Before and after
----------------

The top's netlist differs between the two columns. The first was synthesized with the partition
as a black box, the second against the partition's placed view, as the Makefile now orders it. The
after column is seed 1 with seeds 2 and 3 in brackets.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - Before
     - After
   * - partition WNS
     - -68.9 ps
     - +16.8 ps (+11.9, +14.2)
   * - partition TNS
     - -4.08 ns
     - 0
   * - top WNS
     - -367.1 ps
     - -353.4 ps (-366.8, -345.2)
   * - top WNS without the ``pc_sw_iso`` test path
     - not measured
     - -195.6 ps
   * - top TNS
     - -90.2 ns
     - -27.6 ns (-34.8, -47.7)
   * - worst of the eight next-state loops
     - -63.7 ps
     - +3.5 ps (+13.2, +25.8)
   * - class lookup into the partition
     - -268.9 ps
     - -96.3 ps (-75.6, -175.0)
   * - class lookup of lanes 0 and 1
     - -5.5 and -163.6 ps
     - +45.7 and -15.9 ps
   * - missing M4-M5 vias, partition and top
     - 109 and 218
     - 0 and 0
   * - rails without a via
     - 2
     - 0
   * - placed cell area, partition and top
     - 1,725 and 7,021 um2
     - 1,796 and 7,228 um2

The global route after placement has no overflow at either level. Its tightest spot at the top
is 122% of what detailed routing can fill, on 3% of the die.

After the merger rework
-----------------------

The merger now reads its queue heads through one-hot pointers and an AND-OR multiplexer, and a
table-write pause starts from the registered last packet byte. With that RTL and the kept flow
(``place-26``) the top places at -359.9 ps with a TNS of -6.1 ns. Set aside the test path, its
worst slack is -103.4 ps, on the merger's credit registers, followed by the gated ready outputs
(-85 ps) and ``scan_en`` into the partition (-85 ps). The lookup into the partition is at -44.6 ps,
the lanes' lookups at +39.6 and +0.1 ps, and every next-state loop keeps 34 ps or more.

What stays open
---------------

The partition meets its target. The top misses by about 360 ps, and by about 100 ps once the test
path is set aside. None of the remaining paths can be closed by placement:

- Synthesis builds the clamp enable's test multiplexer (``scan_mode ? ~pc_sw_iso : pass``) with
  ``pc_sw_iso`` on a consensus term, so ``set_case_analysis 0`` on ``scan_mode`` does not block
  it. The same holds for the reset synchronizer's bypass of ``rst_n``.
- The gated ready outputs take the synchronizer's clock-to-output, the bypass multiplexer and three
  AND levels before the wire, about 280 ps of cells against 256 ps. The same synchronizer also
  gates the ``pe`` outputs on the east edge, 280 um from the ``dec`` pins.
- The merger's credit counters are logic-bound (a ripple of full adders in the credit path).
- The class lookup into the partition still misses by 45 ps. In the first runs its top share took
  650 to 700 ps from the clamp to the partition pin, against the plan's 430 ps, and the map read
  alone is some ten levels of cells.
- Before the rework, ``dec0_last`` reached lane 1's ``drained`` register through the configuration
  decoder without a port register (-155 ps). The registered pause has removed that path.

Not checked
-----------

- Hold, which is judged only after the clock tree.
- The top against the partition's routed views. The Makefile now builds those before the top, and
  the partition's global route currently stops on its setup check, so the top was placed in a
  separate build folder against the placed views.
- The layout pictures show macros, pins and the partition, but not the standard cells, which the
  picture script leaves out at this scale.
