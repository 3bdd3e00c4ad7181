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

The RTL carries seven assertions of its own, on the context store, the queues,
the merger's order and counts, and the configuration decoder. They are compiled
for simulation only. Each judges a cycle only while its unit's ``rst`` is low
and after ``rst`` has been high on five edges in a row (``CHECK_RESET_RUN`` in
``hvn_pkg``). Five is more than the four registers between a reset pin and any
leaf of the reset trees, and less than the minimum low time of eight cycles.

We need the run length because of the random starts. There the tree's own
registers can show a short run of ones and then a zero at a leaf before the
reset from the pin arrives, and the unit behind that leaf is then only partly
reset. An earlier guard that recorded the first high ``rst`` opened the checks
on such a zero. In the partition's gate-level run ``test=workload`` from seed 2,
the merger's leaf starts at 1 and then takes the first tree stage's 0, and
``order_holds`` fails at the second edge on queues whose own leaves had not yet
reset. Without an initial value the recording register itself starts at 1 and
the check fails at the first edge, as ``e1_single_source`` did. With the run
length every start passes, and the checks still fire after reset: copies of the
RTL with the context store taking a macro word beside a bypass, or the merger's
normalized count held at 0, stopped on ``e1_single_source`` at 3,274 ns and on
``nrm_counted`` at 2,449 ns of the gate-level bench.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - what it checks
   * - ``workload``
     - all four lanes at full rate, values of 4 to 60 bytes, 64 streams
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
     - first, on each lane alone, sixteen values opened with one byte each and
       resumed one stream a cycle by their last byte, then every byte from
       another stream, streams suspended inside an escape
     - ready held at 1 during the resumes, where only two context writes are
       owed, context bypass and restore, ready falling for one cycle at a time
       only, escape state and flags kept across switches
   * - ``escapes``
     - the records of the cross-check file, spread over lanes and streams
     - normalized bytes, last flags and verdict flags against the file
   * - ``config``
     - packets of every type and every drop rule during traffic on all lanes,
       lane 0 value bytes between packet bytes, bank writes into open values,
       then every class map entry that a normalized byte can read rewritten
       while lanes 1 to 3 send that byte at every edge around the packet's
       last byte
     - pulses and their order, the 16-cycle pulse bound, ``dec0_ready`` and the
       target lane's ready low while a write is pending, old tables before the
       pause and new ones after, the new class from the edge of a class map
       packet's last byte on and the old class before it
   * - ``backpressure``
     - random and long low periods on every ``peL_nrm_ready`` and
       ``pe_vrd_ready``, then each lane alone sending plain bytes with its
       ``peL_nrm_ready`` held at 0, first at full rate and then with 30% of
       cycles idle
     - no loss or reordering, held valid and data, ``decL_ready`` low only for
       the causes listed in the specification, at least 16 bytes taken before
       ready stays low, and at reduced rate ready low only while the queue
       counted from the ports holds 13 to 16 entries
   * - ``reset_block``
     - ``rst_n`` alone at its minimum length in mid-traffic, once in each cycle
       of a transfer
     - outputs at 0 from the assertion without a clock edge, no transfer in
       reset, ``decL_ready`` rising within its bound, a transfer in the first
       cycle of ready, tables kept
   * - ``reset_switched``
     - ``pc_sw_rst_n`` alone at its minimum length in mid-traffic, with
       ``pe_vrd_ready`` and ``pe2_nrm_ready`` low, and once between a packet for
       lane 2 and its write, then lanes 0 and 1 ending a value at one edge
       during a switched reset, with the verdict port held past its end,
       then lanes 0 and 1 ending several values during a switched reset with
       the port held or at half rate, followed after the release by a lane 2
       value ending one edge before a lane 1 value, and eight switched resets
       with a lane 1 value ending one to eight edges before the release, each
       followed by two lane 0 verdicts that fill the port and skid registers
       and then lane 2 and lane 1 verdicts one edge apart behind a waiting port
     - the abandon rule, the offered verdict and byte kept, queued entries
       dropped, the pending write dropped, lanes 0 and 1 unaffected, lane 2
       and 3 ports changing only at clock edges, a transfer in the first cycle
       of ready, tables kept, the queued lane 1 verdict leaving after the lane
       0 one once the port takes, verdict order after the release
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
       clamps following the ``pc_sw_iso`` pin in test mode, ``scan_out[15:13]``
       at 0 and ``scan_out[12:0]`` known under isolation
   * - ``full_tables``
     - tables drawn from the run's seed and loaded by packet: a class map in
       which every class holds seven or eight bytes that the normalizer can
       emit, both bank rows of all 256 states, all accept words (about half the
       states accepting) and a rule record for every state, in all eight
       engines; then on every lane one value ending in each state of each
       engine, over 16 streams, and random values on 64 streams
     - normalized bytes and verdicts against the testbench's own model, every
       final state of every engine reached (the run fails otherwise)
   * - ``htab`` (from release 1.1)
     - 25 fixed tab cases (plain tabs at the first, a middle and the last byte,
       ``%09``, tabs that break ``%``, ``%0`` and ``a%4``, tabs beside other
       control bytes), a lone tab on each lane, each case alone, on every lane
       at once and in 25 streams of a lane interleaved byte by byte, then
       random values rich in tabs over eight streams a lane
     - each case's expected bytes and flags against the testbench's model,
       then normalized bytes, every flag and verdicts of the block, latencies
       of 4 and 7 for the lone tab

The reset runs assert a reset at a random point within the clock cycle as well
as at an edge, so that ports which must change only at edges are checked. The
random start state of ``reset_both`` and of the gate-level runs comes from the
simulator's two-state random initialization.

The class map check finds, for each rewritten entry, that the windows of lanes
1 to 3 give other verdicts when the new class is taken one edge earlier or one
edge later, and that every window byte transferred at its planned edge, and
fails otherwise. The new class differs from the old in one bit, so the
counting engine 1 of the standard tables ends in a state of the other accept
value for each byte more or less.

``full_tables`` is the longest run, at 114,224 cycles and 7.5 s in Verilator.
Its table load takes 105,794 cycles: 86,400 packet bytes and a short pause for
each of the 6,208 table writes. The eleven runs take about 12 s together. At
gate level one start takes 79 to 84 s on the top's final netlist, 18 s on its
synthesized netlist, and 5 to 14 s on the partition's, so the top's gate-level
check grows by about seven minutes of simulation over its eight starts.

Engine load. The IR drop target assumes every engine reading its banks in every
cycle. We counted, with a probe outside the repository, the cycles in which all
four lanes step a normalized byte, so that all eight engines read.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - cycles
     - all eight engines reading
     - lanes stepping, mean
   * - ``workload``
     - traffic
     - 3,000
     - 69.4%
     - 3.65
   * - ``workload``
     - whole run
     - 7,091
     - 30.0%
     - 1.69
   * - ``full_tables``
     - directed and random values
     - 4,343
     - 37.3%
     - 3.11
   * - ``full_tables``
     - whole run
     - 114,224
     - 1.5%
     - 0.13

The workload loads the engines harder, so it stays the run whose activity gives
power. In the directed values 15% of the normalized bytes arrive as escapes,
whose first two bytes step no engine. Note that over the whole workload run the
table load and byte sweep dilute the load to about 42% of peak.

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
       gates in each enable cone, in the final top netlist.
       ``scan_out[15:13]`` come from the scan clamps in chain order, and
       ``scan_out[12:0]`` from neither a clamp nor the partition
   * - power intent check
     - every partition output in one isolation strategy with its clamp group's
       enable, and every clamp group exactly as wide as the outputs it carries
   * - gate-level isolation run
     - the routed netlist with every partition output forced unknown while
       isolated: every top output stays known and ``pc_sw_idle`` stays 1. Then
       2,048 random bits are shifted into every chain. The always-on chains
       must be known after 1,024 edges and show their input delayed by their
       length, and ``scan_out[15:13]`` must stay 0
   * - IR drop summed over levels
     - worst static drop of the top and of the partition added on ``VDD_SW``,
       and the top alone on ``VDD``, against the specification's limit, marked
       as estimates
   * - scan shift through every chain
     - a pattern shifted through each of the 16 chains at the shift period
       arrives intact, with ``pc_sw_iso`` at 0 and at 1. The partition's chains
       (13 to 15 from release 2.0, 8 to 15 before) read 0 when it is isolated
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
   * - clock report
     - clock arrival, skew and slew on the sign-off's parasitics, and every
       memory clock pin behind its gate, from release 3.0 (see Release 3.0)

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

The bench, coverage, mutant and gate-level rows of the sign-off draw come from
the fourth whole sign-off of both levels (run record Fourth whole sign-off of
both levels). It ran on the synthesized and final netlists of ``fin-01``, built
from the sources of commit 1034a80 with the skid registers at the
policy-engine ports, and with the testbench of commit 5a902c6. Each gate-level
run repeats the eleven runs from all ones and from random starts 1, 2 and 3.
The rows of the draw ``--seed 2`` come from runs on commit 5a902c6.

.. list-table::
   :header-rows: 1

   * - item
     - ``hvn_top``
     - ``hvn_switched``
   * - the eleven runs on RTL
     - pass
     - pass
   * - mutants detected (all, control), sign-off draw
     - 28 of 30 and 18 of 20
     - 30 of 30 and 20 of 20
   * - mutants detected (all, control), draw ``--seed 2``
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
   * - line and branch coverage
     - 99.3% and 98.9%
     - 100% and 100%
   * - gate-level runs, synthesized and final netlists of ``fin-01``
     - pass, all four starts
     - pass, all four starts

Before the change of the assertion guard, starts 2 and 3 of the partition's
gate-level runs stopped at the first or second edge on ``e1_single_source`` or
``order_holds``, and the top failed one start of three. Every survivor is
explained below.

Uncovered code. At the top, lines 379 to 382 of the merger stay uncovered
(four lines, three branches). They choose the lowest live head when no lane has
a candidate, a fallback that the order rules never need, and the
``order_holds`` assertion checks in every run that the case does not arise.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off draw and a second draw (``--seed 2``) were run at both levels on
commit 5a902c6, and the fourth whole sign-off left the same survivors of the
sign-off draw on the final sources. These mutants survive every run. The first column gives the
draw, the level and the mutant's number in its ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - sign-off, top, 9
     - the reset of lane 2's ``vrd_valid`` lost
     - ``vrd_valid`` reloads from ``e4_last``, which the same reset holds at 0,
       so the extra valid lasts one cycle after the first reset edge. The
       merger ignores lanes 2 and 3 from the edge at which the reset's
       synchronizer output falls, two edges before the lanes' reset, until
       after it ends, and under ``rst_n`` the merger is itself in reset.
       Equivalent at the ports.
   * - sign-off, top, 22
     - the second stage of the west port group's reset synchronizer bypassed
     - The group's synchronizer output rises one edge early after ``rst_n``,
       but the group's reset-done register keeps the ports closed for two
       more edges. The stage guards against metastability, which a zero-delay
       simulation does not show.
   * - sign-off, top, 95
     - ``switched_stage`` stuck at 0
     - The switched port group then opens on its synchronizer alone, but each
       lane's own ready register is held at 0 by the same reset and rises only
       after the lane leaves it, so ``dec2_ready`` and ``dec3_ready`` do not
       change.
   * - sign-off, top, 110, and seed 2, top, 30
     - lane 1's push or pop term of the pre-reset count changed so that it
       counts one entry too few
     - The count is rebuilt from the queue count in every cycle of a switched
       reset, so the error lasts only from the reset's last cycle. The entry
       left out is the newest, pushed in that cycle, and it carries zero counts
       for lanes 2 and 3, equal to their cleared served counts, so it needs no
       exemption. Equivalent at the ports. Copies of the RTL with either change
       also pass the release cases of ``reset_switched``, which end the lane 1
       value one to eight edges before the release.
   * - seed 2, top, 100, and seed 2, partition, 0
     - a rule record or accept word write also selecting the engine's bank
       address for the write address
     - That select only steers the bank address while the lane is paused and
       drained for the write, and after a pause the first byte takes its state
       from the state register. Equivalent at the ports.

The skid registers moved some mutants' numbers: 22 and 110 of the sign-off
draw and 30 of the second draw were 21, 109 and 29 before them. Mutant 0 of
the sign-off draw (``no_take`` stuck at 0 in the lane 1 normalized credit
step) is caught by ``backpressure`` (see below).

The mutants that the earlier new cases catch are the two context-store mutants
of the sign-off draw, a save after every move (top, 90) and a reserved write
slot whenever the write buffer holds two (partition, 23), both caught by
``stream_switch``, and a lane 1 push term that counts one entry too many in the
second draw (top, 91), caught by ``reset_switched``.

Four further survivors are now caught. Two survived on commit 5a184c8. The
class map row whose gate clock is inverted (sign-off draw, top, 11) takes a write half a
cycle early, so the byte that enters a pipeline one edge before the packet's
last byte already sees the new class, and the class map check of ``config``
fails on it. Lane 3 engine 0's inverted accept flag of state 140 (second draw,
partition, 12) is reached by ``full_tables``, which ends a value in every
state of every engine. Both checks were also seen to fail on copies of the RTL
with these changes, outside the repository.

The other two appeared in the second draw at the top once the skid registers
were in. Both change lane 1's pre-reset count so that it counts too many
entries: its count taken from the queue count with bit 2 forced to 1 while the
port is busy during a switched reset (3), and a verdict that goes straight to the port in
the reset's last cycle counted as queued (91). After the release the newest
lane 1 verdict then passes as a pre-reset one and leaves before an older lane 2
verdict. The port register and its skid register take two verdicts, so
``reset_switched`` now fills them with two lane 0 verdicts before the lane 2 and lane 1 ones, lets
lanes 0 and 1 end several values during the reset, and moves the release over
one to eight edges. Copies of the RTL with either change, with the RTL's
assertions compiled out, then fail on verdict order, and the second draw
catches both in ``reset_switched``.

Ready with a full normalized queue. With ``peL_nrm_ready`` held at 0 and bytes
at full rate, a lane takes 16 bytes before ready stays low, as its queue holds.
With gaps in ``decL_valid`` (30% of cycles) it stops at 14 or 15. The merger
keeps three entries for the bytes that ready's register can still admit, and
the interface specification (Ready rules) states that reserve: ready may fall
for queue space only while a queue holds 13 or more entries, counted from the
ports without the word in the port's skid register.

The ``backpressure`` run checks that bound at reduced rate. Each lane in turn
sends plain bytes of one stream with 30% of cycles idle, in eight rounds of 64
to 76 cycles. Its ``peL_nrm_ready`` is held at 0 for the first 40 cycles of a
round and, in every second round, released for the rest. In every cycle with ``decL_ready`` at 0 the count must be
13 or more, and it must never exceed 16. On the RTL every lane shows ready low
in about 370 cycles, with 13 to 16 entries. The check fails on a copy of the
RTL with lane 1's ``no_take`` held at 0 (12 entries, mutant 0 of the earlier
sign-off draw). With ``RESERVE`` lowered to 2 the queue's own overflow
assertion stops the run earlier, and with the RTL's assertions compiled out
the new case alone reports 17 entries.

The own scripts stand as follows.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - clamp netlist check
     - pass on the final top netlist (220 clamp gates, 0 faults)
   * - gate-level isolation run
     - pass on the final top netlist (0 failures)
   * - scan shift through every chain
     - pass on the final netlists, all 16 chains (1,433 to 1,434 flops at the
       top, 315 in the partition)
   * - four-state reset check
     - pass
   * - flat timing
     - pass in func, func_off and shift at SS and FF (+4.3 ps setup at SS in
       func, 0.2 ps below the partition's own figure)
   * - IR drop summed over levels
     - pass: 1.33%, 0.57% and 1.39% on ``VDD``, ``VDD_SW`` and ``VSS`` at the
       traffic window's load (estimates)
   * - floorplan check
     - pass (placed utilization 67.3%, boundary band 40.6%)
   * - SLVT share
     - 12.6% partition, 10.7% top, on the final netlists
   * - bump map and pin order
     - both match the routed top

These rows come from ``make signoff`` in the release run of commit e5cb077
(run record Release 1.0).

The whole sign-off in that run, and ``signoff run --release`` after it, ended in
SIGNOFF PASS at both levels (27 checks passed at the partition, 29 at the top).

Release 1.1
~~~~~~~~~~~

Release 1.1 changes the control flag for a plain tab (interface specification,
Normalization, rule 5). Its RTL, testbench, model, model tests and cross-check
file are patches in ``eco/`` that ``make eco-src`` applies to a copy of the
sources, and the rows below were run on that patched copy through the ECO
configurations of both levels. The patched bench has twelve runs (``htab``
added) and reads the patched cross-check file, which holds 320 records in
11,632 lines. The model's tests pass on the patched copy (107 tests). Release
1.0's sources and figures above are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - ``hvn_top``
     - ``hvn_switched``
   * - the twelve runs on the patched RTL
     - pass (10.3 s of simulation)
     - pass (10.3 s of simulation)
   * - mutants detected (all, control), sign-off draw
     - 28 of 30 and 18 of 20
     - 30 of 30 and 20 of 20
   * - mutants detected (all, control), draw ``--seed 2``
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
   * - line and branch coverage
     - 99.3% and 98.9%
     - 100% and 100%

The figures above were first taken on the first form of the RTL patch, in
which a plain tab was a term of its own inside the control expression. The
final patch states the rule as the old flag gated by the byte compare (a tab
is never a hex digit, so a plain tab is always processed afresh), which keeps
the ECO one gate deep behind the late control path. The ECO sign-off runs of
both levels repeated the runs, the sign-off draw of mutants and coverage on
the final patch with the same figures: twelve runs pass, mutants 28 of 30 and
18 of 20 at the top and 30 of 30 and 20 of 20 in the partition, coverage
99.3% and 98.9% and 100% and 100%. The draw ``--seed 2`` was not run again on
the final patch.

The survivors are the mutants of release 1.0 listed under Surviving mutants,
with the same numbers and the same reasons, and the uncovered lines are the
same four lines of the merger. No draw placed a mutant on the new tab term,
so three wrong copies of the final patch were made by hand and run through
``htab``: the tab compare held at 0, the tab constant set to 0x08, and a tab
that breaks an escape counted as a control byte. All three fail (first
failures ``flags 011, expected 010`` on a verdict). ``htab`` also fails on
release 1.0's RTL (run record Tab rule bench on release 1.0 and 1.1). The
gate-level runs of the ECO sign-off pass on the patched synthesis and on the
ECO netlists of both levels, from three random starts and from all ones.

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps release 1.1's function, with the tab rule now in the
sources, and changes the test protocol (interface specification, Scan
chains). The always-on domain has 13 chains on scan ports 0 to 12 and the
partition three on ports 13 to 15, so only ``scan_out[15:13]`` pass a clamp.
The bench and the own checks follow it:

* The testbench checks under isolation that ``scan_out[15:13]`` read 0 and that
  ``scan_out[12:0]`` are known, and in the test mode phase of ``power`` that
  ``scan_out[15:13]`` follow the ``pc_sw_iso`` pin. On the RTL the always-on
  outputs are 0, since their chains are stitched after synthesis. The bench
  also reads the cross-check file from ``tests/cases`` again, where it had
  pointed at release 1.1's patched copy under ``build/`` and ``escapes``
  failed on the missing file.
* The isolation run shifts random bits through every chain after its traffic,
  with the partition unknown and isolated (see Own scripts).
* The clamp check follows the scan ports to their drivers, and the power
  intent check holds each clamp group's width to the outputs that it carries.

Each changed check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``power`` run
     - RTL copy with ``scan_out[15]`` forced to 1
     - fails, ``scan_out[15:13] is not clamped to 0 under isolation``
   * - ``power`` run in four states
     - RTL copy with ``scan_out[12:0]`` unknown
     - fails, ``always-on scan_out[12:0] is unknown under isolation``
   * - clamp check
     - case ``bad_scan_crossed`` (``make check-clamps-cases``), and release
       1.1's final top netlist
     - both fail, the latter on ports 8 to 15 (8 faults)
   * - power intent check
     - release 1.1's eight-bit scan clamp, and a UPF without the scan group
       (``make check-upf-cases``)
     - both fail
   * - isolation run
     - final top netlist with ports 12 and 13 swapped
       (``make check-isolation-cases``)
     - fails

The front checks of sign-off ran on both levels (``signoff run ... --only
lock,design,bench,mutants,coverage``) on the release 2.0 RTL of commit ec45fe0
with the testbench of commit 3391a6f. The lock check was not applicable in
that checkout, which has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - item
     - ``hvn_top``, release 2.0
     - ``hvn_top``, release 1.1
     - ``hvn_switched``, release 2.0
     - ``hvn_switched``, release 1.1
   * - the twelve runs
     - pass
     - pass
     - pass
     - pass
   * - mutants detected (all, control), sign-off draw
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - line and branch coverage
     - 99.3% and 98.9%
     - 99.3% and 98.9%
     - 100% and 100%
     - 100% and 100%

The workload run gives 4,000 input bytes per thousand cycles and a verdict
latency of at most 8 cycles. The survivors at the top are mutants 9, 22, 95
and 110 of release 1.0, for the reasons given under Surviving mutants, and
the uncovered lines are the same four lines of the merger.

The own checks ran on the final netlists of release 2.0 from the routed
build of the new RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clamp netlist check
     - pass, 215 clamp gates on 215 partition output bits, 11 isolation
       registers. The scan ports are driven by 3 clamps and 13 registers
   * - power intent check
     - pass, 17 outputs in 5 isolation groups
   * - gate-level isolation run
     - pass, 3,550 cycles with 0 unknown outputs. The 13 always-on chains
       shift with lengths of 882 and 883 flops (8 of 882 and 5 of 883), and
       ``scan_out[15:13]`` stay 0

Both checks ran on three routed tops of release 2.0 with the same results:
the first, the one rebuilt with its pins from the committed pin order, and the
one with spare cells (20 clamp enable nets after repair there). In the traffic
phase of the isolation run on the second of them, ``scan_out[12:0]`` were
unknown in 1,169 cycles, because some chains end on a register that no reset
clears. On the other two they were never unknown. The specification leaves
these outputs open with ``scan_en`` at 0, so the run only counts them. The
testbench's check that they are known under isolation holds on the RTL, where
they are 0, and in the two-state gate-level runs of sign-off, but may not hold
on a netlist in four states.

Release 2.1
~~~~~~~~~~~

Release 2.1 adds the type-5 lane control packet (interface specification,
Lane control) as a change in metal on release 2.0's spare cells. Its RTL,
model, model tests and testbench are patches in ``eco/``
(``lane_control_rtl.patch`` and ``lane_control_tests.patch``) that
``make eco-src`` applies to a copy of the sources. The lane control cases
run after the tab cases in ``htab``, in 21 steps: reset values on every
lane, each lane set to 0 and 1 with plain and decoded tabs, control byte
0xFF applied as 0x01 with the pause of a write and no more (T1), every drop
that the header and length decide, writes to lanes 2 and 3 while isolated
and while in reset, lane 0 value bytes between a packet's bytes, writes in
traffic with a value open across the pause, each reset alone in mid-write
and a packet in the first cycle after it, and a power-down and power-up of
lanes 2 and 3. The run record Lane control bench on release 2.0 and 2.1
gives the cases step by step.

.. list-table::
   :header-rows: 1

   * - item
     - ``hvn_top_eco``
     - ``hvn_switched_eco``
   * - the twelve runs on the patched RTL
     - pass
     - pass
   * - ``htab`` on release 2.0's RTL
     - fails at the first type-5 write
     - fails at the first type-5 write
   * - mutants detected (all, control), sign-off draw
     - 28 of 30 and 18 of 20
     - 30 of 30 and 20 of 20
   * - mutants detected (all, control), draws ``--seed 2`` and ``--seed 3``
     - 29 of 30 and 19 of 20; 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20; 28 of 30 and 19 of 20
   * - line and branch coverage
     - 99.3% and 98.9%
     - 100% and 100%
   * - model tests on the patched copy
     - 142 pass (35 new)
     -

Ten copies of the patched RTL, each with one change in the new logic, fail
the bench. Every mutant that fell on the new logic was detected. Mutant 97
of the third draw at the top (a write of engine 1 into lane 3 that also
writes a rule record) survived at first and is answered by the bench's last
lane control step. The other survivors of the third draw lie in release
2.0's logic and are argued in the run record; the first two draws give
release 1.1's survivors, listed under Surviving mutants.

The changed netlists are checked against the patched RTL in three ways. The
patch generator compares every register input of the patched netlist with
the synthesized patched RTL by random patterns before any layout (0 of
4,231 and 0 of 14,561 sinks differ; a patch with one input on the inverted
tab decode and one with a swapped write enable were each caught).
Sign-off's equiv and rtl checks pass at both levels. The equivalence tool
proves both changed netlists equal to the patched RTL from their resets
(``make eco-equivalence``, also in CI), with release 2.0's synthesis stages
given to its search ahead of the patched RTL's, since each changed netlist is
release 2.0's netlist with the patch. With the patched stages alone the
top's proof had found no relation between the registers (design review,
T10). Release 2.0's top netlist, which lacks the patch, is reported not
equivalent to the patched RTL by the same job (exit 1, first difference at
``dec0_ready``), so the proof tells the two apart. Every own check runs on
the changed layouts and netlists: clamps, isolation run, scan shift through
every chain with the new lengths (883 and 841 at most), floorplan check with
the used spares held to the chain rules, SLVT share, power intent, four-state
reset on the patched RTL, pins, bumps, flat timing in every mode at SS and FF
and the IR sum.

Release 3.0
~~~~~~~~~~~

Release 3.0 gates the memory clocks and keeps release 2.1's function, which
is now in the sources. The testbench of release 2.1 is locked for this
release: ``tb/hvn_tb.sv`` with the lane control cases in ``htab``, the memory
models in ``tb/models/``, the cross-check file ``tests/cases/normalize.memh``
and the open-item list ``tb/pending``, which ``signoff lock`` compares with
the locked copies. The power work is therefore judged by the bench that
signed off release 2.1. Sign-off's bench check counts 15 items at each level:
the twelve runs, the instance of the block, the clock period and the reset.

The memory models drive unknown data on an edge without ``ce_in``. With the
clocks gated, such an edge now comes only in shift, where ``scan_en`` opens
every gate, or to one bank of a pair while the other is written. Otherwise a
memory's output holds its last read between accesses.
The bench reaches into no hierarchy, so it checks the gating only through
the ports.

What the release adds to the checks:

- Lane control bench. The locked bench does not change isolation or the
  switched reset between a type-5 packet's last byte and its write. Our own
  bench, ``tests/lane_control/hvn_lane_control_tb.sv``, drives ``hvn_top``
  at its ports and moves isolation, the switched reset or both through every
  cycle from three edges before the last byte to fourteen after (run record
  Lane control bench of release 3.0). Seven runs pass on the RTL. They are
  an extra bench in both sign-off configurations, so they count for mutants
  and coverage. ``make ci`` runs all eight, each under a key of its own.
  The eighth run,
  ``valid_isolated``, holds a value valid on lanes 2 and 3 through
  isolation. It fails on release 3.0's RTL, because the lane takes the first
  byte during isolation and again after it, and stood in ``tb/pending`` as a
  listed miss (design review, U6) until release 3.1 mended it. The
  behaviour dates from release 1.0, and traffic that keeps to the power-down
  order never meets it.
- Clock report (``make check-clocks``, key ``clocks``). It walks the clock
  network of each level's final layout from the clock port through buffers,
  inverters and clock gates to every register, spare flop and memory clock
  pin, in every mode, on the sign-off's parasitics. It fails when a spare
  flop arrives at SS outside the arrival range of its level's functional
  registers, when the arrivals of registers, memories and spare flops
  together spread over more than 60 ps at SS, when the slew at a clock pin
  exceeds 54 ps at TT, or when a memory clock pin reaches the clock port
  through buffers alone. Clock pins are those of registers, spare flops and
  memories, the partition's clock pin at the top and every clock gate's
  inputs. The pins inside the tree (buffer pins and gate outputs) are listed
  with their worst figure and not judged. The gates' views switch their rising
  clock arc off when ``scan_en`` is held at 1, so in ``shift`` the report
  lifts the case analysis on ``scan_en`` before it measures. It was seen
  failing on release 2.0's and 2.1's final layouts, on their spare flops,
  skew, slew and ungated memories, and ``make check-clocks-cases`` fails it
  on a spare flop or a memory moved onto the clock port, on missing
  parasitics and on a corner without a rule (run record Clock report on the
  released layouts).
- Equivalence. The routed netlists are proved equal to the RTL with the
  clock gates taken as enables, in sign-off's equiv check and in ``make
  equivalence``.
- IR drop at the heaviest run. The top has a second sign-off configuration,
  ``signoff/hvn_top_peak.toml``, which differs only in its workload: the
  phase of ``test=stream_switch`` in which every lane switches streams (3504
  to 4624 ns). ``make power-peak`` runs its power and IR checks after both
  sign-off runs. In the partition the sustained workload in its own window
  draws the most memory clock power of any run, so its sign-off run serves
  and no second configuration was added (run record Heaviest memory clock
  activity of the bench). The IR sum takes the higher figure of each rail
  from the two workloads.

.. list-table::
   :header-rows: 1

   * - item
     - ``hvn_top``
     - ``hvn_switched``
   * - the locked bench on RTL and netlists, 15 items
     - 15 of 15
     - 15 of 15
   * - lane control bench on RTL
     - 7 of 8 runs pass, ``valid_isolated`` listed
     - tested through the top
   * - mutants detected (all, control), sign-off draw
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 99.3%, 98.9%
     - 100%, 100%
   * - gate-level runs from random starts
     - 24 of 24 (12 runs on the synthesized and the final netlist, each from
       three seeds and all ones)
     - 24 of 24
   * - equivalence with clock gates as enables
     - EQUIVALENT, 11,494 register next states and 149 outputs
     - EQUIVALENT, 2,532 register next states and 212 outputs
   * - clock report
     - fails on the slew at three clock gate inputs (65.2 ps at worst),
       listed; arrival, skew 48.3 ps and memory gates pass
     - passes, skew 25.2 ps, slew 45.4 ps at a clock pin
   * - IR drop at the heaviest run
     - ``VDD`` 1.32%, ``VSS`` 0.92%, ``test=stream_switch`` 3504 to 4624 ns
     - ``VDD`` 0.32%, ``VSS`` 0.23%, the sustained workload

The figures are from the sign-off of the working build of commit 7e3d802
with its layouts, ``make check-clocks`` and ``make equivalence`` on the same
layouts. The lane control bench was run on the RTL, which did not change
until release 3.1 (run record Lane control bench of release 3.0), and again
in ``make ci`` on the release commit. The release run of commit 95863b2 reproduced
the layouts and passed ``make signoff`` and ``signoff run --release`` at both
levels.

Release 3.1
~~~~~~~~~~~

Release 3.1 mends two faults of the RTL. A switched lane took a byte while
its ready at the pin was 0, so a byte held valid through isolation, or raised
in the cycle in which ``pc_sw_iso`` falls, came out twice (design review,
U6). With ``LANES`` = 2 or 3, a lane control packet for an absent lane armed
a pause and a write for that lane instead of being dropped (design review,
U8). Both are mended in the sources. Release 3.0's netlists still have the
first fault, and at ``LANES`` = 4 the second does not arise.

The lane control bench now also builds at ``LANES`` = 2 and 3, from a copy of
``hvn_pkg`` with the count changed, and gains these runs:

- ``valid_release`` raises valid with a one-byte value in the cycle in which
  ``pc_sw_iso`` falls, on every switched lane, and expects exactly one
  normalized byte and one verdict.
- ``valid_isolated`` now also holds a one-byte value valid through 10 cycles
  of isolation and expects it once.
- ``absent_lane`` (``LANES`` below 4) sends a lane control packet for each
  absent lane in the middle of lane 0 traffic. Ready of every present lane
  and ``pc_sw_idle`` must follow those of a packet of unknown type cycle by
  cycle, with one ``pe_cfg_drop`` pulse.

All three fail on release 3.0's RTL and pass on release 3.1 (run
record Lane control bench on release 3.1). ``valid_isolated`` and
``valid_release`` join the extra bench of both sign-off configurations, which
compiles the design at ``LANES`` = 4, so the runs at 2 and 3 lanes are made
only by make and CI.

The latency bench (``tests/latency/hvn_latency_tb.sv``) measures the
specification's 10-cycle latency limit, counted from the transfer of a value's
last byte, on values of 1 to 4 bytes over 16 streams per lane, with every
ready of the policy engine held at 1 and the latency contract kept at the
transfers. ``interleaved`` changes stream on every byte of a lane, and
``runs2`` sends runs of two bytes or more as the control. Both check one
verdict per value in order, its data and flags against a two-state model,
the normalized bytes, the cross-lane order by pipeline entry and every table
packet. Both fail when a verdict leaves more than 10 cycles after its last
byte. The ``interleaved`` runs miss the limit at every lane count (worst 14,
14 and 13 cycles at ``LANES`` = 4, 3 and 2), because a lane's single-port
context store holds up to two bytes in its ingress buffer. The miss is
listed in ``tb/pending`` and stated in the interface specification
(Automata and verdicts, Latency) and the integration notes (Latency
contract). The run record Verdict latency with a stream change on every byte
gives the figures, the cause and what the bench does not exercise.

``make ci-bench-extra`` runs every one of these under a key of its own.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lane control bench on RTL, ``LANES`` = 4
     - 9 of 9 runs pass
   * - lane control bench on RTL, ``LANES`` = 2 and 3
     - 6 of 6 runs pass
   * - latency bench, ``runs2``
     - passes at ``LANES`` = 4, 3 and 2, worst latency 10
   * - latency bench, ``interleaved``
     - fails at ``LANES`` = 4, 3 and 2, listed in ``tb/pending``

The locked bench's runs ``short_values``, ``stream_switch``, ``power`` and
``reset_switched`` pass on release 3.1's RTL. In the release run of commit
8ecbb20 (run record Release 3.1) the locked bench passes 15 of 15 items at
both levels, the mutants are detected as in release 3.0 (29 of 30 and 20 of
20 in the partition, 28 of 30 and 18 of 20 at the top), coverage is 100% and
100% in the partition and 99.3% and 98.9% at the top, both routed netlists
are equivalent to the RTL in sign-off's equiv check, and every own check
passes, the clock report included. CI on commit b365940 passed with the
three ``interleaved`` latency runs open as listed.
