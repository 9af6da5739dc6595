Runs
====

Each row is a run that decided something, with a record beside this file.
Timing is setup at the slow corner (1.08 V, 125 C) with placement parasitics,
5% derate and 0.25 ns uncertainty, so every figure here is an estimate until
extracted sign-off timing exists. Hold and DRC stay empty until a run
reaches the clock tree and routing, and the one overflow figure comes from a
trial global route before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - first_place
     - global placement
     - -18.95
     - -28,548
     - not run
     - not run
     - not run
     - core 2,094 x 2,094 um, 59.9%
   * - second_place
     - global placement, one pass of repair
     - -8.71
     - -2,735
     - not run
     - not run
     - not run
     - core 2,197 x 2,196 um, 54.0%
   * - third_place, groute_trial
     - global placement, one pass of repair; trial global route
     - -11.86
     - -12,749
     - not run
     - 6,294 (1,210 in row B' and the slot)
     - not run
     - core 2,299 x 2,298 um, 53.8%
   * - floorplan_b
     - global placement, one pass of repair; trial global route
     - -10.05
     - -13,220
     - not run
     - 0
     - not run
     - core 2,299 x 2,298 um, 53.8% (third placement's netlist)
   * - fourth_place
     - global placement, one pass of repair; trial global route
     - -6.41
     - -1,980
     - not run
     - 0
     - not run
     - core 2,166 x 2,166 um, 54.2%
   * - first_route
     - clock tree, global and detailed route (4 iterations), GDS, full sign-off; third placement's netlist
     - -17.84 (extracted)
     - -9,023
     - -0.99 (fast)
     - 3,255
     - 3,986 router markers
     - 57% after routing
   * - fifth_place
     - global placement, one pass of repair
     - -7.38
     - -361
     - not run
     - not run
     - not run
     - core 2,177 x 2,177 um, 54.0%
   * - second_route
     - clock tree, global and detailed route (4 iterations), GDS; sign-off's timing groups
     - -8.35 (extracted), -9.58 (sign-off)
     - -220
     - -0.92 (fast, extracted)
     - 0
     - 130 router markers
     - 56% after routing
   * - third_route
     - make signoff from a clean checkout: to GDS, then the whole sign-off (verdict FAIL, 7 checks open); c336bb9
     - -8.05 (extracted), -9.33 (sign-off)
     - -185
     - -0.54 (fast, sign-off func), -1.21 (slow, shift)
     - 0
     - 90 router markers; DRC 8 rules broken
     - core 2,177 x 2,177 um, 57.5% after routing
   * - fourth_route
     - the merged RTL (0c345da) with the new flow stages to GDS; sign-off's timing, electrical, clock, antenna, routing, power and IR groups
     - -2.35 (placed), -4.97 (extracted), -6.02 (sign-off)
     - -411 (placed), -1,766 (extracted)
     - -0.34 (fast, sign-off), -0.35 (slow, shift)
     - 2 before slew repair
     - none by sign-off's check (271 router markers); DRC not run
     - core 2,233 x 2,234 um, 57.5% after routing
   * - fifth_route
     - the fourth run again from its clock tree, with setup repair on the global route (8a25e53); no sign-off
     - -1.47 (global route), -3.92 (extracted)
     - -253 (global route), -1,034 (extracted)
     - -0.38 (fast, extracted)
     - 2 before slew repair
     - 180 router markers, 7 antenna nets
     - core 2,233 x 2,234 um
   * - sixth_place
     - the RTL of 0c345da rebuilt with calibrated wire RC and SRAM hold cells (66c3200) to global route; floorplan C tried to global route and not taken
     - -2.87 (placed), -3.97 (global route)
     - -666 (placed), -2,516 (global route)
     - -0.21 (fast, global route)
     - 1
     - not run
     - core 2,233 x 2,234 um
   * - seventh_route
     - the RTL of 0c345da with the flow of 17258cb, from an empty build folder to GDS with the ECO stage, then make signoff in full
     - -2.87 (placed), -3.97 (global route), -3.28 (routed, extracted), -1.93 (after the ECO, sign-off)
     - -666 (placed), -1,890 (routed), -801 (after the ECO)
     - -0.30 (fast, sign-off), -0.16 (slow, sign-off)
     - 1
     - none after the ECO (174 router markers before it); DRC see the record
     - core 2,233 x 2,234 um, 57% after routing
   * - eighth_route
     - timing-driven placement: the RTL of fbf4c17 with the flow of 52cf31e, from an empty build folder to GDS with the flow's own fill; sign-off's timing groups
     - +0.16 (placed), -1.32 (global route), -1.34 (routed, extracted), -0.82 (after the ECO, extracted)
     - 0 (placed), -184 (global route), -48 (after the ECO)
     - -0.41 (fast, global route), -0.33 (fast, after the ECO)
     - 6
     - none after the ECO (208 router markers before it)
     - core 2,235 x 2,234 um, 53% placed, 57% after routing

   * - ninth_route
     - release 1.0: commit c0a2a92 from an empty build folder to GDS with the clock trees balanced by delay and hold repaired at global route and in the ECO, then make signoff in full; clock_balance_trials on the eighth run's placement before it
     - +0.16 (placed), +0.05 (tree), -1.24 (global route), -1.08 (routed, extracted), -0.73 (after the ECO, sign-off)
     - 0 (placed), -55 (global route), -18.5 (after the ECO)
     - +0.035 (fast, functional, after the ECO); -0.19 (shift mode, sign-off)
     - 6
     - none after the ECO (191 router markers before it); sign-off DRC: fill off the 5 nm grid only
     - core 2,235 x 2,234 um, 53% placed, 58.0% after routing
   * - tenth_route
     - the ECO with useful skew, driver sizing and the shift mode's hold cells: commit 8ca935b from an empty build folder, whose ECO stopped on DRT-0352; with f1ed697 the same make signoff resumed at the ECO and ran the whole sign-off
     - -1.08 (routed, extracted, as the ninth), -0.90 (ECO, useful skew), -0.47 (ECO, sized), -0.54 (final, sign-off)
     - -46.9 (routed), -3.9 (after the ECO)
     - +0.012 (fast, functional, after the ECO); shift mode passes in sign-off
     - 6
     - none after the ECO; sign-off DRC see the record
     - core 2,235 x 2,234 um, 58.01% after routing and the ECO
   * - eleventh_route
     - commit 1ba83da from an empty build folder, uninterrupted make signoff: useful skew of up to twelve steps with delay cells on short paths, and buffers beside drivers with no larger cell
     - -1.08 (routed, extracted, as the tenth), -0.73 (ECO, useful skew), -0.07 (ECO, sized), -0.37 (final, sign-off)
     - -46.9 (routed), -40.2 (after the ECO)
     - -0.268 (slow), -0.156 (typical), -0.111 (fast), in both modes, sign-off
     - 6
     - none after the ECO; sign-off DRC passed
     - core 2,235 x 2,234 um, 58.1% after routing and the ECO
   * - twelfth_route
     - commit 3abd65a from an empty build folder, uninterrupted make signoff: shared tie cells, sg13g2_buf_4 clock leaves, the ECO of 4b4b711
     - +0.16 (placed), +0.07 (tree), -1.22 (global route), -0.98 (routed, extracted), -0.44 (ECO, sized), -0.445 (final, sign-off)
     - -174.8 (global route), -35.9 (routed), -6.3 (after the ECO)
     - +0.030 (fast), +0.083 (typical), +0.169 (slow), in both modes, sign-off
     - 4
     - none after the ECO (243 router markers before it); sign-off DRC passed; 2 antenna nets in sign-off
     - core 2,235 x 2,234 um, 54.9% after the tree, 56.4% after routing and the ECO
   * - thirteenth_route
     - commit d7b3508, make signoff resumed at the ECO in a copy of the twelfth run's build folder: buffers beside weak drivers of long wires, antenna repair in up to three rounds
     - -0.98 (routed, as the twelfth), -0.37 (ECO, weak drivers buffered), -0.169 (final, sign-off)
     - -0.5 (after the ECO)
     - +0.029 (fast), +0.081 (typical), +0.167 (slow), in both modes, sign-off
     - 4 (the twelfth run's)
     - none after the ECO; sign-off DRC, LVS and antenna passed; electrical: 1 pin at 305.4 fF against 300
     - core 2,235 x 2,234 um, 56.4% after routing and the ECO
   * - fourteenth_route
     - commit 8e97ff6 (flow of 1965731), make signoff from an empty build folder; stages up to the route identical to the twelfth run's; sign-off killed for want of memory during DRC
     - +0.162 (placed), -1.221 (global route), -0.98 (routed), -0.176 (final, sign-off)
     - -0.47 (sign-off)
     - +0.030 (fast), +0.083 (typical), +0.169 (slow), in both modes, sign-off
     - 4
     - none after the ECO; sign-off antenna and LVS passed, DRC not finished; electrical: every pin within its limits (the group failed on a stale pending row)
     - core 2,235 x 2,234 um, 56.4% after routing and the ECO
   * - fifteenth_route
     - commit 02c64ac, make signoff resumed at the ECO in a copy of the fourteenth run's build folder: repair buffers beside weak drivers, SRAM slew margin; SIGNOFF OPEN (slack, routing tool row), no group failed
     - -0.98 (routed, as the fourteenth), -0.061 (final, sign-off)
     - -0.06 (sign-off)
     - +0.030 (fast), in both modes, sign-off
     - 4
     - none after the ECO; sign-off DRC, LVS, antenna and electrical passed
     - core 2,235 x 2,234 um, 56.4% after routing and the ECO
   * - sixteenth_route
     - commit 771c038 from an empty build folder (the clone moved forward from 9c49b3c during the detailed route; sign-off started again at 61372e9 after the slack row left the pending list): hold-repair delay cells on failing paths made buffers; SIGNOFF OPEN (routing tool row alone), no group failed
     - +0.162 (placed), -1.221 (global route), -0.98 (routed), -0.366 (ECO session), +0.008 (final, flow), +0.0075 (sign-off)
     - 0.0 (sign-off)
     - +0.030 (fast), +0.080 (typical), +0.164 (slow), in both modes, sign-off
     - 4
     - none after the ECO; sign-off DRC, LVS, antenna and electrical passed
     - core 2,235 x 2,234 um, 56.4% after routing and the ECO
   * - seventeenth_route
     - commit 72795e8 from an empty build folder, one uninterrupted make: designed core_clk trunk and H-tree, ctx_select placement fence, ECO hold margin 0.1 ns; SIGNOFF OPEN (routing tool row alone), no group failed; clock tree check failed
     - +0.012 (placed), -0.063 (tree), -0.512 (global route), -0.393 (routed), -0.079 (ECO session), +0.049 (final, flow), +0.049 (sign-off)
     - 0.0 (sign-off)
     - +0.100 (fast), +0.177 (typical), +0.292 (slow), in both modes, sign-off
     - 28 at the first global route
     - none after the ECO; sign-off DRC, LVS, antenna and electrical passed
     - core 2,235 x 2,234 um, 57.0% after routing and the ECO
   * - eighteenth_place
     - commit 8ae8ee7 (mended RTL) from an empty build folder, with the fence; stopped in detailed routing; two placement trials at 6 threads (fence 75.6 um deeper, no fence)
     - -0.474 (placed), -0.339 (tree), -2.598 (global route); trials -1.207 and -0.500 placed
     - -48.7 (global route)
     - +0.026 (fast, tree)
     - 910 at the first global route; 14 without the fence
     - not run
     - core 2,235 x 2,234 um
   * - nineteenth_route
     - the eighteenth run's placement without the fence, then 12 threads to the GDS; sign-off from commit 9155447
     - -0.500 (placed), -0.114 (tree), -2.637 (global route), -2.978 (routed), -0.984 (final, flow)
     - -21.5 (final, flow)
     - +0.059 (fast, flow)
     - 14 at the first global route
     - none after the ECO; sign-off DRC one error (TM2.bR), LVS passed; SIGNOFF FAIL (drc, slack, electrical, goals)
     - die grown to 2,964.48 x 2,970.00 um, 56.9% after routing and the ECO
   * - twentieth_route
     - frozen outline, walk change and ring_clk at core_clk's depth; 6 threads to global route, then 12 to the GDS; sign-off from commit d070436
     - -0.147 (placed), -0.289 (tree), -1.347 (global route), -1.385 (routed), -1.620 (final, sign-off)
     - -16.06 (sign-off)
     - +0.100 (fast, functional); shift mode -0.093 at slow
     - 2 at the first global route
     - none after the ECO; sign-off DRC clean, LVS passed; SIGNOFF FAIL (slack open; drc, electrical and goals only on stale pending rows)
     - die 2,954.88 x 2,960.00 um as frozen, 57.2% after routing and the ECO
   * - twentyfirst_route
     - commit 08969a3 (scan_in[0] against ring_clk, slow-corner shift hold), 6 threads from synthesis to the GDS; partial sign-off (slack, electrical and the other physical groups)
     - -0.147 (placed), -0.289 (tree), -1.183 (global route), -0.936 (routed), -0.252 (final, sign-off)
     - -1.22 (sign-off)
     - +0.221 (fast, functional); shift mode +0.098 at fast
     - 0 after the first global route's extra iterations
     - none after the ECO; DRC and LVS not run
     - die 2,954.88 x 2,960.00 um, 57.2% after routing and the ECO
   * - twentysecond_route
     - commit f43eb51 (the tree balanced again on the routed wires, two setup rounds after the ECO), 6 threads from an empty build folder to the GDS; full sign-off at commit 111fcab
     - -0.147 (placed), -0.289 (tree), -1.183 (global route), -0.936 (routed), -0.663 (after the ECO), +0.104 (final), +0.104 (sign-off)
     - 0 (sign-off)
     - +0.100 (fast, functional and shift mode)
     - 0 after the first global route's extra iterations
     - none after the ECO and the setup rounds; sign-off DRC clean, LVS passed; SIGNOFF OPEN (routing tool row)
     - die 2,954.88 x 2,960.00 um, 57.3% after routing and the ECO
   * - twentythird_route
     - commit 2985eaa (useful skew held under 4.3 ns of clock insertion), 6 threads from an empty build folder to the GDS; full sign-off on a second build of the same commit whose final database is the same byte for byte
     - -0.147 (placed), -0.289 (tree), -1.183 (global route), -0.936 (routed), -0.976 (after the ECO), +0.107 (final), +0.107 (sign-off)
     - 0 (sign-off)
     - +0.100 (fast, functional and shift mode)
     - 0 after the first global route's extra iterations
     - none after the ECO and the setup rounds; sign-off DRC clean, LVS passed; SIGNOFF OPEN (routing tool row)
     - die 2,954.88 x 2,960.00 um, 57.3% after routing and the ECO

Records of runs of the bench, of the context window's size and of the
skip-decision latency are in ``bench.rst``, ``ctx_window.rst`` and
``skip_latency.rst``, the fill of the GDS in ``fill_density.rst``, the clock trees of the eighth run in ``eighth_clock_tree.rst``, and the balancing trials in ``clock_balance_trials.rst``, the designed tree and the fence in ``clock_tree_design.rst`` (with ``clock_trunk.png``, the ``clock_latency_*.png`` histograms and the ``ctx_select_*.png`` placements). ``route.png`` is the twenty-third run (``flow/picture.tcl`` with the environment of ``make picture``, scaled to 900 pixels), ``place.png`` the fourth placement,
``first_place.png`` the first.

Since Release 1.0
-----------------

Release 1.0 (commit c0a2a92, the ninth run) ended SIGNOFF FAIL. The tenth
run, after the release, closed the shift-mode hold, the DRC and every
standard cell's slew and capacitance. The eleventh run closed the two SRAM
pins' slew and missed hold again. The twelfth to fifteenth runs met hold and
brought setup from -0.445 to -0.061 ns, and the sixteenth met setup by
+0.0075 ns with hold +0.030 ns, leaving only the routing tool row open in
sign-off and the clock tree budget among the project's own checks. The
sixteenth run's clone was moved forward once during its detailed route and
its sign-off was started again once, so it was not one uninterrupted
``make``. The seventeenth run, one uninterrupted ``make`` from an empty build
folder, replaced the stock core_clk tree with a designed one and fenced the
decoder's ctx_select, which brought the global route from -1.221 to
-0.512 ns and the clock skew over the sinks that the ECO leaves alone from
1.079 to 0.605 ns at slow. The RTL was then mended for seven faults at the
ports. The eighteenth run, its first layout, left 910 overflows at the first
global route around the fence and was stopped there, and the nineteenth run,
placed without the fence, reached the GDS with setup at -0.984 ns: the
earlier RTL still places as before on the same flow, so the loss comes with
the new RTL. The twentieth run fixed the outline at the frozen die again,
which cleared the die area goal and the DRC error, and delayed ring_clk to
core_clk's depth, which took the shift-mode hold cells off the ring node's
requests. It ended at -1.620 ns, on the decoder's ``ctx_select`` placed
north of the SRAM barrier, whose paths to the engine rows go round it. The twenty-first run laid out the constraint fix for ``scan_in[0]`` and
the ECO's slow-corner shift hold. In a partial sign-off its hold passed in
both modes, and setup read -0.252 ns on the same decoder paths, with another
route at 6 threads. The twenty-second run balanced the clock tree again on
the routed wires and added two setup rounds after the ECO. It met setup and
hold in sign-off and brought the core_clk skew within its budget, and it
missed the insertion budget on registers behind useful skew. The twenty-third run held
the ECO's useful skew under 4.3 ns of clock insertion, and met setup, hold
and every budget of the clock trees.
