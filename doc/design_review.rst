=============
Design review
=============

The plan was reviewed against the requirements before any design work, and a
second time after it changed. Each row is a fault shown with a concrete
failing case, with the fix that the plan took and the test or run that covers
it. R1 to R11 come from the first review and R12 to R14 from the second.
R15 is the project's own finding from the third placement run, and R16 from
the routed runs up to the sixteenth. Bench runs are
named by their case, and runs/ holds the placement and timing records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With the syntax buffer as two banks of one macroblock each, the decoder
       and encoder take turns. A coded macroblock of 300 bins and then a
       skipped one of 2 bins take about 611 cycles, 0.49 bins per cycle.
     - serious
     - One circular buffer of 1,024 words over both macros, with
       variable-length records. Skip decisions and QP deltas go through a
       small flop queue beside it.
     - workload (``bins_per_cycle`` at least 0.85), alternate
   * - R2
     - Port budgets written with ``at_mean_arrival`` fail the pin check at
       every pad, and they hide the 2 to 2.7 ns ``io_clk`` tree latency from
       the 12 ns clock-to-out.
     - serious
     - Plain input and output delays at the pads, 16 mA output pads (a 4 mA
       pad alone takes 8.6 ns into 10 pF), board load listed as macro pins,
       hold delay on the west inputs.
     - sign-off timing in ``func`` at the slow and fast corners (runs/), and
       the board timing sheet against flat extracted timing
   * - R3
     - A bit reader in the parser, which sits in the north channel, puts the
       renormalization loop of the decoder, in the south channel, through the
       lanes beside rows B and B' and back. A straight crossing of the rows
       alone was estimated to add 0.6 to 1.6 ns to the hardest path.
     - serious
     - Byte queue and bit window inside ``cabac_dec``. The parser hands bytes
       on through registered stages, so the slice stream crosses the rows
       between registers.
     - placed timing of the decoder loop at the slow corner (runs/)
   * - R4
     - Slice-start initialization from the single-port initialization table
       serializes both engines, about 920 cycles a slice, 4.8% at 68 slices
       a picture.
     - serious
     - The decoder is served first, and the encoder initializes while the
       decoder runs ahead, so about 460 cycles a slice are exposed.
     - workload, with a picture of one slice per macroblock row
   * - R5
     - Slice QP 30, a skipped macroblock at QP 34, a CBP 0 macroblock, then
       one at QP 35. Carrying the delta to the next coded macroblock loses
       it, and the rest of the slice decodes 4 QP low without any decoder
       error.
     - serious
     - Input QP and the output's predicted QP are tracked apart. Only a
       macroblock that carries mb_qp_delta in the output gets a new delta,
       wrapped.
     - qp_rule, with the model decoding the output and comparing the QP of
       every macroblock with residual
   * - R6
     - A 10-bit P slice passed the transrate test. mb_qp_delta then wraps
       modulo 64 and level and I_PCM widths grow. The slice is corrupted
       without a warning.
     - serious
     - Only 8-bit luma and chroma are transrated. Everything else passes
       through.
     - mixed (a 10-bit P slice passes byte for byte)
   * - R7
     - A slice cut after macroblock 1,200 never shows end_of_slice_flag. The
       sequencer waits at the slice marker and ``in_ready`` stays low for
       every program until reset.
     - serious
     - The decoder stops at the end of the NAL unit, past the picture or on
       an out-of-range value. The encoder closes the slice after the last
       complete macroblock and a status bit raises ``interrupt``. Slices
       pass through until the initialization table is loaded.
     - damaged (truncated slice, slice cut inside I_PCM samples, P slice
       before the load, each followed by the next picture, parameter sets
       and slice headers the parser must reject, an SPS whose offsets for
       pic_order_cnt_type 1 have 31 leading zeros, and an SPS cut inside
       log2_max_pic_order_cnt_lsb_minus4), pcm
   * - R8
     - Dropping non-reference pictures slice by slice leaves their AUD and
       SEI (nal_ref_idc 0) in the output as an orphan access unit, and a
       policy write between slices sends half a picture.
     - serious
     - The packet header carries a non-reference flag. The policy is taken at
       the header byte and held for the picture, and a mismatch with
       nal_ref_idc is reported.
     - drop (AUD and SEI leave nothing, a policy write mid-picture acts at
       the next picture)
   * - R9
     - The above-row words lacked ref_idx above 0, transform_size_8x8_flag
       and intra chroma state. With the lower 8x8 of the macroblock above at
       ref_idx 2, ref_idx_l0 takes the wrong context.
     - minor
     - Fields added, about 70 bits in two words a macroblock.
     - mixed (three reference frames and 8x8 transforms, bit for bit against
       the model)
   * - R10
     - On an 1,800 um core, ``u_ctx_init`` and ``u_nbr_rew`` overrun the edge
       by 0.3 to 0.5 um, and 1,800 um is not a whole number of rows.
     - minor
     - The core is a whole number of rows and sites, and macros that touch an
       edge are flush with it.
     - CI placement check of the macros and the floorplan check script
   * - R11
     - Setting ``CTX_WINDOW`` to approach the cell estimate looks like logic
       added to reach a size.
     - minor
     - None. The requirements name the window as the sizing parameter and
       accept 16 to 64, and every size serves throughput. The chosen size
       must still give 0.85 bins per cycle with margin. R15 has since removed
       the window.
     - first-synthesis record in runs/ with the count at each tried size,
       and workload
   * - R12
     - A dropped non-reference picture carries a new PPS that the next
       reference picture of its program uses. Dropping the whole packet
       leaves the receiver without it, and the following pictures cannot be
       decoded.
     - serious
     - SPS and PPS survive a drop. They leave in a parameter-set-only packet
       (header bit 4 set) in place of the picture.
     - drop (a PPS inside a dropped picture)
   * - R13
     - Two short slices with slice QP 28 and 34. The parser reads the second
       header while the decoder still initializes for the first, so slice
       parameters held in one shared register give the first slice the
       second one's QP.
     - serious
     - Slice parameters travel with each slice, as a PARAMS token ahead of
       its bytes to the decoder and as the SLICE_LO and SLICE_HI record in
       the syntax buffer to the encoder.
     - qp_rule (four slices of one picture, one per row, alternating an
       all-skipped slice and a coded one at slice QP 30, 34, 26 and 38)
   * - R14
     - The neighbour data of each view (about 70 bits down and 70 back) and
       the slice fields must run along the 20 um slot between rows B and B'.
       It holds about 94 tracks on Metal3 and Metal5, fewer than one view
       needs.
     - serious
     - Each view gets a channel of its own, and every SRAM faces the logic
       that reads it. ``u_nbr_orig`` faces the decoder in the south channel
       and ``u_nbr_rew`` the encoder in the north channel, so the neighbour
       data no longer crosses a row. Rows B and B' stand back to back, clear
       of the west and east core edges, and the wires between the channels
       pass through two lanes of at least 100 um and a middle gap.
     - the trial global route of floorplan B (runs/), with no overflow
       against 6,294 for the third placement, and the floorplan check
       script, which holds the pin faces and the lanes. Detailed routing is
       still to run
   * - R15
     - The associative context window, looked up in one cycle, missed 8.5 ns
       by 11.86 ns after placement on the decoder's path into its context
       state, and at about 14,600 cells in each engine it was the largest
       block (runs/, Third placement). At 16 and 32 the workload stays below
       0.85 bins per cycle (runs/, Context window size), so no accepted
       ``CTX_WINDOW`` meets both the rate and the core clock.
     - serious
     - Both engines were restructured. The decoder keeps each context of
       its next bin at a fixed place, in two residual set banks, the chroma
       DC set and a flop file. The encoder reads each bin's state from
       ``u_ctx_enc`` four cycles ahead and forwards later write-backs.
       ``CTX_WINDOW`` no longer sizes either engine, and the chip's size now
       comes from the units themselves.
     - the decoder and encoder unit benches, and workload (0.8819 bins per
       cycle on the merged RTL of commit 632b7f5, scripts/bench_rtl.sh)
   * - R16
     - The stock tree builder put the core_clk registers 12 to 14 buffers
       deep and the 120 clock gates on a tree of their own four buffers
       deep. Balanced by chains of about 1,400 buffers on the placement's
       wire estimate, the sinks still spread by 1.25 ns at slow on the
       global route's wires, and the final database of the sixteenth run
       read 1.079 ns of skew at slow over the sinks that the ECO leaves
       alone, against the budget of 0.35 ns.
     - serious
     - A tree of our own above the builder: a trunk of five
       ``sg13g2_buf_16`` from the pad to the core's centre and an H-tree of
       four levels to 16 nodes, along branches that cross no SRAM upright,
       with register and gate taps at the centres of their sinks. The
       builder builds only below the taps and the gated nets. The clock
       check judges skew over the sinks that the ECO leaves alone and
       bounds each delayed sink's offset.
     - the tree and global route trials (runs/clock_tree_design.rst) and the
       seventeenth run (runs/seventeenth_route.rst) with
       ``scripts/checks/clock_tree.py``
