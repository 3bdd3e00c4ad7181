Metal-only ECO route of release 2.1
===================================

Release 2.1 is made on release 2.0's routed layouts by connections alone
(``make eco-layout``, ``flow/eco_change.tcl``). The stage applies each
``{instance pin net}`` entry of the level's patch, checks that no cell was
added, removed, resized or moved and that no net has two drivers, and routes
again only the nets whose pins changed. Those nets are routed in a session of
their own (``flow/eco_route.tcl``) that reads the patched DEF and turns every
other net into a special net with the same shapes. The router then sees the
rest of the layout as fixed metal. Their wires are written as wire-encoder
steps and replayed into the patched database, which is checked again for
router DRC, antennas, opens and any change of another net's wire.

We tried the stage on two kinds of patch at each level. The first was made by
hand: a spare NAND2 with one input moved from its tie onto a nearby signal net
(``net1287`` in the partition, ``g_lane[0].u_lane._1846_`` at the top) and
its output on a new net that drives one input of the group's NOR2. The second
was the generated patch of the release, written by ``scripts/eco_spares.py``
from ``eco/hvn_switched.spares`` and ``eco/hvn_top.spares`` at commit
b134973. Every run used four threads.

Release wires of the changed nets
---------------------------------

The first version (commit 8da11a8) took the wire off every changed net before
the route. On the hand-made patch ``net1287`` then lost all of its release
wire, up to M6, for one new load beside the spare. The frozen check of that
run failed on every layer from M1 to M6::

    fail layer/V5: 1 changes: net1287 (VIA56 gone from 98.172 27.728)
    fail layer/M6: 1 changes: net1287 (VIA56 gone from 98.172 27.728)

Since commit ed061fd the changed nets keep their release wires in the route
session. The router keeps what still serves, trims the branch to a pin that
left and adds the new branches. ``net1287`` kept all 60 of its release
segments and gained 6 on M1 to M3, and each tie net lost only the via and
segment to the moved pin. A changed net that is left with fewer than two pins
loses its wire before the route.

Results
-------

.. list-table::
   :header-rows: 1

   * - level and patch
     - nets routed again
     - other nets' wires changed
     - router DRC, antennas, opens
     - layers with added or removed wire
     - stage wall time (s)
   * - hvn_switched, by hand
     - 4
     - 0
     - 0, 0, 0
     - M1 to M3 (V1, V2)
     - 3 to 5
   * - hvn_top, by hand
     - 4
     - 0
     - 0, 0, 0
     - M1 to M4 (V1 to V3)
     - 11 to 18
   * - hvn_switched, generated (64 connections)
     - 43
     - 0
     - 0, 0, 0
     - M1 to M6 (V1 to V5)
     - 4 to 5
   * - hvn_top, generated (128 connections)
     - 92
     - 0
     - 0, 0, 0
     - M1 to M7 (V1 to V6)
     - 20 to 24

A comparison of the DEF files of each run with release 2.0's found the
components, pins, special nets, vias and every other net's routing unchanged.
The sign-off's frozen check of the hand-made runs, with ports, pins, pin
order, outline, clock tree, placement and base layers kept and all layers
above the changed ones held, passed 19 of 19 items in the partition and 17 of
17 at the top, with ``nets_rerouted`` 4 and no cell added, removed, resized or
moved.

Frozen layers
-------------

The frozen table's ``layers`` are the layers that must stay as released. Every
new connection to a cell pin lands a VIA12, which the check counts on M1, V1
and M2, so M1 changes with any patch. The generated patches also reach the
upper layers, because their new nets run tens of microns. In the partition
five nets take a new VIA56 under an existing M6 wire or a new M6 hop::

    fail layer/V5: 5 changes: eco_lane2_delay2 (VIA56 new at 71.436 5.2), net1339 (VIA56 new at 76.092 5.136), ...

At the top 36 nets change V5 and M6, and 10 change V6 and M7. With only the
layers above those held (V6 to M9 in the partition, V7 to M9 at the top), the
frozen check passed 13 of 13 items in the partition and 11 of 11 at the top,
with ``nets_rerouted`` 43 and 92 and no cell added, removed, resized or moved. A lower top
layer for the route (``ECO_TOP_LAYER=M5``) brought this to 3 nets in the
partition and 4 at the top, but it does not free a layer. The router routes a
net with wire above its top layer anew, so those nets lose their release
wires on M6 and M7.

Routed timing
-------------

.. list-table::
   :header-rows: 1

   * - level
     - setup SS, release 2.0 (ps)
     - setup SS, generated patch (ps)
     - hold FF, release 2.0 (ps)
     - hold FF, generated patch (ps)
   * - hvn_switched
     - +2.8
     - +4.2
     - +8.4
     - +8.4
   * - hvn_top
     - +8.4
     - -497.5
     - +5.4
     - +6.0

The top misses setup at SS on the decoder's write registers. The worst path
ends in two spare XOR2x1 cells driving long nets, and a release OAI22xp5
that now also drives far spare loads::

    2   10.1  309.9  153.5  757.0 ^ remap17375/Y (OAI22xp5_ASAP7_75t_R)
    1   15.4  250.1  172.4 1543.1 ^ spare_g22_xor2/Y (XOR2x1_ASAP7_75t_R)
                                   u_cfg_decoder.write_kind[0]$_DFFE_PP_/D   -497.5 (VIOLATED)

These nets are routed within 5% of the span of their pins. The XOR2 that
drives ``write_kind[0]`` lies 57.5 um from it (60.3 um of wire), and the
OAI22 reaches a NOR2 36.6 um away (37.3 um of wire). The miss therefore comes
from the distance between the chosen spares and their loads, and is a matter
for the spare assignment of the top's patch.

Checks seen to fail
-------------------

Each of these inputs stopped the stage with an error: an unknown instance, an
unknown pin, a new net without the ``eco_`` prefix, an output onto a net that
has a driver, a moved spare, an added buffer, a release wire taken off another
net (also an open in the wiring check), a shape on VSS across signal wires (18
router violations), and a router session stopped by its time limit.

Not checked
-----------

No run had an antenna violation, so the cure by metal bridges in the route
session has not run on a real case. Wire steps other than paths, points,
library vias and patches (block vias, shorts, virtual wires and non-default
rules) stop the stage, and none was seen. The timing above used release 2.0's
constraints, and the frozen check of the generated patches ran with the
sign-off configurations of release 2.1 as they stood at commit b25edda.
