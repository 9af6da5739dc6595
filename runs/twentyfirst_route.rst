Twenty-first run: scan_in[0] against ring_clk, slow-corner shift hold
=====================================================================

This run lays out commit 08969a3, which adds two changes to the twentieth
run's tree (runs/twentieth_route.rst). ``scan_in[0]`` is timed against
ring_clk in both modes, with a functional input delay of 50 ns. The ECO's
shift-mode hold session also repairs at the slow corner. `make gds
NUM_CORES=6` ran in a clean clone of 08969a3 from an empty build folder,
every stage at 6 threads. Placement and the tree gave exactly the twentieth
run's figures, since the input delay of ``scan_in[0]`` changed no placement
choice. The route, at another thread count, is a different one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Twentieth run
     - Twenty-first run
   * - placed, setup at slow
     - -0.147 ns
     - -0.147 ns
   * - tree, after repair
     - -0.289 ns
     - -0.289 ns
   * - global route
     - -1.347 ns, TNS -53.2 ns
     - -1.183 ns, TNS -45.7 ns
   * - routed and extracted, before the ECO
     - -1.385 ns, TNS -48.5 ns
     - -0.936 ns, TNS -34.3 ns
   * - router markers after the detailed route
     - 172, none after the ECO
     - 186, none after the ECO
   * - the ECO's last estimate
     - -0.911 ns
     - -0.543 ns
   * - final, the flow's extraction
     - -1.620 ns, TNS -16.1 ns
     - -0.252 ns, TNS -1.2 ns
   * - nets over 3 x half perimeter + 100 um, final
     - 93
     - 72

The ECO placed 70 delay cells for hold in shift mode, and the new pass at
the slow corner found no endpoint under 0.05 ns there, so it added none.

Partial sign-off
----------------

No full sign-off was run, since its DRC alone takes over two hours.
`signoff run signoff/coot_trx.toml -j 6 --only slack,electrical` on the
final database gave::

   FAIL  slack        35 of 37 items passed, 185 s
         fail pending/hold/shift/*: nothing fails under the pending row coot_trx:slack:hold/shift/*: remove the row
         fail setup/func/slow_1p08V_125C: -0.25215 ns (at least 0), u_core.u_cabac_dec.cand_word[32]$_DFF_PN0_/Q
              to u_core.u_cabac_dec.engine_rows[75]$_DFFE_PN0P_/D; 13 of 28356 endpoints miss, by 1.22 ns in all
   FAIL  electrical   19 of 20 items passed, 185 s
         fail pending/capacitance/*: nothing fails under the pending row coot_trx:electrical:capacitance/*: remove the row

The electrical row named there is the one that the twentieth run's record
removed, since this clone was made before that commit. Hold passes in both
modes at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Functional hold
     - Shift-mode hold
   * - fast
     - +0.221 ns
     - +0.098 ns
   * - typical
     - +0.370 ns
     - +0.177 ns
   * - slow
     - +0.644 ns
     - +0.314 ns

The 13 setup misses all end on the decoder's engine rows. They start from
``cand_word`` and from ``ctx_select``'s ``cur_type``, the same paths round
the SRAM barrier as in the twentieth run, only with shorter detours in this
route.

The other physical groups ran as `signoff run signoff/coot_trx.toml -j 8
--only clocks,sdc,constrained,exceptions,goals,placement,grid,power,ir,corners,parasitics,structure,size,macros,antenna`.
Placement, size, structure, antenna, grid, macros, parasitics, corners,
power (109.23 mW), clocks, constrained, exceptions, sdc and IR (0.72%)
passed. Goals passed the die area and reported an error on the bench's bins
per cycle, which only the bench group measures and this run did not include.

The project's checks (``scripts/checks/run_all.sh`` on the final database)::

   PASS scan shift: 4 chains of 3472, 3472, 3472, 3473 flops (13889 scan flops), 256-bit pattern at each length, 40 ns shift clock
   PASS four-state: 17 output bits and 17 core handshakes known from 200 ns into reset (released at 1 us) to 20 us
   PASS skip latency: without contention at most 8 cycles (limit 10) at mixed slice 2 macroblock 128; with contention at most 1308
   PASS chip targets: utilisation 57.2%, corner empty in the database and the GDS, pads as planned
   FAIL clock tree: core_clk tree skew 0.834 ns at slow over 0.35 ns; core_clk tree skew 0.388 ns at fast over 0.25 ns

The insertion is at most 4.226 ns, within 4.5 ns. The 79 sinks behind useful
skew are within their bound (0.650 of 1.2 ns). ring_clk's sinks lie at 3.88
to 3.92 ns at slow.

Not run on this layout: DRC, LVS, routing, the function groups, gate-level
simulation and crossings. The function groups ran on the same RTL in the
twentieth run's sign-off.
