Clock tree balancing trials
===========================

These trials ran the tree and global route stages again on the eighth run's
placement (RTL of fbf4c17, ``3_place.odb`` of runs/eighth_route.rst), and the
ECO stage on its routed database, to judge the closure changes before a full
run. Each ran at 8 threads (the global route trials at 6 and 4) in a scratch
folder, with the flow's scripts copied so that the runs could not read a file
that changed under them.

Tree stage
----------

The stock tree of the eighth run clocked its 13,319 core_clk sinks from 2.81
to 4.05 ns at slow on the placement's wire estimate, in two groups. About
2,000 sinks behind the clock gates sat at 2.8 to 3.1 ns, because the builder
puts the gates on a macro tree of their own, four buffers deep, and the free
registers at 3.5 to 4.1 ns, 12 to 14 buffers deep. The worst path at global
route lost 0.77 ns to skew::

    3.676   clock network delay (propagated)   launch, cur_mvd_x[85]
    2.906   clock network delay (propagated)   capture, engine_states[19]
   -1.319   slack (VIOLATED)

``flow/clock_balance.tcl`` puts a chain of ``sg13g2_buf_2`` in front of each
early branch. A first version assumed 0.15 ns a buffer and filled the whole
lead in one pass. A buffer took 0.13 to 0.28 ns (0.15 ns on average), so the
chains overshot, the latest sink moved from 4.05 to 5.58 ns in three passes,
and the spread did not close. Passes that fill 60, 70, 80 and 90% of each
lead converged:

.. list-table::
   :header-rows: 1

   * - core_clk sinks, placement estimate
     - Stock tree
     - Balanced, four passes
   * - slow, min to max
     - 2.81 to 4.05 ns
     - 3.50 to 4.17 ns
   * - slow, 1st to 99.9th percentile
     - 2.85 to 4.00 ns
     - 3.96 to 4.17 ns
   * - fast, min to max
     - 1.29 to 2.09 ns
     - 1.67 to 2.02 ns
   * - buffers added
     - none
     - 1,391 on core_clk, 29 on io_clk

The few sinks left early were SRAM clock pins on leaves shared with
registers, which now get a chain of their own.

Global route
------------

The balance did not survive global route. With the tree stage's repairs,
global route read setup -1.425 ns (TNS -131.7 ns), against -1.319 ns on the
eighth run, with the sinks at 3.01 to 4.34 ns on the global route's wires.
Hold read -0.154 ns at fast after the new hold repair there (-0.414 ns on the
eighth run).

The cause is the placement's wire estimate of the clock nets. On the eighth
run's final database the estimate put each core_clk sink 0.75 ns later than
the extraction did, with 0.26 ns of scatter from sink to sink. Metal4's
resistance for the clock wires in place of the fitted figure took the mean
error to -0.09 ns but left the scatter at 0.31 ns.

Two more balancing passes on the global route's wires (fractions 0.8 and
0.95) diverged: the sinks went to 3.51 to 4.53 ns and then 3.86 to 5.07 ns,
and setup to -3.19 ns (TNS -759 ns). That step was taken off the flow again
(c0a2a92).

A third trial measured the chains' stage delay on the global route's wires
before each pass (0.149 ns over 400 chain buffers, so the assumed 0.15 ns
held) and filled 50, 75 and 90% of each lead. It diverged the same way:

.. list-table::
   :header-rows: 1

   * - Pass on the global route
     - core_clk sinks at slow
     - Buffers added
   * - 1 (50%)
     - 3.01 to 4.34 ns
     - 85
   * - 2 (75%)
     - 3.44 to 4.42 ns
     - 242
   * - 3 (90%)
     - 3.65 to 4.60 ns
     - 257
   * - after
     - 3.87 to 5.01 ns
     -

A fourth trial balanced at the tree stage with the clock wires estimated
at Metal4's resistance and capacitance, the model that had come closest to
the extraction on average. On the global route's wires its sinks spread
wider, from 2.80 to 4.43 ns (1.63 ns, against 1.33 ns with the fitted
figure), so the fitted figure stays.

The latest sink in the third trial moves later in every pass, although a chain never goes in
front of it. Each pass moves the new buffers and their neighbours in
legalisation and routes the changed clock nets again, and the parent nets'
new routes slow their other branches. The balancer only adds delay, so each
such change raises the target of the next pass. A balance on the routed
clock needs the chains placed and routed without disturbing the rest of the
tree (fixed clock cells and nets around the legalisation), which the flow
does not do yet.

ECO stage
---------

The ECO's new hold pass ran on the eighth run's routed database with its
extracted wires. After sizing (setup -1.344 to -0.821 ns) it put 480 delay
cells in two rounds and took hold at fast from -0.326 ns (TNS -29.96 ns) to
-0.224 ns (TNS -2.64 ns). 56 endpoints had less than 1.5 ns of setup slack
and were left, which led to the short delay cell for endpoints with 0.6 to
1.2 ns. The changed nets routed with no marker. The 40 nets without wires
that the stage reports are the pad-to-bond-pad nets, whose shapes abut.

Not checked
-----------

The balanced tree has not been through detailed routing and extraction in
these trials. The full run of these changes is recorded in the run table.
