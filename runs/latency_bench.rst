Verdict latency with a stream change on every byte
==================================================

The specification's latency limit is that a verdict leaves at most 10 cycles
after its value's last byte, without backpressure. The locked testbench's
``workload`` measures it on streams that switch in runs of two bytes or more.
The latency bench (``tests/latency/hvn_latency_tb.sv``) measures it on traffic
that changes stream on every byte, at ``LANES`` = 4, 3 and 2. It drives
``hvn_top`` at its ports with ``pe_vrd_ready`` and every ``peL_nrm_ready``
held at 1, and keeps the traffic within the latency contract counted at the
transfers: over all lanes, at most n + 3 value ends in any n consecutive
cycles.

Traffic
-------

Each lane carries values of 1 to 4 bytes on 16 streams, 3,750 values per lane,
from the fixed seed 5eed4a17. There are two runs:

- ``interleaved``: consecutive bytes of a lane never belong to the same
  stream.
- ``runs2``: each stream sends runs of two bytes or more. This is the control.

The bench holds a last byte back (valid low) when sending it would break the
contract. The tables are loaded by packet at the start.

Counting
--------

Latency is the edge at which a verdict transfers on ``pe_vrd_*`` less the
transfer edge of its value's last byte. A verdict with nothing ahead of it
gives 7, the k + 7 of the interface specification.

The hold of a byte is the edge at which it moves into E1 (``head_move`` of its
lane's context stage) less its transfer edge less 1, so an unheld byte has a
hold of 0. ``contract_window_max`` is the largest count of value ends less n
over all windows of n transfer edges, and the contract allows 3. The bench
also gives the same figure with each end counted at its entry into the
pipeline.

Besides latency the bench checks:

- one verdict per value, in last-byte order per lane, with the right stream,
- match, data and flags against a two-state model of the tables,
- normalized bytes in order, with the right stream and last flag,
- verdicts across lanes in pipeline-entry order, lower lane first within an
  edge,
- every table packet applied, and a watchdog.

The ``interleaved`` run fails when any verdict leaves more than 10 cycles
after its last byte transfers. ``runs2`` fails on the same bound.

Results
-------

``make bench-latency-lanesN-interleaved`` and ``make
bench-latency-lanesN-runs2`` for N = 4, 3 and 2, with the default seed.
``make bench-latency`` runs all six, and took 67 s with ``THREADS=4``,
including an unoptimized build for each lane count.

.. list-table::
   :header-rows: 1

   * - figure
     - 4 lanes, interleaved
     - 4 lanes, runs2
     - 3 lanes, interleaved
     - 3 lanes, runs2
     - 2 lanes, interleaved
     - 2 lanes, runs2
   * - values and verdicts
     - 15,000
     - 15,000
     - 11,250
     - 11,250
     - 7,500
     - 7,500
   * - traffic cycles
     - 15,234
     - 15,069
     - 12,010
     - 11,305
     - 10,894
     - 9,338
   * - lane cycles with ready low
     - 2,524
     - 0
     - 3,795
     - 0
     - 3,034
     - 0
   * - contract window maximum at transfers
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
   * - contract window maximum at entry
     - 5
     - 3
     - 5
     - 3
     - 4
     - 3
   * - latency minimum and maximum
     - 7 and 14
     - 7 and 10
     - 7 and 14
     - 7 and 10
     - 7 and 13
     - 7 and 10
   * - latency from entry, maximum
     - 12
     - 10
     - 12
     - 10
     - 11
     - 10
   * - verdicts over 10
     - 9,988
     - 0
     - 2,812
     - 0
     - 34
     - 0
   * - verdicts at 11, 12, 13 and 14
     - 5,368, 4,398, 197 and 25
     -
     - 2,512, 277, 22 and 1
     -
     - 32, 1, 1 and 0
     -
   * - ingress hold, maximum
     - 2
     - 0
     - 2
     - 0
     - 2
     - 0
   * - bytes held
     - 4,718 of 37,364
     - 0
     - 6,452 of 28,014
     - 0
     - 5,063 of 18,648
     - 0
   * - last bytes held
     - 1,592
     - 0
     - 2,849
     - 0
     - 2,294
     - 0

The 4-lane interleaved run ends with::

    FIGURE contract_window_max 3
    FIGURE contract_window_max_at_entry 5
    FIGURE verdict_latency_max_cycles 14
    FIGURE verdict_latency_from_entry_max_cycles 12
    FIGURE ingress_hold_max_cycles 2
    FIGURE bytes_held 4718 of 37364
    BENCH FAIL interleaved edge 15792: 9988 of 15000 verdicts left more than 10 cycles after their last byte transferred, the latest 14

and a typical late verdict reads::

    - late verdict: lane 1 stream 57, last byte transferred at edge 577 and entered at 579, verdict at 588 (11 cycles)

The three ``runs2`` runs pass with a worst latency of 10.

Cause
-----

The context store of a lane is one single-port memory. With a stream change
on every byte, every byte needs a restore and a save, so the store reserves
write cycles. A resume that misses every save waits at the head of the
two-entry ingress buffer, and up to two bytes are held while ``decL_ready``
may stay 1. The held last bytes then enter the pipelines later and bunched,
with 5 ends in a window at entry where the transfers kept 3, and the merger's
oldest-first order queues their verdicts. Counted from entry, the worst
latency is 12 (11 at ``LANES`` = 2).

With runs of two bytes or more no byte is held, and every verdict leaves
within 10 cycles.

Decision
--------

The design is not changed. The miss stands in ``tb/pending`` under
``bench-latency-lanes4-interleaved``, ``bench-latency-lanes3-interleaved``
and ``bench-latency-lanes2-interleaved``, with the figures above, and the
interface specification (Automata and verdicts, Latency) and the integration
notes (Latency contract) state it.

Seen failing
------------

Each of these scratch copies, made outside the repository, failed as
expected.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - a verdict of lane 1 dropped
     - fails, ``lane 1 verdict for stream 21 where stream 53 ended first``
   * - a contract keeper that allows one extra end
     - fails, ``contract_window_max`` 4 and ``bench broke the latency contract``
   * - the hold probe on ``head_valid`` in place of ``head_move``
     - fails, ``head holds stream 52 where stream 56 is next``
   * - cross-lane order checked by transfer edge in place of entry
     - ``interleaved`` fails, ``runs2`` passes

Weaknesses
----------

- The count over 10 depends on the seed. Five seeds at ``LANES`` = 4 gave
  8,802 to 12,380 of 15,000, with a maximum of 13 or 14. Only the default
  seed is in make.
- The keeper holds the contract saturated, so ``runs2`` has 14,720 of its
  15,000 verdicts at exactly 10 and lighter traffic is not measured.
- The tables are minimal (two states, bank 0 only) and the value bytes are
  ``a`` to ``h``, so escapes, control bytes and flags are not exercised.
- Up to 15 values per lane stay open at the end by design.
- 640, 808 and 417 verdicts (``LANES`` = 4, 3 and 2) leave after a verdict
  whose last byte transferred later, because cross-lane order follows entry.
