Skid registers at the policy-engine ports
=========================================

The third whole sign-off passed the top at +9.2 ps setup at SS, but only on
one placement. Other draws read -4.8 ps, and the router's own timer reads
-4.6 ps on five verdict queue clock gate enables reached from
``pe_vrd_ready``. The cause is in the merger, not in the layout. The port's
ready went through ``port_free`` and the verdict choice into every verdict
queue's head gate enable and the port register's gate, and
``peL_nrm_ready`` reached the normalized queue's head gate and the credit mux
in the same way. After the 360 ps port budget and the uncertainty these paths
have about 416 ps inside the block, and the gated clocks arrive early, so
every placement is a draw against the same cone (review finding F1).

We put a one-word skid register at each of the five policy-engine ports
(``rtl/hvn_skid.sv``, commit 0746ba8). The merger now sees the inverted skid
valid flop as its ready, so each pe ready pin ends on one flop. Latency at
full rate is unchanged (normalized byte at k + 4, verdict at k + 7, worst
verdict latency 8 cycles, 4000 input bytes per kilocycle in ``workload``).

We synthesized the top again and placed it with four threads
(``make place-hvn_top``). The partition's routed layout did not change, and
its views were written again from it. The five skid registers take 298 cells
after synthesis, and the top's synthesized netlist is proven equal to the RTL.

Worst setup paths of the placed top at SS, ideal clocks, with placement
parasitics::

    dec3_ready (output)                   256.00  275.17  -19.17 (VIOLATED)
    dec2_ready (output)                   256.00  274.66  -18.66 (VIOLATED)
    pe1_nrm_data[6] (output)              416.00  398.51   17.49 (MET)
    u_merger.g_nrm[0].u_skid.skid_valid$_DFF_P_/D   749.95  677.04   72.91 (MET)
    u_merger.u_vrd_skid.skid_valid$_DFF_P_/D        751.22  514.06  237.16 (MET)
    u_merger.g_vrd[2].u_queue.u_head_gate.u_icg/ENA 716.92  500.60  216.32 (MET)

No path from a pe ready pin reaches anything but its skid valid flop. The two
failing ends are the gated ready outputs of the switched lanes, which start at
the switched reset synchronizer and were already the worst ends of
``route-13``. The worst normalized data output (+17.5 ps) starts at the data
reset synchronizer, which gates every data output. Paths through a skid
register's output mux reach the pins with +29.3 ps or more (``pe2_nrm_sid[0]``).
The third sign-off left only +0.5 ps on the ``pe0_nrm_data`` output in flat
timing, so these outputs need watching after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - before (166e512, routed)
     - after (0746ba8, placed)
   * - worst end from ``pe_vrd_ready``
     - -4.6 ps, verdict queue gate enables (router's timer)
     - +237.2 ps, skid valid flop
   * - worst end from ``peL_nrm_ready``
     - inside the merger's credit and gate cones
     - +72.9 ps, lane 0 skid valid flop
   * - verdict queue gate enables
     - -4.6 ps
     - +216.3 ps (a head gate)
   * - worst setup of the level
     - -4.6 ps
     - -19.2 ps, ``dec3_ready``

Global placement still holds the 64 verdict queue clock gates at the
``pe_vrd_ready`` pin, because their enables used to come from it. They no
longer do. In a trial on the same scan database we anchored the five skid
valid flops at their ready pins in place of the gates (``skid-02``, flow
scripts of this commit otherwise). Placement is repeatable here, since the
unchanged scripts gave -19.2 ps again, so the difference comes from the
anchors alone:

.. list-table::
   :header-rows: 1

   * - figure
     - gates anchored (``skid-01``)
     - skid flops anchored (``skid-02``)
   * - worst setup of the level
     - -19.2 ps, TNS -37.8 ps
     - +45.3 ps, TNS 0
   * - worst end from a pe ready pin
     - +72.9 ps
     - +267.3 ps
   * - ``dec2_ready`` and ``dec3_ready``
     - -18.7 and -19.2 ps
     - +45.3 ps or more
   * - worst skid output mux path
     - +29.3 ps
     - +47.3 ps

The change to the anchor list in the global placement script is not part of
this branch and should go in before the top is routed again.

The top was not taken past placement here, so neither the clock tree, the
routed timing nor the sign-off command's timing groups have been run on these
sources. The clock buffers that the flow adds ahead of late input-port ends
were sized for the old cones and will find other ends now.
