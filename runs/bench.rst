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

Mutant 110: mb_ready of the decoder's second query port
-------------------------------------------------------

The control draw on the RTL of fbf4c17 left mutant 110 in the decoder's
``ctx_select``, at the line ``assign mb_ready = !dividing &&
query_ready(query_kind_0) && query_ready(query_kind_1)``. The result of
``query_ready`` for port 1 is stuck at 1, so mb_ready follows port 0 alone
(the draw's netlist puts the stuck value on the last term of the AND) and a
bin of 1 could take an increment from above-neighbour data that has not landed
(``above_valid``, ``edge_fresh``, ``above_word1_ready``).

We found no stream that reaches it, and by our reading none can, because port
1 never asks early. The decoder asks on port 1 for the context that follows a
bin of 1, and a macroblock's first such query that needs above data comes
late:

.. list-table::
   :header-rows: 1

   * - Bin of 1 at
     - Port 1 asks for
     - Earliest step after mb_start
   * - bin 0 of the fourth sub_mb_type (P_L0_8x8)
     - ref_idx_l0 or mvd_l0 of partition 0
     - 7
   * - the sixteenth prev_intra4x4_pred_mode_flag (no 8x8 transform)
     - intra_chroma_pred_mode
     - 18
   * - bin 0 of the chroma CBP
     - bin 1 of the chroma CBP
     - after bin 0, which needed the same word 1

Everywhere else port 1 asks for no neighbour, or for what port 0 asks for in
the same cycle. By our reading of the RTL, above word 0 is read two
macroblocks ahead and lands three cycles after its read, before the macroblock
starts even when both macroblocks between are skipped (two cycles each).
``edge_fresh`` is high only in the cycle after a shift, an mb_end or a landing
in slot 0, and a landing in slot 0 would need two macroblock starts within
three cycles. Word 1 is read in the first free cycle after the write of the
previous macroblock's word 1 and lands about six cycles after mb_start, and it
stays valid until the next macroblock starts. One bin is decoded a cycle at
most, so every late query on port 1 finds its data in place. Where port 1 is
the stalled context's own port (the resolve step), the decoder uses only port
0's increment.

We applied the mutant by hand to a copy of the RTL, on the decoder's instance
only, and added a probe to another copy. The probe counts the cycles of the
run phase in which ``query_ready(query_kind_1)`` is low. Every run is
``scripts/bench_rtl.sh`` with two jobs on the tree of 8ca935b, or its binary
with ``+test=pcm +case=NAME`` for the extra streams.

.. list-table::
   :header-rows: 1

   * - Run
     - Clean RTL
     - Mutant
     - Probe: port 1 low / mb_ready low (cycles)
   * - the twelve runs of design.json
     - 12 pass (39 s in all, two at a time)
     - 12 pass
     - 0 / 0 to 476
   * - 48x64 (3 macroblocks wide) from x264
     - pass
     - pass
     - 0 / 10
   * - 48x64, 64x48, and 48x64 in slices of four macroblocks, crafted as skip,
       skip, P_8x8 of four P_L0_8x8 (references 0 and 1) and I_NxN with every
       mode predicted, in turn
     - 3 pass
     - 3 pass
     - 0 / 9 to 27

The extra streams came from x264 on ``testsrc2`` (``--bframes 0 --ref 2 --qp
26 --no-8x8dct``, with ``--partitions all`` for the first and
``--slice-max-mbs 4`` for the sliced one), crafted through the model as
``make_cases.py`` does, and were sent with the settings of the ``pcm`` run
(``+case=``). They are not in the repository, because they catch nothing.

The catch is therefore a unit bench, ``tests/unit/ctx/run.sh``. It drives
``ctx_select`` alone through slices of 3, 4, 5 and 120 macroblocks width,
mid-row slice starts and runs of skipped macroblocks at two cycles each. In
the middle of every cycle it asks each query kind on each port alone and in
every pair, and fails when a kind is ready on one port and not on the other,
or when a pair's mb_ready is not the AND of its two kinds. On the clean RTL it
passes, and on the mutant it fails at the first swept cycle::

   RESULT PASS: 1834 cycles swept, 4172 waiting query kinds, 375 vector queries held after mb_start, 0 errors
   ERROR at 30000 ns: query kind 0: mb_ready 0 on port 0 and 1 on port 1
   RESULT FAIL: 1834 cycles swept, 4172 waiting query kinds, 375 vector queries held after mb_start, 4172 errors

Sign-off's mutant check runs only the top-level bench, so mutant 110 will
still be drawn as a survivor. In the chip the term changes nothing, because
the decoder never asks early on port 1 and the encoder asks the same query on
both ports. ``signoff run signoff/coot_trx.toml --only bench -j 2`` on this
tree passed its 17 items in 55 s, with the bench unchanged. Not run:
sign-off's mutant check on this tree.

Pictures narrower than three macroblocks
----------------------------------------

``ctx_select`` reads above word 0 two macroblocks ahead and needs a picture of
at least three macroblocks width, while the slice rules of the Coot-TRX ports
and registers (Which slices are transrated) transrate any width up to 120.
With a width of 1 or 2 the read comes before the above macroblock is written.
Streams of 16x160 and 32x96 pixels made as above fail on the clean RTL. With
the ``pcm`` run's settings the chip raises SLICE_ERROR, and with those of
``damaged`` the output differs from the model at byte 1,246 of 1,488 (width
1) and at byte 1,484 of 1,743 (width 2). The ``pcm`` run now holds a picture
of each width (see `Tests for the port faults`_).

Tests for the port faults
-------------------------

Six faults of the chip at its ports had no bench test: a ``STREAM_RESET``
that cuts a slice header or a parameter set, ``CONTROL.TRANSRATE`` taken
slice by slice instead of at the packet's header byte, an mb_qp_delta of +26
kept as legal, four parameter set fields without a range check, pictures one
or two macroblocks wide, and output pictures over the bin limit of ITU-T
H.264 section 7.4.2.10. We added a test for each to the existing runs, so the
bench still has twelve. The cases and checks are described in Bench
vectors, the document beside the vector files. Two additions serve several tests. A line of
``midregs.hex`` can now be a STATUS check, which the bench reads, compares and
clears at a chosen input byte, so that each error bit is seen for one input
alone. Every run that sends its case unchanged also counts the bytes of the
VCL NAL units of each output picture and fails when the bins of the picture,
from the model's decode of the expected output, are over the limit.

Each test fails on the RTL of 12bc698. The first error lines, from
``scripts/bench_rtl.sh`` (the bin limit from a case of ``bin_dense.264``
alone, and the range checks from a case of the five parameter set packets
alone with the model that checks the ranges, because the runs stop at an
earlier fault)::

   reset_stream: error at 1171362000 ps: PARSE_ERROR clear after a slice header cut by STREAM_RESET
   reset_stream: error at 1285353000 ps: output byte 426: start 0 data 4e, expected start 0 data 50
   drop:         error at 1230278000 ps: output byte 9856: start 0 data 67, expected start 0 data 69
   damaged:      error at 1508063000 ps: output byte 23100: start 0 data e2, expected start 0 data e3
   range checks: error at 307362000 ps: STATUS reads 00000001 after input byte 3790, the case expects 00000011
   pcm:          error at 1146905000 ps: interrupt raised although no enabled status bit can be set
   width 2:      error at 312661000 ps: output byte 1458: start 0 data 80, expected start 0 data 0a
   bin limit:    error at 287920000 ps: output picture 1: 9230 bins in 556 bytes of VCL NAL units, above the limit of 6506 (H.264 7.4.2.10)

The model had to change for two of them. Before the range checks were added
to it, it held the out-of-range sets as sets that are not transrated and set
no PARSE_ERROR, and it left the bin limit to the input. ``python3 -m pytest
model`` checks both rules on the vectors (``test_damaged_status_checks`` and
``test_pictures_keep_bin_limit``), so the vectors of the unmended model fail
there. With the mended RTL and model all twelve runs and the 125 model tests
pass.

.. list-table::
   :header-rows: 1

   * - Tree
     - Twelve runs (sign-off)
     - drop
     - damaged
     - pcm
     - reset_stream
     - Twelve runs (one at a time)
   * - RTL, bench and vectors of 12bc698
     - 33.6 s
     - 2.60 s
     - 8.56 s
     - 2.19 s
     - 2.28 s
     - 44.8 s
   * - mended RTL and model, new tests
     - 39.1 s
     - 2.74 s
     - 9.64 s
     - 2.88 s
     - 3.42 s
     - 46.5 s

The sign-off column is ``rtl_simulation_s`` of ``signoff run
signoff/coot_trx.toml --only design,bench -j 3``, the others are
``JOBS=1 scripts/bench_rtl.sh`` on a shared machine. The second row is the
merge of the mended parser (a36825b), decoder (37afed6) and output sequencer
(a0170ec) with these tests, except the one-at-a-time column, which was taken
with the output sequencer two commits earlier (5282522). The four runs with
new tests grew by 3.1 s together, while runs whose case did not change moved
by up to 1.5 s either way between the two trees. Sign-off's sum varies as
much: the same tests on the earlier merge took 41.6 s, and the mended RTL
without them 44.2 s. The bench is therefore at its 40 s budget, and up to
about 2 s over it on a busy machine. On the integrated tree (1bec4ce),
``signoff run signoff/coot_trx.toml --only lock,design,bench,coverage,mutants
-j 3`` gave 36.6 s for the twelve runs, 99.57% of lines and 98.48% of
branches, and 28 of 30 and 16 of 20 mutants caught, with the six survivors
of the tables above.

Not tested: INIT_LOADED taken at the header byte (the same fault as
TRANSRATE, in the same line of the parser; INIT_LOADED changes only inside
a load packet, so no picture packet sees it change), other cut lengths, and the bin
limit in the reset and ring runs. On 12bc698 cuts of 1 and 2 bytes of the
slice header and of 1 byte of the PPS failed, and the run stopped before a
2-byte PPS cut. A 5-byte cut falls in the slice data of this case and only
sets SLICE_ERROR, so it was dropped. In the reset_stream run the picture
after the cut slice header left right on 12bc698, so only PARSE_ERROR catches
that form there. The bin check counts no bins for I and B slices or for
slices that the model cannot decode, so it is weaker for pictures that mix
them with P slices.

The walk change in ``cabac_dec_window`` (commit f34db83, the walk's last
word taken from the walk registers) was run through the same groups with
``signoff run signoff/coot_trx.toml --only lock,design,bench,coverage,mutants
-j 3`` beside two placement runs. The twelve runs took 52 s on that busy
machine, lines and branches stayed at 99.57% and 98.48%, and the workload at
69,344 cycles. The draw changed with the netlist: 28 of 30 mutants and 15 of
20 in control logic were caught. The survivors are the six above and
mutant 105, bit 5 of ``remaining`` stuck at 0 in ``nal_parser_syntax``,
which survived the draw on 03d294e too and is equivalent for the reason
given in the first table.
