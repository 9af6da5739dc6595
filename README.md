# Coot-TRX

Coot-TRX is an H.264 CABAC transrater, a flat IHP SG13G2 chip in a 64-pad ring.
It sits beside a broadcast remultiplexer FPGA, takes whole pictures of one program
at a time on its west stream port, and hands back a lower-rate stream on its east
port. Every progressive CABAC P slice is decoded one bin per cycle at 117.6 MHz,
macroblocks whose vector already equals the skip predictor and whose residual is
small become P_Skip, QP deltas are re-predicted, and the slice is encoded again.
Every other NAL unit passes through unchanged, and non-reference pictures can be
dropped by a register policy. A register ring on its own clock sets the chip up.

<img src="runs/route.png" width="360" alt="Routed layout: pad ring, nine SRAMs in three rows, reserved northeast corner">

**Status: not signed off.** The current release is Release 1.0 (commit
c0a2a92, the ninth run), whose sign-off verdict was SIGNOFF FAIL. The latest
layout is the twenty-third run (runs/twentythird_route.rst), built from an
empty folder at commit 2985eaa. Sign-off, run on a second build of the same
commit whose final database is the same byte for byte (the first build's own
sign-off was killed for want of memory), gave SIGNOFF OPEN:
28 groups passed, and only the routing tool row is open. Setup and hold are met in
both modes at every corner, and the project's own checks all pass, the
clock trees' skew and insertion budgets among them. `signoff/pending` lists
each open item.

## Targets

Each target of the specification against the twenty-third run, unless the
row names another source. `signoff/pending` lists every known miss with its
figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner with OCV | 8.5 ns (117.6 MHz), 250 ps uncertainty | met: +0.107 ns in sign-off (typical +2.04 ns), as in the flow's final timing | runs/twentythird_route.rst |
| io_clk and ring_clk | 27 MHz and 10 MHz, asynchronous to core_clk | clock checks, constraints and exceptions passed in sign-off; port skew and clock pin slew within their limits | runs/twentythird_route.rst |
| Stream ports | inputs valid 17 ns, held 2 ns; clock-to-out at most 12 ns into 10 pF | met: inputs need at most 6.92 ns of setup (`out_ready`) and no hold at their pins (margins at least 13.12 and 2.54 ns), and clock-to-out is at most 9.43 ns at slow (margin at least 2.57 ns) | doc/board_timing.rst |
| Ring ports | 40 ns input, 45 ns output delay | met: inputs need at most 7.86 ns of setup (margin at least 52.14 ns), and `ring_out` is valid 9.62 ns after the edge at slow (margin 45.38 ns) | doc/board_timing.rst |
| Hold | no violation | met: worst +0.100 ns at fast in both modes; +0.177 ns at typical and +0.251 ns at slow | runs/twentythird_route.rst |
| Clock tree (plan budget) | core_clk skew 0.35 ns at slow and 0.25 ns at fast over the sinks that the ECO leaves alone, insertion within 4.5 ns | met: skew 0.326 ns at slow and 0.134 ns at fast over 13,437 sinks; the 77 sinks behind useful skew within their offset bound (0.300 of 1.2 ns); insertion at most 4.254 ns at slow | scripts/checks/clock_tree.py, runs/twentythird_route.rst |
| Sustained workload | at least 0.85 bins per core cycle | 0.8858 (alternate case 0.9449) | bench run workload, sign-off of the twenty-third run |
| Skip decision | at most 10 cycles after a macroblock's last bin, without contention | at most 8 cycles without contention; up to 1,308 with contention (damaged) | scripts/checks/skip_latency.py |
| Size | about 31,000 cells (estimate); size bar 1.5 x 62,000 | passed sign-off's size check (90,288 logic cells, 13,889 registers) | signoff size; doc/plan.rst (Cells by unit) |
| Context states in flops | `CTX_WINDOW` of 16 to 64 beside each engine (planned 32) | missed: the decoder holds up to 173 (flop file 78, two residual set banks 80, chroma DC set 15) and the encoder none, which reads each state from `u_ctx_enc` four cycles ahead; an associative window of 16 or 32 missed the rate (0.561 and 0.714 bins per cycle), and of 64 the clock (-11.86 ns placed) | doc/plan.rst (Context states in flops), runs/ctx_window.rst, runs/third_place.rst |
| Utilization | 54% at the start, outline fixed at RTL freeze | die 2,954.88 x 2,960.00 um as frozen (8.746 mm2); 57.3% of the core less the corner after routing and the ECO, inside the band of 50 to 58% | scripts/checks/chip_targets.py |
| Reserved corner | 300 x 300 um northeast, no cells and no Metal1 to Metal5 | empty of cells and Metal1 to Metal5 shapes in the routed database and in the GDS | scripts/checks/chip_targets.py |
| Pads | 16 a side, at least one core pair a side | 16 a side; core pairs 1, 1, 2, 2; 12 core and 12 I/O supply pads | flow/check_floorplan.py, scripts/checks/chip_targets.py, doc/pad_list.rst |
| Scan | full scan, 4 chains, shift at 25 MHz, clock gating | 4 chains of 3,472 and 3,473 flops (13,889) with lockup latches; a 256-bit pattern shifts through every chain at 25 MHz in a simulation of the routed netlist | scripts/checks/scan_shift.py |
| Routing | signals on Metal1 to Metal5 | no router marker after the ECO; sign-off found no open, short or rule violation; no signal wire above Metal5 (the bond pads' pins on TopMetal2 are counted by sign-off, a tool row: open again) | runs/twentythird_route.rst |
| Static IR drop | 3% per rail | 0.73% (8.71 mV) on VDD and 0.63% (7.62 mV) on VSS, fed at the core supply pads | runs/twentythird_route.rst |
| Seal ring, fill, DRC, LVS | GDS with seal ring and fill | met: DRC found no error and LVS passed on the twenty-third run's GDS | runs/twentythird_route.rst |
| Coverage | 90% of lines and branches | 99.57% of lines and 98.48% of branches; coverage passed in sign-off | sign-off of the twenty-third run |
| Known state after reset | no control output unknown | every output pad and 17 core handshakes known from 200 ns into reset, in a four-state simulation of the routed netlist | scripts/checks/four_state.py |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 15 of 20, with seven survivors (13, 29, 93, 94, 97, 105 and 109); mutant 105 is equivalent, and why each of the others stands is in runs/bench.rst | sign-off of the twenty-third run, runs/bench.rst |

## Release 1.0

| Item | Figure | Cause |
|---|---|---|
| Setup, slow corner | -0.732 ns, 45 endpoints, TNS -18.47 ns | the capture register of the worst path (`engine_rows[83]`) is clocked 0.68 ns before its launch register; the tree is balanced on the placement's wire estimate, which scatters by 0.26 ns a sink against the extraction, and balancing again on the global route did not converge in three trials (runs/clock_balance_trials.rst) |
| Hold, shift mode | -0.186 ns at typical and fast, 13 endpoints | `u_in_fifo` write_gray into its write-pointer synchronizer, a crossing that only the shift constraints time; the ECO's hold pass runs on the functional constraints |
| Slew and capacitance | 5 pins at 2.625 ns against 2.507; one driver at 301.8 fF against 300 | repaired last at global route; the ECO sizes for setup only |
| DRC | 2,241,720 fill shapes off the 5 nm grid | `flow/gds/fill.py` let fill origins fall on the 1 nm database grid |
| Clock tree budget | core_clk skew 1.293 ns at slow, 0.654 ns at fast | as for setup |
| Routing, top layer | 40 bond pads on TopMetal2 | tool row |
| Context window | decoder 173 states in flops, encoder none, against 16 to 64 | both engines were restructured (doc/plan.rst, Context states in flops) |

## Hand-off

The pad list and bond table (doc/pad_list.rst) and the board timing sheet
(doc/board_timing.rst) are generated from the twenty-third run's final
database, and the integration notes are in doc/integration.rst. `make views`
built the GDS, LEF abstract, netlists, Liberty and SPEF at each corner and
the SDCs from a copy of the same database's files, each Liberty view in a
session of its own. The views are build products and are not committed.

## Known problems

- The core_clk insertion delay has 0.25 ns left under its budget of
  4.5 ns at slow. The ECO's useful skew gives no register a step that
  would take its clock past 4.3 ns, as the arrival stands before the step,
  and in a trial with that limit at 4.35 ns the clocks came to 4.454 ns
  on the final extraction (runs/twentythird_route.rst). A route whose tree ends later leaves less
  room for useful skew, and the setup rounds then have more to do.
- Setup is met only after the ECO's setup rounds. The placer puts the
  decoder's `ctx_select` north of SRAM rows B and B', away from the engine
  rows south of them, and 73 routed nets of the twenty-third run's final
  database are longer than three times their half perimeter plus 100 um
  (a probe session's count from the DEF, outside the flow). What draws
  `ctx_select` north is not settled. A change upstream of the route, a
  change of thread count included, gives another route.
- The clock trees draw 45.3 mW of the chip's 110.5 mW in sign-off,
  because the builder's trees below the taps, with a buffer every 100 um,
  hold about 1,900 `sg13g2_buf_16`.
- The context window target is missed: no accepted `CTX_WINDOW` met both the
  rate and the clock with an associative window (doc/design_review.rst, R15).
  The restructured decoder holds up to 173 context states in flops and the
  encoder none.
- When ring_sync pauses, a frame that crosses the pause reaches the next
  device with bit 47 read as 0 (doc/interface.rst, Pauses).
- A non-conforming stream whose mvd or coefficient level stays within the
  16-ones prefix limit but exceeds its syntax-buffer field (15-bit mvd, 17-bit
  level) is not covered by the damaged-slice rules, so model and RTL may differ
  there. Conforming streams never reach it.
- Model and RTL differ on an SPS that ends right after
  frame_mbs_only_flag, which the specification does not settle. No bench
  run reaches it.
- The model has no stream reset. The `reset_stream` run checks a slice
  header and a PPS cut by `STREAM_RESET` through PARSE_ERROR and the bytes
  of the next picture, and it waits 300 `io_clk` cycles after the cut, so a
  reset that comes a few cycles after the last byte, while that byte is
  still queued, is not run. A cut of a longer slice header (more than two
  bytes) is not run either.
- `INIT_LOADED` is held from the picture's header byte like `TRANSRATE`,
  but no test can tell, because it changes only inside a load packet.
- The bin limit is kept slice by slice against the input's own slack, so a
  damaged slice leaves padded with cabac_zero_words to about the size of its
  input (in the `damaged` case the model appends 1,185 words to 14 of the
  78 transrated slices, up to 443 to one). The bench's check of the limit counts the bins that the
  model decodes from the expected output, not the chip's, and slices that
  the model does not decode add bytes but no bins (tb/vectors/README.rst).
- A skip decision can come up to 1,305 cycles after the last bin (pcm) while
  the decoder waits for `mb_rewrite` or for room in the syntax buffer. The
  requirement counts only cycles without contention, and without them no case
  takes more than 8. The
  skip-latency script runs the `passthrough` case without the starved input
  of its bench run.
- Release 1.0 has the misses of its table above. Later runs met each of
  them but the routing tool row and the context window (runs/README.rst).
- Seven sign-off mutants survive: the six that survived on 0c345da and 1bec4ce, and mutant 105 in `nal_parser_syntax`, which is equivalent (runs/bench.rst). Mutant 110 in the decoder's
  `ctx_select` (port 1's `query_ready` term of `mb_ready` stuck at 1,
  control draw) is reached by no stream that we found, since port 1 never
  asks early (runs/bench.rst, Mutant 110). The unit bench
  `tests/unit/ctx/run.sh` catches it, but sign-off's mutant check runs only
  the top-level bench and still counts it as a survivor. The
  mutant in the decoder's standing candidate is caught only by the
  `passthrough` run with its P slices starved, and there on one or two
  macroblocks, so a change to the case or to the decoder's timing can let
  it survive again.
- The stricter copy of the kit's antenna deck that `signoff help closing`
  gives was last run by hand on the sixteenth run's GDS (54 minutes). It
  found two gates at 200.6 and 200.8 against the ratio of 200, and
  sign-off's antenna group passed (runs/sixteenth_route.rst). It was not run
  on the twenty-third run's GDS.
- Sign-off's routing check counts the ports' pins on the bond pads, which
  are TopMetal2, against the top signal layer Metal5; that item is a tool row
  in `signoff/pending`. It was tried again on the twenty-third run (signoff 1.6d): 40 nets, all at bond pads. No signal wire runs above Metal5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the design review table (`design_review.rst`), and the hand-off: integration notes (`integration.rst`), pad list and bond table (`pad_list.rst`, generated) and board timing sheet (`board_timing.rst`, generated) |
| `rtl/` | SystemVerilog, one module per file; `coot_trx` is the pad ring, `trx_core` the core |
| `model/` | the Python reference model, its tests, and the bench vector writer |
| `tb/` | the self-checking top-level testbench and its vectors (generated by `model/write_vectors.py`) |
| `tests/cases/` | test streams made by `tests/cases/make_cases.py` with x264 and ffmpeg |
| `tests/unit/` | unit benches of the decoder, encoder and macroblock rewrite against the model, and of the decoder's context selection alone |
| `flow/` | constraints by mode, ORFS settings, and the flow's own OpenROAD stages |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3.11
with pytest, and the Debian packages x264 and ffmpeg. `.ci/run` installs the
packages.

## Commands

The test command, which CI runs:

    make ci

It runs `signoff run signoff/coot_trx.toml --only lock,design,bench,coverage,mutants`, the
model's tests, and the flow through global placement with its checks
(`flow/ci_flow.sh`: unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, `flow/check_floorplan.py` for the floorplan and scan
targets, and `signoff run --early` on the placed database).

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | one stage of the flow; a stage runs again only when the content of its inputs changed |
| `make ci-checks`, `make check-floorplan` | the checks of the placed design |
| `make unit-size` | cells and registers per unit, from the flow's synthesis with every module kept (build/hier), beside the flat netlist |
| `python3 -m pytest -q model` | the model's tests |
| `python3 model/write_vectors.py` | regenerates the bench vectors |
| `tests/unit/dec/run.sh`, `tests/unit/enc/run.sh`, `tests/unit/rew/run.sh` | unit benches against the model |
| `tests/unit/ctx/run.sh` | `ctx_select` alone, every query kind on both ports in every cycle (catches mutant 110, runs/bench.rst) |
| `scripts/bench_rtl.sh FOLDER [RUN ...]` | the twelve bench runs on the RTL outside sign-off, with the plusargs of `design.json` and the kit's SRAM and cell models |
| `scripts/unit_timing.sh TOP FOLDER` | one unit synthesised and placed alone at the slow corner, as a quick estimate of its paths |
| `scripts/checks/run_all.sh DATABASE` | the project's own checks: scan shift through every chain, four-state simulation from reset, skip-decision latency on the RTL, the chip targets that sign-off does not measure (utilization as the plan defines it, the reserved corner, pads and supply pads per side), and the clock trees' skew over the sinks that the ECO's useful skew leaves alone, each delayed sink's offset and the insertion delay at the slow and fast corners, against the budgets in `scripts/checks/clock_tree.py` (the database's `_slow.spef` and `_fast.spef` must lie beside it) |
| `scripts/checks/run_all.sh --self-test DATABASE` | each of those checks on a bad input; passes only when every check reports FAIL for the planted reason |
| `python3 scripts/checks/clock_tree.py --parasitics placement build/flow/4_cts.odb` | the clock check's arrivals on the tree stage's database (`global_routing` on `5_1_grt.odb`), as information |
| `python3 scripts/checks/clock_latency_picture.py ARRIVALS PNG` | the core_clk arrival histogram from the clock check's arrivals file (needs ImageMagick's `convert`) |
| `flow/clock_picture.tcl`, `flow/select_picture.tcl` with `scripts/select_picture.py` | pictures of the core_clk trunk, H-tree and taps, and of the decoder's ctx_select and engine rows, run in build/flow with the flow's environment |
| `make cts`, `make global-route`, `make route`, `make eco`, `make eco-setup`, `make final`, `make gds` | the stages after placement: clock trees with setup and hold repair in both modes, global route with antenna diodes at the SRAMs, slew repair and fillers, detailed route with antenna repair, the ECO on the extracted wires (core_clk balanced again in two rounds, then useful skew and cell sizing for setup, driver sizing for slew and capacitance, hold delay cells in both modes) with the changed nets routed again, two setup rounds on new extractions (sizing and buffers beside weak drivers, hold), the final database with extracted timing, and the GDS with seal ring and fill |
| `make picture` | the layout picture of the final database (`runs/route.png` is a scaled copy) |
| `make pad-list`, `make pad-list-self-test` | `doc/pad_list.rst` from the final database by `scripts/handoff/pad_list.py`, checked against the pad order of `flow/pads.tcl`, the supply pads per side and the bond pads; the self-test plants a swapped pair, a lost core pad and a moved bond pad |
| `make board-timing` | `doc/board_timing.rst` from the final database's extracted timing, one mode and corner per session (`scripts/board_timing.py`), then `scripts/checks/board_timing_sheet.py`, which fails when a figure of the sheet is looser than the timing (`--self-test` alters the sheet) |
| `make views` | the hand-off views of the final database in `build/flow/views`: GDS, LEF abstract, netlists with and without physical cells, Liberty and SPEF at slow, typical and fast, the SDC of each mode (doc/integration.rst lists them) |
| `make signoff` | rebuilds the chip from the sources to GDS, runs `signoff run signoff/coot_trx.toml --record` (which writes `runs/signoff.csv`), then `scripts/checks/run_all.sh` on the final database |

The detailed router stops after its fourth iteration (`DROUTE_END_ITERATION` in
the Makefile) until the design routes clean, so that a run always reaches the
GDS. From an empty build folder at 6 threads, alone on the machine, the
twenty-second run spent 3 hours 25 minutes in its stages to the GDS: the
detailed route 58 minutes, the ECO with its two clock rounds 65 and the two
setup rounds 31. The twenty-third run, with a second build and its sign-off
beside it, took 4 hours 3 minutes (route 62, ECO 86, setup rounds 38).
Sign-off took 2 hours 1 minute at `-j 12` on the twenty-second run and
2 hours 22 minutes at `-j 6` on the twenty-third, most of it in one DRC deck
that runs on one core (runs/twentythird_route.rst). Sign-off's own process
held 14 GB during DRC on the fourteenth run; with other large jobs beside
it, the fourteenth run's sign-off was killed for want of memory.