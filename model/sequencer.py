"""Packet level behaviour of the chip: registers, parameter sets per program, slice policy, output."""

import os

from .bitstream import split_annexb, remove_emulation_prevention, EmulationInserter
from .cabac import format_trace
from .rewrite import decode_slice, rewrite_view, encode_slice, records
from .syntax import (parse_sps, parse_pps, parse_slice_header, peek_slice_type, transratable,
                     parameter_set_id, ParseError, SPS_IDS, PPS_IDS)
from .tables import sets_from_load, CONTEXTS

REG_ID, REG_CONTROL, REG_THRESHOLD, REG_STATUS = 0x00, 0x04, 0x08, 0x0C
REG_INT_ENABLE, REG_PICTURES, REG_SLICES, REG_SKIPPED = 0x10, 0x14, 0x18, 0x1C

STATUS_INIT_LOADED = 1 << 0
STATUS_SLICE_ERROR = 1 << 1
STATUS_REF_MISMATCH = 1 << 2
STATUS_INIT_SHORT = 1 << 3
STATUS_PARSE_ERROR = 1 << 4

LOAD_BYTES = CONTEXTS * 8

# cabac_zero_word with its emulation prevention byte
CABAC_ZERO_WORD = b"\x00\x00\x03"


def zero_words(bins_in, bytes_in, bins_out, bytes_out):
    """cabac_zero_words that keep 3 x bins - 32 x bytes of the output slice at or below the input's.

    Bytes are those of the whole NAL unit, NAL header byte and emulation prevention bytes
    included, as the standard counts NumBytesInVclNALunits. Each word adds 3 bytes."""
    excess = (3 * bins_out - 32 * bytes_out) - (3 * bins_in - 32 * bytes_in)
    return max(0, -(-excess // 96))


class SliceReport:
    def __init__(self, program, nal_unit_type, header, decoded, output_macroblocks, data, encoder_bins):
        self.program = program
        self.nal_unit_type = nal_unit_type
        self.header = header
        self.decoded = decoded
        self.output_macroblocks = output_macroblocks
        self.data = data
        self.encoder_bins = encoder_bins


class Chip:
    def __init__(self, dump_dir=None, keep_slices=False):
        self.control = 0x2
        self.threshold = 0
        self.status = 0
        self.int_enable = 0
        self.pictures = 0
        self.slices = 0
        self.skipped = 0
        self.sets = None
        self.sps = [dict() for _ in range(4)]
        self.pps = [dict() for _ in range(4)]
        self.bins = 0
        self.dump_dir = dump_dir
        self.keep_slices = keep_slices
        self.slice_reports = []
        self.slice_count = 0

    # registers
    def write(self, address, data):
        if address == REG_CONTROL:
            self.control = data & 0x303
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == REG_STATUS:
            self.status &= ~(data & 0x1E)
        elif address == REG_INT_ENABLE:
            self.int_enable = data & 0x1E

    def read(self, address):
        return {
            REG_ID: 0x434F5431,
            REG_CONTROL: self.control,
            REG_THRESHOLD: self.threshold,
            REG_STATUS: self.status,
            REG_INT_ENABLE: self.int_enable,
            REG_PICTURES: self.pictures & 0xFFFFFFFF,
            REG_SLICES: self.slices & 0xFFFFFFFF,
            REG_SKIPPED: self.skipped & 0xFFFFFFFF,
        }.get(address, 0)

    @property
    def interrupt(self):
        return bool(self.status & self.int_enable & 0x1E)

    # packets
    def packet(self, data):
        """Process one packet (header byte and payload); returns the output packets."""
        header = data[0]
        payload = data[1:]
        kind = header >> 6
        if kind == 3:
            return []
        if kind == 2:
            return [bytes([header])]
        if kind == 1:
            self.status &= ~STATUS_INIT_LOADED
            if len(payload) >= LOAD_BYTES:
                self.sets = sets_from_load(payload[:LOAD_BYTES])
                self.status |= STATUS_INIT_LOADED
            else:
                self.sets = None
                self.status |= STATUS_INIT_SHORT
            return []
        return self.picture(header, payload)

    def picture(self, header, payload):
        self.pictures += 1
        program = header & 3
        nonref = (header >> 5) & 1
        dropped = bool(self.control & 1) and bool(nonref)
        transrate = bool(self.status & STATUS_INIT_LOADED) and bool(self.control & 2)
        leading, units, trailing = split_annexb(payload)

        if dropped:
            kept = []
            for unit in units:
                if unit.nal_unit_type in (7, 8):
                    self.parameter_set(program, unit)
                    kept.append(unit.prefix + unit.body)
                elif 1 <= unit.nal_unit_type <= 5:
                    self.check_reference(unit, nonref)
            if not kept:
                return []
            return [bytes([header | 0x10]) + b"".join(kept)]

        out = bytearray([header])
        out += leading
        for unit in units:
            out += unit.prefix
            kind = unit.nal_unit_type
            if kind in (7, 8):
                self.parameter_set(program, unit)
                out += unit.body
            elif kind in (1, 5):
                self.check_reference(unit, nonref)
                out += self.slice(program, unit, transrate)
            else:
                if 2 <= kind <= 4:
                    self.check_reference(unit, nonref)
                out += unit.body
        out += trailing
        return [bytes(out)]

    def check_reference(self, unit, nonref):
        if (unit.nal_ref_idc == 0) != bool(nonref):
            self.status |= STATUS_REF_MISMATCH

    def parameter_set(self, program, unit):
        rbsp = remove_emulation_prevention(unit.body)
        table = self.sps[program] if unit.nal_unit_type == 7 else self.pps[program]
        try:
            if unit.nal_unit_type == 7:
                sps = parse_sps(rbsp)
                if sps.sps_id < SPS_IDS:
                    table[sps.sps_id] = sps
            else:
                pps = parse_pps(rbsp)
                if pps.pps_id < PPS_IDS:
                    table[pps.pps_id] = pps
        except ParseError:
            # an unparseable set also removes the earlier set of the same id
            self.status |= STATUS_PARSE_ERROR
            identifier = parameter_set_id(rbsp, unit.nal_unit_type)
            if identifier is not None:
                table.pop(identifier, None)

    def slice(self, program, unit, transrate):
        """Bytes of the NAL unit body as they leave the chip. transrate holds INIT_LOADED and
        TRANSRATE as taken at the packet's header byte."""
        if not transrate:
            return unit.body
        rbsp = remove_emulation_prevention(unit.body)
        peek = peek_slice_type(rbsp)
        if peek is None:
            self.status |= STATUS_PARSE_ERROR
            return unit.body
        first_mb, slice_type, pps_id = peek
        if slice_type not in (0, 5):
            return unit.body
        pps = self.pps[program].get(pps_id)
        if pps is None:
            return unit.body
        sps = self.sps[program].get(pps.sps_id)
        if sps is None or not transratable(sps, pps):
            return unit.body
        try:
            header = parse_slice_header(rbsp, unit.nal_unit_type, unit.nal_ref_idc, sps, pps)
        except ParseError:
            self.status |= STATUS_PARSE_ERROR
            return unit.body

        trace = self.dump_dir is not None
        decoded = decode_slice(rbsp, header, self.sets, trace=trace)
        output = rewrite_view(decoded.macroblocks, self.threshold)
        encoder_trace = [] if trace else None
        data, encoder_bins = encode_slice(header, output, self.sets, encoder_trace)
        self.bins += decoded.bins
        self.slices += 1
        self.skipped += sum(1 for mb in output if mb.converted)
        if decoded.error:
            self.status |= STATUS_SLICE_ERROR
        if trace:
            self.dump(header, decoded, output, encoder_trace)
        if self.keep_slices:
            report = SliceReport(program, unit.nal_unit_type, header, decoded, output, data, encoder_bins)
            report.rbsp_out = rbsp[:header.data_offset] + data
            self.slice_reports.append(report)
        self.slice_count += 1
        inserter = EmulationInserter()
        body = inserter.push(rbsp[:header.data_offset]) + inserter.push(data)
        return body + CABAC_ZERO_WORD * zero_words(decoded.bins, len(unit.body), encoder_bins, len(body))

    def dump(self, header, decoded, output, encoder_trace):
        os.makedirs(self.dump_dir, exist_ok=True)
        stem = os.path.join(self.dump_dir, "slice%04d" % self.slice_count)
        with open(stem + ".dec.bins", "w") as handle:
            handle.write(format_trace(decoded.trace))
        with open(stem + ".enc.bins", "w") as handle:
            handle.write(format_trace(encoder_trace))
        with open(stem + ".records.hex", "w") as handle:
            handle.write("".join("%08x\n" % word for word in records(header, decoded)))
        with open(stem + ".decisions.txt", "w") as handle:
            for mb in output:
                delta = getattr(mb, "coded_delta", None)
                handle.write("%d %d %d %d\n" % (mb.addr, int(mb.skip), int(delta is not None), delta or 0))


def run(packets, register_writes=(), dump_dir=None, keep_slices=False, mid_writes=()):
    """Run packets through a chip after the register writes; returns (output packets, chip).

    mid_writes holds (input byte index, address, data) in input order. The chip takes CONTROL at
    each header byte, so a write counts from the first packet whose header byte index is at or
    after its index."""
    chip = Chip(dump_dir=dump_dir, keep_slices=keep_slices)
    for address, data in register_writes:
        chip.write(address, data)
    pending = sorted(mid_writes, key=lambda write: write[0])
    output = []
    position = 0
    for packet in packets:
        while pending and pending[0][0] <= position:
            chip.write(*pending.pop(0)[1:])
        output.extend(chip.packet(packet))
        position += len(packet)
    for _, address, data in pending:
        chip.write(address, data)
    return output, chip


def end_registers(chip):
    """STATUS, PICTURES, SLICES and SKIPPED as read at the end of a run."""
    return [chip.read(address) for address in (REG_STATUS, REG_PICTURES, REG_SLICES, REG_SKIPPED)]
