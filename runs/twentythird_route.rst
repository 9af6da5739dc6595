Twenty-third run: useful skew held under the insertion budget
==============================================================

The twenty-second run met setup and hold in sign-off and the core_clk skew
budget, and missed the plan's insertion budget of 4.5 ns at slow: twelve
registers of the decoder's ``engine_rows`` and ``engine_states``, behind
three to five useful skew cells, were clocked at 4.518 to 4.685 ns
(runs/twentysecond_route.rst). The ECO's first clock round had moved the
latest tree sink from 3.95 to 4.17 ns, and the useful skew step that
follows had no bound on the insertion.

Change
------

``useful_skew`` in ``flow/eco_procs.tcl`` takes an insertion limit, and
skips a register whose clock arrival at slow, as it stands before the step,
plus one step of 0.15 ns would pass it. The ECO calls it with 4.3 ns
(commit 2985eaa). Nothing else in the flow changed, and the RTL is that of
the twenty-second run.

Trial on the twenty-second run's routed database
------------------------------------------------

A copy of the twenty-second run's build up to its routed database ran the
ECO onward at 4 threads, with the limit at 4.35 ns and the first clock
round run to 90% of each lead instead of 100%. The figures are the flow's
own extraction and timing, not sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO
     - useful skew 57 buffers on 83 registers, at most 3 steps; last
       estimate -0.637 ns
   * - first setup round
     - extracted -0.804 ns, estimate +0.002 ns (12 weak-driver buffers)
   * - second setup round
     - extracted +0.015 ns, estimate +0.081 ns
   * - final
     - +0.065 ns, hold +0.100 ns at fast
   * - clock check on the final database
     - tree 3.862 to 4.137 ns (0.274 ns) at slow and 0.106 ns at fast;
       insertion at most 4.454 ns, within 4.5 ns

The latest tree sink still came to 4.14 ns with the first round at 90%, so
that part was left out of the flow. With the limit at 4.35 ns the insertion
came within 0.05 ns of the budget, so the flow takes 4.3 ns.

The run
-------

Two builds ran at commit 2985eaa, every stage at 6 threads:

* from an empty build folder, in a clean worktree, `make gds NUM_CORES=6`;
* side by side with it, a copy of the twenty-second run's build up to its
  routed database, whose stage inputs up to the route are the same, with
  `make gds NUM_CORES=6`, which ran the ECO onward.

The routed database of the build from the empty folder came out byte for
byte the twenty-second run's, and so did both clock rounds' databases; its
global route database differs from that run's in size by 168 bytes, which
was not traced. Every later database of the two builds (the ECO, both setup
rounds, the final database, its DEF and netlist) is the same byte for byte
(``cmp``). Their SPEFs differ only in the ``*DATE`` line, and their GDS
files in the time stamps of 555 library and structure records and in no
other record (a record-by-record comparison of the two streams). The build
from the empty folder reached its GDS in 4 hours 3 minutes, with the second
build and its sign-off beside it: route 62 minutes, the ECO with its clock
rounds 86, the setup rounds 38.

.. list-table::
   :header-rows: 1

   * - Stage
     - Twenty-second run
     - Twenty-third run
   * - placed, tree, global route, routed (extracted)
     - -0.147, -0.289, -1.183, -0.936 ns
     - the same routed database
   * - clock rounds (432 and 74 ``sg13g2_buf_2``)
     - extracted -0.887 ns, hold -0.018 ns at fast
     - the same databases
   * - useful skew
     - 76 buffers on 79 registers, at most 5 steps; -0.794 ns, TNS
       -16.6 ns
     - 38 buffers on 77 registers, at most 2 steps; -0.794 ns, TNS
       -23.1 ns
   * - the ECO (176 hold cells, 22 shift-mode cells)
     - last estimate -0.627 ns (TNS -12.1 ns), 811 nets routed again
     - last estimate -0.627 ns (TNS -17.9 ns), 783 nets routed again
   * - first setup round
     - extracted -0.663 ns; 7 weak-driver buffers, 8 hold cells; estimate
       +0.109 ns
     - extracted -0.976 ns (TNS -9.7 ns); 10 weak-driver buffers, 12 hold
       cells, 297 nets routed again; estimate +0.090 ns
   * - second setup round
     - extracted +0.068 ns; estimate +0.104 ns
     - extracted +0.097 ns; 1 cell resized; estimate +0.099 ns
   * - final, the flow's extraction
     - +0.104 ns, hold +0.100 ns
     - +0.107 ns, hold +0.100 ns
   * - nets over 3 x half perimeter + 100 um, final
     - 75
     - 73

Fewer skew steps left more to the setup rounds, and their weak-driver
buffers and sizing closed it.

Sign-off
--------

`signoff run signoff/coot_trx.toml -j 6 --record` ran at commit 2985eaa on
the second build, which reached its GDS first, and took 2 hours 22 minutes::

   PASS  slack        36 of 36 items passed, 317 s
   OPEN  routing      5 of 6 items passed, 1267 s
   PASS  lvs          28 of 28 items passed, 4020 s
   PASS  drc          3 of 3 items passed, 8478 s
   SIGNOFF OPEN coot_trx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed as well: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions and goals.

`make signoff NUM_CORES=8` on the build from the empty folder was started
when that build reached its GDS. Its sign-off process was killed by the
kernel for want of memory after 28 minutes, while the second build's
sign-off held its DRC beside it; 21 groups had passed by then, with routing
open on its tool row, and the other groups had not ended. The project's
checks that `make signoff` runs next all passed on that build's own final
database, with the figures below. Sign-off of that build was started again
alone at `-j 12`, and had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional, slow
     - +0.107 ns
     - +0.282 ns
   * - functional, typical
     - +2.041 ns
     - +0.177 ns
   * - functional, fast
     - +2.756 ns
     - +0.100 ns
   * - shift, slow
     - +10.297 ns
     - +0.251 ns
   * - shift, typical
     - +13.848 ns
     - +0.177 ns
   * - shift, fast
     - +15.674 ns
     - +0.100 ns

The routing tool row was tried again with signoff 1.6d: 40 nets at bond
pads on TopMetal2, and no signal wire above Metal5. The power was
110.53 mW at typical on the workload (clock network 45.25 mW), and the
static IR drop 0.73% (8.71 mV) on VDD and 0.63% (7.62 mV) on VSS. Coverage
was 99.57% of lines and 98.48% of branches, the workload 0.8858 bins per
cycle (alternate case 0.9449), and the mutants' survivors are the same
seven as on the twenty-second run (13, 29, 93, 94, 97, 105 and 109).

The project's checks
--------------------

``scripts/checks/run_all.sh`` on the second build's final database, beside
its sign-off::

   PASS scan shift: 4 chains of 3472, 3472, 3472, 3473 flops (13889 scan flops), 256-bit pattern at each length, 40 ns shift clock
   PASS four-state: 17 output bits and 17 core handshakes known from 200 ns into reset (released at 1 us) to 20 us, end-of-stream packet accepted and echoed
   PASS skip latency: without contention at most 8 cycles (limit 10) at mixed slice 2 macroblock 128; with contention at most 1308 at damaged slice 13 macroblock 45
   PASS chip targets: utilisation 57.3%, corner empty in the database and the GDS, pads as planned
   PASS clock tree: core_clk slow tree skew 0.326 ns, core_clk fast tree skew 0.134 ns, io_clk slow skew 0.539 ns, ring_clk slow skew 0.044 ns, core_clk insertion at most 4.254 ns at slow

The clock check's lines::

   core_clk slow  13437 tree sinks, 3.851 to 4.178 ns, skew 0.326 ns, budget 0.35 ns: pass
   core_clk slow     77 sinks behind useful skew cells, offset 0.104 to 0.300 ns, bound 1.2 ns: pass
   core_clk slow  13514 sinks in all, insertion min 3.851 median 4.007 max 4.254 ns, budget 4.5 ns: pass
   core_clk fast  13437 tree sinks, 1.470 to 1.604 ns, skew 0.134 ns, budget 0.25 ns: pass
   core_clk fast     77 sinks behind useful skew cells, offset 0.040 to 0.110 ns, bound 0.56 ns: pass
   io_clk   slow    224 sinks, insertion min 2.803 median 3.194 max 3.342 ns, skew 0.539 ns, budget skew 1 ns: pass
   ring_clk slow    169 sinks, insertion min 3.870 median 3.902 max 3.914 ns, skew 0.044 ns, budget skew 1 ns: pass

The skew over the sinks that the ECO leaves alone is 0.012 ns more at
slow and at fast than on the twenty-second run, and within the budget. The
latest tree sink is the same 4.178 ns at slow, and the earliest,
``miss_resident[3]`` of the decoder, came at 3.851 ns against 3.869 ns
there. Where the difference comes from was not traced.

Hand-off
--------

``doc/pad_list.rst`` (its self-test passed) and ``doc/board_timing.rst``
were made again from a copy of the second build's final database and SPEFs,
which are those of the build from the empty folder. The sheet's check passed
(68 figures in 34 rows no looser than the extracted timing), and every port
keeps its budget. `make views VIEWS_BUILD=` on the same copy wrote every
view, and its check passed. The layout picture ``runs/route.png`` is of the
same database.

Not run
-------

The stricter antenna deck of `signoff help closing` was not run on this GDS.
