First whole sign-off of both levels
===================================

We ran the sign-off command whole on both levels on 2026-12-24, on the layout
built from the sources of commit fd2d5d4 (partition at 01:28 with ``-j 6``, top
at 01:34 with ``-j 8``), and recorded their figures in ``runs/signoff.csv``.
Both levels route with no router marker, and DRC, LVS, routing, equivalence,
crossings and the constraint groups pass at both.

Verdicts::

    SIGNOFF FAIL hvn_switched (not signed off): 25 passed; failed: gatesim, slack
    SIGNOFF FAIL hvn_top (not signed off): 25 passed; failed: ir, slack, electrical, levels

Partition
---------

::

    fail setup/func/SS: -0.003565 ns (at least 0), in_data[5] to g_lane[0].u_lane.u_ingress.head_q[5]$_SDFFE_PP0P_/D; 12 of 6420 endpoints miss
    gatesim synth/test=workload fails from seed2, seed3: %Error: hvn_context.sv:346: Assertion failed in ...u_context.e1_single_source

The ingress miss is the west-pin path into the lane 2 ingress register, which
the 580 ps input budget leaves 196 ps. The gate-level failure is an RTL
assertion of the context store that fires from a random start before the reset
reaches the lanes; every run passes from all ones and from the third start.
Guarding it with a register that records the first reset did not hold, since a
random start sets that register too, so the assertion stays as it is and the
miss is listed. The partition's IR drop is 0.35% on its supply and 0.37% on
VSS, within its 0.4% share (estimates).

Top
---

::

    fail setup/func/SS: -0.035727 ns (at least 0), dec1_valid to g_lane[1].u_lane.u_ingress.head_valid$_SDFF_PP0_/D; 54 of 24643 endpoints miss, by 0.6292 ns in all
    fail slew/func/SS: 3 pins over; worst u_reset.u_data_sync.u_second/RESETN 0.3221 ns (at most 0.32)
    fail drop/VDD: 17.585 % (at most 2), 111 mV at g_lane[1].u_lane.u_context.u_ram.u_ram (137.539, 80.352)
    fail drop/VDD_SW: 30.926 % (at most 2), 195 mV at u_switched (147.096, 141.567)
    fail drop/VSS: 25.126 % (at most 2), 158 mV at u_switched (147.096, 141.183)

The setup miss is on the decoder ports of lane 1, whose ingress stands away
from the west pins at 88% placed utilization; the merger came to about 13,950
cells against the 4,000 planned and spreads along the south engine channels.
The IR drop was judged for the first time with the bump feed points of
``signoff/hvn_top_bumps.toml`` (24 bumps on a 50 um array). The worst points lie
over the partition and the context memories, so the top's M7 to M5 connections
and the joins to the partition's M6 supply pins are the first suspects. Power
is 187.7 mW, of which 179.1 mW is macro power (an estimate). The earlier run
of 00:20 had also failed crossings (the two resets were not listed) and grid
(no feed points); both pass now.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS
     - -3.6 ps
     - -35.7 ps
   * - hold at FF
     - +0.3 ps
     - +6.6 ps
   * - static IR drop (estimate)
     - 0.35% / 0.37%
     - 17.6% / 30.9% / 25.1%
   * - cell area, placed cells
     - 1,711 um2, 11,046
     - 8,015 um2, 49,454

Not run yet: the ECO stage on these misses, and a sign-off run of the partition
after the pending list was written (the top's levels check reads the
partition's FAIL until then).
