Fourth whole sign-off of both levels
====================================

The third sign-off (run record Third whole sign-off of both levels) passed the
top at +9.2 ps of setup at SS, but on one placement only, and the router's timer
read the same layout at -4.6 ps. Three findings followed (design review F1 to
F3), and the fourth sign-off takes the design through the flow again with their
fixes:

- A one-word skid register at each of the five policy-engine ports (F1, RTL
  commit 0746ba8). Each pe ready pin now ends on one flop, and global placement
  anchors the skid valid flops at their ready pins in place of the verdict queue
  clock gates.
- A routed timing step that times both levels as sign-off does (F2). The CI
  flow gate takes setup and hold from it.
- Flat timing compared with each level timed alone in the same timer (F3).
- New testbench cases: the queue bound in ``backpressure``, the class map
  write boundary in ``config``, the ``full_tables`` run and the pre-reset count
  cases of ``reset_switched``. Sign-off power is taken over the workload's
  traffic window (3,270 to 5,670 ns) in place of the whole run.

Runs
----

Both levels were built from the sources of commit 1034a80 with four threads,
in two placement draws:

- ``fin-01`` at the flow's density of 0.68. None of the partition's inputs
  changed, and its layout is that of ``int-02`` (the same cells, area and
  slack).
- ``draw2-01`` at a density of 0.70 (``PLACE_DENSITY=0.70``) at both levels.
  Its first attempt stopped in the clock tree stage with ODB-0368 on
  ``scan_enable_chain2_buffer``, a scan enable buffer that the port-buffer hold
  kept from being resized. Commit 1034a80 lifts that hold while the scan enable
  tree is sized.

Eight threads in place of four gave the layout of the third sign-off again to
the last figure (-4.6 ps, TNS -12.7 ps and hold +11.9 ps in the router's
report on 166e512), so the thread count does not give a second draw.

Each draw was first signed off whole with the testbench of ten runs, before
``full_tables`` and the later ``reset_switched`` cases were merged. The fourth
sign-off then ran with ``--record`` on ``fin-01``, with the eleven runs and the
power window.

Verdicts
--------

::

    SIGNOFF PASS hvn_switched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hvn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition ran from 09:23 and the top from about 09:28 on 2026-12-24. The
record check does not apply to a run that writes the record
(``N/A record 18 figures were written to runs/signoff.csv, not compared``).

Draws on the ten-run testbench::

    SIGNOFF PASS hvn_switched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL hvn_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail cell_area_um2: 8073.3, recorded as 7860.5 (within 157)
            fail wire_length_um: 4.3662e+05, recorded as 4.2148e+05 (within 8.43e+03)
    SIGNOFF PASS hvn_switched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL hvn_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
            fail synth_cells: 28565, recorded as 27879 (within 558)
            fail wire_length_um: 4.3687e+05, recorded as 4.2148e+05 (within 8.43e+03)

The first pair is ``fin-01`` and the second ``draw2-01``. The top failed only
the comparison with the figures recorded at the third sign-off. In ``fin-01``
the top holds 1,856 more cells than then and 3.6% more wire, and the fourth
sign-off writes the record again. The second draw was signed off from a
separate build folder without the locked limits at hand, so its lock check did
not apply.

A few report lines of the fourth sign-off at the top::

    0.007353 ns (at least 0), dec2_data[7] to u_switched/in_data[7]
    0.012133 ns (at least 0), u_merger.g_nrm[1].u_skid.skid_data[5]$_DFF_P_/QN to u_merger.g_nrm[1].u_skid.skid_data[1]$_DFF_P_/SI
    0 pins over; worst u_reset.u_rst_sync.u_bypass.u_invert/A 0.2043 ns (at most 0.32)
    1.3273 % (at most 2), 8.36 mV at g_lane[0].u_lane.u_context.u_ram.u_ram (14.095, 80.352)
    189.9 mW on the run test=workload, mode func, corner SS
    28 of 30 caught (0 others proved equivalent)

Figures
-------

Setup and hold are sign-off's worst slack over func and func_off (setup at SS,
hold at FF). Power and IR drop rest on the assumed macro powers and the
typical-only SRAM views, so they are estimates.

.. list-table:: Top
   :header-rows: 1

   * - figure
     - third sign-off (166e512)
     - fourth sign-off (``fin-01``)
     - ``draw2-01``
   * - setup at SS
     - +9.2 ps
     - +7.4 ps
     - +1.8 ps
   * - hold at FF
     - +7.4 ps
     - +12.1 ps
     - +11.4 ps
   * - setup in shift at SS, to an output
     - +196.8 ps
     - +239.6 ps
     - +281.1 ps
   * - worst slew (limit 320 ps)
     - 161 ps
     - 204 ps
     - 165 ps
   * - static IR drop, ``VDD``, ``VDD_SW``, ``VSS``
     - 1.28%, 0.22%, 1.02%
     - 1.33%, 0.22%, 1.02%
     - 1.31%, 0.22%, 1.02%
   * - power at SS
     - 187.6 mW, whole run
     - 189.9 mW, traffic window
     - 187.6 mW, whole run
   * - cells in the final netlist, cell area
     - 48,667, 7,860 um2
     - 50,523, 8,073 um2
     - 48,897, 7,967 um2
   * - synthesized cells, wire length
     - 27,879, 421,480 um
     - 28,414, 436,620 um
     - 28,565, 436,870 um
   * - runs, gate-level starts
     - 10, four
     - 11, four
     - 10, four
   * - mutants (all, control)
     - 26/30, 18/20
     - 28/30, 18/20
     - 27/30, 18/20
   * - coverage (lines, branches)
     - 99.3%, 98.9%
     - 99.3%, 98.9%
     - 99.3%, 98.5%

.. list-table:: Partition
   :header-rows: 1

   * - figure
     - third sign-off (166e512)
     - fourth sign-off (``fin-01``)
     - ``draw2-01``
   * - setup at SS
     - +4.5 ps
     - +4.5 ps
     - +4.4 ps
   * - hold at FF
     - +6.1 ps
     - +6.1 ps
     - +0.6 ps
   * - static IR drop, ``VDD_SW``, ``VSS``
     - 0.35%, 0.37%
     - 0.35%, 0.37%
     - 0.35%, 0.37%
   * - power at SS
     - 91.2 mW, whole run
     - 91.8 mW, traffic window
     - 91.1 mW, whole run
   * - cells in the final netlist, cell area
     - 10,986, 1,708 um2
     - 10,986, 1,708 um2
     - 11,121, 1,715 um2
   * - mutants (all, control), coverage
     - 30/30, 20/20, 100%, 100%
     - the same
     - the same

The partition's layout in ``fin-01`` is that of the third sign-off, so only the
bench, gate-level, mutant and power figures are new there. Power over the
traffic window reads 0.6 mW more at the partition and 2.1 mW more at the top than
over the whole run. The top's IR drop on ``VDD`` grows with it, from 1.29% to
1.33% on the same layout.

The top's margin no longer rests on one placement. Both draws are positive,
and neither worst end starts at a pe ready pin. Those end on their skid valid
flops with +148.3 ps or more in ``fin-01`` and +113.4 ps or more in
``draw2-01``. The worst ends are now the decoder ports of lanes 2 and 3 into
the partition: ``dec2_data[7]`` to ``u_switched/in_data[7]`` (+7.4 ps) in
``fin-01`` and ``dec2_valid`` to ``u_switched/in_valid[0]`` (+1.8 ps) in
``draw2-01``. The verdict queue gate enables start at the switched reset
synchronizer and keep +53.4 ps and +66.6 ps.

Routed timing against sign-off
------------------------------

The routed timing step (``make final-timing``) agrees with sign-off at both
levels in both draws. The router's own report stays beside it for the router
markers.

.. list-table::
   :header-rows: 1

   * - level, draw
     - router's report (setup, hold)
     - routed timing step
     - sign-off
   * - top, ``fin-01``
     - +7.2 ps, +9.7 ps
     - +7.4 ps, +12.1 ps
     - +7.4 ps, +12.1 ps
   * - top, ``draw2-01``
     - -5.7 ps (TNS -11.2 ps), +11.5 ps
     - +1.8 ps, +11.4 ps
     - +1.8 ps, +11.4 ps
   * - partition, ``fin-01``
     - +0.7 ps, +5.9 ps
     - +4.5 ps, +6.1 ps
     - +4.5 ps, +6.1 ps
   * - partition, ``draw2-01``
     - -0.1 ps, +1.4 ps
     - +4.4 ps, +0.6 ps
     - +4.4 ps, +0.6 ps

The router's timer reads ``draw2-01`` below zero at both levels, on the two
``in_valid`` pins of the partition at the top and on ``map_byte[12]`` in the
partition, where sign-off gives +1.8 ps and +4.4 ps. Under the old gate that
draw would have failed CI. Its partition shows the other side: the router read
+1.4 ps of hold at FF, and sign-off reads +0.6 ps on
``g_lane[0].u_lane.u_ingress.spare_valid``.

Own checks
----------

The project's checks ran on the final netlists of ``fin-01``::

    hvn_top: 50523 standard cells  RVT 39290  LVT 5807  SLVT 5426  SRAM 0  SLVT 10.7% (within 28%)
    outline 280.80 x 190.08 um, aspect 1.477, starting utilization 62.2%, placed 67.3%, boundary band 40.6%
    clamps: PASS (0 faults)
    VDD_SW     0.216        0.348   0.564    0.705  (estimate: macro powers are assumed)
    setup worst     -0.1 ps  tns       -0.1 ps  edge     -0.1 ps  levels      1.6 ps (hvn_top 3.2, hvn_switched 1.6)
    FAULT setup: flat slack -0.1 ps is negative

The bump map, floorplan, SLVT share (12.6% partition, 10.7% top), power intent,
clamp and isolation checks, the scan shift through all 16 chains with
``pc_sw_iso`` at 0 and 1, the four-state reset check and the summed IR drop
pass. The pin order check failed on the first run, because 213 of the 257 pins
moved with the new netlist, and passes since ``doc/hvn_top.pins`` was written
again.

Flat timing passes in shift mode (179.4 ps at SS against the top's own
179.1 ps) and at FF in every mode. In func and func_off at SS the router's
timer reads -0.1 ps from ``dec2_data[7]`` into
``u_switched/g_lane[0].u_lane.u_ingress.spare_q[7]``, where each level alone
reads positive (+3.2 ps and +1.6 ps in the same timer) and sign-off gives the
port path at the top +7.4 ps. The check fails because flat slack must be
positive. The check was then moved into OpenROAD on the
routed timing step's extraction (run record Flat timing in scan shift mode),
where it passes in every mode and reads +4.3 ps at that end in func at SS.

Pictures
--------

.. image:: hvn_top_routed.png
   :width: 480

.. image:: hvn_switched_routed.png
   :width: 480

Both are drawn from the DEF of ``fin-01``, with cells coloured by unit,
macros grey and the partition as the grey block in the north half of the top.

Not checked
-----------

- The own checks were not run again as one set after flat timing moved to
  OpenROAD. Only flat timing itself ran again on this layout.
- The own checks ran on the reports of the ``fin-01`` draw's first sign-off,
  before the power window. The summed IR drop was not run again on the fourth
  sign-off's reports, whose ``VDD`` figure is 0.03 points higher.
- ``draw2-01`` was signed off with the ten-run testbench only, so
  ``full_tables`` and the later ``reset_switched`` cases have not run on its
  netlists, and no own check ran on it.
- The repair steps still use the router's timer, which reads ``draw2-01`` below
  zero at both levels. No ``10_eco`` database exists, so ``make eco-timing``
  has not run.
- The DRC deck ran on 116 of the top's 580 windows and 54 of the partition's
  270, as in every sign-off. The 142,468 and 25,732 markers in rules that stock
  blocks also break were not judged.
- ``make signoff`` has not run from a clean checkout on these sources. The
  levels were built in kept build folders, where unchanged stages were not run
  again. A clean clone with the skid registers sized its outline from its own
  synthesis to a 282.5 um die, over the die area goal, and stopped in the
  partition's macro placement. Commit 31c7ff2 keeps the outline sized at RTL
  freeze for that reason, and no clean build has run since.
