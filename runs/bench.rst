Top-level bench on the integrated chip
======================================

The first build of the self-checking bench against the whole chip failed all
twelve runs, and four faults were found and fixed before every run passed.

Ring node. A served request came back with hop count 0, while the
specification has every valid frame leave with its hop count one lower,
modulo 16, so that the next device cannot serve it again. The ring node also
decoded address bits 1:0, which the specification ignores. Both were fixed in
``ring_node`` (commit e301555). Before the fix the runs' output bytes already
matched the model in nine runs.

INIT_LOADED after CORE_RESET. The parser held the flag, so a core soft reset
cleared it and the next P slice passed through untransrated (``reset_core``,
output byte 3,887 of 5,063). The flag moved to the register file, which the
soft resets leave alone (commit e301555).

Lost vector under back-pressure. With 60% output back-pressure the ``pcm`` run
wrote a wrong byte (4,310 of 9,800) and then stopped. The syntax buffer filled,
mb_rewrite's decision queue filled, the decoder's event queue was held, and
when it was released two vector differences left in adjacent cycles. The
original view of mb_rewrite keeps one partition request until its select
cycle, so the first was lost::

   RW 571920000 MVD part=0 x=0 y=8 reqv=0 fire=0
   VIEW 571928000 REWRITTEN=0 request of part 0 lost to part 1
   RW 571928000 MVD part=1 x=0 y=0 reqv=1 fire=0

The decoder's queue now holds a vector difference for one cycle after another
leaves (commit c417511).

Design as Yosys reads it. signoff's mutant harness simulates the design that
Yosys writes back, and with no mutant on every transrating run failed
(``workload`` output byte 1,864). Bisecting module by module found writes to a
part-select at a variable offset (``mask[4*part +: 4] = sub_mask``). Yosys
writes them back as a select at a negated offset, which Verilator 5.046
simulates wrongly; Yosys's own evaluation of that netlist is right, so the
synthesised gates are not affected. The six such writes became shifts or
constant selects (commit 2e5aa08).

The bench also judged ``ring_out`` at the first ring clock edge in reset. With
random initial values, as gate simulation starts, an asynchronous reset that is
low from time zero acts at the first clock edge, so the check now starts at the
edge after it (commit df2380d). With that, all twelve runs pass on the RTL with
random initial values (Verilator ``--x-initial unique``, seed 7).

.. list-table::
   :header-rows: 1

   * - Build
     - Runs passing
     - Workload (bins per cycle)
   * - first integration
     - 0 of 12 (ring hop count in every run)
     - 0.513, from the first input byte
   * - ring node and INIT_LOADED fixed
     - 10 of 12 (pcm, alternate)
     - 0.593, window from the first picture after the load
   * - vector spacing, CTX_WINDOW 64
     - 12 of 12
     - 0.8356
   * - encoder stalls hidden (6a5de14)
     - 12 of 12
     - 0.8735

Not run yet: gate-level simulation of the synthesised and final netlists, and
coverage. The mutant score is in the README.

Surviving mutants
-----------------

Sign-off's mutant run on the RTL of commit 03d294e caught 29 of 30 mutants
and 16 of 20 in control logic, both over their bars. Each of the five that
survived was applied by hand to a copy of the RTL, and no bench test can
catch any of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run catches it
   * - ``reg_file``: bit 20 of ``skipped`` stuck at 0
     - It takes 2^20 macroblocks made skip, at least 14 million core cycles,
       against 46,000 to 69,000 simulated cycles a second. SKIPPED is read
       only and the specification gives no way to preset it.
   * - ``mb_rewrite_view``: ``request_new`` stuck at 0
     - Unreachable with the encoder as built: its information notice comes
       one cycle after the macroblock start and every vector later, so the
       early select that the mutant allows always sees settled data. Over the
       12 runs, 6,356 such cycles gave the same select words.
   * - ``nal_parser_syntax``: ``field_complete`` stuck at 1, in ``log2_poc``
     - Equivalent. It changes ``log2_poc`` only when an SPS is cut or fails
       at that field, and the value is then read only for
       pic_order_cnt_type 0. The ``damaged`` run now has such a cut SPS.
   * - ``nal_parser_syntax``: ``field_complete`` inverted, in ``last_scale``
     - Equivalent. ``last_scale`` is read when the next delta_scale ends, at
       least two cycles later, when the mutant has caught up.
   * - ``nal_parser_syntax``: bit 5 of ``remaining`` stuck at 0
     - Equivalent. ``remaining`` counts Exp-Golomb suffix bits and reaches
       32 only past the long-code limit. The ``damaged`` run now has codes of
       31 leading zeros, the most the standard allows, where it reaches 31.

On the merged RTL of commit 0c345da the draw caught 27 of 30 and 16 of
20 in control logic, with two more survivors in the decoder:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``cabac_dec``: ``cand_write_cat`` never reset
     - Equivalent by the decoder's design: the register loads every cycle and
       is read only in the run phase, which starts cycles after slice start.
       Not proved.
   * - ``cabac_dec_candidate``: a constant inverted in the standing
       candidate's mb_type query (line 122)
     - Caught since the ``passthrough`` run starves its P slices (see
       `Starved input`_), on one or two macroblocks of the case only.

The three equivalences rest on these arguments and on probes of the bench's
traffic, not on a formal proof. The two new packets of the ``damaged`` run
fail it when a code of 31 leading zeros is treated as too long.

Starved input
-------------

The survivor in ``cabac_dec_candidate`` sets bit 0 of the partition index
that the standing candidate asks for at the third bin of mb_type, in the
query of port 1, which serves a third bin of 1 after a second bin of 1. The
decoder loads the standing candidate only in a cycle in which no bin steps,
so the mutant shows only when the engine waits at that bin. The engine waits
when its bit window holds fewer than six bits and its two-byte queue is
empty, and with a fed input no bench run made it wait there. In our probes
the output then changed only in a P_L0_L0_16x8 macroblock of a slice with
more than one reference. There ref_idx_l0 of partition 0 takes its ctxIdxInc
from the left neighbour's lower half and from the macroblock's own partition
0, instead of from the left neighbour's upper half and the upper neighbour,
and the two differ only where those neighbours' references differ.

The testbench now takes ``+starve=N``. In N percent of the io_clk cycles in
which it has a byte of a P slice of the case to offer, it holds in_valid
low, with draws from a generator of its own that the run's seed starts. The
other bytes are not starved, which keeps the run short, and the input
protocol is unchanged because the FPGA may lower in_valid at any time. The
watchdog allows for the slower input, and a starved ``workload`` or
``alternate`` run prints its rate without checking it. The reset runs now
time the rise of in_ready after the release instead of the first byte taken,
because starvation can hold that byte back. design.json gives the
``passthrough`` run as ``+test=passthrough +starve=95``, and
``scripts/bench_rtl.sh`` now takes each run's plusargs from there. The run
checks what it checked before, all 13,043 output bytes against the model
and the end registers.

The catch rests on very few macroblocks. The case has 31 P_L0_L0_16x8
macroblocks, and by the reckoning of a probe the two partition indexes give
different contexts in five of them. With seed 1 at 95% the engine waits at
the third bin of mb_type 28 times, 8 of them in P_L0_L0_16x8 macroblocks,
and only one of those (macroblock 254 of the twelfth transrated slice, the
last slice of the third P picture) is among the five. We counted this with a
probe in a copy of the RTL that is not part of the repository. Applied by
hand to another copy, the mutant failed the run with each of the seeds 1 to
19, every time at macroblock 151 of the tenth transrated slice or at
macroblock 254 of the twelfth. At 90% it failed with 13 of the 19 seeds.
Starving the whole input at 90% instead failed it with 14 of them (not with
seed 1), but brought the twelve runs to 38 to 42 s. A change to the case, to
the starvation or to the decoder's timing can move the waits off these two
macroblocks, and the mutant would then survive again. A case with more
P_L0_L0_16x8 macroblocks beside neighbours of other references would make
the test firmer.

With the mutant applied by hand, ``scripts/bench_rtl.sh FOLDER passthrough``
fails at macroblock 254 of the twelfth transrated slice. The engine waits at
bin 2 of mb_type, the standing candidate asks for partition 1, and
ref_idx_l0 of partition 0 takes ctxIdxInc 1 (context 55) instead of 3
(context 57)::

   passthrough     6.92 s  BENCH FAIL passthrough: stopped after 12 errors
   error at 3601673000 ps: output byte 11902: start 0 data f9, expected start 0 data d7

Sign-off's own mutant run failed at the same byte. On the clean RTL the run
passes in 6.6 s and reports
``input starved in 80874 of 85236 cycles with a P slice byte to offer``.

.. list-table::
   :header-rows: 1

   * - Bench
     - passthrough run
     - Twelve runs
     - Mutants caught
     - In control logic
     - Survivors
   * - as at b863772
     - 1.8 s
     - 28.8 s
     - 27 of 30
     - 16 of 20
     - 7
   * - passthrough run starved
     - 6.9 s
     - 34.6 s
     - 28 of 30
     - 16 of 20
     - 6

Both rows come from ``signoff run signoff/coot_trx.toml --only
design,bench,mutants -j 3`` on the tree of b863772 (RTL of 0c345da), the
second with the starved run added and ``lock`` asked for as well. The
seconds are sign-off's sums of the runs' times. The six survivors are the
ones in the two tables above, and no cheap test was found for any of them.
Not run: gate-level simulation and coverage with the starved run, and
starvation in any run but ``passthrough``, apart from one pass of each
other run at ``+starve=95`` on the clean RTL, which all passed.
