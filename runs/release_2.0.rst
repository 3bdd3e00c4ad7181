Release 2.0
===========

Release 2.0 is built from commit da61d5e. It re-spins both levels through the
whole flow with the footprint of releases 1.0 and 1.1 and release 1.1's
function, adds spare-cell groups in both domains and balances the scan
chains within each domain. We cloned the repository afresh into an empty
folder, with an empty ``HOME`` and no build folder, and ran the README's
commands as a new user would: ``make signoff``, then ``make handoff``, then
``signoff run --release`` on both levels, each with its own ``--out``. The
run took place on 2026-12-25 from 05:24 to 06:55.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - exit 0: SIGNOFF PASS on ``hvn_switched`` (27 passed) and ``hvn_top``
       (29 passed, levels and record included), every own check passes, and
       no signed-off DEF or GDS changed by the end
     - 58 min
   * - ``make handoff``
     - exit 0, 17 files in ``build/handoff/`` with their manifest
     - 10 min
   * - ``signoff run signoff/hvn_switched.toml --release``
     - SIGNOFF PASS, 27 passed
     - 6 min
   * - ``signoff run signoff/hvn_top.toml --release``
     - SIGNOFF PASS, 29 passed (levels and record included)
     - 16 min

The layout of the clone is the working build's byte for byte (``9_final.def``
of the partition ``7ee70ef9...``, of the top ``c399d65a...``), so the figures
of the release run equal those of the first passing sign-off in the working
build, from which ``runs/signoff.csv`` was recorded in the release commit, and
the record check passes on them. CI (``.ci/run`` on a clean clone of commit
e00d0d4 with an empty ``HOME``, whose flow and checks the release commit
keeps) passed in 47 min on a machine shared with the sign-off runs.

What changed
------------

- Sources. The tab rule of release 1.1 moved from the ECO patches into the
  RTL, model and testbench, and ``eco/`` holds no patch. The partition has
  three scan ports, reaching the top's ports 13 to 15 through a three-bit
  clamp (``hvn_pkg``: ``SWITCHED_CHAINS``).
- Scan. The stitcher deals each level's flops into strips of equal count and
  stops if lengths within a domain would differ by more than one flop or a
  chain would exceed 900. The scan shift run prints every chain's length and
  fails beyond these rules.
- Pins. The top's floorplan places every pin from ``doc/hvn_top.pins`` with
  one ``place_pin`` each. The pin placer had ordered pins from the netlist,
  which release 2.0 changes at the scan pins (design review, S2).
- Spare cells. ``flow/spares.tcl`` makes the groups right after the chains
  are stitched, on a staggered grid of 48 um along the rows and 24 um between
  them, with groups added where row area is left beyond 28 um of every
  group. Cells and tie nets are held from repair. The clock tree is built
  without the spare flops, and each is then hung on the nearest net that the
  clock port reaches through buffers alone (design review, S4).
- Routed repair at the top may size the input port buffers, which are held
  from placement on. A lane 3 decoder input left at ``HB1xp67`` by placement
  missed setup into the partition by 0.4 ps after routing, with 31 ps of
  hold in hand. Giving every input buffer the port cell's size at placement
  instead moved the top's placement and left -5.4 ps on an output path, so
  that change was taken back.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are from its release run (run record Release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - hvn_switched, 1.1 / 2.0
     - hvn_top, 1.1 / 2.0
   * - function cells placed (final report)
     - 10,998 / 11,468
     - 50,534 / 49,969
   * - spare cells, groups, farthest cell from a group
     - none / 360 in 30 groups (``VDD_SW``), 27.1 um
     - none / 444 in 37 groups (``VDD``), 28.2 um
   * - cell area in sign-off (spares included)
     - 1708.4 / 1786.7 um2
     - 8074.2 / 8201.6 um2
   * - scan chains and lengths
     - 8 of 315 / 3 of 840
     - 8 of 1,433 or 1,434 / 13 of 882 or 883
   * - shift cycles per pattern
     - 1,434 / 883 (38% fewer)
     -
   * - setup at SS, func
     - +3.4 / +2.8 ps
     - +5.5 / +8.4 ps
   * - hold at FF
     - +7.1 / +8.4 ps
     - +12.1 / +5.4 ps
   * - setup in shift at SS
     - +2639.1 / +2645.9 ps
     - +239.6 / +265.5 ps
   * - flat timing across both levels, setup SS / hold FF in func
     -
     - +1.4 ps / not recorded in 1.1; +6.4 / +4.7 ps
   * - flat hold at FF in shift (across the boundary)
     -
     - +7.1 ps (+22.7 ps at the edge)
   * - power over the traffic window (estimate)
     - 91.83 / 91.83 mW
     - 189.87 / 191.15 mW
   * - static IR drop, sign-off (estimate)
     - 0.37% / 0.38%
     - 1.33% / 1.35%
   * - IR summed over both levels (estimate)
     - ``VDD`` 1.33 / 1.35%, ``VDD_SW`` 0.57 / 0.56%, ``VSS`` 1.39 / 1.41%
     -
   * - SLVT share
     - 12.6% / 10.2%
     - 10.7% / 16.1%
   * - placed utilization over both levels, boundary band
     - 67.3% / 67.3% and 0.2% spares, 40.6% / 37.4%
     -
   * - clock skew in sign-off (spare flops included)
     - 32.7 / 173.8 ps
     - 50.6 / 168.6 ps
   * - die area
     - 53,374.5 um2 in both
     -

Causes of the figures that are worse than in release 1.1:

- Partition setup, +2.8 ps against +3.4 ps. The worst path is now the class
  lookup (``map_class[2]`` to ``class_select[3]`` of lane 2's second
  engine, 618 ps port budget), where release 1.1's was the decoder input to
  lane 2's ingress. The spares take row area in the engine channels, and the
  placement around them is a new draw; no spare is on the path.
- Top hold, +5.4 ps against +12.1 ps, on ``dec1_valid`` into lane 1's
  ``drained`` register. Routed repair now sizes the top's input buffers for
  setup (``dec1_valid``'s is a ``BUFx3``), and it keeps 5 ps of hold margin
  at the top. Flat timing reads +4.7 ps there.
- Top power, +1.3 mW (0.7%): combinational power rose from 3.58 to 4.67 mW
  and leakage from 2.58 to 2.91 mW, with the top's SLVT share up from 10.7%
  to 16.1% in the repair of the new placement, and the 74 spare flops add
  clock load. Macro power is unchanged (179.84 mW, the partition's
  included). IR drop follows the power, by 0.02 points.
- Clock skew. Sign-off's figure spans every register, the spare flops
  included. A spare flop hangs on the nearest net reached through buffers
  alone, which in the engine channels is often a net that also feeds clock
  gates, above the registers beside it. At SS the other registers arrive
  from 194.8 to 243.7 ps in the partition and from 298.7 to 350.1 ps at the
  top, and the spare flops from 79.1 to 253.0 ps and from 181.5 to 342.1 ps.
  The partition's worst clock slew (59.9 ps against the limit of 60 ps,
  36.7 ps in 1.1) is at the clock pin of ``spare_g19_flop0``, on the longest
  spare clock wire (about 97 um, at the partition's east end, where few
  ungated leaves stand).

Targets
-------

Every target of release 2.0 was met in the release run. Rows whose figures
are in the table above give only the limit.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0 (release 1.1)
     - status
   * - setup at SS, 1.25 GHz, ``func`` and ``func_off``; hold at FF
     - slack at least 0
     - table above
     - met
   * - scan shift, 200 MHz on the same pin
     - slack at least 0
     - table above
     - met
   * - shift cycles per pattern
     - longest chain at most 900 flops, lengths within a domain one apart
     - table above
     - met
   * - spare cells
     - a group of its own domain within 30 um of every placed cell
     - table above
     - met
   * - slew, capacitance, fanout
     - as locked
     - pass at both levels
     - met
   * - port budgets, uncertainty, derates
     - as locked
     - sign-off's sdc, constrained and exceptions checks pass at both levels
     - met
   * - throughput, sustained workload
     - at least 4000 bytes per kilocycle
     - 4000
     - met
   * - verdict latency within the contract
     - at most 10 cycles
     - 8 cycles
     - met
   * - die area
     - at most 53,400 um2
     - 53,374.5 um2 (280.8 x 190.08 um)
     - met
   * - pins and outline
     - the committed pin order, release 1.0's outline
     - the routed top's pins equal ``doc/hvn_top.pins``
     - met
   * - SLVT share
     - at most 28% of cells
     - table above
     - met
   * - outline and utilization
     - 3:2 at 63% at RTL freeze
     - table above
     - met
   * - static IR drop (estimate)
     - top 2.0%, partition 0.4%, 3% summed at 1.25 times peak (2.4% at
       peak)
     - table above; 1.68% ``VDD``, 0.70% ``VDD_SW`` and 1.76% ``VSS`` summed
       at 1.25 times peak
     - met
   * - clamp netlist check, isolation run, scan shift
     - no unclamped output, every output known, every chain shifts
     - pass on the final netlists (215 clamp gates, 16 chains, 134 unloaded
       spare flops counted apart)
     - met
   * - flat timing across both levels
     - slack at least 0, levels not optimistic
     - table above, in ``func``, ``func_off`` and ``shift`` at SS and FF
     - met
   * - DRC, LVS, routing, antennas
     - no violation
     - pass at both levels, 0 router markers
     - met
   * - equivalence
     - routed netlists equal to the RTL
     - pass at both levels
     - met
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90% lines and branches
     - top 28/30, 18/20, 99.3%, 98.9%; partition 30/30, 20/20, 100%, 100%
       (as 1.1)
     - met
   * - gate-level runs from random starts
     - every run passes
     - pass at both levels, synthesized and final netlists
     - met
   * - hand-off views against the block's own port timing
     - within 2 ps at SS and FF
     - 1.02 ps (1.07)
     - met

Report lines
------------

From ``signoff run --release`` in the clone::

    SIGNOFF PASS hvn_switched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hvn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in the clone, which has no lock folder
beside it. ``signoff lock`` passes in the working repository.

From ``make signoff`` in the clone::

    PASS  slack        36 of 36 items passed, 66 s        (hvn_switched)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hvn_switched: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  slack        60 of 60 items passed, 444 s       (hvn_top)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hvn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    GATE PASS bumps, pins, floorplan, floorplan-final, slvt-share, power-intent,
              clamps-final, isolation-final, scan-final, four-state, flat-timing, ir-drop
    own checks passed

Own checks in the working build, on the layout of the release commit::

    hvn_switched: chains [840, 840, 840], 2520 scan flops, 60 unloaded spare flops apart
    hvn_switched: 11468 function cells, 360 spare cells in 30 groups, farthest cell 27.1 um from a group
    hvn_top: chains [882, 883, 882, 883, 882, 882, 883, 882, 882, 883, 882, 883, 882], 11471 scan flops, 74 unloaded spare flops apart
    hvn_top: 49969 function cells, 444 spare cells in 37 groups, farthest cell 28.2 um from a group
    outline 280.80 x 190.08 um, aspect 1.477, starting utilization 62.2%, placed 67.3% and spares 0.2%, boundary band 37.4%
    scan flops: 14125, spare and unloaded: 134, loaded: 13991, on the traced chains: 13991
    clamp gates: 215, enable nets: 20, isolation registers: 11
    setup worst      6.4 ps  tns        0.0 ps  edge      8.3 ps  levels      2.8 ps (hvn_top 8.4, hvn_switched 2.8)
    hold  worst      4.7 ps  tns        0.0 ps  edge     20.4 ps  levels      5.4 ps (hvn_top 5.4, hvn_switched 8.4)
    VDD        1.346            -   1.346    1.682  (estimate: macro powers are assumed)
    VDD_SW     0.218        0.345   0.563    0.703  (estimate: macro powers are assumed)
    VSS        1.025        0.381   1.406    1.757  (estimate: macro powers are assumed)

From ``make handoff``::

    sdc: unconstrained 1 endpoints in func, 0 of them unlisted
    sdc: unconstrained 1 endpoints in func_off, 0 of them unlisted
    sdc: unconstrained 0 endpoints in shift, 0 of them unlisted
    port views: 64 groups, largest difference between view and own timing 1.02 ps, tolerance 2 ps
    manifest: 17 files in build/handoff/manifest.txt

Checked and not checked
-----------------------

- Every own check ran on the final netlists and layouts: bumps, pins,
  floorplan with the spare-cell rules on the placed and final layouts, SLVT
  share, power intent, clamps, isolation run, scan shift with ``pc_sw_iso``
  at 0 and 1, four-state reset, flat timing in func, func_off and shift at
  SS and FF, and the IR sum.
- The spare flops' tied D, SI and SE pins are constant to both timers: the
  sign-off counts no endpoint there (its constrained check passes, and the
  top's timed endpoints went from 75,311 to 75,296 with 74 spare flops
  added), and the hand-off read-back lists 1 unconstrained endpoint in func and func_off and none in shift, the same as in release 1.1 (the first stage of the ``pc_sw_rst_n`` synchronizer, listed by design).
- Flat timing leaves out 684 drivers without parasitics that reach no load,
  most of them the spare cells' open outputs.
- No spare cell is used, so no metal-only change was tried on them; the
  rules for one are in the integration notes (Spare cells).
- Power and IR drop rest on the assumed macro power and the typical-only SRAM
  views, so they are estimates. The memories have no layout in the kit.

Open at release, as weaknesses: partition setup +2.8 ps on the class lookup
and top hold +5.4 ps on a lane 1 decoder port; the spare flops clocked from
nets above the register leaves arrive up to about 116 ps before the earliest
other register and up to 165 ps before the latest registers beside them
(design review, T2), which a metal-only change must allow for, and they set the
sign-off's clock skew figures and the earliest clock tree path of the
hand-off views; the partition's clock slew stands 0.1 ps under its limit at
a spare flop; power and IR drop are estimates.
