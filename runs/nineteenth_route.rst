Nineteenth run: the mended RTL, placed without the fence
========================================================

This is the first layout of the RTL with the mends of the seven port faults
that reached a GDS. It goes on from the placement without the ctx_select
fence of the eighteenth run's trials (runs/eighteenth_place.rst): synthesis
and floorplan of the eighteenth run (commit 8ae8ee7), then `make
global-route NUM_CORES=6` with the fence taken out of ``flow/place.tcl``,
then `make gds NUM_CORES=12`, and `make signoff NUM_CORES=12` in a clean
clone of commit 9155447 on the same build folder. Commit 9155447 holds the
same RTL and flow files, so no stage ran again. To rebuild it from the
sources, run the stages up to global route at 6 threads and the rest at 12,
as placement and routing repeat exactly only at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seventeenth run (72795e8)
     - Nineteenth run
   * - placed, setup at slow
     - +0.012 ns
     - -0.500 ns, TNS -0.9 ns
   * - tree, after repair
     - -0.063 ns
     - -0.114 ns, TNS -0.1 ns
   * - first global route, overflow
     - 28
     - 14
   * - global route
     - -0.512 ns, TNS -10.8 ns
     - -2.637 ns, TNS -165.1 ns
   * - routed and extracted, before the ECO
     - -0.393 ns, TNS -8.5 ns
     - -2.978 ns, TNS -129.7 ns
   * - router markers, after the detailed route
     - not recorded
     - 179, none after the ECO
   * - final, the flow's extraction
     - +0.049 ns
     - -0.984 ns, TNS -21.5 ns
   * - hold at fast, the flow's extraction
     - +0.100 ns
     - +0.059 ns
   * - utilisation after routing
     - 57.0%
     - 55.8%

The ECO put 216 useful skew buffers on 140 registers (up to eight steps),
moved or resized 614 cells and routed 1,086 nets again, with no router marker
left. It took setup from -2.978 to -0.984 ns. The worst paths in the final
database are still those from ``ctx_select`` to the engine rows, and the
final report shows 1.70 ns of clock skew between
``engine_states[13]`` (4.59 ns) and ``u_ctx_select.cur_mvd_y[85]``
(2.96 ns)::

   Clock core_clk
      4.59 source latency u_core.u_cabac_dec.engine_states[13]$_DFFE_PN0P_/CLK ^
     -2.96 target latency u_core.u_cabac_dec.u_ctx_select.cur_mvd_y[85]$_DFF_PN0_/CLK ^

Why the mended RTL places so much worse
---------------------------------------

The flow and this machine repeat the seventeenth run: commit 72795e8 placed
again at 12 threads gave +0.012 ns, exactly as before, so the change is in
the RTL. The mends add about 1,100 cells away from the decoder, a bin
counter in the decoder, and the narrow-picture read-back in ``ctx_select``.
The cause is not settled. The estimate of one unit alone
(``scripts/unit_timing.sh``) cannot tell: a netlist that differs only in its
cell names moved the decoder's figure by up to 1 ns, and on it the mended
decoder read better than the earlier one. Unplaced timing of
``ctx_select`` on its own netlist does show what the read-back added: it fed
the word 1 arbitration and so reached the neighbour memory's enable,
address and 64 write data bits, with a 3.34 ns path into ``nbr_enable``. The
worst path at global route without the fence ends on those data bits
(``u_nbr_orig`` A_DIN[12], -2.637 ns). Commit 7c867da takes the read-back off
those paths (its worst unplaced path into the port is 0.75 ns) and chooses
the write data by ``mb_end`` alone, with every bench run and the three unit
benches passing and the workload at 69,344 cycles as before. It has not
been laid out.

A trial of commit 7c867da from synthesis to global route without the fence,
at 6 threads as for this run, placed at -0.781 ns (TNS -15.4 ns, with
``u_window.walk_last`` first again), read -0.956 ns after the tree and
-1.705 ns (TNS -93.3 ns) at global route, with 8 overflows at the first
route. That is 0.93 ns better than this run at global route but far from the
seventeenth run's -0.512 ns, so the read-back does not explain the whole
loss. In every placement of the mended RTL the bit window's
``walk_last[1:0]`` from ``syntax[18]`` is the worst endpoint, and it was not
a violator on the earlier RTL.

We traced the fan-in of ``walk_last`` in flat netlists of both RTLs,
synthesised as the flow does and timed unplaced: the same 58 startpoints and
439 against 445 cells, and no path to it from any flop that the mends added
or changed (``bin_index``, the bin counter, ``narrow``, ``read_back``). On
the earlier RTL's netlist the same path was already 7.67 ns long unplaced,
against 7.49 ns on the mended one. So on this endpoint the mended RTL is
mapped and placed differently, not longer in logic. A change that derives the
walk's last word from the walk registers (branch walk_timing, commit c444548)
removes that register and passes the bench and the decoder's unit bench. It
was not laid out and has not landed.
