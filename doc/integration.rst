==========================
Coot-TRX integration notes
==========================

Coot-TRX is a flat IHP SG13G2 chip of 2,954.88 x 2,960.00 um with 64 pads,
packaged in a 64-lead QFN. On the board it sits beside the broadcast
remultiplexer FPGA, which feeds its west stream port and takes the east one,
and it is one device on the head-end's register ring. The chip has two
supplies and three clocks, and every port is a pad. What is seen at the pins
is given in Coot-TRX ports and registers and is not repeated here. The pad
list and the board timing sheet are generated hand-off documents of their
own, to be read beside these notes.


Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Supply
     - Nominal
     - Pads
     - Feeds
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 6 pairs (sg13g2_IOPadVdd, sg13g2_IOPadVss)
     - the core, the SRAMs and the core side of every pad
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 6 pairs (sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss)
     - the pad drivers and receivers

Core pairs sit 1, 1, 2 and 2 on the west, east, north and south sides, and
I/O pairs 1, 1, 3 and 1. Every supply pad must be bonded. The core grid has
no other source than the bond pads of its six VDD and six VSS pads, and the
static IR drop was 0.73% (8.71 mV) on VDD and 0.63% (7.62 mV) on VSS against
the specification's 3% per rail (twenty-third run, sign-off). The power at
the typical corner was 110.5 mW on the bench's workload (twenty-third run,
sign-off), of which the clock network draws 45.3 mW.

Signal pads drive and receive at IOVDD levels, so the FPGA banks and the
ring devices wired to them must use 3.3 V I/O. The chip is timed at three
corners, and the supplies must stay within the slow and fast ones.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.2 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (SRAMs -55 C)

No power-up order is specified, neither by the design nor in the notes of
the kit's pad library, and the design does not depend on one. Each
signal pad needs both supplies, since its pad side runs on IOVDD and its core
side on VDD, so the outputs are defined only once both are up and the chip
has been reset. ``reset_n`` must therefore be held low while the supplies
come up, and for at least one ``ring_clk`` period (100 ns) after that.
While ``reset_n`` is low, the stream outputs, ``interrupt`` and ``ring_out``
are driven low.


Clocks
------

The three clocks are asynchronous to each other. Every crossing between them
goes through a synchroniser, a Gray-pointer FIFO or a request and acknowledge
handshake, so the board needs no phase or frequency relation between them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Clock
     - Frequency
     - Pad
     - Source and use
   * - ``core_clk``
     - 117.6 MHz (8.5 ns)
     - north
     - A free-running board clock. It runs the whole core, the register file
       included, and must run whenever the ring is used, because a ring
       request is served only while ``core_clk`` runs and ``reset_n`` is high.
   * - ``io_clk``
     - 27 MHz (37.037 ns)
     - west
     - The stream clock shared with the FPGA, which launches the west inputs
       and captures the east outputs on its rising edge. The pin timing is
       referred to this clock at the chip's pad. It must run for at least 16
       cycles after the acknowledge of a write that sets a soft reset bit,
       before the bit is cleared.
   * - ``ring_clk``
     - 10 MHz (100 ns)
     - north
     - The ring's clock. It must be the same clock at every device on the
       ring, because each node's ``ring_out`` is sampled by the next node on
       the same edges.

The ``io_clk`` tree crosses the whole die from the west pad to the east
port, and its latency counts against the stream pin budgets (see the board
timing sheet).


Resets
------

``reset_n`` is asynchronous and active low. It is asserted into all three
domains at once and released through one synchroniser in each domain. Two
soft resets in ``CONTROL``, written over the ring, reset one part of the chip
alone while the rest keeps running. The full rules are in Coot-TRX ports and
registers, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Reset
     - Set by
     - Held in reset
     - Keeps running
   * - ``reset_n``
     - the pad, low for at least 100 ns
     - everything, the registers and the initialization table included
     - nothing
   * - ``CORE_RESET``
     - ``CONTROL`` bit 8 over the ring
     - parser, decoder, macroblock rewrite, encoder, output sequencer
     - registers, ring node, initialization table, ``io_clk`` port logic
   * - ``STREAM_RESET``
     - ``CONTROL`` bit 9 over the ring
     - the ``io_clk`` stream ports
     - the core, registers, ring node, ``interrupt``

Either soft reset empties both stream FIFOs, and the bytes in them are lost,
provided that ``io_clk`` runs while the bit is set.
After ``reset_n`` the initialization table must be loaded again before any
slice is transrated. The soft resets have no effect while ``test_mode`` is
high.


Register ring
-------------

The chip is one node on the head-end's ring. ``ring_in`` comes from the
previous device and ``ring_out`` goes to the next, while ``ring_clk`` and
``ring_sync`` are wired to every device. A frame has 48 bits, sent MSB first
with ``ring_sync`` high on the first bit. Each node delays the ring by one
frame, and a ring holds up to 16 devices.

A request is addressed by its hop count. A node serves a valid frame that
arrives with hop count 0 and passes every other valid frame on with its hop
count less 1. As the third device after the head-end, for example, the chip
is reached by requests sent with hop count 2. The head-end may pause between
frames only while every frame in flight has valid 0 and a hop count below 8
(Coot-TRX ports and registers, section Pauses).

After ``reset_n`` the node holds ``ring_out`` low until the first
``ring_sync`` after its release, and a frame in flight is lost. A
``ring_sync`` at one of the first three rising edges of ``ring_clk`` after
``reset_n`` rises may be missed. The node forwards frames from the slot after
the first ``ring_sync`` that it samples.


Scan and test mode
------------------

``scan_en`` and ``test_mode`` must be held low in functional use.
``scan_out[3:0]`` then shows the last flop of each chain and carries no
meaning, and ``scan_in[3:0]`` has no effect.

Every flop is a scan flop on one of four chains, from ``scan_in[i]`` to
``scan_out[i]`` on the south side. The chains held 3,414 and 3,415 flops on
the seventh run, with a lockup latch wherever a chain passes from one clock
domain to another. To shift, the tester holds ``scan_en``, ``test_mode`` and
``reset_n`` high and drives the three clock pads in phase at 25 MHz. In
``test_mode`` the reset synchronisers are bypassed, so ``reset_n`` reaches
every flop directly, and the soft resets are blocked, because their flops
are on the chains and would otherwise reset other flops during shift.

The chip is timed in two modes, functional and shift, with one constraint
file each. A 256-bit pattern shifts through every chain at 25 MHz in a
simulation of the routed netlist (seventh run). No capture mode is
constrained, and no test patterns are part of the hand-off.


Outline and pads
----------------

The outline was fixed at RTL freeze. The figures below are those of the
eighth run, in die coordinates with the origin at the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - die, seal ring included
     - 2,954.88 x 2,960.00 um (8.746 mm2)
   * - core
     - 2,234.88 x 2,233.98 um, from (360.00, 359.10) um
   * - pads
     - 16 a side, 64 in all, 40 signal and 24 supply
   * - bond pads
     - 70 x 70 um on TopMetal2, outer edge 70 um from the die edge
   * - pad pitch
     - 145.0 um on the west and east sides, 144.68 um on the north and
       south sides

Each side keeps 320 um clear at both ends, 140 um for the seal ring and the
bond pad and 180 um for the I/O cell, and the 16 pad slots share the rest
evenly. On the west and east sides that is (2,960.00 - 640) / 16 = 145.0 um,
and on the north and south sides (2,954.88 - 640) / 16 = 144.68 um, with each
pad placed on a whole micrometre (pitches of 144 and 145 um). The first pad
centre lies 392 to 393 um from the die corner. The west side carries the
input port and ``io_clk``, the east side the output port and ``interrupt``,
the north side ``core_clk``, ``reset_n`` and the ring, and the south side the
test ports.


Reserved corner
---------------

The northeast 300 x 300 um of the core is kept for the process and
temperature monitor of the next revision. On the eighth run it spans x from
2,294.88 to 2,594.88 um and y from 2,293.08 to 2,593.08 um. It holds no rows,
no cells and no shape on Metal1 to Metal5, and the GDS carries no-fill marks
over it on the device layers and on Metal1 to Metal5. TopMetal1 and TopMetal2
straps of the power grid may cross it. The final stage stops if a cell lies in
the corner or its routing obstructions are gone, and the GDS stage checks
the streamed shapes and the fill.


Hand-off views
--------------

``make views`` writes the views below into ``build/flow/views`` from the
final database and the GDS of ``make gds``, and fails if any of them is
missing, empty or without its expected content. ``VIEWS_BUILD`` points it
at another build folder. None of the views are committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and use
   * - ``coot_trx.gds``
     - The layout with the cells, pads and SRAMs merged, the seal ring and
       the fill. It goes to the foundry.
   * - ``coot_trx.lef``
     - Abstract of the chip, with its outline, the ports on the bond pads
       and obstructions on every layer. It is meant for the package and bond
       tools.
   * - ``coot_trx_physical.v``
     - Netlist with every instance, fill, antenna diodes, pad fillers,
       corners and bond pads included, and the supply connections. It is
       meant for LVS and checks that need the supplies.
   * - ``coot_trx.v``
     - Netlist without physical-only cells and without supplies. It is meant
       for gate-level simulation and for timing with the SPEF.
   * - ``coot_trx_slow.lib``, ``coot_trx_typ.lib``, ``coot_trx_fast.lib``
     - Timing models of the whole chip at each corner in the functional mode,
       for board and system timing. Each is written in a session that loads
       only that corner's libraries and parasitics.
   * - ``coot_trx_slow.spef``, ``coot_trx_typ.spef``, ``coot_trx_fast.spef``
     - Parasitics of the final database. The typical file is the flow's
       extraction, and the slow and fast files scale its capacitance by 1.12
       and 0.88 in their C_UNIT line, as the flow does.
   * - ``coot_trx_func.sdc``, ``coot_trx_shift.sdc``
     - Constraints of the functional and shift modes as the flow reads them.
       The flow propagates the clocks after reading them
       (``set_propagated_clock [all_clocks]``), and timing with the SPEF must
       do the same.

The timing models come from OpenROAD's ``write_timing_model``, and their
figures are estimates beside the extracted timing of the netlist and SPEF.
They are written without the driving cell of the functional constraints,
so the user adds the board's own driver. Each output arc holds only the
latest clock-to-output delay of its corner, so the output hold margin at the
board must be read from the netlist's timing and not from a model. The
supply ports appear in the models as input pins without timing.

The first views were made by ``make views`` on a copy of the eighth run's
final database, twice, in 3 minutes 14 seconds and 3 minutes 48 seconds at
2 threads. The slow Liberty view and the netlist with physical cells came
out identical in both runs, and the other views were not compared. The
corner sessions read the worst slacks of that run's sign-off to within
0.01 ns. The present views were made once by ``make views`` on a copy of the
twenty-third run's final database, and their check passed.


Deviations from the specification
---------------------------------

The chip is not signed off. Sign-off of the twenty-third run gave
SIGNOFF OPEN, 28 groups passed and only the routing tool row open, and the
project's own checks all passed.
Each row gives the present state of an item that misses the specification,
has not been checked or missed in release 1.0, with the run that gave the
figure. Setup at the slow corner (+0.107 ns) and every slew and load limit
are met in sign-off on the twenty-third run. Release 1.0 missed both
(setup -0.732 ns on 45 endpoints; 5 pins at 2.625 ns against 2.507, one
driver at 301.8 fF against 300).

.. list-table::
   :header-rows: 1
   :widths: 18 22 44 16

   * - Item
     - Specification
     - Present state
     - Run
   * - hold
     - no violation
     - Both modes meet hold at every corner (worst +0.100 ns at fast).
       Release 1.0 missed by 0.186 ns in shift mode into ``u_in_fifo``'s
       write-pointer synchronizer.
     - twenty-third, sign-off
   * - clock tree
     - the plan's budget of 0.35 ns of skew at slow and 0.25 ns at fast,
       insertion within 4.5 ns
     - Met: ``core_clk`` skew 0.326 ns at slow and 0.134 ns at fast over
       the sinks that the ECO's useful skew leaves alone, and insertion at
       most 4.254 ns at slow (release 1.0: skew 1.293 and 0.654 ns over the
       whole tree). Port skew and clock pin slew pass in sign-off.
     - twenty-third, project check
   * - DRC
     - clean
     - Every rule passed, density and the 5 nm grid included (release 1.0: 2,241,720 fill shapes off the grid)
     - twenty-third, sign-off
   * - top routing layer
     - signals on Metal1 to Metal5
     - no signal wire above Metal5. Sign-off counts the ports' pins on the
       TopMetal2 bond pads, which is listed as a tool row.
     - twenty-third
   * - ring frame across a pause
     - a node passes the fields of a frame as they came
     - a frame that crosses a pause reaches the next device with bit 47
       read as 0
     - RTL
   * - malformed streams
     - damaged slices end as the specification's rules give
     - An mvd or level that stays within the 16-ones prefix limit but
       overflows its field (15-bit mvd, 17-bit level) is not covered by those
       rules, and model and RTL also differ on a few malformed parameter
       sets. No conforming stream reaches these.
     - model and RTL
   * - ``CTX_WINDOW``
     - sizes the context window
     - removed; the decoder holds up to 173 context states in flops and
       the encoder none, against 16 to 64
     - RTL

Sign-off met setup and hold with that insertion, its OCV derate included.
