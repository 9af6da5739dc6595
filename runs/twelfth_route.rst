Twelfth run: shared tie cells and small clock leaves
====================================================

The twelfth run was built by ``make signoff NUM_CORES=12`` in a clean clone
of commit 3abd65a, from an empty build folder, in one uninterrupted run
(synthesis to the final stage 81 minutes, 208 minutes in all). Against
the eleventh run it has the ECO of commit 4b4b711 (eight useful-skew steps,
no delay cells on short paths) and two changes that take area back:

- after global placement, tied standard-cell pins within a 20 um square
  share one tie cell, at most 8 pins a cell (``share_ties`` in
  ``flow/place.tcl``): 3,296 of 5,754 ``sg13g2_tiehi`` cells went, 23,900
  um2,
- the clock tree builder takes ``sg13g2_buf_4`` for its leaves
  (``-sink_clustering_buffer`` in ``flow/cts.tcl``), where it had chosen
  ``sg13g2_buf_16`` for all 1,678.

Both were judged before the run on the eleventh run's placement, each in a
folder of its own: the placement with shared ties gave the same placed slack
(+0.162 ns, TNS 0) and 53.8% against 54.2% in the floorplan check; the tree
stage with ``sg13g2_buf_4`` leaves ended 54,000 um2 smaller, at setup
+0.075 ns against +0.048 ns, with the core_clk sinks at 3.29 to 4.14 ns at
slow after balancing (3.25 to 4.17 ns).

Stages
------

Figures from the stage logs in ``build/flow``: placement parasitics up to the
tree, the global route's, then the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Notes
   * - placed
     - +0.162
     - 0
     -
     - as the eleventh run; 53% of the core
   * - tree, hold repaired
     - +0.068
     - 0
     - +0.010
     - eleventh run +0.048; cells and SRAMs 2,739,772 um2 (eleventh
       2,817,069), 54.9% of the core
   * - global route
     - -1.221
     - -174.8
     - -0.164
     - eleventh run -1.238, -55.2 and -0.062; overflow 4 (eleventh 6)
   * - routed, extracted
     - -0.980
     - -35.9
     - -0.001
     - eleventh run -1.080, -46.9 and -0.035; 243 router markers before
       the ECO (eleventh 191)
   * - ECO, useful skew
     - -0.980
     - -17.4
     - -0.001
     - 89 buffers in 8 rounds on 77 registers
   * - ECO, sized and drivers sized
     - -0.443
     - -3.4
     - -0.001
     - sized -0.445 ns; 16 drivers changed for slew and load, 13 to a
       larger cell and 3 with a ``sg13g2_buf_4`` beside them
   * - ECO, hold repaired
     - -0.443
     - -3.4
     - +0.052
     - 4 delay cells, and 20 from the shift-mode session; 209 cells changed,
       402 nets routed again, no router marker
   * - final, extracted
     - -0.445
     - -6.3
     - +0.030
     - design area 2,763,913 um2 (eleventh 2,847,244)

Placement to route: the placed slack of +0.162 ns became -1.221 ns at global
route and -0.980 ns on the extracted wires, as in the eleventh run; the worst
path after the ECO crosses the same long wire between the decoder's engine
and ``ctx_select`` (below).

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL: 26 groups passed, antenna failed,
slack and routing stayed open.

.. list-table::
   :header-rows: 1

   * - Group
     - Eleventh run
     - Twelfth run
   * - slack
     - setup -0.371 ns (241 endpoints, 40.2 ns in all); hold -0.268 ns at
       slow
     - setup -0.445 ns at slow, ``u_ctx_select.edge_left[19]`` into
       ``engine_rows[83]`` (92 of 27,967 endpoints, 6.28 ns in all); hold
       met at every corner in both modes, worst +0.030 ns at fast (+0.169
       ns at slow, +0.083 ns at typical)
   * - antenna
     - passed
     - 2 nets over the ratio (below)
   * - electrical
     - every pin within its limits
     - every pin within its limits; the group passed
   * - routing
     - tool row (40 bond pads on TopMetal2)
     - the same, tried again with signoff 1.6d
   * - power
     - 123.2 mW
     - 96.5 mW, of which the clock network 32.5 mW
   * - drc, lvs, equiv, crossings, gatesim, ir, coverage, mutants, clocks,
       goals and the rest
     - passed
     - passed (DRC 114 minutes of the run)

The worst setup path runs from ``u_ctx_select.edge_left[19]`` into
``engine_rows[83]``. 1.42 ns of it lie on one wire: ``_256921_``, a
``sg13g2_nand2_2``, the largest cell of its function, drives 0.241 pF with
1.18 ns of slew (0.882 ns), and the buffer at the far end, ``place32727``,
takes 0.541 ns::

     1    0.241    1.177    0.882    8.757 v _256921_/Y (sg13g2_nand2_2)
     2    0.009    0.078    0.541    9.299 v place32727/X (sg13g2_buf_8)
                                    -0.445   slack (VIOLATED)

The ECO sizes cells only, and no size of that cell is larger, so the wire
stayed. The same net was on the worst path of the eleventh run's trial of
4b4b711 (0.204 pF there).

The antenna group failed on two nets that the ECO's detailed route left over
the ratio after its one round of repair: ``net34876`` on Metal3 at
``hold_delay_31048216/A`` (201.01 against 200) and ``net43135`` on Metal4 at
``_259015_/B`` (223.46). The flow's own check after that round
(``5_3_eco_antenna.rpt``) lists the same two nets; the ECO wrote them to its
report and went on.

Project checks on the final database
------------------------------------

Scan shift (four chains of 3,423 and 3,424 flops), the four-state run and
the skip latency (at most 8 cycles without contention over 24 cases) passed.
The chip targets passed: utilization 56.4% of the core less the corner
(cells 1,789,746 um2, SRAMs 974,167 um2), inside the band of 50 to 58%
(eleventh run 58.1%), with the corner empty in the database and the GDS and
the pads as planned. The clock tree check failed on skew alone: core_clk
1.629 ns at slow and 0.654 ns at fast against 0.35 and 0.25 ns (eleventh run
2.431 and 0.907 ns), insertion 2.739 to 4.368 ns at slow, within the budget
of 4.5 ns (eleventh run 5.170 ns); io_clk 0.476 ns and ring_clk 0.015 ns
passed.

Trials on this run's databases, after it
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO session (setup, TNS at slow)
     - Final extraction
     - Outcome
   * - buffers beside weak drivers, first form: every driver on a failing
       path with over 0.4 ns of slew and no larger cell gets a
       ``sg13g2_buf_8`` beside it (on the eleventh run's routed database,
       with the ECO of 4b4b711, 3 threads)
     - -0.446 ns, -2.4 ns; 7 drivers buffered
     - setup -0.693 ns, TNS -1.8 ns (4b4b711 alone: -0.519 ns, -3.6 ns)
     - rejected: ``_256921_`` gained 0.15 ns, but four of the drivers had
       about 0.02 pF of load, and the buffer behind ``_341438_``
       (``sg13g2_nand4_1``) added 0.19 ns on the worst path
   * - the same with a load bound of 0.08 pF (wire and pins, read from the
       extraction), on this run's routed database (3 threads)
     - -0.366 ns, -2.0 ns; 3 drivers buffered (``_178560_`` 0.107 pF,
       ``_256921_`` 0.249 pF, ``_179445_`` 0.224 pF)
     - setup -0.175 ns, TNS -0.5 ns; hold at fast +0.029 ns; one antenna
       net left after one round of repair
     - kept, with antenna repair in up to three rounds (commit d7b3508);
       the thirteenth run (runs/thirteenth_route.rst) is this change from
       this run's routed database
