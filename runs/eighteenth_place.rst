Eighteenth run: the mended RTL, stopped at global route
=======================================================

The first layout of the RTL with the mends of the seven port faults
(`make gds NUM_CORES=12` in a clean clone of commit 8ae8ee7, from an empty
build folder) was stopped in detailed routing, because the global route had
not converged. The flow and its settings were those of the seventeenth run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seventeenth run (72795e8)
     - Eighteenth run (8ae8ee7)
   * - placed, setup at slow
     - +0.012 ns
     - -0.474 ns, TNS -1.6 ns
   * - tree, setup at slow
     - -0.063 ns
     - -0.339 ns, TNS -1.5 ns
   * - first global route, overflow
     - 28
     - 910, and congestion left after each incremental route
   * - global route, setup at slow
     - -0.512 ns, TNS -10.8 ns
     - -2.598 ns, TNS -48.7 ns

The worst path at global route runs from ``cand_target[28]`` to
``engine_rows[52]`` in the decoder. Two of its drivers see long wires::

     1    0.136    1.792    1.548    8.338 ^ _244902_/Y (sg13g2_nor4_2)
     1    0.148    2.005    1.613   11.944 v _249838_/Y (sg13g2_nand3_1)

Its cells lie at x = 450 to 530 um, in the channel between the core's west
edge and SRAMs u_nbr_orig and u_nbr_rew, and the path climbs from
y = 975 to 1,459 um and back. Its launch register is clocked 0.99 ns after
its capture register (4.513 against 3.526 ns). The first route's overflow
lies mostly in the same area, around the top edge of the ctx_select fence and
in the channel west of the two SRAMs (1,253 congested cells of the report,
940 of them between x = 250 and 1,000 um and y = 1,000 and 1,500 um). The
decoder's registers were placed with about 480 of them in that channel.

The new RTL adds about 1,100 cells (a bin counter in the decoder and the
encoder, the byte count and figure in the parser, the zero-word arithmetic in
the output sequencer) and a read-back path in ``ctx_select``. The failing
path is the decoder's candidate-to-engine path of the earlier runs, and its
delay is in the two long wires, so we first read the miss as a placement that
the fence no longer suits. The trials below and the nineteenth run showed
otherwise: without the fence the congestion went but setup did not, and the
earlier RTL still places at +0.012 ns on this flow, so the miss comes with
the new RTL (runs/nineteenth_route.rst). Two placements were tried from the same floorplan, each at 6 threads: one
without the fence and one with the fence extended 75.6 um to the south.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fence as before (eighteenth run)
     - Fence 75.6 um deeper
     - No fence
   * - placed
     - -0.474 ns, TNS -1.6 ns
     - -1.207 ns, TNS -539.2 ns
     - -0.500 ns, TNS -0.9 ns
   * - tree, after repair
     - -0.339 ns
     - -1.202 ns before repair; stopped
     - -0.114 ns, TNS -0.1 ns
   * - first global route, overflow
     - 910
     - not run
     - 14
   * - global route
     - -2.598 ns, TNS -48.7 ns
     - not run
     - -2.637 ns, TNS -165.1 ns

The deeper fence was worse at every stage and was stopped after the tree.
Without the fence the first route left 14 overflows, so the congestion was
the fence's, but setup at global route was as poor. Its worst paths are the
ones that the fence was made for, from ``ctx_select`` (``cur_type``) to the
engine rows and to ``u_nbr_orig``, again through two long wires::

     1    0.224    1.446    1.083    6.045 ^ _181129_/Y (sg13g2_nor2_2)
     1    0.340    1.657    1.252   10.602 v _243777_/Y (sg13g2_nand2_2)

The clock tree check on the eighteenth run's global route (``--parasitics
global_routing``, as information) read 1.208 ns of core_clk skew at slow and
0.617 ns at fast, with the latest sinks in the decoder's bit window, against
0.504 and 0.271 ns on the seventeenth run. On the placement without the
fence it read 0.958 and 0.501 ns, with the latest sinks again in the bit
window (``u_window.data``).
