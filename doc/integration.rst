Integration notes
=================

The chip carries four instances of ``hvn_top``, one per 100 GbE port. Each
instance sits between the Huffman decoder of its port (west) and the policy
engine (east), runs on one clock at 1.25 GHz and has two supplies, the
always-on ``VDD`` and the switched ``VDD_SW`` for lanes 2 and 3. The behaviour
at the ports is defined in the interface specification. These notes give what
the chip needs around the block.

The die is 280.8 x 190.08 um, sized from the first synthesis at 63% utilization
of cells and macros (``make outline``). Release 2.0 is a re-spin of both
levels through the whole flow with the footprint of releases 1.0 and 1.1: the
same outline, pins (names, edges, order, positions and layers), bump map,
clocks, modes and budgets. It adds spare-cell groups in both domains for
later fixes in metal alone (Spare cells), and balances the scan chains
within each domain, which changes the test protocol (Scan test). Its
function is release 1.1's. The figures below come from the release 2.0
layout, on which both levels end in SIGNOFF PASS (run record Release 2.0),
unless they name an earlier layout. Each figure names the make target that
rebuilds it from the routed databases.

Release 2.1 adds a lane control packet that makes the plain-tab exception
switchable for each lane. It is a change in metal alone on release 2.0's
layouts, with the same footprint, pins and clock tree (Release 2.1). Its
figures in these notes come from the release run of commit a6bcb4e. Every
other figure is release 2.0's.

Release 3.0 is a re-spin of both levels in the base layers that gates the
memory clocks to save power. It keeps release 2.1's ports, function and
footprint. Its own figures are collected under Release 3.0, and the tables
elsewhere in these notes stay release 2.0's or 2.1's as marked until the
views of its release run are written.

Release 3.1 lays out both levels again with two mends of the RTL and the
memories' derates with the OCV on top. It keeps release 3.0's ports, pins,
footprint, bumps and port budgets. Its own figures are under Release 3.1.

Ports by edge
-------------

Every data and handshake port is registered next to its pin. The external
delay is the chip's share of each path in the block's constraints, for input
and output alike, and the block keeps the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - pins
     - external delay
   * - west, south half
     - decoder, lanes 0 and 1
     - ``dec0_*`` (with ``dec0_cfg``), ``dec1_*``
     - 35
     - 520 ps
   * - west, north half
     - decoder, lanes 2 and 3
     - ``dec2_*``, ``dec3_*``
     - 34
     - 520 ps
   * - east, south half
     - policy engine
     - ``peL_nrm_*`` (4 x 17), ``pe_vrd_*`` (79), ``pe_cfg_done``,
       ``pe_cfg_drop``
     - 149
     - 360 ps
   * - south
     - clock and block reset
     - ``clk``, ``rst_n``
     - 2
     - ``rst_n`` asynchronous
   * - south
     - power controller
     - ``pc_sw_iso``, ``pc_sw_rst_n``, ``pc_sw_idle``
     - 3
     - 400 ps
   * - south
     - test
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 400 ps, 2.0 ns in scan shift

That is 257 pins. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 10 fF. The external delays
count from the clock edge at a register of mean clock arrival in the block, not
from the ``clk`` pin. The sign-off of release 2.0 gives that arrival as
323.0 ps at SS (``u_reset.u_switched_sync.first_stage``) and 185.1 ps at FF
(a register of lane 2's normalized queue), against 308.4 ps and 179.3 ps in
release 1.1. ``rst_n`` and ``pc_sw_rst_n`` have no external delay. Each is
bounded by 800 ps from the pin to its synchronizer, without the clock tree.

The pin order is committed as ``doc/hvn_top.pins``. It gives every signal pin
with its edge, layer, centre and order along the edge (west and east from south
to north, south from west to east). The signal pins sit on M4 on the west and
east edges and on M5 on the south edge, and the north edge has none. ``make
check-pins``, which CI and ``make signoff`` run, fails when the routed top no
longer matches it.

Up to release 1.1 the pin placer placed the top's pins. It keeps each group
inside its edge range but orders the pins within the range from the netlist,
so 213 of the 257 pins moved with the skid registers before release 1.0, and
the file was written from the routed top. From release 2.0 the floorplan
places every top pin from the committed file, one pin at a time with its layer
and position, so the pins of releases 1.0, 1.1 and 2.0 are the same and the
file is not written again.

Clock
-----

``clk`` enters on the south edge. It runs at 0.8 ns in operation and at 5.0 ns
(200 MHz) in scan shift on the same pin. The top's tree drives the top's
registers, its 14 memories and the clock pin of the partition, whose own tree
drives lanes 2 and 3.

We measure the insertion delay by timing both routed levels flat from ``clk``
with their extracted parasitics, without the on-chip variation derate (``make
clock-arrival``, on release 2.0, with the routed timing step's extraction). The
spread is the latest arrival minus the earliest within the group.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - SS earliest, latest
     - SS spread
     - FF earliest, latest
     - FF spread
   * - registers of the top
     - 11,555
     - 177.6, 359.8 ps
     - 182.2 ps
     - 102.8, 214.8 ps
     - 112.0 ps
   * - registers of the partition
     - 2,580
     - 192.4, 377.1 ps
     - 184.6 ps
     - 105.5, 211.3 ps
     - 105.8 ps
   * - memories of the top (estimate)
     - 14
     - 283.2, 324.1 ps
     - 40.9 ps
     - 165.7, 189.3 ps
     - 23.6 ps
   * - memories of the partition (estimate)
     - 14
     - 295.4, 350.0 ps
     - 54.6 ps
     - 165.8, 200.3 ps
     - 34.5 ps

The memory figures are estimates, because their clock pin loads come from the
typical-only SRAM views. The register counts include the spare flops (74 at
the top and 60 in the partition). At both corners the earliest register of
each level is a spare flop, and so is the latest of the partition. Spare
flops are clocked from ungated nets of the tree, some of them ahead of the
clock gates, and have no data path, so these extremes bound no timed path.
Part of the remaining spread is intended, because registers behind late input
ports take a buffer on their clock pin.

Sign-off gives a port skew of 24.3 ps at the top and 34.6 ps in the partition
in ``func`` at SS (25.1 ps and 12.4 ps in release 1.1). Its clock skew,
168.6 ps at the top and 173.8 ps in the partition, is set by the spare flops
as well. Over the other registers sign-off's clock arrivals spread by 51.4 ps
and 48.9 ps, against 50.6 ps and 32.7 ps in release 1.1. The top's Liberty
views give a clock tree path from 143.8 to 343.8 ps at SS and from 90.4 to
210.8 ps at FF (estimate), derates included. The earliest figure at SS lies
102 ps below release 1.1's, about as far as the spare flops moved the
earliest register arrival (97 ps).

Timing views and port timing
----------------------------

``make handoff`` writes the top's Liberty views at SS and FF in ``func`` and
``func_off``, each in a session of one corner, from the block's constraints
without the driving cell. The driving cell would otherwise count into every
arc, and the chip times its own driver. Every arc of a view is the block's own
signed-off timing at its corner with the 5% on-chip variation derates
included, so the chip must apply no derate to the views' arcs. It derates its
own cells and wires as usual.

Three corrections bring the views to the block's own timing:

* The router times each input of a gate alone, as sign-off does. With the
  inputs of a gate that carry one signal timed as switching together, the
  arcs of 117 outputs moved by up to 22.6 ps (the earliest verdict arcs at
  SS).
* The router writes the input checks with the derates and the clock-to-output
  arcs without them. The hand-off scales each clock-to-output table by the
  derates of the mode's constraints (1.05 late, 0.95 early).
* The router's load axis is the whole capacitance of the port net, so that
  its first point is the block's own wire to the pin (up to 4.7 fF on the
  normalized and verdict outputs). The hand-off starts the axis at the block's
  edge, so that the chip gives the tables its own load alone.

A second session of each mode and corner times every port as the routed timing
step does (see below), once at zero delay from the ``clk`` pin with no
uncertainty, which is the reference of the views, and once against the block's
budgets with the board's driver. ``make handoff`` compares every arc of every
view with that port timing, into 10 fF, and fails when one differs by more than
2 ps.

We derive the tolerance from the smallest margin of the specification, the 8 ps
hold uncertainty. A view may take a quarter of it, 2 ps, so that an arc within
the tolerance leaves the chip three quarters of that margin. The remaining
differences are small against it. The views and the port timing come from two
timers on one extraction (the router's and OpenROAD's), and the interpolation
of a view's tables at 10 fF is within 0.15 ps of a quadratic through the
neighbouring points. The largest difference in release 2.0 is 1.02 ps at SS (in
the ``scan_out`` group) and 0.6 ps at FF, in both modes. Each of the three
faults above exceeds the tolerance alone (22.6 ps, about 32 ps and 3.7 ps).
Release 1.0's views fail the check by up to 32.2 ps, and the router's own
models by up to 32.4 ps (``make handoff-cases``).

The tables give the figures of the views in ``func`` with the worst of each
group, and the worst slack against the budgets, from ``make handoff`` for
release 2.0.

.. list-table:: Inputs, setup and hold at the pin from the edge at ``clk``
   :header-rows: 1

   * - group
     - pins
     - budget
     - setup, SS and FF
     - hold, SS and FF
     - setup slack at SS
     - hold slack at FF
   * - decoder, lanes 0 and 1
     - 33
     - 520 ps
     - -75.2, -55.9 ps
     - 234.6, 147.4 ps
     - 7.5 ps
     - 5.6 ps
   * - decoder, lanes 2 and 3
     - 32
     - 520 ps
     - -78.9, -44.4 ps
     - 224.0, 142.4 ps
     - 10.2 ps
     - 11.2 ps
   * - ``peL_nrm_ready``, lanes 0 and 1
     - 2
     - 360 ps
     - -73.5, -69.2 ps
     - 183.7, 123.4 ps
     - 159.9 ps
     - 29.2 ps
   * - ``peL_nrm_ready``, lanes 2 and 3
     - 2
     - 360 ps
     - -50.2, -59.2 ps
     - 160.5, 117.8 ps
     - 143.0 ps
     - 34.2 ps
   * - ``pe_vrd_ready``
     - 1
     - 360 ps
     - -48.5, -58.4 ps
     - 158.5, 116.0 ps
     - 140.8 ps
     - 36.3 ps
   * - ``pc_sw_iso``
     - 1
     - 400 ps
     - -1.3, 19.9 ps
     - 201.0, 112.0 ps
     - 53.7 ps
     - 40.3 ps
   * - test inputs
     - 18
     - 400 ps
     - -7.4, -16.4 ps
     - 196.9, 130.9 ps
     - 45.1 ps
     - 22.2 ps

.. list-table:: Outputs, clock-to-output from the edge at ``clk`` into 10 fF
   :header-rows: 1

   * - group
     - pins
     - budget
     - latest, SS and FF
     - earliest, SS and FF
     - setup slack at SS
     - hold slack at FF
   * - ``decL_ready``, lanes 0 and 1
     - 2
     - 520 ps
     - 500.5, 287.7 ps
     - 374.8, 224.3 ps
     - 68.9 ps
     - 56.9 ps
   * - ``decL_ready``, lanes 2 and 3
     - 2
     - 520 ps
     - 531.1, 317.7 ps
     - 383.6, 230.7 ps
     - 38.2 ps
     - 63.4 ps
   * - normalized, lanes 0 and 1
     - 32
     - 360 ps
     - 655.2, 411.3 ps
     - 451.8, 274.7 ps
     - 74.5 ps
     - 107.3 ps
   * - normalized, lanes 2 and 3
     - 32
     - 360 ps
     - 693.7, 418.3 ps
     - 399.1, 239.7 ps
     - 35.8 ps
     - 72.3 ps
   * - verdict
     - 78
     - 360 ps
     - 683.5, 428.6 ps
     - 404.2, 231.6 ps
     - 45.9 ps
     - 64.4 ps
   * - ``pe_cfg_done``, ``pe_cfg_drop``
     - 2
     - 360 ps
     - 659.0, 385.3 ps
     - 408.3, 245.5 ps
     - 70.8 ps
     - 78.2 ps
   * - ``pc_sw_idle``
     - 1
     - 400 ps
     - 605.0, 365.1 ps
     - 430.6, 263.8 ps
     - 84.7 ps
     - 96.5 ps
   * - ``scan_out``
     - 16
     - 400 ps
     - 575.9, 330.1 ps
     - 412.2, 233.8 ps
     - 113.9 ps
     - 66.5 ps

The slacks come from OpenROAD on the routed timing step's extraction, with the
constraints read behind the parasitics, which is how sign-off times the block.
That step (``make final-timing``) agrees with sign-off at the worst endpoints,
and reads the top's worst setup at +8.4 ps at SS and worst hold at +5.4 ps at
FF on release 2.0, as sign-off does. The port timing reads the same input
``dec0_valid`` at +7.5 ps, 0.9 ps below them, and the worst input hold
(``dec1_valid``) at +5.6 ps against +5.4 ps. The setup difference has not been
traced. Further points for the chip:

* The hold figures at the inputs (up to 234.6 ps at SS) are large because they
  count from the edge at ``clk``, ahead of the tree. The chip must balance its
  clock to the block's ``clk`` pin against the insertion delay above.
* ``rst_n`` and ``pc_sw_rst_n`` carry a setup check in the views (197.6 ps at
  SS), which stands for the block's 800 ps bound without the tree. The chip must
  time them as asynchronous resets, as the block does.
* The ``func_off`` views have the arcs of ``func`` but at ``pc_sw_iso``, which
  is held at 1 there and has none. The other arcs agree within 1.5 ps at SS
  and 2.0 ps at FF (the latest ``scan_out[14]``).
* The views give a minimum period of 757.1 ps at SS and 560.8 ps at FF
  (estimate, since the paths through the memories count in it).

Modes
-----

The chip times the block in three modes: ``func``, ``func_off``
(``pc_sw_iso`` = 1, lanes 2 and 3 unpowered) and ``shift`` (``scan_en`` = 1,
``scan_mode`` = 1). ``scan_en`` and ``scan_mode`` must be 0 in operation.
Capture in test mode (``scan_en`` = 0, ``scan_mode`` = 1) has no mode of its
own in the constraints.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - role
     - bumps
   * - ``VDD``
     - always-on logic (lanes 0 and 1, class map, merger, configuration
       decoder, power control, clamps)
     - 7, south rows of the block's 50 um array
   * - ``VDD_SW``
     - lanes 2 and 3 and their macros
     - 5, north rows
   * - ``VSS``
     - shared
     - 12, both halves

``VDD_SW`` is switched by the board regulator, with no switch cell in the block.
Every signal out of lanes 2 and 3 is clamped to 0 in the always-on domain, so
every output of the block stays known while ``VDD_SW`` is off.

The supplies enter on M9 at the 24 bumps of the 50 um array. Each bump is taken
as a 20 um square pad over the block's M9 straps, which alternate between the
two nets of their region every 3 um, so a pad lands on every strap of its net
beneath it. The chip must supply the block at each bump. The bump positions
stand in the sign-off configuration and are checked against the routed top by
``make check-bumps``.

Power is taken over the traffic window of the sustained workload, in which
every lane steps and every engine reads each cycle, with the assumed macro
powers of the specification. These figures are estimates, because the SRAM
views are typical only and the macro powers are assumed.

.. list-table::
   :header-rows: 1

   * - figure
     - value (estimate)
     - source
   * - power at SS, peak load
     - 191.1 mW, of which 91.8 mW on ``VDD_SW``
     - sign-off of both levels, release 2.0 (``make signoff``)
   * - static IR drop of lanes 2 and 3 alone, ``VDD_SW`` and ``VSS``
     - 0.35% and 0.38%
     - the same
   * - static IR drop of the top alone, ``VDD``, ``VDD_SW`` and ``VSS``
     - 1.35%, 0.22% and 1.02%
     - the same
   * - static IR drop of the whole block, ``VDD``, ``VDD_SW`` and ``VSS``
     - 1.35%, 0.56% and 1.41% at peak, 1.68%, 0.70% and 1.76% at 1.25 times
       peak, against 3%
     - both levels summed (``make ir-sum``)

Resets
------

* ``rst_n`` is the chip's reset and must be asserted together with the
  decoder's and the policy engine's. It must stay low for at least 8 cycles
  with ``clk`` running. Its assertion lowers every ready and valid output at
  once, and its release is synchronized inside the block.
* ``pc_sw_rst_n`` resets lanes 2 and 3 alone. It must stay low for at least
  8 cycles with ``clk`` running, and after power-up for 8 cycles after the
  supply is good. Both its edges are synchronized inside the block, so it may
  change at any time.
* ``decL_ready`` rises at most 8 cycles after a reset pin rises, for lanes 2
  and 3 only when they are not isolated. Bytes may then be sent in the first
  cycle in which ready is 1.
* A reset of either kind keeps every table. After a reset without power loss
  no reload is needed. In release 2.1 a reset sets ``tab_plain`` back to 1
  in every lane that it resets (interface specification, Lane control), so a
  lane that runs with ``tab_plain`` = 0 needs its type-5 packet again.
* With both asserted, ``rst_n`` governs and the whole block resets.

The 8 cycles cover the two synchronizer stages, the reset tree and the cycle in
which the registers take the reset. What each reset does to traffic is given
in the interface specification, section Resets. In test mode ``scan_mode``
bypasses the synchronizers.

Power controller sequences
--------------------------

The chip's power controller drives ``pc_sw_iso`` and ``pc_sw_rst_n`` and reads
``pc_sw_idle``. It must also stop the decoder's traffic to lanes 2 and 3 and
hold back values for them until their tables are reloaded.

``pc_sw_iso`` is sampled by a register, and from the edge after it rises every
signal from lanes 2 and 3 is clamped to 0. ``pc_sw_idle`` is registered. It is
1 when lanes 2 and 3 hold no byte, no stream of theirs is in mid-value, their
queues in the merger are empty and no write into them (packet types 2 to 5)
is pending, and it reads 1 throughout an off period.

Power-down:

#. Stop sending to lanes 2 and 3, after the last byte of every open value.
#. Wait for ``pc_sw_idle`` = 1.
#. Raise ``pc_sw_iso``.
#. At least two cycles later, lower ``pc_sw_rst_n``.
#. Turn ``VDD_SW`` off.

Power-up:

#. Turn ``VDD_SW`` on, with ``pc_sw_rst_n`` held low, and keep it low for at
   least 8 cycles after the supply is good.
#. Raise ``pc_sw_rst_n``, then lower ``pc_sw_iso``.
#. Reload the tables of lanes 2 and 3 by packet on lane 0. In release 2.1,
   also send a type-5 packet with ``tab_plain`` = 0 to each of them that must
   flag plain tabs.
#. Send values to lanes 2 and 3 once every packet has been answered on
   ``pe_cfg_done``.

Raising ``pc_sw_iso`` while ``pc_sw_idle`` is 0 loses the open values of lanes
2 and 3 and leaves their credits undefined. The lanes must then be reset before
use.

Latency contract
----------------

With ``pe_vrd_ready`` held at 1, a verdict leaves 7 cycles after its value's
last byte transfers when no older verdict waits, and at most 10 cycles after
it when the traffic meets the latency contract: over all four lanes and every
stream, at most n + 3 values end (their last bytes transfer) in any n
consecutive cycles. The bound holds while each stream keeps runs of two bytes
or more on its lane. Where streams change on every byte, a lane's single-port
context store stops it to save and restore streams, the lane holds up to two
bytes in its ingress buffer while ``decL_ready`` may stay 1, and verdicts then
leave up to 14 cycles after their last byte (13 with ``LANES`` = 2, measured
by the latency bench's interleaved runs). This is a known miss of the
10-cycle bound. Traffic beyond the contract still gets every
verdict, in order, later. The chip must keep the decoder's value ends within
the contract, or accept longer latency for those verdicts.
A normalized byte leaves 4 cycles after its input byte enters the pipeline
when its queue is empty and the policy engine is ready. A byte enters at its
transfer, or up to two cycles later when the lane holds it.

After a switched reset in mid-traffic the verdict port may stay idle for up to
32 cycles, and the bound does not apply in that window.

Configuration after power-up
----------------------------

After the block powers up every table entry is unknown. Before values are sent
the chip must write the whole class map (256 entries), every bank row and every
accept word of each engine, and the rule record of every accepting state. A
record reaches the port only under its accept flag, so the records of other
states may stay unwritten. Each packet is answered by one pulse on
``pe_cfg_done`` or ``pe_cfg_drop``, in packet order.

While a write into any lane is pending, ``dec0_ready`` is 0, so lane 0's values
slow down during a reload. The load time lies between the byte count, at one
byte per cycle, and that count plus 16 cycles for each packet of types 2 to 5,
the longest wait for its pulse.

.. list-table::
   :header-rows: 1

   * - load
     - packets
     - bytes
     - cycles, at least
     - cycles, at most
     - time at 1.25 GHz
   * - whole block
     - 256 + 4,096 + 64 + 2,048
     - 87,168
     - 87,168
     - 186,496
     - 70 to 149 us
   * - lanes 2 and 3 after power-up
     - 2,048 + 32 + 1,024
     - 43,200
     - 43,200
     - 92,864
     - 35 to 74 us

In release 2.1 each lane comes out of reset with ``tab_plain`` = 1, the rule
of release 2.0. A lane that must flag plain tabs takes one type-5 packet of
2 bytes after every reset that reaches it, and the table leaves these out. All
four add 8 bytes and at most 72 cycles.

The table counts a record for every state. The byte counts are 3 per class map
entry, 18 per bank row and 6 per accept word or record. Both columns are
estimates from the packet formats, not measurements.

Scan test
---------

The block has 16 chains, which never cross the domain boundary. From release
2.0, chains 0 to 12 hold the always-on flops of ``hvn_top`` and chains 13 to
15 run through the partition, entering it at its own ``scan_in[0]`` to
``scan_in[2]`` and leaving it through the clamps. Within each domain the
lengths differ by one flop at most, so a pattern loads in 883 shift cycles
(1,434 in releases 1.0 and 1.1). The lengths of release 2.0 below were traced
on the final netlists by the scan shift run ``make check-scan CHECK_STAGE=9_final
SCAN_STAGE=9_final``, which found all 13,991 loaded scan flops on the chains,
counted the unloaded spare flops apart and shifted every chain in simulation
with ``pc_sw_iso`` at 0 and at 1 without a failure. The run fails when the
lengths within a domain differ by more than one flop, when a chain holds more
than 900 flops or crosses the domain boundary.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - domain
     - release 2.0 length (flops)
     - release 2.1 length (flops)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - always-on
     - 882
     - 883
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - always-on
     - 883
     - 883
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - always-on
     - 882
     - 883
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - always-on
     - 883
     - 883
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - always-on
     - 882
     - 883
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - always-on
     - 882
     - 882
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - always-on
     - 883
     - 883
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - always-on
     - 882
     - 882
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - always-on
     - 882
     - 882
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - always-on
     - 883
     - 883
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - always-on
     - 882
     - 882
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - always-on
     - 883
     - 883
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - always-on
     - 882
     - 882
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - lanes 2 and 3 (partition chain 0)
     - 840
     - 841
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - lanes 2 and 3 (partition chain 1)
     - 840
     - 841
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - lanes 2 and 3 (partition chain 2)
     - 840
     - 840

Release 2.1 stitches three always-on spare flops (``tab_plain`` of lanes 0
and 1 and the decoder's ``control_armed``) into chains 0, 2 and 4, and the
``tab_plain`` flops of lanes 2 and 3 into chains 13 and 14, each into a
different chain of 882 or 840. Those five chains grow by one flop, to 883 and
841, and a pattern still loads in 883 shift cycles. The release 2.1 column is
the scan shift run on the ECO netlists, which prints every chain's length
and fails beyond the rule. Test programs of release 2.0 must
be regenerated for release 2.1, because five chains change length.

Shift runs at 5.0 ns (200 MHz) with ``scan_en`` = 1 and ``scan_mode`` = 1. In
test mode the clamps follow the ``pc_sw_iso`` pin, so the tester holds
``pc_sw_iso`` at 0 with ``VDD_SW`` on to shift chains 13 to 15. With
``pc_sw_iso`` at 1 those chains read 0 and chains 0 to 12 still shift. Both
cases pass the scan shift simulation on the final netlists.

The test protocol changed with release 2.0 (interface specification, Scan
chains). In releases 1.0 and 1.1 chains 0 to 7 were always-on chains of 1,433
or 1,434 flops and chains 8 to 15 switched chains of 315, so ports 8 to 12
changed domain and only ``scan_out[15:13]`` now read 0 under isolation. Test
programs written for release 1.1 must be regenerated.

Spare cells
-----------

From release 2.0 both levels carry groups of spare cells for fixes in metal
alone. Every group holds the same twelve RVT cells, named
``spare_g<N>_<cell>`` in its level (``spare_g12_nand2`` is the NAND2 of group
12 in that level). Its tie nets are ``spare_g<N>_tiehigh`` and
``spare_g<N>_tielow``.

.. list-table::
   :header-rows: 1

   * - name
     - cell
     - inputs tied to
   * - ``flop0``, ``flop1``
     - ``SDFHx1_ASAP7_75t_R``
     - tie-low (D, SI and SE), clock from the tree
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_R``
     - tie-low
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - tie-high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - tie-low
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - tie-high
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - tie-high
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - tie-high
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - tie-high
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - drive the group's own inputs only

.. list-table::
   :header-rows: 1

   * - level
     - supply
     - groups
     - spare cells
   * - ``hvn_switched``
     - ``VDD_SW``
     - 30
     - 360
   * - ``hvn_top`` (west channel and boundary band included)
     - ``VDD``
     - 37
     - 444

Groups stand on a staggered grid with a 48 um pitch along its rows and 24 um
between rows, with more groups where the grid leaves row area uncovered, so
every placed cell has a group of its own level within 30 um (Manhattan,
cell centre to group centre). The groups are fixed, every output is open, and
none is on a scan chain. The cell counts of both levels count them apart.

In releases 2.0 and 2.1 each spare flop is clocked from a leaf of the tree
that the clock port reaches through buffers only. Such a leaf can also feed
clock gates, so a spare flop can arrive well before the registers beside it,
and a fix that uses it must be timed with its own clock. From release 3.0
the spare flops are sinks of the tree like the registers (Release 3.0). In
release 2.0's sign-off at SS the
spare flops arrive from 181.5 to 342.1 ps at the top and from 79.1 to
253.0 ps in the partition, against 298.7 to 350.1 ps and 194.8 to 243.7 ps
for the other registers.

A metal-only change follows these rules:

- An always-on net is driven only by an always-on spare from ``hvn_top``,
  never by one in the partition, which loses its supply when lanes 2 and 3
  are off.
- A spare input that the change uses is first cut from its tie. Unused
  inputs stay on the group's ties.
- A spare flop that the change uses is stitched into a chain of its own
  domain, and the new chain lengths and the changed chain table are handed
  over with the change. Lengths within a domain must still differ by at most
  one flop, so each used flop joins one of the shortest chains of its domain,
  and no two join the same chain.
- ``make check-floorplan`` and ``make check-floorplan-final`` hold the
  layouts to these rules (coverage, domain, ties, open outputs, ungated
  clocks) and count an unloaded spare flop apart from the chains. A used
  spare flop loses that exemption and must be on a chain.

Release 2.1 is the first change to use these spares (Release 2.1).

Release 2.1
-----------

Release 2.1 makes the plain-tab exception of releases 1.1 and 2.0 switchable
for each lane, because some deployments must flag every control byte, tab
included, as release 1.0 did, while others need the exception. The chip
chooses with a lane control packet (type 5) on lane 0, given in the interface
specification, sections Configuration and Lane control. Each lane's
``tab_plain`` is 1 after ``rst_n``, and for lanes 2 and 3 after
``pc_sw_rst_n``, so a chip that sends no type-5 packet sees release 2.0's
behaviour at every port.

The change is made in metal alone on release 2.0's routed layouts of both
levels, with release 2.0's spare cells. No cell is added, removed, resized or
moved, and the base layers and fillers are those of release 2.0. The
following stay exactly as released in 2.0:

- the pins (names, edges, positions and layers) and the committed pin order,
- the outline (280.8 x 190.08 um) and the bump map,
- the power grid,
- the ports of the partition,
- the clock tree (its cells, places and sinks), since every spare flop hangs
  on it already,
- the clocks, modes, constraints and port budgets.

The configuration decoder and lanes 0 and 1 use spares of ``hvn_top`` on
``VDD``, and lanes 2 and 3 use spares of ``hvn_switched`` on ``VDD_SW``, so
the settings of lanes 2 and 3 are lost with their supply and return at 1
with ``pc_sw_rst_n``. The write reaches each lane over the bus that carries
table writes, as write kind 3, which release 2.0's lanes ignore, with the
control byte in the address field. Each lane's ``tab_plain`` is one spare
flop, and the decoder holds the arming of a type-5 packet in one more,
``control_armed``. Each is clocked from the ungated net that it hangs on in
release 2.0.

The table gives the spare cells used and left by cell, from the patch
generator's report in the release run of commit a6bcb4e. A cell counts under its own kind when it stands in for another function with a
tied input (an XOR2 as an inverter, for example). Tie cells keep driving the
unused inputs of their groups and are not counted as used.

.. list-table::
   :header-rows: 1

   * - cell
     - ``hvn_switched`` used
     - ``hvn_switched`` left
     - ``hvn_top`` used
     - ``hvn_top`` left
   * - ``flop0``, ``flop1``
     - 2
     - 58
     - 3
     - 71
   * - ``inv0``, ``inv1``
     - 2
     - 58
     - 6
     - 68
   * - ``nand2``
     - 2
     - 28
     - 8
     - 29
   * - ``nor2``
     - 2
     - 28
     - 8
     - 29
   * - ``aoi21``
     - 3
     - 27
     - 7
     - 30
   * - ``oai21``
     - 3
     - 27
     - 7
     - 30
   * - ``xor2``
     - 4
     - 26
     - 5
     - 32
   * - ``buf``
     - 2
     - 28
     - 1
     - 36
   * - ``tiehi``, ``tielo``
     - 0
     - 60
     - 0
     - 74
   * - all
     - 20
     - 340 of 360
     - 45
     - 399 of 444

The partition's change uses groups 0, 1, 2 and 26, and the top's groups 5,
10, 11, 12, 15, 20, 21, 22 and 30. Every other group is untouched. The used
spare flops and the chains they joined (Scan test):

.. list-table::
   :header-rows: 1

   * - level
     - spare flop
     - register
     - chain
   * - ``hvn_top``
     - ``spare_g21_flop0``
     - ``u_cfg_decoder.control_armed``
     - 4
   * - ``hvn_top``
     - ``spare_g5_flop1``
     - ``tab_plain`` of lane 0
     - 0
   * - ``hvn_top``
     - ``spare_g5_flop0``
     - ``tab_plain`` of lane 1
     - 2
   * - ``hvn_switched``
     - ``spare_g1_flop0``
     - ``tab_plain`` of lane 2
     - 13 (partition chain 0)
   * - ``hvn_switched``
     - ``spare_g26_flop0``
     - ``tab_plain`` of lane 3
     - 14 (partition chain 1)

Only metal and via layers change. The changed nets are routed again on M1 to
M6 and V1 to V5 in the partition and on M1 to M7 and V1 to V6 at the top, so
the masks that change in the merged layout are M1 to M7 and V1 to V6. V7,
M8, V8 and M9 (the supply mesh under the bumps) and every base layer stay as
released. The partition has 39 nets routed again and the top 98, with no
wire of another net changed.

For the chip, release 2.1 changes:

- the function, by the packet and the reset value above,
- the lengths of five scan chains (Scan test), and with them the test
  programs,
- the handed-off GDS, netlists, parasitics and timing views, which are
  written again from the changed layouts.

In the release run of commit a6bcb4e the changed layouts sign off at
+4.5 ps setup at SS and +8.7 ps hold at FF in the partition, and +6.0 ps and
+4.6 ps at the top, in every mode. Flat timing across both levels gives
+6.0 ps setup at SS and +4.7 ps hold at FF, and +6.8 ps shift hold at FF.
Power and IR drop are release 2.0's within 0.01 mW and 0.01 points
(estimates). Every other figure in these notes is release 2.0's.

Release 3.0
-----------

Release 3.0 is built through the whole flow from the sources, which now hold
release 2.1's lane control. Nothing changes at the ports. The pins and their
order, the outline and die area, the bump map, the scan ports and chain rule,
the clocks, modes, constraints and port budgets, and the interface timing are
release 2.1's, and so is the behaviour at every port, lane control included.

Inside the block the clocks of the 28 memories are gated by their accesses,
with 20 clock gates: one per record memory, one per context memory and one
per engine for its two banks. Each gate drives a leaf buffer at its
memory's pins, and its own clock pin is balanced on the tree like every
other clock gate, so the memory pins arrive with the registers. A memory's
output now holds its last read between accesses, where it was refreshed on
every clock edge before. No port shows this.

The spare flops are sinks of the tree like every other register. They arrive
within the registers' range and no longer set the clock skew or the earliest
clock tree path of the views. A spare flop taken into use by a later change
in metal therefore arrives like the registers around it.

For the chip, release 3.0 changes:

- the whole layout and the handed-off GDS, netlists, parasitics and timing
  views, which are written again from the new layouts,
- the power and IR drop, which meet their goals of at most 160 mW at the
  top and 78 mW in the partition at SS on the sustained workload
  (estimates), with IR drop judged also at the heaviest run of the bench,
- the clock insertion delay and skew, now that the spare flops and memory
  gates are balanced sinks of the tree,
- the partition's hold margin at the decoder inputs, which is smaller than
  in release 2.1 (design review, U7).

The scan chains keep release 2.1's lengths: 8 chains of 883 and 5 of 882
flops always-on, 2 of 841 and 1 of 840 switched, so a pattern still shifts
in 883 cycles.

The figures below come from the sign-off of the working build of commit
7e3d802 with its layouts, at SS unless marked. Arrivals are the clock
report's (``make check-clocks``), timed within each level from its own clock
pin on the sign-off's parasitics and the block's constraints. The flat insertion delay of
``make clock-arrival`` was not run on release 3.0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_top``
     - ``hvn_switched``
   * - setup at SS, every mode
     - +8.4 ps
     - +10.6 ps
   * - hold at FF, every mode
     - +8.2 ps
     - +2.4 ps
   * - flat across both levels, setup at SS and hold at FF
     - +4.5 ps and +11.5 ps
     -
   * - register clock arrival, earliest and latest
     - 296.7, 345.1 ps
     - 256.9, 282.0 ps
   * - memory clock arrival, earliest and latest (estimate)
     - 315.3, 331.3 ps
     - 264.2, 280.8 ps
   * - spare flop clock arrival, earliest and latest
     - 316.3, 333.8 ps
     - 258.8, 279.3 ps
   * - skew over registers, memories and spare flops
     - 48.3 ps
     - 25.2 ps
   * - sign-off port skew in ``func``
     - 22.2 ps
     - 14.4 ps
   * - arrival at the partition's clock pin
     - 96.3 ps
     -
   * - power on the sustained workload (estimate)
     - 151.40 mW, the partition's included
     - 71.93 mW
   * - power at the heaviest run (estimate)
     - 157.57 mW
     - as the sustained workload
   * - static IR drop, worst rail (estimate)
     - 1.32% ``VDD`` at the heaviest run
     - 0.32%

Summed over both levels at 1.25 times the load, the static IR drop is 1.65%
on ``VDD``, 0.62% on ``VDD_SW`` and 1.44% on ``VSS`` (estimates), within the
3% limit. The worst clock slew at TT is 31.7 ps at the top and 42.9 ps in
the partition in sign-off's count, against its 60 ps limit. The project's
own 54 ps target is missed at three clock gate inputs inside the top (65.2 ps
at worst). They sit in lane 1's engines, so no port and no chip-level clock
pin is affected.

The release run's hand-off views are within 1.85 ps of the block's own port
timing (tolerance 2 ps). The port timing tables above are still release
2.0's, and have not been written again from release 3.0's views.

Release 3.1
-----------

Release 3.1 is built through the whole flow from the sources. The pins and
their order, the outline and die area, the bump map, the scan ports, chains
and protocol, the clocks, modes and port budgets are release 3.0's. Two
behaviours at the ports change:

- A byte that the decoder holds valid on lane 2 or 3 while the lane's ready
  is 0, under isolation or in the cycle in which the clamps open, is taken
  once, at its transfer. The decoder may hold valid under isolation, as on
  any valid/ready port.
- With ``LANES`` below 4, a lane control packet for an absent lane is
  dropped with one ``pe_cfg_drop`` pulse. At ``LANES`` = 4 nothing changes.

The memories' timing derates now carry the 5% OCV on top of their assumed
10% allowance for SS (1.155 late, 0.855 early), so every view and figure
below times a memory read about 5% slower than release 3.0's did.

For the chip, release 3.1 changes the whole layout and the handed-off GDS,
netlists, parasitics and timing views. The partition's decoder inputs keep
less hold margin than release 3.0's (+0.1 ps in sign-off against +2.4 ps),
and its setup at SS is +0.4 ps, both on the ingress registers of its lanes.
Timed flat with the top in front, the same paths have +12.3 ps of setup and +10.6 ps of hold on the paths across the boundary.

The figures below come from the release run of commit 8ecbb20, at SS
unless marked, with arrivals from the clock report (``make check-clocks``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_top``
     - ``hvn_switched``
   * - setup at SS, every mode
     - +14.9 ps
     - +0.4 ps
   * - hold at FF, every mode
     - +8.4 ps
     - +0.1 ps
   * - flat across both levels, setup at SS and hold at FF
     - +8.0 ps and +10.6 ps
     -
   * - spare flop clock arrival, earliest and latest
     - 322.7, 336.6 ps
     - 226.7, 260.7 ps
   * - skew over registers, memories and spare flops
     - 38.4 ps
     - 41.9 ps
   * - worst slew at a clock pin, TT
     - 48.0 ps
     - 46.1 ps
   * - arrival at the partition's clock pin
     - 121.7 ps
     -
   * - power on the sustained workload (estimate)
     - 150.66 mW, the partition's included
     - 72.01 mW
   * - power at the heaviest run (estimate)
     - 156.73 mW
     - as the sustained workload
   * - static IR drop, worst rail (estimate)
     - 1.30% ``VDD`` at the heaviest run
     - 0.30%

Summed over both levels at 1.25 times the load, the static IR drop is
``VDD`` 1.63%, ``VDD_SW`` 0.59%, ``VSS`` 1.52% (estimates), within the 3% limit. ``make handoff`` was not run on
release 3.1, so the hand-off views of its layouts are not yet written or
compared with the block's own port timing.

Hand-off
--------

``make handoff`` builds the views below from the final stage (``9_final``)
of both levels into ``build/handoff/``, with ``manifest.txt`` listing each
file with its size and checksum. On this commit that is release 3.0. From a
clean checkout it first runs the whole flow. Releases 2.0 and 2.1 are handed
off from commit a6bcb4e, where ``make handoff`` reads release 2.1's changed
databases and ``make handoff HANDOFF_RELEASE=2.0`` release 2.0's final
stage. ``make handoff-cases`` shows the view comparison failing on the router's
own models and the read-back failing on the shift constraints with
``scan_en`` held at its port. The make variables ``HANDOFF_DATABASES``,
``HANDOFF_ODB``, ``HANDOFF_DEF``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST_<level>``,
``HANDOFF_SPEF_<level>`` and ``HANDOFF_PARTITION_VIEWS`` name other files.

Releases 1.0 and 1.1 are handed off from their own commits (e5cb077 and
5b21209), where release 1.1's hand-off reads its ECO databases. Their runs
are recorded in the run record Hand-off views, sections fin-01 and Release
1.1.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hvn_top.gds``
     - layout of ``hvn_top`` with the partition and the kit's cells merged in
   * - ``hvn_top.lef``
     - abstract: outline, signal pins, ``VDD``, ``VDD_SW`` and ``VSS`` pins on
       the M9 straps, and each used layer blocked over the die
   * - ``hvn_top_func_ss.lib``, ``hvn_top_func_ff.lib``,
       ``hvn_top_func_off_ss.lib``, ``hvn_top_func_off_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, in ``func`` and ``func_off``,
       derates included
   * - ``hvn_top_func.sdc``, ``hvn_top_func_off.sdc``, ``hvn_top_shift.sdc``
     - constraints of the three modes, ``scan_en`` held at the scan flops in
       ``shift``
   * - ``hvn_top.v``, ``hvn_switched.v``
     - final netlists of both levels
   * - ``hvn_top.spef``, ``hvn_switched.spef``
     - parasitics of both levels
   * - ``hvn_top.upf``
     - power domains, supplies and the isolation rules that name the clamps
   * - ``hvn_top.pins``
     - pin order
   * - ``port_timing.tsv``, ``clock_arrival.tsv``
     - the comparison of views and port timing, and the clock arrival figures
       of these notes

Notes on the files:

* The kit has no layout for its memories, so the GDS holds the 28 memories as
  empty cells under their names (``fakeram_256x128``, ``fakeram7_256x32``,
  ``fakeram7_64x21``), to be replaced by the chip. A check of the GDS against
  the kit's layer map finds two layers outside it: 235/0, which carries the
  die outline of each level, and 31/0, which carries the 8 soft placement
  blockages of the two levels. Neither is mask data.
* The kit has one set of extraction rules, so each level has one SPEF, which
  serves every corner. It is the routed timing step's extraction, which
  matches sign-off's net by net. The partition's SPEF is read under the instance
  ``u_switched``.
* Each SDC is written from the routed top and names a register of the top as
  the reference of its port delays. Timers differ on that register's arrival.
  Sign-off gives it one arrival at launch and capture, so that it cancels on a
  path from an input to an output. A timer without reconvergence credit takes
  its late arrival at launch and its early one at capture, which costs such a
  path up to 44.9 ps at SS and 24.9 ps at FF in release 1.0 (run record Flat
  timing in scan shift mode). The chip must time these paths with the credit or
  allow for it. The driving cell names no library, so that the file reads at
  any corner. Each file was read alone against the two final netlists in
  OpenSTA at SS and FF without a message. Its checks then list the two resets
  without an input delay, as intended.
* In ``shift`` the constraints hold ``scan_en`` at 1 on the scan enable pins of
  the 13,991 scan flops, not at the port, and the chip must time the mode with
  the file as it stands. Held at the port, the value also reaches the test
  enables of the 508 clock gates, and OpenSTA passes no clock through a gate
  whose enable is held at 1. In release 1.0 that left 17,139 endpoints untimed,
  which sign-off times with its own copy of the cell library. With the value at
  the flops, the gates pass the clock and the path from ``scan_en`` to each
  gate is timed as well. In one flat OpenSTA session on release 1.1's SPEF
  files that path's worst hold slack was 89.0 ps at FF and its worst setup
  slack 549.5 ps at SS, and the mode's worst hold slack (12.1 ps at FF)
  equalled sign-off's at the same endpoint (run record Hand-off views, section
  Release 1.1).
* ``make handoff`` counts the unconstrained endpoints of each read and fails
  on any that ``flow/handoff_unconstrained.tsv`` does not list with its
  reason. The one listed is the first stage of the ``pc_sw_rst_n``
  synchronizer in ``func`` and ``func_off``, which has a ``set_max_delay``
  bound and no hold check by design.

  .. list-table::
     :header-rows: 1

     * - mode
       - unconstrained at SS and FF
       - of them listed
     * - ``func``
       - 1, 1
       - 1
     * - ``func_off``
       - 1, 1
       - 1
     * - ``shift``
       - 0, 0
       - 0
     * - ``shift`` with ``scan_en`` held at the port (release 1.0)
       - 17,139 at SS
       - 0
* The netlists leave out fillers and tap cells. The top's netlist instantiates
  ``hvn_switched``, whose netlist is the second file.

Estimates and open items
------------------------

The memories have typical-only timing views, which the constraints derate by
an assumed 10% for the corner each way with the 5% OCV on top, and assumed
powers. The next-state loops of release 3.1 meet setup up to an allowance of
21% at the top and 30% in the partition, while the kit's own cells slow down
by 53% to 57% from TT to SS. So the following rest on estimates:

* every timing figure that passes through a memory, among them the minimum
  period of the views and the memories' clock arrival,
* the power and every IR drop figure.

Open on release 2.0:

* The GDS has no layout for the memories.
* No chip-level run has read the views or the constraints, beyond the
  read-back of each SDC alone.

Release 2.1 adds no open item of its own: the equivalence tool proves both
changed netlists equal to the patched RTL, and sign-off's equiv and rtl
checks pass at both levels.

Open on release 3.0: the port timing tables above, which are release 2.0's.
The release run of commit 95863b2 signs off at both levels, and its figures
are under Release 3.0. The clock slew at three clock gate inputs inside the
top is above the project's 54 ps target (65.2 ps at worst). Release 3.0's
netlists predate the valid gating of design review finding U6, so they take
a byte that is held valid on lane 2 or 3 under isolation twice.

Open on release 3.1: the port timing tables above, which are still release
2.0's, and the hand-off views, which have not been written from its layouts.
A verdict can leave up to 14 cycles after its last byte when streams change
on every byte (Latency contract).

Flat timing across both levels passes in all three modes at SS and FF on
release 2.0 (``make flat-timing``). Its worst setup is +6.4 ps in ``func`` at
SS, and +8.3 ps on a path across the boundary into lane 2's ingress. Its worst
hold is +4.7 ps at FF.

These notes follow release 2.0's final layout of both levels. ``make
signoff``, ``make handoff``, ``make clock-arrival``, ``make flat-timing`` and
``make ir-sum`` renew their figures after a later run.
