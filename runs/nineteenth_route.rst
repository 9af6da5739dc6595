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

Sign-off
--------

`make signoff NUM_CORES=12` ran `signoff run signoff/coot_trx.toml --record`
and then the project's own checks. Its groups, with the failed items as the
tool printed them::

   FAIL  slack        32 of 36 items passed, 294 s
         fail setup/func/slow_1p08V_125C: -0.98438 ns (at least 0), u_core.u_ring_node.request_address[5]$_DFFE_PN0P_/Q to u_core.u_reg_file.reply_data[1]$_DFFE_PN0P_/D; 94 of 28359 endpoints miss, by 21.47 ns in all
         fail hold/shift/slow_1p08V_125C: -0.058153 ns (at least 0), u_core.u_ring_node.request_address[3]$_DFFE_PN0P_/Q to u_core.u_reg_file.int_enable[4]$_DFFE_PN0P_/D; 2 of 28355 endpoints miss, by 0.09551 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.11482 ns (at least 0), ...
   FAIL  electrical   17 of 19 items passed, 299 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold47135/X 312.7 fF (at most 300)
   PASS  lock, design, placement, size, structure, antenna, bench, grid, equiv, crossings, parasitics,
         corners, coverage, exceptions, constrained, macros, sdc, clocks, gatesim, power, ir, mutants, rtl, lvs
   FAIL  drc          3 of 4 items passed, 6513 s
         fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (1482.24, 2606.91) in coot_trx
   FAIL  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 8.8045e+06 (at most 8.7464e+06)
   SIGNOFF FAIL coot_trx (not signed off): 24 passed; failed: drc, slack, electrical, goals; open: routing

The die grew. ``flow/floorplan.tcl`` sizes the core from the synthesised
cell area, so the mended RTL's extra cells gave a die of 2,964.48 x
2,970.00 um (DIEAREA of the final DEF, and the GDS's outline) against the
frozen 2,954.88 x 2,960.00 um, which fails the specification's die area
goal. The pad ring is spaced from the die, so it moved too, and the one DRC
error, a TopMetal2 spacing at (1482.24, 2606.91) um, is most likely of that
change, as no earlier run since the tenth had one. It was not examined
further. The outline must be fixed at the frozen figures in the floorplan,
which reruns the whole layout. The routing group stays the tool row.

The setup misses are of two kinds. The ring node's request registers feed
the register file through paths timed by ``set_max_delay 8.5
-ignore_clock_latency``, and in shift mode, where the three clocks run in
phase, the same paths are timed for hold against the core_clk tree's
insertion. The ECO's shift-mode pass put its delay cells on them, which
costs the functional maximum delay up to 0.98 ns, and still leaves two of
them short of hold in shift mode. The other misses run from ``ctx_select``
to the decoder's engine rows (up to -0.739 ns). Hold in functional mode
passed: +0.059 ns at fast, +0.141 ns at typical, +0.269 ns at slow.

Static IR drop was 0.76% (9.14 mV) on VDD and 0.62% (7.50 mV) on VSS. The
per-instance power report of sign-off sums to 111.3 mW.

The project's checks (``scripts/checks/run_all.sh`` on the final database)::

   PASS scan shift: 4 chains of 3472, 3473, 3472, 3473 flops (13890 scan flops), 256-bit pattern at each length, 40 ns shift clock
   PASS four-state: 17 output bits and 17 core handshakes known from 200 ns into reset (released at 1 us) to 20 us
   PASS skip latency: without contention at most 8 cycles (limit 10) at mixed slice 2 macroblock 128; with contention at most 1308
   PASS chip targets: utilisation 56.9%, corner empty in the database and the GDS, pads as planned
   FAIL clock tree: core_clk tree skew 0.802 ns at slow over 0.35 ns; core_clk insertion 4.642 ns at slow over 4.5 ns; core_clk tree skew 0.389 ns at fast over 0.25 ns

The 140 sinks behind useful skew lie within their offset bound (1.027 of
1.2 ns at slow, 0.377 of 0.56 ns at fast). Over the whole tree the skew is
1.496 ns at slow, with the latest sinks in the decoder's bit window.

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
