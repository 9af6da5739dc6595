Twentieth run: frozen outline, ring_clk at core_clk's depth
============================================================

This run lays out the RTL of the port fault mends with four changes against
the nineteenth run:

- ``flow/floorplan.tcl`` sets the frozen core of 4,656 sites by 591 rows
  (2,234.88 x 2,233.98 um, die 2,954.88 x 2,960.00 um) in place of sizing it
  from the synthesised cell area (commit e71f954).
- ``cabac_dec_window`` derives the walk's last word from the walk registers
  in place of registering it at the walk's start (commit f34db83). The
  start choice is already a long path from the decoder's syntax state, and
  ``walk_last`` was the worst endpoint of every placement of the mended RTL.
- The clock tree's balancing step takes core_clk's latest sink as ring_clk's
  target (commit d070436). The ring's own tree reached its registers at about
  1.5 ns at slow against 4.3 ns for core_clk, so in shift mode, where the
  clock pads run in phase, the ring node's requests into the register file
  needed about 2.7 ns of hold delay, which their functional bound of 8.5 ns
  could not spare (nineteenth run, -0.984 ns).
- The ECO gives a driver that is over its own capacitance limit, and has no
  larger cell, a buffer before all its loads (same commit). The nineteenth
  run left one delay cell 264 um from its load at 312.7 fF.

Synthesis to global route ran at 6 threads in a clean clone of commit
d070436 (placement first at f34db83, whose placement inputs are the same),
and the rest with `make gds NUM_CORES=12` and `make signoff NUM_CORES=8` on
the same build folder. To rebuild it, run the stages up to global route at 6
threads and the rest at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Nineteenth run
     - Twentieth run
   * - placed, setup at slow
     - -0.500 ns, TNS -0.9 ns
     - -0.147 ns, TNS -0.3 ns
   * - tree, after repair
     - -0.114 ns, TNS -0.1 ns
     - -0.289 ns, TNS -6.5 ns
   * - first global route, overflow
     - 14
     - 2
   * - global route
     - -2.637 ns, TNS -165.1 ns
     - -1.347 ns, TNS -53.2 ns
   * - routed and extracted, before the ECO
     - -2.978 ns, TNS -129.7 ns
     - -1.385 ns, TNS -48.5 ns
   * - router markers after the detailed route
     - 179
     - 172, none after the ECO
   * - the ECO's last estimate
     - -1.630 ns
     - -0.911 ns
   * - final, the flow's extraction
     - -0.984 ns, TNS -21.5 ns
     - -1.620 ns, TNS -16.1 ns
   * - hold at fast, the flow's extraction
     - +0.059 ns
     - +0.100 ns

The same placement without the walk change (commit e71f954, 6 threads)
placed at -0.727 ns (TNS -4.4 ns) against -0.147 ns, so it was stopped after
the tree.

ring_clk's sinks now reach 3.90 to 4.37 ns at slow after the four balancing
passes, against 3.97 to 4.37 ns for core_clk. In shift mode the hold delay
cells of the ECO moved off the ring node's requests: of the 73 that it
placed, 64 went on ``answer_data`` and ``frame_out``, the register file's
replies into the ring node, whose paths are short.

Sign-off
--------

`make signoff NUM_CORES=8` ran `signoff run signoff/coot_trx.toml -j 8
--record` and then the project's own checks. Its groups, with the failed
items as the tool printed them::

   FAIL  electrical   19 of 20 items passed, 348 s
         fail pending/capacitance/*: nothing fails under the pending row coot_trx:electrical:capacitance/*: remove the row
   OPEN  slack        32 of 36 items passed, 357 s
         fail setup/func/slow_1p08V_125C: -1.6205 ns (at least 0), u_core.u_cabac_dec.u_ctx_select.cur_type[4]$_DFF_PN0_/Q
              to u_core.u_cabac_dec.engine_rows[86]$_DFFE_PN0P_/D; 37 of 28356 endpoints miss, by 16.06 ns in all
         fail hold/shift/slow_1p08V_125C: -0.093071 ns (at least 0), scan_in[0] to u_core.u_reset_ring.chain[0]$_DFF_PN0_/SCD
         fail hold/shift/typ_1p20V_25C: -0.035026 ns (at least 0), the same path
         fail hold/shift/fast_1p32V_m40C: -0.00675 ns (at least 0), the same path
   OPEN  routing      5 of 6 items passed, 1300 s
         fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 537.000 2855.000 um, ... [open: tool: ...]
   FAIL  drc          3 of 4 items passed, 7897 s
         fail pending/rule/TM2.bR: nothing fails under the pending row coot_trx:drc:rule/TM2.bR: remove the row
   FAIL  goals        4 of 5 items passed, 0 s
         fail pending/die_area_um2: nothing fails under the pending row coot_trx:goals:die_area_um2: remove the row
   PASS  lock, design, placement, size, structure, antenna, bench, equiv, grid, parasitics, corners, crossings,
         coverage, clocks, constrained, exceptions, sdc, gatesim, power, macros, ir, mutants, rtl, lvs
   SIGNOFF FAIL coot_trx (not signed off): 24 passed; failed: drc, electrical, goals; open: routing, slack

The three failed groups failed only on their stale pending rows. The one
driver over its capacitance limit, the die area and the TopMetal2 spacing
error of the nineteenth run are gone, and those rows are removed. The die
is 2,954.88 x 2,960.00 um (8.7464 mm2), DRC found no error and LVS passed.
What stays open is setup, shift-mode hold at ``scan_in[0]`` and the routing
tool row.

Functional hold passed with +0.100 ns at fast, +0.180 ns at typical and
+0.310 ns at slow. Setup at typical and fast passed (+0.961 and +2.058 ns).
The power was 109.17 mW (clock network 43.88 mW), and the static IR drop
0.72% (8.61 mV). The mutant draw of this netlist caught 28 of 30 and 15 of
20 in control logic, with the seven survivors of runs/bench.rst.

The project's checks (``scripts/checks/run_all.sh`` on the final database)::

   PASS scan shift: 4 chains of 3472, 3472, 3472, 3473 flops (13889 scan flops), 256-bit pattern at each length, 40 ns shift clock
   PASS four-state: 17 output bits and 17 core handshakes known from 200 ns into reset (released at 1 us) to 20 us
   PASS skip latency: without contention at most 8 cycles (limit 10) at mixed slice 2 macroblock 128; with contention at most 1308
   PASS chip targets: utilisation 57.2%, corner empty in the database and the GDS, pads as planned
   FAIL clock tree: core_clk tree skew 0.748 ns at slow over 0.35 ns; core_clk tree skew 0.326 ns at fast over 0.25 ns

The clock tree check's figures in full::

   core_clk slow     59 sinks behind useful skew cells, offset 0.102 to 0.755 ns, bound 1.2 ns: pass
   core_clk slow  13514 sinks in all, insertion min 3.161 median 3.433 max 4.399 ns, budget 4.5 ns: pass, skew 1.238 ns (whole tree)
   io_clk   slow    224 sinks, insertion min 2.813 median 3.211 max 3.342 ns, skew 0.529 ns, budget skew 1 ns: pass
   ring_clk slow    169 sinks, insertion min 3.899 median 3.929 max 3.940 ns, skew 0.041 ns, budget skew 1 ns: pass

The earliest core_clk sink is in the decoder's ``ctx_select``
(``landing[17]``) and the latest in its bit window (``dirty[19]``). On the
worst path the capture register is clocked 0.44 ns before the launch
register (3.40 against 3.84 ns in the final report).

Why setup got worse after the ECO
---------------------------------

Two causes, one of them new with this run.

The delay cells for hold in shift mode at ``scan_in[0]`` cost the functional
bound. Chain 0 starts on ``u_reset_ring``, a ring_clk register, but the
functional SDC timed ``scan_in[0]`` against core_clk, so the path was a
core_clk to ring_clk crossing bounded at 8.5 ns from an input delay of
4.25 ns. With ring_clk as deep as core_clk the pad path needed about 4 ns of
delay cells for hold in shift mode, and the bound read -0.986 ns::

   scan_in[0] (in)                              4.496
   u_pad_scan_in_0/p2c (sg13g2_IOPadIn)         5.361
   hold_delay_1248217/X (sg13g2_dlygate4sd3_1)  6.566
   ...
   shift_hold_delay_6848920/X                   9.063
   u_core.u_reset_ring.chain[0]/SCD            -0.911 slack (the ECO's estimate)

Commits 5e410ba and 8730c6f time ``scan_in[0]`` against ring_clk in both
modes, with half the ring_clk period as its functional input delay, as
sign-off asks of a port without a budget. The same pad path missed hold in
shift mode by 0.093 ns at slow and 0.035 ns at typical while meeting it at
fast, because ring_clk's delay is a chain of ``sg13g2_buf_2``, which slows
more from fast to slow than the pad and delay cells do. Commit 08969a3 adds
a pass at the slow corner to the ECO's shift-mode hold session.

The paths from the decoder's ``ctx_select`` to the engine rows lost 0.7 ns
from the ECO's estimate to the final extraction. The wires round the SRAM
barrier cause it. The placer puts the decoder's ``ctx_select`` north of SRAM
rows B and B' (961 registers centred at (1,011, 1,556) um), while the rest of
the decoder's registers are centred at (877, 960) um and the engine rows lie
south of the barrier too. The barrier's SRAMs (``u_nbr_orig`` and
``u_nbr_rew``, x 551 to 1,336 um, y 1,194 to 1,442 um) block Metal2 and
Metal4, so a net that crosses them north to south has to go round them. In
the routed database 84 nets are longer than three times their half
perimeter plus 100 um, and 93 in the final one (``_109494_``: 1,357 um for
323 um). The worst final path starts in ``ctx_select`` and crosses the
barrier twice::

   _181089_/Y (sg13g2_nor2b_2)  268 fF  1.354 ns   north of the barrier
   _234380_/Y (sg13g2_nor2_1)           0.786 ns   south of it
   ...
   _245641_/Y (sg13g2_nand3_1)   73 fF  0.828 ns
   _245650_/Y (sg13g2_nand2_2)   98 fF  0.711 ns   a 26 um net routed 420 um
   engine_rows[86]/D                   -1.620 ns slack

The ECO's resized cells had their nets routed again, and some of them went
round the barrier as well: ``_171133_`` joins two cells 26 um apart and was
routed west to x = 650 um and back on Metal5. The ECO judges those nets on
the estimate of a new net, so its last figure (-0.911 ns) missed this.

The sixteenth run found ``ctx_select`` north of the barrier too. The
seventeenth run's fence kept it south, but with the mended RTL the same
fence left 910 overflows at the first global route (eighteenth run). What draws it north is not settled.
The south channel is not full: on this run's placement its rows hold 46.3%
of cells against 42.2% in the north channel, at a placement density of 0.75.
A walk of the placed netlist from the 905 scan flops of ``ctx_select``
through logic to the next registers or SRAMs, forward and back, counts
about 1,750 ends in the decoder south of the barrier (its own registers, its
bit window, ``u_nbr_orig`` and the engine) and about 250 to the north (81 in
the encoder's ``u_select``, 67 at ``u_ctx_init``, 61 in the NAL parser, 26
at ``u_nbr_rew``). A likely part is therefore a few
wide nets from the north, such as the initialisation load from
``u_ctx_init`` on the north edge, that each reach hundreds of context
state registers.

Not done in this run: the pad list, the board timing sheet and the views
were not made again, and nothing was examined in the GDS beyond sign-off.
