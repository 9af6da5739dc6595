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

**Status: not signed off.** `make signoff` has rebuilt the chip (the RTL of
4967b48) from a clean checkout to a GDS and run the whole sign-off on it, in
both modes and at every corner (runs/third_route.rst, c336bb9; figures in
`runs/signoff.csv`). The verdict was FAIL with seven checks open. The present
RTL (0c345da), with the flow stages that run called for, has since been
taken to a GDS and through sign-off's timing, electrical, clock, antenna,
routing and IR groups (runs/fourth_route.rst). Setup still misses by 2.35 ns
at placement and 6.0 ns after routing, in the decoder. The table gives each
target of the specification against what has been measured;
`signoff/pending` lists every known miss with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner with OCV | 8.5 ns (117.6 MHz), 250 ps uncertainty | WNS -2.35 ns at placement (589 decoder endpoints); -6.02 ns after routing (sign-off, extracted, 2,193 endpoints); -0.03 ns at the typical corner; met at the fast corner | runs/fourth_route.rst, 0c345da |
| io_clk and ring_clk | 27 MHz and 10 MHz, asynchronous to core_clk | met in setup after routing; port skew 0.21 ns (limit 0.5) | runs/fourth_route.rst |
| Stream ports | inputs valid 17 ns, held 2 ns; clock-to-out at most 12 ns into 10 pF | met: inputs +12.83 ns setup (slow) and +2.44 ns hold (fast), outputs +3.84 ns and +2.69 ns, read with the flow's own extraction | runs/fourth_route.rst |
| Ring ports | 40 ns input, 45 ns output delay | met: inputs +51.02 ns setup and +0.37 ns hold, ring_out +48.49 ns and +2.04 ns, read the same way | runs/fourth_route.rst |
| Hold | no violation | -0.34 ns at fast and -0.35 ns in shift, 19 to 136 endpoints, all into the write data of u_nbr_rew | runs/fourth_route.rst |
| Sustained workload | at least 0.85 bins per core cycle | 0.8861 (alternate case 0.9449) | bench run workload, 0c345da |
| Skip decision | at most 10 cycles after a macroblock's last bin, without contention | at most 6 cycles without contention, 8 with it, over the workload's 360 macroblocks | scripts/checks/skip_latency.py, 0c345da |
| Size | about 31,000 cells (estimate); size bar 1.5 x 62,000 | 89,020 cells, buffers and ties aside, 13,658 registers | signoff --only size, 0c345da |
| Utilization | 54% at the start, outline fixed at RTL freeze | 54% at floorplan (core 2,233.44 x 2,233.98 um, die 2,953.44 x 2,960.00 um), 57.5% after routing | runs/fourth_route.rst |
| Reserved corner | 300 x 300 um northeast, no cells and no Metal1 to Metal5 | empty of cells and Metal1 to Metal5 shapes in the routed database and in the GDS | scripts/checks/chip_targets.py, runs/fourth_route.rst |
| Pads | 16 a side, at least one core pair a side | 16 a side; core pairs 1, 1, 2, 2; 12 core and 12 I/O supply pads | flow/check_floorplan.py |
| Scan | full scan, 4 chains, shift at 25 MHz, clock gating | 4 chains of 3,414 and 3,415 flops with lockup latches, each ending on an io_clk flop with a reset; a 256-bit pattern shifts through every chain at 25 MHz in a simulation of the routed netlist | scripts/checks/scan_shift.py, runs/fourth_route.rst |
| Routing | signals on Metal1 to Metal5 | no router fault by sign-off's check; no signal wire above Metal5 (the bond pads' pins on TopMetal2 are counted by sign-off, a tool row); 5 antenna nets | runs/fourth_route.rst |
| Static IR drop | 3% per rail | 0.83% (10.0 mV), fed at the core supply pads | runs/fourth_route.rst |
| Seal ring, fill, DRC, LVS | GDS with seal ring and fill | GDS with seal ring and fill. On the third routed run: LVS 4 shorts (26 of 27 items pass), DRC 8 rules broken (router shorts, NW.b1 at one SRAM side, metal coverage in 800 um windows); not run on the fourth | runs/third_route.rst |
| Coverage | 90% of lines and branches | 99.54% of lines and 98.31% of branches | signoff --only coverage, 0c345da |
| Known state after reset | no control output unknown | every output pad and 17 core handshakes known from 200 ns into reset, in a four-state simulation of the routed netlist | scripts/checks/four_state.py, runs/fourth_route.rst |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 16 of 20; the six survivors and why each stands are in runs/bench.rst | signoff --only lock,design,bench,mutants, b863772 with the starved passthrough run |

## Known problems

- Timing: setup WNS is -2.35 ns at placement and -6.02 ns after routing at
  the slow corner (runs/fourth_route.rst). The worst paths run from the
  decoder's step and candidate logic into its registered candidates. After
  routing, long nets across the decoder with weak drivers add about 3.7 ns.
  A setup repair on the global route's parasitics is now a flow stage
  (8a25e53). Rerun from the fourth run's clock tree with it, global route
  read -1.47 ns and the flow's own extraction -3.92 ns (runs/fifth_route.rst,
  no sign-off run on it).
- Neither engine is sized by `CTX_WINDOW` any more: no accepted size met both
  the rate and the clock with an associative window (doc/design_review.rst,
  R15). The parameter is still passed from `trx_core` without effect.
- When ring_sync pauses, a frame that crosses the pause reaches the next
  device with bit 47 read as 0 (doc/interface.rst, Pauses).
- A non-conforming stream whose mvd or coefficient level stays within the
  16-ones prefix limit but exceeds its syntax-buffer field (15-bit mvd, 17-bit
  level) is not covered by the damaged-slice rules, so model and RTL may differ
  there. Conforming streams never reach it.
- Model and RTL differ on a few malformed parameter sets that the
  specification does not settle: an SPS that ends right after
  frame_mbs_only_flag, pic_init_qp_minus26 outside -26 to 25, and
  num_ref_idx_l1_default_active_minus1 above 31. The model also accepts
  num_ref_idx_l0_active_minus1 of 16 to 31 on frame slices, which the RTL
  rejects. No bench run reaches these.
- The skip-latency script holds only the workload to the 10-cycle limit. On
  the RTL before the unit boundaries were registered, other cases took 11 to
  12 cycles on runs of macroblocks already skipped in the input, and up to
  1,257 while the encoder held the decision queue back. The requirement counts
  only cycles without contention, and without the waits every case took at
  most 5.
- On the fourth routed run: hold misses by 0.34 ns into the write data of
  `u_nbr_rew`, 106 pins are over the slew limit and 20 over 300 fF, one clock
  pin has 266 ps of slew, and 5 nets break the antenna ratio. DRC and LVS
  did not run on it; on the third run the metal coverage was under 25% in
  800 um windows, which nothing in the flow addresses yet.
- Six sign-off mutants survive on the present RTL. Five cannot be caught
  by a bench run and one is equivalent by design (runs/bench.rst). The
  mutant in the decoder's standing candidate is caught only by the
  `passthrough` run with its P slices starved, and there on one or two
  macroblocks, so a change to the case or to the decoder's timing can let
  it survive again.
- Sign-off's routing check counts the ports' pins on the bond pads, which
  are TopMetal2, against the top signal layer Metal5; that item is a tool row
  in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the design review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `coot_trx` is the pad ring, `trx_core` the core |
| `model/` | the Python reference model, its tests, and the bench vector writer |
| `tb/` | the self-checking top-level testbench and its vectors (generated by `model/write_vectors.py`) |
| `tests/cases/` | test streams made by `tests/cases/make_cases.py` with x264 and ffmpeg |
| `tests/unit/` | unit benches of the decoder, encoder and macroblock rewrite against the model |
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
| `python3 -m pytest -q model` | the model's tests |
| `python3 model/write_vectors.py` | regenerates the bench vectors |
| `tests/unit/dec/run.sh`, `tests/unit/enc/run.sh`, `tests/unit/rew/run.sh` | unit benches against the model |
| `scripts/bench_rtl.sh FOLDER [RUN ...]` | the twelve bench runs on the RTL outside sign-off, with the plusargs of `design.json` and the kit's SRAM and cell models |
| `scripts/unit_timing.sh TOP FOLDER` | one unit synthesised and placed alone at the slow corner, as a quick estimate of its paths |
| `scripts/checks/run_all.sh DATABASE` | the project's own checks: scan shift through every chain, four-state simulation from reset, skip-decision latency on the RTL, and the chip targets that sign-off does not measure (utilization as the plan defines it, the reserved corner, pads and supply pads per side) |
| `scripts/checks/run_all.sh --self-test DATABASE` | each of those checks on a bad input; passes only when every check reports FAIL for the planted reason |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | the stages after placement: clock trees with setup and hold repair in both modes, global route with antenna diodes at the SRAMs, slew repair and fillers, detailed route with antenna repair, the final database with extracted timing, and the GDS with seal ring and fill |
| `make signoff` | rebuilds the chip from the sources to GDS, runs `signoff run signoff/coot_trx.toml --record` (which writes `runs/signoff.csv`), then `scripts/checks/run_all.sh` on the final database |

The detailed router stops after its fourth iteration (`DROUTE_END_ITERATION` in
the Makefile) until the design routes clean, so that a run always reaches the
GDS. From a clean checkout at 6 threads the chip reached its GDS in 52
minutes, and the whole sign-off then took 1 hour 48 minutes at 8 threads
(runs/third_route.rst).
