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

We changed the stage step by step and ran each version in full:

- A new input on a signal that release buffers or pairs of inverters carry is
  taken from the copy whose driver lies nearest the new cell, never from the
  source register.
- When the new cells are placed, a pin counts once more for every 2.5 ps that
  its own slack or its net driver's slack on placement wires lies under 25 ps,
  so the chain behind the control term sits between ``_1190_`` and the
  register.
- New cells that drive a late net take the SLVT cell of the next size before
  they are legalized.
- Where the routed timing step still shows a miss (``ECO_REPAIR_TIMING_LEVEL``),
  new cells on a failing path take the SLVT cell of their size after routing.
  No level needs this step with the sizing above, so it is off.

A first try at sizing with the router's repair command was dropped, because it
resized and buffered release cells although they were marked do-not-touch.
The stage stopped on its own check that no release cell moved or changed.

.. list-table::
   :header-rows: 1

   * - partition round
     - setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - view minimum period (ps)
   * - release 1.0
     - +4.5
     - 0
     - +6.1
     - 752.9
   * - centres of nets
     - -130.8
     - -341.0
     - +6.1
     -
   * - and nearest buffered copy
     - -98.4
     - -208.0
     - +6.0
     -
   * - and SLVT on failing new cells after routing
     - -30.5
     - -31.6
     - +6.0
     -
   * - and late pins weighted, without SLVT
     - -81.7
     - -148.1
     - +6.0
     -
   * - weights and SLVT after routing (commit 6fd3fed)
     - +1.6
     - 0
     - +6.0
     - 816.6
   * - graded weights, no source taps, next size before routing (commit a8f3f6d)
     - +4.3
     - 0
     - +6.2
     - 809.1

The round of commit 6fd3fed met the partition's own timing, but the sign-off
of the top then failed its minimum period check at the partition's clock pin::

    fail min_period/func/SS: -0.016582 ns (at least 0), u_switched/clk; 1 of 1 endpoints miss

The partition's timing views are written by the router, whose timer reads the
ECO path of lane 1 (``e1_data[1]`` to ``value_flags[0]``) 15.5 ps short, where
OpenROAD's timer gives it +3.1 ps. The difference lies mostly in the wire of
``rebuffer2638``, which now also feeds the tab decoder (8.6 fF and 132 ps of
slew in the router's extraction). The later rounds took the view's minimum
period from 816.6 to 809.1 ps, which is still 9.1 ps over the clock period.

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
     - 86
     - 0
     - +4.5 to +4.3
     - +6.1 to +6.2
   * - hvn_top
     - 25
     - 9
     - 0
     - 3
     - 78
     - 0
     - +7.4 to +4.4
     - +12.1 to +12.1

The sign-off's slack and electrical checks pass on the partition (+4.3 ps
setup, +6.2 ps hold). At the top they pass but for the minimum period above.
The frozen check agrees on cells added, removed, resized and moved. Ports,
pins, pin order, outline and clock tree pass at both levels, and placement
fails only on the nine removed gates of each level::

    fail placement: 9 changes: g_lane[0].u_lane.u_normalizer._1123_ (removed), ...
    fail placement: 9 changes: g_lane[0].u_lane.u_normalizer._1256_ (removed), ...

Cell area went from 1707.6 to 1709.2 um2 in the partition and from 8073.3 to
8074.5 um2 at the top. The SLVT share stays at 12.6% and 10.7%. Antenna
checks found nothing. Fill is replaced only within 2 um of the new cells (224
release fillers in the partition, 235 at the top), and the frozen placement
check does not count fillers.

The ECO stage itself took about 10 s for the partition and 15 s for the top on
four threads. The whole ``eco-layout`` of a level (stage, GDS, views,
extraction, two timing corners) took about 1.5 minutes for the partition and
4 for the top.

Notes and open points
---------------------

- Port paths moved by 1 to 2 ps in both directions at both levels without any
  change near them. The port budgets count from the register nearest the mean
  clock arrival, and the new wires changed which register that is
  (``write_pointer[7]`` for ``value[54]`` at the top input ``dec2_data[7]``).
- On the cone patches the top's minimum period check at ``u_switched/clk``
  failed by 9.1 ps: three gates behind the late control term where the
  release netlist had one, and a tab decoder on the same input byte nets as
  the critical path. The final patch below fixes this at its cause.
- The retry on DRT-1231 has not been exercised, because no round stopped on it.

Final patch
-----------

The final RTL patch gates the old control flag by the byte compare, and the
patch script takes the rectification that adds the fewest logic levels behind
the routed net (run record Functional patch for the tab rule). Each lane's
patch is then an AND4 and an AND5 on the input byte with their inverters and
one AND or OR gate behind the control net: 12 cells in the partition and 11
at the top, none removed. The same stage placed and routed it, and the whole
ECO sign-off of both levels ran on the result (commit d9fc9cf's sources, run
of 2026-12-24 18:45):

.. list-table::
   :header-rows: 1

   * - figure
     - hvn_switched, 1.0 / 1.1
     - hvn_top, 1.0 / 1.1
   * - cells added, removed, resized, moved
     - 12, 0, 0, 0
     - 11, 0, 0, 0
   * - nets rerouted (sign-off's frozen check)
     - 38
     - 33
   * - setup at SS
     - +4.5 / +3.4 ps
     - +7.4 / +5.5 ps
   * - hold at FF
     - +6.1 / +7.1 ps
     - +12.1 / +12.1 ps
   * - partition view's minimum period
     - 752.9 / 753.0 ps
     -
   * - power (traffic window, estimate)
     - 91.82 / 91.83 mW
     - 189.86 / 189.87 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The sign-off lines of that run::

    SIGNOFF PASS hvn_switched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hvn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed (partition), 8 of 8 (top)

Both were the runs with ``--record`` that wrote the ECO rows of
``runs/signoff.csv``. The partition's first whole run failed only its record
check, since no rows were there yet, and the top's first run then failed
levels as well. The retry on DRT-1231 has still not been exercised.

The picture now shows release 2.1's final layout (redrawn from the release
run of commit a6bcb4e, runs/release_2.1.rst), not the trial above.

.. image:: hvn_top_eco_routed.png
   :width: 480
