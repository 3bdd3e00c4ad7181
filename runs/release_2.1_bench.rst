Lane control bench on release 2.0 and 2.1
=========================================

Release 2.1 adds the type-5 lane control packet, which sets each lane's
``tab_plain`` setting (interface specification, Configuration and Lane
control). The model, its tests and the bench for it are
``eco/lane_control_tests.patch``, which ``make eco-src`` applies after
``eco/lane_control_rtl.patch`` to the copy in ``build/eco/src``. The patched
bench reads the cross-check file from that copy. The cross-check file itself
does not change, because it holds values normalized with ``tab_plain`` = 1.
Every result below is for the RTL patch as reworked for timing at commit
7c0acbe, with ``control_armed`` in the decoder.

The model keeps ``tab_plain`` in each lane, set to 1 by the block reset and
for lanes 2 and 3 by their own reset, and takes type 5 as a two-byte lane
write that the header and length alone can drop. The bench model does the
same, and like a table write the setting changes one edge after the packet's
last byte, so that the byte that the lane still accepts at that edge is held
to the old setting and every byte after the pause to the new one. Every
normalized byte and verdict of every run goes through this model.

Cases
-----

The bench has twelve runs, the most that sign-off takes, so the lane control
cases follow the tab cases in ``htab``. They run in 21 steps. Each step ends
with the setting that the case states for every lane, and a plain tab, a
``%09``, a tab that breaks ``%4`` and a tab beside ``%25`` are then sent as
values on every lane. Their flags are worked out from the stated setting, and
the bench model must hold the same setting, so that a fault of the model
shows apart from a fault of the block.

.. list-table::
   :header-rows: 1

   * - steps
     - case
   * - 0
     - reset value 1 on every lane after power-on
   * - 1
     - each lane set with control bytes 0x00, 0xFF, 0xFE, 0x03 and 0x01 on
       quiet lanes (T1). Only bit 0 lands, every control byte gives the
       pause of 0x00 (3 cycles on the lane and on lane 0), no other lane's
       ready falls, and ``pc_sw_idle`` stays 1 for lanes 0 and 1 and dips for
       the same 3 cycles for lanes 2 and 3
   * - 2
     - on each lane, the five drops that the header and length decide
       (length 1, length 3, header bit 6, bit 7, bits 7:6), each with a
       control byte that would flip the setting. No ready falls, ``pc_sw_idle``
       stays 1, and exactly 20 drop pulses come
   * - 3, 4
     - writes into lanes 2 and 3 while isolated and while held in
       ``pc_sw_rst_n``, dropped, beside writes into lanes 1 and 0, made
   * - 5, 6
     - lane 0 value bytes and three cycles without a byte between the header
       and the control byte of a packet for lane 0 and one for lane 2, and a
       lane 0 value open across the packet
   * - 7
     - on each lane alone, six writes with random reserved bits among
       tab-rich values over four streams, one byte of each in turn
   * - 8
     - every lane at full traffic over eight streams, with 24 writes at
       random among rule record and class map rewrites, in packet order
   * - 9 to 12
     - ``rst_n`` alone between a header and its control byte (followed by a
       one-byte type-5 packet, which must be dropped), ``rst_n`` with a write
       pending, and a type-5 header in the first cycle of ``dec0_ready`` after
       ``rst_n``. Every lane returns to 1
   * - 13 to 17
     - ``pc_sw_rst_n`` alone between a lane 2 header and its control byte
       (dropped), with a lane 3 write pending (dropped, lane 3 taking a byte
       at the edge after the packet so that it cannot drain first), with a
       lane 1 write pending (made), and a lane 3 control byte in the first
       cycle of ``dec3_ready`` after the reset (made). Lanes 2 and 3 return
       to 1, lanes 0 and 1 keep 0
   * - 18, 19
     - all lanes at 0, power-down and power-up of lanes 2 and 3 in the stated
       order with writes into them dropped while off, and their tables
       reloaded. Lanes 2 and 3 return to 1, lanes 0 and 1 keep 0
   * - 20
     - on each lane, a one-byte value ending at every edge in an accepting
       state of engine 1 while lane 0 rewrites that state's record, clears
       and restores its accept flag, restores the record, points the start
       row's entry for the byte elsewhere and back, and rewrites the
       accepting state's own row unchanged. Then a type-5 write whose control
       byte is the number of engine 0's accepting state, followed by values
       that end in that state

Steps 7, 8 and 20 count, at the edge where the bench model makes the write,
whether the lane took a byte at the edge after the packet and whether a
value of the lane was open. Step 7 fails unless at least three of the six
writes of each lane meet both, and step 20 unless all seven table writes of
each lane meet such a byte. Over the run 81 writes met such a byte and 55
an open value. Step 20 answers mutant 97 of the third draw (see below).

Release 2.0
-----------

We built the patched bench against the unpatched ``rtl/`` with the flags of
``tb/bench.mk``. Eleven runs pass, since no other run sends a type-5 packet
and release 2.0 behaves as ``tab_plain`` = 1. ``htab`` passes its tab cases
and stops at the failure limit in step 1, on the first write::

    BENCH FAIL htab edge 5362: dec0_ready or dec0_ready is 1 two cycles after a table write packet for lane 0 ended
    BENCH FAIL htab edge 5362: packet 413 (header 05) gave pe_cfg_drop, expected pe_cfg_done
    BENCH FAIL htab edge 5398: verdict lane 0 sid 0 match 00 flags 000 data 0000000000000000, expected lane 0 sid 0 match 00 flags 001 data 0000000000000000 (last byte at edge 5391)

The patched model tests fail to load against release 2.0's model, which has
no type 5. With a model whose lanes keep ``tab_plain`` through a reset, three
of them fail (the ``rst_n``, ``pc_sw_rst_n`` and power cycle tests).

Copies of the patched RTL with one change each also fail ``htab``:

.. list-table::
   :header-rows: 1

   * - change
     - first failure in ``htab``
   * - ``tab_plain`` reset to 0
     - flags 001, expected 000, on the lone tab of lane 0
   * - the normalizer ignores ``tab_plain``
     - flags 000, expected 001, after lane 0 was set to 0
   * - ``tab_plain`` written from control bit 1
     - flags 000, expected 001, after control byte 0xFE into lane 0
   * - a kind-3 write made without waiting for the lane to drain
     - the pending lane 3 write of step 15 gave ``pe_cfg_done``, expected
       ``pe_cfg_drop``. Steps 7 and 8 pass with this change, so there an early
       write changes no flag seen at the ports
   * - the control byte checked, bits 7:1 zero or dropped (T1), without the
       decoder's assertions
     - packet with header 05 gave ``pe_cfg_drop``, expected ``pe_cfg_done``
   * - header bits 7:6 not checked
     - ``dec0_ready`` fell for the packet 45 00
   * - ``control_armed`` not held over cycles without a byte
     - no pause two cycles after a lane 0 packet (step 5)
   * - ``control_armed`` without reset
     - the one-byte packet after ``rst_n`` gave ``pe_cfg_done``, expected
       ``pe_cfg_drop``
   * - every lane write also writes the rule record of its engine
     - a wrong engine 0 record on lane 0 in step 20, after the control byte
       named the accepting state
   * - every engine 1 write into lane 3 also writes its rule record (mutant
       97 of the third draw at the top)
     - a wrong engine 1 record on lane 3 in step 20, after its accepting
       state's row was rewritten

Release 2.1
-----------

On the patched copy all twelve runs pass, in 15.5 s of simulation, of which
``htab`` takes 1.0 s and 12,845 cycles::

    lane control: write into lane 2 pauses it 3 cycles and lane 0 3, pc_sw_idle low 3
    lane control: 211 packets applied and 29 dropped, 81 writes met a byte at the edge after the packet, 55 an open value
    htab: 13273 value bytes in, 4162 verdicts out, 623 packets done, 29 dropped, worst verdict latency 55, worst normalized latency 6
    BENCH PASS

The model's tests pass (142 tests, 35 of them new). The workload figures do
not change (4,000 input bytes per kilocycle, worst verdict latency 8 cycles).
The three reset runs and ``htab`` report no unknown control output in four
states (``make bench-four-state`` with the ECO bench settings).

Sign-off's function checks ran on both ECO configurations
(``signoff run signoff/hvn_*_eco.toml --only design,bench,mutants,coverage``,
four jobs) at commit 71a9ab4, with the sign-off draw of mutants and the draws
of ``--seed 2`` and ``--seed 3``. All four checks pass in every run.

.. list-table::
   :header-rows: 1

   * - check, patched RTL
     - ``hvn_top``
     - ``hvn_switched``
   * - design and the twelve runs
     - pass
     - pass
   * - mutants (all, control), sign-off draw
     - 28 of 30 and 18 of 20
     - 30 of 30 and 20 of 20
   * - mutants (all, control), draw ``--seed 2``
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
   * - mutants (all, control), draw ``--seed 3``
     - 29 of 30 and 20 of 20
     - 28 of 30 and 19 of 20
   * - line and branch coverage
     - 99.3% and 98.9%
     - 100% and 100%

The first two draws give release 1.1's figures. Their survivors are the
mutants of release 1.0 (top 9, 22, 95 and 110, and in the second draw top 30
and 100 and partition 0), for the reasons given in the verification plan,
section Surviving mutants. Under mutants 100 and 0 a lane control write also
steers its lane's bank address, which is harmless for the same reason, since
that lane is paused and drained as for a table write. The uncovered lines are
the same four lines of the merger.

Five mutants of the draws fell on the new logic, and all were caught:

.. list-table::
   :header-rows: 1

   * - draw and mutant
     - change
     - caught by
   * - sign-off, top, 1
     - the lane control write enable stuck at 1
     - ``config``
   * - seed 2, top, 3
     - the decoder's drop term, which excludes a lane control packet,
       inverted
     - ``short_values``
   * - seed 2, partition, 18
     - ``tab_plain`` written as 1
     - ``htab``
   * - seed 3, partition, 22
     - the tab exception stuck off
     - ``short_values``
   * - seed 3, partition, 24
     - ``plain_tab`` stuck at 0
     - ``reset_switched``

Mutant 97 of the third draw at the top survived the bench at commit 41f5122,
and ``htab`` now catches it. Every engine 1 write into
lane 3 then also writes the record at its address with the row's first bytes,
and every table load writes the records last, so no run had sent values to a
state whose row or accept word was written after its record. Step 20 now
rewrites the accepting state's row unchanged in the middle of its one-byte
values. The same hazard for a lane control write, which names engine 0 and
carries a state number in its control byte, is covered by the write that
names engine 0's accepting state.

The other survivors of the third draw are in release 2.0's logic:

* Partition 11 and top 26 take ``e2_valid`` out of the lane's drain
  condition, so a write is made a cycle earlier. A copy of the patched RTL
  with this change passes every run, step 20 included, where record, accept
  and bank writes meet a byte at the edge after the packet. Only the pause is
  a cycle shorter, and the specification does not state its length.
* Partition 21 takes the write cycle out of the lane's busy flag, so
  ``pc_sw_idle`` rises a cycle earlier after a write into lane 2 or 3. The
  specification states that ``pc_sw_idle`` is registered and 0 while a write
  is pending, but not the edge at which a write stops being pending, so no
  test from it can tell the two.
* Partition 98 removes the reset of the context store's E1 registers. They
  load their inputs in the first reset cycle, which the reset of the ingress
  has already cleared, and the stage after them is reset, so the reset's
  minimum of 8 cycles flushes them. Equivalent at the ports.

Not run: the gate-level runs on the patched netlists and the rest of the ECO
sign-off, which belong to the layout ECO. The bench's drop of a write into
lane 2 or 3 follows the isolation and reset pins at the packet's last byte,
so every such case holds them steady from well before the packet to after the
write. A change of isolation or reset in the cycles between the last byte and
the write is not tested.
