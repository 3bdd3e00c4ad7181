Release 3.0
===========

Release 3.0 is a re-spin of both levels in the base layers. The clocks of the
28 memories are gated by their accesses through 20 gates, each driving a leaf
buffer at its memories, and the spare flops are sinks of the clock tree like
the registers. Release 2.1's lane control is in the sources. Pins, outline,
bumps, clocks, modes, constraints, port budgets and the interface timing are
release 2.1's. The release commit is 95863b2.

The figures of release 3.0 below come from the sign-off of the working
build of commit 7e3d802 with its layouts. Those layouts were built at commit
a9eb5b2, and the RTL, constraints, flow scripts and sign-off configurations
are the same from there to 95863b2. The release run of 95863b2 reproduced
them: the DEFs of both levels equal the working build's byte for byte, and
the GDS files hold the same geometry.
Release 2.1's figures are from its release run of commit a6bcb4e, and the
estimates from the run record Power by group, release 2.1 and the release 3.0
estimate.

Release run
-----------

The release run is a fresh checkout of the release commit with ``make
signoff`` and ``make handoff``. ``make signoff`` builds both levels from the
sources, signs off the partition and the top, runs the top's peak
configuration with ``--only power,ir`` and every own check.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, exit status
     - exit 0 after 83 min (4,988 s); every own check passes but
       ``clocks``, which fails on the top's slew and is listed
   * - ``signoff run`` on ``hvn_switched``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run`` on ``hvn_top``
     - SIGNOFF PASS, 29 passed (levels included)
   * - ``signoff run signoff/hvn_top_peak.toml --only power,ir``
     - SIGNOFF PARTIAL, power and IR passed, 157.57 mW
   * - ``signoff run --release`` on both levels
     - SIGNOFF PASS at both levels (28 passed in 410 s, 29 passed in
       1,281 s)
   * - ``make handoff``
     - exit 0 after 14 min (811 s); the views are within 1.85 ps of the
       block's own port timing (tolerance 2 ps)
   * - ``make ci`` on the release commit, run time
     - passed in 17 min (1,017 s), no gate failing that ``tb/pending``
       does not list

The run took place on 2026-12-26 from 02:26 to 04:35, in a fresh clone with
an empty ``HOME`` and no build folder. The top's ``--release`` run was
started a second time with another ``--out``: its first start found the
folder holding files of an earlier, stopped start of the run script, and
``signoff`` refused it before it ran a check. ``signoff`` marks the lock
check N/A in the clone, which has no locked files beside it; ``signoff lock``
in the working checkout passes.

The working build's sign-off, run with ``--record``, ends in SIGNOFF PASS at
both levels, as the release run's does with the same figures. The peak configuration runs only its power and IR checks, so its
verdict is PARTIAL by design. Lines of the three reports::

    hvn_switched: SIGNOFF PASS
    slack setup/func/SS pass 0.01058 ns (at least 0), map_class[7] to g_lane[1].u_lane.g_engine[0].u_engine.class_select[11]$_SDFF_PP0_/D
    slack hold/func/FF pass 0.002392 ns (at least 0), in_data[1] to g_lane[0].u_lane.u_ingress.spare_q[1]$_SDFFE_PP0P_/D
    clocks slew/func/TT pass 42.875 ps (at most 60), g_lane[1].u_lane.u_ingress.head_q[12]$_SDFFE_PP0P_/CLK; 0 of 2582 pins over
    power total pass 71.93 mW on the run test=workload, mode func, corner SS
    ir drop/VDD pass 0.32444 % (at most 0.4), 2.04 mV at clk_leaf_g_lane_0__u_lane_g_engine_0__u_engine_u_bank_gate_u_icg (43.362, 91.53)
    goals power_mw pass 71.928 (at most 78)
    hvn_top: SIGNOFF PASS
    slack setup/func/SS pass 0.008419 ns (at least 0), dec0_data[5] to g_lane[0].u_lane.u_ingress.spare_q[5]$_SDFFE_PP0P_/D
    slack hold/func/FF pass 0.00824 ns (at least 0), dec2_data[0] to u_switched/in_data[0]
    slack output_setup/shift/SS pass 0.11184 ns (at least 0), scan_mode to pe_vrd_valid
    clocks slew/func/TT pass 31.738 ps (at most 60), u_merger.g_vrd[1].u_queue.g_entry[2].value[7]$_SDFF_PP0_/CLK; 0 of 11560 pins over
    power total pass 151.4 mW on the run test=workload, mode func, corner SS
    ir drop/VDD pass 0.83619 % (at most 2), 5.27 mV at g_lane[0].u_lane.u_context.u_ram.u_ram (14.095, 80.352)
    goals power_mw pass 151.4 (at most 160)
    hvn_top_peak: SIGNOFF PARTIAL
    power total pass 157.6 mW on the run test=stream_switch, mode func, corner SS
    ir drop/VDD pass 1.3178 % (at most 2), 8.3 mV at g_lane[0].u_lane.u_context.u_ram.u_ram (14.095, 80.352)

Power by group and memory kind
------------------------------

At SS on the sustained workload over its traffic window, from ``make
power-split`` on each level's sign-off run. All figures are estimates,
because the memory views are abstract and their power is assumed. The goals
are at most 78 mW in the partition and 160 mW at the top.

Memories of one level (the partition's lanes 2 and 3, or the top's lanes 0
and 1), in mW:

.. list-table::
   :header-rows: 1

   * - memory, part
     - release 2.1
     - 3.0 estimate, top
     - 3.0 estimate, partition
     - 3.0 top
     - 3.0 partition
   * - bank, clock pin
     - 26.90
     - 24.64
     - 24.38
     - 24.65
     - 24.39
   * - record, clock pin
     - 13.45
     - 0.30
     - 0.34
     - 0.30
     - 0.34
   * - context, clock pin
     - 6.73
     - 2.32
     - 2.31
     - 2.32
     - 2.31
   * - other pins, all memories
     - 0.14
     - 0.14
     - 0.14
     - 0.11
     - 0.11
   * - leakage, all memories
     - 1.81
     - 1.81
     - 1.81
     - 1.80
     - 1.80
   * - assumed power, all memories
     - 39.00
     - 39.00
     - 39.00
     - 39.00
     - 39.00

By group, in mW. The top's figure includes the partition's.

.. list-table::
   :header-rows: 1

   * - group
     - partition 2.1
     - partition 3.0
     - top 2.1
     - top 3.0
   * - memories
     - 88.01
     - 67.95
     - 88.01
     - 68.19
   * - clock tree, memory leaves included
     - 1.35
     - 1.42
     - 3.36
     - 3.30
   * - clock gates
     - 0.04
     - 0.05
     - 0.21
     - 0.22
   * - registers
     - 1.67
     - 1.68
     - 3.08
     - 3.09
   * - logic
     - 0.77
     - 0.84
     - 4.67
     - 4.66
   * - partition
     -
     -
     - 91.83
     - 71.93
   * - total
     - 91.83
     - 71.93
     - 191.16
     - 151.40
   * - estimate from RTL activity
     -
     - 71.79
     -
     - 151.32

Both levels meet their goals: 71.93 mW in the partition (goal 78 mW) and
151.40 mW at the top (goal 160 mW), 19.90 and 39.76 mW below release 2.1.
The measured clock-pin power of each memory kind is the estimate's within
0.01 mW, because the estimate counted the gate openings of the same workload
in the RTL. The partition's clock tree, with its leaf buffers, draws 0.07 mW
more than in release 2.1, and the top's 0.06 mW less. The banks recover only
2.3 mW at the top and 2.5 mW in the partition, as planned, because the
sustained workload steps every engine in nearly every cycle.

IR drop
-------

Static IR drop at SS, as sign-off reports it for each level, and summed over
the levels by ``make ir-sum``, which takes each rail's higher figure of the
two workloads and then scales the sum by 1.25 for the limit. The heaviest
run is ``test=stream_switch`` from 3504 to 4624 ns at the top. In the partition the sustained workload is
the heaviest run, so its sign-off run gives both columns. All figures are
estimates.

.. list-table::
   :header-rows: 1

   * - level, rail
     - limit
     - release 2.1
     - 3.0 sustained workload
     - 3.0 heaviest run
   * - partition, worst rail
     - 0.4%
     - 0.38%
     - 0.32% (``VDD``, 0.23% ``VSS``)
     - as the sustained workload
   * - top, ``VDD``
     - 2.0%
     - 1.35%
     - 0.84%
     - 1.32%
   * - top, ``VDD_SW``
     - 2.0%
     - 0.22%
     - 0.17%
     - 0.17%
   * - top, ``VSS``
     - 2.0%
     - 1.03%
     - 0.71%
     - 0.92%
   * - summed, ``VDD``
     - 3%
     - 1.35%
     -
     - 1.32%, 1.65% at 1.25 times
   * - summed, ``VDD_SW``
     - 3%
     - 0.56%
     -
     - 0.50%, 0.62% at 1.25 times
   * - summed, ``VSS``
     - 3%
     - 1.41%
     -
     - 1.16%, 1.44% at 1.25 times

The summed rows take the top's heaviest run on ``VDD`` and ``VSS`` (on
``VDD_SW`` both workloads give 0.17%) and add the partition's drop on its own
rails (``VDD_SW`` and ``VSS``). The release 2.1 column holds the plain sums.
The top draws 157.57 mW at the heaviest run against 151.40 mW on the
sustained workload. Its worst ``VDD`` drop is at lane 0's context memory on
both workloads (5.27 mV sustained, 8.3 mV at the heaviest run).

From ``build/analysis/ir_sum.txt``::

    VDD        1.318            -   1.318    1.647  (estimate: macro powers are assumed)
    VDD_SW     0.170        0.324   0.495    0.619  (estimate: macro powers are assumed)
    VSS        0.922        0.233   1.155    1.444  (estimate: macro powers are assumed)
    ir sum: PASS

Clock tree
----------

From the clock report (``make check-clocks``) on each final layout with the
sign-off's parasitics, arrivals at SS and slew at TT. Release 2.1's partition
is release 2.0's. The limits are those of the plan's release 3.0 targets.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - partition 2.1
     - partition 3.0
     - top 2.1
     - top 3.0
   * - register arrival, min to max (mean)
     -
     - 210.9 to 261.8 ps
     - 256.9 to 282.0 ps (273.7 ps)
     - 322.4 to 378.8 ps
     - 296.7 to 345.1 ps (322.6 ps)
   * - spare flop arrival, min to max
     - inside the register range
     - 85.0 to 271.6 ps
     - 258.8 to 279.3 ps, 60 flops
     - 195.1 to 367.2 ps
     - 316.3 to 333.8 ps, 76 flops
   * - memory pin arrival, min to max (mean)
     -
     - 198.8 to 243.0 ps
     - 264.2 to 280.8 ps (270.9 ps)
     - 310.7 to 340.5 ps (2.0)
     - 315.3 to 331.3 ps (322.1 ps)
   * - memory pins behind their gate
     - 14 of 14 at each level
     - 0 of 14
     - 14 of 14
     - 0 of 14
     - 14 of 14
   * - skew over registers, memories and spare flops
     - 60 ps
     - 186.6 ps
     - 25.2 ps
     - 183.7 ps
     - 48.3 ps
   * - worst slew at a clock pin, TT
     - 54 ps
     - not measured
     - 45.4 ps
     - not measured
     - 65.2 ps, missed
   * - worst slew inside the tree, TT (not judged)
     -
     - 64.6 ps
     - 49.9 ps
     - 101.5 ps
     - 80.8 ps
   * - sign-off clock skew
     -
     - 173.8 ps
     - 21.0 ps
     - 168.6 ps
     - 45.0 ps
   * - sign-off worst clock slew, TT
     - 60 ps
     - 59.9 ps
     - 42.9 ps
     - 35.5 ps
     - 31.7 ps

Release 2.1 was measured when the report still judged every pin of the
network, so its worst figures (both at buffer inputs) stand in the row for
the pins inside the tree. Every mode gives the same figures at each level.
The partition's clock pin at the top arrives at 96.3 ps and is not counted
in the skew.

The memory pins arrive with the registers, 2.8 ps ahead of the register mean
in the partition and 0.5 ps ahead at the top, not the 20 ps that the ungated
leaves of release 2.1 were aimed at (run record Clock tree of release 3.0).

The top misses the 54 ps slew target at three clock gate inputs in lane 1's
engines, which share one leaf net (``clkbuf_leaf_40_clk``, a ``BUFx12f`` with
eight loads). The miss stands in ``tb/pending`` under ``clocks``::

    clocks: hvn_top func TT slew worst 65.2 ps at g_lane[1].u_lane.g_engine[0].u_engine.u_state_gate.u_icg/CLK, 12043 clock pins, 3 above 54 ps
    FAULT clock slew 65.2 ps at g_lane[1].u_lane.g_engine[0].u_engine.u_state_gate.u_icg/CLK (gate) is above 54 ps
    FAULT clock slew 58.7 ps at g_lane[1].u_lane.g_engine[1].u_engine.u_other_gate.u_icg/CLK (gate) is above 54 ps
    FAULT clock slew 54.3 ps at g_lane[1].u_lane.g_engine[1].u_engine.u_state_gate.u_icg/CLK (gate) is above 54 ps
    CLOCKS FAIL hvn_top func TT: 3 faults

Timing
------

Sign-off at SS for setup and at FF for hold, in every mode, and flat timing
across both levels. The plan asks for no less margin than release 2.1, or the
path that costs it named here.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 2.1
     - partition 3.0
     - top 2.1
     - top 3.0
   * - setup at SS, ``func`` and ``func_off``
     - +4.5 ps
     - +10.6 ps
     - +6.0 ps
     - +8.4 ps
   * - hold at FF
     - +8.7 ps
     - +2.4 ps
     - +4.6 ps
     - +8.2 ps
   * - setup at SS, ``shift``
     - +2633.1 ps
     - +2631.0 ps
     - +265.5 ps
     - +111.8 ps
   * - flat timing, setup at SS and hold at FF
     - (both levels)
     -
     - +6.0 ps and +4.7 ps
     - +4.5 ps and +11.5 ps
   * - worst setup path
     - ``map_class[2]`` to ``class_select[3]``
     - ``map_class[7]`` to lane 3's engine 0 ``class_select[11]``
     - decoder ``count`` to ``write_bank``
     - ``dec0_data[5]`` to lane 0's ``u_ingress.spare_q[5]``
   * - worst hold path
     -
     - ``in_data[1]`` to lane 2's ``u_ingress.spare_q[1]``
     - ``g_lane[1].u_lane.drained``
     - ``dec2_data[0]`` to ``u_switched/in_data[0]``

Next-state loops, worst setup at SS from the state register through the bank
read and the class mux back to the state register (design review, U3):

.. list-table::
   :header-rows: 1

   * - lane
     - engine 0
     - engine 1
   * - 0
     - +78.1 ps
     - +47.6 ps
   * - 1
     - +34.2 ps
     - +96.6 ps
   * - 2
     - +110.9 ps
     - +72.8 ps
   * - 3
     - +117.5 ps
     - +130.7 ps

Each figure is the worst slack in ``func`` at SS that the sign-off's timing
gives at the loop's ends in the engine: both banks' ``addr_in`` pins,
``current_q`` and ``state_q``. Lanes 0 and 1 are from the top and lanes 2
and 3 from the partition. Every loop starts at a bank read except lane 2's
engine 0, whose worst path starts at ``class_select[5]``. The tightest,
+34.2 ps, runs from bank 1 of lane 1's engine 0 into its ``current_q[2]``.
Every loop keeps at least 34 ps with both banks of an engine behind one gate
(U3).

Paths that cost margin against release 2.1:

- Hold at FF in the partition, +2.4 ps against +8.7 ps. The path runs from
  ``in_data[1]``, a decoder input without a minimum delay, through its input
  buffer and a hold buffer into lane 2's ``u_ingress.spare_q[1]`` (design
  review, U7). Timed flat, with the top's path in front of the partition's
  input, the same register has +11.5 ps.
- Flat setup at SS, +4.5 ps against +6.0 ps, from ``dec0_data[5]`` into lane
  0's ``u_ingress.spare_q[5]``. The top's sign-off gives the same path
  +8.4 ps. The input delay is counted from the reference register's clock
  pin, which the flat session places at 327.0 ps and the top's sign-off at
  323.1 ps. The ingress register captures at 276.7 ps in both, early derate
  included, because lane 0's ingress leaves sit at the early end of the
  top's 48.3 ps of skew.
- Setup in ``shift`` at the top, +111.8 ps against +265.5 ps, on the output
  path from ``scan_mode`` to ``pe_vrd_valid``. Shift runs at 5 ns, and the
  limit is 0.

Scan chains
-----------

From the scan shift run on the final netlists. The plan's split of the
domains' 11,474 and 2,522 scan flops is 8 x 883 + 5 x 882 and 2 x 841 + 840.

.. list-table::
   :header-rows: 1

   * - domain
     - release 2.1
     - release 3.0
   * - always-on, chains 0 to 12
     - 8 of 883, 5 of 882
     - 8 of 883, 5 of 882
   * - switched, chains 13 to 15
     - 2 of 841, 1 of 840
     - 2 of 841, 1 of 840
   * - shift cycles per pattern
     - 883
     - 883

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 2.1
     - partition 3.0
     - top 2.1
     - top 3.0
   * - synthesized cells
     - 8,251
     - 8,255
     - 28,507
     - 28,600
   * - placed cells
     -
     - 11,775
     -
     - 50,264
   * - spare groups (cells)
     - 30 (360)
     - 30 (360)
     - 37 (444)
     - 38 (456)
   * - cell area
     - 1,786.75 um2
     - 1,787.7 um2
     - 8,201.6 um2
     - 8,294.0 um2
   * - SLVT share
     - 10.2%
     - 13.3%
     - 16.1%
     - 17.0%
   * - wire length
     - 143,169 um
     - 141,892 um
     - 445,635 um
     - 465,760 um
   * - die area
     - 24,435.6 um2
     - 24,435.6 um2
     - 53,374.5 um2
     - 53,374.5 um2

The top places one spare group more than release 2.1 by the same rule (a group of its own domain
within 30 um of every placed cell).

Own checks
----------

Each check runs through the gate in ``make signoff``, keyed as in
``tb/pending``. The results below are the working build's, on its final
netlists and layouts.

.. list-table::
   :header-rows: 1

   * - key
     - result
   * - ``bumps``, ``pins``
     - pass
   * - ``floorplan``, ``floorplan-final``
     - pass
   * - ``slvt-share``
     - pass, 13.3% in the partition and 17.0% at the top
   * - ``power-intent``
     - pass
   * - ``clamps-final``, ``isolation-final``
     - pass: 215 partition output bits on 17 pins, each behind a clamp gate,
       and no always-on output unknown in 3,550 cycles under isolation
   * - ``scan-final``
     - pass, chains as in the table above
   * - ``four-state``
     - pass
   * - ``flat-timing``
     - pass in every mode at SS and FF
   * - ``clocks``
     - partition pass; top fails on the slew at three clock gate inputs,
       listed
   * - ``ir-drop``
     - pass
   * - equivalence (``make equivalence``)
     - both levels EQUIVALENT, exit 0
   * - ``bench-extra-*``, seven runs
     - pass on the RTL in the lane control bench's record, unchanged since;
       pass in ``make ci`` on the release commit
   * - ``bench-extra-valid_isolated``
     - fails, listed (design review, U6)

Layout pictures
---------------

The placed and routed pictures of both levels (``runs/hvn_top_placed.png``,
``runs/hvn_top_routed.png`` and the partition's pair) are drawn from the
working build's final layouts.

.. image:: hvn_top_routed.png
   :width: 480

.. image:: hvn_switched_routed.png
   :width: 320

What went unchecked
-------------------

- ``valid_isolated`` of the lane control bench fails on the RTL and is a
  listed miss. Traffic that keeps to the interface specification's
  power-down order never meets it.
- The partition has no peak configuration of its own. Its sustained workload
  is its heaviest run in the bench's RTL activity.
- The clock tree variants that were dropped were tried in the partition only
  (run record Clock tree of release 3.0).
- Power and IR drop rest on assumed memory powers and typical-only memory
  views and are estimates. So do the timing of every path through a memory
  and the next-state loop figures.
- The top misses the 54 ps clock slew target at three clock gate inputs
  (listed under ``clocks``, cause in the run record Clock report on the
  released layouts).
- The port timing tables of the integration notes are still release 2.0's.
  The release's hand-off views were compared with the block's own port
  timing (1.85 ps at most) but not written into those tables.
- The next-state loop figures come from the sign-off's worst path at each
  endpoint. Where a loop end's worst path starts elsewhere (lane 2's
  engine 0), a path from its banks is not listed separately.
