Hand-off views of int-02
========================

We built every hand-off view of ``hvn_top`` with ``make handoff`` on the routed
databases of ``int-02`` (sources of commit 166e512), four threads a session. No
stage of the flow ran again. The run took about a minute and a half, most of it
in reading the SDC of each mode back at two corners.

Report lines::

    handoff: VDD 46 pins on M9
    handoff: VDD_SW 43 pins on M9
    handoff: VSS 134 pins on M9
    sdc: read hvn_top_shift.sdc, clk 5000.0 ps, 92 inputs, 165 outputs
    port views: func_off SS has other arcs than func on 1 pins, and the others are within 0.0 ps of func (scan_out[13] late)
    port views: 64 groups, largest difference between derated view and own timing 6.5 ps
    gds: PASS, build/hvn_top/9_final.gds, 47 lines in build/handoff/work/gds.txt
    doc/hvn_top.pins matches the routed top
    manifest: 17 files in build/handoff/manifest.txt

Findings
--------

The timing views write their input checks with the 5% on-chip variation
derate and their clock-to-output arcs without it. The input setup and hold of
every port group equal the top's own figures at SS and FF. The output arcs read
about 5% below (latest) and above (earliest) the top's own clock-to-output, and
agree within 6.5 ps once the derate is applied to them. The chip must therefore
derate the block's arcs as its own cells. We wrote that into the integration
notes and made no change to the views.

The constraints of each mode are written by the timer from the routed top, and
its driving cell lines name the SS library. We strip the library name, so that
the file does not depend on the SS library being loaded. Read alone in
OpenSTA against both final netlists, every file reads without a message at
both corners. An SDC with one added false path to a pin that does not exist
failed the read-back, as intended.

In ``shift`` OpenSTA leaves 17,002 endpoints untimed, because it passes no
clock edge through a clock gate whose test enable is held at 1. Sign-off times
them. We left the constraints as they are and noted
the trap for the chip.

The GDS check found two layers that the kit's layer map does not name: 235/0
with the die outline of each level and 31/0 with the 8 soft placement
blockages. Neither is mask data, and we left them in, since the GDS is the one
that signed off. A copy of the GDS with the partition's cell emptied failed the
check, as did the pin order check on a copy of the routed top with ``clk``
moved 0.54 um along the south edge.

.. list-table::
   :header-rows: 1

   * - check
     - good input
     - broken input
   * - pin order against the routed top
     - pass
     - fail (``clk`` moved)
   * - GDS against the layer map and the merged blocks
     - pass, two unnamed layers listed
     - fail (partition emptied)
   * - SDC read back alone at SS and FF
     - pass, 6 sessions
     - fail (false path to a missing pin)
   * - views against own port timing
     - pass, within 6.5 ps derated
     - fail (a pin removed from the view, a truncated port report)

Not checked
-----------

* The LEF abstract was read back in OpenROAD (260 pins, the supply pins with
  their 223 M9 shapes), but not used in a chip-level route.
* No chip-level timing run used the views with the chip's own derate and clock.
* The GDS has no layout for the memories, and no DRC or LVS ran on the
  hand-off copy beyond sign-off's on the same file.

fin-01
------

We ran ``make handoff`` and ``make clock-arrival`` on the final routed layout
``fin-01`` (layout sources of 1034a80). Only the partition's views, the GDS
and the hand-off files were rebuilt. The first run passed, but the budget
slacks that the router's session wrote read below sign-off at the inputs::

    budget  dec1_valid  input  -10.125916  59.668915
    budget  dec0_valid  input  -10.054382  45.753952

Sign-off passes the same layout (worst setup +7.4 ps at SS). The session read
the constraints before the parasitics and timed the router's own extraction,
so the port budgets counted from another reference register. We moved the
port timing into a new OpenROAD session (``flow/handoff_ports.tcl``) that
reads the routed timing step's SPEF, then the constraints, then the SPEF
again, and times the budgets with the board's driver. The constraints are
written the same way, and the handed-off SPEF and the clock arrival now use
that extraction. OpenROAD can neither replace nor unset a port delay with a
reference pin, so the session holds the budgets back during the zero-delay
pass. It also gives a slack to ports held constant, which we write as INF.

OpenROAD's own timing model left out the derate on the input checks (about
21 ps on every input setup), so the views stay with the router, now on the
same SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - router session
     - OpenROAD session
   * - worst input budget setup at SS
     - -10.1 ps (``dec1_valid``)
     - +6.3 ps (decoder, lanes 2 and 3)
   * - largest difference, derated view against own timing
     - 4.3 ps
     - 22.6 ps (verdict outputs at SS)

Not checked or open:

* The 22.6 ps difference between views and port timing on single output
  pins is not explained. The views come from the router's timer and the port
  timing from OpenROAD.
* The port budget slacks were not compared with sign-off endpoint by endpoint.
* The read-back of each SDC alone passed at both corners, but no broken-input
  case was run again, and the scan chains were not traced again.

Release 1.1
-----------

A review of release 1.0's hand-off found three faults that chip integration
would meet: the views' clock-to-output arcs left out the derates, and single
output pins still differed from the port timing by up to 22.6 ps after the
chip's derate; the shift constraints left 17,002 endpoints behind the clock
gates untimed when read alone in OpenSTA; and the scan chain lengths had not
been traced on the final netlists. We ran ``make handoff``, ``make
handoff-cases`` and ``make check-scan CHECK_STAGE=9_final SCAN_STAGE=9_final``
on the databases of release 1.0 (commit e5cb077), with four threads a session.
No stage of the flow ran again, and the GDS, LEF, netlists, SPEF, UPF, pin
order and clock arrival came out with the checksums of release 1.0.

Views
~~~~~

We first checked the two known traps. The views' constraints had no driving
cell, since every input setup in the views equalled the port timing within
0.2 ps, and each view was written in a session of one corner. Sorting the
differences by pin then showed that every output beyond 4 ps was one of the
117 that the router's model marks ``behind_joint_inputs``. The router times the
inputs of a gate that carry one signal as switching together, and sign-off
times them one by one. With that turned off in the views' session (a hook in
``tools/``), the largest difference with the chip's derate fell from 22.6 ps
to 3.7 ps. The input hold of the decoder ports of lanes 0 and 1, up to
14.1 ps off on single pins, came into line as well.

The remaining 3.7 ps sat on the outputs with the longest wire to their pin.
The first point of each output's load axis is the whole capacitance of its
port net in the SPEF (4.6929 fF for ``pe1_nrm_sid[4]``, whose ``*D_NET`` reads
0.00469292 pF), so the router's axis counts the block's own wire, while a chip
timer gives the table only the load outside. Read at 10 fF plus that first
point, every arc agreed within 1.1 ps.

The fix keeps the views with the router. ``scripts/view_arcs.py`` scales the
clock-to-output tables by the derates of the mode's handed-off constraints and
starts each output's load axis at the block's edge, and ``make handoff`` now
fails when any arc is more than 2 ps from the port timing. The tolerance is
derived in the integration notes. Report lines::

    view arcs: build/handoff/hvn_top_func_ss.lib, 330 late tables x 1.05, 330 early tables x 0.95, 663 load axes from the edge
    port views: func_off SS has other arcs than func on 1 pins, and the others are within 5.6 ps of func (scan_out[11] late)
    port views: 64 groups, largest difference between view and own timing 1.07 ps, tolerance 2 ps

Shift constraints
~~~~~~~~~~~~~~~~~

The handed-off shift file and ``constraints/hvn_top.sdc`` hold ``scan_en`` at 1
alike, and read alone in OpenSTA both leave the same 17,139 endpoints
unconstrained: 11,501 scan inputs and 3,328 data inputs of registers behind
the gates, 2,304 write data pins of memories and 6 scan outputs. The
difference lies in the cell library. Sign-off reads its
own copy of the kit's sequential library, in which the clock gates' falling
arc from ``CLK`` to ``GCLK`` has lost its condition on ``ENA`` and ``SE``, so
the clock passes a gate held open. With the kit's library, as a chip timer
reads it, no clock edge passes.

``scripts/gate_case.tcl`` now moves a case value that holds a clock gate open
from its port to the register pins that it holds. In ``shift`` that is
``scan_en``, which goes to the ``SE`` pins of the 13,991 scan flops, and the
508 gates then pass the clock. The read-back counts the unconstrained
endpoints of each mode at SS and FF and fails on any that
``flow/handoff_unconstrained.tsv`` does not list. The project's constraints
are unchanged. Report lines::

    case: 1016 clock gate enables, 508 held open
    case: scan_en moved to 13991 register pins, 0 enables still held open
    sdc: read hvn_top_shift.sdc, clk 5000.0 ps, 92 inputs, 165 outputs
    sdc: unconstrained 0 endpoints in shift, 0 of them unlisted
    sdc: unconstrained 1 endpoints in func, 0 of them unlisted

To see that nothing else changed, we timed the new shift file once flat in
OpenSTA with both SPEF files. Setup read 239.6 ps at SS and 570.8 ps at FF and
hold 12.1 ps at FF, at the same endpoints as sign-off (its SS hold, 23.9 ps,
comes from the partition's view and read 27.2 ps flat). The newly timed paths
from ``scan_en`` to the gates' test enables had 89.0 ps of hold slack at FF and
549.5 ps of setup slack at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - largest difference, view against own timing, no chip derate
     - 32.2 ps (``pe_vrd_data[33]`` latest, SS)
     - 1.07 ps (``pe1_nrm_sid[3]`` latest, SS)
   * - the same with the chip's derate, as release 1.0 asked
     - 22.6 ps (verdict, SS)
     - no derate asked
   * - arcs beyond 2 ps, four views
     - 1,438
     - 0
   * - unconstrained endpoints in ``shift``, SS and FF
     - 17,139, 17,139
     - 0, 0
   * - unconstrained endpoints in ``func`` and ``func_off``
     - 1 (not checked)
     - 1, listed with its reason

Both checks were seen to fail. ``make handoff-cases`` feeds the comparison the
router's models as written, before ``view_arcs.py``, and the read-back the
shift file with ``scan_en`` still held at its port::

    FAULT func_off SS: pe1_nrm_sid[4] late 590.0 ps in the view, 622.5 ps own, 32.4 ps apart
    sdc: unconstrained 17139 endpoints in shift, 17139 of them unlisted
    sdc: FAULT unconstrained scan_out[2]
    hand-off cases: the router's own models and the port-held shift constraints fail

Release 1.0's views, compared with the same check, failed on 1,438 arcs.

Scan chains
~~~~~~~~~~~

The scan shift run traced all 16 chains through both final netlists (13,991
scan flops, all on chains) and shifted each with ``pc_sw_iso`` at 0 and at 1::

    chain 4: 1433 flops, 1433 inversions
    chain 8: 315 flops, 315 in the partition, 339 inversions
    scan flops: 13991, on the traced chains: 13991
    FIGURE longest_chain 1434
    FIGURE failures 0

The chain table is in the integration notes.

Not checked or open:

* No chip-level run read the views or the constraints. The flat OpenSTA
  session on the shift file ran by hand and is not part of ``make handoff``.
* The clock tree path and minimum period arcs of the views were left as the
  router wrote them and are not compared with the block's own timing.
* The partition's views, which the top's sign-off reads, come from the same
  router model. They have no outputs behind gates timed together, but their
  clock-to-output arcs were not checked for the derate and the load axis. Flat
  timing across both levels passes in every mode, which covers those paths.
* The comparison uses the port timing of OpenROAD, which equalled sign-off at
  every endpoint of the functional mode on this layout. The port budget slacks
  were still not compared with sign-off endpoint by endpoint.
