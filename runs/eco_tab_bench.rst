Tab rule bench on release 1.0 and 1.1
=====================================

Release 1.1 stops a plain tab (0x09) from setting the control flag, while a
decoded ``%09`` and every other control byte still set it (interface
specification, Normalization, rule 5). The bench, the reference model, its
tests and the cross-check file for the new rule are ``eco/htab_tests.patch``,
which ``make eco-src`` applies after the RTL patch to the copy in
``build/eco/src``. The patched bench reads the patched cross-check file from
that copy.

The patch adds the twelfth run, ``htab``. It sends 25 fixed cases, each first
checked in the bench against its expected normalized bytes and flags: plain
tabs at the first, a middle and the last byte, decoded tabs, tabs that break
``%``, ``%0`` and ``a%4``, and tabs beside other control bytes. A lone tab on
each lane checks the normalized latency of 4 and the verdict latency of 7.
Each case is then sent alone, on every lane at once, and in its own stream
with all 25 streams of a lane interleaved byte by byte. Last come 100 random
values a lane rich in tabs, ``%09`` and escapes broken by a tab, over eight
streams a lane. The scoreboard checks every normalized byte, every flag and
every verdict. Random data of the other runs that holds a plain tab now
expects the new rule.

Release 1.0
-----------

We built the patched bench once in a scratch folder against the unpatched
``rtl/``, with the Verilator flags of ``tb/bench.mk``, and ran all twelve runs
from a folder that holds the patched cross-check file at the bench's path.
``htab`` stops at the failure limit in its first phase, on the lone tab of
each lane::

    BENCH FAIL htab edge 4096: verdict lane 0 sid 20 match 00 flags 001 data 0000000000000000, expected lane 0 sid 20 match 00 flags 000 data 0000000000000000 (last byte at edge 4089)
    BENCH FAIL htab edge 4128: lone value on lane 0: no verdict within 40 cycles
    BENCH FAIL htab edge 4128: lone verdict of lane 0 left 55 cycles after its byte, expected 7
    BENCH FAIL htab edge 4140: verdict lane 1 sid 21 match 10 flags 001 data a709e60f00000000, expected lane 1 sid 21 match 10 flags 000 data a709e60f00000000 (last byte at edge 4133)
    BENCH FAIL htab: stopped after 20 failures

The second and third lines follow from the first, because a verdict that fails
its comparison is not counted as delivered. Seven other runs fail on release
1.0 as well, each on a verdict whose random data holds a plain tab:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0
     - release 1.1
   * - ``htab``
     - fail, stopped after 20
     - pass
   * - ``full_tables``
     - fail, stopped after 20
     - pass
   * - ``escapes``
     - fail, 7
     - pass
   * - ``config``
     - fail, 4
     - pass
   * - ``workload``
     - fail, 2
     - pass
   * - ``stream_switch``, ``reset_switched``, ``power``
     - fail, 1 each
     - pass
   * - ``short_values``, ``backpressure``, ``reset_block``, ``reset_both``
     - pass
     - pass

In ``escapes`` one failure is a tab that breaks an escape::

    BENCH FAIL escapes edge 4868: verdict lane 2 sid 7 match 00 flags 011 data 0000000000000000, expected lane 2 sid 7 match 00 flags 010 data 0000000000000000 (last byte at edge 4861)

Three further copies of the patched RTL, each with one change to the new term,
also fail ``htab``:

.. list-table::
   :header-rows: 1

   * - change
     - first failure in ``htab``
   * - a tab that breaks an escape counted as a control byte
     - flags 011, expected 010, on the case ``a%4`` and a tab
   * - ``plain_tab`` held at 1
     - flags 000, expected 001, on a tab followed by 0x01
   * - the tab constant set to 0x08
     - flags 001, expected 000, on the lone tab

The patched model tests fail 12 tests against release 1.0's model and
cross-check file, among them every plain-tab case and both file checks.

Release 1.1
-----------

On the patched copy all twelve runs pass in both ECO configurations, and the
model's tests pass (107 tests, and 89 on release 1.0's sources). ``htab``
takes 5,331 cycles::

    htab: 25 cases checked against the rule, tab values sent in 685 cycles
    htab: 6481 value bytes in, 1671 verdicts out, 412 packets done, 0 dropped, worst verdict latency 55, worst normalized latency 6
    BENCH PASS

The worst verdict latency comes from the byte sweep that opens every run,
where all four lanes end a value at every edge. Through the tab cases the
bench held every normalized byte to 4 cycles wherever ready had not fallen.
The workload figures did not change (4,000 input bytes per kilocycle, worst
verdict latency 8 cycles).

.. list-table::
   :header-rows: 1

   * - check, patched RTL
     - ``hvn_top``
     - ``hvn_switched``
   * - design and the twelve runs
     - pass, 10.3 s of simulation
     - pass, 10.3 s of simulation
   * - mutants (all, control), sign-off draw
     - 28 of 30 and 18 of 20
     - 30 of 30 and 20 of 20
   * - mutants (all, control), draw ``--seed 2``
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
   * - line and branch coverage
     - 99.3% and 98.9%
     - 100% and 100%

These equal the figures of release 1.0. The survivors are the same mutants as
in release 1.0 (top 9, 22, 95 and 110 of the sign-off draw, top 30 and 100 and
partition 0 of the second draw), with the reasons given in the verification
plan. No draw placed a mutant on ``plain_tab`` itself. The second draw placed
two on the control term of the partition: ``decoded < 8'h20`` inverted, caught
by ``short_values``, and ``fresh_percent`` held at 0, proved equivalent
because a fresh ``%`` is never a control byte.

Not run: the gate-level runs on the patched netlists and the rest of the ECO
sign-off, which belong to the layout ECO.
