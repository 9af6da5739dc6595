Seventeenth run: designed core_clk tree and ctx_select fence
============================================================

The seventeenth run is ``make signoff NUM_CORES=12`` in a clean clone of
commit 72795e8, from an empty build folder, started at 01:29 and left to run
as one ``make``: no commit was moved in and nothing was started again. It
reached the GDS at 03:18, sign-off began then, and ``make`` ended at 05:21. The commit brings the
core_clk tree of our own design (doc/plan.rst, Clock trees), the placement
fence for the decoder's ctx_select (doc/plan.rst, Rows), and a hold margin of
0.1 ns and a setup margin of 0.05 ns in the ECO. Both changes were judged at
the tree stage and global route first (runs/clock_tree_design.rst), and a
trial of the same commit's flow at 6 threads gave the same figures at every
stage up to the global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixteenth run
     - Seventeenth run
   * - placed, after repair (setup at slow)
     - +0.162 ns
     - +0.012 ns
   * - after the tree, hold repair line
     - +0.068 ns
     - -0.063 ns
   * - global route
     - -1.221 ns, TNS -174.8 ns, overflow 4
     - -0.512 ns, TNS -10.8 ns, overflow 28 at the first route
   * - routed and extracted, before the ECO
     - -0.980 ns, TNS -35.9 ns
     - -0.393 ns, TNS -8.5 ns
   * - ECO session, last line
     - -0.366 ns
     - -0.079 ns, hold +0.100 ns at fast
   * - final, the flow's extraction
     - +0.008 ns, hold +0.030 ns
     - +0.049 ns, hold +0.100 ns
   * - router markers after the ECO
     - 0
     - 0

The gap from the tree stage to the routed database fell from 1.05 to
0.33 ns. The fence takes out the detour round rows B and B' on the decoder's
paths from ctx_select into its engine rows, and the designed tree brings the
launch and capture clocks of those paths closer after routing. The routed
database before the ECO is 0.393 ns short, against the aim of 0.3 ns.

The ECO used useful skew less than before: 37 buffers in three rounds on 48
registers, at most three steps each (sixteenth run: 89 buffers on 77
registers, up to eight). It sized 170 cells, put 50 hold delay cells and
replayed 14 in shift mode, routed 347 nets again with one round of antenna
repair, and left no router marker.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - core_clk, ``scripts/checks/clock_tree.py``
     - Sixteenth run
     - Seventeenth run
   * - tree stage, slow, placement estimate
     - 3.689 to 4.204 ns (0.515)
     - 4.139 to 4.526 ns (0.386)
   * - global route, slow
     - 2.966 to 4.214 ns (1.248)
     - 3.686 to 4.190 ns (0.504)
   * - global route, fast
     - 0.695 ns
     - 0.271 ns
   * - final, slow, sinks that the ECO leaves alone
     - 2.740 to 3.819 ns (1.079)
     - 3.276 to 3.881 ns (0.605)
   * - final, slow, 1st to 99th percentile of all sinks
     - 0.69 ns
     - 0.504 ns
   * - final, fast, sinks that the ECO leaves alone
     - 0.562 ns
     - 0.298 ns
   * - final, whole tree, slow and fast (information)
     - 1.607 and 0.641 ns
     - 0.955 and 0.382 ns
   * - delayed sinks and largest offset, slow and fast
     - 77, 0.986 and 0.367 ns
     - 48, 0.475 and 0.172 ns
   * - insertion, latest sink at slow
     - 4.347 ns
     - 4.231 ns
   * - clock buffers on the final database (all three clocks)
     - 4,067 (1,311 balancing, 89 useful skew)
     - 3,784 (619 balancing, 37 useful skew, 100 trunk, H-tree and taps)

The check fails on the skew over the sinks that the ECO leaves alone,
0.605 ns at slow and 0.298 ns at fast against 0.35 and 0.25 ns. The offsets
of the delayed sinks are within their bound and the insertion within its
budget. The histograms are ``clock_latency_seventeenth_tree.png``,
``clock_latency_seventeenth_global_route.png`` and
``clock_latency_seventeenth_final.png``, and ``clock_trunk.png`` shows the
trunk, the H-tree and the taps on the tree stage's database.

The balance holds at global route (the sinks lie in one peak, 3.79 to
4.16 ns from the 1st to the 99th percentile) and is lost in detailed
routing: the final histogram has two peaks about 0.2 ns apart. A probe read
each tap's median arrival on the global route's and on the extracted wires.
Every tap came out earlier once extracted, by 0.40 to 0.47 ns in the north
half, 0.35 to 0.38 ns in the southeast quarter, and only 0.26 to 0.33 ns in
the southwest quarter (``clock_tap_0_0`` to ``clock_tap_3_3``). The southwest
quarter holds the fence, which packs ctx_select at 65% under ``u_nbr_orig``,
the decoder's engine and three SRAMs, and its trunk and H-tree branches run
through that crowd, so the detailed router took them the longest way round.
The global route had not seen it. The flow gives the clock nets no
priority and no rule of their own in either router, and does not fix their
wires before the signals are routed.

Power
-----

Sign-off's power group read 110.4 mW at typical on the bench's workload,
against 96.5 mW on the sixteenth run. Summed from its per-instance report,
the clock tree's buffers take 46.2 mW, against 32.2 mW (these sums count the
buffers of all three trees, not the registers' clock pins). The trunk,
H-tree and taps take 2.7 mW of it. The rest is the builder's trees below the
taps: with a buffer every 100 um they hold 1,867 ``sg13g2_buf_16`` and 1,155
``sg13g2_buf_4`` (41.0 mW), where the stock tree with a buffer every 300 um
held 985 and 1,678 (27.6 mW). The balancing chains fell from 1,311 buffers
(4.3 mW) to 619 (2.4 mW).

Sign-off
--------

Sign-off and the project's checks ran from 03:18 to 05:21, so the run took
3 hours 51 minutes in all. ``make`` exited with status 2,
because the clock tree check failed.

.. code-block:: text

    SIGNOFF OPEN coot_trx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 286 s
    OPEN  routing      5 of 6 items passed, 943 s
            fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 537.000 2855.000 um, ...
    PASS  power        5 of 5 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1497 s
    PASS  lvs          28 of 28 items passed, 3626 s
    PASS  drc          3 of 3 items passed, 7156 s
    PASS scan shift: 4 chains of 3423, 3424, 3423, 3424 flops (13694 scan flops), ...
    PASS four-state: 17 output bits and 17 core handshakes known from 200 ns into reset ...
    PASS skip latency: without contention at most 8 cycles (limit 10) ...
    PASS chip targets: utilisation 57.0%, corner empty in the database and the GDS, pads as planned
    FAIL clock tree: core_clk tree skew 0.605 ns at slow over 0.35 ns ...; core_clk tree skew 0.298 ns at fast over 0.25 ns ...

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Sixteenth run
     - Seventeenth run
   * - setup, slow
     - +0.0075 ns
     - +0.0486 ns
   * - hold, fast / typical / slow, both modes
     - +0.030 / +0.080 / +0.164 ns
     - +0.100 / +0.177 / +0.292 ns
   * - power, typical, bench workload
     - 96.5 mW
     - 110.4 mW
   * - static IR drop, VDD and VSS
     - 0.65% and 0.54%
     - 0.73% (8.82 mV) and 0.60% (7.25 mV)
   * - utilisation (chip targets)
     - 56.4%
     - 57.0%

The routing tool row was tried again with signoff 1.6d and gave the same 40
bond-pad nets. ``runs/signoff.csv`` is from this run. Setup at slow is
+0.0486 ns, just under the aim of +0.05 ns.

Hand-off
--------

From the final database, with the seventeenth run's clone still at commit
72795e8: the pad list (``scripts/handoff/pad_list.py``, every check passed,
the list unchanged but for its source line), the board timing sheet
(``make board-timing``, whose check passed 68 figures in 34 rows), the
layout picture (``route.png``), and ``make views`` from a copy of the final
database's files (every view present).

Not done
--------

- The clock tree check fails, so this run is not Release 1.1.
- The routed database before the ECO reads -0.393 ns, outside the aim of
  0.3 ns, and setup in sign-off is +0.049 ns.
- The stricter antenna deck was not run on this run's GDS.
- The trial that balanced the taps in the ECO was not signed off
  (runs/clock_tree_design.rst).
