Release 3.0
===========

Release 3.0 is a re-spin of both levels in the base layers. The clocks of the
28 memories are gated by their accesses through 20 gates, each driving a leaf
buffer at its memories, and the spare flops are sinks of the clock tree like
the registers. Release 2.1's lane control is in the sources. Pins, outline,
bumps, clocks, modes, constraints, port budgets and the interface timing are
release 2.1's. The release is built from commit (run pending). Every figure
of release 3.0 below is (run pending). Release 2.1's figures are from its
release run of commit a6bcb4e, and the estimates from the run record Power by
group, release 2.1 and the release 3.0 estimate.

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
     - (run pending)
   * - ``signoff run`` on ``hvn_switched``
     - (run pending)
   * - ``signoff run`` on ``hvn_top``
     - (run pending)
   * - ``signoff run signoff/hvn_top_peak.toml --only power,ir``
     - (run pending)
   * - ``signoff run --release`` on both levels
     - (run pending)
   * - ``make handoff``
     - (run pending)
   * - ``make ci`` on the release commit, run time
     - (run pending)

Sign-off report lines::

    (run pending)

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
     - (run pending)
     - (run pending)
   * - record, clock pin
     - 13.45
     - 0.30
     - 0.34
     - (run pending)
     - (run pending)
   * - context, clock pin
     - 6.73
     - 2.32
     - 2.31
     - (run pending)
     - (run pending)
   * - other pins, all memories
     - 0.14
     - 0.14
     - 0.14
     - (run pending)
     - (run pending)
   * - leakage, all memories
     - 1.81
     - 1.81
     - 1.81
     - (run pending)
     - (run pending)
   * - assumed power, all memories
     - 39.00
     - 39.00
     - 39.00
     - (run pending)
     - (run pending)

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
     - (run pending)
     - 88.01
     - (run pending)
   * - clock tree, memory leaves included
     - 1.35
     - (run pending)
     - 3.36
     - (run pending)
   * - clock gates
     - 0.04
     - (run pending)
     - 0.21
     - (run pending)
   * - registers
     - 1.67
     - (run pending)
     - 3.08
     - (run pending)
   * - logic
     - 0.77
     - (run pending)
     - 4.67
     - (run pending)
   * - partition
     -
     -
     - 91.83
     - (run pending)
   * - total
     - 91.83
     - (run pending)
     - 191.16
     - (run pending)
   * - estimate from RTL activity
     -
     - 71.79
     -
     - 151.32

IR drop
-------

Static IR drop at SS, as sign-off reports it for each level, and summed over
the levels at 1.25 times the load by ``make ir-sum``, which takes each rail's
higher figure of the two workloads. The heaviest run is ``test=stream_switch``
from 3504 to 4624 ns at the top. In the partition the sustained workload is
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
     - (run pending)
     - as the sustained workload
   * - top, ``VDD``
     - 2.0%
     - 1.35%
     - (run pending)
     - (run pending)
   * - top, ``VDD_SW``
     - 2.0%
     - 0.22%
     - (run pending)
     - (run pending)
   * - top, ``VSS``
     - 2.0%
     - 1.03%
     - (run pending)
     - (run pending)
   * - summed, ``VDD``
     - 3%
     - 1.35%
     - (run pending)
     -
   * - summed, ``VDD_SW``
     - 3%
     - 0.56%
     - (run pending)
     -
   * - summed, ``VSS``
     - 3%
     - 1.41%
     - (run pending)
     -

Power at the heaviest run, top: (run pending) against (run pending) on the
sustained workload.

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
   * - register arrival, min to max
     -
     - 210.9 to 261.8 ps
     - (run pending)
     - 322.4 to 378.8 ps
     - (run pending)
   * - spare flop arrival, min to max
     - inside the register range
     - 85.0 to 271.6 ps
     - (run pending)
     - 195.1 to 367.2 ps
     - (run pending)
   * - memory pin arrival, min to max
     -
     - 198.8 to 243.0 ps
     - (run pending)
     - 310.7 to 340.5 ps (2.0)
     - (run pending)
   * - memory pins behind their gate
     - 14 of 14 at each level
     - 0 of 14
     - (run pending)
     - 0 of 14
     - (run pending)
   * - skew over registers, memories and spare flops
     - 60 ps
     - 186.6 ps
     - (run pending)
     - 183.7 ps
     - (run pending)
   * - worst slew at any clock network pin, TT
     - 54 ps
     - 64.6 ps
     - (run pending)
     - 101.5 ps
     - (run pending)
   * - sign-off clock skew
     -
     - 173.8 ps
     - (run pending)
     - 168.6 ps
     - (run pending)
   * - sign-off worst clock slew, TT
     - 60 ps
     - 59.9 ps
     - (run pending)
     - 35.5 ps
     - (run pending)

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
     - (run pending)
     - +6.0 ps
     - (run pending)
   * - hold at FF
     - +8.7 ps
     - (run pending)
     - +4.6 ps
     - (run pending)
   * - setup at SS, ``shift``
     - +2633.1 ps
     - (run pending)
     - +265.5 ps
     - (run pending)
   * - flat timing, setup at SS and hold at FF
     - (both levels)
     -
     - +6.0 ps and +4.7 ps
     - (run pending)
   * - worst setup path
     - ``map_class[2]`` to ``class_select[3]``
     - (run pending)
     - decoder ``count`` to ``write_bank``
     - (run pending)
   * - worst hold path
     -
     - (run pending)
     - ``g_lane[1].u_lane.drained``
     - (run pending)

Next-state loops, worst setup at SS from the state register through the bank
read and the class mux back to the state register (design review, U3):

.. list-table::
   :header-rows: 1

   * - lane
     - engine 0
     - engine 1
   * - 0
     - (run pending)
     - (run pending)
   * - 1
     - (run pending)
     - (run pending)
   * - 2
     - (run pending)
     - (run pending)
   * - 3
     - (run pending)
     - (run pending)

Paths that cost margin against release 2.1: (run pending).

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
     - (run pending)
   * - switched, chains 13 to 15
     - 2 of 841, 1 of 840
     - (run pending)
   * - shift cycles per pattern
     - 883
     - (run pending)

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
     - (run pending)
     - 28,507
     - (run pending)
   * - cell area
     - 1,786.75 um2
     - (run pending)
     - 8,201.6 um2
     - (run pending)
   * - SLVT share
     - 10.2%
     - (run pending)
     - 16.1%
     - (run pending)
   * - wire length
     - 143,169 um
     - (run pending)
     - 445,635 um
     - (run pending)
   * - die area
     - 24,435.6 um2
     - (run pending)
     - 53,374.5 um2
     - (run pending)

Own checks
----------

Each check runs through the gate in ``make signoff``, keyed as in
``tb/pending``.

.. list-table::
   :header-rows: 1

   * - key
     - result
   * - ``bumps``, ``pins``
     - (run pending)
   * - ``floorplan``, ``floorplan-final``
     - (run pending)
   * - ``slvt-share``
     - (run pending)
   * - ``power-intent``
     - (run pending)
   * - ``clamps-final``, ``isolation-final``
     - (run pending)
   * - ``scan-final``
     - (run pending)
   * - ``four-state``
     - (run pending)
   * - ``flat-timing``
     - (run pending)
   * - ``clocks``
     - (run pending)
   * - ``ir-drop``
     - (run pending)
   * - ``bench-extra-*``, seven runs
     - (run pending)
   * - ``bench-extra-valid_isolated``
     - fails, listed (design review, U6)

Layout pictures
---------------

(run pending)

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
  views and are estimates.
- (run pending)
