Flat timing in scan shift mode
==============================

After the third whole sign-off, flat timing (``make flat-timing``) passed in
func and func_off and failed in shift at both corners. It times both routed
levels as one netlist in the router's timer and compares the worst slack with
each level's own, allowing 24 ps for setup and 8 ps for hold::

    setup worst    137.1 ps  tns        0.0 ps  edge   2019.3 ps  levels    196.8 ps (hvn_top 196.8, hvn_switched 2640.3)
    FAULT setup: flat slack 137.1 ps is worse than the levels' own 196.8 ps by more than 24 ps
    setup worst    517.3 ps  tns        0.0 ps  edge   2420.5 ps  levels    545.4 ps (hvn_top 545.4, hvn_switched 2700.3)
    FAULT setup: flat slack 517.3 ps is worse than the levels' own 545.4 ps by more than 24 ps

The levels' own figures came from the sign-off reports. The worst paths run
from ``scan_mode`` through the reset bypass ``u_reset.u_data_sync.u_bypass``
to the pe outputs, so they start and end at ports with a 2000 ps budget each,
and never cross the partition's edge.

Diagnosis
---------

Two causes were suspected: the reference register of the port budgets, which
is picked at the mean clock arrival and so moves when the partition's
registers join the mean, and the partition's timing views, which are written
in func mode only. To separate them we timed the top alone in the router's
timer, on the same routed netlist and parasitics with the partition's views,
in every mode at SS and FF. The endpoints then line up as follows (setup, ps):

.. list-table::
   :header-rows: 1

   * - endpoint at SS
     - sign-off, top
     - top alone
     - flat
   * - ``pe0_nrm_data[3]``
     - 196.8
     - 138.7
     - 137.1
   * - ``pe1_nrm_sid[2]``
     - 199.0
     - 141.1
     - 139.5
   * - ``pe0_nrm_data[0]``
     - 201.6
     - 141.2
     - 139.5
   * - ``pe1_nrm_data[4]``
     - 202.6
     - 147.8
     - 146.1
   * - ``pe1_nrm_sid[0]``
     - 203.6
     - 151.7
     - 150.0

At FF the same ends read 545.4, 516.7 and 517.3 ps for ``pe1_nrm_sid[2]``.
The top alone is within 2 ps of flat, so neither suspect explains the gap.
The reference registers and their clock arrivals at SS (ps) show where it
comes from:

.. list-table::
   :header-rows: 1

   * - run
     - registers, mean arrival
     - reference register
     - launch
     - capture
   * - sign-off, top
     - top only
     - ``u_merger.g_vrd[1].u_queue.g_entry[7].value[19]``
     - 301.4
     - 301.4
   * - top alone
     - 11,350, 281.3
     - ``u_merger.g_vrd[1].u_queue.g_entry[13].value[77]``
     - 303.7
     - 258.8
   * - flat
     - 13,884, 285.8
     - ``u_class_map.g_row[135].value[1]``
     - 309.1
     - 262.5

The partition's 2,534 registers arrive later (306.2 ps on average), so flat
timing picks another reference, but that costs only 1.6 ps at SS and gains
0.6 ps at FF. The views do not enter these paths.

The gap is between the timers. Sign-off's timer gives the reference register
the same clock arrival at launch and at capture (its late one, as the reports
show), so that on an input-to-output path the reference latency cancels. The
router's timer takes the late arrival at launch and the early one at capture,
with no reconvergence credit, which costs
the derated spread of that latency (44.9 ps at SS, 24.9 ps at FF). A further
13 ps at SS comes from the data path (792.4 ps against 779.2 ps), since the
two read different extractions. Register-to-output paths lose part of the
same spread: the top alone reads -9.2 ps at ``dec0_ready`` in func at SS,
where sign-off reads +9.2 ps.

Fix
---

The check now compares like with like. ``make flat-timing`` first times each
level alone in the same timer, on the netlists and parasitics that the flat
sessions read (the top with the partition's views of the corner, the
partition with its own constraints), and writes each session's worst setup and
hold with the hash of its inputs. The flat sessions take the levels' own
slack from those figures. The margins stay at 24 ps and 8 ps, and flat slack
must still be positive.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup
     - levels before (sign-off)
     - levels after (same timer)
     - before
     - after
   * - func, SS
     - 0.5
     - 4.5
     - -9.2
     - PASS
     - PASS
   * - func, FF
     - 113.7
     - 45.7
     - 30.7
     - PASS
     - PASS
   * - func_off, SS
     - 0.5
     - 4.5
     - -9.2
     - PASS
     - PASS
   * - func_off, FF
     - 117.0
     - 45.7
     - 30.7
     - PASS
     - PASS
   * - shift, SS
     - 137.1
     - 196.8
     - 138.7
     - FAIL
     - PASS
   * - shift, FF
     - 517.3
     - 545.4
     - 516.7
     - FAIL
     - PASS

Flat hold reads 24.7 ps at SS and 9.5 ps at FF in every mode, against 17.5 ps
and 5.8 ps from the levels alone (17.7 ps and 6.1 ps from sign-off). The whole
target took 21 s with four threads.

To see the check fail on a bad input, we ran the shift session at SS once more
with the top's own figure raised by 30 ps::

    setup worst    137.1 ps  tns        0.0 ps  edge   2019.3 ps  levels    168.7 ps (hvn_top 168.7, hvn_switched 2639.6)
    FAULT setup: flat slack 137.1 ps is worse than the levels' own 168.7 ps by more than 24 ps
    flat timing shift SS: FAIL

``make flat-timing-cases`` repeats that on the small case, together with a
session that gives figures without references, a reference list left empty
and a figures session with a lost net, which fails and writes no figures.

Open
----

- These runs read the build of the third sign-off, with the routed netlists,
  parasitics and views held as they were. ``make signoff`` has not run with
  the change.
- Sign-off's own slack is no longer compared with flat timing. The rule that
  flat slack be positive now rests on the router's timer alone, which is the
  more pessimistic of the two on paths that end at a port (func at SS: +0.5 ps).
- The top's shift mode still reads the partition's func-mode views. The
  sign-off command takes a block's Liberty by corner only, so each of the
  top's modes cannot be given its own view there. No path that crosses the
  partition's edge is near the limit in shift (2019 ps at SS).

Flat timing in sign-off's timer
===============================

On the routed layout with skid registers at the policy-engine ports, flat
timing in the router's timer failed in func and func_off at SS, with flat
setup -0.1 ps at ``u_switched`` ingress ``spare_q[7]``. That timer read the
levels alone at 3.2 ps (top) and 1.6 ps (partition), where the routed timing
step and sign-off read 7.4 ps and 4.5 ps.

We moved every session to OpenROAD, on the routed timing step's extraction
(``9_final_rc.spef``), with the LEFs read before the netlist and the SDC read
between two reads of the SPEF. OpenROAD's hierarchical link lost the
parasitics of the 419 nets at the partition's edge (232 unannotated and 199
partly annotated drivers, flat setup -6.5 ps), so the partition's SPEF is now
joined into the top's (``scripts/stitch_spef.py``) and the levels are linked
flat. Only the 12 drivers that reach no load are then left without
parasitics, as in the top alone.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat before
     - flat after
     - levels after (top, partition)
     - result
   * - func, SS
     - -0.1
     - 4.3
     - 7.4, 4.5
     - FAIL, now PASS
   * - func, FF
     - 116.6
     - 118.3
     - 119.1, 45.7
     - PASS
   * - func_off, SS
     - -0.1
     - 4.3
     - 7.4, 4.5
     - FAIL, now PASS
   * - func_off, FF
     - 116.6
     - 118.3
     - 119.1, 45.7
     - PASS
   * - shift, SS
     - 179.4
     - 239.6
     - 239.6, 2640.1
     - PASS
   * - shift, FF
     - 542.2
     - 570.8
     - 570.8, 2701.2
     - PASS

Setup figures are in ps. The levels alone now equal the routed timing step
in func (setup 7.4 and 4.5 ps at SS, hold 12.1 and 6.1 ps at FF). Flat hold
reads 29.6 ps at SS and 12.1 ps at FF. The worst flat end is still
``spare_q[7]``, 0.2 ps below the partition's own figure. The margins (24 ps
and 8 ps) and the rule that flat slack be positive are unchanged.

Checks and gaps
---------------

- ``make flat-timing-cases`` passes in OpenROAD. Its new case
  ``lost_edge_net`` drops the partition's net on port ``y`` and fails with
  ``FAULT 1 loaded drivers have no or partial parasitics``.
- ``make flat-timing-placed`` and ``FLAT_FROM_SIGNOFF=1`` were not run.
- The standalone OpenSTA read the levels 1.9 ps (top) and 0.9 ps
  (partition) lower than OpenROAD, so it is not used.
