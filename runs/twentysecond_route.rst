Twenty-second run: the tree balanced again on the routed wires, two setup rounds
=================================================================================

The twenty-first run missed setup by 0.252 ns and the clock tree budget by
0.834 ns of core_clk skew at slow (runs/twentyfirst_route.rst). Both come
from wires that the placement's estimate does not know. Routed, some nets
go round the SRAM rows, the clock tree's among them. On that run's routed
database ``clknet_0_clock_tap_1_0_net`` ran 1,435 um between pins 216 um
apart, and the 500 registers of the decoder's bit window below it came
0.39 ns later than their neighbours::

   clkbuf_0_clock_tap_1_0_net      sg13g2_buf_16  out 3.255 ns
   clkbuf_2_3_0_clock_tap_1_0_net  sg13g2_buf_16  out 3.643 ns
   clkbuf_leaf_11_clock_tap_1_0_net sg13g2_buf_4  out 3.948 ns

Three H-tree nets of the fourth level also ran 870 to 1,073 um longer than
their half perimeter. The sinks spread from 3.12 to 3.95 ns at slow, with
the earliest in ``ctx_select``. That early clock also helped setup on the
paths that ``ctx_select`` launches, since they are the ones that cross the
SRAM barrier.

Changes
-------

``flow/eco_clock.tcl`` balances core_clk again on the extraction of the
routed database, ahead of the ECO's timing steps, in two rounds that each
route only the changed nets. The first round runs the tree stage's chains
of ``sg13g2_buf_2`` to 80 and then 100% of each branch's lead. The second,
on a new extraction, puts chains in front of the branches and single sinks
still more than 0.2 ns ahead of the latest sink. The ECO's own steps then
run on a third extraction, so they no longer judge new buffers against
wires that have just changed, which is what cost setup in the seventeenth
run's trial of tap chains (runs/clock_tree_design.rst).

``flow/eco_setup.tcl`` is a new stage after the ECO, in two rounds, each on
a new extraction of the one before. A round sizes cells in ten passes, puts
a ``sg13g2_buf_4`` beside each driver on a failing path that has no larger
cell and drives over 0.02 pF with over 0.25 ns of slew, sizes again,
repairs drivers and hold, and routes the changed nets.

Trials on the twenty-first run's routed database
------------------------------------------------

Each trial ran on a copy of the twenty-first run's build, whose routed
database this run reproduced byte for byte. Thread counts were 6 unless
given.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - first clock round, two passes (432 buffers, 619 nets routed again)
     - core_clk 3.660 to 4.169 ns at slow (0.509 ns), 0.186 ns at fast. The
       window's branch net lost its detour when routed again and became the
       earliest.
   * - second clock round on branches alone (3 threads, 20 buffers)
     - 3.735 to 4.169 ns (0.435 ns); the earliest sinks were single sinks
       on leaf nets whose other sinks came later
   * - second clock round on branches and single sinks (3 threads, 74
       buffers)
     - 3.882 to 4.170 ns (0.288 ns) at slow, 0.127 ns at fast, within the
       budget of 0.35 and 0.25 ns
   * - ECO after the first clock round, then one setup round of three
       sizing passes
     - ECO estimate -0.616 ns, extracted -0.571 ns (TNS -3.2 ns); final
       -0.353 ns, every failing path from ``ctx_select``'s
       ``cur_mvd_y[79]``, through gates with no larger cell (an
       ``o21ai_1`` driving 0.034 pF at 0.55 ns)
   * - the same ECO result, one setup round of ten passes with buffers at
       weak drivers over 0.3 ns and 0.025 pF (4 threads, 4 buffers)
     - estimate -0.122 ns, final -0.116 ns, now from ``cand_word[32]``
       through ``sg13g2_buf_1`` repair buffers
   * - a second setup round on that result (4 threads)
     - 5 cells resized, 11 nets routed again; final +0.102 ns, hold
       +0.096 ns at fast

The figures of the trials are the flow's own extraction and timing, not
sign-off.

The run
-------

The run started from an empty build folder in a clean clone, every stage at
6 threads. `make place` and `make route` ran at commit 9bce9d8, whose
scripts for those stages are the same as at f43eb51, and the routed
database came out byte for byte the twenty-first run's. The clone then
moved to 4295dda for `make gds`, which stopped at the setup stage when
f43eb51 changed its recipe, and `make gds` ran again at f43eb51, redoing
that stage alone. Sign-off (`make signoff NUM_CORES=12`) was started at
f43eb51, stopped after its slack group failed on the setup row of
``signoff/pending`` with nothing under it, and run again in full at 111fcab,
which removes that row and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Stage
     - Twenty-first run
     - Twenty-second run
   * - placed, tree, global route, routed (extracted)
     - -0.147, -0.289, -1.183, -0.936 ns
     - the same databases
   * - first clock round
     - 
     - 432 ``sg13g2_buf_2``, 619 nets routed again, no marker
   * - second clock round
     - 
     - 74 ``sg13g2_buf_2``, 106 nets routed again, no marker; extracted
       -0.887 ns, hold -0.018 ns at fast
   * - the ECO (useful skew on 79 registers, at most 5 steps; 176 hold
       cells, 22 shift-mode cells; 811 nets routed again)
     - last estimate -0.543 ns
     - last estimate -0.627 ns; extracted -0.663 ns, TNS -3.8 ns
   * - first setup round (7 weak-driver buffers, 8 hold cells, 212 nets)
     - 
     - estimate +0.109 ns; extracted +0.068 ns
   * - second setup round (3 cells resized, 5 nets)
     - 
     - estimate +0.104 ns
   * - final, the flow's extraction
     - -0.252 ns, TNS -1.2 ns, hold +0.097 ns
     - +0.104 ns, TNS 0, hold +0.100 ns
   * - nets over 3 x half perimeter + 100 um, final
     - 72
     - 75

Sign-off
--------

`make signoff NUM_CORES=12` at 111fcab ran `signoff run -j 12` and then the
project's checks::

   PASS  slack        36 of 36 items passed, 282 s
   OPEN  routing      5 of 6 items passed, 1115 s
   PASS  lvs          28 of 28 items passed, 3748 s
   PASS  drc          3 of 3 items passed, 7192 s
   SIGNOFF OPEN coot_trx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed as well: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions and goals. The first start of sign-off, at f43eb51,
found the same slack and failed its slack group only on the setup row of
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional, slow
     - +0.104 ns
     - +0.232 ns
   * - functional, typical
     - +2.037 ns
     - +0.175 ns
   * - functional, fast
     - +2.753 ns
     - +0.100 ns
   * - shift, slow
     - +10.274 ns
     - +0.232 ns
   * - shift, typical
     - +13.835 ns
     - +0.175 ns
   * - shift, fast
     - +15.666 ns
     - +0.100 ns

The routing tool row was tried again with signoff 1.6d: 40 nets at bond
pads on TopMetal2, and no signal wire above Metal5. The power was
110.65 mW at typical on the workload (clock network 45.37 mW), and the
static IR drop 0.73% on VDD and 0.64% on VSS. The mutants' survivors are
the same seven as on the twentieth run (13, 29, 93, 94, 97, 105 and 109).

The project's checks (``scripts/checks/run_all.sh`` on the final database)::

   PASS scan shift: 4 chains of 3472, 3472, 3472, 3473 flops (13889 scan flops), 256-bit pattern at each length, 40 ns shift clock
   PASS four-state: 17 output bits and 17 core handshakes known from 200 ns into reset (released at 1 us) to 20 us, end-of-stream packet accepted and echoed
   PASS skip latency: without contention at most 8 cycles (limit 10) at mixed slice 2 macroblock 128; with contention at most 1308
   PASS chip targets: utilisation 57.3%, corner empty in the database and the GDS, pads as planned
   FAIL clock tree: core_clk insertion 4.685 ns at slow over 4.5 ns

The clock check's lines::

   core_clk slow  13435 tree sinks, 3.864 to 4.178 ns, skew 0.314 ns, budget 0.35 ns: pass
   core_clk slow     79 sinks behind useful skew cells, offset 0.104 to 0.627 ns, bound 1.2 ns: pass
   core_clk slow  13514 sinks in all, insertion min 3.864 median 4.008 max 4.685 ns, budget 4.5 ns: FAIL
   core_clk fast  13435 tree sinks, 1.487 to 1.609 ns, skew 0.122 ns, budget 0.25 ns: pass

Insertion
---------

Twelve registers of the decoder's ``engine_rows`` and ``engine_states``,
behind three to five useful skew cells, are clocked at 4.518 to 4.685 ns.
The ECO's first clock round moved the latest tree sink from 3.95 to
4.17 ns, and the useful skew step that follows has no bound on the
insertion. A trial at 4 threads on a copy of this run's routed database
ran the first clock round to 90% of each lead instead of 100%, and bounded
useful skew at 4.35 ns of insertion. The latest sink still came to 4.16 ns
after the round's route, so the rise comes from the routing of the changed
nets and not from the last pass. That trial's useful skew took at most three
steps on 83 registers, setup read -0.752 ns after it against -0.794 ns here,
and the ECO's last estimate was -0.637 ns against -0.627 ns. The trial had
not reached its setup rounds or its final extraction when this record was
written, so its insertion and setup are not known, and nothing of it is in
the flow.

Hand-off
--------

``doc/pad_list.rst`` (and its self-test) and ``doc/board_timing.rst`` were
made again from a copy of the final database. The sheet's check passed
(68 figures in 34 rows no looser than the extracted timing), and every port
keeps its budget. `make views` on the same copy wrote every view, and its
check passed.

Not run
-------

The stricter antenna deck of `signoff help closing` was not run on this GDS.
The run was not one uninterrupted `make`, as set out above.
