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
the partition and 25 at the top. Most of them rebuild the ``in_data == 0x09``
compare and the logic around ``control``, which synthesis restructured.

We then looked for a single routed net in each lane whose every load can take
a new function. Each candidate net is forced to 0 and to 1 over its fan-out,
which gives the patterns where it is seen at a sink and the value that each of
them needs. A replacement is a synthesized or routed net, its complement, or
its AND or OR with the old net. In both levels one net per lane fixes both
flags of the lane. The replacement is then checked with fresh patterns, and
the script falls back to the cone copy if any sink differs.

.. list-table::
   :header-rows: 1

   * - level
     - cone copy, added / removed
     - rectified, added / removed
     - nets added
   * - hvn_switched
     - 28 / 9
     - 16 / 0
     - 16
   * - hvn_top
     - 25 / 9
     - 21 / 1
     - 21

The rectified nets, from the reports::

    hvn_switched
      g_lane[0].u_lane.u_normalizer._0363_ := !new g_lane[0].u_lane.u_normalizer._0334_ (8 cells)
      g_lane[1].u_lane.u_normalizer._0353_ := !new g_lane[1].u_lane.u_normalizer._0337_ (8 cells)
    hvn_top
      g_lane[0].u_lane.u_normalizer._0412_ := g_lane[0].u_lane.u_normalizer._0412_ & !new g_lane[0].u_lane.u_normalizer._0381_ (9 cells)
      g_lane[1].u_lane.u_normalizer._0383_ := !new g_lane[1].u_lane.u_normalizer._0385_ (12 cells)

Most cells of every lane rebuild the tab compare (two AND4 gates and the
inverters on their inputs), because no routed net carries it, and they are
copied as synthesis mapped them. The only removed cell is ``remap14613``
(OA21x2) at the top, left driving nothing by lane 1. Register scan and clock
pins are never moved, and the scan chains traced on the patched netlists are
the same as release 1.0's at both levels.

Checks
------

- The script simulates the routed netlist with the edits applied against the
  ECO synthesis, with a seed that neither the search nor the first comparison
  used, and exits non-zero if any sink differs. Both levels pass.
- We sourced each patch in a router session on a copy of ``9_final.odb``,
  wrote the netlist, and ran the same simulation on it
  (``eco_cones.py --check-only``, seed 11). Both levels pass.
- The check fails on bad input. The unpatched release netlist fails with the
  four sinks above. A copy of the patched partition netlist with the ``A2``
  and ``C`` inputs of ``eco_cell_1`` (AO221) swapped fails on lane 0's
  ``update_raised[0]`` (2,945 patterns) and ``value_flags[0]`` (362 patterns).
  A copy with the ``value_flags[2]`` registers renamed stops with exit code 2
  because their sinks exist on one side only.

Equivalence
-----------

We also ran the formal equivalence check on the netlists that the router
wrote, against the patched RTL, with the settings of the release's own
equivalence rule (``scan_en`` held at 0, scan outputs removed, the top from
its eight-cycle reset, the ECO synthesis's stages as hints). Both levels are
equivalent, in 3 s for the partition and 9 s for the top. As a control, the
unpatched release netlists fail it at ``vrd_flags[0]`` and
``pe_vrd_flags[0]``, and so does the partition copy with the swapped inputs.
This run was made by hand outside the build and is not part of
``make eco-patch``.

Not yet done
------------

The sign-off equivalence of the ECO has not been run. The new cells are
unplaced and have no supply connection, and no timing, placement or routing
of the patch has been run.
