Routed timing against sign-off
==============================

On the routed top of the third whole sign-off (sources of 166e512) the
router's final report read setup -4.6 ps at SS (TNS -12.7 ps) on five verdict
queue clock gate enables from ``pe_vrd_ready``. Sign-off timed the same layout
at +9.2 ps. Hold at FF disagreed the other way, +11.9 ps in the flow against
+7.4 ps in sign-off, so the flow was optimistic where hold repair stops. The CI
flow gate, the routed repair and the ECO stage all decide on the flow's
figure.

Cause
-----

We loaded ``build/hvn_top/9_final.odb`` in the router with the flow's own
settings, which gave -4.6 ps again, and then changed one setting at a time
towards those of sign-off. Each run took a few seconds.

.. list-table::
   :header-rows: 1

   * - step
     - ``g_entry[6]`` enable
     - ``g_entry[2]`` enable
     - worst setup at SS
     - worst hold at FF
   * - flow as it stood
     - -4.3 ps
     - -4.6 ps
     - -4.6 ps
     - +11.9 ps
   * - sign-off's parasitics, both corners
     - -1.0 ps
     - -0.6 ps
     - -1.0 ps
     - +10.7 ps
   * - one corner a session
     - +1.2 ps
     - +1.6 ps
     - +1.2 ps
     - +11.4 ps
   * - constraints read behind the parasitics
     - +10.9 ps
     - +11.3 ps
     - -6.1 ps (``dec0_ready``)
     - +6.1 ps
   * - SRAMs left out of the mean arrival
     - +8.9 ps
     - +9.4 ps
     - -8.0 ps (``dec0_ready``)
     - +5.9 ps
   * - OpenROAD's timer (new flow)
     - +9.2 ps
     - +9.6 ps
     - +9.2 ps
     - +7.4 ps
   * - sign-off
     - +9.2 ps
     - +9.6 ps
     - +9.2 ps
     - +7.4 ps

The largest part came from the register that the port budgets count from. The
flow read the constraints when it loaded the database, before any parasitics,
and with both corners loaded. The helper then took
``g_lane[1].u_lane.u_normalizer.map_byte[7]`` (late arrival 309.3 ps) where
sign-off, which reads its SPEF first, took
``u_merger.g_vrd[1].u_queue.g_entry[7].value[19]`` (301.4 ps). Every input
budget started about 8 ps late, and every hold check at an input about 5 ps
early.

The parasitics gave another 3.6 ps of setup. The router's extraction, with the
same rules file, gave 9% more total capacitance than OpenROAD's (16% on the
median net) and leaves the vias without resistance, because it ignores the
resistance set on the cut layers. OpenROAD's extraction with the platform's
values per cut (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7,
6.3 for V8 and V9) wrote a SPEF equal to sign-off's net by net.

Two differences stay in the router's timer even with sign-off's parasitics and
settings:

- An output budget with ``-reference_pin`` is counted from that register's
  early arrival with reconvergence credit, where OpenROAD takes its late
  arrival. The 64 output ends within 60 ps of the limit read 31 to 40 ps
  worse (``dec0_ready`` -8.0 ps against +31.5 ps).
- The helper's version for this timer counts the SRAMs' clock pins as tree
  sinks, because the kit's SRAM Liberty has no ``is_macro_cell``. It then
  picked an SRAM clock pin as the reference, 1.7 ps off on the inputs.

The derates (from the constraints), the mode and its variables, the
partition's views, clock propagation and reconvergence credit were the same on
both sides. ASAP7 has one set of extraction rules, and sign-off's three SPEF
files are equal.

Fix
---

``make final-timing`` (``flow/timing.mk``) times the routed stages as sign-off
does:

- ``flow/extract_rc.tcl`` extracts the final DEF in OpenROAD with the vias'
  resistance.
- ``flow/final_timing.tcl`` runs one OpenROAD session a corner (SS and FF). It
  reads the SPEF, then the constraints with the tree marked as built, then the
  SPEF again, and writes ``9_final_timing_ss.rpt`` and ``_ff.rpt``.
- ``9_final_timing.rpt`` holds the four summary lines, and the CI flow gate
  takes setup and hold from it. Router violations still come from
  ``9_final.rpt``.

``make eco-timing`` does the same for ``10_eco``. Both levels take 2 min 44 s
at four threads.

Result
------

On the same database the new figures equal sign-off's at every endpoint of the
functional mode: 24,818 setup and 24,801 hold ends at SS and at FF, each within
0.001 ps. The partition agrees too (setup +4.5 ps at SS and hold +6.1 ps at FF,
where the router's report read +0.7 ps and +5.9 ps).

.. list-table::
   :header-rows: 1

   * - endpoint (top, setup at SS)
     - flow before
     - flow now
     - sign-off
   * - ``u_merger.g_vrd[1].u_queue.g_entry[6].u_gate.u_icg/ENA``
     - -4.3 ps
     - +9.2 ps
     - +9.2 ps
   * - ``u_merger.g_vrd[1].u_queue.g_entry[2].u_gate.u_icg/ENA``
     - -4.6 ps
     - +9.6 ps
     - +9.6 ps
   * - ``u_merger.g_vrd[2].u_queue.u_head_gate.u_icg/ENA``
     - -2.9 ps
     - +11.2 ps
     - +11.2 ps
   * - ``u_merger.vrd_used[0][4]$_DFF_P_/D``
     - +1.5 ps
     - +13.0 ps
     - +13.0 ps
   * - ``u_merger.g_vrd[1].u_queue.u_head_gate.u_icg/ENA``
     - -0.3 ps
     - +13.6 ps
     - +13.6 ps
   * - ``u_merger.g_vrd[0].u_queue.u_head_gate.u_icg/ENA``
     - -0.6 ps
     - +13.9 ps
     - +13.9 ps
   * - ``dec0_ready`` (output)
     - +0.4 ps
     - +31.5 ps
     - +31.5 ps
   * - TNS
     - -12.7 ps
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - endpoint (top, hold at FF)
     - flow before
     - flow now
     - sign-off
   * - ``u_switched/in_valid[0]``
     - +13.1 ps
     - +7.4 ps
     - +7.4 ps
   * - ``g_lane[0].u_lane.u_ingress.spare_q[1]$_SDFFE_PP0P_/D``
     - +13.0 ps
     - +7.7 ps
     - +7.7 ps
   * - ``g_lane[0].u_lane.u_ingress.take_last$_SDFF_PP0_/D``
     - +14.0 ps
     - +8.4 ps
     - +8.4 ps

The gate now passes ``flow-hvn_top-route-setup`` at +9.2 ps, and the row left
``signoff/pending``. Given the old report, the gate fails that row (-4.6 ps, not
listed), and it fails on a missing timing report or one without a hold line.

Repair steps
------------

The repair steps keep the router's timer and settings. We loaded the routed
top in the router with both corners and read the constraints again on its
extracted wires, as the partition's routed repair does. The repair would then
see ``dec0_ready`` at -9.8 ps and ``dec1_ready`` at -5.3 ps, both more than
30 ps clear at sign-off, and chase them. That change is safe only once the
router counts output budgets as sign-off does and leaves the SRAMs out of the
mean, so we made no change to the layout. Routed repair still works to a figure
about 14 ps pessimistic on the input budgets and about 5 ps optimistic on hold
at FF, which its margins (6 ps setup, 5 ps hold at the top) have covered so
far.

Not checked
-----------

- The flow times the functional mode at SS and FF only. Sign-off's
  ``func_off`` and ``shift`` modes and the TT corner have no flow figure to
  compare with.
- ``make eco-timing`` has not run, since no ``10_eco`` database exists.
- The whole ``make ci-flow`` was not run. Only the new targets and the gate on
  the existing reports were.
- ``9_final.rpt`` keeps the router's own figures, and flat timing falls back to
  that file when no sign-off report serves.
