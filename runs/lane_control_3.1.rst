Lane control bench on release 3.1
=================================

Release 3.1 mends two faults in the RTL, both found with the lane control
bench (``tests/lane_control/hvn_lane_control_tb.sv``), and the bench gains the
runs that show them. The bench reads the lane count from ``hvn_pkg::LANES``.
A build for 2 or 3 lanes reads a copy of the package, with the count changed,
that make writes into the build folder. The RTL of release 3.1 is that of
commit 4366700.

Valid under isolation (design review, U6)
-----------------------------------------

A switched lane took a byte while its ready at the pin was 0. The valid of the
switched lanes was gated by their reset only, and the ingress formed its
transfer from its own ready register, which sits behind the ready clamp and
stays 1 under isolation. A byte held valid through isolation was therefore
taken inside the lane and taken again at its transfer once the clamps opened.
A byte raised in the cycle in which ``pc_sw_iso`` falls was taken twice in the
same way, because the isolation register still holds ready at 0 in that cycle.

The fix is in the decoder port gating of ``hvn_top``. The valid of each
switched lane is now gated by the clamped ready at the pin, so the lane takes a
byte exactly when its port shows a transfer. The always-on lanes keep their
gating.

Lane control packet for an absent lane (design review, U8)
----------------------------------------------------------

With ``LANES`` = 2 or 3, a lane control packet (type 5) that names an absent
lane armed a pause on its header and a lane write on its last byte, for a lane
that does not exist. The type-5 path of ``hvn_cfg_decoder`` checked only
header bits 7:6, while the table types drop a packet for an absent lane.

The lane control path now checks that the lane in header bits 5:4 is below
``LANES``, as the table types do, so the packet is dropped with one
``pe_cfg_drop`` pulse and pauses no lane. At ``LANES`` = 4 every lane is
present and no gate changes.

New and stronger runs
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - lane counts
     - traffic
     - checked
   * - ``valid_release``
     - 4, 3 and 2
     - ``pc_sw_iso`` falls, and in that cycle the decoder raises valid with a
       one-byte value ``q`` (stream 9, last) while ready is still 0. Every
       switched lane in turn: lanes 2 and 3 at ``LANES`` = 4, lanes 1 and 2
       at 3, lane 1 at 2
     - exactly one normalized ``q`` and one verdict on that lane
   * - ``valid_isolated``
     - 4, 3 and 2
     - the 3-byte probe ``a``, tab, ``b`` held valid for 1 and for 8 cycles
       of isolation, as before, and now also a one-byte ``q`` (stream 9)
       held valid for 10 cycles of isolation
     - every byte taken once, one normalized byte and one verdict for ``q``
   * - ``absent_lane``
     - 3 and 2
     - values on every present lane, with the packet 0x35 0x00 (and at
       ``LANES`` = 2 also 0x25 0x00) starting in the middle of a lane 0
       value. The same traffic with a packet of unknown type (0x06 0x00) runs
       first as the reference
     - the reference dropped without a cycle of ready at 0. Then
       ``decL_ready`` of every present lane and ``pc_sw_idle`` equal to the
       reference cycle by cycle over 300 cycles, exactly one ``pe_cfg_drop``
       pulse within 16 edges, every value complete and in order

A run that needs lanes the build lacks says so and fails. The seven sweep
runs need ``LANES`` = 4, and ``absent_lane`` needs fewer than 4. In every run,
``decL_ready`` or ``peL_nrm_valid`` at 1 on an absent lane fails the run.

Results
-------

Old RTL is commit a09dee2, run with the bench of release 3.1 from a copy of
its ``rtl/`` outside the repository. The simulator checks the RTL's own
assertions, as CI does. To see what the ports show behind an assertion, we
also built the same runs with the RTL's assertions compiled out, into a
scratch build folder.

.. list-table::
   :header-rows: 1

   * - run
     - ``LANES``
     - old RTL
     - release 3.1
   * - ``isolate``, ``switched_reset``, ``both``, ``release``, ``wake``,
       ``held``, ``always_on``
     - 4
     - pass
     - pass
   * - ``valid_release``
     - 4
     - fails, lanes 2 and 3 each give 2 normalized bytes and 2 verdicts for 1
     - pass
   * - ``valid_isolated``
     - 4
     - fails, the merger's ``nrm_counted`` assertion in ``g_nrm_check[2]``
       stops the run at 20 ns. Without assertions lane 2 gives 5 and 6
       normalized bytes for the 3-byte probe, then 4 normalized bytes and 5
       verdicts for ``q``, and lane 3 the same
     - pass
   * - ``valid_release``
     - 3
     - fails, lanes 1 and 2 each give 2 normalized bytes and 2 verdicts for 1
     - pass
   * - ``valid_isolated``
     - 3
     - fails, ``nrm_counted`` in ``g_nrm_check[1]``. Without assertions 4
       normalized bytes and 5 verdicts for ``q``
     - pass
   * - ``absent_lane``
     - 3
     - fails, the decoder's ``armed_at_table_end`` assertion at 291 ns.
       Without assertions the packet for lane 3 gives no pulse and lane 0
       stalls (``dec0_ready`` 0 in 288 of 300 cycles, ``pc_sw_idle`` 0 in
       299 against 36)
     - pass
   * - ``valid_release``
     - 2
     - fails, lane 1 gives 2 normalized bytes and 2 verdicts for 1
     - pass
   * - ``valid_isolated``
     - 2
     - fails, ``nrm_counted`` in ``g_nrm_check[1]``. Without assertions 4
       normalized bytes and 7 verdicts for ``q``
     - pass
   * - ``absent_lane``
     - 2
     - fails, ``armed_at_table_end`` at 290 ns. Without assertions the packet
       for lane 2 is answered with ``pe_cfg_done`` and the packet for lane 3
       stalls lane 0, as at ``LANES`` = 3
     - pass

The old RTL fails at ``LANES`` = 4 with::

    BENCH FAIL valid_release edge 36: lane 2 gave 2 normalized bytes for 1
    BENCH FAIL valid_release edge 36: lane 2 gave 2 verdicts for 1 values
    BENCH FAIL valid_release edge 72: lane 3 gave 2 normalized bytes for 1
    BENCH FAIL valid_release edge 72: lane 3 gave 2 verdicts for 1 values

and at ``LANES`` = 2, with the assertions compiled out, with::

    BENCH FAIL absent_lane edge 674: lane control packet for absent lane 2 answered with pe_cfg_done
    BENCH FAIL absent_lane edge 674: packet for absent lane 2: dec0_ready 0 in 7 of 300 cycles against 0, first change in cycle 12
    BENCH FAIL absent_lane edge 1325: 0 configuration pulses for one packet that ended at edge 1036
    BENCH FAIL absent_lane edge 1417: packet for absent lane 3: dec0_ready 0 in 288 of 300 cycles against 0, first change in cycle 12
    BENCH FAIL absent_lane edge 1417: packet for absent lane 3: pc_sw_idle 0 in 299 of 300 cycles against 35, first change in cycle 36

All 15 runs pass on release 3.1: nine at ``LANES`` = 4 and three each at 2
and 3. The new runs print::

    - lane 2, valid from the cycle of edge 22 in which pc_sw_iso falls: transfer at edge 23
    - lane 3, valid from the cycle of edge 59 in which pc_sw_iso falls: transfer at edge 60
    - lane 2 absent: drop pulse 1 edges after the last byte, dec0_ready 0 in 0 of 300 cycles
    - lane 3 absent: drop pulse 1 edges after the last byte, dec0_ready 0 in 0 of 300 cycles

The locked testbench's short runs ``short_values``, ``stream_switch``,
``power`` and ``reset_switched`` also pass on release 3.1 at ``LANES`` = 4.

How it was run
--------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make bench-extra-NAME``, ``make bench-extra``
     - the nine runs at ``LANES`` = 4
   * - ``make bench-lanes2-NAME``, ``make bench-lanes3-NAME``, ``make bench-lanes``
     - ``absent_lane``, ``valid_release`` and ``valid_isolated`` at
       ``LANES`` = 2 and 3
   * - ``make ci-bench-extra``
     - all of these and the latency bench, each under a key of its own

``make bench-extra bench-lanes`` took 94 s from an empty build folder with
``THREADS=4``, including three unoptimized builds. The old RTL was run as
``make bench-extra bench-lanes RTL_DIR=<copy> BUILD=<scratch build>``.

``valid_isolated`` and ``valid_release`` join the extra bench of both sign-off
configurations. Sign-off compiles its bench at ``LANES`` = 4, so the builds
for 2 and 3 lanes run only in make and CI. Mutants and coverage with the new
runs are not part of this record.

Not checked
-----------

- ``valid_release`` prints the edge at which the byte transfers after
  isolation, d + 1 in every run, but does not assert it, and does not check
  that the normalized byte follows 4 edges after the transfer.
- ``absent_lane`` compares against the packet of unknown type, so it is only
  as good as that reference.
- Some checks were never seen failing: a wrong byte value or flags in a
  normalized byte or verdict, zero-ready cycles in the reference, a packet
  that never transferred, and the two checks of the starting condition in
  ``valid_release``.
- The sweep runs are written for four lanes and are not run at 2 or 3.
- At ``LANES`` = 2 the simulator warns that ``drained[target]`` in
  ``hvn_cfg_decoder`` truncates its index. The index names an absent lane
  only for a packet that the mend now drops before it arms, so the case is
  unreachable.
