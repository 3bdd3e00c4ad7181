Second routes of both levels
============================

We took the layout faults found in the first routes one by one, then ran both levels through
detailed routing, the partition through the whole sign-off and the top through its timing,
electrical and routing groups. Runs used 4 to 8 threads. The RTL changed under us several times
(clamp enables, reset copies, ingress, class map byte, context store), and every figure below
names the run that gave it. The rows ``route-03`` to ``route-13`` of ``runs.csv`` belong to this
record.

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
against repair at every stage. At placement and on the routed top the clamp check finds each
partition output on a clamp gate alone (``220 bits on 17 pins, 0 without a load``). It still fails,
but only on the size of enable cones, 3 at placement and 1 on the routed top::

    FAULT enable net4376 of 22 clamps such as u_clamp_merger.g_bit[65].u_and: more than 16 gates behind it

Such a cone holds one isolation register, ``scan_mode`` and ``pc_sw_iso`` behind 17 gates, most of
them the port buffers and repair buffers of those two inputs. With the check's limit at 48 gates
it passes with 0 faults at both stages.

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

**Repair on global routes.** The design repair on the top's global routes added 4,527 buffers for
long wires and for nets over the partition, and took setup from -118.7 ps to -263.9 ps. Without it
the timing repair ended at -118.5 ps. That stage now repairs timing only. Slew and load are
repaired at placement and after the tree, and the partition's electrical group still passes. At
the top three pins end up over the slew limit (see below).

**Supply of the context memories.** The first whole sign-off of the partition read 0.65 % of IR
drop on VDD and 0.60 % on VSS against the partition's 0.4 %, at the two context memories, which
draw about 4 mW each through 5.5 um of width. They now carry M5 straps every 0.54 um, and the
drop is 0.35 % and 0.37 %.

**Pictures.** They are drawn in KLayout from the DEF, one box a cell, coloured by unit. The top's
placed picture shows the merger (green) spread along every engine channel of the south half,
far from the policy-engine pins that drive its queues.

Partition
---------

The last run (``route-11``) took the RTL of commit 88c593f through the flow as it stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routes
     - Now
   * - placed setup at SS, ideal clocks
     - +16.8 ps, and +11.9 ps on the second placement
     - +15.1 ps
   * - setup at SS after the tree
     - -67.5 ps
     - -18.1 ps
   * - setup at SS on global routes
     - -62.4 ps, and -85.4 ps (stopped) on the second placement
     - -7.2 ps
   * - setup at SS, routed and extracted
     - -35.5 ps, TNS -1.56 ns
     - -3.4 ps, TNS -0.03 ns
   * - sign-off setup at SS
     - -41.3 ps
     - -3.6 ps (12 ends)
   * - sign-off hold at FF, function and shift
     - +5.0 ps
     - met, and -7.1 ps in shift (-11.7 ps at SS)
   * - router markers
     - 882
     - 0
   * - sign-off routing, electrical, IR
     - 2 items fail, 167 bare ports, not run
     - pass, pass, 0.35 % and 0.37 %
   * - cells, cell area, utilization
     - 11,586, 1,750 um2, 61.3%
     - 11,046, 1,711 um2, 61.1%

Floorplan to final database takes about 90 s on 8 threads, and the GDS 27 s more. The whole
sign-off took 7 min 20 s with ``-j 8``::

    SIGNOFF FAIL hvn_switched (not signed off): 23 passed; failed: bench, mutants, gatesim, slack, record

Placement, macros, grid, clocks, electrical, power, IR, routing, DRC, LVS, equivalence, crossings
and the constraint groups pass. The bench fails its stream switch run on verdict order and the
gate-level runs on an assertion of the context store from random start states (seeds 2 and 3), on
the synthesized netlist as on the routed one, so neither is a matter of the layout. ``record``
wants a row in ``runs/signoff.csv``. An earlier whole run on the RTL of 23:17 (``route-05``) gave
setup -6.7 ps on 28 ends and hold -2.7 ps on one, both on the class lookup.

What is left is at the partition's edge::

    fail setup/func/SS: -0.003565 ns, in_data[5] to g_lane[0].u_lane.u_ingress.head_q[5]$_SDFFE_PP0P_/D; 12 of 6420 endpoints miss
    fail hold/shift/SS: -0.011698 ns, map_class[9] to g_lane[1].u_lane.g_engine[0].u_engine.select_bank0$_SDFF_PP0_/D; 23 of 6420 endpoints miss

Both inputs are timed from the register nearest the mean clock arrival, and the capture registers
of the class lookup sit behind their engine's clock gate on another branch. Without common path
credit, 5% of about 200 ps of insertion goes against each check, so the class lookup has a window
some 80 ps wide at SS for setup and needs about 30 ps of path at FF for hold, and hold repair on
that path costs setup. In the functional mode the constraints now give ``map_class`` a minimum
delay of 50 ps, the least that the top's clamp and map read take, and hold there is met. Shift
mode still times it from 0, and the flow repairs the functional mode only. In shift mode the clock
gates also pass the clock with their test enable at 1, which moves the mean that the budgets count
from.

Before that constraint change, none of our tree or repair trials opened the window:

- ``-max_skew 10``, ``-latency_for_inputs auto`` and ``-useful_skew 20`` each gave the same final
  slack (``route-08``).
- A tree of SLVT buffers cut insertion to 181 to 197 ps, but sign-off read -9.0 ps setup and
  -5.5 ps hold on 17 ends (``route-07``).
- Repair on extracted wires with 10 ps setup and 8 ps hold margin met hold and left setup at
  -23.9 ps (``route-06``). With 8 ps of hold margin alone, or 5 ps of setup margin alone, sign-off
  read -15.3 and -14.4 ps of setup, with hold still 1 to 3 ps short (``route-09``, ``route-10``).
  Runs that differ only in such margins move by several picoseconds either way.

Top
---

With the RTL of commit 88c593f and design repair left out of the global route (``route-12``), the top
passed the judge and routed::

    == global routes, after repair
    == setup ss: worst -47.5 ps, tns -2020.3 ps
    == hold ff: worst 2.2 ps, tns 0.0 ps
    == overflow 0 gcells over full capacity, 1097 over the reduced one, antenna violations 0
    == router violations 0, antenna violations 0
    == setup ss: worst -33.8 ps, tns -598.3 ps
    == hold ff: worst 3.5 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (WNS / TNS)
     - Hold at FF
   * - placement, ideal clocks
     - -15.5 ps / -0.03 ns
     -
   * - tree, after repair
     - -63.1 ps / -2.48 ns
     - +9.7 ps
   * - global route, after repair
     - -47.5 ps / -2.02 ns
     - +2.2 ps
   * - detailed route, extracted
     - -33.8 ps / -0.60 ns
     - +3.5 ps

The final database holds 49,454 cells of 8,015 um2 at 88.0 % (the partition counted as a macro).
Placement to GDS took 6 min 9 s to the global route (views at three corners and the second
synthesis included), 1 min 33 s for detailed routing and fill, and 50 s for the GDS. Sign-off's
slack, electrical, routing and clock groups took 9 min 12 s::

    PASS  routing      6 of 6 items passed
    FAIL  electrical   10 of 19 items passed
          fail slew/func/SS: 3 pins over; worst u_reset.u_data_sync.u_second/RESETN 0.3221 ns (at most 0.32)
    FAIL  slack        58 of 60 items passed
          fail setup/func/SS: -0.035727 ns, dec1_valid to g_lane[1].u_lane.u_ingress.head_valid$_SDFF_PP0_/D; 54 of 24643 endpoints miss
    PASS  clocks       15 of 15 items passed

Hold meets at every corner (+6.6 ps). The three reset synchronizer pins sit at the end of a long
net behind the held ``rst_n`` port buffer, which the design repair on global routes used to
buffer. Repairing slew and load with 10 % in hand after the tree mends such nets, but in one trial
(``route-13``) the top then stopped at global route at -82.2 ps, on the gated ``dec2_ready`` and
``dec3_ready`` outputs, so we kept the routed layout and leave these pins open.

On the RTL of 23:17 (``route-05``) the top stopped at global route at -202.9 ps, after the design
repair there had taken 100 ps. Its worst paths ran from the policy-engine ready inputs to the
merger's queue pointers and clock gate enables. The merger has 13,950 of the top's 27,681
synthesized cells, against the 4,000 that the east end of the south half was sized for, so most
of it stands in the engine channels of lanes 0 and 1, far from the ``pe`` pins (see the pictures).

The clamp check on the routed top finds every partition output on a clamp alone
(``220 bits on 17 pins, 0 without a load``) and fails on the size of one enable cone (17 gates
against its limit of 16). With the limit at 48 gates it passes.

Not checked
-----------

- Flat timing across the levels, the top's whole sign-off (equivalence, DRC, LVS, power and IR
  among them), and the scan shift of the routed top.
- The shift mode in the flow's repair, which times the functional mode alone.
