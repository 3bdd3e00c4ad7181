Release 1.1
===========

Release 1.1 is built from commit 5b21209. It is release 1.0's routed layout
with the tab rule patched in by a scripted ECO: a plain horizontal tab no
longer sets the control flag, and a decoded ``%09`` still does. We cloned the
repository afresh into an empty folder, with an empty ``HOME`` and no build
folder, and ran the README's commands as a new user would: ``make signoff``
(which builds release 1.0, applies the ECO and signs off both releases), then
``make handoff`` (release 1.1's views), then ``signoff run --release`` on both
ECO configurations, each with its own ``--out``. The run took place on
2026-12-24 from 19:54 to 21:53.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - SIGNOFF PASS on all four configurations (27, 29, 29 and 30 checks
       passed) and every own check of both releases passes, but the target
       exited 2: its last step looked for each release's line, which the
       sign-off chains never wrote (see below)
     - 68 min
   * - ``make handoff``
     - exit 0, release 1.1's views in ``build/handoff/`` with their manifest
     - 11 min
   * - ``signoff run signoff/hvn_switched_eco.toml --release``
     - SIGNOFF PASS, 29 passed
     - 9 min
   * - ``signoff run signoff/hvn_top_eco.toml --release``
     - SIGNOFF FAIL: levels (no run of the partition had judged its GDS)
       and record (power 98.0 mW against 189.9 mW, without the partition's
       own power); every other check passed. Run again after the
       partition's sign-off on the final GDS: SIGNOFF PASS (below)
     - 31 min, then 24 min

The exit of ``make signoff`` was a fault of the target, not of a check. It
runs the two releases' sign-off chains side by side, each as a background job
that appends the line ``release N signed off`` to its log when every
configuration of the release exits 0, and it fails at the end unless both
lines are there. Each chain was a brace group that ended in ``exit``, which
ended the background job before the line could be written. Commit 3d2cd7f
runs each chain in a subshell of its own and changes nothing else, and a
fresh clone of 3d2cd7f runs ``make signoff`` again.

The top's release run failed for a second fault of the target. Its own
checks of release 1.0 (flat timing, at 20:31) found the partition's routed
stages out of date and ran them again from the clock tree, which then made
the partition's ECO database, views and GDS again, after the sign-off of the
partition's ECO had judged the first GDS. The layout is rebuilt the same way
(the release 1.0 databases repeat byte for byte at a fixed thread count), but
a new GDS carries a new date, so the top's levels check found no partition
run on it, and without that run the top's power left out the partition's
91.8 mW. The partition's own release run, made afterwards, judged the new GDS
and passed. The rebuilt layouts are the same: every DEF of both levels and both
releases in the clone has the sha256 of the working build's (partition
``c886c992...``, top ``dfe3f305...``, ECO ``29906e13...`` and
``3c45fdb2...``). A second fresh run of commit 3d2cd7f showed the same
rebuild at the same step, the first own check that needs the partition's
routed timing files (``9_final_rc.spef``), which ``make signoff`` had not
built before the sign-off runs. Why make then took the partition's routed
stages as out of date was not found: in the working build, where those files
were built first, removing and building them again rebuilt nothing. Commit
869d341 builds the routed timing files before the sign-off runs, and ``make
signoff`` now hashes every DEF and GDS that the sign-off judges and fails if
one has changed by its end (seen failing on a changed hash). A fresh run of
869d341 was started but could not end within the session.

To finish the top's release run on the release commit's own build, we ran
the partition's ECO sign-off again in the clone on the GDS that make had left,
and then ``signoff run signoff/hvn_top_eco.toml --release``:
SIGNOFF PASS, 30 checks passed, among them levels
and record (power 189.87 mW as recorded), in 24 min (2026-12-24 22:33 to
22:57)::

    SIGNOFF PASS hvn_switched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS hvn_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads not applicable in the clone, which has no lock folder
beside it. ``signoff lock`` passes in the working repository.

The ECO
-------

The change reaches four registers at each level, ``update_raised[0]`` and
``value_flags[0]`` (the control flag) of the normalizer in both lanes.
``scripts/eco_cones.py`` finds them by simulating release 1.0's routed netlist
against the patched RTL's synthesis, and patches one routed net a lane with
an AND or OR gate fed by a copy of the synthesized tab compare (run record
Functional patch for the tab rule). ``flow/eco_change.tcl`` places the new
cells with every release cell locked, reroutes only the changed nets, fills
and writes the ECO database, and the partition's ECO views feed the top (run
record ECO layout of release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - hvn_switched, 1.0 / 1.1
     - hvn_top, 1.0 / 1.1
   * - cells added, removed, resized, moved
     - 12, 0, 0, 0 (goals at most 18, 0, 0, 0)
     - 11, 0, 0, 0 (goals at most 17, 0, 0, 0)
   * - nets rerouted
     - 38 (goal at most 45)
     - 33 (goal at most 44)
   * - placed cells, cell area
     - 10,986 / 10,998, 1707.6 / 1708.4 um2
     - 50,523 / 50,534, 8073.3 / 8074.2 um2
   * - setup at SS, func
     - +4.5 / +3.4 ps
     - +7.4 / +5.5 ps
   * - hold at FF
     - +6.1 / +7.1 ps
     - +12.1 / +12.1 ps
   * - setup in shift at SS
     - +2640.3 / +2639.1 ps
     - +239.6 / +239.6 ps
   * - partition view's minimum period
     - 752.9 / 753.0 ps
     -
   * - power over the traffic window (estimate)
     - 91.82 / 91.83 mW
     - 189.86 / 189.87 mW
   * - static IR drop, sign-off (estimate)
     - 0.37% / 0.37%
     - 1.33% / 1.33%
   * - IR summed over both levels (estimate)
     - 1.33% ``VDD``, 0.57% ``VDD_SW``, 1.39% ``VSS`` in both releases
     -
   * - flat timing, worst setup at SS in func
     - +4.3 / +1.4 ps (lane 2's ingress)
     -
   * - mutants, coverage
     - 30/30, 20/20, 100%, 100% in both
     - 28/30, 18/20, 99.3%, 98.9% in both

The setup figures of 1.1 moved by 1 to 2 ps with no new cell near the worst
paths, which are the decoder ports of lanes 2 and 3: the rerouted nets change
the neighbours' coupling, and the port budgets count from the register nearest
the mean clock arrival, which the new wires can change. The figures of this
run equal those of the first whole ECO sign-off in the working build, and
``runs/signoff.csv`` holds them.

Report lines
------------

From ``make signoff`` in the clone::

    SIGNOFF PASS hvn_switched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hvn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hvn_switched_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS hvn_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 122 s          (hvn_top_eco)
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  slack        60 of 60 items passed, 283 s
    PASS  drc          3 of 3 items passed, 999 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    GATE PASS bumps, pins, floorplan, slvt-share, power-intent, clamps-final,
              isolation-final, scan-final, four-state, flat-timing, ir-drop
    GATE PASS bumps-eco, pins-eco, floorplan-eco, slvt-share-eco, power-intent-eco,
              clamps-eco, isolation-eco, scan-eco, four-state-eco, flat-timing-eco, ir-drop-eco
    setup worst      1.4 ps  tns        0.0 ps  edge      1.4 ps  levels      3.4 ps (hvn_top 5.5, hvn_switched 3.4)
    VDD        1.327            -   1.327    1.659  (estimate: macro powers are assumed)
    VDD_SW     0.218        0.348   0.566    0.707  (estimate: macro powers are assumed)
    VSS        1.017        0.374   1.391    1.738  (estimate: macro powers are assumed)

From ``make handoff``::

    sdc: unconstrained 1 endpoints in func, 0 of them unlisted
    sdc: unconstrained 0 endpoints in shift, 0 of them unlisted
    port views: 64 groups, largest difference between view and own timing 1.07 ps, tolerance 2 ps

Checked and not checked
-----------------------

- Every own check ran on both releases: bumps, pins, floorplan, SLVT share,
  power intent, clamps, isolation run, scan shift, four-state, flat timing
  and IR sum. For release 1.1 they read the ECO netlists, layouts and sign-off
  reports. The bump map comparison of the ECO top was seen to fail on a map
  with one supply point moved by 0.5 um.
- The hand-off compares every arc of the delivered views with the block's own
  port timing at SS and FF, and reads each delivered SDC alone in OpenSTA.
- The ECO's rerouting was judged by the sign-off command's routing, antenna,
  DRC and LVS checks. The router's DRT-1231 retry in the ECO stage was not
  exercised, because no round stopped on it.
- The second mutant draw (``--seed 2``) was run on the first form of the RTL
  patch only.
- Power and IR drop rest on the assumed macro power and the typical-only SRAM
  views, so they are estimates. The memories have no layout in the kit.

Open at release, as weaknesses: the top's setup margin is +5.5 ps on the
decoder ports of lanes 2 and 3 and flat timing leaves +1.4 ps at lane 2's
ingress; the pin placer orders pins from the netlist, so the committed pin
order (``doc/hvn_top.pins``) is the hand-off record; power and IR drop are
estimates.

.. image:: hvn_top_eco_routed.png
   :width: 480
