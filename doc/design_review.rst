Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. They worked concrete cases through it
and reported only faults they could show. Each fault of the first round was
fixed before design work. A second review of the fixed plan found four more (S1 to S4).
A review of the signed-off top found F1, which changed the merger's ports. F2
and F3 were found in the flow's own timing checks during closure and changed
scripts only. A review of release 1.0's hand-off found H1 to H4, which changed
the hand-off scripts and notes only and were fixed for release 1.1. The
plans of releases 2.0, 2.1 and 3.0 had reviews of their own, whose findings
are given in the last three sections. The section on release 2.1 also holds
what the making of that release found.

The status column gives the state of each cover on the final sources (RTL of
commit 0746ba8, flow of commit 1034a80). The eleven testbench runs pass at both
levels. Both levels were routed in two placement draws, ``fin-01`` at the
flow's density of 0.68 and ``draw2-01`` at 0.70, and each draw was signed off
whole. In both, every check passed at the partition, and every check passed at
the top except the comparison with the figures recorded at the third sign-off
(cell area or synthesized cells, and wire length). The fourth whole sign-off, which records the figures, ran on ``fin-01``
with the eleven runs and ends in SIGNOFF PASS at both levels (run record Fourth
whole sign-off of both levels).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 17 17

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - Every lane carries streams A and B with 4-byte values in runs of two
       (A1 A2 B1 B2 A3 A4 B3 B4). Eight verdicts become ready at edges 12 and
       14 and the port drains one per cycle, so lane 3's B verdict leaves 12
       cycles after its last byte. Four lanes of one-byte values end four
       values per cycle, and a registered ready cannot see the last flag in
       time, so no admission scheme holds 10 cycles at full rate.
     - high
     - Verdicts are served oldest first. The interface specification states
       the latency contract (at most n + 3 value ends over all lanes in any
       n cycles). Outside it verdicts are late but complete and in order.
     - testbench run workload (latency figure within the contract), testbench
       run short_values (clustered ends and one-byte values: delivery, order,
       worst latency)
     - Run: ``workload`` and ``short_values`` pass at both levels, on RTL and
       on the synthesized and final netlists of both draws. The worst verdict
       latency in ``workload`` is 8 cycles.
   * - R2
     - ``pc_sw_iso`` (400 ps input delay) through a ready clamp to
       ``dec2_ready`` (520 ps output delay) needs 944 ps of an 800 ps cycle,
       and 824 ps to ``scan_out[15:8]``.
     - high
     - Clamps are enabled by always-on registers that sample ``pc_sw_iso``.
       The supply goes off at least two cycles after isolation.
     - sign-off timing in ``func``, testbench run power (outputs checked from
       the second cycle after ``pc_sw_iso`` rises)
     - ``power`` passes, with its test mode phase. Sign-off timing in
       ``func`` passes at both levels in both draws. Paths from ``pc_sw_iso``
       end on the isolation registers with +85.6 ps or more at SS
       (``fin-01``).
   * - R3
     - With a pipelined reset tree of P stages, ``decL_ready`` stays 1 for
       P + 1 edges after ``rst_n`` falls and bytes are taken in reset. At
       power-on the ready and valid flops are random until the tree resets
       them.
     - high
     - Every ready and valid output is gated by its domain's reset synchronizer
       output and by a reset-done register.
     - testbench runs reset_block, reset_switched and reset_both (assertion in
       mid-transfer, no transfer from then on, an access in the first cycle
       after release), gate-level runs from a random start
     - The three reset runs pass. The gate-level runs pass from all ones and
       from random starts 1 to 3 on the synthesized and final netlists of both
       levels in both draws. The four-state check passes on the final
       sources.
   * - R4
     - Lane 2, stream 9 has sent ``abc`` of ``abc%41def`` and is suspended with
       ``%4`` pending. The lanes are powered off and the context is lost, so
       after power-up ``1def`` is taken as a new value and the verdict covers
       only the tail.
     - high
     - ``pc_sw_idle`` also requires no stream in mid-value, empty write buffers
       and no pending table write. A switched reset alone abandons open values
       (no verdict, the next byte starts a value).
     - testbench run power (suspended streams keep idle low), testbench run
       reset_switched (abandon rule)
     - Run: ``power`` and ``reset_switched`` pass at both levels, at gate
       level too.
   * - R5
     - The class lookup split of 150 + 450 + 150 ps is 750 ps, 787 ps with 5%
       derate and 811 ps with uncertainty, before the 25 ps of driving cell in
       the partition's views. Lane 2's E2 register stood 130 um from the map.
     - medium
     - Each lane's E2 register stands beside the map, with the partition's pins
       on its south edge nearest it. The split becomes 80 + 430 + 150 ps.
     - placed timing at SS at both levels, flat timing across the hierarchy
     - Placed setup at SS is +45.3 ps at the top and +16.9 ps at the
       partition (``fin-01``). No class map path is among the ten worst ends
       that cross the partition's edge in flat timing. Those start at the
       ``dec2`` and ``dec3`` ports and reach -0.1 ps at SS in the router's
       timer (F3).
   * - R6
     - The decoder's 520 ps leaves 256 ps inside the block, not 280, and a port
       register may sit 30 ps from the mean clock arrival. Lane 3's ingress
       register at its engines, 145 um from its pins, had about 3 ps left.
     - medium
     - Port budgets are 256, 416 and 376 ps less skew. Every port register,
       including the ingress of lanes 2 and 3, stands next to its pin.
     - sign-off port budgets, the floorplan check of port register placement
     - Sign-off port budgets pass at both levels in both draws. The worst
       port path of the top is ``dec2_data[7]`` into the partition at +7.4 ps
       (``fin-01``), and ``dec2_valid`` at +1.8 ps (``draw2-01``). The floorplan
       check passes.
   * - R7
     - The 300 x 16 um boundary band (4,800 um2) was to hold about 3,700 um2 of
       cells, 78% local utilization and 89% with halos.
     - medium
     - The configuration decoder and the merger go into the free width of the
       south bank row. The band holds only the class map and the clamps and is
       sized from the map at 63%.
     - the utilization script (local density of the band), the congestion map
       read before routing
     - Run in changed form: the band holds no fence (run record Placed timing
       of both levels). On ``fin-01`` the floorplan check reads the band at
       40.6%, and global routing leaves no gcell over its full capacity at
       either level.
   * - R8
     - Idle was derived from a partition output. Every clamp gives 0, so idle
       read busy for the whole off period.
     - medium
     - The partition exports an active-high busy, and idle is computed and
       registered in the always-on domain.
     - isolation gate-level run (``pc_sw_idle`` = 1 throughout the off period
       with the partition outputs unknown), testbench run power
     - Run: ``power`` passes, and the isolation run passes on the final top
       netlist of ``fin-01`` with ``pc_sw_idle`` at 1 throughout.
   * - R9
     - A bank-row packet for lane 2 ends at cycle c and lane 2 pauses.
       ``pc_sw_rst_n`` falls at c + 4, the write reaches registers held in
       reset and is lost, yet ``pe_cfg_done`` pulses.
     - medium
     - Done or drop is decided in the cycle of the write from the lane's state
       then. A pending write keeps idle low.
     - testbench run reset_switched (reset between a packet's end and its
       write), testbench run config
     - Run: ``reset_switched`` and ``config`` pass at both levels.
   * - R10
     - ``pe_vrd_valid`` shows lane 2's verdict with ``pe_vrd_ready`` = 0. The
       next cycle the switched reset empties lane 2's queue and the valid falls
       without a transfer, breaking the handshake for lanes 0 and 1 too.
     - medium
     - A verdict or normalized byte already offered stays until taken. Only
       the entries behind it are dropped.
     - testbench run reset_switched with ``pe_vrd_ready`` and
       ``pe2_nrm_ready`` low, protocol assertions on every valid/ready port,
       testbench run backpressure
     - Run: ``reset_switched`` and ``backpressure`` pass with the port
       assertions in every run.
   * - R11
     - After power-up every flop of lanes 2 and 3 is random. An idle engine's
       clock gate stays closed through the switched reset, and its later-stage
       valid flops write a spurious verdict after release.
     - medium
     - The reset is ORed into every clock gate enable (tables excepted, see
       S1).
     - gate-level runs from a random start, testbench run power (power-up)
     - ``power`` passes. The gate-level runs pass from random starts 1 to 3
       and from all ones at both levels in both draws, with the RTL's
       assertions held off until reset has acted.
   * - S1
     - A reset without power loss cleared the accept flags and the class map
       while the SRAM tables survived. Verdicts then silently stopped matching
       the loaded rules.
     - high
     - Tables, the class map and the accept flags included, are never reset,
       and their clock gates have no reset term.
     - testbench run reset_block (values checked against the tables loaded
       before the reset, with no reload), testbench run reset_switched
     - Run: the three reset runs pass with no reload.
   * - S2
     - The clamp enables were scanned registers, so shifting the always-on
       chains opened and closed the clamps and corrupted the partition's scan
       outputs.
     - high
     - In test mode the clamp enables follow the ``pc_sw_iso`` pin.
     - the scan shift simulation through every chain, with random data in the
       always-on chains while the switched chains shift (8 to 15 up to
       release 1.1, 13 to 15 from release 2.0)
     - Run: ``power`` passes, and the scan shift passes through all 16 chains
       of the final netlists of ``fin-01`` with ``pc_sw_iso`` at 0 and 1.
   * - S3
     - The asynchronous assertion of ``pc_sw_rst_n`` changed ``dec2_ready`` and
       ``dec3_ready`` between clock edges while the decoder ran.
     - high
     - ``pc_sw_rst_n`` is synchronized on assertion too, and the handshake
       outputs are lowered from registers before the lanes enter reset.
     - testbench run reset_switched (assertion at several points within a
       cycle, checking that the ready outputs change only at clock edges),
       sign-off clock-domain crossing check
     - ``reset_switched`` passes with the edge check that every run carries.
       The sign-off crossing check passes at both levels in both draws, with
       both resets listed.
   * - S4
     - Eight verdict credits could not cover the ten-cycle credit loop. With all
       four lanes ending a value at edge 0 and lane 0 then ending a one-byte
       value every cycle, ``dec0_ready`` fell after edge 7, inside the latency
       contract. The case needs at least 12 entries.
     - medium
     - Sixteen verdict entries per lane.
     - testbench run short_values (that case, ``dec0_ready`` held at 1 and
       latency at most 10), testbench run workload
     - Run: the one-byte case of ``short_values`` passes.
   * - F1
     - The top signed off at +9.2 ps setup at SS on one placement only. Other
       placements read -4.8 ps, and the router's timer -4.6 ps, on verdict
       queue clock gate enables reached from ``pe_vrd_ready`` through the
       port's free term and the verdict choice. ``peL_nrm_ready`` reached the
       normalized queue's head gate and the credit mux in the same way.
     - medium
     - A one-word skid register at each of the five policy-engine ports. The
       merger sees the inverted skid valid flop as its ready.
     - placement of the top (run record Skid registers at the policy-engine
       ports), routing and sign-off of both draws (run record Fourth whole
       sign-off of both levels), testbench runs backpressure (queue bound
       without the skid word), reset_switched and workload
     - Routed and signed off whole in both draws. Every pe ready pin ends on
       its skid valid flop, at +148.3 ps or more at SS in ``fin-01`` and
       +113.4 ps or more in ``draw2-01``. The verdict queue gate enables now
       start at the switched reset synchronizer (+53.4 ps and +66.6 ps). Top
       setup at SS is +7.4 ps and +1.8 ps, hold at FF +12.1 ps and +11.4 ps.
       The eleven runs pass at gate level on ``fin-01``.
   * - F2
     - On the routed top of the third sign-off (sources of 166e512) the
       router's timer read -4.6 ps of setup at SS (TNS -12.7 ps) on five
       verdict queue gate enables, where sign-off read +9.2 ps, and +11.9 ps of
       hold at FF, where sign-off read +7.4 ps. The CI flow gate, the routed
       repair and the ECO stage decided on the router's figure. The flow read
       the constraints before any parasitics and with both corners loaded, so
       every input budget counted from a reference register 8 ps late. The
       router's extraction gave 9% more capacitance and no via resistance, and
       its timer counts output budgets from the reference's early arrival.
     - medium
     - A routed timing step extracts the final layout in OpenROAD with the
       vias' resistance and times one corner a session, with the constraints
       read behind the parasitics, as sign-off does. The CI flow gate takes
       setup and hold from it. The repair steps keep the router's timer.
     - run record Routed timing against sign-off (``timing-01``: every
       endpoint within 0.001 ps of sign-off), the CI flow gate
     - On the final layouts the step equals sign-off at both levels: top
       +7.4 ps setup and +12.1 ps hold in ``fin-01``, +1.8 ps and +11.4 ps in
       ``draw2-01``, partition +4.5 and +6.1 ps, and +4.4 and +0.6 ps. The
       router's own figures read -5.7 ps (TNS -11.2 ps) at the top and
       -0.1 ps at the partition in ``draw2-01``, so repair still works to a
       pessimistic setup figure.
   * - F3
     - After the third sign-off, flat timing in shift mode read 137.1 ps of
       setup at SS against the top's own 196.8 ps, beyond the 24 ps margin, on
       paths from ``scan_mode`` through the reset bypass to the pe outputs,
       which never cross the partition's edge. The router's timer takes the
       reference register's late arrival at launch and its early one at
       capture, which costs 44.9 ps at SS. Sign-off's timer gives it one
       arrival. The views and the reference's move (1.6 ps) were not the
       cause.
     - low
     - The check compares flat timing with each level timed alone in the same
       timer, on the same netlists and parasitics. Flat slack must still be
       positive. Because the router's timer read -0.1 ps flat on ``fin-01``,
       every session now runs in OpenROAD on the routed timing step's
       extraction, with the partition's SPEF joined into the top's.
     - run record Flat timing in scan shift mode, ``make flat-timing`` and
       its failing cases
     - On ``fin-01`` flat timing passes in every mode at SS and FF. Flat
       setup in func at SS is +4.3 ps at lane 2's ingress, against +7.4 ps and
       +4.5 ps for the levels alone, which equal sign-off. The router's timer
       had read -0.1 ps there (run record Flat timing in scan shift mode).

   * - H1
     - Release 1.0's Liberty views of the top carried the 5% derate on their
       input checks only, and the notes asked the chip to derate the arcs as
       its own cells. A chip that applies no derate to a model, as is usual,
       times the verdict and normalized outputs some 30 ps early at SS, and
       single outputs still differed by up to 22.6 ps after the derate.
     - high
     - The views take the block's own signed-off timing at each corner,
       derates included. The 22.6 ps came from the router timing gate
       inputs that carry one signal as switching together, and 3.7 ps more
       from a load axis that started at the port net's own capacitance.
       ``make handoff`` compares every arc with the block's port timing at
       SS and FF within 2 ps.
     - run record Hand-off views, section Release 1.1; ``make handoff-cases``
     - Largest difference 1.07 ps at SS on release 1.1's views; release
       1.0's views fail the check by up to 32.2 ps.
   * - H2
     - The shift constraints, read alone in OpenSTA against the final
       netlists, left 17,139 endpoints behind the clock gates untimed (the
       review counted 17,002), because a gate whose test enable is held at 1
       passes no clock there.
     - high
     - The hand-off's shift file holds ``scan_en`` at the scan flops' SE pins
       instead of its port, so the clock gates pass the clock. The read-back
       counts unconstrained endpoints per mode at SS and FF and fails on any
       that the block does not leave unconstrained by design.
     - ``make handoff``, ``make handoff-cases``
     - 0 unconstrained endpoints in shift, 1 by design in func and
       func_off (the first stage of the ``pc_sw_rst_n`` synchronizer).
   * - H3
     - The README named a tag that the repository does not keep.
     - low
     - Releases are named by commit in the README's release table.
     - README
     - Closed.
   * - H4
     - The integration notes said the chain lengths were not traced on the
       final netlists.
     - low
     - The notes give each chain's ports, length and domain from the scan
       shift run on the final netlists.
     - ``make check-scan`` on the final and ECO netlists
     - 16 chains: 1,434 flops (1,433 on chain 4) always on, 315 through the
       partition.

The review also recomputed the following and found them sound: the macro area
(25,527 um2) and a 300 x 200 um core at 63%, the 84 um banks in the two halves,
the next-state loop (481 ps left, 250 ps planned), hold on the loop, the 21-bit
context word, context macro traffic with runs of two, the normalizer's rule of
at most one output byte per input byte, the IR split of 2.0% and 0.4%, and the
pin counts on every edge and on the partition boundary.

Release 2.0 plan
----------------

The plan of the pin-compatible re-spin (spare cells and balanced scan chains)
was reviewed by working cases through the design as signed off. The review
recomputed the chain arithmetic and found it sound (5 x 883 + 8 x 882 =
11,471 always-on flops, 3 x 840 = 2,520 switched). Its findings carry their
own numbers, S1 to S5, apart from the second review's S1 to S4 above. The
status column gives the state on the release 2.0 layout (run record Release
2.0).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 17 17

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - S1
     - Spare scan flops with tied SE and SI fail the floorplan check (scan
       enable not from ``scan_en``, flops on no chain) and the scan shift
       run. Made before stitching, they would be taken onto the chains.
     - high
     - Spares carry the prefix ``spare_`` and are made after the chains are
       stitched. Both checks count an unloaded spare scan flop apart and
       still require every loaded scan flop on a chain.
     - ``make check-floorplan``, ``check-floorplan-final``, ``check-scan``
       on the final netlists; a spare flop given a load fails
       ``check-floorplan-cases`` and the scan case ``bad_spare_loaded``
     - Pass: the floorplan checks of the placed and final layouts count 60
       and 74 unloaded spare flops apart, and the scan shift run finds all
       13,991 loaded scan flops on the chains. Both broken cases fail.
   * - S2
     - The pin placer orders the top's pins from the netlist, which changes
       at the scan pins, so pins would move and the pin order check would
       fail.
     - high
     - Every top pin is placed from the committed pin order, one
       ``place_pin`` each with its layer and position. The file is not
       written again.
     - ``make check-pins`` on the final layout, ``check-pins-cases``
     - Pass: the routed top's pins equal ``doc/hvn_top.pins``, which is
       unchanged since release 1.0.
   * - S3
     - Thirteen always-on chains need ports 8 to 12, which were switched, so
       the test protocol cannot stay as handed over.
     - high
     - Switched chains on ports 13 to 15, and only ``scan_out[15:13]``
       clamped. The interface specification, chain table, testbench, UPF,
       clamp check and isolation run follow.
     - testbench run ``power``, ``make check-isolation``, ``check-clamps``,
       ``check-upf`` and their cases
     - Pass: ``power`` at both levels in sign-off; the isolation run
       shifts the 13 always-on chains with the partition isolated and
       ``scan_out[15:13]`` at 0; 215 clamp gates and 0 faults; power intent
       0 faults. The broken copies fail.
   * - S4
     - The nearest clock leaf in an engine channel is mostly an accept-word
       clock gate, which opens only on configuration writes, so a spare
       flop used as a lane register would never load in traffic.
     - high
     - Spare flops are clocked from the nearest leaf that the clock port
       reaches through buffers only.
     - ``make check-floorplan-final`` (no spare flop's clock passes a clock
       gate); a spare flop hung on a gated leaf fails
       ``check-floorplan-cases``
     - Pass: each of the 134 spare flops is clocked from the clock port
       through buffers only. The case on a gated leaf fails.
   * - S5
     - A later metal-only change that stitches a spare flop into a chain
       breaks the rule that lengths within a domain differ by one flop at
       most.
     - low
     - The balance rule binds release 2.0. A metal-only change stitches each
       spare flop that it uses into the chain of its strip and hands over
       the new lengths (integration notes, Spare cells).
     - the scan shift run and chain table of that release
     - Rule stated. Release 2.0 uses no spare, and its scan shift run holds
       the rule. For release 2.1 the strip alone could break it (T4 below).

The review left open whether a spare flop's tied D, SI and SE pins count as
unconstrained endpoints in sign-off or in the hand-off read-back.
It was settled on the first placed run and holds on the final layouts. The
tied pins are constant to both timers, so neither counts an endpoint there:
the sign-off's constrained check passes at both levels and the top's timed
endpoints fell from 75,311 to 75,296 with 74 spare flops added, and the
hand-off read-back of the delivered SDC finds 0 unconstrained endpoints in
shift and 1 in func and func_off, the same one as in release 1.1 (the first
stage of the ``pc_sw_rst_n`` synchronizer, listed by design). No constraint
was added for the spares.

Release 2.1 plan
----------------

The plan of release 2.1 (lane control in metal) was reviewed by working the
change through release 2.0's RTL, the interface specification and the spare
cells as released. Ordinary operation came out as planned. The pause and
drain give bytes before it the old setting and bytes after it the new one.
Write kind 3 does nothing in release 2.0's lanes. The control byte lands in
the decoder's address register and so reaches both levels on existing ports.
Drops for isolation and reset, and the reset value after power-up, are right.
The review's findings are T1 to T4. T5 to T10 were found while the change was
made, and each changed the patch, the patch generator or the sign-off
configurations.

The status column gives the release run of commit a6bcb4e (run record
Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 17 17

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - T1
     - A type-5 packet for lane 2 with control byte 0x03. The decoder arms
       lane 2's pause on the header, before the control byte arrives. With
       the reserved bits checked, the packet is dropped on its last byte
       while the pause is up: ``dec0_ready`` and ``dec2_ready`` fall for a
       cycle, ``pc_sw_idle`` dips, and the decoder's assertion that an armed
       packet is applied at its end fires.
     - high
     - Control bits 7:1 are reserved and ignored, never checked. A type-5
       packet is dropped on its header and length alone. In the patch a
       good header arms the lane and sets ``control_armed`` (T5), and the
       next byte applies the packet if it is the last. The decoder's two
       assertions on armed packets take the type-5 apply as well.
     - the lane control run of the bench on the patched sources, with a
       case of control byte 0xFF (applied as 0x01, one ``pe_cfg_done``, no
       pause beyond the write's own), with the decoder's assertions on in
       every run
     - Closed. The lane control run of the bench (``htab``, 21 steps, the control byte 0xFF among them) passes on the patched sources in both ECO sign-offs of the release run of commit a6bcb4e, and fails on release 2.0's RTL.
   * - T2
     - The plan compared the earliest spare flop with the earliest register
       (116 ps). Beside the latest registers a spare flop is up to 164.6 ps
       early in the partition and 168.6 ps at the top. A scan hop or a short
       path out of such a flop then misses hold at SS by up to about 120 ps,
       about four spare buffers, and no cell may be added.
     - high
     - ``make eco-patch`` tables the clock arrival of every spare flop at SS
       on release 2.0's routed tree (``spare_flops.tsv``), and each patch
       takes only flops at or after a bound (340 ps at the top, 215 ps in
       the partition). Two spare buffers stand ahead of each partition
       flop's D pin for hold at FF. The generator stitches a used flop where
       the scan net feeds no logic.
     - the candidate table, the trial ECO timing of the chosen round (SS
       and FF in ``func``, FF in ``shift``), sign-off hold in every mode at
       SS and FF of ``hvn_switched_eco`` and ``hvn_top_eco``
     - Closed. The used flops arrive at 219 and 225 ps in the partition and at 353 to 356 ps at the top. Sign-off hold passes in every mode at SS and FF in the release run of commit a6bcb4e: +8.7 ps in the partition and +4.6 ps at the top at FF, on release paths; the trial timing gives the patch's own worst hold at FF as +21.4 ps and +21.2 ps in ``func`` and ``shift``.
   * - T3
     - The partition's write-bus inputs leave about 320 ps inside the
       partition for a register at the mean arrival, and about 185 ps for a
       spare flop at 79 ps, against five or six x1 gate levels of write
       decode, hold mux and reset.
     - high
     - The registers of lanes 2 and 3 are late spare flops of groups 1 and
       26, drawn to the ``wr_valid[0]`` and ``wr_valid[1]`` pins, with
       their whole write decode in the same group. Only ``tab_plain``
       travels on to the normalizer.
     - partition setup at SS in the ECO sign-off, the trial ECO timing run
     - Closed. Partition setup at SS is +4.5 ps in the ECO sign-off of the release run of commit a6bcb4e, on a release path from ``map_class[2]``; the write-bus paths into the two flops keep more in the trial timing.
   * - T4
     - A used spare flop stitched into a chain of 883 gives 884 against 882,
       and both switched flops in one chain give 842 against 840. Either
       breaks the balance rule of the interface specification and fails its
       scan check.
     - low
     - Each used flop joins a different chain of the shortest length in its
       domain. The three always-on flops (T5) went into chains 0, 2 and 4,
       and the two switched flops into the partition's chains 0 and 1
       (chip chains 13 and 14).
     - the scan shift run on the ECO netlists, which prints every chain's
       length and fails beyond the rule (883 and 841 at most)
     - Closed. The scan shift run on the ECO netlists of the release run of commit a6bcb4e prints eight always-on chains of 883 and five of 882, and partition chains of 841, 841 and 840, and shifts every chain.
   * - T5
     - With the plan's two always-on flops, the decoder's arming, apply and
       drop came from spare gates behind the type-5 header decode. The
       spare groups nearest the decoder are one group 10 um away and four
       25 to 57 um away. The first generated patch of the top missed setup
       at SS by 497.5 ps at ``u_cfg_decoder.write_kind[0]``, through spare
       XOR2 cells 57.5 um from their loads (run record Metal-only ECO route
       of release 2.1, section Routed timing).
     - high
     - The decoder holds the arming of a type-5 packet in a register,
       ``control_armed``, on a third always-on spare flop (group 21, beside
       the decoder's registers). Apply, write kind and drop then come from
       registers. The cells on the late ``apply_table``, ``armed_next`` and
       drop paths are fixed to groups 21 and 30, one or two on each path.
       Cells that feed them late signals sit in group 15, and the rest
       further off, by how early their inputs settle. The third flop takes
       a third chain of 882 (T4).
     - routed timing of the top, sign-off setup and hold of ``hvn_top_eco``,
       equivalence of the top's ECO netlist with the patched RTL, the lane
       control run of the bench, the scan shift run
     - Closed. Sign-off setup of ``hvn_top_eco`` is +6.0 ps at SS in the release run of commit a6bcb4e, on ``apply_table``'s path through two cells of group 21 into ``write_bank``, and hold +4.6 ps at FF. The equivalence tool proves the top's changed netlist (T10).
   * - T6
     - The plan had the [frozen] table's ``layers`` name the layers that the
       change touches. Sign-off holds the layers that the key names, and
       every new pin lands a via from M1 to M2, while the generated patches
       reach M6 in the partition and M7 at the top. The frozen check then
       fails on the change's own wires (``fail layer/V5: 5 changes`` in the
       partition).
     - medium
     - ``layers`` names the layers above each level's changed ones, which
       must stay as released: V6 to M9 in the partition and V7 to M9 at the
       top. The changed masks are listed in the run record and the
       integration notes. The plan is corrected.
     - the frozen check of the ECO sign-off of both levels, the frozen check
       in CI
     - Closed. The frozen check passes 13 of 13 items in the partition and 11 of 11 at the top in the release run of commit a6bcb4e, holding V6 to M9 and V7 to M9.
   * - T7
     - The partition's patch took ``wr_addr[0]`` and ``wr_kind[1:0]`` from
       the input ports' own nets. Those ports then met logic with no buffer
       between, and sign-off's port buffer check failed.
     - medium
     - The generator never taps a port's own net and takes the nearest
       copy behind the port's buffer instead. It never taps a hold buffer's
       output either, since a hold buffer drives its net weakly on purpose.
     - sign-off's port buffer check on both ECO configurations
     - Closed. The electrical check, port buffers included, passes in both ECO sign-offs of the release run of commit a6bcb4e.
   * - T8
     - The partition's equivalence run, with its registers free as in
       release 2.0, found no relation for the new register ``tab_plain``,
       whose reset value is 1, and did not prove the ECO netlist.
     - low
     - ``make eco-equivalence`` starts the partition from its reset
       (``rst`` = 1), as the top starts from ``rst_n`` and ``pc_sw_rst_n``
       at 0.
     - ``make eco-equivalence`` (also in CI), sign-off's equivalence check
       of ``hvn_switched_eco``
     - Closed. ``make eco-equivalence-hvn_switched`` proves the partition's ECO netlist equal to its patched RTL (also in CI), and sign-off's equiv check of ``hvn_switched_eco`` passes.
   * - T9
     - The top's lane registers read the write bus from the decoder's own
       registers: lane 0's write enable took ``wr_valid[0]``'s flop output,
       whose other load is a hold buffer, 100 um away. Sign-off's slew check
       failed at SS (0.398 ns at the spare gate and 0.394 ns at the hold
       buffer's input, against 0.32 ns).
     - medium
     - The top's lanes read the release's strong copies of the write bus
       (the write kind's and address's buffered and inverted copies, lane
       0's own copy of its write valid), their write logic sits in groups
       11 and 12 between the decoder and the lanes, and lane 1's register
       input is driven by a spare buffer across the 75 um to its flop in
       group 5. The generator never taps a hold buffer's output.
     - sign-off's slew check of ``hvn_top_eco`` in every mode
     - Closed: the electrical check of ``hvn_top_eco`` passes.
   * - T10
     - The equivalence tool finds no relation between the registers of the
       top's ECO netlist and the patched RTL within its budget, where
       release 2.0's top proves in 9 s. A 2,400 s budget, unset registers
       chosen after the reset, and the used spare flops named as their RTL
       registers gave no answer either.
     - medium
     - The ECO netlist is release 2.0's netlist with the patch, not a
       synthesis of the patched RTL, so the search now reads release 2.0's
       synthesis stages as hints ahead of the patched RTL's, under the
       release's budget of 1,800 s. Hints guide the search and prove
       nothing.
     - ``make eco-equivalence-hvn_top`` (also in CI); release 2.0's top
       netlist against the patched RTL as the failing case
     - Closed. The top proves EQUIVALENT in about two minutes at five
       threads; with a budget of 900 s it again found no relation, so the
       ECO proofs keep the release's budget. Release 2.0's top netlist is
       reported not equivalent (exit 1, at ``dec0_ready``). The partition
       proves with the same hints.

Release 3.0 plan
----------------

The plan of release 3.0 (memory clock gates, spare flops on balanced leaves,
release 2.1's function in the sources) was reviewed by working the change
through the RTL, the clock tree script, the Liberty views of the memories and
cells, and the locked testbench. Ordinary operation came out as planned. The
gate enables are the memories' present ``ce_in`` terms, so every read and
write is still clocked: table writes registered at W+1 and made at W+2,
resume reads on the bypass, and reset and shift as before. Each enable is a
register or a short cone behind one, with more than 400 ps of room. The
locked bench checks the normalized byte at k+4, the verdict at k+7 and the
bound of 10 cycles, and reaches into no hierarchy. The review recomputed the
assumed macro power (78 mW), the clock-pin energy of 3.36 mW per memory, the
recovery of about 26 mW in the records and 9 mW in the contexts (about
156 mW at the top and 74 mW in the partition before gates and leaf buffers)
and release 2.1's margins, and found them sound. Its findings are U1 to U5.

The findings were fixed in the plan before design work. U6 and U7 were
found later, by the lane control bench and by the partition's sign-off trial
of the kept clock tree (run record Clock tree of release 3.0). U8 to U10
were found after release 3.0: U8 arises only with ``LANES`` = 2 or 3, U9 on
traffic that changes stream on every byte, and U10 in the constraints. The
status column gives the state of release 3.1 (run record Release 3.1),
which mends U6, U8 and U10 in one new layout of both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 17 17

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - U1
     - The clock gate wrapper holds an ICGx1, and a memory clock pin loads it
       with 25 fF: about 220 ps of slew at TT and 357 ps at SS, against the
       60 ps limit. The tree script builds each memory's leaf (a ``BUFx8``,
       or a ``BUFx16f`` for a bank pair, aimed 20 ps ahead of the register
       mean) from the pins it finds on the clock port's net. Behind a gate it
       finds none, and the bank-pair step would move both bank clocks to an
       ungated leaf and leave the gate driving nothing.
     - high
     - Each memory gate drives a leaf buffer of release 2.1's size at the
       centre of its memory pins, built from the gate outputs before the
       tree, with the gate beside it. No memory pin leaves its gate. The
       gate's clock pin is balanced as a sink of the tree. Deviation: the
       memory pins arrive near the register mean (290.3 to 303.5 ps against
       298.7 ps in the partition), not 20 ps ahead, and hold at the memory
       inputs is bought by hold repair. Gates fed after the tree for the
       20 ps lead made 318 registers late.
     - sign-off's electrical and clocks checks, equivalence with clock gates
       proved as enables, the clock report (every memory pin behind its
       gate, slew, arrival), run record Clock tree of release 3.0
     - closed: all 28 memory clock pins behind their gates, sign-off's
       electrical and clocks checks pass, both levels EQUIVALENT; memory
       pins 2.8 ps (partition) and 0.5 ps (top) ahead of the register mean
   * - U2
     - The plan set the clock slew target at 54 ps at SS. Sign-off judges
       its 60 ps limit at TT, and SS slew is 1.4 to 1.6 times the TT figure,
       so 54 ps at SS would be a cut of about 35 to 40% at TT.
     - high
     - At most 54 ps at TT at every clock pin in every mode, ten percent
       under sign-off's limit. Clock pins are those of registers, spare
       flops, memories and clock gate inputs, and the partition's clock pin
       at the top.
     - the clock report (``make check-clocks``) on the final layouts of both
       levels, seen failing on releases 2.0 and 2.1, beside sign-off's
       clocks check (42.9 ps in the partition and 31.7 ps at the top)
     - closed in release 3.1: the clock report passes at both levels,
       46.1 ps in the partition and 48.0 ps at the top at a clock pin
       (release 3.0's top had 65.2 ps at three clock gate inputs)
   * - U3
     - A gate for each bank saves nothing in any traffic, because the two
       enables differ only during a table write, while the lane is paused.
       It also splits the leaf that the two banks share. The path from bank
       0's data through the class mux to bank 1's address would then launch
       and capture on two branches of about 70 to 90 ps at SS each, which
       costs about 7 to 9 ps of OCV plus their skew.
     - high
     - One gate for both banks of an engine, enabled by
       ``byte_step | write_bank[0] | write_bank[1]`` (``u_bank_gate``),
       driving one ``BUFx16f`` leaf for both bank pins, so 20 gates in all.
     - sign-off setup at SS on the next-state loops, the loop table of the
       release run record
     - closed: every next-state loop keeps at least +34.2 ps at SS (lane
       1, engine 0), and setup is +8.4 ps at the top and +10.6 ps in the
       partition
   * - U4
     - With the memory clocks gated, the sustained workload is no longer the
       heaviest traffic. One-byte values open every record gate in every
       cycle (about 26 mW more), so IR drop judged at the workload would
       understate the drop at the requirement's peak.
     - low
     - IR drop is also judged at the heaviest run of the bench, and the IR
       sum takes the higher figure of each rail. Deviation: only the top has
       a second configuration (``signoff/hvn_top_peak.toml``,
       ``test=stream_switch`` from 3504 to 4624 ns, ``--only power,ir``). In
       the partition the sustained workload in its window is the heaviest
       run, so its sign-off run serves.
     - ``make power-peak`` and the IR sum, run record Heaviest memory clock
       activity of the bench
     - closed: ``VDD`` 1.32% and ``VSS`` 0.92% at the top's heaviest run
       against 0.84% and 0.71% on the workload; IR sum 1.65% at most at
       1.25 times, passes
   * - U5
     - The partition's estimate of about 74 mW leaves little room under its
       78 mW goal once the leaf buffers are added, and about 8 mW of memory
       power (leakage, address and data pins) is not recovered.
     - low
     - None in the plan. The run record gives the parts of the estimate
       beside the measured ones (71.79 mW from RTL activity, 71.93 mW in the
       partition's sign-off trial).
     - power by group and by memory kind in the release run record
     - closed: 71.93 mW in the partition against the 78 mW goal, 151.40 mW
       at the top against 160 mW (estimates)
   * - U6
     - The decoder holds a byte valid on lane 2 or 3 while ``pc_sw_iso`` is
       1. The partition's valid is gated by its reset only, so the lane takes
       the byte inside although ready is 0, and again at its transfer after
       isolation ends: 4 normalized bytes for a 3-byte value. Present from
       release 1.0 to release 3.0.
     - medium
     - The switched lanes' valid is gated by the clamped ready at the pin
       (``hvn_top``, decoder port gating), so a switched lane takes a byte
       exactly at a transfer of its port, also while isolated and in the
       cycle in which the clamps open. The interface specification no
       longer asks for valid at 0 under isolation, and the ordinary
       valid/ready rule covers the switched lanes.
     - lane control bench runs ``valid_isolated`` (a value held valid
       through 10 cycles of isolation) and ``valid_release`` (valid raised
       in the cycle in which ``pc_sw_iso`` falls), at ``LANES`` = 4
       (``bench-extra-valid_isolated``, ``bench-extra-valid_release``) and
       at ``LANES`` = 2 and 3 (``bench-lanes2-valid_isolated``,
       ``bench-lanes2-valid_release``, ``bench-lanes3-valid_isolated``,
       ``bench-lanes3-valid_release``)
     - fixed in release 3.1; every run fails on release 3.0's RTL and
       passes on 3.1's (run record Lane control bench on release 3.1)
   * - U7
     - The partition's hold at FF falls from +8.7 ps in release 2.1 to
       +2.4 ps, on ``in_data[1]`` (no minimum delay) through its input
       buffer and a hold buffer into lane 0's ``u_ingress.spare_q[1]``. The
       ingress leaf is 9.4 ps ahead of the reference register at SS and
       16.6 ps behind it at FF, because the reference register sits behind a
       clock gate and the tree is deeper than release 2.0's.
     - low
     - None. The ``in_data`` to ingress paths have 13.0 ps of setup at SS,
       and each picosecond of hold costs about 2 ps of it. The path and cause
       are named in the plan's margins, as its rule asks.
     - sign-off hold at FF in both modes, the release run record
     - accepted: +0.1 ps in release 3.1's sign-off (+2.4 ps in release
       3.0's), +10.6 ps timed flat across both levels
   * - U8
     - With ``LANES`` = 2 or 3, a lane control packet (type 5) names an
       absent lane. The decoder's type-5 path checks only header bits 7:6,
       so the header arms a pause and the last byte a lane write for a lane
       that does not exist, where the table types drop such a packet. Lane 0
       was paused for 296 of 300 cycles, ``pc_sw_idle`` fell, or the packet
       was answered with ``pe_cfg_done``, instead of being dropped.
     - medium
     - The lane control path of ``hvn_cfg_decoder`` checks that the named
       lane is present, as the table types do, so the packet is dropped
       with one ``pe_cfg_drop`` pulse and pauses no lane. At ``LANES`` = 4
       every lane is present and no gate changes.
     - lane control bench runs ``bench-lanes2-absent_lane`` and
       ``bench-lanes3-absent_lane`` (ready and idle traces equal to those
       of a packet of unknown type, one drop pulse)
     - fixed in release 3.1, release 3.0 unaffected at ``LANES`` = 4 (run
       record Lane control bench on release 3.1)
   * - U9
     - The requirements bound a verdict at 10 cycles after its value's last
       byte, and the integration notes count the bound and the contract from
       the transfer. The plan and the interface specification counted both
       from the edge at which the last byte enters its lane's pipeline. With
       a stream change on every byte of every lane, under the contract at
       the transfers, verdicts leave up to 14 cycles after the last byte
       transfers at ``LANES`` = 4 and 3, and 13 at ``LANES`` = 2.
     - medium
     - None in the design. The single-port context store must save and
       restore a stream for every byte of such traffic, so a lane holds up
       to two bytes in its ingress buffer while ``decL_ready`` may stay 1,
       and held last bytes enter bunched. The interface specification and
       the integration notes now count the bound from the transfer and
       state the miss, and runs of two bytes or more keep it.
     - latency bench runs ``interleaved`` (fail, listed in ``tb/pending``)
       and ``runs2`` (pass) at ``LANES`` = 4, 3 and 2 (run record Verdict
       latency with a stream change on every byte)
     - open, listed miss
   * - U10
     - The constraints set the memories' lib-cell derates to 1.10 late and
       0.90 early. A lib cell's derate replaces the global 5% OCV instead of
       adding to it, so a ``fakeram7_64x21`` read of 218.0 ps timed at
       239.8 ps at SS where the plan budgets 251.8 ps. The 10% allowance for
       the typical-only views has no data behind it, and the kit's own
       cells slow down by 53% and 57% from TT to SS.
     - medium
     - The derates carry the OCV on top (1.155 and 0.855), and both levels
       were laid out and signed off again with them. The allowance stays
       10%, and the plan states how far it may grow before a loop misses
       setup (21% at the top, 30% in the partition), so every timing figure
       through a memory is an estimate.
     - sign-off timing of release 3.1, ``make memory-margin``, ``make
       kit-spread``
     - fixed for the OCV; the allowance is an assumption, marked as an
       estimate
