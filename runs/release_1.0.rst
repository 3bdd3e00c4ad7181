Release 1.0
===========

Release 1.0 is built from commit e5cb077. We cloned the repository afresh into
an empty folder, with an empty ``HOME`` and no build folder, and ran the
README's commands as a new user would: ``make signoff``, then ``make handoff``,
then ``signoff run signoff/LEVEL.toml --release`` at both levels, each with its
own ``--out``. The run took place on 2026-12-24 from 10:43 to 12:09.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff`` (synthesis, flow, GDS, views, whole sign-off of both
       levels, every own check)
     - exit 0, SIGNOFF PASS at both levels (27 and 29 checks passed), every own
       check passes
     - 53 min
   * - ``make handoff``
     - exit 0, every view in ``build/handoff/`` with its manifest
     - 10 min
   * - ``signoff run signoff/hvn_switched.toml --release``
     - SIGNOFF PASS, 27 passed
     - 5 min
   * - ``signoff run signoff/hvn_top.toml --release``
     - SIGNOFF PASS, 29 passed
     - 17 min

The lock check reads not applicable in the clone, which has no lock folder
beside it. ``signoff lock`` passes in the working repository.

Report lines from the release sign-off of the top and the own checks of
``make signoff``::

    PASS  electrical   19 of 19 items passed, 292 s
    PASS  slack        60 of 60 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 312 s
    PASS  ir           3 of 3 items passed, 897 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hvn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hvn_switched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    GATE PASS bumps, pins, floorplan, slvt-share, power-intent, clamps-final,
              isolation-final, scan-final, four-state, flat-timing, ir-drop
    VDD        1.327            -   1.327    1.659  (estimate: macro powers are assumed)
    VDD_SW     0.218        0.348   0.566    0.707  (estimate: macro powers are assumed)
    VSS        1.017        0.374   1.391    1.738  (estimate: macro powers are assumed)

The layout pictures ``runs/hvn_top_routed.png`` and
``runs/hvn_switched_routed.png`` were drawn from the layout of the fourth
sign-off (commit 1b9da3a), whose DEF files are byte for byte those of the
release run.

Figures against the README
--------------------------

The README's figures before this release came from the third whole sign-off
(sources of commit 166e512). The release reproduces the fourth whole sign-off
(run record Fourth whole sign-off of both levels) to the last digit, because
the flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - README before (166e512)
     - release 1.0 (e5cb077)
   * - setup at SS, partition and top
     - +4.5 ps, +9.2 ps
     - +4.5 ps, +7.4 ps
   * - hold at FF, partition and top
     - +6.1 ps, +7.4 ps
     - +6.1 ps, +12.1 ps
   * - shift setup at SS, top
     - +196.8 ps
     - +239.6 ps
   * - top cells, cell area
     - 48,667, 7,860 um2
     - 50,523, 8,073 um2
   * - power, top and partition (estimates)
     - 187.6 mW, 91.2 mW
     - 189.9 mW, 91.8 mW
   * - IR drop summed, VDD, VDD_SW, VSS (estimates)
     - 1.28%, 0.56%, 1.39%
     - 1.33%, 0.57%, 1.39%
   * - SLVT share, partition and top
     - 12.6%, 15.2%
     - 12.6%, 10.7%
   * - boundary band utilization
     - 38.5%
     - 40.6%
   * - flat timing at SS in func
     - +0.5 ps (router's timer), shift open
     - +4.3 ps, every mode passes
   * - mutants at the top
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20

The differences have these causes:

- Setup at the top is lower (+7.4 against +9.2 ps) but no longer rests on the
  policy-engine ports. The worst ends are now the decoder ports of lanes 2 and
  3 into the partition (``u_switched/in_data[7]``). The second placement draw
  at a density of 0.70 signs off at +1.8 ps.
- Hold at the top moved with the new layout. Its worst end is now at the
  partition's ingress pins.
- Cells and area grew with the five skid registers (298 cells after
  synthesis) and the repair around them.
- Power and IR drop rose because power is now taken over the workload's
  traffic window instead of the whole run with its table load.
- The SLVT share at the top fell because the verdict queue gates no longer
  need the fastest cells.
- Flat timing now runs in OpenROAD with the extraction of the routed timing
  step, as sign-off does.
- Two more mutants are caught by the new testbench cases.

Open at release
---------------

``signoff/pending`` is empty. These weaknesses stay listed:

- Setup margin at the top is +7.4 ps in the committed draw and +1.8 ps in the
  second, on the decoder ports of lanes 2 and 3, which are bound by the 520 ps
  decoder budget.
- The top's Liberty views differ from its own port timing by up to 22.6 ps on
  a few output pins at SS (doc/integration.rst, Hand-off).
- The pin placer orders pins inside their edge ranges from the netlist, so a
  netlist change moves them. The committed pin order is the hand-off record.
- Power and IR drop rest on the assumed macro power and the typical-only SRAM
  views, and are estimates.
- The memories have no layout in the kit and stand in the GDS by name only.
