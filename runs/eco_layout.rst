ECO layout of release 1.1
=========================

Release 1.1 changes one rule of the normalizer: a plain tab no longer raises
the control flag. The change reaches four registers at each level
(``update_raised[0]`` and ``value_flags[0]`` of both lanes), so each level's
routed release database takes a patch of about 25 new cells and 9 removed ones
(``make eco-layout``, ``flow/eco_change.tcl``). Every release cell keeps its
master and place. We ran the stage on the cone patches that
``scripts/eco_cones.py`` wrote at commit a3bc379, the partition first and then
the top on the partition's ECO views. Timing is the routed timing step
(``eco_timing.rpt``), setup at SS and hold at FF.

First round
-----------

The partition read -130.8 ps at SS on the first round (commit f637309), with
new cells placed at the mean centre of their nets::

    g_lane[1].u_lane.u_normalizer.value_flags[0]$_SDFF_PP0_/D    934.04 1064.82 -130.78 (VIOLATED)
    g_lane[0].u_lane.u_normalizer.value_flags[0]$_SDFF_PP0_/D    909.90  997.19  -87.28 (VIOLATED)
    g_lane[1].u_lane.u_normalizer.update_raised[0]$_SDFF_PP0_/D  932.19 1011.54  -79.34 (VIOLATED)
    g_lane[1].u_lane.u_normalizer.map_byte[5]$_SDFF_PP0_/D       925.16  949.51  -24.36 (VIOLATED)

Two causes showed in the worst path. The patch reads the input byte from the
``e1_data`` registers' own outputs, where the release netlist reads a buffered
copy, and the new AND4 that decodes the tab sat 50 um from ``e1_data[6]``. That
output went from 0.6 fF to 8.9 fF and from 83 ps to 147 ps, which also slowed
release paths from the same register (``map_byte[5]``, ``nrm_data[5]``). The
patch also puts three new gates (an inverter, an AO221 and an OA331 or NOR2)
behind the late control term (``_1190_``, 922 ps), where the release netlist
had one.

Fixes
-----

We made three changes to the stage, each run in full:

- A new input on a signal that release buffers carry is moved to the copy
  whose driver lies nearest the new cell.
- New pins with under 25 ps of setup slack on placement wires count ten times
  when the new cells are placed, so the chain behind the control term sits
  between ``_1190_`` and the register.
- Where the routed timing step shows a miss (``ECO_REPAIR_TIMING_LEVEL``), new
  cells on a failing path take the SLVT cell of the same size. The footprint
  stays, so no wire changes.

A first try at sizing with the router's repair command was dropped, because it
resized and buffered release cells although they were marked do-not-touch.
The stage stopped on its own check that no release cell moved or changed.

.. list-table::
   :header-rows: 1

   * - partition round
     - setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
   * - release 1.0
     - +4.5
     - 0
     - +6.1
   * - centres of nets
     - -130.8
     - -341.0
     - +6.1
   * - and nearest buffered copy
     - -98.4
     - -208.0
     - +6.0
   * - and SLVT on failing new cells
     - -30.5
     - -31.6
     - +6.0
   * - and late pins weighted, without SLVT
     - -81.7
     - -148.1
     - +6.0
   * - all three (commit 6fd3fed)
     - +1.6
     - 0
     - +6.0

The top met timing on the first run with these settings, so it takes no
sizing. Its worst setup path is the new ``value_flags[0]`` path of lane 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - release cells moved or resized
     - new cells sized
     - nets routed again
     - router violations
     - setup SS (ps)
     - hold FF (ps)
   * - hvn_switched
     - 28
     - 9
     - 0
     - 8
     - 79
     - 0
     - +4.5 to +1.6
     - +6.1 to +6.0
   * - hvn_top
     - 25
     - 9
     - 0
     - 0
     - 74
     - 0
     - +7.4 to +3.5
     - +12.1 to +12.1

The sign-off's frozen check (``--only frozen``) agrees on cells added,
removed, resized and moved, and counts 96 and 75 nets with changed wiring,
because the router also moved some neighbours' wires. Ports, pins, pin order,
outline and clock tree pass at both levels. Placement fails only on the nine
removed gates of each level::

    fail placement: 9 changes: g_lane[0].u_lane.u_normalizer._1123_ (removed), ...
    fail placement: 9 changes: g_lane[0].u_lane.u_normalizer._1256_ (removed), ...

Cell area went from 1707.6 to 1709.0 um2 in the partition and from 8073.3 to
8074.5 um2 at the top. Antenna checks found nothing. Fill is replaced only
within 2 um of the new cells (190 release fillers in the partition, 146 at the
top), and the frozen placement check does not count fillers.

The ECO stage itself took about 10 s for the partition and 15 s for the top on
four threads. The whole ``eco-layout`` of a level (stage, GDS, views,
extraction, two timing corners) took 2 minutes for the partition and 4.5 for
the top.

Notes and open points
---------------------

- Port paths moved by 1 to 2 ps in both directions at both levels without any
  change near them. The port budgets count from the register nearest the mean
  clock arrival, and the new wires changed which register that is
  (``write_pointer[7]`` for ``value[54]`` at the top input ``dec2_data[7]``).
- The partition's worst path now has 1.6 ps, less than release 1.0 kept. A
  patch that brings the tab term in at the last gate would restore that
  margin.
- The retry on DRT-1231 has not been exercised, because no round stopped on it.
- No whole sign-off of the ECO layout has run yet. The removed gates must be
  listed under ``except`` in the ECO configurations before the frozen check
  can pass.
