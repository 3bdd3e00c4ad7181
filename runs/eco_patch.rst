Functional patch for the tab rule
=================================

The ECO for release 1.1 lets a plain HTAB (0x09) pass without the control
flag, while a decoded ``%09`` still raises it. The RTL change is in
``eco/htab_rtl.patch``. We did not place and route it again. The patch is
made on each level's routed release 1.0 netlist by ``scripts/eco_cones.py``
(``make eco-patch``), written as odb commands in
``build/eco/LEVEL/eco_patch.tcl`` for the layout round, with its report beside
it.

Changed sinks
-------------

The routed netlist and the ECO synthesis were simulated side by side on
196,608 random patterns (24 rounds of 8,192, with ones at a half, a quarter
and three quarters of the bits), with ``scan_en`` held at 0 and the scan
outputs left out. Registers, macro outputs and inputs got the same words on
both sides. Of 4,234 sinks in the partition and 14,563 at the top, exactly
the control-flag registers of each lane's normalizer differ:

.. list-table::
   :header-rows: 1

   * - sink (D pin)
     - hvn_switched, patterns
     - hvn_top, patterns
   * - ``g_lane[0].u_lane.u_normalizer.update_raised[0]``
     - 644
     - 620
   * - ``g_lane[0].u_lane.u_normalizer.value_flags[0]``
     - 43
     - 39
   * - ``g_lane[1].u_lane.u_normalizer.update_raised[0]``
     - 684
     - 697
   * - ``g_lane[1].u_lane.u_normalizer.value_flags[0]``
     - 37
     - 33

Bit 0 is ``FLAG_CONTROL``. In the partition, lanes 0 and 1 of the netlist are
the chip's lanes 2 and 3.

Cone copy and rectification
---------------------------

Copying the changed registers' fan-in cones from the ECO synthesis, cut where
a synthesized net has the same signature as a routed one, took 28 cells in
the partition and 25 at the top with the first form of the RTL patch. Most of
them rebuild the ``in_data == 0x09`` compare and the logic around
``control``, which synthesis restructured.

We then looked for a single routed net in each lane whose every load can take
a new function. Each candidate net is forced to 0 and to 1 over its fan-out,
which gives the patterns where it is seen at a sink and the value that each of
them needs. A replacement is a synthesized or routed net, its complement, or
its AND or OR with the old net. In both levels one net per lane fixes both
flags of the lane. The replacement is then checked with fresh patterns, and
the script falls back to the cone copy if any sink differs.

The first rectified patch (16 cells in the partition, 21 at the top) replaced
each lane's control net by a copied function that rebuilt the late control
path, three gates deep behind it. Routed, the partition read -0.4 ps at SS
(``e1_data[1]`` to ``update_raised[0]`` of lane 1), and the router's timing
view of the partition gave a minimum period of 809.1 ps, over the 800 ps
clock, which failed the top's sign-off. Two changes followed:

- The script now takes, at each point, the candidate that adds the fewest
  logic levels behind the routed net (a unit delay a gate), and only then the
  fewest cells.
- The RTL patch states the rule as the old flag gated by the byte compare.
  A tab is never a hex digit, so a plain tab is always processed afresh and
  the compare needs no escape state. Synthesis then keeps the compare as a
  net of its own, and every lane's patch is one AND or OR gate behind the late
  control net, fed by the early compare of ``in_data``.

.. list-table::
   :header-rows: 1

   * - level
     - cone copy, added / removed
     - first rectified patch
     - final patch, added / removed
     - nets touched
   * - hvn_switched
     - 28 / 9
     - 16 / 0
     - 12 / 0
     - 30
   * - hvn_top
     - 25 / 9
     - 21 / 1
     - 11 / 0
     - 29

The rectified nets of the final patch, from the reports::

    hvn_switched
      g_lane[0].u_lane.u_normalizer._0363_ := g_lane[0].u_lane.u_normalizer._0363_ & !new g_lane[0].u_lane.u_normalizer._0316_ (6 cells)
      g_lane[1].u_lane.u_normalizer._0331_ := g_lane[1].u_lane.u_normalizer._0331_ & !new g_lane[1].u_lane.u_normalizer._0317_ (6 cells)
    hvn_top
      g_lane[1].u_lane.u_normalizer._0379_ := g_lane[1].u_lane.u_normalizer._0379_ | new g_lane[1].u_lane.u_normalizer._0305_ (5 cells)
      g_lane[0].u_lane.u_normalizer._0412_ := g_lane[0].u_lane.u_normalizer._0412_ & !new g_lane[0].u_lane.u_normalizer._0379_ (6 cells)

Each lane's cells are the compare (an AND4 and an AND5 with inverters on
their inputs) and the gate behind the control net. No release cell is
removed. Register scan and clock pins are never moved, and the scan chains
traced on the patched netlists are the same as release 1.0's at both levels.
Routed, the partition reads +3.4 ps at SS and the partition view's minimum
period is 753.0 ps, against 752.9 ps in release 1.0.

Checks
------

- The script simulates the routed netlist with the edits applied against the
  ECO synthesis, with a seed that neither the search nor the first comparison
  used, and exits non-zero if any sink differs. Both levels pass.
- We sourced each patch in a router session on a copy of ``9_final.odb``,
  wrote the netlist, and ran the same simulation on it
  (``eco_cones.py --check-only``, seed 11). Both levels pass.
- The check fails on bad input, as seen on the first rectified patch. The unpatched release netlist fails with the
  four sinks above. A copy of the patched partition netlist with the ``A2``
  and ``C`` inputs of ``eco_cell_1`` (AO221) swapped fails on lane 0's
  ``update_raised[0]`` (2,945 patterns) and ``value_flags[0]`` (362 patterns).
  A copy with the ``value_flags[2]`` registers renamed stops with exit code 2
  because their sinks exist on one side only.

Equivalence
-----------

On the first rectified patch we also ran the formal equivalence check by hand
on the netlists that the router wrote, against the patched RTL, with the settings of the release's own
equivalence rule (``scan_en`` held at 0, scan outputs removed, the top from
its eight-cycle reset, the ECO synthesis's stages as hints). Both levels are
equivalent, in 3 s for the partition and 9 s for the top. As a control, the
unpatched release netlists fail it at ``vrd_flags[0]`` and
``pe_vrd_flags[0]``, and so does the partition copy with the swapped inputs.
The final patch's routed netlists are proved by ``make eco-equivalence``,
which CI runs, and by the sign-off command's own equivalence check against
the patched synthesis.
