"""Writes the bench vector files tb/vectors/CASE.{in,out,regs,midregs,bins,pictures,status}.hex from tests/cases.

Run from the repository root: python3 -m model.write_vectors [--out tb/vectors] [CASE ...]"""

import argparse
import os
import random

from .bitstream import BitReader, BitWriter, insert_emulation_prevention, remove_emulation_prevention, split_annexb
from .coot_trx import pictures, picture_packet, hex_lines
from .rewrite import decode_slice
from .sequencer import Chip, run, end_registers
from .syntax import (HIGH_PROFILES, parse_sps, parse_pps, parse_slice_header, peek_slice_type, transratable,
                     parameter_set_id)
from .tables import init_load_bytes, INIT_MN

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CONTROL, THRESHOLD, STATUS, INT_ENABLE = 0x04, 0x08, 0x0C, 0x10
DROP, TRANSRATE = 0x1, 0x2

LOAD = bytes([0x40]) + init_load_bytes()
END = bytes([0x80])


def stream(name):
    with open(os.path.join(CASES, name + ".264"), "rb") as handle:
        return pictures(handle.read())


def packet(units, program=0, trailing=b""):
    return picture_packet(units, program) + trailing


def pick(name, numbers):
    pictures_in = stream(name)
    return [pictures_in[number] for number in numbers]


def middle(packets, number):
    """Input byte index halfway into packet number."""
    return sum(len(p) for p in packets[:number]) + len(packets[number]) // 2


def start_of(packets, number):
    """Input byte index of the header byte of packet number."""
    return sum(len(p) for p in packets[:number])


def status_checks(packets, numbers):
    """STATUS checks at the header bytes of the given packets; the expected value is filled
    in by write_case."""
    return [(start_of(packets, number), STATUS, None) for number in numbers]


def first_slices(units, count):
    kept = []
    slices = 0
    for unit in units:
        if unit.nal_unit_type in (1, 5):
            slices += 1
            if slices > count:
                continue
        kept.append(unit)
    return kept


def copy_bits(writer, data, first, last):
    for position in range(first, last):
        writer.bit(data[position >> 3] >> (7 - (position & 7)))


def write_ue(writer, value):
    code = value + 1
    writer.bits(0, code.bit_length() - 1)
    writer.bits(code, code.bit_length())


def replace_codes(unit, start, count, values):
    """Unit with the count Exp-Golomb codes from RBSP bit start replaced by codes of values."""
    def write(writer):
        for value in values:
            write_ue(writer, value)
    return rewrite_codes(unit, start, count, write)


def write_long_code(writer):
    # 32 leading zero bits, one more than an Exp-Golomb code of 32 bits may have
    writer.bits(0, 32)
    writer.bit(1)
    writer.bits(0, 32)


def rewrite_codes(unit, start, count, write):
    """Unit with the count Exp-Golomb codes from RBSP bit start replaced by what write puts in."""
    reader = BitReader(remove_emulation_prevention(unit.body), start)
    for _ in range(count):
        reader.ue()
    return splice(unit, start, reader.position, write)


def splice(unit, start, end, write):
    """Unit with RBSP bits start to end replaced by what write puts in."""
    rbsp = remove_emulation_prevention(unit.body)
    last = len(rbsp) - 1
    while rbsp[last] == 0:
        last -= 1
    stop = last * 8 + 7
    while not (rbsp[last] >> (7 - (stop & 7))) & 1:
        stop -= 1
    writer = BitWriter()
    copy_bits(writer, rbsp, 0, start)
    write(writer)
    copy_bits(writer, rbsp, end, stop + 1)
    while not writer.byte_aligned():
        writer.bit(0)
    return type(unit)(unit.prefix, insert_emulation_prevention(writer.data()))


def renumber_sets(units, sps_id):
    """Parameter sets of units with the SPS id, and the SPS id that each PPS names, set to sps_id."""
    out = []
    for unit in units:
        rbsp = remove_emulation_prevention(unit.body)
        if unit.nal_unit_type == 7:
            unit = replace_codes(unit, 32, 1, [sps_id])
        elif unit.nal_unit_type == 8:
            unit = replace_codes(unit, 8, 2, [parse_pps(rbsp).pps_id, sps_id])
        out.append(unit)
    return out


def with_slice_groups(unit):
    """PPS with two dispersed slice groups (num_slice_groups_minus1 1, slice_group_map_type 1)."""
    reader = BitReader(remove_emulation_prevention(unit.body), 8)
    reader.ue()
    reader.ue()
    reader.bits(2)
    return replace_codes(unit, reader.position, 1, [1, 1])


def sets_of(units):
    return [unit for unit in units if unit.nal_unit_type in (7, 8)]


def shortened(units, length):
    """Units with each slice cut to at most length bytes, ending on a nonzero byte."""
    out = []
    for unit in units:
        body = unit.body
        if unit.nal_unit_type in (1, 5):
            body = body[:length].rstrip(b"\x00")
        out.append(type(unit)(unit.prefix, body))
    return out


def long_count_fields(units, frame_num, poc_lsb):
    """Parameter sets and P slices of a stream with pic_order_cnt_type 0, rewritten with 16-bit
    frame_num and pic_order_cnt_lsb fields of the given values."""
    sps = pps = None
    out = []
    for unit in units:
        rbsp = remove_emulation_prevention(unit.body)
        if unit.nal_unit_type == 7:
            sps = parse_sps(rbsp)
            reader = BitReader(rbsp, 32)
            reader.ue()
            if sps.profile_idc in HIGH_PROFILES:
                assert reader.ue() != 3
                reader.ue()
                reader.ue()
                reader.bit()
                assert reader.bit() == 0
            assert sps.pic_order_cnt_type == 0
            unit = replace_codes(unit, reader.position, 3, [12, 0, 12])
        elif unit.nal_unit_type == 8:
            pps = parse_pps(rbsp)
        elif unit.nal_unit_type == 1:
            header = parse_slice_header(rbsp, 1, unit.nal_ref_idc, sps, pps)
            reader = BitReader(rbsp, 8)
            for _ in range(3):
                reader.ue()
            writer = BitWriter()
            copy_bits(writer, rbsp, 0, reader.position)
            writer.bits(frame_num, 16)
            writer.bits(poc_lsb, 16)
            copy_bits(writer, rbsp, reader.position + sps.log2_max_frame_num + sps.log2_max_poc_lsb, header.header_bits)
            while not writer.byte_aligned():
                writer.bit(1)
            unit = type(unit)(unit.prefix, insert_emulation_prevention(writer.data() + rbsp[header.data_offset:]))
        else:
            continue
        out.append(unit)
    return out


def pcm_offset(pictures_in, number):
    """Byte offset in the packet payload of sample 64 of the middle I_PCM macroblock in the
    first slice of picture number."""
    sps = pps = None
    for unit in (u for picture in pictures_in[:number] for u in picture):
        rbsp = remove_emulation_prevention(unit.body)
        if unit.nal_unit_type == 7:
            sps = parse_sps(rbsp)
        elif unit.nal_unit_type == 8:
            pps = parse_pps(rbsp)
    offset = 0
    for unit in pictures_in[number]:
        offset += len(unit.prefix)
        rbsp = remove_emulation_prevention(unit.body)
        if unit.nal_unit_type == 7:
            sps = parse_sps(rbsp)
        elif unit.nal_unit_type == 8:
            pps = parse_pps(rbsp)
        elif unit.nal_unit_type in (1, 5):
            header = parse_slice_header(rbsp, unit.nal_unit_type, unit.nal_ref_idc, sps, pps)
            decoded = decode_slice(rbsp, header, INIT_MN)
            samples = [mb.pcm for mb in decoded.macroblocks if mb.pcm]
            middle = samples[len(samples) // 2]
            return offset + unit.body.index(middle[64:96])
        offset += len(unit.body)
    raise ValueError("no slice")


def frame_num_position(unit):
    """RBSP bit position of log2_max_frame_num_minus4 in an SPS."""
    rbsp = remove_emulation_prevention(unit.body)
    reader = BitReader(rbsp, 32)
    reader.ue()
    if parse_sps(rbsp).profile_idc in HIGH_PROFILES:
        if reader.ue() == 3:
            reader.bit()
        reader.ue()
        reader.ue()
        reader.bit()
        assert reader.bit() == 0
    return reader.position


def slice_header_of(unit, sets):
    sps = next(parse_sps(remove_emulation_prevention(u.body)) for u in sets if u.nal_unit_type == 7)
    pps = next(parse_pps(remove_emulation_prevention(u.body)) for u in sets if u.nal_unit_type == 8)
    rbsp = remove_emulation_prevention(unit.body)
    return parse_slice_header(rbsp, unit.nal_unit_type, unit.nal_ref_idc, sps, pps)


def zero_alignment(unit, header):
    rbsp = remove_emulation_prevention(unit.body)
    assert header.header_bits % 8
    writer = BitWriter()
    copy_bits(writer, rbsp, 0, header.header_bits)
    while not writer.byte_aligned():
        writer.bit(0)
    return type(unit)(unit.prefix, insert_emulation_prevention(writer.data() + rbsp[header.data_offset:]))


def unparseable(name):
    """Packets of program 2 with parameter sets and slice headers that the parser must reject.
    A failed set empties its id, so the slices after it pass through, and a slice after a
    failed slice header in the same packet is transrated again."""
    main = stream(name)
    sets = sets_of(main[0])
    sps, pps = sets
    good = main[1][1]
    short = shortened([good], 40)
    header = slice_header_of(good, sets)
    frame_num = frame_num_position(sps)
    reader = BitReader(remove_emulation_prevention(sps.body), frame_num)
    reader.ue()
    poc_type = reader.position
    reader = BitReader(remove_emulation_prevention(pps.body), 8)
    for _ in range(2):
        reader.ue()
    reader.bits(2)
    reader.ue()
    ref_default = reader.position
    qp_position = header.init_idc_bits[1]
    bad_sets = [
        splice(sps, frame_num - 1, frame_num, lambda writer: write_fields(writer, [(2, 3), ("se", 200)])),
        splice(sps, frame_num - 1, frame_num, lambda writer: write_fields(writer, [(2, 3), ("se", 100000)])),
        replace_codes(sps, frame_num, 1, [13]),
        replace_codes(sps, poc_type, 1, [3]),
        rewrite_codes(sps, frame_num, 1, write_long_code),
        replace_codes(pps, ref_default, 1, [32]),
        replace_codes(pps, 8, 2, [parse_pps(remove_emulation_prevention(pps.body)).pps_id, 32]),
    ]
    packets = [packet(sets + [bad] + short, 2) for bad in bad_sets]

    # slice QP 52, cabac_init_idc 3, a first_mb_in_slice of 33 bits, first_mb_in_slice at
    # PicSizeInMbs and far above it, zero alignment bits, a NAL unit that ends inside the
    # header, and a PPS id above 3, which passes through without an error
    fields = parse_sps(remove_emulation_prevention(sps.body))
    pic_size = fields.pic_width_in_mbs * fields.frame_height_in_mbs
    qp_delta = 52 - parse_pps(remove_emulation_prevention(pps.body)).pic_init_qp
    bad_slices = [
        replace_codes(good, qp_position, 1, [2 * qp_delta - 1]),
        replace_codes(good, header.init_idc_bits[0], 1, [3]),
        rewrite_codes(good, 8, 1, write_long_code),
        replace_codes(good, 8, 1, [pic_size]),
        replace_codes(good, 8, 1, [200000]),
        zero_alignment(good, header),
        type(good)(good.prefix, good.body[:5].rstrip(b"\x00")),
        replace_codes(good, 8, 3, [header.first_mb_in_slice, header.slice_type, 7]),
    ]
    packets.append(packet(sets + bad_slices + [good], 2))
    return packets


def write_se(writer, value):
    write_ue(writer, 2 * value - 1 if value > 0 else -2 * value)


def out_of_range(name, program):
    """Packets of the program, each with a good SPS and PPS, a set with one field that the parser
    uses just outside the standard's range, and a short P slice that must pass through."""
    main = stream(name)
    sets = sets_of(main[0])
    sps, pps = sets
    assert parse_sps(remove_emulation_prevention(sps.body)).profile_idc in HIGH_PROFILES
    short = shortened([main[1][1]], 40)
    reader = BitReader(remove_emulation_prevention(sps.body), 32)
    reader.ue()
    assert reader.ue() == 1
    depth = reader.position
    reader = BitReader(remove_emulation_prevention(pps.body), 8)
    reader.ue()
    reader.ue()
    reader.bits(2)
    groups = reader.position
    reader.ue()
    reader.ue()
    reader.ue()
    reader.bits(3)
    init_qp = reader.position
    bad_sets = [
        replace_codes(sps, depth, 1, [7]),
        replace_codes(sps, depth, 2, [0, 7]),
        replace_codes(pps, groups, 1, [8, 1]),
        splice(pps, init_qp, init_qp + se_length(pps, init_qp), lambda writer: write_se(writer, 26)),
        splice(pps, init_qp, init_qp + se_length(pps, init_qp), lambda writer: write_se(writer, -27)),
    ]
    return [packet(sets + [bad] + short, program) for bad in bad_sets]


def se_length(unit, position):
    reader = BitReader(remove_emulation_prevention(unit.body), position)
    reader.se()
    return reader.position - position


def pps_positions(unit):
    """RBSP bit positions of the PPS flags that the header variants change."""
    reader = BitReader(remove_emulation_prevention(unit.body), 8)
    reader.ue()
    reader.ue()
    reader.bit()
    at = {"bottom": reader.position}
    reader.bit()
    assert reader.ue() == 0
    reader.ue()
    reader.ue()
    at["weighted"] = reader.position
    reader.bits(3)
    for _ in range(3):
        reader.se()
    at["deblocking"] = reader.position
    reader.bit()
    reader.bit()
    at["redundant"] = reader.position
    return at


def slice_positions(unit, sps, pps):
    """RBSP bit positions in a P slice header of a pic_order_cnt_type 0 stream with weighted
    prediction and deblocking filter control, where each group of fields that the header
    variants change begins, and the number of active references."""
    rbsp = remove_emulation_prevention(unit.body)
    reader = BitReader(rbsp, 8)
    reader.ue()
    reader.ue()
    at = {"pps_id": reader.position}
    reader.ue()
    at["frame_num"] = reader.position
    reader.bits(sps.log2_max_frame_num)
    at["poc"] = reader.position
    assert sps.pic_order_cnt_type == 0 and not pps.bottom_field_pic_order_in_frame_present_flag
    assert not pps.redundant_pic_cnt_present_flag
    reader.bits(sps.log2_max_poc_lsb)
    at["override"] = reader.position
    active = pps.num_ref_idx_l0_default_active
    if reader.bit():
        active = reader.ue() + 1
    at["lists"] = reader.position
    assert reader.bit() == 0
    at["weights"] = reader.position
    assert pps.weighted_pred_flag and pps.deblocking_filter_control_present_flag
    reader.ue()
    reader.ue()
    for _ in range(active):
        if reader.bit():
            reader.se()
            reader.se()
        if reader.bit():
            for _ in range(4):
                reader.se()
    at["marking"] = reader.position
    assert reader.bit() == 0
    at["init_idc"] = reader.position
    reader.ue()
    reader.se()
    at["deblocking"] = reader.position
    return at, active


def write_fields(writer, values):
    for kind, value in values:
        if kind == "ue":
            write_ue(writer, value)
        elif kind == "se":
            write_se(writer, value)
        else:
            writer.bits(value, kind)


def header_variants(name):
    """Packets of program 2 whose parameter sets and slice headers use syntax that the other
    streams leave out, each with the slice data of the same P slice, which is transrated unless
    its SPS is not transratable."""
    main = stream(name)
    sps, pps = sets_of(main[0])
    sps_fields = parse_sps(remove_emulation_prevention(sps.body))
    pps_fields = parse_pps(remove_emulation_prevention(pps.body))
    good = main[1][1]
    header = slice_header_of(good, [sps, pps])
    at, active = slice_positions(good, sps_fields, pps_fields)
    flags = pps_positions(pps)
    frame_num = frame_num_position(sps)
    reader = BitReader(remove_emulation_prevention(sps.body), 32)
    reader.ue()
    after_sps_id = reader.position
    reader = BitReader(remove_emulation_prevention(sps.body), frame_num)
    reader.ue()
    poc_type = reader.position
    reader.ue()
    reader.ue()
    after_poc_type = reader.position

    # parameter sets
    def set_flag(unit, position, value):
        return splice(unit, position, position + 1, lambda writer: writer.bit(value))

    def scaling_lists(writer):
        # lists 0, 1 and 6 sent: deltas of every size, one falling back to the default list
        # (next scale 0 at once), and one that keeps its last scale from the second entry on
        writer.bit(1)
        for index in range(8):
            writer.bit(int(index in (0, 1, 6)))
            if index == 0:
                for step in range(16):
                    write_se(writer, [3, -2, 127, -128][step % 4])
            elif index == 1:
                write_se(writer, -8)
            elif index == 6:
                write_se(writer, 5)
                write_se(writer, -13)

    def four_four_four(writer):
        # chroma_format_idc 3 with separate colour planes, and the twelve list flags of 4:4:4
        write_fields(writer, [("ue", 3), (1, 1), ("ue", 0), ("ue", 0), (1, 0), (1, 1)])
        for index in range(12):
            writer.bit(int(index == 11))
        write_se(writer, -8)

    def poc_one(always_zero, cycle, non_ref=-2, bottom_field=1):
        def write(writer):
            write_fields(writer, [("ue", 1), (1, always_zero), ("se", non_ref), ("se", bottom_field), ("ue", len(cycle))])
            write_fields(writer, [("se", offset) for offset in cycle])
        return write

    def cut_in_poc_lsb(unit):
        # The NAL unit ends inside log2_max_pic_order_cnt_lsb_minus4, after a prefix of zeros and
        # its one bit, so that the last byte is not zero and the suffix is missing.
        rbsp = remove_emulation_prevention(unit.body)
        reader = BitReader(rbsp, poc_type)
        reader.ue()
        start = reader.position
        zeros = (7 - start) % 8 or 8
        writer = BitWriter()
        copy_bits(writer, rbsp, 0, start)
        writer.bits(0, zeros)
        writer.bit(1)
        return type(unit)(unit.prefix, insert_emulation_prevention(writer.data()))

    main_profile = splice(splice(sps, 8, 16, lambda writer: writer.bits(77, 8)), after_sps_id, frame_num,
                          lambda writer: None)
    poc_cycle = splice(sps, poc_type, after_poc_type, poc_one(0, [2, -3, 0]))
    poc_deltas = splice(sps, poc_type, after_poc_type, poc_one(0, []))
    poc_zero = splice(sps, poc_type, after_poc_type, poc_one(1, [4]))
    poc_two = splice(sps, poc_type, after_poc_type, lambda writer: write_ue(writer, 2))
    poc_long_offsets = splice(sps, poc_type, after_poc_type, poc_one(1, [4], 1 << 30, -(1 << 30)))
    bottom = set_flag(pps, flags["bottom"], 1)
    redundant = set_flag(pps, flags["redundant"], 1)
    bottom_redundant = set_flag(bottom, flags["redundant"], 1)
    unweighted = set_flag(pps, flags["weighted"], 0)
    no_deblocking = set_flag(unweighted, flags["deblocking"], 0)

    # slices
    def slice_with(reference=2, idr=False, poc=None, redundant_count=None, lists=None, weights=True,
                   marking=None, deblocking=True):
        """The good slice with the NAL header and header fields given, and its own slice data."""
        rbsp = remove_emulation_prevention(good.body)
        writer = BitWriter()
        writer.bits(reference << 5 | (5 if idr else 1), 8)
        copy_bits(writer, rbsp, 8, at["poc"])
        if idr:
            write_ue(writer, 3)
        if poc is None:
            copy_bits(writer, rbsp, at["poc"], at["override"])
        else:
            write_fields(writer, poc)
        if redundant_count is not None:
            write_ue(writer, redundant_count)
        copy_bits(writer, rbsp, at["override"], at["lists"])
        writer.bit(int(lists is not None))
        write_fields(writer, lists or [])
        if weights is True:
            copy_bits(writer, rbsp, at["weights"], at["marking"])
        elif weights:
            weights(writer)
        if reference and idr:
            write_fields(writer, [(1, 0), (1, 1)])
        elif reference:
            writer.bit(int(marking is not None))
            write_fields(writer, marking or [])
        copy_bits(writer, rbsp, at["init_idc"], at["deblocking"])
        if deblocking:
            copy_bits(writer, rbsp, at["deblocking"], header.header_bits)
        while not writer.byte_aligned():
            writer.bit(1)
        body = writer.data() + rbsp[header.data_offset:]
        return type(good)(good.prefix, insert_emulation_prevention(body))

    def chroma_weights(writer):
        write_fields(writer, [("ue", 5), ("ue", 3)])
        for index in range(active):
            writer.bit(index % 2)
            if index % 2:
                write_fields(writer, [("se", 30), ("se", -4)])
            writer.bit(1)
            write_fields(writer, [("se", value) for value in (9, -1, 7, 2)])

    lsb = [(sps_fields.log2_max_poc_lsb, 5)]
    reorder = [("ue", 0), ("ue", 0), ("ue", 1), ("ue", 2), ("ue", 3)]
    operations = [("ue", value) for value in (1, 0, 3, 1, 0, 2, 0, 4, 1, 6, 0, 5, 0)]
    variants = [
        # profiles and scaling lists
        (splice(sps, frame_num - 1, frame_num, scaling_lists), pps, good),
        (main_profile, pps, good),
        (splice(sps, after_sps_id, frame_num, four_four_four), pps, good),

        # picture order count types and PPS flags
        (poc_cycle, pps, slice_with(poc=[("se", -1)])),
        (poc_deltas, bottom, slice_with(poc=[("se", 3), ("se", -2)])),
        (poc_zero, pps, slice_with(poc=[])),
        (poc_two, redundant, slice_with(poc=[], redundant_count=1)),
        (sps, bottom, slice_with(poc=lsb + [("se", 5)])),
        (sps, redundant, slice_with(redundant_count=3)),
        (sps, bottom_redundant, slice_with(poc=lsb + [("se", 0)], redundant_count=0)),
        (poc_deltas, redundant, slice_with(poc=[("se", 1)], redundant_count=2)),
        (poc_deltas, bottom_redundant, slice_with(poc=[("se", 1), ("se", 1)], redundant_count=1)),

        # Exp-Golomb codes of 31 leading zeros, the longest allowed, in the offsets of type 1
        (poc_long_offsets, pps, slice_with(poc=[])),

        # an SPS cut inside log2_max_pic_order_cnt_lsb_minus4 empties its id, and the type 2 set
        # that follows fills it again without that field
        (cut_in_poc_lsb(sps), poc_two, pps, slice_with(poc=[])),

        # IDR P slices
        (sps, pps, slice_with(idr=True)),
        (poc_deltas, pps, slice_with(idr=True, poc=[("se", 2)])),
        (poc_two, redundant, slice_with(idr=True, poc=[], redundant_count=0)),
        (poc_two, unweighted, slice_with(idr=True, poc=[], weights=None)),
        (sps, unweighted, slice_with(idr=True, lists=reorder, weights=None)),

        # reference list modification, weights, marking and deblocking
        (sps, pps, slice_with(weights=chroma_weights, marking=operations)),
        (sps, no_deblocking, slice_with(weights=None, deblocking=False)),
        (sps, unweighted, slice_with(lists=reorder, weights=None)),
        (sps, unweighted, slice_with(reference=0, weights=None)),
        (sps, unweighted, slice_with(reference=0, lists=reorder, weights=None)),
        (sps, pps, slice_with(reference=0, weights=chroma_weights)),
    ]
    return [picture_packet(list(units), 2, nonref=units[-1].nal_ref_idc == 0) for units in variants]


def parameter_sets(name):
    units = [unit for picture in stream(name) for unit in picture if unit.nal_unit_type in (7, 8)]
    return units


def corrupt(pictures_in, number, seed, which=0, length=0):
    """Picture number with the slice data of one of its P slices replaced by random bytes."""
    generator = random.Random(seed)
    sps = pps = None
    for unit in (u for picture in pictures_in[:number] for u in picture):
        rbsp = remove_emulation_prevention(unit.body)
        if unit.nal_unit_type == 7:
            sps = parse_sps(rbsp)
        elif unit.nal_unit_type == 8:
            pps = parse_pps(rbsp)
    units = pictures_in[number]
    out = []
    done = False
    seen = 0
    for unit in units:
        rbsp = remove_emulation_prevention(unit.body)
        if unit.nal_unit_type == 7:
            sps = parse_sps(rbsp)
        elif unit.nal_unit_type == 8:
            pps = parse_pps(rbsp)
        elif unit.nal_unit_type == 1 and peek_slice_type(rbsp)[1] % 5 == 0 and seen < which:
            seen += 1
        elif unit.nal_unit_type == 1 and not done and peek_slice_type(rbsp)[1] % 5 == 0:
            header = parse_slice_header(rbsp, 1, unit.nal_ref_idc, sps, pps)
            noise = bytes(generator.randrange(1, 256)
                          for _ in range(max(length, len(rbsp) - header.data_offset)))
            body = unit.body[:header.data_offset] + noise
            unit = type(unit)(unit.prefix, body)
            done = True
        out.append(unit)
    return out


# cases
def case_workload():
    # the P picture carries the I picture's parameter sets, so that the measured stream holds P slices only
    intra, inter = stream("workload")
    sets = [unit for unit in intra if unit.nal_unit_type in (7, 8)]
    packets = [LOAD, packet(sets + first_slices(inter, 3)), END]
    return packets, [(CONTROL, TRANSRATE), (THRESHOLD, 12)], []


def case_mixed():
    # part of each stream; the B picture of mixed_main is non-reference, so the P pictures keep their references
    programs = [pick("mixed_main", [0, 1, 2, 4, 6]) + pick("all_contexts", [0, 1]),
                pick("mixed_mbaff", [0, 1]) + pick("mixed_headers", [0, 1]),
                pick("mixed_10bit", [0, 1]) + pick("mixed_ids3", [0, 1]),
                pick("mixed_ids1", [0, 1]) + pick("intra_p_init_idc", [0, 1, 2])]
    packets = [LOAD]
    longest = max(len(p) for p in programs)
    count = 0
    for index in range(longest):
        for program, units in enumerate(programs):
            if index < len(units):
                trailing = b"\x00\x00" if count % 3 == 2 else b""
                packets.append(packet(units[index], program, trailing))
                count += 1

    # SPS id 1 reused with other content: 8-bit sets in programs 0 and 3, 10-bit ones in programs 1
    # and 2, so that a set stored or read in a neighbour program's slot changes the slices. The sets
    # go in packets of their own ahead of the P pictures. Slices that must pass through are cut
    # short to keep the run brief, because only their headers decide.
    eight_bit = stream("mixed_ids1")
    ten_bit = stream("mixed_10bit")
    ten_bit_sets = renumber_sets(sets_of(ten_bit[0]), 1)
    sets = [sets_of(eight_bit[0]), ten_bit_sets, ten_bit_sets, sets_of(eight_bit[0])]
    slices = [eight_bit[1], shortened(ten_bit[1], 300), shortened(ten_bit[1], 300), eight_bit[1]]
    packets += [picture_packet(units, program, nonref=False) for program, units in enumerate(sets)]
    packets += [packet(units, program) for program, units in enumerate(slices)]

    # a PPS with two slice groups replaces a usable one of the same id, and its P slices pass through
    grouped = [with_slice_groups(unit) for unit in sets_of(eight_bit[0]) if unit.nal_unit_type == 8]
    packets.append(packet(sets_of(eight_bit[0]) + grouped + shortened(eight_bit[1], 300), 1))

    # 16-bit frame_num and pic_order_cnt_lsb, whose zero bits need emulation prevention in the slice headers
    main = stream("mixed_main")
    packets.append(packet(long_count_fields(main[0] + main[1][:2], 0x8000, 0x0001), 2))
    packets.append(END)
    return packets, [(CONTROL, TRANSRATE), (THRESHOLD, 20)], []


def case_drop():
    # the stream twice, as programs 0 and 1, with a reserved packet after the third picture
    pictures_in = stream("drop")
    packets = [LOAD]
    for number, units in enumerate(pictures_in):
        packets.append(packet(units))
        if number == 2:
            packets.append(bytes([0xC0, 0x00, 0x00, 0x01, 0x09, 0x10]))
    packets += [packet(units, 1) for units in pictures_in]

    # the first four slices of two P pictures in program 2, each slice with a macroblock that
    # becomes P_Skip, so that every transrated slice differs from the input
    rows = stream("rows_convertible")
    rows_first = len(packets)
    for number in (1, 2):
        units = [unit for unit in first_slices(rows[number], 4) if unit.nal_unit_type == 1]
        packets.append(packet((sets_of(rows[0]) if number == 1 else []) + units, 2))
    packets.append(END)

    # CONTROL changes halfway into the I, P and both B pictures of program 0, then TRANSRATE
    # off and on again halfway into the two P pictures of program 2
    intra, inter, first_b, second_b = 1, 2, 3, 5
    mid_writes = [(middle(packets, intra), CONTROL, DROP),
                  (middle(packets, inter), CONTROL, DROP | TRANSRATE),
                  (middle(packets, first_b), CONTROL, TRANSRATE),
                  (middle(packets, second_b), CONTROL, DROP | TRANSRATE),
                  (middle(packets, rows_first), CONTROL, DROP),
                  (middle(packets, rows_first + 1), CONTROL, DROP | TRANSRATE)]
    return packets, [(CONTROL, DROP | TRANSRATE), (THRESHOLD, 6)], mid_writes


def truncate(units, slice_number, fraction, program=0):
    """Packet of a picture that ends inside one of its slices."""
    data = packet(units, program)
    offset = 1
    seen = 0
    for unit in units:
        if unit.nal_unit_type in (1, 5):
            if seen == slice_number:
                return data[:offset + len(unit.prefix) + int(len(unit.body) * fraction)]
            seen += 1
        offset += len(unit.prefix) + len(unit.body)
    raise ValueError("no such slice")


def case_damaged():
    pcm = stream("pcm")
    main = stream("mixed_main")
    rows = stream("mixed_rows")
    values = stream("damaged_values")
    qp_damage = stream("damaged_qp")
    packets = [
        packet(pcm[0], 1),
        packet(pcm[1], 1),
        LOAD,
        packet(main[0]),
        packet(main[1]),
        truncate(main[4], 2, 0.6),
        packet(main[6]),
        packet(pcm[1], 1)[:1 + pcm_offset(pcm, 1) + 50],
        packet(pcm[2], 1),
        packet(values[0], 2),
        packet(values[1], 2),
        packet(qp_damage[1], 2),
    ]
    qp_packet = len(packets) - 1
    packets += out_of_range("mixed_main", 1) + [
        packet(values[2], 2),
        packet(corrupt(main, 4, 0, 3)),
        packet(corrupt(main, 6, 4, 1)),
        packet(rows[0], 3),
        packet(corrupt(rows, 1, 0, 9, 1500), 3),
        packet(rows[2], 3),
    ]
    packets += unparseable("mixed_main") + header_variants("mixed_main") + [
        # nal_ref_idc against the header's flag, both ways, in kept pictures
        picture_packet(sets_of(main[0]) + [main[1][1]], 2, nonref=True),
        picture_packet([main[2][1]], 2, nonref=False),
        LOAD[:1001],
        packet(main[6]),
        LOAD + bytes(range(16)),
        packet(main[6]),
        END,
    ]

    # STATUS read and cleared before and after the mb_qp_delta of +26, then after each
    # out-of-range set, which program 1 alone uses from here on
    checks = status_checks(packets, range(qp_packet, qp_packet + 7))
    return packets, [(CONTROL, TRANSRATE), (THRESHOLD, 10), (INT_ENABLE, 0x16)], checks


def case_qp_rule():
    # the slice_qp pictures follow with their own I picture, so that the whole output decodes
    pictures_in = stream("qp_rule") + stream("slice_qp")
    packets = [LOAD] + [packet(units) for units in pictures_in] + [END]
    return packets, [(CONTROL, TRANSRATE), (THRESHOLD, 2)], []


def case_pcm():
    # pictures one and two macroblocks wide, and a picture whose input needs cabac_zero_words
    packets = [LOAD] + [packet(units) for name in ("pcm", "narrow_1", "narrow_2", "bin_dense")
                        for units in stream(name)] + [END]
    return packets, [(CONTROL, TRANSRATE), (THRESHOLD, 10)], []


def simple(name, threshold):
    def build():
        packets = [LOAD] + [packet(units) for units in stream(name)] + [END]
        return packets, [(CONTROL, TRANSRATE), (THRESHOLD, threshold)], []
    return build


def case_passthrough():
    # the first program 0 stream of mixed, then a picture of the NAL unit types that are neither
    # slices nor parameter sets, with bytes before its first start code, start codes of three
    # and four bytes, emulation prevention and trailing zero bytes
    packets = [LOAD] + [packet(units) for units in stream("mixed_main")]
    units = b""
    for kind in [0, 10, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 27, 31, 11]:
        start = b"\x00\x00\x00\x01" if kind % 2 else b"\x00\x00\x01"
        body = bytes([(kind % 4) << 5 | kind, 0xFF, kind | 0x40, 0x00, 0x00, 0x03, 0x01, 0x80])
        units += start + body
    packets.append(bytes([0x03, 0x12, 0x34]) + units + b"\x00\x00\x00")
    packets.append(END)
    return packets, [(CONTROL, TRANSRATE), (THRESHOLD, 0)], []


CASE_BUILDERS = {
    "workload": case_workload,
    "mixed": case_mixed,
    "drop": case_drop,
    "damaged": case_damaged,
    "qp_rule": case_qp_rule,
    "alternate": simple("alternate", 30),
    "pcm": case_pcm,
    "passthrough": case_passthrough,
}


def fill_status_checks(packets, writes, mid_writes):
    """Mid-traffic writes with each STATUS check given the value that the chip shows there.
    The bench writes the value back, which clears the bits that it holds."""
    chip = Chip()
    for address, data in writes:
        chip.write(address, data)
    pending = sorted(mid_writes, key=lambda write: write[0])
    filled = []
    position = 0
    for data in packets:
        while pending and pending[0][0] <= position:
            index, address, value = pending.pop(0)
            if address == STATUS:
                value = chip.read(STATUS)
            chip.write(address, value)
            filled.append((index, address, value))
        chip.packet(data)
        position += len(data)
    assert not pending
    return filled


def vcl_bytes(data):
    """NumBytesInVclNALunits of a picture packet."""
    return sum(len(unit.body) for unit in split_annexb(data[1:])[1] if 1 <= unit.nal_unit_type <= 5)


def picture_bins(output):
    """(output packet number, bins, allowance) of each output picture packet with P slices that
    decode, where bins is BinCountsInNALunits of those slices, found by decoding the output, and
    allowance is RawMbBits * PicSizeInMbs / 32 (section 7.4.2.10) for 8-bit 4:2:0 pictures."""
    sps_sets = [dict() for _ in range(4)]
    pps_sets = [dict() for _ in range(4)]
    lines = []
    for number, data in enumerate(output):
        if data[0] >> 6 != 0:
            continue
        program = data[0] & 3
        bins = 0
        pictures_in = 0
        pic_size = 0
        for unit in split_annexb(data[1:])[1]:
            rbsp = remove_emulation_prevention(unit.body)
            kind = unit.nal_unit_type
            try:
                if kind == 7:
                    sps = parse_sps(rbsp)
                    sps_sets[program][sps.sps_id] = sps
                elif kind == 8:
                    pps = parse_pps(rbsp)
                    pps_sets[program][pps.pps_id] = pps
                elif kind in (1, 5):
                    first_mb, slice_type, pps_id = peek_slice_type(rbsp)
                    pps = pps_sets[program].get(pps_id)
                    sps = pps and sps_sets[program].get(pps.sps_id)
                    if slice_type % 5 != 0 or not sps or not transratable(sps, pps):
                        continue
                    header = parse_slice_header(rbsp, kind, unit.nal_ref_idc, sps, pps)
                    decoded = decode_slice(rbsp, header, INIT_MN)
                    if decoded.error:
                        continue
                    bins += decoded.bins
                    pictures_in += int(first_mb == 0)
                    pic_size = sps.pic_width_in_mbs * sps.frame_height_in_mbs
            except Exception:
                # a set or slice that the model cannot read leaves its id or bins out
                if kind in (7, 8):
                    sets = sps_sets if kind == 7 else pps_sets
                    identifier = parameter_set_id(rbsp, kind)
                    if identifier is not None:
                        sets[program].pop(identifier, None)
        if bins:
            lines.append((number, bins, 96 * pic_size * max(1, pictures_in)))
    return lines


def write_case(name, folder, builder=None):
    packets, writes, mid_writes = (builder or CASE_BUILDERS[name])()
    assert all(address in (CONTROL, STATUS) for _, address, _ in mid_writes)
    mid_writes = fill_status_checks(packets, writes, mid_writes)
    output, chip = run(packets, writes, mid_writes=mid_writes)
    with open(os.path.join(folder, name + ".in.hex"), "w") as handle:
        handle.write(hex_lines(packets))
    with open(os.path.join(folder, name + ".out.hex"), "w") as handle:
        handle.write(hex_lines(output))
    with open(os.path.join(folder, name + ".regs.hex"), "w") as handle:
        handle.write("".join("%02x%08x\n" % (address, data) for address, data in writes))
        handle.write("ffffffffff\n")
    with open(os.path.join(folder, name + ".midregs.hex"), "w") as handle:
        handle.write("".join("%04x%02x%08x\n" % write for write in mid_writes))
        handle.write("ffffffffffffff\n")
    with open(os.path.join(folder, name + ".bins.hex"), "w") as handle:
        handle.write("%08x\nffffffff\n" % chip.bins)
    with open(os.path.join(folder, name + ".pictures.hex"), "w") as handle:
        handle.write("".join("%04x%06x%06x\n" % line for line in picture_bins(output)))
        handle.write("ffffffffffffffff\n")
    with open(os.path.join(folder, name + ".status.hex"), "w") as handle:
        handle.write("".join("%08x\n" % value for value in end_registers(chip)))
        handle.write("ffffffff\n")
    return packets, output, chip


def main(argv=None):
    parser = argparse.ArgumentParser(description="write bench vector files")
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        packets, output, chip = write_case(name, args.out)
        print("%-12s in %7d bytes  out %7d bytes  slices %3d  skipped %4d  bins %8d  status 0x%02x"
              % (name, sum(map(len, packets)), sum(map(len, output)), chip.slices, chip.skipped,
                 chip.bins, chip.status))


if __name__ == "__main__":
    main()
