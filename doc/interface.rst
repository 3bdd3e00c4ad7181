Strakonice-HVN interface specification
======================================

The block takes four lanes of decoded HTTP header-value bytes, percent-decodes,
case-folds and checks each value, runs two pattern automata per lane over the
normalized bytes, and returns the normalized streams and one verdict for each
value. It runs on one clock, ``clk``, at 1.25 GHz (0.8 ns). Lanes 2 and 3 sit in
a switched power domain. This document gives what can be seen at the ports and
is the reference for the testbench and the reference model.

It describes release 3.1. Release 2.1 adds a configuration packet (type 5,
lane control) that chooses for each lane whether a plain tab sets the control
flag. Without a type-5 packet every port behaves as in release 2.0. Release
2.0 drops a type-5 packet as one of unknown type, and its lanes behave as
release 2.1's with ``tab_plain`` = 1 (see Lane control). Release 3.0 changes
only the inside of the block (gated memory clocks) and the scan chain
lengths. Release 3.1 differs from release 3.0 at the ports in two cases: a
byte that the decoder holds valid on lane 2 or 3 while ``dec2_ready`` or
``dec3_ready`` is 0 is taken only at its transfer, where release 3.0 took it
again, and with ``LANES`` below 4 a type-5 packet for an absent lane is
dropped, where release 3.0 armed a write for it.

All ports are sampled and driven on the rising edge of ``clk``. An edge is named
by the cycle that ends at it. A valid/ready transfer takes place at an edge where
both are 1 in the cycle before it.

Ports
-----

``L`` is the lane, 0 to 3. The RTL parameter ``LANES`` gives the number of
lanes present, 4 as planned and 2 or 3 accepted. The switched lanes are lanes
``LANES``/2 and up (2 and 3 with ``LANES`` = 4, 1 with ``LANES`` = 2, 1 and 2
with ``LANES`` = 3), and lanes 2 and 3 in this document stand for them, as
lanes 0 and 1 stand for the always-on lanes below them.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 0.8 ns in operation, 5.0 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - block reset, active low, asynchronous assertion
   * - ``decL_data``
     - in
     - 8
     - value byte from the decoder
   * - ``decL_sid``
     - in
     - 6
     - stream ID of the byte
   * - ``decL_last``
     - in
     - 1
     - last byte of the value
   * - ``decL_valid``
     - in
     - 1
     - byte present
   * - ``decL_ready``
     - out
     - 1
     - lane accepts a byte, driven from a register
   * - ``dec0_cfg``
     - in
     - 1
     - the lane 0 byte belongs to a configuration packet
   * - ``peL_nrm_data``
     - out
     - 8
     - normalized byte
   * - ``peL_nrm_sid``
     - out
     - 6
     - stream ID
   * - ``peL_nrm_last``
     - out
     - 1
     - last normalized byte of the value
   * - ``peL_nrm_valid``
     - out
     - 1
     - normalized byte present
   * - ``peL_nrm_ready``
     - in
     - 1
     - policy engine accepts the byte
   * - ``pe_vrd_data``
     - out
     - 64
     - rule record of engine 1 (63:32) and engine 0 (31:0), zero where that engine did not match
   * - ``pe_vrd_lane``
     - out
     - 2
     - lane of the value
   * - ``pe_vrd_sid``
     - out
     - 6
     - stream ID of the value
   * - ``pe_vrd_match``
     - out
     - 2
     - bit e is 1 when engine e ended in an accepting state
   * - ``pe_vrd_flags``
     - out
     - 3
     - syntax flags of the value: control (0), bad escape (1), double escape (2)
   * - ``pe_vrd_valid``
     - out
     - 1
     - verdict present
   * - ``pe_vrd_ready``
     - in
     - 1
     - policy engine accepts the verdict
   * - ``pe_cfg_done``
     - out
     - 1
     - one-cycle pulse: a configuration packet was applied
   * - ``pe_cfg_drop``
     - out
     - 1
     - one-cycle pulse: a configuration packet was discarded
   * - ``pc_sw_iso``
     - in
     - 1
     - isolation request for lanes 2 and 3
   * - ``pc_sw_rst_n``
     - in
     - 1
     - reset of lanes 2 and 3, active low
   * - ``pc_sw_idle``
     - out
     - 1
     - lanes 2 and 3 hold no data and no open value
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizers and drives the clamps from ``pc_sw_iso``
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, chains 0 to 12 always-on, 13 to 15 in lanes 2 and 3 (see Scan chains)
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 in operation. Every output is 0 while
``rst_n`` is asserted, except ``scan_out``. With ``LANES`` below 4 the ports of
the absent lanes stay, with ``decL_ready`` and every output at 0, and their
inputs are ignored.

Handshakes
----------

Every valid/ready port of the block follows the same rules.

* ``decL_ready`` does not depend on ``decL_valid``. The decoder may raise and
  drop ``decL_valid`` in any cycle, and the data is taken only at a transfer.
* Once the block raises an output valid, it holds the valid and every data bit
  of that port unchanged until the transfer. This holds through a reset of
  lanes 2 and 3 and through isolation.
* The block never drops data that it has accepted, except as stated under
  Resets.

Normalization
-------------

Values are normalized one lane at a time and one stream at a time. Bytes of
different streams of a lane may interleave at any byte, and every stream keeps
its own escape state, flags and automaton states. The sixty-four stream IDs of
each lane are separate from those of the other lanes.

1. A ``%`` followed by two hexadecimal digits (``0`` to ``9``, ``a`` to ``f``,
   ``A`` to ``F``) is a valid escape and gives the byte with that value. The
   ``%`` and the first digit give no output.
2. A ``%``, or a ``%`` and one hexadecimal digit, followed by a byte that is not
   a hexadecimal digit, is a bad escape.
   The bad-escape flag is set, the ``%`` and any digit already taken are
   dropped, and the breaking byte is processed from rule 1 on as a new byte. It
   can start an escape itself.
3. A value that ends inside an escape (its last byte is the ``%`` or the first
   digit) emits one ``%`` byte in place of the escape, as its last output byte,
   and sets the bad-escape flag.
4. The byte from rules 1 and 2 (the decoded byte, or a plain byte) is
   case-folded: ``A`` to ``Z`` become ``a`` to ``z``. No other byte changes.
5. The control flag is set when the byte from rules 1 and 2, before folding, is
   below 0x20 or equal to 0x7F, whether it was decoded or plain. A plain
   horizontal tab (0x09) is the one exception: it does not set the flag while
   its lane's ``tab_plain`` setting is 1, because a field value may hold a tab
   between visible characters (HTTP Semantics, section 5.5, Field Values). A
   tab decoded from ``%09`` sets the flag in either setting. A tab that breaks
   an escape is a plain byte under rule 2, so ``a%4`` followed by a tab sets
   the bad-escape flag alone with ``tab_plain`` = 1, and both flags with
   ``tab_plain`` = 0. A ``%`` that rule 3 emits is not a control byte.
6. The double-escape flag is set when a valid escape decodes to ``%`` (``%25``).
   The decoded ``%`` is an ordinary output byte and starts no escape.

So every input byte gives at most one output byte, the last input byte of a
value gives exactly one, and every value gives at least one. The three flags are
sticky for the value and are reported in its verdict.

The tab rule has changed between releases. Release 1.1 made the exception as
an ECO on release 1.0's layout, and release 2.0 has it in its sources. Release
2.0 behaves as release 2.1 with ``tab_plain`` = 1 on every lane, which is the
setting's reset value.

.. list-table:: Control flag for a tab
   :header-rows: 1

   * - byte from rules 1 and 2
     - 2.1, ``tab_plain`` = 1
     - 2.1, ``tab_plain`` = 0
     - 1.1 and 2.0
     - 1.0
   * - plain tab
     - not set
     - set
     - not set
     - set
   * - tab decoded from ``%09``
     - set
     - set
     - set
     - set

Examples (lane and stream fixed):

.. list-table::
   :header-rows: 1

   * - input value
     - normalized output
     - flags
   * - ``Ab%41c``
     - ``abac``
     - none
   * - ``%2541``
     - ``%41``
     - double escape
   * - ``a%4G``
     - ``ag``
     - bad escape
   * - ``a%%41``
     - ``aa``
     - bad escape
   * - ``ab%4``
     - ``ab%``
     - bad escape
   * - ``%0A``
     - 0x0A
     - control
   * - ``a``, 0x09, ``b``
     - ``a``, 0x09, ``b``
     - none with ``tab_plain`` = 1, control with ``tab_plain`` = 0
   * - ``%09``
     - 0x09
     - control

Normalized streams
------------------

For each output byte of lane ``L`` the block offers ``peL_nrm_data``,
``peL_nrm_sid`` and ``peL_nrm_last`` on its lane's normalized port, in the
order of the input bytes of that lane. ``peL_nrm_last`` is 1 on the output byte
of the value's last input byte. Each lane holds 16 normalized bytes in its
queue.

Each normalized port also has a one-word skid register between the queue and
the pins, so that ``peL_nrm_ready`` ends on a single register. A port that did
not take its offered byte at the last edge (``peL_nrm_valid`` 1 and
``peL_nrm_ready`` 0) holds that byte in its skid register, outside the queue's
16 places, and offers it until it is taken. Otherwise the skid register is
empty.

A byte enters the pipeline at edge k when the lane's context stage moves it
out of the ingress buffer at edge k + 1. That is its transfer edge, or a later
edge when the lane holds the byte in its ingress buffer after a context-store
stop (see Ready rules). A byte is held at most two cycles.

With ``peL_nrm_ready`` held at 1 and the queue empty, the normalized byte of an
input byte that enters the pipeline at edge k transfers at edge k + 4. The skid
register adds no latency, and the port gives one byte per cycle.

Automata and verdicts
---------------------

Each lane has two engines, 0 and 1. Each engine holds an automaton of 256
states and 32 byte classes in its own tables:

* the class map, 256 entries of 5 bits, shared by all lanes and engines, which
  gives the class of each normalized byte,
* the next-state table, ``next[state][class]``, 256 x 32 entries of 8 bits,
* the accept flags, one bit for each state,
* the rule records, one 32-bit word for each state.

At the start of a value each engine is in state 0. For each normalized byte
``b`` of the value the engine moves to ``next[state][map[b]]``. The state after
the last normalized byte is the final state. The verdict of the value reports,
for each engine ``e``, ``pe_vrd_match[e] = accept[final]`` and the record of
the final state in its half of ``pe_vrd_data`` if the flag is 1, else zero. A
pattern group that must report a match anywhere in the value makes its
accepting states absorbing in its tables.

One verdict is given for each value, with ``pe_vrd_lane``, ``pe_vrd_sid`` and
the value's flags. The verdicts of one lane leave in the order of their values'
last bytes. Across lanes the oldest verdict leaves first: verdicts are ordered
by the cycle in which the value's last byte entered its lane's pipeline, and
the lower lane number goes first within a cycle.

The verdict port has a one-word skid register of the same kind. A verdict that
the port did not take at the last edge is held there, outside the lanes'
verdict queues, and the next verdict in order waits behind it in the port's
output register, also outside the queues.

Latency. With ``pe_vrd_ready`` held at 1 and no older verdict waiting, the
verdict of a value whose last byte enters the pipeline at edge k transfers at
edge k + 7. The skid register adds no latency, and the port gives one verdict
per cycle.

The latency bound counts from the transfer of a value's last byte. The
traffic meets the latency contract when, over all lanes and streams, at most
n + 3 last bytes transfer in any n consecutive cycles, for every n. Within
the contract, and with ``pe_vrd_ready`` held at 1, a verdict leaves at most 10
cycles after its value's last byte transfers while no lane holds bytes in its
ingress buffer. A lane holds bytes only after a context-store stop, which
runs of two bytes or more of one stream never cause. Traffic that changes
stream on every byte does cause them, and then a verdict can leave up to 14
cycles after its last byte transfers (13 with ``LANES`` = 2, measured by the
latency bench's interleaved runs). This misses the 10-cycle bound and is a
known limit of the design. No design can keep the
bound beyond the contract, since four lanes of one-byte values end four
values a cycle and ``decL_ready`` cannot see ``decL_last`` in time. Outside
the contract every verdict is still delivered, in order, later.

Ready rules
-----------

``decL_ready`` is computed from credits for the space in the lane's
normalized and verdict queues, so every accepted byte already has room
downstream and the pipeline behind the ingress never stalls. Each lane's verdict
queue holds 16 verdicts, enough that ``decL_ready`` never falls for verdict
space while the latency contract holds and ``pe_vrd_ready`` is 1. ``decL_ready``
is 0 in these cases only:

* the lane's normalized or verdict queue, with the entries of the bytes already
  accepted, leaves fewer than four of its 16 places free (sustained
  backpressure, or traffic beyond the latency contract). Three places are held
  back for the bytes accepted before a lowered ``decL_ready`` takes effect, so
  ready may fall while a queue holds 13 or more entries and no queue ever
  overflows,
* a write into the lane (packet types 2 to 5) is pending (see Configuration),
* for lane 0, any such write is pending,
* the lane's context store must write a suspended stream while every cycle also
  needs a read (runs of one byte per stream); ready then falls for one cycle at a
  time,
* the lane's domain is in reset or, for lanes 2 and 3, isolated.

Only the context store holds bytes back. When it stops the lane to free a
write slot, the byte at the head of the lane's two-entry ingress buffer waits
one cycle, and a byte accepted in that cycle waits behind it, so both enter
the pipeline late (see Normalized streams).

The entries of a lane's normalized queue in a cycle are counted from the ports
as follows: the normalized bytes due for the input bytes transferred up to the
last edge, less the bytes transferred on ``peL_nrm_data`` up to that edge, less
one when the port stood with ``peL_nrm_valid`` 1 and ``peL_nrm_ready`` 0 at
that edge. A byte that gives no normalized byte (a ``%``, or the first digit of
an escape) still counts as one entry up to and including the third edge after
it enters the pipeline. A verdict queue is counted in the same way from the
values whose last byte has transferred, less the verdicts of that lane already
taken and less those in the port's skid register and output register (see
Automata and verdicts). The output register is free at an edge when it holds
no verdict or when the port did not stall at the edge before. At every edge
at which it is free it takes the oldest verdict whose value's last byte
entered the pipeline six or more edges earlier. For example, a lane whose
accepted bytes owe 16 normalized bytes, with the port stalled at the last
edge, holds 15 entries.

Configuration
-------------

Tables and the lane control settings are written by typed packets on lane 0.
A packet is the sequence of lane 0 transfers with ``dec0_cfg`` = 1 up to and
including the one with ``dec0_last`` = 1. ``dec0_sid`` is ignored for them. Configuration bytes give no
normalized output and no verdict, and value bytes (``dec0_cfg`` = 0) of lane 0
may interleave with a packet's bytes without disturbing either.

Byte 0 of a packet is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - type: 1 class map entry, 2 bank row, 3 accept word, 4 rule record,
       5 lane control
   * - 5:4
     - lane (types 2 to 5), else 0
   * - 6
     - engine (types 2 to 4), else 0
   * - 7
     - bank (type 2: classes 0 to 15 or 16 to 31), else 0

.. list-table::
   :header-rows: 1

   * - type
     - length
     - bytes after the header
   * - 1
     - 3
     - byte value ``b``, class of ``b`` (bits 7:5 zero)
   * - 2
     - 18
     - state ``s``, then ``next[s][16 * bank + j]`` for j = 0 to 15
   * - 3
     - 6
     - word ``w`` (0 to 7, bits 7:3 zero), then four bytes: bit j of byte i is
       the accept flag of state 32w + 8i + j
   * - 4
     - 6
     - state ``s``, then the record of ``s``, least significant byte first
   * - 5
     - 2
     - control byte: bit 0 ``tab_plain``, bits 7:1 reserved (sent as 0 and
       ignored)

A packet is discarded, with one pulse on ``pe_cfg_drop``, when

* its type is not 1 to 5 (1 to 4 in release 2.0),
* its length differs from its type's (``dec0_last`` too early or too late),
* a header bit or field marked zero above is not zero,
* its lane is not present (``LANES`` below 4), for types 2 to 5 alike, or
* its lane is 2 or 3 and is isolated or in reset in the cycle of the write.

Otherwise it is applied, with one pulse on ``pe_cfg_done``. The pulse for a
packet comes at most 16 cycles after its last byte, and pulses come in packet
order, whatever the packets' types.

The control byte of a type-5 packet is never checked. Its bits 7:1 are ignored
whatever their value (0xFF is applied as 0x01), so the header and the length
alone decide a type-5 packet. The lane's pause is armed on a header that
names a present lane, before the control byte arrives, and a check of that
byte would pause the lane for a packet that is then dropped.

* A class map entry (type 1) is written without stopping any lane. When the
  packet's last byte transfers at edge k, a byte of any lane that enters its
  lane's pipeline at edge k or later is classified with the new class, and a
  byte that entered before edge k with the old one. A normalized byte that an
  escape gives enters with its second digit.
* Types 2 to 5 write into one lane, into its tables (types 2 to 4) or its
  lane control setting (type 5). When the packet's last byte transfers at edge
  k, the lane can still accept one byte at edge k + 1, and its ``decL_ready``
  is 0 from then until the write is made. Its pipeline drains (bytes already
  accepted finish with the old tables and setting), the write is made, and the
  lane resumes. Bytes accepted after the pause use the new table or setting,
  including later bytes of a value that was open across the pause. While any
  such write is pending, ``dec0_ready`` is also 0 from the same cycle, so a
  second packet waits. The pause is decided from registered packet bytes,
  because the decoder's port budget leaves no time to decode a byte and stop
  every lane in the cycle in which it arrives.
* Whether a write into lane 2 or 3 is made or dropped is decided in the cycle of
  the write, from that lane's isolation and reset in that cycle.

``rst_n`` discards a packet in progress and a pending write without a pulse.
Tables are never cleared by a reset. After power-on of the block, and for lanes
2 and 3 after their supply returns, every table entry is unknown until written.
The lane control settings are no table and have a reset value (see Lane
control).

Lane control
------------

Each lane has one setting, ``tab_plain``, which chooses its tab rule
(Normalization, rule 5). It is written by a type-5 packet and cannot be read
at the functional ports. Its effect is seen only in the control flag of
verdicts.

.. list-table::
   :header-rows: 1

   * - lanes
     - setting
     - reset value
     - set to the reset value by
     - written by
   * - 0 and 1
     - ``tab_plain``, 1 bit
     - 1
     - ``rst_n``
     - type-5 packet naming the lane
   * - 2 and 3
     - ``tab_plain``, 1 bit
     - 1
     - ``rst_n`` and ``pc_sw_rst_n``
     - type-5 packet naming the lane

So after every reset, and for lanes 2 and 3 after every power-up, each lane
has the tab rule of release 2.0 until a type-5 packet for it is applied. A
dropped type-5 packet leaves the setting unchanged. A lane that must flag
every tab needs one type-5 packet with ``tab_plain`` = 0 after each reset that
reaches it.

The pause of a type-5 packet whose last byte transfers at edge k divides the
lane's bytes. Bytes accepted up to edge k + 1 use the old setting, and bytes
accepted after the pause the new one. A value that is open across the pause
takes the old setting for its earlier bytes and the new one for the rest, and
its sticky control flag is set if any of its bytes sets it under the setting
that applied to that byte.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - every register of the block but the tables
   * - ``pc_sw_rst_n``
     - 8 cycles of ``clk``
     - lanes 2 and 3 (their ``tab_plain`` set to 1), their queues in the merger
       and any pending write to them

``rst_n`` is the chip's reset and is asserted together with the decoder's and
the policy engine's. Its assertion lowers every ready and valid output
immediately, without a clock edge, so that no random value is offered at power-on.
Its release is synchronized. ``decL_ready`` and every valid output stay 0 until
the block's reset tree has released, and ``decL_ready`` rises at most 8 cycles
after ``rst_n`` rises. A byte can then transfer in the first cycle in which
ready is 1.

``pc_sw_rst_n`` can be asserted alone in mid-traffic while lanes 0 and 1 run.
Its assertion and release are both synchronized, so ``dec2_ready``,
``dec3_ready``, ``pe2_nrm_valid`` and ``pe3_nrm_valid`` change only at clock
edges. From the second rising edge after ``pc_sw_rst_n`` falls:

* ``dec2_ready`` and ``dec3_ready`` are 0 until the lanes are out of reset.
  Bytes of lanes 2 and 3 taken up to and including that edge belong to the
  abandoned values.
* Every value of lanes 2 and 3 that is open is abandoned. Its bytes already
  delivered stay delivered, it gets no verdict and no last normalized byte, and
  the next byte of that stream starts a new value.
* Queued normalized bytes and verdicts of lanes 2 and 3 are dropped, except a
  normalized byte or verdict already offered on its port, which stays until it
  is taken.
* A pending write into lane 2 or 3 (packet types 2 to 5) is dropped and
  reported on ``pe_cfg_drop``. Their ``tab_plain`` settings return to 1.
* Lanes 0 and 1, the class map, the order of their verdicts and their latency
  are not affected. The verdict port may stay idle for up to 32 cycles while
  the merger discards the order entries of the dropped verdicts; the latency
  bound does not apply in that window.

``dec2_ready`` and ``dec3_ready`` rise at most 8 cycles after ``pc_sw_rst_n``
rises, or later while the lanes are isolated (see Power-down and isolation).

Power-down and isolation
------------------------

``pc_sw_iso`` is sampled by a register. From the edge after it rises, every
signal from lanes 2 and 3 is clamped to 0: ``dec2_ready`` and ``dec3_ready`` are
0, lanes 2 and 3 deliver no new normalized byte or verdict, and writes into
them (packet types 2 to 5) are dropped. Isolation alone keeps their
``tab_plain`` settings. What lanes 2 and 3 had already passed to the merger
still drains (a normalized byte at the third edge after its input byte enters
the pipeline, a verdict at the sixth edge after its value's last byte enters).
Lanes 0 and 1 are not affected. From the edge after ``pc_sw_iso`` falls the
clamps release, so ``dec2_ready`` and ``dec3_ready`` rise at that edge or at
most 8 cycles after ``pc_sw_rst_n`` rises, whichever is later. In test mode
(``scan_mode`` = 1) the clamps follow the ``pc_sw_iso`` pin directly, so that
scan data of chains 13 to 15 never depends on always-on scan data.

``pc_sw_idle`` is registered. It is 1 when lanes 2 and 3 hold no byte (ingress,
pipeline or context write buffer), no stream of theirs is in mid-value, their
normalized and verdict queues in the merger are empty, and no write into them
is pending. It reads 1 throughout an off period.

The power controller switches the lanes off in this order:

1. Stop sending to lanes 2 and 3, after the last byte of every open value.
2. Wait for ``pc_sw_idle`` = 1.
3. Raise ``pc_sw_iso``.
4. At least two cycles later, lower ``pc_sw_rst_n``.
5. Turn the supply off.

It switches them on in this order:

1. Turn the supply on and hold ``pc_sw_rst_n`` low for at least 8 cycles after
   the supply is good.
2. Raise ``pc_sw_rst_n``, then lower ``pc_sw_iso``.
3. Reload the tables of lanes 2 and 3 by packet, with a type-5 packet for
   each of them that needs ``tab_plain`` = 0, before sending values to them.

Raising ``pc_sw_iso`` while ``pc_sw_idle`` is 0 loses the lanes' open values
and leaves their credits undefined. Lanes 2 and 3 must then be reset before
use.

Scan chains
-----------

Scan is full, and every chain stays inside its power domain. A chain shifts
one bit per rising edge of ``clk`` while ``scan_en`` and ``scan_mode`` are 1,
from ``scan_in[n]`` to ``scan_out[n]``, possibly inverted. Within a domain,
chain lengths differ by at most one flop. The lengths of each release are
stated with its layout in the integration notes, because the chains are
stitched by placement.

Release 2.0 changes the test protocol. The always-on domain has 13 chains and
lanes 2 and 3 have three, so ports 8 to 12 move from the switched to the
always-on domain. Release 1.1's protocol is given beside it for the tester's
programs of that release.

.. list-table::
   :header-rows: 1

   * - scan ports
     - release 2.0
     - releases 1.0 and 1.1
   * - 0 to 7
     - always-on chains
     - always-on chains
   * - 8 to 12
     - always-on chains
     - chains of lanes 2 and 3, clamped
   * - 13 to 15
     - chains of lanes 2 and 3, clamped
     - chains of lanes 2 and 3, clamped

Only the scan outputs of the chains of lanes 2 and 3 pass a clamp. Under
isolation they read 0, from the edge after ``pc_sw_iso`` is sampled, or at
once in test mode. So in release 2.0 ``scan_out[15:13]`` read 0 under
isolation, and ``scan_out[12:0]`` go on shifting the always-on chains while
lanes 2 and 3 are off. In release 1.1 ``scan_out[15:8]`` read 0.

Release 2.1 keeps release 2.0's protocol. Its change in metal puts the flop
of each lane's ``tab_plain`` on a chain of the lane's domain, and the
decoder's ``control_armed`` on a third always-on chain, so three always-on
chains and two chains of lanes 2 and 3 grow by one flop. The chains are
chosen so that lengths within a domain still differ by at most one flop, and
the ports stay as they are. Release 3.0 keeps the protocol and the rule, with
the five registers stitched with all others, and release 3.1 keeps release
3.0's chains.

With ``scan_en`` at 0, ``scan_in`` is ignored and each ``scan_out`` bit shows
the last register of its chain, whose value is not specified.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - context read of a stream whose newer state is still in the pipeline or the write buffer
     - the read takes the newer state by bypass, never the stale macro word
   * - context read and write in one cycle
     - the read goes first, and the write waits in the two-entry write buffer.
       When the buffered writes and the suspended states still owed by the
       pipeline reach four, the lane's ready falls for one cycle to free a
       write slot. It never falls for two cycles in a row for this reason.
   * - bank row, accept word or rule record write against the lane's own lookups
     - the lane pauses and drains before the write, so no lookup sees a partial
       write. Bytes before the pause use the old table, bytes after it the new.
   * - lane control write against the lane's own bytes
     - the lane pauses and drains before the write. Bytes before the pause use
       the old ``tab_plain``, bytes after it the new, later bytes of a value
       open across the pause included.
   * - class map write against lookups of any lane
     - bytes that enter a pipeline at the edge of the packet's last byte or
       later see the new class, earlier bytes the old one (see Configuration)
   * - write into lane 2 or 3 (packet types 2 to 5) while isolated or in reset
     - dropped, reported on ``pe_cfg_drop``, decided in the cycle of the write
   * - switched reset against a pending lane control write into lane 2 or 3
     - the write is dropped and reported on ``pe_cfg_drop``, and ``tab_plain``
       is 1 after the reset
   * - verdicts of several lanes formed in one cycle
     - lower lane first, one per cycle
   * - switched reset against an offered verdict or normalized byte
     - the offered one stays until taken, the entries behind it are dropped
   * - ``rst_n`` and ``pc_sw_rst_n`` together
     - ``rst_n`` governs: the whole block resets
