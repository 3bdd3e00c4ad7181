Strakonice-HVN design plan
==========================

The header-value normalizer and scanner takes four lanes of decoded HTTP
header-value bytes from the upstream Huffman decoder, one byte per lane per
cycle at 1.25 GHz (40 Gb/s for the four lanes). Each lane percent-decodes,
case-folds and checks its bytes, classes them through a shared class map and
steps two pattern automata per byte. A merger returns the normalized byte
streams and one verdict per value to the policy engine. Four instances of the
block serve the four 100 GbE ports of the chip.

This plan goes with the interface specification, which defines what is seen at
the ports. The kit is ASAP7.

Structure
---------

The top level is ``hvn_top``. Lanes 2 and 3 (lanes ``LANES/2`` and up) and
their macros form the hardened partition ``hvn_switched`` (instance
``u_switched``) on the switched supply. ``LANES`` in ``hvn_pkg`` is 4 as
planned and may be 2 to 4.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - domain
     - contents
   * - ingress, context and normalizer
     - one per lane
     - the lane's (switched for lanes 2 and 3)
     - two-entry skid, mid-value flags, 64x21 context macro, escape decoder,
       case fold, sticky flags per stream
   * - engine
     - two per lane
     - the lane's (switched for lanes 2 and 3)
     - two 256x128 banks, state register, bank and class muxes, 256 accept
       flags, 256x32 record macro
   * - class map
     - one
     - always-on
     - 256 entries of 5 bits in flops, four read ports
   * - merger
     - one
     - always-on
     - normalized and verdict queues of every lane, oldest-first verdict
       arbiter, port registers, one-word skid register at each policy-engine
       port
   * - configuration decoder
     - one
     - always-on
     - packet parser on lane 0, table write sequencer, done and drop pulses
   * - power control
     - one
     - always-on
     - reset synchronizers, reset-done registers, clamp enable registers,
       ``pc_sw_idle``

Lane pipeline
-------------

Edge E0 is the edge at which a byte transfers on the decoder interface (a byte
held in the skid enters the pipeline later). Nothing
behind the ingress register stalls, because ``decL_ready`` is given only when
the lane's queues in the merger have room for the outcome of one more byte.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - registered at the edge
   * - E0
     - ingress
     - byte, stream ID and last flag (two-entry skid)
   * - E1
     - context read
     - the 64x21 context macro latches the stream ID, only when a suspended
       stream resumes a value
   * - E2
     - normalize
     - decoded and folded byte with its flags, from the context word or the
       live escape state
   * - E3
     - class and state
     - Class from the shared map into each engine's one-hot select registers.
       Both banks latch the stream's current state. The normalized byte enters
       the lane's normalized queue.
   * - E4
     - step
     - Next state from the bank mux and 16-to-1 class mux into the state
       register and the bank address. The normalized byte transfers on
       ``peL_nrm_*`` when its queue was empty.
   * - E5
     - accept
     - Accept flag of the next state (256-to-1 from flops). On the last byte
       the record macro latches the state.
   * - E6
     - verdict slot
     - record gated by the accept flag, with its tags, into the lane's verdict
       queue
   * - E7
     - port
     - ``pe_vrd_*`` transfers from the queue head through the 4-to-1 lane mux

The base latencies follow from the table. A normalized byte leaves 4 cycles
after its input byte and a verdict 7 cycles after its value's last byte, each
with the port ready and nothing older waiting. No stage is added to this table
without removing another, since the verdict bound has only three cycles of
room (see Latency contract).

Normalizer and context
----------------------

The normalization rules are those of the interface specification, section
Normalization. Every input byte gives at most one output byte, so the pipeline
keeps one slot per byte and the queues are counted in bytes.

Each lane keeps a mid-value flag for each of its 64 streams in flops. A stream
that starts a value needs no context read and one that ends a value needs no
write. A suspended stream is written to the 64x21 macro (engine 0 state, engine
1 state and a 5-bit pending escape) and read back at E1 when it resumes. Writes
wait in a two-entry buffer behind reads, and a read of a stream whose newer
state is still in the buffer or the pipeline takes it by bypass. Mid-value runs
of two bytes or more never stall. Runs of one byte can need a read and a write
in the same cycle, and the lane's ready then falls for one cycle.

Engines and memories
--------------------

Each engine steps one automaton of up to 256 states and 32 classes. Its two
256x128 banks hold the next states for classes 0 to 15 and 16 to 31, sixteen
8-bit entries per row. A row is stored bit-interleaved (bit b of the entry for
class c at bit 16b + c), so the sixteen candidates for each next-state bit come
out side by side on the macro edge and the 16-to-1 class mux for that bit sits
in one place. The bank mux picks by the class's top bit.

The fakeram model drives unknown data after a cycle without ``ce_in``. The bank
feedback is therefore selected only when the previous cycle read that bank for
the same stream. Otherwise, as after a pause, the state comes from the state
register.

Sizes are those of the kit's views (the ASAP7 platform LEF of each macro). Every
macro has its pins on one long edge, on M4.

.. list-table::
   :header-rows: 1

   * - kit cell
     - use
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - next-state banks, two per engine
     - 16.72 x 84.00
     - 16
     - 16 x 1,404.48 = 22,471.68
   * - ``fakeram7_256x32``
     - rule records, one per engine
     - 8.36 x 42.00
     - 8
     - 8 x 351.12 = 2,808.96
   * - ``fakeram7_64x21``
     - stream context, one per lane
     - 5.51 x 11.20
     - 4
     - 4 x 61.71 = 246.85
   * - total
     -
     -
     - 28
     - 25,527

Half of the macros (8 banks, 4 record and 2 context macros, 12,764 um2) are in
the partition. Every SRAM is single-port and sits behind a wrapper.

Class map
---------

The class map holds 256 entries of 5 bits in flops and has one read port per
lane. It stays in the always-on domain, so lanes 2 and 3 reach it across the
domain boundary and back within one cycle (see Timing). A class map write
whose packet's last byte transfers at edge k reaches the rows at edge k + 2.
That is the edge at which an input byte that entered its pipeline at edge k
registers its normalized byte for the lookup (E2), so that byte and every
later one take the new class and earlier ones the old class, as the interface
specification states in section Configuration. The byte that an escape decodes
is registered with the escape's second digit.

Merger and queues
-----------------

The merger holds, for each lane, a normalized queue of 16 bytes and a verdict
queue of 16 entries. Both are part of the lane's credit. ``decL_ready`` is a
register, loaded one edge ahead from the credit count. It cannot see whether
the byte transferring at the loading edge is a last byte, so the count must
leave room for two more: the byte at the loading edge and the byte that the new
ready admits.

Normalized queue. With ``peL_nrm_ready`` held at 1, a byte holds its credit from
its transfer at edge k to edge k + 4, so four credits are in use at full rate
and six entries sustain it. The other ten entries absorb about ten cycles of
``peL_nrm_ready`` = 0 before ``decL_ready`` falls.

Verdict queue. Within the latency contract a verdict leaves at most 10 cycles
after its value's last byte, and a lane ends at most one value per cycle, so a
lane holds at most 10 verdict credits at once. Adding the two for the registered
ready gives 12 entries. The worst case reaches that figure:

* At edge 0 all four lanes end a value. From edge 1 on, lane 0 ends a one-byte
  value every cycle. In any n cycles there are at most n + 3 ends, so the
  traffic meets the contract.
* The edge-0 verdicts leave at edges 7, 8, 9 and 10 (lanes 0 to 3). Lane 0's
  verdict from edge j >= 1 waits behind them and leaves at edge j + 10.
* From then on lane 0 holds the credits of the values ending at edges t - 9 to
  t, that is 10, and needs 2 more free when its ready register loads.

With eight entries ``dec0_ready`` would fall after edge 7 in this case, inside
the contract. Sixteen entries leave four spare. They also set the idle window
after a switched reset: the merger discards up to 2 x 16 = 32 order entries of
the dropped verdicts.

Port skid registers. The policy-engine ports have a budget of 360 ps, which
leaves about 416 ps inside the block after the uncertainty. That was too little
for the cone from ``pe_vrd_ready`` through the verdict choice into every
verdict queue's head clock gate, whose clock arrives early, and the top met
setup on one placement only (review finding F1). Each of the five ports
therefore has a one-word skid register between the merger and the pins. The
merger sees the inverted skid valid flop as its ready, so each ready pin ends
on one flop and the queues, the verdict choice and the credits are timed from
registers. A word enters the skid register only at an edge where the port
stalls, so latency is unchanged. That word has left its queue, so it holds
none of the 16 places and no credit.

Latency contract
----------------

The merger serves the lanes' verdict queues oldest first, by the edge at which
the value's last byte entered its lane's pipeline, lower lane first within an
edge. The port gives one verdict per cycle. Take m values ending in the n edges
from s to k = s + n - 1, all waiting. The last of them leaves no earlier than
s + 7 + m - 1, and the bound asks for k + 10 at most, which gives m <= n + 3.
The interface specification, section Automata and verdicts, states this as the
latency contract. Oldest-first service meets the bound whenever the contract
holds. Outside it verdicts are late but complete and in order.

The requirements count the bound from the last byte's transfer. The two
counts agree while no lane holds bytes in its ingress buffer, which runs of
two bytes or more of one stream ensure. With a stream change on every byte a
lane holds up to two bytes after a context-store stop, held last bytes enter
bunched, and verdicts leave up to 14 cycles after the transfer (design
review, U9).

Configuration
-------------

Typed packets on lane 0 with ``dec0_cfg`` = 1 write every table. Their format is
given in the interface specification, section Configuration. The decoder is in
the always-on domain. A write into a lane's banks, accept flags or records
pauses that lane: its ready falls, its pipeline drains (about eight cycles,
since nothing behind the ingress stalls), the write is made and the lane
resumes. While any such write is pending ``dec0_ready`` is also 0. Whether a
write into lane 2 or 3 is made or dropped is decided in the cycle of the write,
from that lane's isolation and reset in that cycle. From release 2.1 a lane
control packet is a lane write of the same kind (see Release 2.1).

Tables are never cleared by a reset. After the block powers up, and after the
switched supply returns, every entry is unknown and is reloaded by packet.

Power domain
------------

.. list-table::
   :header-rows: 1

   * - supply
     - feeds
   * - ``VDD``
     - always-on logic (lanes 0 and 1, class map, merger, configuration
       decoder, power control, clamps) and 14 macros
   * - ``VDD_SW``
     - ``hvn_switched`` (lanes 2 and 3) and its 14 macros
   * - ``VSS``
     - both, shared

The board regulator turns ``VDD_SW`` off at light traffic. The partition's LEF
supply pins named ``VDD`` join ``VDD_SW`` at the top.

Every partition output is driven from a register or a macro output next to its
pin and is clamped to 0 at the top by an AND2 in the ``hvn_clamp`` wrapper,
placed in the always-on area beside the partition. Every partition output is
defined so that 0 is its safe value (valid, ready and busy are active high).
Partition inputs are not clamped. The clamp enables come from always-on
registers that sample ``pc_sw_iso``, one copy per clamp group, so no path runs
from the ``pc_sw_iso`` pin through a clamp to an output port in functional
modes. In test mode (``scan_mode`` = 1) the enables follow the ``pc_sw_iso`` pin
instead. The enable registers are on always-on chains, and a shifted enable
would otherwise gate the partition's scan outputs.

``pc_sw_idle`` is computed and registered in the always-on domain from the
partition's active-high busy output and the merger's own queues for lanes 2
and 3, so it reads 1 through an off period. The UPF declares the two domains,
the three supplies and an isolation rule that names the existing clamp
instances, with clamp value 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum low time
     - clears
   * - ``rst_n``
     - asynchronous
     - synchronized
     - 8 cycles
     - the whole block but its tables
   * - ``pc_sw_rst_n``
     - synchronized
     - synchronized
     - 8 cycles
     - lanes 2 and 3, their merger queues and any pending write to them

Both pins feed two-flop synchronizers in the always-on domain, followed by a
pipelined reset tree. Registers reset synchronously from the tree, which suits
ASAP7's scan flops (no asynchronous reset). The reset is ORed into every clock
gate enable, so registers behind a closed gate are reset as well.

* Tables are never reset. This covers the SRAMs, the class map and the accept
  flags, and their clock gates have no reset term. A reset without power loss
  keeps the tables and the flags that go with them consistent.
* ``rst_n`` lowers every ready and valid output at once, through the
  synchronizer output, which falls asynchronously with the pin.
* ``pc_sw_rst_n`` is synchronized on assertion as well. ``dec2_ready`` and
  ``dec3_ready`` are lowered from registers at the second rising edge after the
  pin falls, before the lanes behind them enter reset, so the handshake changes
  only at clock edges while the decoder runs.
* Every ready and valid output is also gated by a reset-done register that
  rises only after the last stage of the tree has released.

The 8-cycle minimum covers two synchronizer stages, a reset tree of at most
five register stages and the cycle in which the registers take the reset. The
same count bounds the release: ready rises at most 8 cycles after the pin
rises. ``scan_mode`` bypasses the synchronizers in test.

Clocks and modes
----------------

``clk`` is the only clock.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - conditions
     - levels
   * - ``func``
     - 0.8 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0, ``pc_sw_iso`` = 0
     - top and partition
   * - ``func_off``
     - 0.8 ns
     - as ``func``, with ``pc_sw_iso`` = 1 and the partition unpowered
     - top
   * - ``shift``
     - 5.0 ns (200 MHz), same pin
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - top and partition

Uncertainty is 24 ps for setup and 8 ps for hold in every mode. Timing is signed
off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Each level has one clock tree. The top's tree drives the top's registers, the
14 always-on macros and the partition's clock pin. The two banks of an engine
share one leaf buffer between their pins, so the loop sees no skew between
them. Up to release 2.1 every memory leaf is aimed about 20 ps ahead of the
register mean to give hold at the memory inputs room. In release 3.0 the
memory pins arrive with the registers (Release 3.0). Clock gates (``hvn_clock_gate``, test
enable from ``scan_en``) sit on every register group with an enable of eight
bits or more: groups of class map rows, accept flag words, idle engines and
queue entries. From release 3.0 the memory clocks are gated too (Release
3.0). Scan is full, with 16 chains stitched by placement, eight in each
domain up to release 1.1 and 13 always-on and three switched from release
2.0. Chains never cross the domain boundary.

Floorplan
---------

The core outline is 3:2, long east-west, and sized for 63% utilization of cells
and macros together:

    core area = (cell area + 25,527 um2) / 0.63, width = sqrt(1.5 x core area)

.. list-table::
   :header-rows: 1

   * - basis
     - cell area (um2)
     - core area (um2)
     - core (um)
   * - plan estimate
     - 12,000
     - 59,567
     - 299 x 199, taken as 300 x 200
   * - first synthesis
     - 6,392
     - 50,665
     - 275.7 x 183.8, taken as 276.48 x 185.76

Core sides are rounded up to 1.728 um in x and 2.16 um in y, so rows and the
M4 to M7 tracks of both levels stay in step. The vertical stack sets a lower
bound on the height. Each half must hold a bank row (84 um with a 1.08 um halo)
and the south half also the boundary band, so the height is at least twice
85.08 um plus the band. At the first synthesis the 3:2 figure is the larger, and
the die is 280.8 x 190.08 um. The band left between the south bank row and the
boundary is 7.8 um high.

* North, ``hvn_switched``: from the boundary to the north edge, and from a
  12 um always-on channel on the west to the east edge. Lane 2 is to the west
  and lane 3 to the east.
* Each engine is a pair of banks mirrored so that their pins face a 12 um
  channel between them, which holds the mux tree, the state register and the
  accept flags. That is 2 x 16.72 + 12 = 45.4 um per engine and 90.9 um per
  lane. The two record macros of a lane are stacked (2 x 42 = 84 um) east of
  its engines, and the context macro and normalizer stand at the lane's west
  end.
* South, always-on: lanes 0 and 1 in the same arrangement. The width that the
  bank row leaves free, about 60 to 70 um, holds the configuration decoder at
  the west end and the merger at the east end beside the ``pe`` pins.
* Boundary band: only the class map (centre) and the clamps. Its height is the
  map's cell area at 63% divided by its length.
* Each lane's E2 byte register is placed beside the class map, with the
  partition's pins for that path on its south edge nearest the map. The stages
  from E0 to E2 cover the distance from the west pins.
* Pins: ``dec0`` and ``dec1`` on the south half of the west edge, ``dec2`` and
  ``dec3`` on the north half, with their port buffers and the ready clamps in
  the always-on west channel. Every ``pe`` pin on the south half of the east
  edge. ``clk``, ``rst_n``, ``pc_*`` and ``scan_*`` on the south edge.
* Every port register stands next to its pin, including the ingress registers
  of lanes 2 and 3 at the partition's west edge.
* Macros upright (R0 or MY) with pins facing the logic, on the manufacturing
  grid, with halos and soft blockages in the mouths of the bank channels.

The placed design keeps no region for the band or the engine channels. Fences
there crowded the south half and cost the top more slack than they gave (see
the run record Placed timing of both levels, section Regions tried and dropped).
Without them the placer puts the class map at the west end of the south half,
beside the configuration decoder. The merger came out at three times its
estimate, so it spreads along the engine channels of lanes 0 and 1, and the
top's placed utilization is about 88% with the partition counted as a macro.

Spare cells
-----------

Release 2.0 places groups of spare cells in both levels, so that a later fix
can be made in metal alone. A group holds the cells that small logic fixes
most often need, in two rows of 3.08 um by 0.27 um:

.. list-table::
   :header-rows: 1

   * - row
     - cells (RVT), west to east
   * - lower
     - ``SDFHx1``, ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``TIELOx1``
   * - upper
     - ``SDFHx1``, ``INVx2``, ``OAI21x1``, ``XOR2x1``, ``BUFx2``, ``TIEHIx1``

The flops are the flow's scan flop, so a spare flop can join a chain. A group
takes 1.59 um2, and its inputs hang on its own tie cells, ten on the tie-low
(the flops' D, SI and SE among them) and eleven on the tie-high.

Pitch. Every placed cell must have a group of its own level within 30 um
(Manhattan, cell centre to group centre). Points within R of a grid point
tile the plane when the points stand 2R apart along a grid row and the grid
rows R apart, every other one shifted by R. One point then serves 2R^2 of
core. We take R = 24 um, a 48 um pitch along the rows, which leaves 4 um for
moving a grid point into free rows and 2 um for cells whose centres fall
between the row samples of the coverage pass.

Count. The partition's core is 260.9 x 90.7 um (23,671 um2) and the grid puts
about 23,671 / 1,152 = 21 points on it, or 30 with the edges. The macro row
covers most of the points in its upper half, and a point with no free rows
within 12 um is dropped. Row area left beyond 28 um of every group, mostly
in the 12 um engine channels and the always-on west channel, gets groups of
its own. The flow placed:

.. list-table::
   :header-rows: 1

   * - level
     - supply
     - groups on the grid
     - groups for holes
     - spare cells
     - farthest cell (um)
   * - ``hvn_switched``
     - ``VDD_SW``
     - 26
     - 4
     - 360
     - 27.1
   * - ``hvn_top``
     - ``VDD``
     - 28
     - 9
     - 444
     - 28.2

Spares take 0.2% of the core, which the placed utilization hardly notices.

Groups are made in ``flow/spares.tcl`` right after the chains are stitched in
global placement, so no spare flop joins a chain, and before the placement
with chains, which spreads the function's cells around the fixed groups.
Each group goes where a grid point or hole asks for it, on two free rows
away from macros, taps, anchored port registers, blockages and regions, and
where the first placement left the fewest cells. Groups are fixed and kept
from repair (``dont_touch`` on their cells and tie nets), and their outputs
stay open.

Spare flops wait on the clock port's net through placement, so that every
register is clocked in the placed layout. The tree is built without them,
and once the hand-built leaves hang, each spare flop is hung on a leaf that
the clock port reaches through buffers only. A leaf behind a clock gate in an
engine channel mostly opens on configuration writes alone, so gated nets are
never taken, but a net that feeds clock gates counts as a leaf. Without such
nets a group at the partition's east end lay 167 um from the nearest
ungated register. The hand-built leaves and their feeds are passed over, and
each leaf is scored by its distance plus 20 um if it clocks a register on a
port path and 5 um for every spare flop already on it, which spreads the
load. The partition has few ungated leaves at its east end, where the
longest spare clock wire is about 100 um.

Spares are counted apart from the function's cells in the floorplan check,
and their tied D, SI and SE pins are constant, so the timers count them as
no endpoint. On the same synthesis, the flow's routed timing step reads:

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched`` without spares
     - ``hvn_switched`` with spares
     - ``hvn_top`` without spares
     - ``hvn_top`` with spares
   * - placed setup, ideal clocks
     - +16.7 ps
     - +9.9 ps
     - +33.4 ps
     - +11.5 ps
   * - routed setup at SS
     - -0.6 ps
     - +2.8 ps
     - +8.2 ps
     - -0.4 ps
   * - routed hold at FF
     - +4.0 ps
     - +8.4 ps
     - +1.4 ps
     - +6.3 ps

The top's miss with spares is on ``dec3_valid`` into the partition's
``in_valid[1]``, whose budget counts from a merger register behind a clock
gate. No spare cell is on that path, and a build before the top's pins came
from the committed pin order read +8.3 ps without spares and +11.1 ps with
them. The spares move the top's port timing within a draw's spread, but this
build does not close at the top. Without spares the partition missed setup by
0.6 ps in this build. Status gives the fix that closed the top for release
2.0.

Timing
------

Next-state loop. The loop runs from the bank address register through the bank
read, the bank mux and the 16-to-1 class mux back to the address. The macro
views are typical only, so we take their figures (218 ps clock-to-output and
50 ps address setup) plus an allowance of 10% for SS, and the 5% OCV on top
of that for the read. The constraints set these as the memories' own derates
(1.155 late and 0.855 early on their delays, 1.10 on their setup checks),
because a lib cell's derate replaces the global 5%.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 800
   * - bank clock-to-output, with SS allowance and OCV (218 x 1.155)
     - 252
   * - bank address setup, with SS allowance (50 x 1.10)
     - 55
   * - setup uncertainty
     - 24
   * - left for logic and wire
     - 800 - 252 - 55 - 24 = 469
   * - planned logic and wire (about six levels)
     - 250
   * - 5% OCV on the logic and wire
     - 13
   * - margin
     - 469 - 250 - 13 = 206

The wire runs from the ``rd_out`` pins (lower 37 um of the macro edge) to the
``addr_in`` pins (at 78 um), up to about 90 um with the channel crossing. The
loop must close in all eight engines, and we aim for at least 40 ps of placed
slack in the trial netlist.

The 10% allowance has no data behind it, since the views are typical only.
The kit's own cells slow down far more from TT to SS: a ``DFFHQNx1`` clock to
``QN`` takes 42.3 ps at TT and 64.7 ps at SS (53% more), and a ``BUFx4``
behind it 26.8 and 42.2 ps (57%), at 5 ps of clock slew and no load (``make
kit-spread``). On the layouts of release 3.1 the next-state loops meet setup
up to an allowance of 21% at the top and 30% in the partition (``make
memory-margin``). Memories that slowed like the kit's cells would miss the
tightest loop, so every timing figure through a memory is an estimate until
characterized SS views exist.

Class lookup. For lanes 2 and 3 the path runs from the E2 register in the
partition through a clamp and the class map to the engine select registers in
the partition, in one cycle.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - partition out (E2 register to pin)
     - 80
   * - top (clamp, class map read, wire)
     - 430
   * - partition in (pin to select register)
     - 150
   * - sum
     - 660
   * - with 5% derate
     - 693
   * - with 24 ps uncertainty
     - 717
   * - with about 25 ps of driving cell in the partition's views
     - 742

This leaves 58 ps, which also covers the select register's setup. Lanes 0 and 1
take the same path without the boundary and the clamp.

Ports. The external share of each path is the specification's input and output
delay, and the block keeps the rest of the period less uncertainty. The worst
port register may sit up to 30 ps from the mean clock arrival, which comes off
the figure too.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay (ps)
     - inside the block (ps)
     - less 30 ps of skew (ps)
   * - decoder (``dec*``)
     - 520
     - 800 - 520 - 24 = 256
     - 226
   * - policy engine (``pe*``)
     - 360
     - 800 - 360 - 24 = 416
     - 386
   * - power controller (``pc_*``), scan in functional modes
     - 400
     - 800 - 400 - 24 = 376
     - 346
   * - every port in ``shift``
     - 2,000
     - 5,000 - 2,000 - 24 = 2,976
     - 2,946

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in the
constraints. ``pc_sw_rst_n`` and ``rst_n`` feed only synchronizers and are
bounded by a maximum delay of one period.

Hold. The macro hold figure is 50 ps plus 10%, so every fakeram input needs
55 ps of hold at every corner, with room kept for hold buffers by the pins.

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - plan estimate, cells each
     - plan estimate, total
     - synthesized
   * - engine
     - 8
     - 2,500
     - 20,000
     - 4,422
   * - normalizer, context and ingress, with the lane's verdict stage
     - 4
     - 2,500
     - 10,000
     - 12,958
   * - class map
     - 1
     - 7,500
     - 7,500
     - 1,855
   * - merger
     - 1
     - 4,000
     - 4,000
     - 14,153
   * - configuration decoder
     - 1
     - 1,500
     - 1,500
     - 372
   * - clamps, resets, power control
     - 1
     - 500
     - 500
     - 316
   * - logic at the top of each level, outside the units
     -
     -
     -
     - 1,857
   * - repair buffers, ties, clock tree
     -
     - 20%
     - 8,700
     - added in layout
   * - block
     -
     -
     - 52,200
     - 35,933
   * - ``hvn_switched`` (4 engines, 2 lanes, 20%)
     -
     -
     - 18,000
     - 8,277

The synthesized column is taken from the unit counts of the netlists of
2026-12-23 23:42 at SS. The first synthesis gave 8,218 cells (2,482 registers)
for the partition and 27,681 cells (10,953 registers) for the top with the
partition as a block, about 35,900 in all. That is below the plan's 52,000 and
the requirement's figure of about 80,000. ``LANES`` stays at 4, its upper
bound, and no logic is added to reach a size. The four verdict queues of the
merger are the largest units (2,613 cells each), and the merger as a whole is
three to four times its estimate. The engines and the class map are far below
theirs. The locked cell limits (56,000 and 104,000) stand.

Vt use is RVT and LVT, with SLVT only where a path needs it. SLVT cells must be
at most 28% of the cells of each level, counted by the project's script.

Power grid and IR drop
----------------------

A 50 um bump array covers the die, 6 columns by 4 rows centred on it, with
supply and ground bumps in a checkerboard. Supply bumps over the partition
carry ``VDD_SW`` and the others ``VDD``, so the two north rows carry
``VDD_SW`` and ``VSS`` (the west bump of the lower one lies over the always-on
channel and carries ``VDD``) and the south rows ``VDD`` and ``VSS``. That gives
7 ``VDD``, 5 ``VDD_SW`` and 12 ``VSS`` bumps. We assume that each bump lands on
a 20 um square pad, and every M9 strap of the bump's net under the pad is fed
over its length there.

Signals route up to M7 at the top and up to M6 in the partition. M8 and M9
carry only supply, so they are laid nearly solid: 1.92 um straps every 3 um,
alternating between the two nets of a region. The layers allow at most 2 um
of width and need 1 um of spacing at that width. Each net thus has a third of
each layer, which at 0.4 ohm a square is 1.25 ohm a square per layer and net.
A 20 um pad covers two or three straps of its own net.

.. list-table::
   :header-rows: 1

   * - layer
     - always-on region
     - over the partition
   * - M1, M2
     - cell rails
     - (partition's own)
   * - M5
     - 0.12 um every 2.7 um, every 0.54 um over context memories
     - (partition's own)
   * - M6
     - 0.288 um every 2.7 um
     - partition's supply pins, 0.288 um every 2.7 um
   * - M7
     - 0.544 um every 10.8 um, plus a pair over each context memory
     - 0.544 um every 2.7 um
   * - M8, M9
     - 1.92 um every 6 um
     - 1.92 um every 6 um

The figures are per net. No signal of the top crosses the partition, so its
M7 straps can be dense there and join every M6 supply pin of the partition
every 2.7 um. Over the always-on half M7 stays at 10.8 um to leave the tracks
to signals. A context memory draws 4 mW through 5.5 um of width, so it gets
M5 straps every 0.54 um, as in the partition, and a pair of M7 straps. The ``VSS`` straps of M9 over
the partition are carried across the domain boundary to the always-on ones, so
that ground is one net in metal.

The sign-off analysis draws the current of a block instance at the centre of
each of its supply pin shapes. With whole straps as pins, the partition's
145 mA would be drawn along one line through its centre, which the mesh could
not serve within the share. The partition's M6 pins are therefore written as abutting
pieces of 10.8 um, and the top's M7 straps over the partition lie clear of
the cuts. The metal is unchanged.

The limit is 3% at 1.25 times peak load. Static drop is linear in current, so
that is 3% / 1.25 = 2.4% at peak load, or 15.1 mV at 0.63 V. The drops of the
two levels add on ``VDD_SW``, so the limit is shared out between them.

.. list-table::
   :header-rows: 1

   * - share
     - at peak
     - mV at 0.63 V
   * - top level, both rails
     - 2.0%
     - 12.6
   * - partition, ``VDD_SW``
     - 0.4%
     - 2.5
   * - sum on ``VDD_SW``
     - 2.4%
     - 15.1

Peak load is the sustained workload with every lane stepping and every engine
reading each cycle, at SS, with the assumed macro powers of the requirement
added: 16 x 4 mW + 8 x 1.5 mW + 4 x 0.5 mW = 78 mW. Sign-off adds them to the
memories' own Liberty power (about 3.5 mW each) and counts 187.7 mW at the
top, 96.5 mW on ``VDD`` and 91.2 mW on ``VDD_SW``. That is 153 mA and 145 mA at
0.63 V, about 22 mA for each ``VDD`` bump, 29 mA for each ``VDD_SW`` bump and
25 mA for each ``VSS`` bump. The macro figures are assumptions, so every IR
figure of the block is an estimate.

Release 2.1
-----------

Release 2.1 is the first change after release 2.0's tape-out and is made in
metal alone on release 2.0's routed layouts. It makes the plain-tab exception
switchable for each lane. Some deployments must flag every control byte, tab
included, as release 1.0 did, and others need the exception of releases 1.1
and 2.0.

Function
~~~~~~~~

We add one configuration packet and one register in each lane:

- Packet type 5, lane control, is two bytes long: a header with the type in
  bits 3:0, the lane in bits 5:4 and bits 7:6 zero, and a control byte whose
  bit 0 is ``tab_plain``. Bits 7:1 of the control byte are reserved and
  ignored.
- Each lane holds ``tab_plain`` in one register, which is 1 in reset. The
  switched lanes take the switched reset, so their setting is 1 again after
  every power-up.
- The normalizer's control term changes from "not a plain tab" to "not a
  plain tab while ``tab_plain`` is 1", a gate on the existing plain-tab
  decode.

With ``tab_plain`` at its reset value the block is release 2.0 at every port,
and release 2.0 drops a type-5 packet as one of unknown type.

The packet reuses the lane write of types 2 to 4, so it pauses its lane as a
table write does and takes its done or drop pulse in packet order. The
decoder arms a lane's pause on the byte before a packet's last one. For a
two-byte packet that is the header, so a check on the control byte would
pause the lane for a packet that is then dropped, and ready would dip on
lane 0 and the target lane. We therefore decide a type-5 packet from its
header and length alone and never check the control byte (design review,
T1).

The write needs no new port at either level. The bus that carries table writes
has a two-bit write kind, and code 3 is unused in release 2.0, whose lanes
ignore it. The decoder sends the control byte in the address field, whose
register the second byte of every packet loads already. Each lane loads
``tab_plain`` from bit 0 of the address on a write of kind 3. The RTL change
is ``eco/lane_control_rtl.patch``, which make applies to a copy of the
sources, so ``rtl/`` stays at release 2.0 and the patch stays as small as the
function allows, to fit the spares near each site.

.. list-table::
   :header-rows: 1

   * - site
     - level and supply
     - change
   * - configuration decoder
     - ``hvn_top``, ``VDD``
     - decode of a good type-5 header into the ``control_armed`` register,
       the lane's pause armed on it, the write of kind 3 on the last byte,
       no drop pulse for a type-5 packet that completes
   * - lanes 0 and 1
     - ``hvn_top``, ``VDD``
     - ``tab_plain`` register with its write enable and reset, the
       normalizer's plain-tab decode gated by it
   * - lanes 2 and 3
     - ``hvn_switched``, ``VDD_SW``
     - the same as lanes 0 and 1

Metal-only implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

The change uses release 2.0's spare cells alone. No cell is added, removed,
resized or moved, and the base layers and fillers stay. So do the pins and
their order, the outline, the bump map, the power grid, the partition's ports
and the clock tree with its cells, places and sinks. Each level takes spares of
its own supply, and the always-on decoder and lanes 0 and 1 never use a spare
of the partition, which is off with lanes 2 and 3.

Each lane's register is one spare flop. Its cone is a decode of the lane's
write valid and write kind, a hold mux and the reset, built from spare gates.
The tab rule is an inverter and a NOR2 on the lane's existing plain-tab
decode. A group holds one gate of each kind, so a register may draw on the
gates of neighbouring groups of the same level, and a gate may stand in for
another with a tied input (an AOI21 as NAND2, an OAI21 as NOR2, an XOR2 as
inverter or buffer). A used spare input is cut from its tie first, and the
unused ones stay tied. The clock nets keep their routes. The partition's
worst clock slew in release 2.0 is at a spare flop (``spare_g19_flop0``),
0.1 ps inside the limit, which leaves no room for a longer clock wire there.

The decoder holds the arming of a type-5 packet in one more register,
``control_armed``, on a third always-on spare flop. The first form of the
change used two always-on flops, one for each always-on lane, and built the decoder's arming,
apply and drop from spare gates behind the decode of the header. Those gates
stand on the decoder's latest paths (``apply_table``, ``armed_next`` and the
drop pulse), and the spare groups nearest the decoder are one group 10 um
away and four 25 to 57 um away. That patch missed setup at the top by
497.5 ps at SS (design review, T5). With the arming in a register, apply,
write kind and drop come from registers, and one or two spare cells stand on
each late path:

- ``armed_next`` and ``apply_table`` take the change in cells of group 21,
  beside the decoder's registers, and each reads its late net through one
  cell.
- ``apply_table``'s two loads each take the change in a cell of their own.
- Write kind 3 enters through the table logic's own selects of the kind
  bits, which also take an armed type-5 packet's last byte.
- The drop pulse is cleared on an early factor of the drop register's input,
  in group 30.

Each level's change is written by hand as a gate-level patch of spare
functions on release nets and registers (``eco/hvn_top.spares`` and
``eco/hvn_switched.spares``). ``scripts/eco_spares.py`` turns it into
connections on the routed release netlist:

- It assigns free spares of the level by annealing on wire length to release
  pins, change sites and one another. A gate can be fixed to a group where
  timing leaves no choice (the decoder's), or drawn to a port (the registers
  of lanes 2 and 3 to their ``wr_valid`` pins).
- A flop takes only spares whose clock arrives late enough (Spare-flop
  arrival), and joins a chain under the balance rule (Chain balance).
- It never taps a port's own net, since every input port meets logic through
  its buffer alone, nor a hold buffer's output (design review, T7).
- It checks the patched netlist against the synthesized patched RTL by random
  patterns and fails on any sink that differs.

``make eco-patch`` runs the generator in five rounds. Each round is timed on
placement wires (``flow/eco_trial.tcl``) at SS and FF in ``func``, and its
slacks weight the gates of the next round. The round with the best setup at
SS among those that keep hold at FF is taken and timed once more at FF in
``shift``. The route stage (``make eco-layout``) then applies the connections,
checks that no cell was added, removed, resized or moved, and routes only the
nets whose pins changed. Those nets keep their release wires, and every other
net is held as fixed metal (run record Metal-only ECO route of release 2.1).

The table gives the patches as built in the release run of commit a6bcb4e.
Tie cells are not counted among the spares.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched``
     - ``hvn_top``
   * - spare cells used, of the level's
     - 20 of 300
     - 45 of 370
   * - of them flops
     - 2
     - 3
   * - groups used
     - 4 of 30
     - 9 of 37
   * - connections
     - 64
     - 147
   * - nets changed, so routed again
     - 39
     - 98
   * - sinks that differ from the patched RTL
     - 0 of 4,231
     - 0 of 14,561
   * - round taken
     - 2 of 5
     - 1 of 5

Spare-flop arrival
~~~~~~~~~~~~~~~~~~

A spare flop is clocked from an ungated net above the register leaves, not
from the leaf of its neighbours. In release 2.0's sign-off at SS the spare
flops arrive from 79.1 to 253.0 ps in the partition and from 181.5 to
342.1 ps at the top, and the other registers from 194.8 to 243.7 ps and from
298.7 to 350.1 ps. Beside the latest registers a spare flop can therefore be
up to 243.7 - 79.1 = 164.6 ps early in the partition and 350.1 - 181.5 =
168.6 ps at the top. Comparing earliest with earliest (116 ps in the
partition) understates this.

That skew works against us twice:

- Hold. A path out of an early spare flop into a late register, the scan hop
  to its successor on the chain included, has the skew against it less the
  flop's own clock-to-output and wire. That leaves about 120 ps to make up at
  SS, the delay of about four spare buffers, and no cell may be added
  (design review, T2).
- Setup into the partition. The partition's constraints give the write bus,
  which runs register to register through the top, 400 ps outside the
  partition. That leaves 800 - 400 - 24 = 376 ps, and about 320 ps after the
  driving cell, the derate and the flop's setup for a register at the mean
  arrival. A spare flop at 79 ps captures some 135 ps earlier, which leaves
  about 185 ps for the five or six x1 levels of decode, hold mux and reset
  (design review, T3).

So we take late flops. ``make eco-patch`` first tables the clock arrival of
every spare flop of the level at SS on release 2.0's routed tree
(``spare_flops.tsv``, the candidate table). The table gives late arrivals
with the block's constraints and derates, so its figures run above those of
the sign-off quoted here (194.1 to 366.2 ps at the top). Each flop of a patch takes only spares at or after a
bound in the table's terms, 340 ps at the top and 215 ps in the partition.
The registers of lanes 2 and 3 sit with their whole write decode in the
spare group nearest their ``wr_valid`` pin, and only ``tab_plain`` travels
on to the normalizer. Two spare cells wired as buffers stand ahead of each
of their D pins for hold at FF. The decoder's register sits in group 21. The
trial timing of every round times setup into and hold out of each used flop,
its scan hop included, with its own arrival.

Chain balance
~~~~~~~~~~~~~

A used spare flop must be on a chain, and release 2.0's rule that lengths
within a domain differ by at most one flop still binds. Release 2.0 has 5
always-on chains of 883 and 8 of 882 (5 x 883 + 8 x 882 = 11,471), and 3
switched chains of 840 (2,520). Each used flop joins a different chain of
the shortest length in its domain, next to its own place and at a point
where the scan net feeds no logic. Release 2.1 uses three always-on flops
and two switched ones:

- always on: 8 x 883 + 5 x 882 = 11,474 flops,
- switched: 2 x 841 + 840 = 2,522 flops.

The chains that took a flop, from the generator's report in the working
build of main of 2026-12-25 (clock arrival at SS from the candidate table):

.. list-table::
   :header-rows: 1

   * - chain (partition chain)
     - spare flop
     - register
     - clock at SS
     - length
   * - 0
     - ``spare_g5_flop1``
     - ``tab_plain`` of lane 0
     - 354 ps
     - 883
   * - 2
     - ``spare_g5_flop0``
     - ``tab_plain`` of lane 1
     - 353 ps
     - 883
   * - 4
     - ``spare_g21_flop0``
     - ``control_armed``
     - 356 ps
     - 883
   * - 13 (0)
     - ``spare_g1_flop0``
     - ``tab_plain`` of lane 2
     - 219 ps
     - 841
   * - 14 (1)
     - ``spare_g26_flop0``
     - ``tab_plain`` of lane 3
     - 225 ps
     - 841

A flop on a chain of 883 would give 884 against 882, and two flops on one
switched chain 842 against 840, and either breaks the rule (design review,
T4). The longest chain stays at 883, so the shift time per pattern does not
change. The scan ports change in chain length only, and the new chain table
is handed over with release 2.1 (integration notes, Scan test).

Sign-off
~~~~~~~~

Both levels get ECO sign-off configurations (``hvn_switched_eco`` and
``hvn_top_eco``) with the same locked limits and a [frozen] table. It starts
from release 2.0's final layouts and keeps the ports, pins, pin order,
outline, clock tree, placement and base layers. Its ``layers`` key names the
layers that must stay as released, because the check holds what it names. It
therefore lists the layers above each level's changed ones, not the layers
that the change touches (design review, T6). Every new pin lands a via from
M1 to M2, and the longest new connections climb to the level's top signal
layer, so the changed layers are these:

.. list-table::
   :header-rows: 1

   * - level
     - layers with changed wire (the masks that change)
     - ``layers`` held by the frozen check
   * - ``hvn_switched``
     - M1 to M6, V1 to V5
     - V6 to M9
   * - ``hvn_top``
     - M1 to M7, V1 to V6
     - V7 to M9

The goals are zero cells added, removed, resized and moved, and at most 39
rerouted nets in the partition and 98 at the top, the patches' counts of
changed nets (the top's first count was 95; the final patch changes 98). Equivalence is proved against the patched RTL, the partition
from its reset (design review, T8). Every own check runs on the changed
layouts: the clamp check, the isolation run, the scan shift run with the new
chain table, the floorplan check with the used spares no longer exempt, flat
timing and the IR sum. One ``make signoff`` rebuilds release 2.0, applies the
change and signs off both, and the run record lists the masks that change.

Release 3.0
-----------

Release 2.1 draws 191.16 mW at SS on the sustained workload at the top,
91.83 mW of it in the partition, and 179.84 mW of the total is in the 28
memories (estimates). Most of the memory figure is clock power that buys
nothing, because every memory clock runs in every cycle while a record
memory is read only at a value's end and a context memory only when a
stream resumes or is saved. Release 3.0 is a re-spin of both levels in the
base layers that gates the memory clocks. It also carries three things that
only a re-spin can: release 2.1's function in the sources, the spare flops
balanced with the registers, and the margins that both need.

What stays
~~~~~~~~~~

The following stay exactly as handed over in release 2.1:

- the pins (names, edges, order, positions and layers, as in
  ``doc/hvn_top.pins``), the outline (280.8 x 190.08 um) and the die area,
- the bump map,
- the 16 scan ports and the chain rule (chains inside their domain, lengths
  within one flop in a domain, at most 900 flops),
- the clocks, modes, constraints and port budgets,
- the interface timing (normalized byte at k + 4, verdict at k + 7, at most
  10 cycles under the latency contract) and the stages of the lane pipeline,
- release 2.1's function.

Spare groups stay, by the same rule (a group of its own domain within 30 um
of every placed cell). Macro placement and the power grid stay unless a
report shows that they must move. Releases 2.0 and 2.1 stay buildable from
commit a6bcb4e.

Release 2.1's lane control (packet type 5 and ``tab_plain`` in each lane)
moves from the patches into the RTL, model, model tests and testbench, and
``eco/`` holds no patch. The testbench of release 2.1, with its memory models
and test data, is locked for this release, so the power work is judged by
the bench that signed off release 2.1. New tests go into a bench of their
own under ``tests/``.

The five registers of the lane control (``tab_plain`` of each lane and the
decoder's ``control_armed``) are now ordinary flops from synthesis, and the
stitcher deals them into the strips with every other flop. With release
2.0's registers and these five the domains hold 11,474 and 2,522 scan flops,
which the balance rule splits as 8 x 883 + 5 x 882 and 2 x 841 + 840. The
scan shift run on the final netlists gives the lengths that are handed over.

Memory clocks
~~~~~~~~~~~~~

Each memory clock is gated by the memory's accesses, with the test enable on
``scan_en``, in 20 gates:

.. list-table::
   :header-rows: 1

   * - memory
     - gates
     - instance
     - enable
   * - rule record (256x32)
     - 8, one per record memory
     - ``u_record_gate`` in ``hvn_engine``
     - ``value_end | write_record`` (a value's last byte, or a record write)
   * - stream context (64x21)
     - 4, one per context memory
     - ``u_ram_gate`` in ``hvn_context``
     - ``read | pop`` (a resuming stream's read, or a save)
   * - next-state banks (256x128)
     - 8, one per engine for both banks
     - ``u_bank_gate`` in ``hvn_engine``
     - ``byte_step | write_bank[0] | write_bank[1]``

``ce_in`` keeps its function, so a memory behaves as before in every cycle
in which it is clocked. Between accesses a memory's output now holds its last
read, where each ungated edge used to refresh it (with unknown data in the
memory model, when ``ce_in`` was low).

Both banks of an engine are read on every step, because the class that picks
the bank arrives from the shared map late in the E3 cycle (618 ps into the
period at the partition). That is too late for a gate enable, and an earlier
class would need a stage that the lane pipeline does not have. A gate for
each bank would differ from the shared one only during a table write, while
the lane is paused, and would split the leaf that the two banks share. The
next-state loop relies on that leaf, since bank 0's data reaches bank 1's
address through the class mux (design review, U3). The banks therefore save
only in idle cycles, which the sustained workload does not have.

The wrapper's gate cell, an ICGx1, cannot drive a memory clock pin (25 fF,
about 220 ps of slew at TT). Each memory gate therefore drives a leaf buffer
of release 2.1's size, placed at the centre of its memory pins: a ``BUFx8``
for a record or context memory and a ``BUFx16f`` for a bank pair
(``clk_leaf_*``). The tree script builds these leaves from the gate outputs
before the tree, moves each gate beside its leaf and never moves a memory
pin off its gate (U1). The gate's clock pin is a sink of the tree, which
balances it like every other clock gate.

This departs from the plan as reviewed, which fed each gate after the tree
from the net that put its memory pins about 20 ps ahead of the register
mean. Gates hung that way took feeds on nets above the register leaves and
made 318 of the partition's registers arrive some 40 ps after the mean (run
record Clock tree of release 3.0). In the tree as built the memory pins arrive within a few
picoseconds of the register mean, on either side of it, and hold at the
memory inputs is bought by the flow's hold repair.

The gate samples its enable on its own clock, which arrives earlier than the
memory pins by the delay of the leaf buffer. Every enable comes from a
register or from a few gates behind one, so its setup at the gate is met
with that early clock and still leaves more than 400 ps. The state register
stays behind its engine's idle gate, so both ends of the next-state loop sit
on gated leaves of one tree and are balanced as sinks of it. Equivalence
proves the clock gates as enables.

Spare flops
~~~~~~~~~~~

In releases 2.0 and 2.1 every spare flop hangs on an ungated net above the
register leaves (Spare-flop arrival). The spare flops then set sign-off's
clock skew (168.6 ps at the top and 173.8 ps in the partition, against about
50 ps for the other registers), and the partition's worst clock slew,
59.9 ps at TT against the 60 ps limit, is at a spare flop. In release 3.0
the spare flops are sinks of the tree on the clock port's net, and the tree
balances them with the registers. The plan's leaf buffer per spare group was
dropped with the hung memory gates. The spare flops stay on ungated leaves,
so a spare flop used later still loads in traffic (design review, S4).
Their ``dont_touch`` is lifted while the tree is built, because the builder
stops on a held instance.

The clock tree is held to these targets at every level and in every mode,
and the project's clock report measures them on the final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.1, partition and top
     - release 3.0, partition and top
   * - spare flop arrival at SS
     - within the arrival range of the level's functional registers
     - 79.1 to 253.0 ps against 194.8 to 243.7 ps; 181.5 to 342.1 ps
       against 298.7 to 350.1 ps
     - 258.8 to 279.3 ps against 256.9 to 282.0 ps; 316.3 to 333.8 ps
       against 296.7 to 345.1 ps
   * - clock skew at SS over every register and memory, spare flops
       included
     - at most 60 ps
     - 173.8 ps and 168.6 ps (registers only)
     - 25.2 ps and 48.3 ps
   * - clock slew at TT at every clock pin
     - at most 54 ps
     - 59.9 ps and 35.5 ps (sign-off's count)
     - 45.4 ps and 65.2 ps (clock report)

Clock pins are those of registers, spare flops, memories and clock gate
inputs, and the partition's clock pin at the top. The top misses the slew
target at three clock gate inputs in lane 1's engines, which share one leaf
net (65.2, 58.7 and 54.3 ps). The miss is an open item of the release.

The slew target is ten percent under sign-off's 60 ps limit, which is judged
at TT (U2). Release 1.1's tree, without spares, had 36.7 ps in the partition.

Power estimate
~~~~~~~~~~~~~~

The memory figure of release 2.1, 179.84 mW, has two parts. The assumed macro
powers of the specification (16 x 4 + 8 x 1.5 + 4 x 0.5 = 78 mW) are added to
every instance whatever it does, and they stay. The other 102 mW is the
memories' own Liberty power. Every memory view charges 1.345 pJ on each clock
edge, whether ``ce_in`` is high or not, which at two edges a cycle and
1.25 GHz is 3.36 mW per memory and 94 mW for the 28. Leakage and the
address and data pins make up the last 8 mW, which gating does not touch
(U5).

The sustained workload has values of 4 to 60 bytes and a change of stream
every 2 to 8 bytes. A record memory is then read on about 3% of cycles and a
context memory on about a third.

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - clock-pin power today
     - clocked after gating
     - recovered
   * - rule record
     - 8
     - 8 x 3.36 = 26.9 mW
     - about 3% of cycles
     - about 26 mW
   * - stream context
     - 4
     - 4 x 3.36 = 13.4 mW
     - about a third of cycles
     - about 9 mW
   * - next-state banks
     - 16
     - 16 x 3.36 = 53.8 mW
     - every cycle of the workload
     - none

That is about 35 mW at the top, less the power of the 20 gates and their
leaf buffers, so the top comes to about 157 mW. The partition holds four
record and two context memories, which recover about 13 + 4.5 mW, so it
comes to about 75 mW. The goals are at most 160 mW at the top and 78 mW in
the partition at SS on the sustained workload, with the same assumed macro
powers. They are estimates and stand as goals in the project's own sign-off
configurations, not in the locked limits. The run record gives the parts of
the estimate beside the measured ones.

IR drop at the heaviest run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the memory clocks gated, the sustained workload is lighter than the
heaviest legal traffic. One-byte values on every lane open every record gate
in every cycle (about 26 mW more), and switching streams on every byte opens
the context gates. The specification's IR limit is set at 1.25 times peak
load, so IR drop is judged at the heaviest run of the locked bench as well as
at the sustained workload (U4). The heaviest run is the one that draws the
most memory clock power on the gated design.

Sign-off's power and IR drop on the sustained workload stay in each level's
configuration. The plan asked for a second configuration of each level,
differing only in its workload, for the IR drop at the heaviest run. Only
the top has one (``signoff/hvn_top_peak.toml``, ``test=stream_switch`` from
3504 to 4624 ns, run with ``--only power,ir``). In the partition the
sustained workload in its own window is the heaviest memory clock activity
of the bench, so its sign-off run serves (run record Heaviest memory clock
activity of the bench). The IR sum over the levels takes the higher figure
of each rail. The shares stay as derived in Power grid and IR drop: 2.0% at
the top, 0.4% in the partition, 2.4% summed at peak.

Timing and sign-off
~~~~~~~~~~~~~~~~~~~

Setup at SS and hold at FF close in every mode at both levels and flat across
them, with no less margin than release 2.1 (setup +4.5 ps in the partition
and +6.0 ps at the top, hold +8.7 ps and +4.6 ps), or the run record names
the path that costs it and why. Scan shift, port budgets, slew, capacitance
and fanout are held as locked.

The partition's hold at FF costs margin against release 2.1 (+2.4 ps against
+8.7 ps in sign-off, run record Release 3.0). The path runs from
``in_data[1]``, a decoder input without a minimum delay, through its input
buffer and a hold buffer into lane 0's ingress register ``spare_q[1]``. The
ingress leaf is 9.4 ps ahead of the reference register at SS and 16.6 ps
behind it at FF, because the reference register (the one nearest the mean)
sits behind a clock gate and the tree is deeper than release 2.0's. The
``in_data`` to ingress paths have only 13.0 ps of setup at SS, and each
picosecond of hold bought there costs about 2 ps of that setup, so we keep
the hold as it is. Timed flat across both levels the same register has
+11.5 ps.

Flat setup at SS costs 1.5 ps against release 2.1 (+4.5 ps against
+6.0 ps), from ``dec0_data[5]`` into lane 0's ingress register
``spare_q[5]``. The top's sign-off gives the same path +8.4 ps. The flat
session counts the input delay from a reference clock pin 3.9 ps later than
the top's sign-off does, and lane 0's ingress leaves sit at the early end of
the top's 48.3 ps of skew.

Both levels go through the whole flow and ``signoff run`` with every own
check, the same locked limits and the die-area goal, from one ``make
signoff``. The run record compares release 3.0 with release 2.1: power by
group and by memory kind, clock skew and slew, spare flop arrivals, timing,
IR drop, chains and cells.

Release 3.1
-----------

Release 3.1 mends two faults of the RTL and one of the constraints, and lays
out both levels once more. Pins, outline, bump map, scan ports, macro
placement, power grid, clocks, modes and port budgets are release 3.0's.

- The switched lanes' valid is gated by the clamped ready at the pin, so a
  byte held valid under isolation or raised in the cycle in which the clamps
  open is taken once, at its transfer (design review, U6). This adds the
  clamped ready to the gate that already joined valid with the reset-done
  flag, so the decoder inputs keep their budgets.
- A lane control packet for an absent lane is dropped (U8). No gate changes
  at ``LANES`` = 4.
- The memories' derates carry the 5% OCV on top of the 10% allowance (U10,
  see Timing).
- The partition's ingress and class-byte leaves are hung on the feed whose
  measured arrival comes nearest the aim, and the final stage trims delay
  cells that stand in the way of setup on the sign-off's extraction. The run
  record Release 3.1 gives the causes and figures.

Status
------

RTL freeze: commit 88c593f. Later RTL changes need a reason from a report, a
review or a failing test. Two have been made since:

- Commit 7fd54be holds the simulation assertions off until reset has acted,
  for the gate-level runs from random starts that failed at sign-off. It is not
  synthesized, and the netlists are unchanged by it.
- Commit 0746ba8 adds the port skid registers (see Merger and queues) for
  review finding F1. The third sign-off met setup at the top on one placement
  only. Other placements read -4.8 ps, and the router's timer -4.6 ps, on
  verdict queue clock gate enables reached from ``pe_vrd_ready``, so the
  margin depended on the draw and not on the design. Latency, queue sizes,
  credits and the switched-reset rules are unchanged, and every testbench run
  passes.

Release 1.1 changes one rule of the normalizer after release 1.0: a plain tab
no longer sets the control flag. The change is an ECO on release 1.0's routed
layout, with the RTL change as ``eco/htab_rtl.patch`` at commit 5b21209. The flag is the old one
gated by a compare of the input byte, which adds one gate behind the control
term in each lane. Nothing else in this plan changes.

Both levels were built from the final sources (RTL of commit 0746ba8, flow of
commit 1034a80) in two placement draws, ``fin-01`` at the flow's density of
0.68 and ``draw2-01`` at 0.70. The fourth whole sign-off ran on ``fin-01`` with
the eleven testbench runs and power over the workload's traffic window, and
ends in SIGNOFF PASS at both levels. The figures below are from ``fin-01`` at
SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched``
     - ``hvn_top``
   * - placed worst setup slack, ideal clocks
     - +16.9 ps
     - +45.3 ps
   * - routed setup, router's timer and sign-off
     - +0.7 ps and +4.5 ps
     - +7.2 ps and +7.4 ps
   * - hold at FF, sign-off
     - +6.1 ps
     - +12.1 ps
   * - router markers
     - 0
     - 0
   * - static IR drop (estimate)
     - 0.35% ``VDD_SW``, 0.37% ``VSS``
     - 1.33% ``VDD``, 0.22% ``VDD_SW``, 1.02% ``VSS``
   * - power over the traffic window (estimate)
     - 91.8 mW
     - 189.9 mW, the partition's included
   * - SLVT share, final netlist
     - 12.6%
     - 10.7%

The second draw signs off at +1.8 ps setup and +11.4 ps hold at the top and
+4.4 ps and +0.6 ps at the partition, so the top's margin no longer rests on
one placement. The flow's routed timing step equals sign-off in both draws and
is what the CI flow gate reads. The router's own timer reads the second draw
below zero (-5.7 ps at the top), and the repair steps still use it.

Flat timing across both levels passes in every mode at SS and FF, timed in
OpenROAD as sign-off times the levels. Its worst setup is +4.3 ps in func at
SS, from ``dec2_data[7]`` into lane 2's ingress. The router's timer had read
-0.1 ps on the same path.

Release 2.0 re-spins both levels through the whole flow with release 1.1's
function and footprint (outline, pins, bumps, clocks, modes and budgets). It
changes the following:

- Spare-cell groups in both domains, 30 groups of 12 cells in the partition
  and 37 at the top (see Spare cells).
- Balanced scan chains within each domain, 13 always-on chains of 882 or 883
  flops and three switched chains of 840, so a pattern shifts in 883 cycles
  instead of 1,434. The partition has three scan ports instead of eight.
- Every top pin placed from the committed pin order with its layer and
  position, where the pin placer had placed them before.
- The tab rule of release 1.1 in the sources, so ``eco/`` holds no patch and
  the flow builds release 2.0's function from synthesis on.

The top's miss with spares (see Spare cells) came from a lane 3 decoder input
whose port buffer stayed at ``HB1xp67``, held from placement. The top's input
buffers are now released to routed repair and held again after it. Both
levels end in SIGNOFF PASS in the release 2.0 sign-off (``make signoff`` on
the final stage of both levels). Against release 1.1's sign-off (the release
run ``rel-11`` in the table of runs):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched`` 1.1
     - ``hvn_switched`` 2.0
     - ``hvn_top`` 1.1
     - ``hvn_top`` 2.0
   * - setup at SS
     - +3.4 ps
     - +2.8 ps
     - +5.5 ps
     - +8.4 ps
   * - hold at FF
     - +7.1 ps
     - +8.4 ps
     - +12.1 ps
     - +5.4 ps
   * - power over the traffic window (estimate)
     - 91.8 mW
     - 91.8 mW
     - 189.9 mW
     - 191.1 mW

The top's worst setup path runs from ``dec0_valid`` into lane 0's ingress,
and the partition's from its ``map_class`` input into an engine's class
select. The top's power rises by 1.3 mW, mostly in its combinational cells
(4.7 mW against 3.6 mW), while its memories and the partition together draw
the same 179.8 mW.

Flat timing across both levels passes in every mode at SS and FF on release
2.0, with a worst setup of +6.4 ps in func at SS and a worst hold of +4.7 ps
at FF. The summed static IR drop at 1.25 times peak load is 1.68% on ``VDD``,
0.70% on ``VDD_SW`` and 1.76% on ``VSS`` (estimates).

The spare flops' clock wires leave little margin in the partition: its worst
clock slew in sign-off, 59.9 ps at TT against the 60 ps limit, is at the clock
pin of ``spare_g19_flop0``. At the top the worst is 35.5 ps, also at a spare
flop.

Release 2.1 is a metal change on release 2.0's routed layouts. The figures
below are both releases' sign-off in the release run of commit a6bcb4e (run
record Release 2.1), which ends in SIGNOFF PASS on all four configurations.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched`` 2.0
     - ``hvn_switched`` 2.1
     - ``hvn_top`` 2.0
     - ``hvn_top`` 2.1
   * - setup at SS
     - +2.8 ps
     - +4.5 ps
     - +8.4 ps
     - +6.0 ps
   * - hold at FF
     - +8.4 ps
     - +8.7 ps
     - +5.4 ps
     - +4.6 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets routed again, other nets' wires changed
     -
     - 39, 0
     -
     - 98, 0
   * - router and antenna violations
     -
     - 0, 0
     -
     - 0, 0

The top's worst setup path runs from the decoder's ``count`` register through
``apply_table`` and two cells of spare group 21 into ``write_bank``. The
partition's worst is a release path, from its ``map_class`` input into an
engine's class select, as in release 2.0. In the trial timing on placement
wires the patch's own pins had +25.2 ps at SS and +21.4 ps at FF in the
partition, and +26.8 ps and +21.2 ps at the top, with the same hold in
``shift``.

Release 3.0 is built through the whole flow from the sources. Its clock tree
was settled in three trials on the partition (run record Clock tree of
release 3.0). In the sign-off of the working build of commit 7e3d802 with
its layouts both levels end in SIGNOFF PASS, and the figures below are from
there (run record Release 3.0). The release run of commit 95863b2
reproduced them and passed ``signoff run --release`` at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched`` 2.1
     - ``hvn_switched`` 3.0
     - ``hvn_top`` 2.1
     - ``hvn_top`` 3.0
   * - setup at SS
     - +4.5 ps
     - +10.6 ps
     - +6.0 ps
     - +8.4 ps
   * - hold at FF
     - +8.7 ps
     - +2.4 ps
     - +4.6 ps
     - +8.2 ps
   * - power on the sustained workload (estimate)
     - 91.83 mW
     - 71.93 mW
     - 191.16 mW
     - 151.40 mW
   * - static IR drop, worst rail (estimate)
     - 0.38%
     - 0.32%
     - 1.35%
     - 0.84%, 1.32% at the heaviest run
   * - clock skew at SS, spare flops included
     - 186.6 ps
     - 25.2 ps
     - 183.7 ps
     - 48.3 ps
   * - SLVT share
     - 10.2%
     - 13.3%
     - 16.1%
     - 17.0%

Flat timing across both levels gives +4.5 ps setup at SS and +11.5 ps hold
at FF. Summed over both levels at 1.25 times the load, the static IR drop is
1.65% on ``VDD``, 0.62% on ``VDD_SW`` and 1.44% on ``VSS`` (estimates). The
release's open items are the top's clock slew at three gate inputs and the
isolated-valid behaviour (design review, U2 and U6).
