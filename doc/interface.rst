=============================
Coot-TRX ports and registers
=============================

Coot-TRX sits beside a broadcast remultiplexer FPGA. The FPGA sends it whole
pictures of one program at a time as packets on the west stream port, and takes
the same packets back on the east stream port at a lower rate. Inside, each
progressive CABAC P slice is decoded, macroblocks that can be skipped are made
P_Skip, and the slice is encoded again. All other NAL units go through
unchanged, and non-reference pictures can be dropped. A register ring on its
own clock sets the chip up and reads its status.

This document gives what is seen at the pads and through the registers, with
enough detail to write a testbench and a reference model from it. The standard
referred to throughout is ITU-T H.264 (Advanced video coding for generic
audiovisual services).


Ports
-----

Every port is a pad. Inputs use sg13g2_IOPadIn and outputs use
sg13g2_IOPadOut16mA. The clock column names the clock that launches or
captures the port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 26 30

   * - Port
     - Dir
     - Side
     - Clock
     - Pad cell
     - Use
   * - ``io_clk``
     - in
     - W
     -
     - sg13g2_IOPadIn
     - stream clock, 27 MHz
   * - ``in_data[7:0]``
     - in
     - W
     - ``io_clk``
     - sg13g2_IOPadIn
     - input byte
   * - ``in_valid``
     - in
     - W
     - ``io_clk``
     - sg13g2_IOPadIn
     - input byte offered
   * - ``in_start``
     - in
     - W
     - ``io_clk``
     - sg13g2_IOPadIn
     - first byte of a packet
   * - ``in_ready``
     - out
     - W
     - ``io_clk``
     - sg13g2_IOPadOut16mA
     - chip takes the byte
   * - ``out_data[7:0]``
     - out
     - E
     - ``io_clk``
     - sg13g2_IOPadOut16mA
     - output byte
   * - ``out_valid``
     - out
     - E
     - ``io_clk``
     - sg13g2_IOPadOut16mA
     - output byte offered
   * - ``out_start``
     - out
     - E
     - ``io_clk``
     - sg13g2_IOPadOut16mA
     - first byte of a packet
   * - ``out_ready``
     - in
     - E
     - ``io_clk``
     - sg13g2_IOPadIn
     - FPGA takes the byte
   * - ``interrupt``
     - out
     - E
     - ``io_clk``
     - sg13g2_IOPadOut16mA
     - level, active high
   * - ``core_clk``
     - in
     - N
     -
     - sg13g2_IOPadIn
     - core clock, 117.6 MHz
   * - ``reset_n``
     - in
     - N
     - none
     - sg13g2_IOPadIn
     - asynchronous reset, active low
   * - ``ring_clk``
     - in
     - N
     -
     - sg13g2_IOPadIn
     - ring clock, 10 MHz
   * - ``ring_in``
     - in
     - N
     - ``ring_clk``
     - sg13g2_IOPadIn
     - ring data from the previous device
   * - ``ring_sync``
     - in
     - N
     - ``ring_clk``
     - sg13g2_IOPadIn
     - first bit of each frame
   * - ``ring_out``
     - out
     - N
     - ``ring_clk``
     - sg13g2_IOPadOut16mA
     - ring data to the next device
   * - ``scan_en``
     - in
     - S
     - none
     - sg13g2_IOPadIn
     - scan shift enable
   * - ``test_mode``
     - in
     - S
     - none
     - sg13g2_IOPadIn
     - test mode
   * - ``scan_in[3:0]``
     - in
     - S
     - clock pads in shift
     - sg13g2_IOPadIn
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - S
     - clock pads in shift
     - sg13g2_IOPadOut16mA
     - scan chain outputs

That is 40 signal pads. The 24 supply pads use sg13g2_IOPadVdd, sg13g2_IOPadVss,
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, so that each side holds 16 pads.

.. list-table::
   :header-rows: 1

   * - Side
     - Core pairs (VDD, VSS)
     - I/O pairs (IOVDD, IOVSS)
   * - West
     - 1
     - 1
   * - East
     - 1
     - 1
   * - North
     - 2
     - 3
   * - South
     - 2
     - 1

The three clocks are asynchronous to each other. Pin timing at the slow corner
(1.08 V, 125 C) is as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Timing at the pin
   * - ``in_data``, ``in_valid``, ``in_start``, ``out_ready``
     - sampled on the rising edge of ``io_clk``. The FPGA drives them valid
       no later than 17 ns after one rising edge and holds them until 2 ns
       after the next.
   * - ``out_data``, ``out_valid``, ``out_start``, ``in_ready``, ``interrupt``
     - launched by the rising edge of ``io_clk``, valid at most 12 ns after it
       into 10 pF, and not changing before it.
   * - ``ring_in``, ``ring_sync``
     - sampled on the rising edge of ``ring_clk``, valid no later than 40 ns
       after the previous rising edge.
   * - ``ring_out``
     - launched by the rising edge of ``ring_clk`` and valid 45 ns before the
       next rising edge (55 ns clock-to-out).

In functional use ``scan_en`` and ``test_mode`` are held low. ``scan_out``
then shows the last flop of each scan chain and carries no meaning.


Stream ports
------------

Handshake
~~~~~~~~~

Both stream ports use the same handshake. A byte moves on a rising edge of
``io_clk`` at which valid and ready are both high. The start signal is high
with the first byte of a packet, and a packet runs until the next byte that
carries start. Start and data count only in a cycle in which a byte moves.

The FPGA may raise and lower ``in_valid`` as it likes. The chip lowers
``in_ready`` whenever it cannot take a byte, for example while its input
queue is full or an initialization load waits. Once the chip raises
``out_valid``, it keeps ``out_valid``, ``out_data`` and ``out_start`` unchanged
until the byte moves. A reset is the only exception (see `Resets`_).

Packets
~~~~~~~

The first byte of a packet is its header byte.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - [7:6]
     - kind: 00 picture, 01 initialization load, 10 end of stream, 11 reserved
   * - [5]
     - picture: non-reference flag (1 when the FPGA marks the picture as a
       non-reference picture)
   * - [4:2]
     - reserved, sent as 0 by the FPGA. On the output, bit 4 set marks a
       parameter-set-only packet.
   * - [1:0]
     - picture: program index, 0 to 3

Only bits [7:6] select the kind. Bits [5:0] of a load, end-of-stream or
reserved header are ignored. Bytes that arrive before the first ``in_start``
after any reset are taken and discarded.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Packet
     - Input
     - Output
   * - picture (0x00 to 0x3F)
     - header, then the picture's NAL units in the byte-stream form of the
       standard's Annex B, start codes included
     - the packet as described below, or nothing or a parameter-set-only
       packet when the picture is dropped
   * - initialization load (0x40)
     - header and exactly 3,680 bytes
     - nothing
   * - end of stream (0x80)
     - header only. Any bytes after it are ignored.
     - the header byte as received, after all bytes of earlier packets
   * - reserved (0xC0 to 0xFF)
     - any
     - nothing. The whole packet is discarded.

The output keeps the order of the input packets. Any header byte shows that
the packet before it has ended, whatever its kind, and this releases the held
zero bytes of that packet (see `Trailing zero bytes`_).

Initialization load
~~~~~~~~~~~~~~~~~~~

The load fills the chip's table of CABAC initialization values (m, n) from the
standard's Tables 9-12 to 9-33 (section 9.3.1.1). It holds four sets for each
context index 0 to 459. Set 0 is for I slices and sets 1 to 3 are for
cabac_init_idc 0 to 2. Bytes are in two's complement and arrive context by
context. Any byte values are accepted, and each context starts at the state
that the standard's section 9.3.1.1 gives for its pair.

.. list-table::
   :header-rows: 1

   * - Byte after the header
     - Content
   * - 8i + 0, 8i + 1
     - m0, n0 of context i (set 0)
   * - 8i + 2, 8i + 3
     - m1, n1 (set 1, cabac_init_idc 0)
   * - 8i + 4, 8i + 5
     - m2, n2 (set 2, cabac_init_idc 1)
   * - 8i + 6, 8i + 7
     - m3, n3 (set 3, cabac_init_idc 2)

A context that the standard gives one pair for, whatever the slice type, has
that pair repeated in all four sets. Context 276 (end_of_slice_flag) has no
pair in the standard and its eight bytes are not used. Set 0 is loaded but
not used by the present function, because I slices pass through.

The load takes effect as follows.

* ``STATUS.INIT_LOADED`` clears when the load header is parsed.
* The load does not start writing until all transrated slices accepted
  before it has left the encoder. Meanwhile the chip holds ``in_ready`` low
  once its input queue is full. The FPGA must therefore keep taking output
  while it sends a load.
* The load completes with its 3,680th byte. ``INIT_LOADED`` is then set and
  the next slice can be transrated.
* A load that ends early, because the next header arrives first or a
  ``STREAM_RESET`` cuts it, leaves ``INIT_LOADED`` clear and sets
  ``STATUS.INIT_SHORT``. A load cut by ``CORE_RESET`` or ``reset_n`` sets
  neither.
* Bytes past the 3,680th are ignored.

The table keeps its contents through ``CORE_RESET`` and ``STREAM_RESET``, and
so does ``INIT_LOADED``. After ``reset_n`` the table must be loaded again.

Picture packets
~~~~~~~~~~~~~~~

The drop policy (``CONTROL.DROP_NONREF``), the transrate switch
(``CONTROL.TRANSRATE``) and the non-reference flag are taken when the header
byte is parsed and held for the whole packet. A picture is dropped when the
policy is on and the flag is set. All other pictures are kept.

A kept picture leaves as its header byte (with ``out_start``) followed by its
NAL units in input order. Each NAL unit either passes through or is
transrated (see `Which slices are transrated`_). A pass-through NAL unit leaves
byte for byte as it came, with its start code and emulation prevention bytes.
Any bytes between the header byte and the first start code are copied too.

For the rules below, the start code of a NAL unit is its three bytes 0x000001
together with the zero bytes directly before them. Zero bytes after the last
NAL unit of a packet are the packet's trailing zero bytes. In a packet
without a start code, the zero bytes at its end are its trailing zero bytes.

Transrated slices
~~~~~~~~~~~~~~~~~

A transrated slice NAL unit leaves with the same start code, the same NAL
header byte and the same slice header bits, up to and including
cabac_alignment_one_bit. The re-encoded slice data follows, then
rbsp_stop_one_bit, alignment zero bits and any cabac_zero_words (section
7.3.2.10) that the rule below asks for. Emulation prevention is inserted
over the whole NAL unit by the rules of the standard (section 7.4.1), so each
cabac_zero_word leaves as the bytes 0x00 0x00 0x03.

The cabac_zero_words of the input are not copied. Instead the chip keeps the
standard's limit on bins per byte (section 7.4.2.10) slice by slice. For the
input NAL unit and for the output NAL unit it forms 3 x bins - 32 x bytes.
Here bins counts every bin that the decoder decodes, or the encoder codes, in
the slice data, terminate bins included. Bytes counts the NAL unit from its
NAL header byte to its last byte, with emulation prevention bytes and
cabac_zero_words, but without the start code or any zero bytes after the
unit. The output slice takes the fewest cabac_zero_words that bring its figure
to at most the input's, and each word lowers the figure by 96. Summed over a
picture, the output then keeps to the limit whenever the input did. In a
damaged slice the input's bins are those decoded before it stopped, and a bin
that would read past the end of the NAL unit is not counted.

The output slice holds the same macroblocks as the input slice, at the same
addresses, and the arithmetic coder is initialized from the same slice QP and
cabac_init_idc. With ``SKIP_THRESHOLD`` at 0 no macroblock changes, so the
two figures differ by 96 for each cabac_zero_word of the input, and a
conforming transrated slice leaves byte for byte as it came, with its
cabac_zero_words.

Trailing zero bytes
~~~~~~~~~~~~~~~~~~~

The trailing zero bytes of a kept picture are held until the next header byte
arrives, and are then sent ahead of anything from the next packet. The
end-of-stream packet therefore flushes them. Trailing zero bytes of a dropped
picture are dropped.

The last NAL unit of a packet ends only at the next header byte, so the end
of a transrated slice that ends a packet can be held until then, like the
trailing zero bytes. The FPGA must send the next header, at the end of a
stream an end-of-stream packet, rather than wait for the output.

Dropped pictures
~~~~~~~~~~~~~~~~

A dropped picture loses every NAL unit except sequence parameter sets
(nal_unit_type 7) and picture parameter sets (nal_unit_type 8). When it held
at least one of them, one parameter-set-only packet is sent in its place. Its
header is the input header byte with bit 4 set (for example 0x23 becomes
0x33), followed by the SPS and PPS NAL units unchanged, with their start
codes, in input order. The remultiplexer puts them after the access unit
delimiter of the program's next picture. A dropped picture without parameter
sets leaves nothing.

The parser reads the parameter sets of a dropped picture like any other, so
later slices of the program can use them.


Which slices are transrated
---------------------------

A slice NAL unit is transrated when all of the following hold. Other NAL units
pass through.

* ``STATUS.INIT_LOADED`` is set and ``CONTROL.TRANSRATE`` is 1, both taken at
  the packet's header byte.
* The picture is kept.
* nal_unit_type is 1 or 5, and slice_type is P (0 or 5).
* The SPS has frame_mbs_only_flag 1 (so there are no field or MBAFF slices),
  chroma_format_idc 1, bit_depth_luma and bit_depth_chroma of 8,
  pic_width_in_mbs of at most 120 and a frame height of at most 68
  macroblocks.
* The PPS has entropy_coding_mode_flag 1 and one slice group.
* The PPS and the SPS that it names have been received for that program and
  parsed without error.

The parser holds parameter sets per program (the header's program index), so
programs may reuse ids. It holds SPS ids 0 and 1 and PPS ids 0 to 3 of each
program. A slice whose PPS id is above 3, or whose PPS names an SPS id above
1, passes through. A new SPS or PPS replaces the one held under its id, and a
slice uses the sets held when its header is parsed. ``CORE_RESET`` and
``reset_n`` clear the held sets.

``STATUS.PARSE_ERROR`` is set when an SPS, a PPS or a slice header cannot be
parsed. That is an Exp-Golomb code with more than 31 leading zero bits, a
value outside the standard's range in one of the checked fields below, or a
NAL unit that ends inside the header. The NAL unit passes through, and a
failed SPS or PPS leaves its id empty.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - NAL unit
     - Fields checked against the standard's range
   * - SPS
     - seq_parameter_set_id, chroma_format_idc, bit_depth_luma_minus8,
       bit_depth_chroma_minus8, delta_scale, log2_max_frame_num_minus4,
       pic_order_cnt_type, log2_max_pic_order_cnt_lsb_minus4,
       num_ref_frames_in_pic_order_cnt_cycle
   * - PPS
     - pic_parameter_set_id, seq_parameter_set_id, num_slice_groups_minus1,
       num_ref_idx_l0_default_active_minus1,
       num_ref_idx_l1_default_active_minus1, pic_init_qp_minus26
   * - slice header
     - first_mb_in_slice, slice_type, pic_parameter_set_id,
       num_ref_idx_l0_active_minus1, modification_of_pic_nums_idc,
       memory_management_control_operation, cabac_init_idc, the slice QP,
       disable_deblocking_filter_idc

Other fields are read without a range check, and a PPS whose
num_slice_groups_minus1 is above 0 is read no further than that field.

The header of a slice is read only when the packet can transrate it (a kept
picture, ``INIT_LOADED`` and ``TRANSRATE`` set, nal_unit_type 1 or 5).
Reading stops without an error at the first field that shows that the slice
passes through: a slice_type of 1 to 4 or 6 to 9, a PPS id of 4 to 255, or a
PPS or SPS that is not held or not eligible. The fields before that point are
checked as usual, except first_mb_in_slice, which is checked only when the
slice's sets are held and eligible.

``STATUS.REF_MISMATCH`` is set when the nal_ref_idc of a slice or slice data
partition NAL unit (type 1 to 5) disagrees with the header's non-reference flag (nal_ref_idc
not 0 with the flag set, or 0 with the flag clear). It is checked in kept and
dropped pictures alike and changes nothing in the output.


Macroblock rewrite
------------------

The original view is the slice as it came in and the rewritten view is the
slice as it goes out.

Skip rule
~~~~~~~~~

The residual measure of a macroblock is the sum of the magnitudes of all
coded coefficient levels of the macroblock (luma and chroma, DC and AC, all
blocks), held at 65,535 when it would exceed it. A level of -3 adds 3.

A macroblock becomes P_Skip in the output when all of these hold.

* It is not skipped in the input.
* mb_type is P_L0_16x16 and ref_idx_l0 is 0.
* Its motion vector equals the P_Skip predictor of the original view (section
  8.4.1.1).
* Its residual measure is below ``SKIP_THRESHOLD``.

With ``SKIP_THRESHOLD`` at 0 (its reset value) no macroblock becomes skipped. A
macroblock skipped in the input stays skipped.

Other macroblocks keep their syntax elements. The encoder recomputes the
motion vector differences in the rewritten view, and mb_qp_delta follows the
QP rule below. Because a macroblock is only made P_Skip where its vector
already equals the skip predictor, the motion field of the output equals that
of the input, and the recomputed differences equal the input's. The context
choices follow the rewritten view. The coded bits can therefore change even
where the syntax does not.

QP rule
~~~~~~~

The chip tracks two QPs.

* QP_in of each macroblock follows the input by the standard's rule (section
  7.4.5). It starts at the slice QP, and each mb_qp_delta of the input moves it
  with the wrap into 0 to 51. A macroblock without mb_qp_delta keeps the QP of
  the one before it.
* QPpred_out, the output's predicted QP, starts at the slice QP.

A macroblock carries mb_qp_delta in the output when it is not skipped and has
a nonzero coded_block_pattern or is Intra 16x16. It is given
delta = QP_in - QPpred_out, wrapped into -26 to +25, and QPpred_out becomes
QP_in. Any other macroblock leaves QPpred_out as it is.

As an example take a slice with slice QP 30. The first macroblock has
mb_qp_delta +4 in the input (QP_in 34) and is made P_Skip, so QPpred_out stays
at 30. The second has CBP 0 and no mb_qp_delta (QP_in 34), and QPpred_out stays
at 30. The third has mb_qp_delta +1 in the input (QP_in 35) and keeps its
residual. It leaves with mb_qp_delta +5, and QPpred_out becomes 35. A delta
that would leave the range wraps. For example, QP_in 51 after QPpred_out 0 is
sent as -1.


Damaged slices
--------------

The decoder stops a transrated slice in any of these cases.

* The standard's decoding process would read a bit past the last byte of the
  NAL unit.
* The macroblock address reaches PicSizeInMbs without end_of_slice_flag.
* coeff_abs_level_minus1 or an mvd has more than 16 ones in the prefix of its
  k-th order Exp-Golomb suffix.
* ref_idx_l0 is above num_ref_idx_l0_active_minus1.
* mb_qp_delta is outside -26 to +25.

The output slice then ends after the last complete macroblock, with
end_of_slice_flag 1 and a normal encoder flush. The partial macroblock is
dropped, the rest of the NAL unit is discarded, and ``STATUS.SLICE_ERROR`` is
set. When no macroblock was complete, the output slice holds one P_Skip
macroblock at first_mb_in_slice and ends there, because a slice without
macroblocks is not legal and its header has already left. The next NAL unit is
handled normally. A damaged slice does not stop the chip.


Register ring
-------------

The register ring is a daisy chain through the head-end's devices.
``ring_in`` and ``ring_out`` form the chain and ``ring_sync`` goes to all
devices. A frame has 48 bits, sent MSB first, one bit on each rising edge of
``ring_clk``, with ``ring_sync`` high for the first bit. ``ring_sync`` normally
repeats every 48 cycles, and frames follow each other without gaps. The
head-end may also pause between two frames (see `Pauses`_).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47:44]
     - hop count
   * - [43]
     - valid (the frame carries a request)
   * - [42]
     - write (1) or read (0)
   * - [41]
     - acknowledge
   * - [40]
     - reserved, forwarded as received
   * - [39:32]
     - register byte address. Bits [1:0] are ignored.
   * - [31:0]
     - write data, or read data on the way back

Each node delays the ring by one frame. The rising edge at which the
node samples ``ring_sync`` high takes bit 47 of a frame, and the next 47 edges
take bits 46 to 0. At the edge that takes bit 0 the node launches bit 47 of its
outgoing frame, and the other bits follow on the next 47 edges. The next node
therefore samples the outgoing frame in the slot that starts with the next
``ring_sync``, 48 edges after this node sampled it.

The node treats each frame as follows.

* A frame with valid 0 leaves unchanged.
* A frame with valid 1 leaves with its hop count less 1, modulo 16.
* A frame with valid 1 that arrives with hop count 0 is a request for this
  chip. A served read leaves with the register value in [31:0] and
  acknowledge 1. A served write leaves with its data unchanged and
  acknowledge 1. A request that was not served leaves with acknowledge 0 and
  its data unchanged.
* The other fields leave as they came.

The wrap of the hop count means that a request leaves its target with hop
count 15, so no later node takes it, and a ring may hold up to 16 devices. A
request is served when the core has made the access before the node launches
the acknowledge bit. With ``core_clk`` running and ``reset_n`` high this always
holds, also during ``CORE_RESET`` and ``STREAM_RESET``. A write made in one
frame is seen by a read in the next.

The node issues a read at the ``ring_clk`` edge that takes bit 32 of the
frame and a write at the edge that takes bit 0. The register file makes the
access two or three ``core_clk`` cycles later.

For example, a read of ``STATUS`` is sent as 0x080C_0000_0000 and comes back
as 0xFA0C_0000_0001 when only ``INIT_LOADED`` is set. A write of 0x0000_0003 to
``CONTROL`` is sent as 0x0C04_0000_0003 and comes back as 0xFE04_0000_0003.

Pauses
~~~~~~

A pause is any run of edges, after the edge that takes bit 0 of a frame, at
which ``ring_sync`` is still low. The node ignores ``ring_in`` during a pause
and launches a low level on ``ring_out`` at every edge of it. Bit 47 of the
outgoing frame, launched at the edge that took bit 0, is therefore on
``ring_out`` for the first cycle of the pause only, and bits 46 to 0 follow on
the 47 edges from the next ``ring_sync`` on.

A device that follows takes bit 47 at its own ``ring_sync`` edge and finds the
low level there, so a frame that crosses a pause reaches it with bit 47 low.
The head-end takes bit 47 of the frame that returns to it in the first cycle
of the pause. In a ring of several devices it pauses only while every frame in
flight has valid 0 and hop count below 8.


Registers
---------

The registers are 32 bits wide and live in the core clock domain. Bits not
listed read 0 and ignore writes. A read returns the register as it stands at
the start of the core cycle in which it is made.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0x434F_5431
     - constant
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000_0002
     - [0] ``DROP_NONREF``, [1] ``TRANSRATE``, [8] ``CORE_RESET``,
       [9] ``STREAM_RESET``
   * - 0x08
     - ``SKIP_THRESHOLD``
     - RW
     - 0
     - [15:0] threshold of the residual measure
   * - 0x0C
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``INIT_LOADED`` (read only), [1] ``SLICE_ERROR``,
       [2] ``REF_MISMATCH``, [3] ``INIT_SHORT``, [4] ``PARSE_ERROR``
   * - 0x10
     - ``INT_ENABLE``
     - RW
     - 0
     - [4:1] enable of ``STATUS`` bits 4 to 1
   * - 0x14
     - ``PICTURES``
     - R
     - 0
     - picture packets received, dropped ones included
   * - 0x18
     - ``SLICES``
     - R
     - 0
     - slices transrated, damaged ones included
   * - 0x1C
     - ``SKIPPED``
     - R
     - 0
     - macroblocks made P_Skip by the skip rule

The counters wrap at 2\ :sup:`32`. ``PICTURES`` counts when a picture header is
parsed, ``SLICES`` when a transrated slice has left the encoder, and
``SKIPPED`` when the skip decision is made. The P_Skip macroblock that stands in
for an empty damaged slice is not counted in ``SKIPPED``. Any other address
reads 0, ignores writes, and is acknowledged. Writes to read-only registers
and to ``INIT_LOADED`` are ignored and acknowledged.

A ``STATUS`` bit from 1 to 4 is set by the event named and cleared by writing
1 to it. When an event sets a bit in the same cycle as a write clears it, the
bit stays set. Only ``reset_n`` resets the registers. ``CORE_RESET`` and
``STREAM_RESET`` leave them as they are.

A write takes effect in the core cycle in which it is made. The units take the
new values at these points.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Taken
   * - ``DROP_NONREF``, ``TRANSRATE``
     - at each picture header that is parsed after the write, and held for the
       packet
   * - ``SKIP_THRESHOLD``
     - at the start of each transrated slice that the decoder begins after the
       write, and held for the slice
   * - ``INT_ENABLE``
     - at once (see `Interrupt`_)
   * - ``CORE_RESET``, ``STREAM_RESET``
     - at once (see `Resets`_)

Seen from the pads, a picture or slice whose first byte is accepted on
``in_data`` after the acknowledge bit of the write has left ``ring_out`` uses
the new value, and one that was parsed or begun before the write uses the old
value. For a picture or slice that was still queued inside the chip when the
write was made, which value applies is free. A policy change does not split a
picture, and a threshold change does not split a slice.


Interrupt
---------

``interrupt`` is high while any of ``STATUS[4:1]`` is set with its enable in
``INT_ENABLE[4:1]``. The OR is formed in the core clock domain, passed through
a synchronizer into ``io_clk``, and driven from an ``io_clk`` flop. It follows
a change of ``STATUS`` or ``INT_ENABLE`` within 4 ``io_clk`` cycles. The soft
resets do not affect it, and ``reset_n`` drives it low.


Resets
------

``reset_n`` is asynchronous and active low. Its assertion reaches all flops at
once. Its release passes through one reset synchronizer for each clock domain.
It must stay low for at least one ``ring_clk`` period (100 ns). The two soft
resets are levels in ``CONTROL``. Each holds its logic in reset until software
writes the bit back to 0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Held in reset
     - Kept
     - Ports while held
   * - ``reset_n``
     - everything, registers included
     - nothing (the initialization table must be loaded again)
     - every stream and ring output low
   * - ``CORE_RESET``
     - parser and its parameter sets, side queue, decoder, macroblock rewrite,
       encoder, output sequencer
     - registers, ring node, initialization table and ``INIT_LOADED``,
       ``io_clk`` port logic
     - ``in_ready`` and ``out_valid`` low. The ring works.
   * - ``STREAM_RESET``
     - ``io_clk`` stream logic (input and output ports)
     - everything in the core, registers, ring node, ``interrupt``
     - ``in_ready`` and ``out_valid`` low. The ring works.

Both stream FIFOs cross between ``io_clk`` and ``core_clk``. A reset of either
side of a FIFO empties the whole FIFO, and it stays empty, with no room for
the writer, until both sides are out of reset. Either soft reset therefore
empties both FIFOs, and the bytes in them are lost.

A reset can lower ``out_valid`` before the byte offered has moved. This is the
only case in which the chip withdraws an output byte. A packet cut this way
is not completed. The FPGA sees a shorter packet, followed later by a new
header with ``out_start``.

Entry and release are seen at the pads as follows.

* ``reset_n`` low drives ``in_ready``, ``out_valid``, ``out_start``,
  ``out_data``, ``interrupt`` and ``ring_out`` low at once.
* After a soft reset bit is written to 1, ``in_ready`` and ``out_valid`` are
  low no later than 16 ``io_clk`` cycles after the acknowledge bit of the
  writing frame has left ``ring_out``.
* ``io_clk`` must run for at least 16 cycles after the acknowledge of a write
  that sets a soft reset bit, before the bit is cleared. Otherwise only the
  core side of each stream FIFO is reset, and bytes already delivered can
  leave again.
* After ``reset_n`` rises, or after the acknowledge of a write that clears the
  last soft reset bit has left ``ring_out``, ``in_ready`` rises within 16
  ``io_clk`` cycles. The byte offered in the first cycle in which it is high
  is taken. Input resumes with the next header byte, and bytes before the
  first ``in_start`` are discarded.
* After the release no byte of a packet accepted before the reset leaves the
  chip. Output resumes exactly with the header byte, with ``out_start``, of
  the first packet accepted after the release.
* After ``reset_n`` the ring node waits for the first ``ring_sync`` after its
  release and forwards frames from the next slot on. Until then ``ring_out``
  stays low, and a frame in flight is lost. The node leaves reset on the
  second or third rising edge of ``ring_clk`` after ``reset_n`` rises, so a
  ``ring_sync`` at one of the first three edges may be missed. The node
  forwards frames from the slot after the first ``ring_sync`` that it
  samples.

A ``CORE_RESET`` stops the core where it stands. A slice or load that it cuts
is abandoned, not damaged, and sets no ``STATUS`` bit.

A ``STREAM_RESET`` leaves the core running. The packet that it cuts ends at the
next header byte. A transrated slice cut inside its slice data is then a
damaged slice, and whether ``SLICE_ERROR`` is set depends on where the cut
fell. A testbench must accept either. A cut initialization load sets
``INIT_SHORT``.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and
``reset_n`` acts directly, and the two soft resets have no effect. This keeps
the soft reset flops, which are in the scan chains, from resetting other flops
during shift.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, the testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Read and write of one address in one cycle of a two-port SRAM
       (decoder and encoder context states, syntax buffer)
     - never made, because the macro gives undefined read data. The decoder
       reads a residual set into one of its banks while it writes back the
       set that the bank held, and the two sets never share a word. The
       encoder holds one context state a word and skips a read of a context
       that is written in the same cycle, taking the written state from its
       write-back history instead. Neither engine reads its context memory
       during slice-start initialization. The syntax buffer writes only
       words that the encoder has finished reading, and the encoder reads
       only committed records. Patched vectors go to the open record, which
       is never read.
   * - Decoder, encoder and loader on the initialization table
     - the decoder is served first, then the encoder. A grant holds for a
       whole burst of 288 reads (the context halves that progressive P slices
       use), and a later request waits for the current one. The loader
       writes only when no transrated slice is in the engines (see
       `Initialization load`_).
   * - Register write of ``CONTROL`` or ``SKIP_THRESHOLD`` while a picture is
       in flight
     - the policy at the next header parsed, the threshold at the next slice
       begun (see `Registers`_). For bytes still queued in the chip the
       order is free.
   * - Event setting a ``STATUS`` bit and a write clearing it in one cycle
     - the bit stays set.
   * - Read of a counter or ``STATUS`` in the cycle it changes
     - the read returns the value before the change.
   * - Access to an unused address
     - reads 0, writes are ignored, acknowledge 1.
   * - Initialization load behind transrated slices
     - the load waits until all earlier transrated slices have left the
       encoder. Slices after the load use the new table.
   * - End of stream behind output in flight
     - the echo leaves after the last byte of all earlier packets.
   * - Soft reset against traffic on the stream ports
     - bytes queued in the chip are lost. Ports resume as in `Resets`_.
   * - ``reset_n`` against a ring frame in flight
     - the frame is lost.


Test ports
----------

Each flop is a scan flop on one of four chains, from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` and ``test_mode`` are high and the
three clock pads are driven in phase at 25 MHz. Where a chain passes from one
clock domain to another it holds a lockup latch. Clock gates pass the clock
while ``scan_en`` is high.
