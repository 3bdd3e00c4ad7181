Second whole sign-off of both levels
====================================

We merged the closure work of both levels, the power grid sized for the bump
array and the assertion guard, rebuilt both levels from those sources (commit
1aedc96) with four threads, and ran the sign-off command whole on each on
2026-12-24: the partition at 05:32 with ``-j 6``, the top at 05:45 with
``-j 8``. The project's own checks then ran on the same final netlists.

Verdicts::

    SIGNOFF PASS hvn_switched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL hvn_top (not signed off): 26 passed; failed: levels, record; open: slack, electrical

The top's ``levels`` item failed on the pending row that still held the
partition open, and ``record`` on two figures not yet written to
``runs/signoff.csv``. Both files were brought up to date after the run. Its
slack and electrical items were open on rows that still gave the first run's
figures.

What is still open at the top
-----------------------------

::

    fail setup/func/SS: -0.008859 ns (at least 0), pe_vrd_ready to u_merger.vrd_used[0][4]$_DFF_P_/D; 6 of 24643 endpoints miss, by 0.03266 ns in all
    fail slew/func/SS: 7 pins over; worst max_length75596/A 0.3565 ns (at most 0.32), u_merger.g_vrd[3].u_queue.g_entry[0].u_gate.u_icg/SE 0.3565 ns (at most 0.32)

The six setup ends start at the policy engine's ``pe_vrd_ready``, which reaches
the push of every verdict queue through the bypass of an empty port, and end at
the queues' counts and clock gate enables. The gates are clocked about 160 ps
ahead of their registers. The slew misses lie on the merger's branch of the
scan enable tree, which the functional constraints hold constant, so the
repair behind the clock tree does not see it. The run record Closing the top's
timing and electrical misses gives the causes in full.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, first run
     - partition, now
     - top, first run
     - top, now
   * - setup at SS (func)
     - -3.6 ps
     - +4.5 ps
     - -35.7 ps, 54 ends
     - -8.9 ps, 6 ends
   * - hold at FF (func and shift)
     - +0.3 ps
     - +6.1 ps
     - +6.6 ps
     - +6.8 ps
   * - setup in shift at SS
     - met
     - +2640 ps
     - +287.9 ps
     - +199.4 ps
   * - static IR drop (estimate)
     - 0.35% / 0.37%
     - 0.35% / 0.37%
     - 17.6% / 30.9% / 25.1%
     - 1.29% / 0.22% / 1.02%
   * - slew over the limit
     - none
     - none
     - 3 pins
     - 7 pins
   * - power at SS (estimate)
     - 91.2 mW
     - 91.2 mW
     - 187.7 mW
     - 187.9 mW
   * - cell area, cells placed
     - 1,711 um2
     - 1,708 um2, 10,986
     - 8,015 um2
     - 7,859 um2, 47,632
   * - gate-level runs from random starts
     - fail, starts 2 and 3
     - pass
     - pass
     - pass

IR figures are ``VDD_SW`` and ``VSS`` for the partition and ``VDD``,
``VDD_SW`` and ``VSS`` for the top. DRC, LVS, routing, equivalence, crossings,
coverage, mutants and the constraint groups pass at both levels.

Own checks
----------

::

    hvn_switched: 10986 standard cells  RVT 8589  LVT 1015  SLVT 1382  SRAM 0  SLVT 12.6% (within 28%)
    hvn_top: 47632 standard cells  RVT 35291  LVT 3797  SLVT 8544  SRAM 0  SLVT 17.9% (within 28%)
    outline 280.80 x 190.08 um, aspect 1.477, starting utilization 62.2%, placed 67.1%, boundary band 38.5%
    VDD_SW     0.216        0.348   0.564    0.705  (estimate: macro powers are assumed)
    setup worst    -16.5 ps  tns     -101.1 ps  edge      4.6 ps  levels     -8.9 ps (hvn_top -8.9, hvn_switched 4.5)

The bump map check, floorplan check, SLVT share, power intent check, clamp
check, isolation run, scan shift through all 16 chains, four-state reset check
and the summed IR drop pass. Flat timing fails at SS in func and func_off on the
same ``pe_vrd_ready`` paths (-16.5 ps flat against the top's -8.9 ps). Paths
across the partition's edge keep +4.6 ps of setup and +17.3 ps of hold at FF
flat. In shift mode flat setup falls 65 ps below the top's own figure at SS
(134.0 ps against 199.4 ps). Both analyses find the same kind of path,
``scan_mode`` through the reset bypass to the ``pe`` outputs. The likely cause,
not yet confirmed, is the register that the port budgets count from, which the
constraints take at the mean clock arrival of all registers and which the flat
analysis takes over both levels.

Not run: a whole sign-off of the top with the pending list as it now stands.
