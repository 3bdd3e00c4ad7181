Third whole sign-off of both levels
===================================

The second runs (run record Second whole sign-off of both levels) left the top
open on six setup ends from ``pe_vrd_ready`` and seven scan enable pins over the
slew limit. Two changes to the top's clock tree stage followed (runs ``top-21``
to ``top-24`` of the run record Closing the top's timing and electrical
misses):

- Clock gates and registers that an input port reaches with less than 15 ps of
  setup after the first repair take a buffer on their clock pin, where the
  launch paths behind them and the port skew leave room. 27 ends took one, most
  of them verdict queue gates.
- The scan enable tree is sized with the case analysis lifted, to half the
  slew limit at its loads, and held against later repair, which had downsized
  two of its buffers.

We rebuilt both levels from the sources of commit 166e512 with four threads.
The partition's layout is the same as in the second runs, and the top's equals
``top-21``. The sign-off command then ran whole on the partition (2026-12-24
06:22, ``-j 5``) and on the top (06:28, ``-j 10``), and the own checks on the
same final netlists.

Verdicts::

    SIGNOFF PASS hvn_switched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hvn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A few report lines of the top::

    0.009198 ns (at least 0), pe_vrd_ready to u_merger.g_vrd[1].u_queue.g_entry[6].u_gate.u_icg/ENA
    0.017746 ns (at least 0), dec2_valid to u_switched/in_valid[0]
    0 pins over; worst rebuffer937/A 0.1611 ns (at most 0.32)
    1.2832 % (at most 2), 8.08 mV at g_lane[0].u_lane.u_context.u_ram.u_ram (14.095, 80.352)
    build/signoff/hvn_switched/report.json says PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top, second runs
     - top, now
   * - setup at SS, func and func_off
     - +4.5 ps
     - -8.9 ps, 6 ends
     - +9.2 ps
   * - hold at FF
     - +6.1 ps
     - +6.8 ps
     - +7.4 ps
   * - setup in shift at SS
     - +2640 ps
     - +199.4 ps
     - +196.8 ps
   * - worst slew (limit 320 ps)
     - within
     - 356 ps, 7 pins over
     - 161 ps
   * - static IR drop (estimate)
     - 0.35% / 0.37%
     - 1.29% / 0.22% / 1.02%
     - 1.28% / 0.22% / 1.02%
   * - power at SS (estimate)
     - 91.2 mW
     - 187.9 mW
     - 187.6 mW
   * - cells in the final netlist, cell area
     - 10,986, 1,708 um2
     - 47,632, 7,859 um2
     - 48,667, 7,860 um2
   * - mutants (all, control), coverage (lines, branches)
     - 30/30, 20/20, 100%, 100%
     - 26/30, 18/20, 99.3%, 98.9%
     - the same

The partition's IR figures are ``VDD_SW`` and ``VSS``, the top's ``VDD``,
``VDD_SW`` and ``VSS``. The margin of +9.2 ps rests on one placement: two
trials of the new step that kept fewer clock buffers moved repair onto other
paths and read -4.8 ps at sign-off. The router's own timer reads the routed top
at -4.6 ps on five verdict queue gate enables, which the CI flow gate holds as
an open row.

Own checks
----------

::

    hvn_top: 48667 standard cells  RVT 36792  LVT 4454  SLVT 7421  SRAM 0  SLVT 15.2% (within 28%)
    outline 280.80 x 190.08 um, aspect 1.477, starting utilization 62.2%, placed 67.1%, boundary band 38.5%
    VDD_SW     0.216        0.348   0.564    0.705  (estimate: macro powers are assumed)
    setup worst      0.5 ps  tns        0.0 ps  edge     15.6 ps  levels      4.5 ps (hvn_top 9.2, hvn_switched 4.5)
    FAULT setup: flat slack 137.1 ps is worse than the levels' own 196.8 ps by more than 24 ps

The bump map check, floorplan check, SLVT share (12.6% partition, 15.2% top),
power intent check, clamp check, isolation run, scan shift through all 16
chains, four-state reset check and the summed IR drop pass. Flat timing passes
in func and func_off at both corners, with +0.5 ps of setup at SS at the top's
``pe0_nrm_data`` output and +15.6 ps across the partition's edge. In shift mode it fails: flat setup
reads 137.1 ps at SS and 517.3 ps at FF, against the top's own 196.8 ps and
545.4 ps. Both analyses time ``scan_mode`` through the reset bypass to the
``pe`` outputs. The likely cause, not yet confirmed, is the register that the
port budgets count from, which the constraints take at the mean clock arrival
of all registers and which the flat analysis takes over both levels.
