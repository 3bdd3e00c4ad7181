Clock tree of release 3.0
=========================

Release 3.0 puts a clock gate (``hvn_clock_gate``, an ICGx1) in front of
every memory and asks for the spare flops to arrive with the registers. The
plan hung each memory gate after the tree on the net that put its memory
pins about 20 ps ahead of the register mean, as the ungated memory leaves of
release 2.1 were aimed, and gave each spare group a leaf buffer of its own
aimed at the mean. We tried that in the partition and dropped it. In the
tree that was kept, the memory gates and the spare flops are ordinary sinks
of the tree. All figures are from the working build of commit a9eb5b2 at
``THREADS=4``, at SS unless marked.

Trials
------

Every trial started from the same placed database of the partition. The
first thing that moved was the register mean right after the tree, because
the builder balances only the sinks that it is given:

.. list-table::
   :header-rows: 1

   * - sinks given to the builder
     - register mean after the tree (SS)
   * - registers, memory gates and spare flops
     - 298.7 ps
   * - memory gates held off
     - 244.1 ps
   * - spare flops held off
     - 266.8 ps
   * - both held off
     - 220.3 ps

First trial. Gates and spare flops were held off the builder. Each gate was
then hung on the tree net that aimed its memory pins 20 ps ahead of the mean,
with the wire to that net counted at 0.2 ps/um, and each spare group took a
leaf buffer aimed at the mean. The gates took feeds up to 60 um away, on
nets above the register leaves (one on the root net). Their wire and pin
load slowed those nets, so 318 registers arrived at 310 to 322 ps against a
mean of 272 ps. Setup after the tree stage's repair was -44.9 ps, against
-7.5 ps for release 2.0 at the same stage.

Second trial. The same, with the wire counted at 1 ps/um to keep the feeds
close. Several leaves then chose one upper net (``clknet_2_0_0_clk``) and
loaded it, and the memory pins arrived as late as 504 ps. After repair setup
was -88.7 ps and hold -46.8 ps.

Third trial, kept. Each memory gate drives a leaf buffer (``BUFx16f`` for
an engine's bank pair, ``BUFx8`` for a record or context memory) placed at
the centre of its memory pins, and the gate is moved beside it, all before
the tree is built. The gate's clock pin stays a sink of the tree, which
balances it like every other clock gate. The spare flops are sinks on the
clock port's net. Their ``dont_touch`` is lifted while the builder runs,
because a held instance stops it, and set again afterwards. Setup after the
tree stage's repair was -6.1 ps and hold +1.6 ps.

Lines of ``6_cts.log`` and ``6_cts.rpt`` of the kept trial::

    cts: 10 memory clock gates with a leaf buffer each on 14 memory pins
    cts: 60 spare flops on the clock port's net
    cts: clk_leaf_g_lane_0__u_lane_g_engine_0__u_engine_u_bank_gate_u_icg behind g_lane\[0\].u_lane.g_engine\[0\].u_engine.u_bank_gate.u_icg, memory pins at 290.3 ps, registers at 298.7 ps
    cts: clk_leaf_g_lane_0__u_lane_u_context_u_ram_gate_u_icg behind g_lane\[0\].u_lane.u_context.u_ram_gate.u_icg, memory pins at 303.5 ps, registers at 298.7 ps
    == after repair
    == setup ss: worst -6.1 ps, tns -55.4 ps
    == hold ff: worst 1.6 ps, tns 0.0 ps

Cause and fix
-------------

A gate hung after the tree needs a feed at a chosen arrival, and in a tree
balanced for the registers alone the nets with that arrival lie above the
register leaves. Any feed found there carries a long wire and a gate pin
onto a net that the builder had sized for its own loads, and the registers
below it arrive late. Counting the wire more heavily only pushed several
gates onto the same upper net. Given to the builder as sinks, the gates and
spare flops are balanced with the registers, and nothing is added to the
tree after it is built.

The cost is the plan's 20 ps lead at the memory pins. In the kept tree the
memory pins arrive at 290.3 to 303.5 ps against a register mean of 298.7 ps,
so hold at the memory inputs is bought by the flow's hold repair and not by
clock lead. The tree is also deeper: the register mean moves from about
220 ps, where the builder sees registers alone, to 298.7 ps.

Before and after
----------------

Release 2.0 against the kept tree. Arrivals are the flow's own right after
the tree, on placement parasitics. Final timing is the flow's per-corner
timing on the routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0, kept tree
   * - partition registers after the tree
     - 211 to 287 ps
     - 283 to 310 ps (27 ps), spare flops included
   * - partition spare flops after the tree
     - 94 to 314 ps
     - inside the registers' range
   * - partition memory pins after the tree
     - aimed 20 ps ahead of the mean
     - 290.3 to 303.5 ps, mean 298.7 ps
   * - partition setup after the tree stage's repair
     - -7.5 ps
     - -6.1 ps (hold +1.6 ps)
   * - top setup after the tree stage's repair
     - -29.5 ps
     - -15.8 ps
   * - partition final setup at SS, hold at FF
     - +2.8 ps, +8.4 ps (sign-off)
     - +10.6 ps, +2.4 ps
   * - top final setup at SS, hold at FF
     - +8.4 ps, +5.4 ps (sign-off)
     - +8.4 ps, +8.2 ps (flow's timer)

Partition sign-off trial
------------------------

We ran ``signoff run`` on the partition's final layout of the kept tree. It
ended in SIGNOFF FAIL on the ``record`` check alone, because
``runs/signoff.csv`` still held release 2.1's figures. The later run with
``--record`` wrote them and passes (Final layouts)::

    record power_mw fail 71.928, recorded as 91.831 (within 1.84)
    slack hold/func/FF pass 0.002392 ns (at least 0), in_data[1] to g_lane[0].u_lane.u_ingress.spare_q[1]$_SDFFE_PP0P_/D
    clocks slew/func/TT pass 42.875 ps (at most 60), g_lane[1].u_lane.u_ingress.head_q[12]$_SDFFE_PP0P_/CLK; 0 of 2582 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - kept tree
   * - power at SS, sustained workload (estimate, goal at most 78 mW)
     - 91.83 mW
     - 71.93 mW
   * - clock skew at SS
     - 173.8 ps
     - 21.0 ps
   * - clock slew at TT
     - 59.9 ps
     - 42.9 ps
   * - static IR drop (estimate)
     - 0.38%
     - 0.32%
   * - setup at SS, ``func``
     - +4.5 ps
     - +10.6 ps
   * - hold at FF, ``func`` and ``shift``
     - +8.7 ps
     - +2.4 ps
   * - setup at SS, ``shift``
     - +2633.1 ps
     - +2631 ps

The hold path runs from ``in_data[1]``, a decoder input without a minimum
delay, through its input buffer and a hold buffer into lane 0's ingress
register ``spare_q[1]``. The ingress leaf is 9.4 ps ahead of the reference
register at SS but 16.6 ps behind it at FF. The reference register, the one
nearest the mean, sits behind a clock gate, and the deeper tree spreads the
two branches differently at the two corners. The ``in_data`` to ingress
paths have only 13.0 ps of setup at SS, and each picosecond of hold bought
there costs about 2 ps of that setup. We left the hold at +2.4 ps.

Final layouts
-------------

The kept tree was then signed off at both levels with ``--record`` (working
build of commit 7e3d802, SIGNOFF PASS at both levels), and the clock report
measured both final layouts on the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - register arrival at SS, min to max (mean)
     - 256.9 to 282.0 ps (273.7 ps)
     - 296.7 to 345.1 ps (322.6 ps)
   * - memory pin arrival at SS, min to max (mean)
     - 264.2 to 280.8 ps (270.9 ps)
     - 315.3 to 331.3 ps (322.1 ps)
   * - spare flop arrival at SS
     - 258.8 to 279.3 ps
     - 316.3 to 333.8 ps
   * - skew over registers, memories and spare flops
     - 25.2 ps
     - 48.3 ps
   * - worst slew at a clock pin, TT
     - 45.4 ps
     - 65.2 ps
   * - sign-off setup at SS, hold at FF
     - +10.6 ps, +2.4 ps
     - +8.4 ps, +8.2 ps

On the routed layouts the memory pins arrive 2.8 ps ahead of the register
mean in the partition and 0.5 ps ahead at the top. The top misses the 54 ps
slew target at three clock gate inputs on one leaf net of lane 1's engines
(run record Clock report on the released layouts), and that miss stands in
``tb/pending``.

What went unchecked
-------------------

- The rejected variants were tried in the partition only. No top trial of
  them was run.
- The top's three slow clock gate inputs are not repaired in the working
  build.
- The hold buffers that repair placed at the memory inputs were not counted
  separately.
- Power and IR drop rest on assumed memory powers and typical-only memory
  views and are estimates.
