Heaviest memory clock activity of the bench
===========================================

Release 3.0 gates the clock of every memory by its accesses: one gate for both
next-state banks of an engine (``u_bank_gate``), one per record memory
(``u_record_gate``) and one per context memory (``u_ram_gate``). Sign-off's
power and IR drop are measured on the sustained workload, which is no longer
the heaviest traffic once the clocks follow the accesses. We measured which run
of the locked bench draws the most memory clock power, so that IR drop can be
judged there as well.

How it was measured
-------------------

The locked bench was built again on the release 3.0 RTL, in the simulator that
sign-off runs it in, with a counter bound into every ``hvn_clock_gate``
(``scripts/gate_count.sv``, ``make gate-activity``). The counter takes the
rising edges at the gate output and at its free clock, so the share of clocked
cycles is exactly what reaches the memory pins. Every run passed.

Each memory view charges 1.345 pJ on each clock edge, read from its Liberty
clock pin, which is 3.3625 mW per memory clocked in every cycle at 1.25 GHz. A
bank gate clocks two memories. A level holds 14 memories (8 banks, 4 records, 2
contexts), or 47.07 mW of clock-pin power without gating. The top's own
memories are those of lanes 0 and 1, the partition's those of lanes 2 and 3.

A run is counted over the traffic window that it prints, and only
``test=workload`` prints one (3270 to 5670 ns). The other runs are counted from
start to end, table load and drain included, because that is what sign-off
measures on a run without a window. Each run was also searched for its heaviest
stretch of 1400 cycles (on a 20-cycle grid), the length of the all-lane
switching phase of ``test=stream_switch``.

Results
-------

Share of clocked cycles (mean over the level's gates of each kind) and memory
clock-pin power after gating, at 0.8 ns. The top's own memories (lanes 0 and
1):

===================  ============  ======  ========  =========  =====  ========================
run                  counted over  bank %  record %  context %  mW     heaviest 1400 cycles, mW
===================  ============  ======  ========  =========  =====  ========================
test=workload        3270-5670 ns  91.6    2.3       34.5       27.27  27.60
test=short_values    whole run     8.8     7.8       0.6        3.45   10.70
test=stream_switch   whole run     24.5    8.2       23.9       9.29   31.49
test=escapes         whole run     23.4    7.3       18.7       8.54   22.15
test=config          whole run     24.6    6.1       4.0        7.70   20.82
test=backpressure    whole run     16.9    3.9       7.0        5.55   18.65
test=reset_block     whole run     16.1    5.9       5.1        5.46   15.54
test=reset_switched  whole run     18.6    5.2       6.1        6.13   20.07
test=reset_both      whole run     16.7    5.8       5.7        5.65   16.25
test=power           whole run     30.9    6.0       10.9       9.85   23.35
test=full_tables     whole run     3.6     0.9       1.4        1.20   25.63
test=htab            whole run     14.8    8.1       9.0        5.68   15.27
===================  ============  ======  ========  =========  =====  ========================

The partition (lanes 2 and 3):

===================  ============  ======  ========  =========  =====  ========================
run                  counted over  bank %  record %  context %  mW     heaviest 1400 cycles, mW
===================  ============  ======  ========  =========  =====  ========================
test=workload        3270-5670 ns  90.7    2.5       34.4       27.04  27.35
test=short_values    whole run     8.2     7.2       0.6        3.22   10.05
test=stream_switch   whole run     20.6    7.2       23.7       8.11   26.46
test=escapes         whole run     24.1    7.3       18.7       8.72   22.24
test=config          whole run     32.4    6.3       4.7        9.88   24.12
test=backpressure    whole run     16.6    3.8       7.3        5.48   18.52
test=reset_block     whole run     16.7    5.7       5.7        5.64   16.20
test=reset_switched  whole run     15.5    5.2       9.8        5.53   18.07
test=reset_both      whole run     16.3    5.7       5.4        5.52   15.77
test=power           whole run     17.5    5.0       7.8        5.92   17.51
test=full_tables     whole run     3.6     0.9       1.5        1.20   25.98
test=htab            whole run     15.6    8.2       9.9        5.95   16.38
===================  ============  ======  ========  =========  =====  ========================

Counted over its own window, the sustained workload is the heaviest run at both
levels. Every other run spends most of its cycles in table load, idle gaps and
drain, so its whole-run figure is at most 37% of the workload's.

The heaviest stretch tells more. At the top, the all-lane switching phase of
``test=stream_switch`` (3504 to 4624 ns) draws 31.49 mW, 4.2 mW above the
workload. There the context gates run in 98.7% of cycles (34.5% in the
workload) and the record gates in 16.7% (2.3%), while the bank gates run in
84.0% (91.6%). In the partition the same phase draws 26.46 mW, because lane 2
switches among all 64 streams and lane 3 among 8, and the workload stays the
heaviest at 27.35 mW.

The one-byte values of ``test=short_values`` do open the record gates in every
cycle, but only for 48 cycles, followed by 150 cycles of values of one to three
bytes, so its heaviest stretch is 10.7 mW. The bench has no long run of
one-byte values.

Choice of the peak runs
-----------------------

* Top: ``signoff/hvn_top_peak.toml`` differs from ``signoff/hvn_top.toml`` only
  in ``[power]``: ``workload = "test=stream_switch"`` with the window 3504 to
  4624 ns. The run prints no figure for that phase, so the window is given in
  nanoseconds. The bench is locked and seeds each run from its name, so the
  phase falls at the same times in every build.
* Partition: the heaviest run is the sustained workload in its own window, so
  its sign-off run is also its peak run and no second configuration was added.
  The top's peak run reads the partition's power from the partition's full
  sign-off run, which is therefore its heaviest.

``make power-peak`` runs the top's peak configuration with ``--only power,ir``
into ``build/signoff/hvn_top_peak``, after both sign-off runs. The IR sum then
takes each level's rail at the higher of its two drops. A goal in the peak
configuration would not be judged, because ``--only power,ir`` leaves the goals
check out, so the power goals stand only in ``hvn_top.toml`` (160 mW) and
``hvn_switched.toml`` (78 mW).

Trial on release 2.1's layout
-----------------------------

To see the peak configuration work before release 3.0 was laid out, we ran it
with ``--only power,ir`` on release 2.1's routed top (``eco.def``), its
partition views and the partition's sign-off run, in a scratch copy. Its memory
clocks are not gated, so the trial shows only what the switching phase adds in
logic and registers. It took 7 minutes at ``-j 4``. Sign-off's netlist run of
``test=stream_switch`` lasts 5115.2 ns, the 6394 cycles of the RTL run, and its
note reads ``activity is counted from 3504 to 4624 ns``, so the phase falls in
the same window.

=================  =======================  ============
figure             sustained (hvn_top_eco)  peak (trial)
=================  =======================  ============
power, mW          191.16                   192.99
combinational, mW  4.67                     5.78
sequential, mW     3.08                     3.54
IR drop VDD, %     1.346                    1.356
IR drop VDD_SW, %  0.218                    0.218
IR drop VSS, %     1.025                    1.032
=================  =======================  ============

The IR sum on these reports takes the peak figure for VDD and VSS and passes
(VDD 1.695%, VDD_SW 0.703% and VSS 1.766% at 1.25 times the load, against
3%). On release 3.0 we expect the peak run to draw about 4.2 mW more memory
clock power in the top's lanes than the sustained run.

The peak configuration also passes ``signoff run signoff/hvn_top_peak.toml
--only lock,design,bench`` (bench 15 of 15), and ``signoff lock`` passes with
the changed configurations.

The power goal was seen to fail on the same layout with ``hvn_top.toml`` and
``--only power,goals``, which is the expected result for release 2.1::

    fail power_mw: 191.13 (at most 160)

Release 3.0
-----------

``make power-peak`` and ``make power-split`` on the sign-off of the working
build of commit 7e3d802 with its layouts. The peak configuration reads its
activity from sign-off's netlist run of ``test=stream_switch`` (without cell
delays), so the memory clock figures below pass through the netlist's gates.

=====================  =================  ==========
figure                 sustained          peak
=====================  =================  ==========
power, mW              151.40             157.57
memory clock pins, mW  27.27              31.50
  of which contexts    2.32               6.64
  of which records     0.30               2.25
combinational, mW      4.66               5.88
sequential, mW         3.09               3.57
IR drop VDD, %         0.836              1.318
IR drop VDD_SW, %      0.170              0.170
IR drop VSS, %         0.713              0.922
=====================  =================  ==========

The memory clock pins draw 4.23 mW more at the peak, as the RTL activity
gave (31.49 against 27.27 mW). The rest of the 6.17 mW is the switching
phase's logic and registers, as in the trial on release 2.1. The worst
``VDD`` drop is at lane 0's context memory on both workloads, 5.27 mV and
8.3 mV. The IR sum takes the peak figure for ``VDD`` and ``VSS`` and passes::

    VDD        1.318            -   1.318    1.647  (estimate: macro powers are assumed)
    VDD_SW     0.170        0.324   0.495    0.619  (estimate: macro powers are assumed)
    VSS        0.922        0.233   1.155    1.444  (estimate: macro powers are assumed)
    ir sum: PASS

The goals pass in the sign-off configurations: 151.4 mW against 160 mW at
the top and 71.928 mW against 78 mW in the partition.

What was not run
----------------

* The partition has no peak configuration. Its sustained workload is its
  heaviest memory clock activity in the RTL runs, and it was not measured on
  the netlist in another run.
* The figures are the working build's. The release run of commit 95863b2 is
  pending.
