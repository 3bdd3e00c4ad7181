Strakonice-HVN verification plan
================================

The block is checked against the interface specification at three levels. A
Python reference model states the specification in executable form and is
tested on its own. A self-checking testbench, written from the specification
alone by someone other than the RTL's author, drives the top level and carries
its own scoreboard. The project's own scripts cover what the sign-off command
does not measure. The model and the testbench meet in one generated file of
normalization cases, so that the two readings of the normalization rules are
compared byte for byte.

Testbench
---------

The testbench instantiates ``hvn_top`` once and drives it only at its ports.
Every decoder lane has a driver that raises ``decL_valid`` at random or at full
rate and transfers on ``decL_ready``. Every output port has a responder whose
ready follows a pattern chosen by the run. The scoreboard predicts, from the
bytes actually transferred, the normalized bytes of each lane in order, one
verdict for each value with its record data, match bits and flags, the order of
verdicts across lanes from the edge at which each last byte entered its lane's
pipeline, and one ``pe_cfg_done`` or ``pe_cfg_drop`` pulse for each packet in
packet order.

Assertions on every valid/ready port check that a raised valid and its data
hold until the transfer, including through a reset of lanes 2 and 3 and through
isolation. A watchdog ends every run, and a run passes only when its last line
is ``BENCH PASS``. The runs are selected by ``+test=NAME`` and must take less
than 40 seconds together in Verilator, because gate-level runs and mutants
repeat them.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - what it checks
   * - ``workload``
     - all four lanes at full rate, values of 4 to 64 bytes, 64 streams
       interleaved per lane, mid-value switches in runs of two bytes or more,
       value ends kept within the latency contract, every ready held at 1
     - normalized bytes and verdicts, ``decL_ready`` never low, prints
       ``FIGURE input_bytes_per_kcycle`` and ``FIGURE verdict_latency_max_cycles``,
       gives the activity for power
   * - ``short_values``
     - one-byte and other short values with clustered ends beyond the
       contract, then four ends at one edge followed by lane 0 ending a
       one-byte value at every edge
     - delivery and order of every verdict, worst latency printed but not
       bounded beyond the contract, ``dec0_ready`` held at 1 and latency at
       most 10 in the second phase
   * - ``stream_switch``
     - every byte from another stream, streams suspended inside an escape
     - context bypass and restore, ready falling for one cycle at a time only,
       escape state and flags kept across switches
   * - ``escapes``
     - the records of the cross-check file, spread over lanes and streams
     - normalized bytes, last flags and verdict flags against the file
   * - ``config``
     - packets of every type and every drop rule during traffic on all lanes,
       lane 0 value bytes between packet bytes, bank writes into open values
     - pulses and their order, the 16-cycle pulse bound, ``dec0_ready`` and the
       target lane's ready low while a write is pending, old tables before the
       pause and new ones after, either class accepted for bytes in flight
       during a class map write
   * - ``backpressure``
     - random and long low periods on every ``peL_nrm_ready`` and
       ``pe_vrd_ready``
     - no loss or reordering, held valid and data, ``decL_ready`` low only for
       the causes listed in the specification
   * - ``reset_block``
     - ``rst_n`` alone at its minimum length in mid-traffic, once in each cycle
       of a transfer
     - outputs at 0 from the assertion without a clock edge, no transfer in
       reset, ``decL_ready`` rising within its bound, a transfer in the first
       cycle of ready, tables kept
   * - ``reset_switched``
     - ``pc_sw_rst_n`` alone at its minimum length in mid-traffic, with
       ``pe_vrd_ready`` and ``pe2_nrm_ready`` low, and once between a packet for
       lane 2 and its write
     - the abandon rule, the offered verdict and byte kept, queued entries
       dropped, the pending write dropped, lanes 0 and 1 unaffected, lane 2
       and 3 ports changing only at clock edges, a transfer in the first cycle
       of ready, tables kept
   * - ``reset_both``
     - both resets together and overlapping, at their minimum length, from a
       random start state
     - ``rst_n`` governing, no transfer in reset, first-cycle access after each
       release
   * - ``power``
     - power-down with streams suspended mid-value, isolation, switched reset,
       power-up, table reload and traffic, then the same steps with
       ``scan_mode`` = 1
     - ``pc_sw_idle`` low until every value is closed and 1 through the off
       period, lane 2 and 3 outputs at 0 from the second edge after
       ``pc_sw_iso`` rises, writes into lanes 2 and 3 dropped while isolated,
       clamps following the ``pc_sw_iso`` pin in test mode

The reset runs assert a reset at a random point within the clock cycle as well
as at an edge, so that ports which must change only at edges are checked. The
random start state of ``reset_both`` and of the gate-level runs comes from the
simulator's two-state random initialization.

Review faults and further cases
-------------------------------

Each fault found in the design review (R1 to R11 in the first round, S1 to S4
in the second) is covered by at least one run or script.

.. list-table::
   :header-rows: 1

   * - case
     - covered by
   * - R1, verdict latency with close value ends
     - ``workload`` (latency figure within the contract), ``short_values``
       (order and delivery beyond it)
   * - R2, ``pc_sw_iso`` through the clamps to output ports
     - sign-off timing in ``func``, ``power`` (outputs checked from the second
       edge after ``pc_sw_iso``)
   * - R3, transfers taken in reset and random valids at power-on
     - ``reset_block``, ``reset_switched``, ``reset_both``, gate-level runs from
       random starts, the four-state reset check
   * - R4, streams suspended across power-down or a switched reset
     - ``power`` (idle stays low with suspended streams), ``reset_switched``
       (a value such as ``abc%41def`` cut after ``abc%4`` restarts at ``1def``)
   * - R5, class map round trip for lanes 2 and 3
     - placed timing at both levels, flat timing script
   * - R6, port budgets without uncertainty and skew
     - sign-off port budgets, floorplan check of port register placement
   * - R7, boundary band density
     - floorplan check (local density of the band)
   * - R8, idle reading busy under isolation
     - ``power``, gate-level isolation run
   * - R9, a write into lane 2 or 3 lost but reported done
     - ``reset_switched`` (reset between packet and write), ``power`` and
       ``config`` (writes while isolated)
   * - R10, an offered verdict withdrawn by the switched reset
     - ``reset_switched`` with the port assertions
   * - R11, registers behind closed clock gates not reset
     - ``power`` (power-up), gate-level runs from random starts
   * - S1, tables lost by a reset without power loss
     - ``reset_block``, ``reset_switched`` and ``reset_both`` (values checked
       against the tables loaded before the reset, with no reload)
   * - S2, clamp enables moved by scan shift
     - scan shift script with ``pc_sw_iso`` at 0 and at 1 (clamps follow the
       pin when ``scan_mode`` = 1), ``power`` (test mode phase)
   * - S3, lane 2 and 3 ports changing between edges after ``pc_sw_rst_n``
     - the edge check that every run carries, exercised by ``reset_switched``
       (assertion between edges)
   * - S4, verdict queues too short for the credit loop
     - ``short_values`` (its one-byte case: four ends at one edge, then lane 0
       ending a one-byte value at every edge with ``dec0_ready`` held at 1 and
       latency at most 10)

Reference model
---------------

The model (``model/hvn_model.py``, Python 3.11, standard library only) holds
the normalizer and its flags, the class map, both engines of every lane, the
context word of each suspended stream, configuration packet parsing with its
done and drop decisions, the resets and the switched-lane power-off, the
merger's verdict order and the latency contract. It works per transfer, not
per cycle. A stream that is suspended is packed into its 21-bit context word
and unpacked when it resumes, so the tests that compare interleaved and
uninterleaved streams exercise the same packing as the context macro. Tables
start unknown, and a lookup of an unwritten entry raises an error, so a test
that forgets to load a table fails.

The verdict port is modeled from the edge at which each last byte entered its
lane's pipeline. Each verdict can leave seven edges later, one per cycle, oldest
first and lower lane first within a cycle. The contract check finds the first
window of n cycles with more than n + 3 value ends. A test confirms on random
traffic that the worst latency is at most 10 cycles exactly when the contract
holds.

The tests run with::

    python3 -m pytest tests/test_model.py

They cover the examples and rules of the specification's normalization
section, every hexadecimal digit pair in both cases, the case fold and control
flag for every byte value, interleaved streams on all lanes, the engines and
both banks, every packet type and drop rule, pending writes and ready, the
resets and power-off, verdict order and latency. Each test was seen to fail on
at least one deliberately wrong copy of the model.

Cross-check file
----------------

``model/gen_cases.py`` writes ``tests/cases/normalize.memh`` from the model with
a fixed seed: the specification's examples, directed cases for every rule and
320 records in all, the rest random values of 1 to 64 bytes weighted towards
``%`` and hexadecimal digits. The file holds one hexadecimal byte per line after
three comment lines, at most 65,536 bytes in all so that it fits the
testbench's array. A test regenerates it and fails when the committed file
differs.

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - content
   * - N_in
     - 1
     - input bytes of the value, 1 to 64, or 0 to end the list
   * - input
     - N_in
     - the value as sent on ``decL_data``
   * - N_out
     - 1
     - normalized bytes, 1 to N_in
   * - output
     - N_out
     - the expected ``peL_nrm_data`` bytes, the last with ``peL_nrm_last``
   * - flags
     - 1
     - expected ``pe_vrd_flags``: control (bit 0), bad escape (bit 1), double
       escape (bit 2)

The testbench holds a normalizer of its own in its scoreboard. The
``escapes`` run reads the file with ``$readmemh``, checks every record against
that normalizer and fails on the first difference, so the two independent
readings of the rules must agree. It then sends the leading records to the
block as values, record i on lane i mod 4, where the scoreboard checks the
normalized bytes and verdict flags. The run fails when the file is missing,
holds no record, or holds a record with a count or flags byte out of range.

Own scripts
-----------

These scripts stand beside the sign-off command and are run by ``make
signoff``. Each fails when its input, tool or report section is missing.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - clamp netlist check
     - every net from the ``u_switched`` instance to always-on logic passes an
       ``hvn_clamp`` gate enabled from the isolation register, with at most 48
       gates in each enable cone, in the final top netlist
   * - gate-level isolation run
     - the routed netlist with every partition output forced unknown while
       isolated: every top output stays known and ``pc_sw_idle`` stays 1
   * - IR drop summed over levels
     - worst static drop of the top and of the partition added on ``VDD_SW``,
       and the top alone on ``VDD``, against the specification's limit, marked
       as estimates
   * - scan shift through every chain
     - a pattern shifted through each of the 16 chains at the shift period
       arrives intact, chains 8 to 15 with ``scan_mode`` = 1 and the partition
       isolated
   * - four-state reset check
     - a short simulation from unknown state in which no valid, ready,
       pulse or ``pc_sw_idle`` output is unknown after reset
   * - flat timing
     - setup and hold across the hierarchy with both levels' parasitics, in
       particular the class map round trip of lanes 2 and 3
   * - SLVT share
     - SLVT cells as a share of all cells, against the specification's limit
   * - floorplan check
     - utilization, band density, keep-outs, pin sides, port register
       placement, macro orientation, scan chains within a domain and routing
       layers

The cone limit of the clamp check is 48 gates. Each enable cone holds one
isolation register and the ``scan_mode`` and ``pc_sw_iso`` inputs, and the port
and repair buffers on those two inputs alone come to 17 gates on the routed top.

Status
------

The model's tests and the cross-check file are as follows. The wrong models
each carry one change (an operator, bound, bit order or dropped rule) and were
run outside the repository.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``pytest tests/test_model.py``
     - 89 tests passed
   * - tests against wrong copies of the model
     - 66 wrong models, each failed by at least one test, and every test
       failed by at least one wrong model
   * - cross-check file
     - 320 records, 12,423 lines, every combination of the three flags present

The testbench results come from the sign-off command's bench, coverage and
mutant checks on each level.

.. list-table::
   :header-rows: 1

   * - item
     - ``hvn_top``
     - ``hvn_switched``
   * - the ten runs on RTL
     - pass
     - pass
   * - mutants detected
     - 26 of 30 and 17 of 20
     - 29 of 30 and 20 of 20
   * - line and branch coverage
     - 98.9% and 98.4%
     - 100% and 100%
   * - gate-level runs from random starts
     - fail, one start of three
     - fail at the partition's sign-off run, not run since

The failing gate-level start stops on an RTL assertion in the switched lanes'
context store, which fires before the reset reaches those lanes. It was seen on
the synthesized netlist as on the routed one.

The own scripts stand as follows.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - clamp netlist check
     - pass on the placed and routed top (220 bits on 17 pins, none without a
       load)
   * - gate-level isolation run
     - pass on the placed netlists
   * - scan shift through every chain
     - pass on the placed netlists, and through the eight chains of the routed
       partition
   * - four-state reset check
     - runs in the simulator, not yet run on the current RTL
   * - flat timing
     - written and seen to fail on its failing cases, not yet run on a final
       pair of levels
   * - IR drop summed over levels
     - written and seen to fail on its failing cases, not yet run on a final
       pair of levels
   * - floorplan check
     - run on the placements of the second routes (run record Second routes
       of both levels), where it found the macro spacing fault
   * - SLVT share
     - no result recorded yet

Sign-off was run on both levels on 2026-12-24. Neither level is signed off. The
top (sign-off run of 2026-12-24 00:20) passed every check but gatesim,
crossings, grid, ir, slack, electrical, levels and record. The partition
(sign-off run of 2026-12-24, after 00:30) passed 23 checks and failed bench,
mutants, gatesim, slack and record. Its bench and mutants pass since.
