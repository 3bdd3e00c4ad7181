Closing the top's timing and electrical misses
==============================================

The first whole sign-off of the top (sources of fd2d5d4) missed setup at SS by 35.7 ps on 54 ends
and the slew limit at three pins of the east reset synchronizer copy. The CI flow gates read
-15.5 ps after placement and -33.8 ps after routing. We read the worst paths of that layout, found
four causes, and judged each fix at the clock tree and global route before running to the final
stage. The rows ``top-01`` to ``top-24`` of ``runs.csv`` belong to this record. Constraints,
budgets and the RTL are unchanged. Halfway through, the partition's closure and the sized power
grid came in from main, which moved the partition's edge and needed the second round of fixes
below.

Causes
------

**One tie cell for every reset copy.** The three pins over the slew limit are ``D``, ``SETN`` and
``RESETN`` of ``u_reset.u_data_sync``. They do not hang on ``rst_n`` but on the single
``TIEHIx1`` that synthesis left for the constant pins of all five reset synchronizer copies, 15
pins spread from the west edge to the east edge. Repair never buffers a tie net.

**Decoder port registers far from their pins.** Lane 0's ingress stood in the north half's
always-on channel (mean y 144 um against pins at 67 to 76 um), and lane 1's at the south edge
50 um east of the west edge. The copy ``u_reset.g_port[0]``, which gates ``dec0_ready`` and
``dec1_ready``, stood beside ``rst_n`` on the south edge, 90 um from those pins::

    u_reset.g_port[0].u_sync.u_second/QN (92.7,7.0)
    rebuffer11047/A (45.0,14.6)
    rebuffer21054/A (3.5,20.8)
    remap26322/B (3.4,59.1)
    dec0_ready                               -33.8 ps

The RTL gives every port group a synchronizer copy and reset-done register of its own so that
they can stand at the group's pins, but the flow never placed them there.

**Clock gate enables from the policy engine.** ``pe_vrd_ready`` reaches the clock gate of every
verdict queue entry through the bypass of an empty port (``vrd_push = incoming & ~bypass``). A
gate is clocked ahead of its registers by the tree below it, which spans the whole merger::

    pe_vrd_ready -> u_merger.g_vrd[1].u_queue.g_entry[6].u_gate.u_icg/ENA
      clock at the gate 150.1 ps, registers at about 300 ps, setup of ICGx1 R 66.7 ps
      arrival 884.5 ps, required 859.4 ps                                -25.1 ps

The queue's 90 registers spread over 128 x 59 um, since each bit sits by its own read mux. The
enable logic stood 100 um west of the pins, so the path also crossed the merger twice.

**The partition's clock pin.** The partition's decoder inputs need about 90 ps of hold inside it
at FF, and its ready outputs leave about 335 ps after its clock pin. That leaves the pin a window
of some 25 ps. The leaf was fed from the tree net nearest its aim by an estimate that leaves out
the wire to a far feed, and the pin landed anywhere from 90 to 173 ps against aims near 110 ps
(``top-06``, ``top-08``).

Fixes
-----

- Each constant pin of the reset copies gets its own tie cell at placement (15 ties).
- The registers of lane 0's and lane 1's ingress, each port group's reset copy, the switched
  reset synchronizer and the east data copy, and the 64 verdict queue gates are held at their
  pins through both global placements, then released for legalization. The clock tree moves each
  gate back among its registers, but the enable logic stays at the ``pe`` pins.
- At the top an output port buffer that repair sized below the port cell while its path had slack
  at placement gets the port cell's size in its own threshold before it is held (156 of them).
- Behind the tree, the 65 clock gates whose enables miss setup take the SLVT cell, whose setup
  time is about 20 ps shorter. On ``g_entry[12]`` of the routed ``top-07`` that alone moved the
  enable from -21.1 ps to +1.4 ps.
- The partition's leaf is tried on the eight best feeds and on the clock port's own net with four
  leaf cells, and kept on the pair whose measured arrival is nearest the aim. The aim is the
  registers' mean less the partition's tree plus 12 ps, midway between ``top-09`` (pin at 90 ps,
  inputs -3.6 ps) and ``top-10`` (pin at 123 ps, ``dec3_ready`` -4.8 ps).

Tried and dropped:

- Timing every clock gate ahead of its registers at placement (``top-02``). The placer then moved
  the gates to their enable logic, and the enables missed by 98 ps on global routes.
- More margin and every small gain in the routed repair gained 1 ps at most (``top-05``,
  ``top-12``).
- Locking the verdict queue gates at the ``pe`` pins through the clock tree grew the trees below
  them, and global routes read -32.3 ps against -19.8 ps (``top-13``).
- Choosing the partition's feed by its boundary slack before repair put the pin at 90 ps, since
  those slacks are not yet the routed layout's (``top-08``).

Results on the first base
-------------------------

The final flow report of ``top-11``::

    == cells 49449, cell area 7937 um2, macros 37199 um2, core 51359 um2, utilization 87.9%
    == router violations 0, antenna violations 0
    == setup ss: worst 4.4 ps, tns 0.0 ps
    == hold ff: worst 11.1 ps, tns 0.0 ps
    u_merger.g_vrd[0].u_queue.g_entry[6].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)  4.41 (MET)
    dec3_ready (output)                                                         5.24 (MET)

The sign-off command's timing, placement and routing groups on that layout
(``--only timing,placement,routing``)::

    pass setup/func/SS: 0.002648 ns (at least 0), pe_vrd_ready to u_merger.g_vrd[0].u_queue.g_entry[6].u_gate.u_icg/ENA
    pass output_setup/func/SS: 0.03873 ns (at least 0), u_reset.g_port[1].u_sync.u_second/QN to dec3_ready
    pass hold/func/FF: 0.011027 ns (at least 0), dec0_data[0] to g_lane[0].u_lane.u_ingress.spare_q[0]$_SDFFE_PP0P_/D
    pass slew/func/SS: 0 pins over; worst u_merger.g_vrd[0].u_queue.g_entry[12].value[71]$_SDFF_PP0_/SE 0.2862 ns (at most 0.32)
    pass port_skew/func/SS/clk: 0.021881 ns (at most 0.04), 0 of 752 port registers over
    SIGNOFF FAIL hvn_top (not signed off): 8 passed; failed: slack, electrical

Every item of slack and electrical passes, in func, func_off and shift at every corner. The two
groups fail only on the pending rows that now have nothing under them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (fd2d5d4, ``route-12``)
     - After (``top-11``)
   * - placed setup at SS, ideal clocks
     - -15.5 ps
     - +26.1 ps
   * - setup at SS on global routes
     - -47.5 ps
     - -19.8 ps
   * - setup at SS, routed and extracted
     - -33.8 ps, TNS -0.60 ns
     - +4.4 ps
   * - hold at FF, routed and extracted
     - +3.5 ps
     - +11.1 ps
   * - sign-off setup at SS, func and func_off
     - -35.7 ps on 54 of 24,643 ends
     - +2.6 ps
   * - sign-off hold at FF
     - +6.6 ps
     - +11.0 ps
   * - sign-off slew at SS
     - 3 pins over, worst 322.1 ps
     - 0 pins over, worst 286.2 ps
   * - router markers
     - 0
     - 0
   * - cells, cell area, SLVT share
     - 49,454, 8,015 um2, 16.4%
     - 49,449, 7,937 um2, 15.9%

After the merge
---------------

The partition's new views hang its ingress and class-map byte registers on early leaves, and the
top has a new grid. Rebuilt on them, the top missed again (``top-14``): setup -16.6 ps at
sign-off on a verdict queue gate, and three clamp inputs over the slew limit::

    fail slew/func/SS: 3 pins over; worst u_clamp_merger.g_bit[164].u_and/A 0.3399 ns (at most 0.32)

- **Partition edge.** At the aimed pin the partition's inputs read -40.8 ps and its outputs
  +25.0 ps after the first repair behind the tree. The pin is now moved once the edge is
  repaired, to the feed and leaf cell with the best of the two. Each ps of hold that the inputs
  lack against 10 ps at FF counts as 1.7 ps of their setup, since a hard floor at 10 ps left
  ``top-18`` at -41.2 ps in and +14.0 ps out.
- **Clamps.** The placer pulled clamps toward their loads, up to 136 um from the partition pins,
  on nets that may carry no buffer. Every clamp is now held beside its pin through global
  placement. That cut 2,900 cells and gave the edge 14 ps (``top-16``).
- **Routed repair.** At the top it aims 6 ps past zero over four rounds and takes small gains,
  which closed the gate enables of ``top-14`` (-8.7 ps to -5.9 ps, ``top-15``).

The same scripts placed the top differently from the floorplan on: ``top-16`` reached -3.6 ps
and ``top-18`` -14.5 ps, with the verdict queue gates worst in the latter.

The build of ``5998278`` (``top-19``) and the sign-off command's timing, placement and routing
groups on it::

    == cells 47632, cell area 7859 um2, macros 37199 um2, core 51359 um2, utilization 87.7%
    == router violations 0, antenna violations 0
    == setup ss: worst -13.4 ps, tns -62.9 ps
    == hold ff: worst 9.0 ps, tns 0.0 ps
    fail setup/func/SS: -0.008859 ns (at least 0), pe_vrd_ready to u_merger.vrd_used[0][4]$_DFF_P_/D; 6 of 24643 endpoints miss, by 0.03266 ns in all
    pass hold/func/FF: 0.006759 ns (at least 0), dec0_last to g_lane[0].u_lane.u_ingress.take_last$_SDFF_PP0_/D
    fail slew/func/SS: 7 pins over; worst max_length75596/A 0.3565 ns (at most 0.32), u_merger.g_vrd[3].u_queue.g_entry[0].u_gate.u_icg/SE 0.3565 ns (at most 0.32)
    pass port_skew/func/SS/clk: 0.028398 ns (at most 0.04), 0 of 750 port registers over
    SIGNOFF PARTIAL hvn_top (not signed off): 8 passed; open: slack, electrical

The same results hold in func_off, and shift passes setup and hold. The seven pins over the slew
limit are on the test enable tree of the merger's verdict queues, which the functional
constraints hold constant, so no repair on the top sees it. Repairing it the partition's way, with
the case analysis lifted and 15% in hand, changed nothing behind the tree and cost 180 ps of
setup on global routes, where it repairs every net (``top-20``).

.. list-table::
   :header-rows: 1

   * - Figure
     - fd2d5d4 (``route-12``)
     - first base (``top-11``)
     - merged base (``top-19``)
   * - sign-off setup at SS, func and func_off
     - -35.7 ps, 54 ends
     - +2.6 ps
     - -8.9 ps, 6 ends
   * - sign-off hold at FF
     - +6.6 ps
     - +11.0 ps
     - +6.8 ps
   * - sign-off slew
     - 3 pins over (322.1 ps)
     - none over
     - 7 pins over (356.5 ps)
   * - routed setup at SS in the flow
     - -33.8 ps
     - +4.4 ps
     - -13.4 ps
   * - cells, cell area
     - 49,454, 8,015 um2
     - 49,449, 7,937 um2
     - 47,632, 7,859 um2

Later clocks for late port ends
-------------------------------

On the build of ``5998278`` two misses were left, and neither comes from the placement.

- **Gate enables.** A verdict queue gate is clocked about 140 ps ahead of its 90 registers, and
  its enable from ``pe_vrd_ready`` crosses the merger with two slew buffers near its end. The
  registers behind each missing gate had 110 to 370 ps of setup on their own launch paths and 16
  to 18 ps of hold at FF, so the gate's clock pin could move later at little cost.
- **Test enable slews.** After the tree ``rebuffer209`` of the test enable tree was a ``BUFx3``
  and ``rebuffer199`` a ``BUFx5``. The routed repair turned both into ``HB1xp67`` and moved loads
  between their nets. The functional constraints hold ``scan_en`` at 0, so no repair checks the
  slew there::

      6_cts           rebuffer209 BUFx3_ASAP7_75t_R    14 loads, worst 47.7 ps (estimate)
      8_detail_route  rebuffer209 HB1xp67_ASAP7_75t_R   6 loads, worst 369.7 ps

Two steps were added to the clock tree stage of the top:

- After the first repair behind the tree, every clock gate or register reached from an input port
  with under 15 ps of setup gets a ``BUFx2`` on its clock pin, in the SLVT, LVT or RVT
  flavour, whichever comes first in that order to lift it to 15 ps. The buffer is only kept where the registers it clocks keep 30 ps on their launch
  paths and those on port paths stay within 20 ps of the registers' mean, and the repair that
  follows pads hold. In ``top-21``, 27 ends took such a buffer (21 to 27 ps later), among them
  most verdict queue gates. The ``vrd_used`` counters and the lane ingress registers are port
  registers already late against the mean, so they kept their clocks.
- With the case analysis lifted for the moment, each buffer of the test enable tree whose loads
  see over 160 ps (half the limit) is made one size stronger until they do not, and the tree's
  buffers and nets are then marked do-not-touch for every later repair. That took 60 size steps
  over 1,091 buffers.

``top-21`` is the flow of ``cd78311`` from ``top-19``'s placement. The flow's final report and the
sign-off command's slack, clocks, electrical, placement and routing groups::

    == cells 48667, cell area 7860 um2, macros 37199 um2, core 51359 um2, utilization 87.7%
    == router violations 0, antenna violations 0
    == setup ss: worst -4.6 ps, tns -12.7 ps
    == hold ff: worst 11.9 ps, tns 0.0 ps
    pass setup/func/SS: 0.009198 ns (at least 0), pe_vrd_ready to u_merger.g_vrd[1].u_queue.g_entry[6].u_gate.u_icg/ENA
    pass hold/func/FF: 0.007378 ns (at least 0), dec2_valid to u_switched/in_valid[0]
    pass port_skew/func/SS/clk: 0.023973 ns (at most 0.04), u_merger.g_vrd[0].u_queue.head_data[28]$_SDFF_PP0_/CLK at 0.2547, mean 0.2787; 0 of 750 port registers over
    pass slew/func/SS: 0 pins over; worst rebuffer937/A 0.1611 ns (at most 0.32)
    PASS  clocks       15 of 15 items passed
    SIGNOFF FAIL hvn_top (not signed off): 3 passed; failed: slack, electrical

Every item of slack and electrical passes in func, func_off and shift. The two groups fail only
on the pending rows ``hvn_top:slack:setup/func/SS``, ``hvn_top:slack:setup/func_off/SS`` and
``hvn_top:electrical:slew/*``, under which nothing fails now.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-19``
     - ``top-21``
   * - sign-off setup at SS, func and func_off
     - -8.9 ps, 6 ends
     - +9.2 ps
   * - sign-off hold at FF
     - +6.8 ps
     - +7.4 ps
   * - sign-off slew at SS
     - 7 pins over, worst 356.5 ps
     - none over, worst 161.1 ps
   * - sign-off port skew
     - 28.4 ps
     - 24.0 ps
   * - setup at SS after the tree, estimated
     - -29.6 ps
     - -20.9 ps
   * - routed setup at SS in the flow
     - -13.4 ps, TNS -62.9 ps
     - -4.6 ps, TNS -12.7 ps
   * - cells, cell area
     - 47,632, 7,859 um2
     - 48,667, 7,860 um2

The 1,035 extra cells are mostly hold buffers behind the later gates.

The result depends on the path that repair takes after the tree, and small changes to the step
moved the flow's figure by 11 ps:

- A 30 ps port window (``top-22``) made no other end eligible, since the fastest buffer adds 21 ps
  and the room left was under that. The layout was the same as ``top-21``.
- The head gate of ``g_vrd[1]`` took a buffer in ``top-21`` and lost 3.3 ps at the tree, because
  its enable also comes from its own registers. Keeping a buffer only where the measured slack
  rises (``top-23``) dropped that one buffer, and the flow then read -15.5 ps after routing, on
  the gates that kept their clocks for want of room and on ``vrd_used[0][4]``. The sign-off
  command read -4.8 ps there on 2 ends (``pe_vrd_ready`` to ``vrd_used[0][4]``), and no pin over
  the slew limit.
- The same with a 25 ps aim in place of 15 ps (``top-24``) gave 39 later clocks and -15.4 ps.

Neither was kept.

Open and unchecked
------------------

- The flow itself still reads -4.6 ps at SS on five verdict queue gates. ``g_entry[2]`` of
  ``g_vrd[1]`` and the head gates of ``g_vrd[0]`` and ``g_vrd[2]`` kept their clocks, since the
  port registers behind them left 6 to 14 ps of room against the 21 ps of the fastest buffer.
  ``g_entry[6]`` took 26 ps and lost it again on routes, and the head gate of ``g_vrd[1]`` gained
  nothing. The sign-off command reads the same ends with 9 ps to spare.
- Ends whose registers are port registers, such as ``vrd_used`` and those head gates, have no
  cure in this step. A buffer of about 10 ps, or a feed from a later tree net, would fit some of
  them.
- The committed step keeps a buffer where the end does not gain (the head gate of ``g_vrd[1]``).
  The fix for that gave a worse draw (``top-23``) and is not in.
- The pending rows of the top (``hvn_top:slack:*``, ``hvn_top:electrical:slew/*`` and the two
  CI flow gates) still give the causes of fd2d5d4. The slack and slew rows now have nothing under
  them, and the route gate needs the figure above.
- ``top-21`` was placed once, from ``top-19``'s placement. Other placement draws were not run
  through the new steps, and ``top-23`` shows that a small change can move the sign-off figure
  by 14 ps (+9.2 ps to -4.8 ps), so the margin is not assured on the next draw. The test enable
  tree stayed clean in both.
- The do-not-touch marks keep the test enable tree as the tree stage left it. Its slews on
  routed wires reached 161 ps, against 215 ps estimated before the resizing, so the 160 ps aim
  leaves about half the limit in hand.
- Flat timing across the partition's edge was not run on this layout.
- Only the slack, clocks, electrical, placement and routing groups were run. The whole sign-off,
  IR drop, DRC, LVS, equivalence and the gate-level runs were not run on these layouts, and
  ``runs/signoff.csv`` still holds older figures.
