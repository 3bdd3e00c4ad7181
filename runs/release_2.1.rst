Release 2.1
===========

Release 2.1 is release 2.0's routed layout with one change made in metal
alone: the type-5 lane control packet makes the plain-tab exception
switchable per lane (interface specification, Lane control). It is built
from commit a6bcb4e. Release 2.0's sources and scripts are unchanged; the
change is a set of patches in ``eco/`` and a gate-level patch on release
2.0's spare cells for each level, and ``make signoff`` rebuilds release 2.0,
applies the change and signs off both releases.

Release run
-----------

We cloned the repository afresh at commit a6bcb4e into an empty folder, with
an empty ``HOME`` and no build folder, and ran the README's commands as a new
user would: ``make signoff``, then ``make handoff``, then ``signoff run
--release`` on both ECO configurations, each with its own ``--out``, and
then ``make eco-equivalence equivalence``. The run took place on 2026-12-25
from 15:32 to 17:47.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - exit 0: SIGNOFF PASS on ``hvn_switched`` (27 passed), ``hvn_top``
       (29 passed), ``hvn_switched_eco`` (29 passed) and ``hvn_top_eco``
       (30 passed, record included); every own check of releases 2.0 and
       2.1 passes, flat timing and the IR sum of both releases included, and
       no signed-off layout changed by the end
     - 93 min
   * - ``make handoff``
     - exit 0, 17 files in ``build/handoff/`` with their manifest (release
       2.1); port views within 1.08 ps of the layout's own timing
     - 9 min
   * - ``signoff run signoff/hvn_switched_eco.toml --release``
     - SIGNOFF PASS, 29 passed
     - 6 min
   * - ``signoff run signoff/hvn_top_eco.toml --release``
     - SIGNOFF PASS, 30 passed (record included)
     - 16 min
   * - ``make eco-equivalence equivalence``
     - exit 0: EQUIVALENT for each level's changed netlist against the
       patched RTL and each level's release 2.0 netlist against the RTL (the
       changed top in 31 s at eight threads)
     - 1 min

The lock check is not applicable in a fresh clone, as in release 2.0's run.
The layouts of the clone are the working build's byte for byte (``9_final.def``
of release 2.0's partition ``7ee70ef9...`` and top ``c399d65a...``, the
changed ``eco.def`` of the partition ``066134b3...`` and top
``db252ca3...``), and the timing, power, IR drop, routing and frozen
figures of the four reports equal the working build's, from which
``runs/signoff.csv`` was recorded. In the release run the changed partition
caught 30 of 30 and 20 of 20 mutants and covered 100% of lines and
branches, the changed top 28 of 30 and 18 of 20, 99.3% of lines and 98.9% of
branches. CI (``.ci/run`` on a clean clone of commit a6bcb4e with an empty
``HOME``) passed in 57 min with no open gate, the equivalence of both changed
netlists included.

A first release run, on commit 715488a from 13:11 to 15:05, passed the same
steps with the same layouts and figures (``make signoff`` 89 min, ``make
handoff`` 12 min, ``--release`` 9 and 24 min), with the top's equivalence
proof then listed open in ``signoff/pending``. Commits e478ce6 and 545e285
closed it by giving the proof release 2.0's synthesis stages as hints
(Verification), and a6bcb4e stated it in the documents; they change only
the equivalence job and documents, no source, layout step or layout, and the
release run was
made again on a6bcb4e so that release 2.1 names a commit whose every check
passes.

The change
----------

The RTL patch adds the packet to the decoder and a ``tab_plain`` register to
each lane; the tests patch adds it to the model, its tests and the bench. The
gate-level patches (``eco/hvn_top.spares``, ``eco/hvn_switched.spares``) state
the change on spare functions over release nets, registers and overlaid
nets. ``make eco-patch`` assigns each function a free spare cell, stitches
each used flop into a chain, checks the patched netlist against the
synthesized patched RTL by random patterns, and times the patch on placement
wires in rounds before any route; ``make eco-layout`` then reroutes only the
changed nets on release 2.0's routed databases and holds every other wire.

The decoder holds the arming of a type-5 packet in a third always-on spare
flop, ``control_armed``, beyond the plan's two (design review, T5): with the
arming in a register, the packet's apply, write kind and drop come from
registers, and one spare cell stands on each of the decoder's late
``apply_table``, ``armed_next`` and drop paths. Those cells are fixed to
spare group 21, 10 um from the decoder's registers; the other spare groups
lie 25 um or more away.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched``
     - ``hvn_top``
   * - spare cells used (flops)
     - 20 of 300 (2 of 60)
     - 45 of 370 (3 of 74)
   * - spare groups used
     - 4 of 30 (0, 1, 2, 26)
     - 9 of 37 (5, 10, 11, 12, 15, 20, 21, 22, 30)
   * - spare cells left, tie cells included
     - 340 of 360
     - 399 of 444
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again (the patch's own), other wires changed
     - 39, 0
     - 98, 0
   * - layers with changed wire
     - M1 to M6, V1 to V5
     - M1 to M7, V1 to V6
   * - layers held by the frozen check
     - V6 to M9
     - V7 to M9
   * - router and antenna violations
     - 0, 0
     - 0, 0

The masks that change in the merged layout are M1 to M7 and V1 to V6. Every
base layer, fill included, and V7 to M9 stay as released; sign-off's frozen
check (``keep`` ports, pins, pin order, outline, clock tree, placement and
base layers) passes at both levels. At the top sign-off counts 96 nets
rerouted against the 98 whose wiring or pins differ between the two DEF
files: 53 release nets changed and 45 new nets. Two of the new nets,
``eco_old_dec_applied`` and ``eco_old_dec_free``, are the outputs of the
decoder cells ``_325_`` and ``_320_``, which the patch leaves without load;
they have one pin and no wire, and are the only two of the 98 without wire
in either layout, which would account for the difference (read from the DEF
files of sign-off's frozen check; sign-off lists no nets, so this is our
reading, not its own). Group
5's tie-low net lost all its loads to the patch and its wire with them; it is
one of the 53.

Report lines (``build/eco/LEVEL/eco.rpt``)::

    hvn_switched
    == cells added 0, removed 0, resized 0, moved 0
    == wires of other nets changed 0
    == router violations 0, antenna violations 0
    == layers with added or removed wire: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    hvn_top
    == cells added 0, removed 0, resized 0, moved 0
    == wires of other nets changed 0
    == router violations 0, antenna violations 0
    == layers with added or removed wire: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Used spare flops and chains
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - spare flop
     - register
     - clock at SS
     - chain, length
   * - ``hvn_top``
     - ``spare_g5_flop1``
     - ``tab_plain`` of lane 0
     - 354 ps
     - 0, 883
   * - ``hvn_top``
     - ``spare_g5_flop0``
     - ``tab_plain`` of lane 1
     - 353 ps
     - 2, 883
   * - ``hvn_top``
     - ``spare_g21_flop0``
     - ``u_cfg_decoder.control_armed``
     - 356 ps
     - 4, 883
   * - ``hvn_switched``
     - ``spare_g1_flop0``
     - ``tab_plain`` of lane 2
     - 219 ps
     - 13 (partition 0), 841
   * - ``hvn_switched``
     - ``spare_g26_flop0``
     - ``tab_plain`` of lane 3
     - 225 ps
     - 14 (partition 1), 841

Every used flop is a late one from the candidate table of spare flop clock
arrivals (``build/eco/LEVEL/spare_flops.tsv``, design review T2 and T3). The
top has eight chains of 883 and five of 882, the partition two of 841 and one
of 840, so a pattern still loads in 883 shift cycles. The scan shift run on
the changed netlists prints these lengths and shifts every chain with
``pc_sw_iso`` at 0 and 1.

Timing, power and IR drop
-------------------------

Release 2.1 against release 2.0, both from the release run (sign-off at SS
for setup, at FF for hold, in every mode; flat timing across both levels;
power and IR drop at SS):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hvn_switched`` 2.1 (2.0)
     - ``hvn_top`` 2.1 (2.0)
   * - setup, func and func_off
     - +4.5 ps (+2.8)
     - +6.0 ps (+8.4)
   * - hold
     - +8.7 ps (+8.4)
     - +4.6 ps (+5.4)
   * - shift setup at SS
     - +2633.1 ps (+2645.9)
     - +265.5 ps (+265.5)
   * - flat timing, setup at SS and hold at FF
     - (both levels)
     - +6.0 ps (+6.4) and +4.7 ps (+4.7); shift hold at FF +6.8 ps (+7.1)
   * - power at SS (estimate)
     - 91.83 mW (91.83)
     - 191.16 mW (191.15)
   * - IR drop at sign-off (estimate)
     - 0.38% (0.38%)
     - 1.35% (1.35%)
   * - IR drop summed over both levels (estimate)
     - ``VDD_SW`` 0.56% (0.56%)
     - ``VDD`` 1.35% (1.35%), ``VSS`` 1.41% (1.41%)
   * - sign-off clock skew
     - 173.8 ps (173.8)
     - 168.6 ps (168.6)
   * - longest scan chain, shift cycles
     - 841 (840)
     - 883 (883)

The partition's worst setup path runs from ``map_class[2]`` into the class
lookup (``class_select[3]``), as in release 2.0; none of its nets is among
the rerouted ones, and why it reads 1.7 ps better was not traced. The top
loses 2.4 ps of setup to the change: its worst path runs from the decoder's
``count`` register through ``apply_table`` and two spare cells of group 21
into ``write_bank``. Its worst hold, +4.6 ps, is at release 2.0's register
``g_lane[1].u_lane.drained``, where release 2.0's worst was +5.4 ps at a lane
1 decoder port. Power rises by 0.01 mW at the top.

Sign-off report lines, release run::

    SIGNOFF PASS hvn_switched: 27 passed
    SIGNOFF PASS hvn_top: 29 passed
    SIGNOFF PASS hvn_switched_eco: 29 passed
    SIGNOFF PASS hvn_top_eco: 30 passed
    PASS  frozen       13 of 13 items passed (hvn_switched_eco)
    PASS  frozen       11 of 11 items passed (hvn_top_eco)


Verification
------------

The bench runs on the patched sources pass in both ECO sign-offs, with the
lane control cases in ``htab`` (run record Lane control bench on release 2.0
and 2.1). The patch generator's random-pattern comparison of every register
input finds 0 of 4,231 (partition) and 0 of 14,561 (top) sinks differing.
Sign-off's equiv and rtl checks pass at both levels. The equivalence tool
proves both changed netlists equal to the patched RTL from their resets
(``make eco-equivalence``), with release 2.0's synthesis stages read as
hints ahead of the patched RTL's. Release 2.0's top netlist, which lacks the
patch, is reported not equivalent to the patched RTL by the same job (exit
1, first difference at ``dec0_ready``).

What happened on the way
------------------------

- The first generated top patch missed setup at SS by about 500 ps: its
  decoder gates were placed by wire length alone, up to 57 um from their
  loads, and chains of x1 spare gates over such wires take 100 to 200 ps a
  hop. The decoder took a register for the arming (T5), its late paths a
  cell each in group 21, and the generator a timed assignment in rounds.
- A spare flop stitched beside ``u_cfg_decoder.count[0]`` took that
  register's output, which also feeds the decoder's logic, 42 um away and
  slowed ``apply_table`` by 50 ps. Used flops now join a chain where the scan
  net feeds no logic.
- The partition's patch first tapped ``wr_addr[0]`` and ``wr_kind[1:0]`` on
  the ports' own nets, and sign-off's port buffer check failed; a top patch
  tapped a hold buffer's output and a flop's own output 100 um away, and
  sign-off's slew check failed (0.398 ns against 0.32 ns). The generator
  taps neither ports' nets nor hold buffers', and the top's lanes read the
  release's strong copies of the write bus.
- The partition's equivalence run with free registers found no relation for
  the new register, whose reset value is 1; it now starts from the reset.
- The top's equivalence run, with the patched RTL's synthesis stages as its
  only hints, found no relation between the registers within 900, 1,800 or
  2,400 s, also with unset registers chosen after the reset and with the used
  flops named as their RTL registers, and was first listed as open. The
  changed netlist is release 2.0's netlist with the patch, so the search now
  reads release 2.0's stages too, and proves the top in about two minutes
  under the release's budget of 1,800 s (with 900 s it again found no
  relation).

Layout pictures
---------------

Drawn by ``make runs/hvn_top_eco_routed.png runs/hvn_switched_eco_routed.png``
(``flow/picture.py``) from the changed ``eco.def`` of the release run of
commit a6bcb4e; the picture of the top was redrawn from it after the run
record first landed, since the committed one still showed an earlier trial
of the patch. Release 2.0's pictures, ``runs/hvn_top_routed.png`` and
``runs/hvn_switched_routed.png``, equal a redraw from the same run's
``9_final.def``. At this scale the change is nearly invisible: against
release 2.0's pictures, 6 of the top's 277,120 pixels differ and 142 of the
partition's 144,000 (counted on the committed PNG files).

.. image:: hvn_top_eco_routed.png
   :width: 480

.. image:: hvn_switched_eco_routed.png
   :width: 320

Targets
-------

The change was held to these targets in the release run of commit a6bcb4e,
with release 2.0's figure in parentheses. Release 2.0's targets (run record
Release 2.0) hold for release 2.1 wherever this table gives none.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1 (release 2.0)
     - status
   * - metal only
     - no cell added, removed, resized or moved; base layers, pins, pin
       order, outline and clock tree as released
     - 0, 0, 0, 0 at both levels; the frozen check passes (13 and 11
       items); 39 and 98 nets rerouted, the patches' own count
     - met
   * - spare cells
     - decoder and lanes 0 and 1 on ``VDD`` spares, lanes 2 and 3 on
       ``VDD_SW`` spares
     - 45 of 370 at the top in 9 groups, 20 of 300 in the partition in 4
     - met
   * - setup at SS, ``func`` and ``func_off``
     - slack at least 0
     - partition +4.5 ps (+2.8), top +6.0 ps (+8.4)
     - met
   * - hold at FF
     - slack at least 0
     - partition +8.7 ps (+8.4), top +4.6 ps (+5.4)
     - met
   * - scan chains
     - within one flop in a domain, at most 900
     - 8 of 883 and 5 of 882, 2 of 841 and 1 of 840; 883 shift cycles (883)
     - met
   * - scan shift setup at SS
     - slack at least 0
     - partition +2633.1 ps (+2645.9), top +265.5 ps (+265.5)
     - met
   * - flat timing across both levels
     - slack at least 0 in every mode at SS and FF
     - setup +6.0 ps (+6.4), hold +4.7 ps (+4.7), shift hold +6.8 ps (+7.1)
     - met
   * - power at SS (estimate)
     - none
     - 91.83 mW partition (91.83), 191.16 mW top (191.15)
     - estimate
   * - static IR drop (estimate)
     - top 2.0%, partition 0.4%, 3% summed at 1.25 times peak
     - 0.38% partition, 1.35% top; summed 1.35% ``VDD``, 0.56% ``VDD_SW``,
       1.41% ``VSS`` (as 2.0)
     - met
   * - equivalence with the patched RTL
     - proved at both levels
     - sign-off's equiv and rtl checks and the equivalence tool pass at both
       levels
     - met
   * - mutants, coverage on the patched RTL
     - 26 of 30, 14 of 20; 90% lines and branches
     - top 28/30, 18/20, 99.3%, 98.9%; partition 30/30, 20/20, 100%, 100%
     - met
   * - own checks on the changed layouts and netlists
     - clamps, isolation, scan shift, floorplan with used spares, SLVT,
       power intent, four-state reset
     - all pass in ``make signoff``
     - met

Every row is met, and the design review's findings T1 to T10 are closed.
Two points differ from the change's request and stand. The frozen table's
``layers`` key names the held layers (V6 to M9 in the partition, V7 to M9 at
the top) and not the touched ones, because sign-off holds the layers that
the key names (T6). The decoder takes a third always-on spare flop beyond
the two planned (T5).

Weaknesses and what went unchecked
----------------------------------

- Release 2.0's weaknesses stand, since a change in metal cannot mend them:
  spare flops hang on ungated nets above the register leaves (sign-off clock
  skew 168.6 ps at the top and 173.8 ps in the partition, about 50 ps for
  the other registers), the partition's worst clock slew is 59.9 ps against
  60 ps at a spare flop, and the margins are small.
- Top setup is +6.0 ps and hold +4.6 ps, on paths through the change's
  cells in group 21 and on release paths.
- Power and IR drop rest on the assumed macro power and typical-only memory
  views and are estimates.
- A change of isolation or switched reset between a packet's last byte and
  its write is not in the bench (run record Lane control bench on release
  2.0 and 2.1).
- The top's equivalence proof needs release 2.0's synthesis stages as hints
  and the release budget of 1,800 s. With 900 s it finds no relation.
