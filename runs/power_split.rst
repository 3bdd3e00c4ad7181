Power by group, release 2.1 and the release 3.0 estimate
=========================================================

Release 2.1 signs off at 191.16 mW at the top and 91.83 mW in the partition, at
SS on the sustained workload. Release 3.0 must reach at most 160 mW and 78 mW
with the same assumed memory powers. Every figure here is an estimate, because
the memory views are abstract and their power is assumed.

Release 2.1 by group
--------------------

``make power-split`` reads a level's sign-off run: each instance's power
(``power/instances.tsv``), the group that sign-off gave it (``power/clocks.log``)
and the activity of each memory clock pin (``activity/activity.tcl``). A
memory's clock-pin power is that pin's toggle rate times 1.345 pJ, and the rest
of its Liberty internal and switching power is listed as other pins. The
assumed power of each memory (4, 1.5 and 0.5 mW) is the configuration's. The
groups add up to the report's figure within 0.01 mW.

It was run on the release 2.1 sign-off runs ``hvn_switched_eco`` and
``hvn_top_eco``. Memories, in mW, equal at both levels to within 0.01 mW:

=======  =====  =========  ==========  =======  =======  =====
memory   count  clock pin  other pins  leakage  assumed  total
=======  =====  =========  ==========  =======  =======  =====
bank     8      26.90      0.08        1.03     32.00    60.01
record   4      13.45      0.01        0.52     6.00     19.98
context  2      6.73       0.05        0.26     1.00     8.03
=======  =====  =========  ==========  =======  =======  =====

The rest, in mW. The top's clock tree includes the memory leaf buffers of its
own lanes, and the top counts the partition with the power of its own run.

=================  =========  =====
group              partition  top
=================  =========  =====
memories           88.01      88.01
clock tree         1.35       3.36
clock gates        0.04       0.21
registers          1.67       3.08
logic              0.77       4.67
partition          \-         91.83
total              91.83      191.16
=================  =========  =====

The memories' clock pins alone are 47.08 mW a level, 94.15 mW in all, because
every memory is clocked in every cycle.

Release 3.0 estimate
--------------------

The clock-pin power after gating comes from the RTL activity of the sustained
workload in its traffic window (see the run record of the heaviest memory clock
activity). Every other part is taken from release 2.1 unchanged.

=======  =========  =============  ==============  ==============  =================
memory   2.1, mW    top clocked %  top 3.0, mW     partition       partition 3.0, mW
                                                   clocked %
=======  =========  =============  ==============  ==============  =================
bank     26.90      91.6           24.64           90.7            24.38
record   13.45      2.3            0.30            2.5             0.34
context  6.73       34.5           2.32            34.4            2.31
total    47.08      \-             27.27           \-              27.04
=======  =========  =============  ==============  ==============  =================

The recovery is 19.80 mW in the top's own lanes and 20.04 mW in the partition.
Against the plan's estimate:

=====================  =========  ================
part                   plan, mW   RTL activity, mW
=====================  =========  ================
records, both levels   about 26   26.26
contexts, both levels  about 9    8.81
banks, both levels     0          4.78
partition              about 75   71.79
top                    about 157  151.32
=====================  =========  ================

The plan took the banks as clocked in every cycle of the workload. They run in
about 91% of its cycles, because an engine steps only on a normalized byte,
which a lane does not give in every cycle (a percent escape gives one byte for
three), and that gives the 4.78 mW that the plan did not count.

The estimate leaves out the 20 memory clock gates and any change to the leaf
buffers that they drive. The leaves of release 2.1 are kept at the same sizes
behind the gates, so they switch only when their memory is clocked, and the
gates themselves are ICGx1 cells. The goals leave 8.7 mW at the top and 6.2 mW
in the partition for them and for what the new layout changes.

Release 3.0 measured
--------------------

``make power-split`` on the sign-off of the working build of commit 7e3d802
with its layouts. The memories, in mW:

=======  =========  ==========  ==========  ================  ================
memory   top 3.0    top         partition   partition         estimate, top
         clock pin  other pins  3.0 clock   other pins        and partition
                                pin                           clock pin
=======  =========  ==========  ==========  ================  ================
bank     24.65      0.07        24.39       0.06              24.64, 24.38
record   0.30       0.00        0.34        0.01              0.30, 0.34
context  2.32       0.04        2.31        0.04              2.32, 2.31
total    27.27      0.11        27.04       0.11              27.27, 27.04
=======  =========  ==========  ==========  ================  ================

Leakage (1.80 mW) and the assumed powers (39.00 mW) are those of release 2.1
at each level. The rest, in mW:

=================  ===============  =========  =========  =====
group              partition 2.1    partition  top 2.1    top
                                    3.0                   3.0
=================  ===============  =========  =========  =====
memories           88.01            67.95      88.01      68.19
clock tree         1.35             1.42       3.36       3.30
clock gates        0.04             0.05       0.21       0.22
registers          1.67             1.68       3.08       3.09
logic              0.77             0.84       4.67       4.66
partition          \-               \-         91.83      71.93
total              91.83            71.93      191.16     151.40
=================  ===============  =========  =========  =====

The memory clock pins come out as estimated from RTL activity, within
0.01 mW, so the netlist's gates open in the same cycles as the RTL's. The
totals are 0.14 mW above the estimate in the partition and 0.08 mW above it
at the top, which leaves 6.07 mW and 8.60 mW under the goals.

What was not run
----------------

The release run of commit 95863b2 has not finished, so these figures are the
working build's. The flow is deterministic at ``THREADS=4`` and the sources
that build the layouts are the same, so the release run should give them
again.
