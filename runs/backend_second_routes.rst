Second routes of both levels
============================

We took the layout faults found in the first routes one by one, then ran the partition through
detailed routing and sign-off and the top as far as its global route. Runs used 4 to 8 threads
with the RTL of the day (the top with the clamp enable per 32 bits and the reset copies per port
group). The rows ``route-03`` to ``route-10`` of ``runs.csv`` belong to this record.

Faults and fixes
----------------

**Abutting memories.** The first partition route left 882 router markers, 880 of them M4 spacing
where the banks of neighbouring engines touch (x = 71.28 and 201.74 um) and where the two record
memories stand on each other. Engines now stand a halo (1.08 um) apart and the lower record memory
steps the same into the logic side of the row. The floorplan check now holds every pair of macros
to 1 um. It failed on the old placement with eight pairs at 0.00 to 0.02 um, and once more on the
first new top, where lane 0's record column came within 0.93 um of lane 1's context memory. The
top's lanes are now a gap wider. The partition routes with no marker, and sign-off's routing
group passes.

**Port buffers.** Sign-off's electrical check found 167 ports without a buffer. Placement now
buffers every port but the clock. The inputs under case analysis get theirs by hand, since the
timer takes them as constant. A first try still left 21 ports bare::

    fail port_buffers: 21 ports meet logic with no buffer or pad between: in_valid[0], map_class[0], ...

Setup repair had folded those buffers into rebuilt logic. They are now put back after the repair
and held do-not-touch from then on. Holding them from the start, before they were sized, cost
the partition 45 ps at global route (``route-03``). The same look found the scan enable trees
37 ps over the slew limit in both modes, because repair leaves nets that the functional
constraints hold constant alone. Their slew and load are now repaired with the case analysis
lifted. Electrical passes, 13 of 13 items.

**Buffers before the clamps.** The 220 nets from the partition's outputs to the clamps are held
against repair at every stage. On the new top placement the clamp check finds each partition output
on a clamp gate alone (``220 bits on 17 pins, 0 without a load``). It still fails, but only on the
size of the enable cones::

    FAULT enable u_clamp_map._01_ of 7 clamps such as u_clamp_map.g_bit[13].u_and: more than 16 gates behind it

Each of the 19 cones holds one isolation register, ``scan_mode`` and ``pc_sw_iso`` behind 17
gates, most of them the port buffers and repair buffers of those two inputs. With the check's limit
at 48 gates it passes with 0 faults.

**Scan stitching.** The dead TIELO and eight BUFx2 on the old scan output nets are removed back to
the tie (9 cells a level). Buffers and nets no longer share a name (``scan_enable_chainN`` and the
memory clock leaves ``clk_leaf_*``). The routed partition netlist compiles in Icarus, and its
scan shift passes through all eight chains (longest 313 flops). Setup repair also put a CKINVDCx20
into chain 0, which the floorplan check did not trace through until now.

**Repair after the tree.** The tree, global route and ECO stages now resize scan flops too, and
the detailed route's repair keeps the same cells out. On global routes the partition's repair
stopped at -61.2 ps and took its one round back for hold (``route-04``)::

    [INFO RSZ-9933] Room was not short (7089 um^2 free, 385.5 % of the cells): ... At this slack 1 % of the period is worth 1.5 % of area.
    [INFO RSZ-9930] The repair is taken back (WNS -62.210, TNS -1756.8, area +0.7%): it cost hold slack.

With setup priced higher against area, the same placement reached -17.8 ps there.

**Order of the build.** From an empty build folder the top was synthesized against a black box and
placed before the partition had views. The top's placement now waits for the routed partition's
views and synthesizes the top again against them. A ``make place`` from an empty folder ran in this
order: both syntheses, outline, partition placement and routing, views at three corners, the top's
second synthesis, top placement. The placement stamp now covers the placement scripts only.

**Pictures.** They are drawn in KLayout from the DEF, one box a cell, coloured by unit. The top's
placed picture shows the merger (green) spread along every engine channel of the south half,
far from the policy-engine pins that drive its queues.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routes
     - Now
   * - placed setup at SS, ideal clocks
     - +16.8 ps, and +11.9 ps on the second placement
     - +11.0 ps
   * - setup at SS after the tree
     - -67.5 ps
     - -19.0 ps
   * - setup at SS on global routes
     - -62.4 ps, and -85.4 ps (stopped) on the second placement
     - -17.8 ps
   * - setup at SS, routed and extracted
     - -35.5 ps, TNS -1.56 ns
     - -13.5 ps, TNS -0.22 ns
   * - sign-off setup at SS
     - -41.3 ps
     - -6.7 ps (28 ends, -58 ps in all)
   * - sign-off hold at FF
     - +5.0 ps
     - -2.7 ps (1 end)
   * - router markers
     - 882
     - 0
   * - sign-off routing, electrical
     - 2 items fail, 167 bare ports
     - pass, pass
   * - cells, cell area, utilization
     - 11,586, 1,750 um2, 61.3%
     - 11,187, 1,732 um2, 61.2%

Floorplan to final database takes 85 s on 8 threads, and the GDS 27 s more. The whole sign-off
took 4 min 51 s with ``-j 8``::

    SIGNOFF FAIL hvn_switched (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, slack, record

Placement, macros, grid, clocks, electrical, routing, DRC, LVS, equivalence, crossings and the
constraint groups pass. Bench, coverage, mutants, gatesim, power and IR stop before they run,
since the bench does not build (``rtl/hvn_test_select.sv:13:3: Cannot find file containing
module: 'INVx1_ASAP7_75t_R'``), and ``record`` wants a row in ``runs/signoff.csv``. The global route
has no gcell over full capacity and one over the reduced one.

What is left is the class lookup into the engines' select registers. Setup and hold fight over
the same paths::

    fail setup/func/SS: -0.006738 ns, map_class[5] to g_lane[1].u_lane.g_engine[1].u_engine.class_select[12]$_SDFF_PP0_/D
    fail hold/func/FF: -0.002707 ns, map_class[9] to g_lane[1].u_lane.g_engine[0].u_engine.select_bank0$_SDFF_PP0_/D

The inputs are timed from the register nearest the mean clock arrival with a minimum delay of 0,
and the capture registers sit behind their engine's clock gate on another branch. Without common
path credit, 5% of about 200 ps of insertion goes against each check, so the window is some 80 ps
wide at SS for setup and needs about 30 ps of path at FF for hold. Hold repair on that path costs
setup. None of our tree or repair trials opened the window:

- ``-max_skew 10``, ``-latency_for_inputs auto`` and ``-useful_skew 20`` each gave the same final
  slack (``route-08``).
- A tree of SLVT buffers cut insertion to 181 to 197 ps, but sign-off read -9.0 ps setup and
  -5.5 ps hold on 17 ends (``route-07``).
- Repair on extracted wires with 10 ps setup and 8 ps hold margin met hold and left setup at
  -23.9 ps (``route-06``). With 8 ps of hold margin alone, or 5 ps of setup margin alone, sign-off
  read -15.3 and -14.4 ps of setup, with hold still 1 to 3 ps short (``route-09``, ``route-10``).
  Runs that differ only in such margins move by several picoseconds either way.

The minimum input delay of 0 on ``map_class`` ignores the class map read at the top, which takes
tens of picoseconds even at FF. A realistic minimum there would close hold and give setup back.

Top
---

The top was placed on the routed partition's views at +17.5 ps with ideal clocks, against -359.9 ps
before the RTL changes. The tree came out at 345 ps of insertion, and after repair setup was at
-115.6 ps, led by the enables of the verdict queue's clock gates from ``pe_vrd_ready``. Global
routing then stopped on setup::

    == global routes, before repair
    == setup ss: worst -102.6 ps, tns -10091.4 ps
    == hold ff: worst -14.2 ps, tns -385.8 ps
    == global routes, after repair
    == setup ss: worst -202.9 ps, tns -29418.8 ps
    == hold ff: worst 2.5 ps, tns 0.0 ps
    == overflow 0 gcells over full capacity, 1868 over the reduced one, antenna violations 0

The worst path runs from ``pe0_nrm_ready`` through 17 buffers to the write pointer of the merger's
lane 0 byte queue, which stands in lane 0's engine channels at the far side of the die. Repair on
global routes added 4,527 buffers for long wires and nets over the partition, and its hold
repair took 100 ps of setup. The clock gate enables need 360 ps of port budget, 64 ps of gate
setup and a gate clock some 200 ps ahead of the registers. Neither the tree nor the router can
close that, and the merger needs to stand beside the policy-engine pins. It has 13,950 of the top's
27,681 synthesized cells, against the 4,000 that the floorplan's east end was sized for.

To see the later stages, we took the stopped route through detailed routing and fill in a scratch
folder, outside the flow. The router left no marker, so the gaps between memories hold at the top
as well. Setup came out at -165.8 ps and hold at +2.9 ps, with 51,193 cells of 8,198 um2. On that
netlist the clamp check again finds every partition output on a clamp alone, and fails only on the
size of 25 enable cones, as at placement. None of this is a result of the flow.

Not checked
-----------

- The top's tree, routes, views and GDS, the clamp check at the final stage, and flat timing
  across the levels.
- The partition's bench, coverage, mutants, gate-level runs, power and IR, as above.
