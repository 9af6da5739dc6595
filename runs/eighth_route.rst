Eighth run: timing-driven placement
===================================

Every placement up to the seventh routed run was made by wirelength alone.
``flow/place.tcl`` called ``global_placement -timing_driven -skip_io``, and
with ``-skip_io`` the placer turns its timing-driven mode off without a
message. None of those logs holds a timing-driven iteration (``GPL-0100``),
and a trial that raised the timing-driven net weights to 5 and the share of
weighted nets to 20%, and another that gave the reweighting overflows
explicitly, produced placements identical to the sixth run's, iteration by
iteration. Without ``-skip_io`` the placer runs two timing-driven
iterations, each with a repair_design of its own::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0106] Timing-driven: worst slack -4.751851e-09
   [INFO GPL-0107] Timing-driven: repair_design delta area: 110592.070 um^2 (+6.41%)

The pads are fixed by the floorplan, so their nets now count in the
wirelength as well.

Placement
---------

The first trial placed the seventh run's netlist (RTL of 0c345da, the same
floorplan) at 4 threads. The run itself then took the RTL of fbf4c17 (the
encoder's residual states, the rewrite views' start reads and the landing
slot of ``ctx_select``) from an empty build folder at 8 threads, with the
flow of 52cf31e.

.. list-table::
   :header-rows: 1

   * - Placement, slow corner
     - Setup WNS / TNS (ns)
     - Failing endpoints
   * - sixth and seventh runs, wirelength only, RTL 0c345da
     - -2.865 / -665.7
     - 887 (816 decoder, 71 encoder)
   * - timing-driven trial, RTL 0c345da
     - +0.013 / 0
     - 0
   * - this run, RTL fbf4c17
     - +0.162 / 0
     - 0

Before the flow's single pass of repair_timing the run read -1.384 ns on 60
decoder endpoints (``engine_rows``), against -10.05 ns on 2,882 endpoints
with wirelength placement. The netlist has 89,358 cells, buffers and ties
aside, and 13,694 registers (``signoff run --only size``). The core at 54%
is 2,234.88 x 2,233.98 um and the die 2,954.88 x 2,960.00 um
(8,746,444.8 um2). Placement ends at 53% utilization.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - clock tree
     - -0.156 / -0.5
     - -1.670 / -137.4
   * - setup repair
     - -0.009 / 0.0
     - -1.670 / -137.4
   * - hold repair
     - -0.133 / -0.3
     - -0.381 / -24.5

The hold repair placed 1,039 buffers, 8 delay cells at the input pads and
682 at the SRAM inputs, now repaired to 0.35 ns of margin, with 13 SRAM
pins left for their setup slack.

Global route
------------

The first global route overflowed 6 gcells (Metal2 35% used), as the
sixth run's did. After repair:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - seventh run, wirelength placement
     - -3.969 / -2,516
     - -0.205 / -6.6
   * - this run
     - -1.319 / -183.9
     - -0.414 / -50.5

The hold misses now lie inside the decoder, between registers on branches
of the core_clk tree that differ by about 0.9 ns (``cand_target[83]`` at
1.37 ns, ``cur_mode[0]`` at 2.26 ns), and on the removal of the decoder's
engine registers from the datapath reset (-0.24 ns). The flow repairs hold
only at the clock tree stage, with placement parasitics, so these go
through to routing. A hold repair after global route, or a tree balanced
by delay, is the next step.

Detailed route, ECO and final
-----------------------------

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - detailed route, extracted (the flow's own)
     - -1.344 / -161.6
     - -0.326 / -30.0
   * - ECO sizing, on that extraction
     - -0.821 / -44.7
     - -0.326 / -30.0
   * - final, extracted again after the ECO's route
     - -0.815 / -48.3
     - -0.328 / -30.7

The detailed route left 208 markers and 7 nets over the antenna ratio. The
ECO resized 192 cells, routed 461 nets again and ended with no marker and
no antenna net, as on the seventh run. Against that run's final database,
setup went from -1.932 to -0.815 ns and TNS from -800.6 to -48.3 ns. The
worst setup path runs from ``u_ctx_select.cur_type[4]`` into
``engine_rows[91]``, and the worst hold path is the one of the global
route, ``cand_target[83]`` into ``cur_mode[0]``. Utilization after routing
is 57% by the flow's count.

Sign-off timing groups
----------------------

Sign-off's timing, electrical, clock, antenna, routing, IR, parasitics and
corner groups ran on the final database (``signoff run signoff/coot_trx.toml
--only slack,clocks,electrical,antenna,routing,ir,parasitics,corners -j 8``,
8 minutes). The DRC, LVS, logic and bench groups did not run on it, and the
GDS (streamed with the flow's own fill) has not been through sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Seventh run
     - This run
   * - setup, slow
     - -1.93 ns, 1,042 endpoints
     - -0.815 ns, 242 endpoints (48.3 ns in all)
   * - hold, fast / typical / slow
     - -0.30 / -0.29 / -0.16 ns
     - -0.33 / -0.28 / -0.18 ns, 335 / 105 / 7 endpoints
   * - removal, fast
     - passed
     - -0.21 ns, 11 endpoints, datapath reset into the decoder's engine
   * - slew / capacitance, slow
     - 2 / 0 pins
     - 2 / 3 pins (worst 0.644 ns at an SRAM data pin, 326 fF)
   * - clocks
     - passed
     - core_clk port skew 0.62 ns against 0.5, 2 clock pins at 174 ps at typical
   * - antenna, routing
     - passed; tool row
     - passed (its stale pending row aside); tool row
   * - IR drop
     - 0.86%
     - 0.80% (9.6 mV) on VDD, 0.66% (8.0 mV) on VSS

The worst hold paths are no longer at the SRAM data pins. They come from the
core_clk tree's skew, which also now breaks the port skew limit, so the
clock tree is the next work, with a hold repair on the routed parasitics.

Decoder RTL not taken
---------------------

In parallel with these runs, a restructuring of the decoder was tried on
the wirelength placement: the context reads ending in registers of their
own with a registered one-hot pick, all four members of a flop-file group
registered, two more syntax steps on a copy of the syntax register, and
copies of the step enable and of the bin. Its best netlist placed at
-1.893 ns (TNS -892.3 ns, 1,069 decoder endpoints) against -2.865 ns, with
92,120 cells against the size bar of 93,000, and netlists that differed in
a few registers moved the worst slack by about 0.5 ns. Placed alone, the
decoder of 0c345da read -0.36 ns (scripts/unit_timing.sh, an estimate), so
the spread of the decoder over the die, not its logic depth, set the
slack. Timing-driven placement closes the decoder without the change, so
it was not taken and is not in the repository.
