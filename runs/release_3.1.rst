Release 3.1
===========

Release 3.1 mends two faults of the RTL and one of the constraints, and lays
out both levels once more from the sources. The switched lanes' valid is
gated by the clamped ready at the pin (design review, U6), a lane control
packet for an absent lane is dropped (U8), and the memories' derates carry
the 5% OCV on top of their assumed 10% allowance for SS (U10). Pins,
outline, bumps, clocks, modes and port budgets are release 3.0's. The
layouts are built at commit 8ecbb20, and later commits change documents
only.

Release run
-----------

The release run is a fresh checkout of commit 8ecbb20 with an empty
``HOME`` and no build folder, and ``make signoff``, which builds both levels
from the sources, signs off the partition and the top, runs the top's peak
configuration with ``--only power,ir`` and every own check.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, exit status
     - exit 0 after 93 min (5,576 s), SIGNOFF PASS at both levels and every own check passing
   * - ``signoff run`` on ``hvn_switched``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run`` on ``hvn_top``
     - SIGNOFF PASS, 29 passed (levels and record included)
   * - ``signoff run signoff/hvn_top_peak.toml --only power,ir``
     - SIGNOFF PARTIAL, power and IR passed, 156.73 mW
   * - own checks
     - all pass, flat timing and the clock report included
   * - ``signoff run --release`` on both levels, same layouts
     - SIGNOFF PASS at both levels (28 passed in 815 s, 29 passed in
       2,162 s, run beside each other and beside CI)
   * - ``make ci``
     - passed in 23 min (1,392 s) on commit b365940, which adds only a fix
       of the make stamps, and in 23 min (1,398 s) on 562b5e8, which adds
       documents; 37 gates pass and the three ``interleaved`` latency runs
       are open as listed

The run took place on 2026-12-26 from 13:45 to 15:18. Its partition is
byte for byte the partition of the first release run (below) and of the
working build, whose sign-off with ``--record`` gave SIGNOFF PASS.

Sign-off report lines:

.. code-block:: text

   SIGNOFF PASS hvn_switched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hvn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=156.73
   SIGNOFF PARTIAL hvn_top_peak (not signed off): 2 passed
   flat timing of hvn_top, mode func, corner SS
   setup worst      8.0 ps  tns        0.0 ps  edge     12.3 ps  levels      0.4 ps (hvn_top 14.9, hvn_switched 0.4)
   flat timing of hvn_top, mode func, corner FF
   hold  worst     10.6 ps  tns        0.0 ps  edge     10.6 ps  levels      0.1 ps (hvn_top 8.4, hvn_switched 0.1)
   clocks: hvn_switched func SS skew 41.9 ps over 2596 pins, limit 60 ps
   clocks: hvn_top func SS skew 38.4 ps over 11574 pins, limit 60 ps
   clocks: hvn_top func TT slew worst 48.0 ps at g_lane[1].u_lane.g_engine[0].u_engine.g_accept[6].u_word_gate.u_icg/CLK, 12043 clock pins, 0 above 54 ps
   VDD        1.300            -   1.300    1.625  (estimate: macro powers are assumed)
   VDD_SW     0.171        0.301   0.472    0.590  (estimate: macro powers are assumed)
   VSS        0.919        0.300   1.219    1.523  (estimate: macro powers are assumed)
   own checks passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - setup at SS, partition and top
     - +10.6 and +8.4 ps
     - +0.4 and +14.9 ps
   * - hold at FF, partition and top
     - +2.4 and +8.2 ps
     - +0.1 and +8.4 ps
   * - flat setup at SS and hold at FF
     - +4.5 and +11.5 ps
     - +8.0 and +10.6 ps
   * - scan shift setup at SS, partition and top
     - +2631.0 and +111.8 ps
     - +2641.3 and +143.4 ps
   * - power at SS, sustained workload (estimate)
     - 71.93 and 151.40 mW
     - 72.01 and 150.66 mW
   * - power at the heaviest run, top (estimate)
     - 157.57 mW
     - 156.73 mW
   * - IR drop summed at 1.25 times, VDD, VDD_SW, VSS (estimate)
     - 1.65%, 0.62%, 1.44%
     - 1.63%, 0.59%, 1.52%
   * - clock skew over registers, memories and spares, partition and top
     - 25.2 and 48.3 ps
     - 41.9 and 38.4 ps
   * - worst clock slew at a clock pin at TT, partition and top
     - 45.4 and 65.2 ps
     - 46.1 and 48.0 ps
   * - SLVT share, partition and top
     - 13.3% and 17.0%
     - 10.0% and 16.6%
   * - cell area in sign-off, partition and top
     - 1,787.7 and 8,294.0 um2
     - 1,802.2 and 8,162.5 um2
   * - mutants and coverage, partition and top
     - 29/30, 20/20, 100%, 100%; 28/30, 18/20, 99.3%, 98.9%
     - 29/30, 20/20, 100%, 100%; 28/30, 18/20, 99.3%, 98.9%

The setup and hold at the partition's decoder inputs are thinner than
release 3.0's. They are set by the ingress registers of lanes 2 and 3, whose
valid path shares the hold padding of their data inputs (Closure of the new
layout).

Closure of the new layout
-------------------------

The RTL mends change no port and no budget, but the new memory derates
changed every repair decision from placement on, and the first layout of
both levels missed setup at SS. We rebuilt release 3.0's sources on the same
machine first: the partition came out at +10.6 ps of setup and +2.4 ps of
hold, the figures of release 3.0, so the tools repeat exactly at four
threads and the losses below are the new inputs' own.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - partition setup / hold
     - top setup / hold
   * - ``t1``
     - RTL mends and memory derates, release 3.0's flow
     - -19.4 / +3.4 ps
     - -7.9 / +5.0 ps
   * - ``t2``
     - delay cells taken out of late paths on the sign-off's wires
     - -14.9 / +3.4 ps
     - -9.1 / -1.3 ps
   * - ``t4``
     - ingress leaves by measured arrival over the eight nearest feeds
     - -20.4 / +6.1 ps
     - not run
   * - ``t5``
     - the same over feeds for aims up to 40 ps early
     - -4.3 / +1.0 ps
     - +1.0 / +7.4 ps
   * - ``t6``
     - delay cells also made smaller in place, down to a plain BUFx2, with
       3 ps of hold left at FF
     - +0.4 / +0.1 ps
     - +3.3 / +8.1 ps
   * - ``t7``, kept
     - the final round's own repairs in the partition only
     - +0.4 / +0.1 ps
     - +14.9 / +8.4 ps

Setup is at SS and hold at FF, both in ``func``, from the flow's routed
timing (one session a corner on the sign-off's extraction), which gave the
same figures as the sign-off wherever both ran.

The cause of ``t1`` was the partition's ingress clock leaves. The tree script
hangs each lane's ingress registers on a leaf of their own, aimed 10 ps ahead
of the registers' mean, and fed from the tree net whose estimated arrival
comes nearest that aim. In ``t1`` the leaves of lanes 0 and 1 landed 19.1 and
26.3 ps behind their aim (at 273.7 and 280.9 ps against 254.6 ps), where
release 3.0's landed within 5.6 ps. At FF the ingress registers then captured
about 33 ps after the reference register of the port budgets, the decoder
inputs (no minimum delay) needed some 46 ps of delay at FF, and hold repair
put part of it on the registers' D pins, behind the multiplexer that the late
``in_valid`` path drives. ``in_valid[1]`` to lane 1's ``spare_q[3]`` then
missed setup by 19.4 ps through two delay cells of 33.4 and 30.8 ps.

``t2`` took out delay cells whose hold the routed timing could spare, but
most had less than their own delay in hand, and the top lost hold at the
partition's ``in_valid`` pins. The tree script now measures the best few
feeds for aims up to 40 ps early with four leaf cell strengths, as it does
for the top's partition pin. In ``t5`` all four leaves landed within 6.2 ps
of their aim, and the partition's setup after the tree's repair went from
-15.6 to -1.1 ps. The last 4.3 ps went in ``t6``: the final stage took out
one delay cell at the D pin of lane 1's ``spare_q[1]`` and replaced two
HB1xp67 at lane 0's ``spare_q[8]`` and ``spare_q[14]`` by BUFx2, each tried
in place at FF before it was kept.

The top's trials follow the partition's views, since the top is
synthesized again against them. The release run of commit 27514a6 built
``t6`` and signed off both levels, but flat timing across them missed setup
by 3.7 ps, from ``dec1_data[5]`` into lane 1's ``head_q[5]``, and by 0.6 ps
on a boundary path from ``dec3_sid[3]`` into lane 3's ``spare_q[11]``. The
top's routed stage, timed one corner a session, had +14.9 ps, and its final
stage +3.3 ps. The final round's session loads both corners, and at the top
it picks a reference register for the port budgets about 20 ps off the
sign-off's: it read -7.0 ps, repaired 9 ends and added 19 hold cells. In the
partition the same session agrees with one corner a session (-4.7 against
-4.5 ps). In ``t7`` the round repairs in the partition only, so the top's
final stage keeps its routed stage's +14.9 ps, and the partition is byte for
byte ``t6``'s.

Next-state loops and the memory allowance
-----------------------------------------

``make memory-margin`` times every path that starts at a bank read, engine
by engine, on each level's routed layout and the sign-off's extraction, and
then raises the memories' corner allowance in steps of 1% (delays with the
5% OCV on top, checks without) until a loop misses setup.

.. list-table::
   :header-rows: 1

   * - level
     - tightest loop at the assumed 10%
     - loops meet setup up to
   * - ``hvn_top`` (lanes 0 and 1)
     - +31.0 ps, lane 1, engine 0
     - 21%
   * - ``hvn_switched`` (lanes 2 and 3)
     - +49.3 ps, lane 3, engine 1
     - 30%

``make kit-spread`` times a ``DFFHQNx1`` and a ``BUFx4`` of the kit at TT
and at SS with 5 ps of clock slew and no load:

.. code-block:: text

   == TT: DFFHQNx1 clock to QN 42.3 ps, BUFx4 26.8 ps
   == SS: DFFHQNx1 clock to QN 64.7 ps, BUFx4 42.2 ps

The kit's cells slow down by 53% and 57%. A memory that slowed down like
them would miss the tightest loop, so every timing figure through a memory
stays an estimate.

First release run
-----------------

A release run of commit 27514a6 (``t6``) built both levels and signed off
the partition with SIGNOFF PASS. The top's sign-off passed every check but
record, because its wire length of 437,357 um lay 6.1% below release 3.0's
recorded 465,760 um, against a tolerance of 2%. ``signoff run --record`` on
the same layouts gave SIGNOFF PASS at the top and renewed
``runs/signoff.csv`` (commit 8ecbb20). Its own checks passed but flat timing
(-3.7 ps, see Closure of the new layout), and the clock report passed, so
``clocks`` left ``tb/pending``.

Not checked
-----------

- ``make handoff`` was not run on release 3.1, so its views are not written
  or compared with the block's port timing.
- The move of a delay cell onto a gate's other inputs, which the final stage
  can make, was not needed on these layouts and has not run.
- Timing through the memories rests on the typical-only views and the
  assumed 10% allowance, and power and IR drop on the assumed memory powers.
