First routes of both levels
===========================

We took the placed partition (8,232 synthesized cells, placed at 61.2%) through the clock tree,
global and detailed routing, fill and the GDS merge with 8 threads, wrote its routed views at SS, TT
and FF, and started the top on those views. The partition reached GDS in about a minute. The top
stopped at global routing, as the flow is meant to when a route overflows. The rows ``route-01``
and ``route-02`` of ``runs.csv`` belong to this record.

Partition
---------

The tree builder held the skew of the register tree to 10.8 ps (latency 216 to 226 ps at SS before
repair). The memories were then hung on leaves of their own, the two banks of each engine on one
buffer between their pins::

    cts: clk_leaf_g_lane_0__u_lane_g_engine_0__u_engine_banks from clknet_leaf_7_clk, pins at 242.6 ps, aim 222.8 ps, registers at 242.8 ps
    cts: clk_leaf_g_lane_1__u_lane_g_engine_1__u_engine_banks from clknet_leaf_4_clk, pins at 257.0 ps, aim 222.8 ps, registers at 242.8 ps
    cts: clk_leaf_g_lane_0__u_lane_u_context_u_ram_u_ram from clknet_leaf_6_clk, pins at 229.6 ps, aim 222.8 ps, registers at 242.8 ps

The banks land within 15 ps of the register mean, not the 20 ps ahead of it that we aimed at,
because the nearest early tree nets lie too far from the bank channels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (WNS / TNS)
     - Hold at FF (WNS)
     - Other
   * - tree, after repair
     - -67.5 / -3,725 ps
     - 0.9 ps
     -
   * - global route, after repair
     - -62.4 / -3,800 ps
     - 1.2 ps
     - no gcell over full capacity, 5 over the reduced one (1 track each, south pin edge)
   * - detailed route, extracted
     - -35.5 / -1,563 ps
     - 1.8 ps
     - 882 router markers
   * - final, sign-off timing (``--only slack,electrical,clocks,routing``)
     - -41.3 / -1,557 ps
     - 5.0 ps
     - clocks pass, 2 routing items

Final figures: 11,586 cells of 1,750 um2 with 12,764 um2 of memories in a core of 23,671 um2
(61.3%), 140 mm of signal wire on M2 to M6, nothing above M6, no antenna violation.

Sign-off groups run on the final DEF and GDS (from a scratch copy of the configuration that names
them): placement, macros, grid, clocks, DRC (54 of 270 windows) and LVS pass, antenna has no rules
on this kit, and slack, electrical and routing fail as below. LVS traced the streamed metal to
every cell pin, which also shows that the GDS merge keeps the cells as instances with their vias.

What failed
-----------

- **Setup.** The worst path runs from ``in_valid[1]`` to the enable of the ingress clock gate
  ``u_head_gate``. The gate's clock pin sits 89 ps ahead of the register mean, as every clock gate
  does in a balanced tree, and its setup time is 66 ps at SS, so 36 ps are missing with only two
  inverters and an OA21 in the path. The next misses are the class-lookup inputs ``map_class`` into
  ``class_select`` (-32 ps) and the ``map_byte`` outputs. Neither can be mended by the router: the
  first needs the enable registered or its port budget moved, the second is the 80 + 430 + 150 ps
  split of the class lookup.
- **Router markers.** 880 of the 882 are M4 spacing between abutting memories: the east bank of
  engine 0 and the west bank of engine 1 touch at x = 71.28 and 201.74 um, and their supply bars
  and obstructions meet. Sign-off leaves those out and counts the other two, between the
  ``vrd_record[32]`` and ``vrd_record[96]`` wires and the record memory stacked above the one that
  drives them (y = 49.8 um). Both need a gap in the lane template, at least the M4 spacing, between
  engines and between the two record memories.
- **Port buffers.** Sign-off's electrical check finds 167 ports that meet logic with no buffer.
  The ports need a buffer each before the tree is built.

Partition, second placement
---------------------------

The partition was placed again with the memory edges kept off the M5 straps (placed slack +11.9 ps
by ideal clocks). On that placement the flow stopped at global routing::

    == setup ss: worst -85.4 ps, tns -15858.1 ps
    == hold ff: worst 1.1 ps, tns 0.0 ps
    == overflow 0 gcells over full capacity, 2 over the reduced one, antenna violations 0

The worst paths are the same two kinds, now longer. The ingress gate's enable (-85.4 ps) meets a
clock pin 109 ps ahead of the reference register, and the class lookup into ``class_select``
misses by up to 78 ps. Repair on global routes gained nothing (-85.4 ps before and after), and the
first run won 27 ps between global and detailed routing, so routing this placement would still
leave about 60 ps. We stopped here. The enable path needs a change outside the back end: an
ingress register loaded through its own enable rather than a clock gate, or a smaller share of
the cycle outside the partition for ``in_valid``.

Top
---

The top was placed on the partition's placed views at 86.3% utilization. The tree came out at
311 to 326 ps with 15.1 ps of skew. The view gives the partition's own tree as 223.3 ps at SS (read
at a pin slew of 20 ps), so its clock pin was aimed at 110.7 ps and landed at 135.2 ps, which puts
the partition's registers about 24 ps after the top's mean.

Global routing stopped the flow on timing, without saving ``7_global_route``::

    == setup ss: worst -398.2 ps, tns -1607601.4 ps
    == hold ff: worst -71.7 ps, tns -9190.5 ps
    == overflow 0 gcells over full capacity, 5186 over the reduced one, antenna violations 0

A first version of the judge divided each gcell's reduced capacity by 0.75 and counted 360 gcells
over full capacity. That ignored the rounding of the reduced capacity, and the router itself
found a free track in every one of them. The judge now counts a gcell only when its usage exceeds
the largest full capacity that the reduced one can stand for, and it also stops on a setup miss of
over a tenth of the period. The top stops on the second rule.

The 5,186 crowded gcells lie mostly over lane 1's macro row and east of it (x 125 to 225 um,
y 0 to 100 um), where the results of all four lanes cross the bank row to the merger at the east
end. M2 and M4 are taken by the memories there, so the crossing falls on M6, the busiest layer
(1,294 of the 2,202 tracks of overflow against the reduced capacity). The worst setup paths are the
reset bound into the merger's verdict queue (-241 ps) and the queue itself. Repair on global routes
took TNS from -103 ns to -1,608 ns, so the placement has to change before routing goes on: a core
sized for the grown cell area, and room for the crossing to the merger.

To try the later stages at this size, we took the stopped route on through detailed routing,
fill and the GDS merge in a scratch folder, outside the flow. Detailed routing took about 4
minutes on 8 threads and the repair on extracted wires 3 more. It left the same 880 markers
between abutting memories as the partition, and 2 others. The final database holds 63,985 cells
at 89.7% utilization, setup misses by 404 ps at SS, and hold by 114 ps at FF on the scan inputs
of the merger's verdict queue, where the repair gave up for lack of setup slack. The GDS merge
placed the partition's own GDS in its abstract's place. None of this is a result of the flow.

Not checked
-----------

- The top's routed stages, its views and its GDS, and flat timing across the two levels.
- The partition's power and IR drop, and the sign-off groups not named above.
- The power intent is read by the router without error, but the reader checks neither element
  nor signal names (a file that named an absent instance and net was read just as quietly).
  ``make check-upf`` holds it to the RTL instead: every partition output in exactly one strategy,
  with the enable of the clamp group that the RTL gives it. It failed as it should on copies with
  ``busy`` left out, with the control group on the merger's enable, and with a clamp value of 1.
