Lane control bench of release 3.0
=================================

The locked testbench decides the fate of a write into lane 2 or 3 from the
isolation and reset pins at the packet's last byte, so it holds both steady
from well before a packet to after its write. Release 2.1 listed the cycles
in between as untested. Release 3.0 tests them in a bench of its own,
``tests/lane_control/hvn_lane_control_tb.sv``, which drives ``hvn_top`` at
its ports only. It is an extra bench in both sign-off configurations (the
partition is tested through the top) and runs in ``make bench-extra`` and,
gated run by run, in ``make ci``. Sign-off runs the seven runs that pass on
the RTL; ``make bench-extra`` also runs ``valid_isolated``, which fails (see
Open points).

How a trial runs
----------------

Every trial starts from ``rst_n``, so that every lane holds ``tab_plain`` = 1
and all trials of a sweep start from the same state. The other lanes are then
set to 0 by packet (lane 1 and the other lane of the same domain), so that a
disturbance of theirs shows at the end. A type-5 packet for the target lane
follows, and one pin change is first sampled at edge k + d, where k is the
edge at which the packet's last byte transfers and d runs from -3 to +14.
The packet must give exactly one pulse within 16 cycles. The block is then
brought back into operation as the interface specification allows, and a
value ``a``, tab, ``b`` is sent on every lane. Its verdict shows each lane's
setting in the control flag, and its normalized bytes must come back
unchanged.

Isolation raised while ``pc_sw_idle`` reads 0 leaves the credits of lanes 2
and 3 undefined, so in that case the trial applies ``pc_sw_rst_n`` two cycles
later, as in a power-down, and expects the reset value. Isolation raised while
``pc_sw_idle`` reads 1 is simply lowered again, and the setting must then be
the old one after a drop and the new one after a done pulse.

.. list-table::
   :header-rows: 1

   * - run
     - event at k + d
     - checked beyond the pulse count and the closing probe
   * - ``isolate``
     - ``pc_sw_iso`` rises and stays up past the pulse window
     - drop for every d up to 0, and no drop after a made write at an
       earlier d
   * - ``switched_reset``
     - ``pc_sw_rst_n`` low for 8 cycles
     - ``tab_plain`` of lanes 2 and 3 is 1 afterwards
   * - ``both``
     - both at once
     - as ``isolate``, and the reset value afterwards
   * - ``release``
     - ``pc_sw_rst_n``, low since before the packet, rises
     - setting follows the pulse
   * - ``wake``
     - ``pc_sw_iso``, high since before the packet, falls
     - setting follows the pulse
   * - ``held``
     - isolation or reset over the whole pulse window
     - drop, isolation keeps either setting, reset gives 1
   * - ``always_on``
     - all three events for packets into lanes 0 and 1, d from -3 to +4
     - done every time and the new setting
   * - ``valid_isolated``
     - a value held valid on lanes 2 and 3 for 1 and for 8 cycles of
       isolation, with ``pc_sw_idle`` at 1
     - every byte taken once, at its transfer after isolation ends

Lanes 2 and 3 are each swept from 1 to 0 and from 0 to 1 (from 1 only for
``release``). In ``switched_reset`` and ``release`` the other switched lane
holds a value valid from inside the reset, so that its first byte transfers
in the first cycle of ready, which must come within 8 edges of the release.
The seven sign-off runs take about 6 seconds together in the unoptimized
build of ``make bench-extra``, over 26,000 cycles.

Results on the RTL
------------------

The seven sign-off runs pass. The sweep lines of lane 2 (lane 3 gives the
same) have one character per d from -3 to +14: ``x`` drop, ``w`` write made, capitals where
isolation met ``pc_sw_idle`` at 0 and a reset followed::

    - lane 2, isolation at k-3 to k+14, tab_plain 1 to 0: xxxxxWWwWwwwwwwwww, pulse at k+ 222222222222222222
    - lane 2, switched reset at k-3 to k+14, tab_plain 1 to 0: xxxxwwwwwwwwwwwwww, pulse at k+ 222222222222222222
    - lane 2, isolation and switched reset at k-3 to k+14, tab_plain 1 to 0: xxxxxwwwwwwwwwwwww, pulse at k+ 222222222222222222
    - lane 2, switched reset release at k-3 to k+14, tab_plain 1 to 0: wwwxxxxxxxxxxxxxxx, pulse at k+ 234222222222222222
    - lane 2, isolation release at k-3 to k+14, tab_plain 1 to 0: wwwwwxxxxxxxxxxxxx, pulse at k+ 222222222222222222

.. list-table::
   :header-rows: 1

   * - event
     - write dropped
     - write made
     - ``tab_plain`` afterwards
   * - isolation rises
     - d <= +1
     - d >= +2
     - old after a drop, new after a write (reset value where a reset followed)
   * - switched reset
     - d <= 0
     - d >= +1, then reset
     - 1
   * - both
     - d <= +1
     - d >= +2, then reset
     - 1
   * - reset release
     - d >= 0
     - d <= -1 (pulse at k + 3 and k + 4 while the lane leaves reset)
     - new after a write, else 1
   * - isolation release
     - d >= +2
     - d <= +1
     - follows the pulse
   * - lanes 0 and 1, any event
     - never
     - always
     - new

With a drained lane the pulse comes at k + 2, and isolation sampled up to
k + 1 or a reset sampled up to k (in effect from the next edge) drops the
write. This is the cycle that the specification calls the cycle of the write.

Mutants and coverage
--------------------

We ran ``signoff run ... --only mutants,coverage -j 4`` at both levels with
the extra bench in place. Every run of both benches passes without a mutant,
and both checks pass. The extra bench catches no mutant of the draw that the
locked bench misses, and adds no line or branch.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``hvn_top``
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 99.3%
     - 98.9%
   * - ``hvn_switched``
     - 29 of 30 (96.7%)
     - 20 of 20 (100.0%)
     - 100.0%
     - 100.0%

The sign-off of the working build of commit 7e3d802, with both benches,
gives the same figures at both levels.

The top's control survivor 95 (``switched_stage`` stuck at 0) opens the
switched decoder ports a cycle early after a switched reset. We added a value
held valid through the reset to catch it, and a scratch copy with that change
still passes every run: the lane's own ready is a register held at 0 in
reset, so no byte transfers early and the ports show no difference.

Seen failing
------------

Three broken copies of ``rtl/`` in scratch space were run with
``make bench-extra RTL_DIR=<copy> BUILD=<scratch build>`` on the final bench.
Each failed, and ``make`` exited 2. The table leaves out ``valid_isolated``,
which fails on every copy as on the RTL.

.. list-table::
   :header-rows: 1

   * - change
     - runs failed
     - first lines
   * - lanes 2 and 3 do not reset ``tab_plain`` (``if (rst && LANE < SWITCHED_FIRST)``)
     - all seven
     - ``BENCH FAIL switched_reset edge 64: lane 3 flags 001 for a, tab, b: tab_plain should be 1``
   * - isolation does not drop a write (``target_off`` without ``isolated``)
     - ``isolate``, ``held``
     - ``BENCH FAIL isolate edge 47: 0 configuration pulses for one packet that ended at edge 30``,
       ``BENCH FAIL held edge 78: lane 2 flags 000 for a, tab, b: tab_plain should be 0``
   * - the switched reset does not drop a write (``target_off`` without ``switched_block``)
     - ``switched_reset``, ``release``, ``held``
     - ``BENCH FAIL switched_reset edge 64: lane 2 flags 001 for a, tab, b: tab_plain should be 1``

Open points
-----------

- ``valid_isolated`` fails on the RTL and stands in ``tb/pending`` under
  ``bench-extra-valid_isolated``. The handshake rules let the decoder hold a
  byte valid while ``dec2_ready`` is 0, and the data must be taken only at a
  transfer. The partition's ingress sees ``dec2_valid`` gated by the reset
  only, and its own ready is not clamped, so it takes the byte in the last
  isolated cycle and again at the port's transfer::

      [20000] %Error: hvn_merger.sv:534: Assertion failed in hvn_lane_control_tb.dut.u_merger.g_nrm_check[2].nrm_counted: 'assert' failed.

  An earlier version of the bench, which sent the probe as isolation fell,
  saw 4 normalized bytes for the 3-byte value ``a``, tab, ``b`` on lanes 2
  and 3, the first byte twice. The sweeps
  therefore wait for ready before they send after isolation. A fix needs an
  RTL change (gate the switched lanes' valid with the clamp enable), which is
  not part of this bench.
- The interface specification does not tie the cycle of the write to a port
  edge, so the bench holds no fixed boundary. It checks one pulse per packet,
  a drop where the event covers every cycle in which the write can be made,
  the setting against the pulse, and that an earlier isolation never turns a
  drop into a write.
- Where isolation meets a pending write, ``pc_sw_idle`` reads 0 from edge
  k + 1, and the specification then asks for a reset before use. What
  isolation alone leaves in ``tab_plain`` is therefore seen at the ports only
  for isolation raised up to k + 1 (idle still 1), in ``held`` and in
  ``wake``.
- No bound is stated for ``decL_ready`` after ``pc_sw_iso`` falls. The bench
  waits up to 32 cycles there, against 8 after a reset.
- After a write into lane 2 or 3, ``pc_sw_idle`` reads 1 at edge k + 3, 0 at
  k + 4 and 1 from k + 5. The specification does not say at which edge a
  write stops being pending, so the bench does not judge this.
