Power grid for the bump array
=============================

The first whole sign-off read a static drop of 17.6% on ``VDD``, 30.9% on
``VDD_SW`` and 25.1% on ``VSS`` at the top, against the top's share of 2.0%.
The partition read 0.35% and 0.37% against its 0.4%. We sized the grid of both
levels again, rebuilt the layout from the sources of commit bf237cc, and ran
sign-off's power, ir and grid checks at both levels (runs ``ir-01`` and
``ir-02`` of ``runs.csv``). Figures rest on the assumed macro power and the
typical-only memory views, so they are estimates.

Causes
------

We traced the drop with the per-segment currents of the report folder
(``ir/NET.current.csv``) and with OpenROAD's ``analyze_power_grid`` in a
scratch folder, fed with sign-off's instance powers, resistances and feed
points. It gave the first run's three figures to the last digit. Three
causes stood out.

- **Thin mesh and point feeds.** M8 and M9 had one 1.6 um strap of each net
  every 25 um. At 0.4 ohm a square that is 6.25 ohm a square for each net and
  layer, and each bump fed its strap over one 1.6 um square, so about 25 mA
  spread out from a point. Average drop on ``VDD`` was 90 mV of 111 mV.
- **The partition drawn at its centre.** The analysis draws a block's current at
  the centre of each of its supply pin shapes. The partition's pins were
  whole M6 straps (34 of each net), so its 145 mA went into one line at
  x = 147.1 um, through the one top M7 strap next to it. Fed over the whole
  of M9, ``VDD_SW`` still read 1.96%, with 3.8 mA in each M6 segment beside
  the centre::

      M6,145.2600,153.7170,M6,147.0960,153.7170,3.800e-03

- **Context memories.** A 64x21 memory draws 4 mW through 5.5 um of width.
  Two M5 straps of each net crossed it, and the nearest M7 strap could be
  5.4 um away along M6.

Fixes
-----

- M8 and M9 are 1.92 um straps every 3 um, alternating between the two nets of
  a region, close to the layers' 2 um width limit at the 1 um spacing that it
  needs. That is 1.25 ohm a square for each net and layer.
- Each bump is fed over every M9 strap of its net under a 20 um square pad, in
  squares of the strap's width (190, 150 and 360 points for 7, 5 and 12 bumps).
- The partition's M6 pins are written as abutting pieces of 10.8 um, so the
  analysis spreads its current along its width. The metal is unchanged, and
  the partition's own drop stayed at 0.35% and 0.37%.
- Over the partition, where no top signal routes, M7 joins every M6 pin every
  2.7 um (3,264 vias on ``VDD_SW`` against 816), clear of the pin cuts.
- The context memories get M5 straps every 0.54 um and a pair of M7 straps of
  their own, as in the partition.

M7 over the always-on half stays at 10.8 um. Our own analysis gave 1.27% on
``VDD`` with it at 5.4 um and 1.29% with the pairs over the context memories
alone, so the signal tracks were kept.

Results
-------

::

    drop/VDD pass 1.2843 % (at most 2), 8.09 mV at g_lane[0].u_lane.u_context.u_ram.u_ram (14.095, 80.352)
    drop/VDD_SW pass 0.21603 % (at most 2), 1.36 mV at u_switched (150.413, 141.567)
    drop/VSS pass 1.0217 % (at most 2), 6.44 mV at g_lane[1].u_lane.u_context.u_ram.u_ram (137.539, 80.352)

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - before
     - after
     - share
   * - ``VDD``
     - top
     - 17.6%
     - 1.28%
     - 2.0%
   * - ``VDD_SW``
     - top
     - 30.9%
     - 0.22%
     - 2.0%
   * - ``VSS``
     - top
     - 25.1%
     - 1.02%
     - 2.0%
   * - ``VDD`` (``VDD_SW`` at the top)
     - partition
     - 0.35%
     - 0.35%
     - 0.4%
   * - ``VSS``
     - partition
     - 0.37%
     - 0.37%
     - 0.4%

Summed over the levels, the project's own check reads 0.57% on ``VDD_SW``
and 1.40% on ``VSS`` at peak load against 2.4%::

    VDD_SW     0.216        0.349   0.565    0.706  (estimate: macro powers are assumed)
    ir sum: PASS

The worst points are now the context memories of lanes 0 and 1. Both levels
still route with no router marker, and sign-off's DRC, LVS and routing checks
pass at both. After the detailed route the top's setup is -27.4 ps (TNS
-0.40 ns) against -33.8 ps (TNS -0.60 ns) before, and hold +9.1 ps. The
global router counted 2,041 gcells over the reduced capacity against 1,097,
and none over the full one. We did not trace the rise to the grid. The gcells
lie along the boundary band as before, and 108 of them beside the context
memories. The partition's timing is unchanged (-3.4 ps, hold -2.0 ps).

Open and unchecked
------------------

- The top's sign-off takes the partition's power from a partition run whose
  inputs hold the partition's GDS. A run of power, ir and grid alone does not,
  so our first top run counted the partition at 0 mW. The figures above come
  from a top run after a partition run that included lvs.
- The three ``hvn_top:ir`` rows and the ``ir-drop`` row of the pending list
  now fail as stale, since nothing fails under them.
- The 20 um pad is an assumption. With 16 um pads our own analysis read about
  0.1% more on each rail.
- Current density is not judged.
