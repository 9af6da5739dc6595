Sixth run: the flow rebuilt, and a single-row barrier tried
===========================================================

This run rebuilt the chip from synthesis with the RTL of commit 0c345da and
the flow of commit 66c3200 on an empty build folder (6 to 8 threads), and
stopped after global route. A second build took a changed flow/macros.tcl
(floorplan C below) from the same synthesis to global route. Neither
reached detailed routing, so every figure is an estimate on the flow's
calibrated wire RC.

The rebuild gave exactly the figures of an earlier, unrecorded build of the
same sources, so placement and the tree repeat at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
   * - placement
     - -2.87 / -665.7
     - not run
   * - clock tree, setup and hold repair
     - -2.525 / -495.1
     - -0.614 (a scan path, repaired in shift)
   * - global route with repair
     - -3.969 / -2,516
     - -0.205

Global route had one Metal5 overflow and 35% usage on Metal2.

Cause of the gap after global route
-----------------------------------

The decoder does not sit in its own channel. Averaged by register group on
the placed database, its context file (``resident_file``, 616 flops) stands
at y 1,365 um and its initialization stage (``u_ctx_select.u_init``) at
y 1,803 um, north of rows B and B' (y 835 to 1,290 um in core
coordinates), while its bit window and ``u_ctx_select`` stand at y 330 to
806 um. The placer pulls the initialization stage to the pins of
``u_ctx_init`` in row C, and the context file follows it. Every bin then
reads the context file across the barrier through the west lane. The
decoder's ``engine_rows`` (y 1,154) and ``cand_target`` (y 865) sit between
the two halves, which matches the long candidate nets read on the fourth
routed run.

Floorplan C
-----------

Floorplan C puts ``u_ctx_init`` in row B beside ``u_nbr_orig``, both facing
the decoder, moves ``u_syn_1`` to row A, and puts ``u_nbr_rew`` and
``u_mv_rew`` in row C facing the encoder. The barrier is then one row
191 um high with lanes of 166 um and a middle gap of 333 um.

.. list-table::
   :header-rows: 1

   * - After
     - Rows B and B' (this run)
     - Floorplan C
   * - placement, setup WNS / TNS (ns)
     - -2.87 / -665.7
     - -2.98 / -684.9
   * - clock tree and repair, setup WNS / TNS (ns)
     - -2.525 / -495.1
     - -2.949 / -426.6
   * - hold WNS at fast after repair (ns)
     - -0.614
     - -0.046

At global route, before the repair there, floorplan C read -5.317 ns and
TNS -1,464.5 ns (2,306 failing endpoints, the worst at the decoder's
``miss_state``), against -3.913 ns and -1,009.8 ns (2,100 endpoints) for
rows B and B'. Its repair had not finished when the run was stopped. The
decoder still straddles the barrier: its context file now averages y 996 um
and ``engine_rows`` y 1,029 um, inside the band of row B (y 941 to 1,132 um),
so the context file is split between the two channels and the engine sits
in the middle gap. Floorplan C is therefore not taken, and its script was not committed. Moving the SRAM alone
does not keep the decoder together, and the next try is a placement region
that holds the decoder's registers in the south channel, judged at global
route in the same way.

The ECO stage (``make eco``) landed with the extraction in a session of its
own, but has not run end to end. The final stage still reads the detailed
route's database.
