=======================
Coot-TRX specification
=======================

Design
------

Coot-TRX is an H.264 CABAC transrater. It takes pictures from a broadcast
remultiplexer FPGA, rewrites each progressive CABAC P slice with fewer coded
macroblocks, and hands the lower-rate stream back. A macroblock becomes P_Skip
when its vector already equals the skip predictor and its residual is small.
QP deltas are re-predicted so that the other macroblocks decode as before.
All other NAL units pass through, and non-reference pictures can be
dropped by a register policy. The chip is flat, in IHP SG13G2, with a 64-pad
ring in a 64-lead QFN, and its core runs at 117.6 MHz.

Data crosses the die from west to east. Bytes enter on the west stream port,
are registered at the pads on ``io_clk`` and cross into the core through an
asynchronous FIFO. The parser finds start codes, removes emulation
prevention, reads parameter sets and slice headers, and decides for each NAL
unit whether it is dropped, passed through or transrated. Pass-through bytes
and the headers of transrated slices go into the side queue, which keeps
stream order up to the output. The slice data of a transrated slice goes to
the CABAC decoder, one bin per cycle. The decoder writes a record of each
macroblock into the syntax buffer, while the macroblock rewrite follows the
original view, decides the skips and re-predicts QP deltas and vectors in the
rewritten view. The CABAC encoder reads the records back, codes them one bin
per cycle, and hands its bytes to the output sequencer. The sequencer merges
them with the side queue, inserts emulation prevention, appends the
cabac_zero_words that keep the slice within the standard's limit on bins per
byte, and crosses back to ``io_clk`` for the east stream port. A register ring node on its own clock
sits under the north pads.

What is seen at the ports and registers, with the rules needed to verify the
chip, is in the interface specification (Coot-TRX ports and registers). This
document covers how the chip is built and why it meets its targets.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Unit
     - Clock
     - Job
   * - ``in_port``, ``in_fifo``
     - io, core
     - Registers the west pads, runs the handshake, and crosses bytes into the
       core through an asynchronous FIFO with Gray pointers.
   * - ``nal_parser``
     - core
     - Start codes, emulation-prevention removal, NAL header, SPS and PPS
       fields for four programs, slice headers, and the policy of each NAL
       unit. Loads the initialization table. Hands slice data bytes to the
       decoder through registered stages.
   * - ``side_fifo``
     - core
     - Ordered queue from parser to sequencer. Holds pass-through bytes, the
       headers of transrated slices, a marker where the re-encoded slice
       data goes, and behind it the input slice's figure (3 x bins - 32 x
       bytes of its slice data) in four items.
   * - ``cabac_dec``
     - core
     - Byte queue and bit window, arithmetic decoding engine, debinarizer and
       syntax state machine for progressive P slices. Keeps the contexts of
       the next bin at fixed places in flops (see `Decoder contexts`_).
   * - ``ctx_select``
     - core
     - ctxIdxInc from neighbours, one instance for each view, with the
       above-row memory of that view. Computes the slice-start context states.
   * - ``mb_rewrite``
     - core
     - Vector reconstruction by median prediction in the original view, the
       skip decision, and re-prediction of vectors, vector differences and QP
       deltas in the rewritten view.
   * - ``syntax_buffer``
     - core
     - Circular buffer of 1,024 words of 32 bits over both syntax macros,
       holding variable-length macroblock records.
   * - ``cabac_enc``
     - core
     - Binarizer, bin queue that reads each regular bin's context from
       ``u_ctx_enc`` ahead of the range stage, range coder with
       outstanding-bit handling, and bit packer.
   * - ``init_arbiter``
     - core
     - Shares the initialization table between decoder, encoder and loader.
   * - ``out_sequencer``, ``out_fifo``, ``out_port``
     - core, io
     - Merges the side queue with encoded slice data, inserts emulation
       prevention, appends 0x000003 words until the output slice's figure is
       no more than the input's, and crosses to ``io_clk`` for the east pads.
   * - ``ring_node``, ``reg_file``
     - ring, core
     - Register ring node on ``ring_clk``, and the register file behind a
       request and acknowledge handshake.

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_1p``,
``sram_2p``, ``clock_gate`` and ``sync_2ff``.


Pipeline and hard paths
-----------------------

Each engine takes one bin per cycle, but the two keep their context states in
different ways. The decoder cannot know the context of its next bin until the
present bin is decoded, so it reads the candidates for both bin values from
flops at fixed places and lets the bin choose between them. The encoder knows
every bin and its context ahead, so it reads the state of each regular bin
from ``u_ctx_enc`` a few cycles before the range stage needs it.

Decoder contexts
~~~~~~~~~~~~~~~~

Every context that the decoder's next bin can use has a fixed place in flops
beside the engine. The significance, last and level contexts of one
ctxBlockCat form a residual set, a run of up to 20 words of ``u_ctx_dec`` with
two states a word. Two banks in ``cabac_dec_window`` hold one whole set each,
and a context is found there by its category, its word within the set and the
half of the word. The chroma DC set (8 words) stays in flops of its own for the
whole slice and is never written back, because nothing else reads it during
the slice. The 25 header contexts outside the residual sets join the contexts
that take a neighbour increment in a flop file of 22 groups of up to four.
That is up to 173 context states in flops (see `Context states in flops`_).

A set predictor in ``cabac_dec_hint`` names the set in use and the set that
follows it, from the syntax order and the CBP. Until a macroblock's CBP and
transform size are decoded, the luma set is guessed from the macroblock
before, so with 8x8 transforms the macroblock header also asks for the other
luma set. A bank whose set the syntax state still names, or whose context is in
use, is never taken. A refill reads the new set from ``u_ctx_dec`` one word a
cycle and, in the same walk, writes the changed words of the old set back word
by word through the other port. At slice start the two banks take their first
sets (luma 4x4, and chroma AC or luma 8x8 when the PPS allows 8x8 transforms)
from the initial states as these pass to the context memory. A bin whose set
has not landed waits for it.

Reading a candidate is therefore a select by its place and one compare of the
bank's 3-bit category, with one-hot group and word selects. ``ctx_select``
keeps every increment term of the macroblock's blocks and partitions in
registers (the vector-difference class of each 4x4 block for both
components, and the CBP and coded_block_flag terms), so a query only selects
one. For a group that takes a neighbour increment, the increment picks the
member after the group is read. Its availability flags are registers too, and
the edge vector magnitudes land a cycle after the edge words, so a vector
query is not ready in the cycle after they change.

The candidates themselves are registered one bin ahead. In the cycle that
decodes bin n, the candidate logic runs on both successor states that the two
syntax steps prepare, and bin n picks which set of candidates for bin n+2 is
registered. The neighbour write that a state makes (``cabac_dec_write``) is
registered ahead in the same way, so the increments no longer wait for the
step's decode. The state that a bin writes back reaches the flop file and the
window one cycle late, from a register, and the reads of that cycle take it
from the same register. A context that misses stalls on a window port of its
own, read in two registered stages.

Decoder loop
~~~~~~~~~~~~

The decoder's loop is the hardest path of the chip. The bit window and its
byte queue sit inside ``cabac_dec``, beside the engine, because
renormalization takes up to seven new bits at a position that the same cycle
decides. Every cycle registers, for each value of the present bin, the state
of the next bin's context and its rangeTabLPS row, and the written-back state
beside them. The engine then compares against three rLPS values side by side
(the two candidates and the written-back state) and two registered selects
by the bin pick one, so no table lookup and no syntax decode is left in the
loop. The shift of a renormalization comes from the leading zeros of rLPS,
and a bypass bin no longer passes the refill shifter. The budget below is at
the slow corner (1.08 V, 125 C). The kit's slow Liberty gives about 0.2 ns for
a gate level and 0.6 ns for a scan flop at a light load. Each step below counts
gate levels on that basis, and the wire figure is a guess, so each line is an
estimate until a placed run gives the real path.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns (estimate)
   * - scan flop clock to output (rLPS rows, range, offset)
     - 0.6
   * - 2:1 select of the registered rLPS row by the bin before
     - 0.4
   * - range less rLPS, compare with the offset, bin value
     - 1.6
   * - renormalization shift of range and offset, new bits from the window
     - 1.6
   * - wire inside the engine
     - 0.5
   * - setup of the destination flop
     - 0.2
   * - setup uncertainty
     - 0.25
   * - total against 8.5
     - 5.15

The longer paths are those that form the candidates of the bin after next
from the two successor states, and those are cut by registers rather than by
the bin. Placed alone (scripts/unit_timing.sh cabac_dec, an estimate), the
decoder of 0c345da reads -0.36 ns, so on the chip its spread decides the
slack more than its logic depth. Placed by wirelength alone, its context
file sat north of the SRAM barrier and its window south of it, and the worst
placed slack was -2.87 ns (runs/sixth_place.rst). With the placer's
timing-driven mode, which an option of the flow had switched off, the chip
meets setup at placement with +0.16 ns at 0.8861 bins per cycle on the
workload (runs/eighth_route.rst).

Encoder loop
~~~~~~~~~~~~

The encoder's loop is its range and state update. The low register and the
outstanding-bit count run one stage behind it, which makes the encoder easier
than the decoder.

The binarizer pushes up to two operations a cycle into a bin queue of 16
entries. Each operation then passes four stages on its way to the range stage
(read address, macro, the wrapper's register, a landing register), and a
regular bin reads its own state from ``u_ctx_enc`` in the first of them.
``u_ctx_enc`` holds one state a word at the context's index. A state that the
range stage writes back after the read must replace the one read. The landing
stage takes it from the write port or from a history of the three write-backs
before, compared a cycle ahead, and the bin just before is forwarded inside
the range stage. A read of a context that is written in the same cycle is
skipped, and its state is forwarded in the same way. The rangeTabLPS rows of
the issued state and of the state just written are both registered a cycle
ahead, which keeps the table out of the loop through codIRange.

Placed alone (scripts/unit_timing.sh cabac_enc, an estimate), the encoder of
commit 376a3a2 has 17,201 cells and a worst slack of +0.01 ns, where it had
30,380 cells and -0.48 ns with its window. Its remaining paths under +0.5 ns
lie in ``ctx_select``.

The binarizer's residual states (significance map, level prefix and sign,
Exp-Golomb suffix) ask no neighbour query. Their registers therefore advance
on the bin queue's room and the state's own condition instead of the general
fire, and the suffix value is loaded in every prefix cycle, because nothing
reads it before the suffix states.

On the chip, the encoder's worst placed paths run from its macroblock start
register into the above words of its ``ctx_select`` (``above_word0``). The
start register drives only seven loads, and nearly the whole path lies inside
``ctx_select``. There the start becomes the shift of the three above-word
slots and also moves the slot that a returning word lands in, and both reach
156 flops through buffer trees. The path read -1.475 ns at placement of
b863772 and -0.016 ns at placement of the changes above (make place), so it
follows the placement more than the encoder.

SRAM reads
~~~~~~~~~~

The kit's slow-corner Liberty gives a read time of 6.4 to 6.7 ns for the
512-word macros and 5.2 ns for the 256x64 macro. These come from the abstract
SRAM model and are estimates. Against 8.5 ns less 0.25 ns uncertainty and a
flop setup of about 0.2 ns, only about 1.35 ns remain after the slowest macro,
which leaves no room for logic. Every read output is therefore registered in
the wrapper next to the macro's pins, and the word addressed in cycle t is
used in cycle t+2. All units are built around that latency. ``A_DLY`` and
``B_DLY`` are tied to 1.

Two users add a stage of their own. The encoder registers the read data of
``u_ctx_enc`` once more before the range stage. ``mb_rewrite`` registers the
ports of ``u_mv_orig`` and ``u_mv_rew`` twice, the second time beside the
macro, so its reads return in the third cycle after the address.

Paths between units
~~~~~~~~~~~~~~~~~~~

Where units sit apart on the die, the paths between them start and end at
registers on the receiving side. In the third placement run those paths
missed by up to 6.10 ns (runs/, Third placement). The registers are as
follows.

* ``mb_rewrite`` registers every event of the decoder and every notice of the
  encoder on entry, and splits its neighbour and median selection over two
  cycles (a select cycle and a predict cycle).
* The skip decision is registered before it enters the decision queue.
* The syntax buffer registers every request of its writer on entry.
* The parser's syntax reader registers the parser's requests on entry, and
  the value of each finished field before it acts on it. Reading a header
  therefore takes about two more cycles a field.
* ``side_fifo`` registers each push and writes it into its entry in the next
  cycle, and its full flag is a register.
* ``out_fifo`` has a push register in front of the asynchronous FIFO.
* ``mb_rewrite`` picks its neighbour words a cycle before the select, from a
  partition shape worked out a cycle before that, and clears and loads its
  left neighbour from flops, since the clear and the load each reach every
  bit of it.
* The parser tells a step that can wait for the decoder from flops alone, and
  a dedicated flop drives slice_valid to the decoder. The syntax buffer's
  ready and full flags are registers.

On the chip at placement of the merged RTL, ``mb_rewrite``, the syntax
buffer and ``side_fifo`` have no failing endpoint and the parser has 2
(-0.27 ns) (runs/fourth_route.rst); in the fifth placement ``mb_rewrite``,
the parser and the syntax buffer had 57, 43 and 17. Placed
alone, which misses most of these paths, ``mb_rewrite`` reads +0.59 ns and
``nal_parser`` +1.21 ns (scripts/unit_timing.sh, estimates).

Skip decision
~~~~~~~~~~~~~

The skip decision must be ready at most 10 cycles after a macroblock's last
decoded bin. The residual measure is summed as coefficients are decoded.
Each coefficient's magnitude is added, with saturation, in the cycle after the
decoder sends its event, and the new measure is compared in the same cycle
with ``SKIP_THRESHOLD``, which is sampled at slice start. The vector is
compared with the skip predictor as soon as it is rebuilt, a select cycle and
a predict cycle after its vector difference is registered. The above-row
vectors behind the predictor are prefetched while the macroblock before is
decoded. What is left after the last bin is planned as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - last bin decoded, mb_done pushed into the decoder's output queue
   * - 1
     - mb_done at the head of the output queue, taken into the decoder's
       event register
   * - 2
     - mb_done at the decoder's port, registered on entry to ``mb_rewrite``
   * - 3
     - combined with mb_type, ref_idx_l0, the vector comparison and the
       threshold comparison, decision registered
   * - 4
     - decision and rewritten QP delta written into the decision queue

That is 4 cycles against 10. Record words that wait ahead of mb_done in the
decoder's output queue add a cycle each, and a vector still being rebuilt
holds the decision back. In a decoded slice at least the coded_block_pattern
bins (five or more) lie between the vector difference of a P_L0_16x16
macroblock and its last bin, which gives the vector a head start. The queue
is a small set of flops beside the syntax buffer, which keeps a single writer
on the buffer.

The project's own script (scripts/checks/skip_latency.py) measures the
latency on the whole chip in Verilator. It runs every case of the bench with
transrated P slices, and every stream of tests/cases whole as a case of its
own with SKIP_THRESHOLD 12. Cycles in which the decoder waits for
``mb_rewrite`` or for room in the syntax buffer count as contention and are
left out, and a case over the limit fails the check. On the RTL of
fbf4c17 without ``CTX_WINDOW`` the worst case is 8 cycles over 22,441
macroblocks of 24 cases, and 3 cycles from the decoder's mb_done. With
contention a decision came up to 1,305 cycles after the last bin (``pcm``)
(runs/, Skip-decision latency over every case).
The ``passthrough`` case runs there without the starved input of its bench
run. Four streams were not run, because their P slices pass through (10-bit,
MBAFF and frame pictures with frame_mbs_only_flag 0, and SPS id 3). The unit
bench of ``mb_rewrite`` gives 4 to 6 cycles from its mb_done input on random
streams.

Throughput
~~~~~~~~~~

The sustained target is 0.85 bins per core cycle end to end, which is
0.85 x 117.6 MHz = 100 million bins a second. The requirements equate this
with 75 Mb/s of CABAC input (about 1.33 bins per input bit), or three
1080-line programs.

At slice start each engine reads its initialization words of ``u_ctx_init``,
one a cycle, which the budget below takes as all 460. The decoder is served
first. The encoder initializes when it reaches the slice boundary while the
decoder runs ahead into the circular buffer, so only the decoder's
initialization is exposed. The worst regular case is one slice per macroblock
row of a 1080-line picture, 120 macroblocks at about 160 bins each
(estimate).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item per slice of 120 macroblocks
     - Cycles
     - Share
   * - bins, 120 x 160
     - 19,200
     -
   * - slice-start initialization (budget)
     - 460
     - 460 / 19,660 = 2.4%
   * - macroblock overhead, 4 cycles each (budget)
     - 480
     -
   * - decoder waits for a residual set, 5% of the bins (budget)
     - 960
     -
   * - total
     - 21,100
     - 19,200 / 21,100 = 0.91 bins per cycle

The budget leaves about 7% over the target. Slice-start initialisation
writes only the 288 context halves that progressive P slices use, in order of
first use, so it takes about 290 cycles rather than 460. The encoder codes no
bins during its own initialisation, about 294 cycles a slice, because every
bin reads its state from ``u_ctx_enc``, which must hold the slice's initial
states first. The decoder runs ahead into the syntax buffer meanwhile, and the
encoder's initialisation does not limit the chip.

The figure that counts is ``bins_per_cycle`` from the bench's workload run.
On the merged RTL of commit 632b7f5, scripts/bench_rtl.sh gives 0.8819 bins
per cycle for workload and 0.9449 for alternate.

Context states in flops
~~~~~~~~~~~~~~~~~~~~~~~

The requirements size each engine by ``CTX_WINDOW``, the number of context
states held in flops beside it, planned at 32 and accepted from 16 to 64.
That target is missed. Three sizes were tried with the associative window of
the first design (runs/, Context window size). At 16 and 32 the workload run
gave 0.561 and 0.714 bins per cycle, because a window of that size cannot
hold the 44 contexts of one residual category together with those of the
macroblock header, and both engines missed in the residual. At 64 the rate
was met (0.8735 after the encoder's later changes), but the window's lookup
in one cycle missed 8.5 ns by 11.86 ns after placement, and the window was
the largest single block (runs/, Third placement). No accepted size met both
the rate and the clock, so both engines were restructured as described above
(Design review, R15). The parameter sized nothing after that and has been
removed from the RTL, which left the synthesised netlist unchanged.

The decoder now holds up to 173 context states in flops and the encoder none.
The places and states below are counted in the RTL (``cabac_dec_pkg`` and
``cabac_dec_window``), and the flops in the flat netlist of fbf4c17.

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - Engine
     - Store
     - Places of 7 bits
     - Context states
   * - ``cabac_dec``
     - flop file, 22 groups of four
     - 88 (616 flops)
     - 78, of which 53 take a neighbour increment
   * -
     - two residual set banks, 20 words of two states each
     - 80 (560 flops)
     - up to 80, one whole set of 34 to 40 in each bank
   * -
     - chroma DC set, 8 words of two states
     - 16 (112 flops)
     - 15
   * - ``cabac_enc``
     - none
     - 0
     - 0

Synthesis keeps all 88 places of the flop file, including the ten that no
context uses, so the decoder spends 1,288 flops on at most 173 states. The
encoder reads the state of every regular bin from ``u_ctx_enc`` four cycles
before its range stage. Six 7-bit registers carry states in flight there: the
landing register, the three write-backs of the history, and the issued and
written-back states of the range stage. None of them holds a context between
its uses.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 26 14

   * - Instance
     - Macro
     - Size (um)
     - Contents
     - Read (ns)
   * - ``u_ctx_dec``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - context states of 7 bits, two to a word, decoder
     - 6.4
   * - ``u_ctx_enc``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 460 context states of 7 bits, one a word at the context's index in
       bits [6:0], bits [15:7] zero, encoder
     - 6.4
   * - ``u_ctx_init``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 460 words of four (m, n) pairs
     - 6.5
   * - ``u_mv_orig``, ``u_mv_rew``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - above-row L0 vectors and ref_idx, 120 macroblocks x 4 blocks =
       480 words
     - 6.4
   * - ``u_nbr_orig``, ``u_nbr_rew``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - above-row context data, about 70 bits in 2 words for each of 120
       macroblocks = 240 words
     - 5.2
   * - ``u_syn_0``, ``u_syn_1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - syntax buffer, 1,024 words (the top address bit picks the macro)
     - 6.6

Read times are the slow-corner Liberty figures at a light load (estimates).
A vector word holds mv_x (14 bits), mv_y (12 bits) and ref_idx_l0 (5 bits),
31 bits in all. The above-row context data of each view holds skip, intra and
PCM state, CBP, coded-block flags, transform_size_8x8_flag, a nonzero intra
chroma mode, a ref_idx above 0 for each lower 8x8, and saturated vector
difference magnitudes.

The syntax buffer must hold two worst-case macroblocks. The longest record is
a P_8x8 macroblock with 4x4 sub-partitions and every coefficient coded. That
is 1 MB_HEAD, 1 SUB_MB, 1 REF, 16 MV, 1 QP, then 16 luma blocks of 1 + 16
words, 2 chroma DC blocks of 1 + 4 and 8 chroma AC blocks of 1 + 15, in all
20 + 272 + 10 + 128 = 430 words. Two of them take 860 of the 1,024 words.
The buffer registers each request of the decoder on entry, so a commit shows
in ``read_count`` one cycle later, and ``append_ready`` falls once 1,023 words
are in use, because an accepted word can still wait in that register. The two
records still fit.

The two-port macros never see a read and a write of one address in one cycle
(see Coot-TRX ports and registers, section Where requests meet). The
single-port ``u_ctx_init`` is shared through ``init_arbiter`` with the decoder
first, then the encoder, and the loader only when both are idle.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pad
     - Domain
   * - ``core_clk``
     - 8.5 ns (117.6 MHz)
     - north
     - everything except the port registers and the ring node
   * - ``io_clk``
     - 37.037 ns (27 MHz)
     - west
     - pad registers and FIFO sides of both stream ports, ``interrupt``
   * - ``ring_clk``
     - 100 ns (10 MHz)
     - north
     - ring node

The clocks are asynchronous to each other. Each crossing goes through
``sync_2ff``, a Gray-pointer FIFO, or a request and acknowledge handshake with
held data. Each crossing is constrained with ``set_max_delay
-ignore_clock_latency`` of at most 8.5 ns and ``set_false_path -hold``. The
setup uncertainty is 250 ps and the hold uncertainty 50 ps.

The ``io_clk`` tree runs from the west pad across the whole die, because the
output port sits at the east edge. It is balanced for the port-skew check,
which puts all ``io_clk`` flops about 2 to 2.7 ns after the pin (estimate,
until the clock tree run).

Clock trees
~~~~~~~~~~~

core_clk has a tree of our own above the tree builder's (``flow/clock_trunk.tcl``).
A trunk of ``sg13g2_buf_16`` runs from the core_clk pad to the core's centre.
The pad stands above ``u_ctx_init``, so the trunk starts below that SRAM,
runs south along the pad's column (x = 537 um) and then east along the core's middle row, with
five buffers over 1,854 um. From the centre an H-tree of four levels reaches
16 nodes, one at the centre of each cell of a 4 x 4 grid over the core. Every
branch of a level has the same length and the same buffer:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Branches
     - Length of each branch
     - Driver
   * - trunk
     - pad to the centre
     - 1,854 um in four steps
     - five ``sg13g2_buf_16``
   * - 1
     - north and south along x = 1,477 um
     - 558 um
     - the trunk's last buffer
   * - 2
     - east and west
     - 558 um
     - ``sg13g2_buf_16`` at each level-1 node
   * - 3
     - north and south
     - 279 um
     - ``sg13g2_buf_16`` at each level-2 node
   * - 4
     - east and west
     - 279 um
     - ``sg13g2_buf_16`` at each level-3 node
   * - taps
     - up to four register taps and four gate taps a node
     - 0 to about 300 um
     - ``sg13g2_buf_16`` at each level-4 node

The first level runs north and south because the column at x = 1,477 um
crosses no SRAM. An SRAM blocks Metal2 to Metal4 (its pins and obstructions),
so a vertical branch over one is taken round it by the router, and a first
design of six levels, whose first branch went east and west and whose
vertical branches crossed rows B and B', came out 0.2 to 0.3 ns late in a
whole quadrant on the global route's wires (runs/clock_tree_design.rst). A
node that falls in the reserved corner moves west out of it.

Each node splits its cell into quarters and gives each quarter a register
tap, which clocks the quarter's registers and latches, and a gate tap, which
clocks its clock gates. A tap stands at the centre of its sinks, so it lands
on rows, clear of the SRAMs. The tree builder then builds only below the
taps and below the 120 gated nets (``clock_tree_synthesis -clk_nets``), with
clusters of at most eight sinks (the kit's fanout limit of 8 binds clock nets
too), ``sg13g2_buf_4`` leaves and a buffer every 100 um. Because a gate has
a tree of its own below its tap, its registers sit about as deep as the free
ones. The SRAM clock pins are taken off before the builder runs and hung on
the nearest leaf that drives fewer than eight pins, so that an SRAM is
clocked at the depth of its registers. io_clk and ring_clk are left to the
builder.

ring_clk is then delayed to core_clk's depth by the balancing step below,
which takes core_clk's latest sink as ring_clk's target. The ring's own tree
is shallow (its registers at about 1.5 ns at slow in the nineteenth run,
against 4.3 ns for core_clk). In shift mode the three clock pads run in
phase, so the ring node's requests into the register file, which the
functional mode bounds only by a maximum delay of 8.5 ns, were timed for
hold against that difference, and their delay cells took the functional
bound. The ring ports have over 45 ns of margin, so the extra latency
costs them nothing but a few more delay cells at ``ring_in`` and
``ring_sync`` for input hold.

The builder's trees below the taps cost power. With a buffer every 100 um
they held 1,867 ``sg13g2_buf_16`` on the seventeenth run, and the clock
trees' buffers drew 46.2 mW of the chip's 110.4 mW in sign-off, against
32.2 mW of 96.5 mW with the stock tree (runs/seventeenth_route.rst). A
longer distance between buffers, or smaller buffers for the inner levels, is
the next step.

The local trees differ in depth with their number of sinks (4 to about 540
a tap), so the taps' sinks spread by about 1.2 ns at slow as built. We
balance by delay in the flow's own step (``flow/clock_balance.tcl``). It
reads every sink's arrival, finds for each branch how much earlier than the
latest sink its earliest sink is clocked, and puts that lead in front of the
branch as a chain of ``sg13g2_buf_2``, as high in the tree as it can go. Each
pass fills a growing share of the lead (60, 70, 80 and 90%), because a
chain's delay depends on its load and an overshoot can't be taken back. The
passes run on the placement's wire estimate, which over the designed tree
differs from the global route by a nearly even offset, since its branches
are straight and of equal length. The stock tree, which the first sixteen
runs used, was 12 to 14 buffers deep, put the gates on a tree of their own
four buffers deep, and needed about 1,400 balancing buffers; its estimate
scattered by 0.18 ns from sink to sink against the global route, and its
balance did not survive routing (runs/clock_balance_trials.rst).

The placement's estimate does not see the SRAM rows, and routed, some tree
nets go round them. On the twenty-first run one branch net ran 1,435 um
between pins 216 um apart, its 500 registers came 0.39 ns late, and the
sinks spread by 0.83 ns at slow. The ECO therefore balances core_clk again
on the routed wires (``flow/eco_clock.tcl``), in two rounds that each route
only the changed nets and are extracted before the next step. The first
round runs the same chains to 80 and then 100% of each lead. A net routed
again can lose or gain a detour, so the second round puts chains only in
front of the branches and single sinks still more than 0.2 ns ahead of the
latest sink. In trials on the twenty-first run's routed database the first
round left a spread of 0.509 ns at slow and the second 0.288 ns at slow and
0.127 ns at fast (runs/twentysecond_route.rst).

What is left after routing is taken as useful skew in the ECO, on the
extracted wires. A register whose setup fails within one clock gets a
``sg13g2_buf_2`` in front of its clock pin, one round at a time, as long as
the paths it launches keep at least the slack it gains and hold into it at
fast keeps 0.1 ns. Up to eight rounds run. This moves a few dozen capture
registers of the decoder's engine past the rest of the tree (4.49 ns on the
tenth run), so the skew that the clock check reports grows while setup
improves. The ECO reads each new buffer's delay from its pins' load alone,
since its wire is extracted only at the final stage. The eleventh run took
twelve rounds and put delay cells on the short paths that stopped a step:
its session read setup -0.072 ns, but the extracted steps were 0.12 to
0.28 ns each at slow, and sign-off found setup -0.371 ns on 241 endpoints and
hold misses up to 0.268 ns at slow into the engine rows, because skew that
lies in the clock path alone grows with the corner's delays
(runs/eleventh_route.rst). The flow went back to eight rounds without such
delay cells. No step takes a register's clock past 4.3 ns at slow, as its
arrival stands before the step, which leaves room under the insertion budget
below for a step that comes out longer once extracted. Without that limit
the twenty-second run gave 12 engine registers, which the tree already
reached late, three to five steps, and clocked them at up to 4.685 ns.

The paths that still fail after the ECO's sizing run from ``ctx_select``
into the decoder's engine over long wires. Where such a wire's driver has no
larger cell, the ECO puts a ``sg13g2_buf_8`` beside the driver, for drivers
with over 0.4 ns of slew and 0.08 pF of load on a failing path. On the
twelfth run's routed database three drivers qualified and setup after
extraction went from -0.445 to -0.169 ns (runs/thirteenth_route.rst).

The ECO also brings repair buffers to weak drivers. Placement's repair puts
a buffer on a long wire some way from its driver, and after routing a weak
driver (``sg13g2_nand3_1`` has no larger cell) can be left with 90 to 300 um
of wire to that buffer, its only load. Every such buffer over 30 um from a
driver with over 0.3 ns of slew and under 0.1 ns of setup slack at slow
moves beside the driver, as a ``sg13g2_buf_4`` at least, and both nets are
routed again. In a trial on the twelfth run's routed database six buffers
moved, and the flow's final extraction read setup -0.058 ns against -0.176
ns without the move (runs/fourteenth_route.rst).

With the tree balanced on the routed wires, the ``ctx_select`` registers
that launch these paths lose the early clock that the unbalanced tree gave
them. A second ECO round (``flow/eco_setup.tcl``) runs on a new extraction
of the first round's result. It sizes cells in ten passes, puts a
``sg13g2_buf_4`` beside each driver on a failing path that has no larger cell
and drives over 0.02 pF with over 0.25 ns of slew, sizes again, repairs
drivers and hold, and routes the changed nets. Most gates on these paths
(``o21ai_1``, ``nand3_1``, ``xor2_1``) have no larger cell, so the buffers
do most of the work. The round adds no useful skew, because the first round
may have given a register its eight steps.

The ECO's driver sizing keeps 10% of margin under each slew and load limit.
The design-wide slew limit carries that margin, but a pin whose own limit is
lower, such as an SRAM input (0.5952 ns at slow), is judged by OpenSTA
against its own limit, so the ECO also takes every such pin over that limit
less 10% from a second, unfiltered slew report. The same trial showed why:
an SRAM data input 8 um from its ``sg13g2_dlygate4sd3_1`` read 0.599 ns at
sign-off, after 0.589 ns on the ECO without the move; its delay cell now
gets a ``sg13g2_buf_4`` in front of the SRAM pin.

Hold repair before routing works on estimated wires, and some of its delay
cells end up on paths that miss setup once routed, while the hold that they
bought is no longer needed. On the fifteenth run the last failing path
carried ``hold47792``, a ``sg13g2_dlygate4sd3_1`` of 0.711 ns at slow, with
0.467 ns of hold through it at fast against its own 0.264 ns there. The ECO
therefore turns each delay cell of that repair whose output has under
0.1 ns of setup slack at slow into a ``sg13g2_buf_2``, where the worst hold
slack through it less its whole delay keeps 0.1 ns at slow and at fast, in
the functional paths, in the scan paths within one clock, and in shift
mode's paths between clocks. Shift mode is read in a session of its own
before the ECO (``flow/eco_shift_hold.tcl``), because the two modes'
constraints can't be loaded one after the other. A first version judged the
functional constraints alone: on the twelfth run's routed database it
swapped 11 of 14 cells and setup at sign-off came to +0.008 ns, but seven of
the cells stood on the path from ``u_ring_node.request_address`` into
``u_reg_file.reply_data``, which only shift mode times for hold, and
sign-off's shift mode missed hold by 0.121 ns at fast on 17 endpoints
(runs/sixteenth_route.rst).

The budget of the trees follows from the period and the hold margin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Budget
     - Reason
   * - core_clk skew at slow
     - 0.35 ns
     - Skew between launch and capture comes straight off setup slack. The
       tree stage repairs setup to 0.3 ns of margin, and the placement of the
       eighth run left 0.16 ns on its worst path.
   * - core_clk skew at fast
     - 0.25 ns
     - The shortest paths (a flop into its scan neighbour) have about
       0.15 ns of clock-to-output at fast, against 0.05 ns of hold
       uncertainty. At 0.25 ns of skew one short delay cell (0.15 ns at fast)
       repairs such a path.
   * - core_clk insertion delay at slow
     - 4.5 ns
     - The 5% derate acts on launch and capture below their common point.
       With about 1 ns of common trunk, 4.5 ns costs at most
       2 x 0.05 x 3.5 = 0.35 ns of setup on a path between distant branches.
   * - io_clk and ring_clk skew at slow
     - 1.0 ns
     - Their periods are 37 and 100 ns, and sign-off's port-skew limit for
       io_clk is 1.11 ns.

The ECO's useful skew delays some capture registers on purpose, so their
offset is bounded apart from the tree's skew. A delayed register's offset is
its arrival less the tree's arrival at the input of its first useful-skew
buffer. It is at most the ECO's eight steps, 8 x 0.15 = 1.2 ns at slow and
8 x 0.07 = 0.56 ns at fast, and a longer one is delay that the ECO did not
plan. Each step is taken only where the paths that the register launches
keep the slack that it gains and hold into it keeps the hold pass's margin
at fast, so the bound needs no further reason of its own.

``scripts/checks/clock_tree.py`` traces every sink's clock path to its pad on
the final database with the flow's extraction. It judges the core_clk skew
over the sinks with no useful-skew buffer on that path against the budget,
each delayed sink's offset against the bound, the insertion delay of every
sink, and the io_clk and ring_clk skew, and prints the whole tree's skew
beside them. With ``--parasitics placement`` or ``--parasitics
global_routing`` it reads the tree stage's or the global route's database
on estimated wires, as information, and
``scripts/checks/clock_latency_picture.py`` draws the arrival histogram that
the run records show.

Port budgets
~~~~~~~~~~~~

Every port is a pad, and the budgets are therefore pin timing. They are plain
``set_input_delay`` and ``set_output_delay`` against ``io_clk`` or
``ring_clk``, and the clock tree latency from the pad counts against them.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Budget
     - Arithmetic
     - Margin
   * - stream input setup
     - 37.04 - 17 + 2.0 (clock latency) - 0.4 (pad) - 0.2 (setup) - 0.25
     - about 21 ns
   * - stream input hold
     - data held 2 ns at the pin, clock at the flop 2 to 2.7 ns
     - needs delay
   * - stream clock-to-out
     - 2.7 (clock latency) + 0.5 (flop) + 0.1 (wire) + 4.2 (pad) = 7.5
       against 12
     - about 4.5 ns
   * - ring input
     - 100 - 40 = 60 ns for pad, wire and setup
     - over 55 ns
   * - ring output
     - 100 - 45 = 55 ns against about 4.3 + 0.5 + 4.2 = 9.0
     - over 45 ns

All figures in the arithmetic are estimates. The pad figures come from the
kit's pad Liberty at the slow corner. sg13g2_IOPadOut16mA takes about 4.2 ns
into 10 pF, where the 4 mA pad would take 8.6 ns and miss the budget once the
clock latency is added. Because the clock reaches the west input flops later
than the 2 ns of input hold, the west inputs and ``out_ready`` get delay cells
from the flow's hold repair. The board load of 10 pF is above the pads' Liberty
limit of 2.1 pF. Their pad pins are therefore listed as macro pins with that
reason.


Resets
------

``reset_n`` is asynchronous. It is asserted into all domains at once and
released through one reset synchronizer per domain. The register file also
holds two soft resets, ``CORE_RESET`` for the core datapath and
``STREAM_RESET`` for the stream ports, so that each domain can be reset alone.
Each unit sees a single active-low reset ``rst_n``. The effect of each reset on
the ports and on the FIFOs between the domains is given in Coot-TRX ports and
registers, section Resets.


Test
----

Every flop is a scan flop. Four chains are stitched by placement after global
placement, from ``scan_in[3:0]`` to ``scan_out[3:0]`` on the south side. In the
``shift`` mode the three clock pads are driven in phase at 25 MHz (40 ns). A
chain that passes from one clock domain to another gets a lockup latch
(sg13g2_dllrq_1) at that point. Clock gates are sg13g2_slgcp_1 behind the
``clock_gate`` wrapper, with their test enable on ``scan_en``.

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
reset directly, and the soft resets are blocked. The soft reset flops are on
the chains, and without the block they would reset other flops during shift.
The chain lengths come from the first scan insertion.


Floorplan
---------

Size
~~~~

The core is sized at 54% utilization, counted as standard cells plus macros
over the core less the reserved corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 2 x 512x16 two-port, 402.61 x 219.77
     - 176,963 um2
   * - 1 x 512x64, 784.48 x 191.34
     - 150,102 um2
   * - 2 x 512x32, 416.64 x 191.34
     - 159,440 um2
   * - 2 x 256x64, 784.48 x 118.78
     - 186,361 um2
   * - 2 x 512x32 two-port, 685.49 x 219.77
     - 301,300 um2
   * - macros
     - 974,167 um2 (0.974 mm2)
   * - standard cells after scan, tree and repair (estimate)
     - about 730,000 um2
   * - at 54%, (0.974 + 0.73) / 0.54
     - 3.156 mm2
   * - plus the reserved corner, 300 x 300 um
     - 3.246 mm2, a square of 1,801.6 um

The core must be a whole number of rows (3.78 um) and sites (0.48 um), and
the macros that touch an edge must lie on it without overrunning. That gives
477 rows (1,803.06 um) by 3,754 sites (1,801.92 um), and 53.9% utilization.
Each side of the die adds 140 um of seal ring and bond pad, 180 um of I/O cell
and 40 um for the core ring, 360 um in all. The die is then about
2,522 x 2,523 um. Sixteen 80 um pads fill 1,280 um of the 1,883 um between the
corner cells. The die is set by the core and not by the pads.

The cell area above is the plan's estimate of about 31,000 cells and
0.73 mm2. The frozen netlist of fbf4c17 has 89,358 cells, buffers and ties
aside, and 13,694 registers (``signoff run --only size``), 2.9 times the
estimate. Until RTL freeze the floorplan stage therefore sized the core from
the netlist it read: the synthesised cell area times the growth that scan,
ties and placement repair added in the last run (1.260 in the second
placement run), plus the macros, at 54%, plus the reserved corner, rounded to
whole rows and sites. After the port fault mends that sizing grew the die
of the nineteenth run past the frozen outline, so the floorplan stage now
sets the frozen core of 4,656 sites by 591 rows directly. Two changes after RTL freeze take area back without
touching the logic: tied pins within a 20 um square share one tie cell,
which placement decides once the cells have places (3,296 of 5,754
``sg13g2_tiehi`` cells, 23,900 um2, on the eleventh run's placement;
``flow/place.tcl``), and the clock tree's leaves are ``sg13g2_buf_4`` (see
`Clock trees`_). The outline frozen at RTL freeze has a core of
2,234.88 x 2,233.98 um and a die of 2,954.88 x 2,960.00 um
(runs/, Eighth run: timing-driven placement).

Cells by unit
~~~~~~~~~~~~~

The flat netlist keeps no units, so the table comes from a second synthesis
of the same RTL that keeps every module (``make unit-size``: the flow's ORFS
synthesis with ``SYNTH_HIERARCHICAL=1``, the same slang front end, slow
Liberty, ``ABC_AREA`` and ``SYNTH_CANONICALIZE_TCL``, in a build folder of its
own). Cells are counted as in sign-off's size check, without buffers, ties,
pads and SRAMs. Each engine includes its own ``ctx_select``. The last column
gives the registers of each unit in the flat netlist, whose register names
keep the hierarchy. The run was made on fbf4c17 with ``CTX_WINDOW`` removed,
whose flat netlist is that of fbf4c17.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Cells
     - Registers
     - Registers, flat
   * - ``cabac_dec``
     - 46,919
     - 3,693
     - 3,621
   * - ``cabac_enc``
     - 21,805
     - 3,822
     - 3,731
   * - ``mb_rewrite``
     - 19,722
     - 3,589
     - 3,468
   * - ``nal_parser``
     - 6,103
     - 1,263
     - 1,247
   * - ``in_port``, ``in_fifo``, ``out_fifo``, ``out_port``
     - 2,099
     - 419
     - 418
   * - ``ring_node``, ``reg_file``
     - 1,571
     - 343
     - 327
   * - SRAM wrappers, nine
     - 1,441
     - 361
     - 310
   * - ``side_fifo``
     - 1,128
     - 393
     - 393
   * - ``syntax_buffer``
     - 652
     - 139
     - 139
   * - ``out_sequencer``, ``init_arbiter``
     - 181
     - 17
     - 17
   * - reset synchronizers, ``sync_2ff`` and ``trx_core`` itself
     - 76
     - 23
     - 23
   * - total
     - 101,697
     - 14,062
     - 13,694

The decoder alone is half as large again as the estimate for the whole chip.
Within it the residual set banks (``cabac_dec_window``) take 9,939 cells,
the logic of ``cabac_dec`` itself, with the flop file and the candidate reads,
16,262, its ``ctx_select`` 6,722, and each of the two syntax steps about
3,500. The encoder's ``ctx_select`` takes 6,804 cells and its block
loader 4,403, and each view of ``mb_rewrite`` about 8,870.

The total is 12,339 cells and 368 registers above the flat count, because a
kept module is synthesised alone. Constants are not carried across its ports,
logic behind an output that the instance leaves unread stays, and equal
logic in two instances is not merged, while the flat synthesis does all
three. The extra registers lie in ``mb_rewrite`` (121), the encoder (91), the
decoder (72), the SRAM wrappers (51), the parser and the ring node (16 each)
and ``out_fifo`` (1). In the wrappers they are read data bits that no reader
uses: the flat netlist keeps 8 of the 17 registers of ``u_ctx_enc``, the
seven state bits and the read flag. Buffers are counted in neither figure.
The flat netlist has 100,609 of them from ABC and the kept one 11,051, and
the floorplan stage removes ABC's buffers before placement.

Rows
~~~~

The decoder view owns the south channel and the encoder view the north
channel, and every SRAM faces the channel of the logic that reads it. Macros
keep orientation R0 or MX, so that their Metal4 supply pins stay vertical
under the Metal5 straps. All pins of an SRAM sit on its bottom edge, so R0
faces them south and MX north. The table gives the rows as the floorplan
stage places them on the 2,299 um core of the third placement run, in core
coordinates (um).

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Row (y)
     - Macros, west to east (x)
     - Pins face
   * - A, 0 to 220
     - ``u_ctx_dec`` (0), ``u_mv_orig`` (696), ``u_syn_0`` (1,406)
     - north
   * - south channel, 220 to 862
     - decoder with its residual set banks beside ``u_ctx_dec``, original view
       of ``mb_rewrite``, syntax buffer control between ``u_syn_0`` and
       ``u_syn_1``
     -
   * - B, 862 to 1,082
     - ``u_nbr_orig`` (207), ``u_syn_1`` (1,406)
     - south
   * - B', on row B
     - ``u_nbr_rew`` (207, y 990) on ``u_nbr_orig``, ``u_mv_rew`` (1,541,
       y 1,089) on ``u_syn_1``
     - north
   * - north channel, 1,109 (1,280 above ``u_mv_rew``) to 2,078
     - encoder with its bin queue beside ``u_ctx_enc``, rewritten view
       of ``mb_rewrite``, input port and parser, side queue, register file
       and ring node, output port
     -
   * - C, flush north
     - ``u_ctx_init`` (0, y 2,107), ``u_ctx_enc`` (1,597, y 2,078, against
       the reserved corner)
     - south

An SRAM blocks Metal2 and Metal4 over its whole area, so no wire can cross a
row upright. Rows B and B' therefore stand back to back in one barrier that
keeps clear of the west and east core edges, and every wire between the two
channels passes through a west lane, a middle gap or an east lane. These
share the width that the barrier leaves free as 1 : 2 : 1. On the 2,299 um
core that is 2,299.2 - 784.48 - 685.49 = 829 um, so the lanes are 207 um and
the gap 415 um. A macro flush with the west or east edge in the middle of the
core would send every wire that has to pass it round through the pad ring,
where the I/O cells leave no routing capacity.

Row B stands at row A's top plus 45% of the height that the rows leave. On the
2,299 um core that is 0.45 x (2,298.24 - 219.77 - 219.77 - 417.11 - 12) =
643 um, snapped to 642 um, where 417.11 um is ``u_syn_1`` and ``u_mv_rew``
stacked with 6 um between them. Each row B' macro sits on its row B partner
6 to 10 um apart, which leaves no cell row between them once the rows are cut
with their 4 um halo. The south channel gets less than half because the
encoder and the stream units, which share the north channel, are the larger
part of the logic.

The positions follow the core as it shrinks. A lane must be at least 100 um
wide, which holds down to a core of about 1,870 um, or a synthesised cell
area about half of the present one. Below that the floorplan stage stops and
the rows must be planned again. With the present netlist scaled to cores of
2,045 um and 1,895 um, the stage placed every SRAM as planned, with lanes of
144 um and 106 um.

The neighbour data of each view no longer crosses a row, since
``u_nbr_orig`` faces the decoder and ``u_nbr_rew`` the encoder. The
interfaces that cross the barrier are the parser's slice stream, the syntax
buffer's read port, the read data of ``u_ctx_init`` for the decoder's
initialization, the decision queue to the encoder, the register fields,
resets and scan chains.

The decoder's ``ctx_select`` is split across the barrier by its job. Its
initialization half (``u_init``) reads ``u_ctx_init`` in row C, and the rest
reads ``u_nbr_orig`` and feeds the engine rows in the south channel. Left to
itself, the placer put 72% of the rest north of the barrier, about 560 um
from the engine rows, and the wires between them went round through the
middle gap (on the sixteenth run one net of 412 um half-perimeter was routed
1,310 um long, and setup read 1.57 ns worse at global route than on the
placement's estimate on those paths). On the seventeenth run a fence held
its registers, and the logic that only they drive or that drives only them,
under ``u_nbr_orig`` during global placement (cells chosen by
``flow/select_cells.tcl``, x 560.16 to 1,329.60 um and y 1,009.26 to
1,186.92 um of the die), which took setup at global route from -1.221 to
-0.512 ns (runs/clock_tree_design.rst). With the RTL of the port fault
mends the same fence left 910 overflows at the first global route, around
its top edge and in the channel west of the two SRAMs, and a fence 75.6 um
deeper placed worse still, so the flow now places without a fence
(runs/eighteenth_place.rst). The wires from ``ctx_select`` to the engine rows
are then again the worst paths at global route.

The reserved corner is the northeast 300 x 300 um of the core (x 1,999 to
2,299 and y 1,998 to 2,298 on the 2,299 um core).
It has no rows, cells or Metal1 rails, and no Metal1 to Metal5 wires.
TopMetal1 and TopMetal2 straps may cross it. A process and temperature monitor
goes there in the next revision.

Pads
~~~~

Each side holds 16 pads. The west side carries the input port and ``io_clk``,
the east side the output port and ``interrupt``, the north side the core
clock, reset and ring, and the south side the test ports. Core supply pairs
are 1, 1, 2 and 2 on the west, east, north and south, and I/O pairs 1, 1, 3
and 1. The pad list and bond table are part of the hand-off.


Power
-----

Power runs on TopMetal1 and TopMetal2 from a core ring fed by the supply
pads. Standard cell rows get Metal1 follow-pin rails, and Metal5 straps run
across each macro's Metal4 supply pins. Signals route on Metal1 to Metal5
only.

Static IR drop must stay within 3% on each rail, with the pads as the only
sources. At the 1.2 V core supply that is 36 mV on VDD and 36 mV on VSS. The
chip is flat, and the whole 3% belongs to its one grid. The current comes from
the power analysis with the activity of the bench's workload run, and the drop
from the sign-off run, both recorded in runs/.


Figures from runs
-----------------

Each estimate above is replaced by a run figure once the run exists. The
first synthesis gave the cell count at each tried ``CTX_WINDOW``. The
synthesis of the frozen RTL gives the cell count and area, and with them the
outline, and the synthesis that keeps every module gives the count of each
unit (see `Cells by unit`_). Placement gives the utilization and the decoder
loop path. The clock tree run gives the ``io_clk`` latencies behind the port
budgets. Routing and extraction give the sign-off timing at both corners, and
the power run gives the current and IR drop. The bench's workload run gives
``bins_per_cycle``, and the project's script gives the skip-decision latency.
runs/ holds these figures with the run that made each one. Until a run
exists, the figure here stays marked as an estimate.
