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
