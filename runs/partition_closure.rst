Timing closure of the partition
===============================

The first whole sign-off of ``hvn_switched`` missed setup at SS by 3.6 ps on 12
ends, all on the decoder inputs of lane 2, and met hold at FF by only 0.3 ps on
the same registers. The flow's own final report read -3.4 ps of setup and
-2.0 ps of hold. The runs ``sw-01`` to ``sw-07`` of ``runs.csv`` belong to this
record. Each was judged on the flow's final report and, from ``sw-02`` on, on
the sign-off's timing, electrical, routing and clock groups.

Before::

    fail setup/func/SS: -0.003565 ns (at least 0), in_data[5] to g_lane[0].u_lane.u_ingress.head_q[5]$_SDFFE_PP0P_/D; 12 of 6420 endpoints miss
    figures: setup_slack_ns=-0.003565 hold_slack_ns=0.000345 clock_latency_ns=0.208 port_skew_ns=0.0123

After::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    figures: setup_slack_ns=0.004498 hold_slack_ns=0.006077 clock_latency_ns=0.198 port_skew_ns=0.0125

Cause
-----

The decoder inputs have a window, not a budget. Their maximum delay of 580 ps
leaves about 143 ps at SS from the pin to the ingress register, once the
uncertainty, the setup time and 5% of derate on both clock arrivals are paid.
Their minimum delay is 0, so at FF the same paths need about 42 ps to meet hold,
because the reference register and the ingress register share no clock path
that could be credited. Several things had closed that window:

- Hold repair padded where it was cheapest, in front of the port buffer and on
  branches that the late paths share. ``in_data[5]`` reached ``head_q[5]``
  through three hold cells worth 86 ps at SS, padding that only
  ``spare_q[5]`` needed.
- The flow read the constraints before any wire existed, so it measured the
  ports from a register that stood up to 5 ps away from the mean clock
  arrival that the sign-off uses. That is why the flow read -2.0 ps of hold
  where the sign-off read +0.3 ps, and +0.9 ps of setup on ``head_q[5]`` where
  the sign-off read -3.6 ps.
- Lane 3's ingress stood 100 um east of its pins, under lane 2's second
  engine, against the plan's rule that every port register stands next to its
  pin.
- The flow's timer counts the reference register's early arrival against an
  output, while the sign-off counts the late one. On the class-map byte
  (``map_byte``), whose budget leaves 84 ps in the partition, the flow read
  29 ps less slack than the sign-off. Once the reference was right, this was
  the flow's worst path (-13.8 ps against +15.8 ps in sign-off, ``sw-03``).

Fix
---

- The ingress registers and logic of each lane are held in a 10.8 x 5.4 um box
  at the west edge during global placement, above lane 2's context memory in
  the column that the west engine leaves free. The decoder pins sit on the
  edge beside the boxes (y 20.1 to 30.9 um). The boxes are dropped before the
  port buffers go in.
- The ingress registers of each lane, and its eight class-map byte registers,
  take a clock leaf of their own, hung from the tree ahead of the registers'
  mean: 10 ps for the ingress and 16 ps for the byte. Each picosecond of hold
  at FF costs about 1.5 ps of setup at SS when it is bought with lead, and
  about 2 ps when it is bought with a delay cell.
- From global routing on, the partition reads its constraints again once wires
  are known, so that repair and reports count from the register that the
  sign-off takes.
- Hold repair keeps 10 ps of setup in hand. Routed repair aims at 6 ps of setup
  and 6 ps of hold.
- Repair moves clock gates towards their registers after the test enable's
  nets have been repaired, and it skips those nets while scan_en is held at 0.
  The lead and the moves together left up to 18 ``SE`` pins at most 6% over
  the 320 ps slew limit at SS. Those nets are now repaired again, with 15% of the
  limit in hand, after hold repair at the tree and on global routes.

Worst paths after the fix, both on lane 2's ingress::

    0.004498 setup/func/SS  in_data[1] to g_lane[0].u_lane.u_ingress.spare_q[1]/D
    0.006077 hold/func/FF   in_valid[0] to g_lane[0].u_lane.u_ingress.head_q[14]/D

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``route-11``)
     - after (``sw-06``)
   * - flow, final report, setup at SS
     - -3.4 ps
     - +0.7 ps
   * - flow, final report, hold at FF
     - -2.0 ps
     - +5.9 ps
   * - sign-off setup at SS, func
     - -3.6 ps (12 ends)
     - +4.5 ps
   * - sign-off hold at FF, func and shift
     - +0.3 ps
     - +6.1 ps
   * - sign-off hold at TT
     - +5.7 ps
     - +14.7 ps
   * - sign-off electrical, routing, clocks
     - pass
     - pass
   * - clock latency, port register skew (sign-off figures)
     - 208 ps, 12.3 ps
     - 198 ps, 12.5 ps
   * - cells, cell area
     - 11,046, 1,711 um2
     - 10,986, 1,708 um2

The flow reaches the final stage in about 40 s on 4 threads, and the same
sources gave the same figures twice (``sw-06``, ``sw-07``).

A whole sign-off of this layout (``-j 4``, 9 minutes) passed DRC, LVS, IR,
equivalence, power and the other layout and logic checks::

    SIGNOFF FAIL hvn_switched (not signed off): 24 passed; failed: slack, record; open: gatesim

``slack`` fails only because ``signoff/pending`` still lists the setup miss,
and ``record`` on the wire length (139,946 um against 135,659 um), which
``runs/signoff.csv`` now holds with the new slacks, cell area and power. The
gate-level runs stay open on the context store's assertion from random starts,
as before.

What failed
-----------

- Margins alone (``sw-01``) left the lane 2 spare registers failing setup at
  SS and hold at FF on the same ``in_valid`` paths.
- A 15 ps ingress lead (``sw-02``, ``sw-03``) gave 10.8 ps of hold and 0.8 ps of
  setup in sign-off. With the reference still picked before extraction, the
  flow also padded the ``map_byte`` outputs for hold, and sign-off read
  -2.9 ps on them.
- With a 6 ps routed hold margin and the test enable repaired before setup
  repair (``sw-05``), the flow read -6.3 ps. Routed repair rounds move the worst
  slack by several picoseconds on small changes.
- Keeping repair to LVT and SLVT buffers and delay cells (``sw-08``), whose
  delay falls less from SS to FF, widened the ingress window by 2 ps in
  sign-off, but repair spent it on hold (+12.1 ps) and left setup at +0.6 ps,
  and the flow read -2.4 ps. We went back to ``sw-06``.

Effect on the top
-----------------

The top synthesizes and places against the new views, and the floorplan check
passes on both levels. We placed it twice from the same top sources, once
against the old views and once against the new ones:

.. list-table::
   :header-rows: 1

   * - top figure
     - old views
     - new views
   * - placed setup at SS, ideal clocks
     - -15.5 ps
     - -52.6 ps
   * - class lookup into the partition, placed
     - +4.1 ps
     - -46.0 ps
   * - setup at SS after the tree (TNS)
     - -63.1 ps (-2.48 ns)
     - -67.4 ps (-4.17 ns)
   * - hold at FF after the tree
     - +9.7 ps
     - +2.1 ps
   * - ``u_switched/in_valid[0]`` after the tree
     - +8.9 ps
     - -3.0 ps

With ideal clocks the top times every path into the partition against its
earliest clock sink and every path out of it from its latest, which the view
gives as 142 and 208 ps (167 and 220 ps before). The earliest sink is not a
port register but lane 3's first record memory, whose leaf the new tree let
hang 29 ps ahead of the registers against an aim of 20 ps (18 ps before), so
the spread grew from 53 to 66 ps. The rest of the placed difference comes with
a new placement of the top and a 17 to 29 ps later setup of ``map_class`` in
the view, since the partition's tree is 10 ps shorter. After the tree the worst paths are the merger's queue enables
with either view, and the decoder path into lane 2 loses about 12 ps, because
the top aims the partition's clock pin from its latest sink while the ingress
now captures ahead of the partition's mean.

Not checked
-----------

- Flat timing across both levels. The partition keeps 6.1 ps of hold at its
  ports, against the 4 to 6 ps that flat timing has read worse inside a block.
- The ECO stage was not needed and was not run.
