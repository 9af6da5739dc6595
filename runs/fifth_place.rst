Fifth placement: ctx_select's increment out of the decoder's loop
=================================================================

This run placed the RTL of commit 4967b48 on floorplan B at 4 threads, the
same flow as the fourth placement. The RTL change is in ``ctx_select`` and the
decoder. Every increment term of a block or partition is now computed from
registers beside the query, so a query only selects one, and the decoder's
bin picks ``cur_state`` last from two prepared states. Alone, ``cabac_dec``
went from -3.78 ns to -0.86 ns after repair (``scripts/unit_timing.sh``, an
estimate without the chip's distances).

On the chip the picture is mixed. TNS fell from -1,980 ns to -361 ns and the
failing endpoints from 2,129 to 728, but WNS moved from -6.41 ns to -7.38 ns.
The worst path (``syntax[125]`` to ``cur_state[0]``) has 37 cells, and 18 of
them are buffers and inverters. Most are fanout trees of ``sg13g2_buf_1``
with eight loads each, built by repair_design for the kit's fanout limit,
which put 0.3 to 0.7 ns into each level. The unit alone sits in a core
a tenth of the size, so the same trees are short there. The logic itself is
about 19 gates, so the next RTL step is to duplicate the syntax-state
registers that fan out widely, rather than to cut more logic.

From the logs::

   2_floorplan.log  core sizing: cells 1219407 um2 x 1.260, SRAMs 974167 um2, 54% -> 4535 sites x 576 rows (2176.80 x 2177.28 um)
   3_place.log      setup after repair_design: wns -12.048 ns, tns -14406.2 ns
   3_place.log      setup after repair_timing: wns -7.381 ns, tns -360.7 ns
   size             80498 cells (at most 93000), buffers and ties aside; 62000 planned
   check            utilisation 54.0% (cells 1537301 um2, SRAMs 974167 um2, core less corner 4649503 um2; band 50 to 58%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth placement (b28aefb)
     - Fifth placement (4967b48)
   * - cells, buffers and ties aside
     - 78,996
     - 80,498
   * - flops
     - 12,675
     - 12,886
   * - core (um)
     - 2,165.76 x 2,165.94
     - 2,176.80 x 2,177.28
   * - WNS after one repair pass (ns)
     - -6.41
     - -7.38
   * - TNS (ns)
     - -1,980
     - -361
   * - failing endpoints (decoder, mb_rewrite, parser, syntax buffer)
     - 2,129 (2,110, 4, 0, 0)
     - 728 (611, 57, 43, 17)

The other units moved too: ``mb_rewrite`` -1.84 ns, the parser -0.78 ns and
the syntax buffer -0.28 ns, where the fourth placement had -0.22 ns and none.
Their RTL did not change, so this is placement and repair moving with the
larger decoder logic around them.

A trial with four repair passes in place of one, on the same netlist, gave
-6.30 ns and -540 ns, so more passes trade WNS against TNS and do not close
the gap; the flow keeps one pass.

The workload ran at 0.8862 bins per cycle on this RTL
(``scripts/bench_rtl.sh``), and ``signoff --only
lock,design,bench,coverage,mutants`` passed on it. Not checked here: hold,
shift-mode timing and the fast corner.
