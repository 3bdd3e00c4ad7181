Integration notes
=================

The chip carries four instances of ``hvn_top``, one per 100 GbE port. Each
instance sits between the Huffman decoder of its port (west) and the policy
engine (east), runs on one clock at 1.25 GHz and has two supplies, the
always-on ``VDD`` and the switched ``VDD_SW`` for lanes 2 and 3. The behaviour
at the ports is defined in the interface specification. These notes give what
the chip needs around the block.

The die is 280.8 x 190.08 um, sized from the first synthesis at 63%
utilization of cells and macros. The block is not signed off yet, and its
timing figures at the ports can still change.

Ports by edge
-------------

Every data and handshake port is registered next to its pin. The external delay
is the chip's share of each path in the block's constraints, for input and
output alike, and the block keeps the rest of the cycle.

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

That is 257 pins. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each
input and 10 fF on each output. The pin order file of the hand-off gives each
pin's edge, layer and position.

Clock and modes
---------------

``clk`` enters on the south edge. It runs at 0.8 ns in operation and at 5.0 ns
(200 MHz) in scan shift on the same pin. The block's clock insertion delay is in
its Liberty views. The chip times the block in three modes: ``func``,
``func_off`` (``pc_sw_iso`` = 1, lanes 2 and 3 unpowered) and ``shift``
(``scan_en`` = 1, ``scan_mode`` = 1). ``scan_en`` and ``scan_mode`` must be 0
in operation.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - role
     - bumps
   * - ``VDD``
     - always-on logic (lanes 0 and 1, class map, merger, configuration
       decoder, power control, clamps)
     - south rows of the block's 50 um array
   * - ``VDD_SW``
     - lanes 2 and 3 and their macros
     - north rows
   * - ``VSS``
     - shared
     - both

``VDD_SW`` is switched by the board regulator, with no switch cell in the block.
Every signal out of lanes 2 and 3 is clamped to 0 in the always-on domain, so
every output of the block stays known while ``VDD_SW`` is off.

The supplies enter on M9 at the 24 bumps of the 50 um array (7 for ``VDD``, 5
for ``VDD_SW`` and 12 for ``VSS``). Each bump is taken as a 20 um square pad
over the block's M9 straps, which alternate between the two nets of their
region every 3 um, so a pad lands on every strap of its net beneath it. The
chip must supply the block at each bump.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at SS, peak load
     - 187.6 mW, of which 91.2 mW on ``VDD_SW`` (estimate)
     - top sign-off run of 2026-12-24 06:28
   * - static IR drop of lanes 2 and 3 alone, ``VDD_SW`` and ``VSS``
     - 0.35% and 0.37% (estimate)
     - partition sign-off run of 2026-12-24 06:22
   * - static IR drop of the whole block, ``VDD``, ``VDD_SW`` and ``VSS``
     - 1.28%, 0.56% and 1.39%, both levels summed (estimate)
     - the same two runs

The IR drop figures are estimates, because the macro powers are assumed.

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
  no reload is needed.

What each reset does to traffic is given in the interface specification,
section Resets.

Power controller sequences
--------------------------

The chip's power controller drives ``pc_sw_iso`` and ``pc_sw_rst_n`` and reads
``pc_sw_idle``. It must also stop the decoder's traffic to lanes 2 and 3 and
hold back values for them until their tables are reloaded.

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
#. Reload the tables of lanes 2 and 3 by packet on lane 0.
#. Send values to lanes 2 and 3 once every packet has been answered on
   ``pe_cfg_done``.

Raising ``pc_sw_iso`` while ``pc_sw_idle`` is 0 loses the open values of lanes
2 and 3 and leaves their credits undefined. The lanes must then be reset before
use.

Latency contract
----------------

With ``pe_vrd_ready`` held at 1, a verdict leaves 7 cycles after its value's
last byte when no older verdict waits, and at most 10 cycles after it when the
traffic meets the latency contract: over all four lanes and every stream, at
most n + 3 values end in any n consecutive cycles. Traffic beyond the contract
still gets every verdict, in order, later. The chip must keep the decoder's
value ends within the contract, or accept longer latency for those verdicts.
A normalized byte leaves 4 cycles after its input byte when its queue is empty
and the policy engine is ready.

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
byte per cycle, and that count plus 16 cycles for each packet of types 2 to 4,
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

The table counts a record for every state. The byte counts are 3 per class map
entry, 18 per bank row and 6 per accept word or record. Both columns are
estimates from the packet formats, not measurements.

Scan test
---------

The block has 16 chains, 0 to 7 in the always-on domain and 8 to 15 in lanes 2
and 3. Chains never cross the domain boundary. In test mode the clamps follow
the ``pc_sw_iso`` pin, so the tester holds ``pc_sw_iso`` at 0 with ``VDD_SW`` on
to shift chains 8 to 15. With ``pc_sw_iso`` at 1 those chains read 0.

Hand-off
--------

The views below are to come from the routed design.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of ``hvn_top`` with the partition, the kit's cells and macros
       merged in
   * - LEF
     - abstract of ``hvn_top``: outline, pins, routing blockages and the
       supply pins ``VDD``, ``VDD_SW`` and ``VSS``
   * - Liberty
     - timing model of ``hvn_top`` in ``func``, one for each corner (SS at
       0.63 V and 100 C, and FF)
   * - netlist
     - final Verilog netlist of both levels
   * - SPEF
     - parasitics of both levels for each extraction corner
   * - SDC
     - constraints for ``func``, ``func_off`` and ``shift``
   * - UPF
     - power domains, supplies and the isolation rule naming the clamps
   * - pin order
     - every pin with its edge, layer and position, in order along each edge

The macro timing in these views rests on typical-only SRAM models derated by
10%, so figures that pass through a macro are estimates.

So far ``make gds`` builds the GDS of both levels, and ``make views`` the
partition's LEF, Liberty and SPEF at three corners, which the top is placed and
timed against. The top's SPEF is written at detailed routing. Its LEF, Liberty
and pin order file are not built yet.
