Fourth placement: restructured engines and registered unit boundaries
=====================================================================

This run placed the merged RTL of commit b28aefb on floorplan B
(``floorplan_b.rst``), at 4 threads, and then ran the trial global route. It
is the first placement after three RTL changes made for timing. The decoder's
contexts now sit at fixed places in two residual set banks, a chroma DC set
and a flop file, in place of the 64-entry associative window. The encoder
reads each bin's context from ``u_ctx_enc`` four cycles ahead of its range
stage and has no window at all. Every path between units that failed at the
third placement now starts and ends at a register on the receiving side.

Setup
-----

The chip fell from 101,423 to 78,996 cells (buffers and ties aside, sign-off's
size check), which is under the size bar of 93,000. The core shrank from
2,299 um to 2,166 um square at the same utilisation. Setup WNS after the one
repair pass went from -10.05 ns (floorplan B, old netlist) to -6.41 ns, and
TNS from -13,220 ns to -1,980 ns. The decoder now holds all but 19 of the
failing endpoints.

From the logs::

   2_floorplan.log  core sizing: cells 1198623 um2 x 1.260, SRAMs 974167 um2, 54% -> 4512 sites x 573 rows (2165.76 x 2165.94 um)
   3_place.log      setup after repair_design: wns -11.609 ns, tns -19175.1 ns
   3_place.log      rebuffer cells in chains: 175
   3_place.log      setup after repair_timing: wns -6.406 ns, tns -1980.0 ns
   groute.log       Total 3753023 726636 19.36% 0 / 0 / 0 (overflow)
   check            utilisation 54.2% (cells 1519692 um2, SRAMs 974167 um2, core less corner 4600906 um2; band 50 to 58%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Third placement (6a5de14)
     - Floorplan B (same netlist)
     - Fourth placement (b28aefb)
   * - cells, buffers and ties aside
     - 101,423
     - 101,423
     - 78,996
   * - flops
     - 14,097
     - 14,097
     - 12,675
   * - core (um)
     - 2,299.20 x 2,298.24
     - 2,299.20 x 2,298.24
     - 2,165.76 x 2,165.94
   * - utilisation
     - 53.8%
     - 53.8%
     - 54.2%
   * - WNS after one repair pass (ns)
     - -11.86
     - -10.05
     - -6.41
   * - TNS (ns)
     - -12,749
     - -13,220
     - -1,980
   * - failing endpoints
     - 6,350
     - 5,524
     - 2,129
   * - trial global route overflow
     - 6,294
     - 0
     - 0

By unit after repair: the decoder 2,110 endpoints (worst -6.41 ns, into
``cur_state``), the encoder 4 (-2.76 ns, from its ``ctx_select`` query type
into the registered increment), ``u_nbr_orig`` 11 (-1.05 ns, from the
decoder's syntax state into the neighbour memory's read request), and
``mb_rewrite`` 4 (-0.22 ns, the residual measure into the decision). The
decoder's worst path still runs from its registered syntax state through the
candidate query and ``ctx_select``'s neighbour increment to the member select,
about 50 gates of logic. Wires are a small part of it now, so the next step is
logic. The increment has to reach the candidate as registered bits.

Two flow faults showed up on the way. Each chain's end had been moved back to
the last flop with a reset, which took chain 1 into the core_clk section and
left ``scan_out[1]`` failing its io_clk output constraint by 15.8 ns. Four
io_clk flops with a reset now end the chains, and the floorplan check caught
a first version of that change, which left four flops outside every chain.
The single repair pass had also strung rebuffer cells one behind another, up
to 20 in a row on the path into ``u_nbr_orig``. The 175 chained ones are now
removed and repair_design buffers those nets again. On the same netlist TNS
went from -2,134 ns to -1,980 ns and ``u_nbr_orig`` from -1.09 ns to -0.97 ns.

The trial global route ran on the placement of the same netlist just before
the scan and rebuffer changes of b28aefb, with no overflow on any layer.

Run times at 4 threads: synthesis, floorplan and placement about 8 minutes,
placement alone 6 minutes, trial global route 15 minutes.

Not checked here: the clock tree, hold, shift-mode timing, the fast corner and
detailed routing. The workload ran at 0.8862 bins per cycle on this RTL
(``scripts/bench_rtl.sh``), and ``signoff --only lock,design,bench,mutants``
passed on commit 663ab6e.
