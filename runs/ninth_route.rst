Ninth run: release 1.0
======================

The ninth run is the release run. It was built by one ``make signoff
NUM_CORES=12`` in a clean clone of commit c0a2a92, from an empty build folder
to the GDS with the flow's own fill, followed by the whole sign-off and the
project's checks. Its RTL is that of fbf4c17 with ``CTX_WINDOW`` removed, and
the synthesised netlist is the same (doc/plan.rst, Size). The flow differs
from the eighth run's in four ways:

- the clock trees are balanced by delay after the tree builder
  (``flow/clock_balance.tcl``, runs/clock_balance_trials.rst),
- setup is repaired at the tree stage to 0.3 ns of margin in up to three
  passes, and hold repair there no longer gives up setup,
- hold is repaired again on the global route's wires to 0.1 ns,
- the ECO puts a delay cell in front of each endpoint under 0.05 ns of hold
  on the extracted wires, with scan_en free.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Notes
   * - placement
     - +0.162
     - 0
     - not timed
     - 53% utilization, as on the eighth run
   * - clock tree
     - +0.048
     - 0
     - +0.025
     - 1,391 balancing buffers on core_clk, 26 on io_clk; 720 delay cells
   * - global route
     - -1.238
     - -55.2
     - -0.062
     - 6 overflowed gcells; 223 hold buffers
   * - detailed route, extracted
     - -1.080
     - -46.9
     - -0.035
     - 191 router markers
   * - ECO, sized
     - -0.633
     - -15.1
     - +0.028
     - 157 cells changed, 11 delay cells, 384 nets routed again, no marker
   * - final, extracted
     - -0.732
     - -18.5
     - +0.035
     - 57% utilization

Against the eighth run, setup after routing went from -1.344 to -1.080 ns
and after the ECO from -0.815 to -0.732 ns (TNS -48.3 to -18.5 ns), and
hold at fast from -0.33 to +0.035 ns.

The worst path is still one of skew. It runs from the decoder's
``ctx_select`` into the engine's rLPS rows, and its capture register is
clocked 0.68 ns before its launch register::

    3.758    3.758   clock network delay (propagated)   cur_mvd_y[85]
    3.080   11.580   clock network delay (propagated)   engine_rows[83]
                     -0.732   slack (VIOLATED)

The tree was balanced on the placement's estimate of the clock wires, and
that estimate scatters by about 0.26 ns a sink against the extraction
(runs/clock_balance_trials.rst), so the balance does not survive routing.

Clock trees
-----------

The project's clock check on the final database, with the flow's
extraction (``scripts/checks/clock_tree.py``), against the eighth run:

.. list-table::
   :header-rows: 1

   * - core_clk
     - Eighth run
     - Ninth run
   * - insertion at slow, min to max
     - 2.153 to 3.974 ns
     - 2.738 to 4.032 ns
   * - skew at slow
     - 1.821 ns
     - 1.293 ns
   * - skew at fast
     - 1.051 ns
     - 0.654 ns
   * - budget (slow, fast)
     - 0.35 ns, 0.25 ns
     - 0.35 ns, 0.25 ns

The four groups of the eighth run's latencies are down to two, about
0.4 ns apart, with seven sinks below 3.0 ns::

   2.70 to  2.80 ns      2 #
   2.80 to  2.90 ns      3 #
   2.90 to  3.00 ns      2 #
   3.00 to  3.10 ns   1290 #############################
   3.10 to  3.20 ns   2264 ##################################################
   3.20 to  3.30 ns   2073 ##############################################
   3.30 to  3.40 ns    498 ###########
   3.40 to  3.50 ns   2278 ##################################################
   3.50 to  3.60 ns   2039 #############################################
   3.60 to  3.70 ns   1861 #########################################
   3.70 to  3.80 ns    677 ###############
   3.80 to  3.90 ns    196 #####
   3.90 to  4.00 ns    111 ###
   4.00 to  4.10 ns     25 #

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL. The flow took about 1 hour 45
minutes from the empty build folder to the GDS at 12 threads, and sign-off
about 1 hour 40 minutes more, most of it in one DRC deck on one core. The goals of the outline
passed (die area and aspect), as did LVS, antenna, equivalence, crossings,
gate-level simulation, IR drop, power (122.0 mW), coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - setup -0.732 ns at slow (45 endpoints, 18.47 ns in all); functional
       hold passes at every corner; shift-mode hold -0.186 ns at typical
       and fast (13 endpoints) into ``u_in_fifo``'s write-pointer
       synchronizer
   * - electrical
     - 5 pins at 2.625 ns of slew against 2.507, one driver at 301.8 fF
       against 300
   * - clocks
     - every check passed, port skew and clock pin slew included; the group
       failed only on its pending row, which had nothing left under it
   * - drc
     - 2,241,720 Metal1 to Metal5 fill shapes off the 5 nm grid; nothing
       else, density included
   * - routing
     - the tool row (40 bond pads on TopMetal2)

The project's checks passed but for the clock tree: scan shift through four
chains of 3,423 and 3,424 flops, the four-state run, the skip latency (at
most 8 cycles without contention over 24 cases), and the chip targets
(utilization 58.0% after routing).

The fill was off the grid because ``fill_region`` picks an origin for each
polygon on the 1 nm database grid. ``flow/gds/fill.py`` now moves every fill
instance to the nearest 5 nm point and keeps fill 1 um off the bond pads. On
this run's GDS, refilled with it (Metal1 to Metal5 only), sign-off's own
generated deck run by hand on the raw GDS found no fill shape off the grid.
What it did find was present on the release GDS too, or is an effect of the
raw input: the 863 Pad.fR markers inside the bond pads, and 4,096 Metal1 pin
shapes off the grid, which sign-off's prepared copy of the GDS does not show.
Metal1 fill fell from 1.741 to 1.519 mm2, because fill no longer lies under
the bond pads, and the kit's density deck still passed every rule on
Metal1 to Metal5. Sign-off has not run on the refilled GDS.

The hand-off was built from this database: ``make pad-list`` (and its
self-test), ``make board-timing`` (68 figures, no miss against the
specification) and ``make views`` passed.
