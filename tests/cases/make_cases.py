#!/usr/bin/env python3
"""Builds the test streams of tests/cases; run from the repository root."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)

from model.bitstream import (split_annexb, remove_emulation_prevention,  # noqa: E402
                             insert_emulation_prevention, BitReader, BitWriter)
from model.rewrite import decode_slice, encode_slice  # noqa: E402
from model.slicedata import Macroblock, I_PCM, P_L0_16X16, median  # noqa: E402
from model.syntax import parse_sps, parse_pps, parse_slice_header, peek_slice_type  # noqa: E402
from model.tables import INIT_MN  # noqa: E402

X264 = ["x264", "--quiet", "--no-progress", "--threads", "1", "--fps", "25"]


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit("%s failed" % command[0])


def source(folder, name, graph, size, frames):
    """Raw 4:2:0 frames from an ffmpeg filter graph with inputs described in graph."""
    path = os.path.join(folder, name + ".yuv")
    command = ["ffmpeg", "-v", "error", "-y"]
    for item in graph["inputs"]:
        command += ["-f", "lavfi", "-i", item]
    if "complex" in graph:
        command += ["-filter_complex", graph["complex"]]
    command += ["-frames:v", str(frames), "-pix_fmt", "yuv420p", "-s", size, "-f", "rawvideo", path]
    run(command)
    return path


def x264(folder, yuv, size, options, qpfile=None):
    out = os.path.join(folder, "x264_%d.264" % len(os.listdir(folder)))
    command = X264 + ["--input-res", size] + options
    if qpfile:
        qp_path = os.path.join(folder, "qp_%d.txt" % len(os.listdir(folder)))
        with open(qp_path, "w") as handle:
            handle.write(qpfile)
        command += ["--qpfile", qp_path]
    run(command + ["-o", out, yuv])
    with open(out, "rb") as handle:
        return handle.read()


class Stream:
    """NAL units of a stream with the parameter sets needed to decode its P slices."""

    def __init__(self, data):
        self.leading, self.units, self.trailing = split_annexb(data)
        self.sps = {}
        self.pps = {}

    def slices(self):
        """(unit index, rbsp, header) of every P slice in a frame-only CABAC stream."""
        for index, unit in enumerate(self.units):
            rbsp = remove_emulation_prevention(unit.body)
            kind = unit.nal_unit_type
            if kind == 7:
                sps = parse_sps(rbsp)
                self.sps[sps.sps_id] = sps
            elif kind == 8:
                pps = parse_pps(rbsp)
                self.pps[pps.pps_id] = pps
            elif kind in (1, 5):
                first, slice_type, pps_id = peek_slice_type(rbsp)
                if slice_type % 5 != 0:
                    continue
                pps = self.pps[pps_id]
                sps = self.sps[pps.sps_id]
                if not sps.frame_mbs_only_flag or sps.bit_depth_luma != 8:
                    continue
                yield index, rbsp, parse_slice_header(rbsp, kind, unit.nal_ref_idc, sps, pps)

    def data(self):
        return self.leading + b"".join(u.prefix + u.body for u in self.units) + self.trailing


def conform(data):
    """Clear the padding bits that x264 may leave set after the CABAC stop bit.

    x264 ORs a pseudo-random bit (chosen by frame number) into the last byte of a CABAC
    slice, which makes the alignment bits after rbsp_stop_one_bit non-zero. The stop bit is
    the last bit that the decoding engine reads, so everything after it is cleared."""
    stream = Stream(data)
    for index, rbsp, header in list(stream.slices()):
        decoded = decode_slice(rbsp, header, INIT_MN)
        assert decoded.error is None, decoded.error
        end = decoded.end_position
        fixed = bytearray(rbsp[:(end + 7) // 8])
        if end % 8:
            fixed[-1] &= (0xFF00 >> (end % 8)) & 0xFF
        stream.units[index].body = insert_emulation_prevention(bytes(fixed))
    return stream.data()


def craft(data, edit):
    """Re-encode every P slice after edit(slice number, header, macroblocks) changed its
    macroblocks; vectors are kept absolute and QP deltas follow the QP of each macroblock."""
    stream = Stream(data)
    for number, (index, rbsp, header) in enumerate(list(stream.slices())):
        decoded = decode_slice(rbsp, header, INIT_MN)
        assert decoded.error is None
        macroblocks = edit(number, header, [mb.copy() for mb in decoded.macroblocks])
        if macroblocks is None:
            continue
        slice_data, _ = encode_slice(header, macroblocks, INIT_MN)
        stream.units[index].body = insert_emulation_prevention(rbsp[:header.data_offset] + slice_data)
    return stream.data()


def write_ue(writer, value):
    code = value + 1
    writer.bits(0, code.bit_length() - 1)
    writer.bits(code, code.bit_length())


def write_se(writer, value):
    write_ue(writer, 2 * value - 1 if value > 0 else -2 * value)


def splice_header(rbsp, header, start, end, insert):
    """Slice header bits with bits start..end replaced by insert(writer), then alignment."""
    reader = BitReader(rbsp)
    writer = BitWriter()
    for _ in range(start):
        writer.bit(reader.bit())
    insert(writer)
    reader.position = end
    for _ in range(end, header.header_bits):
        writer.bit(reader.bit())
    while not writer.byte_aligned():
        writer.bit(1)
    return writer.data()


def with_init_idc(data, choose):
    """Every P slice re-encoded with cabac_init_idc = choose(slice number)."""
    stream = Stream(data)
    for number, (index, rbsp, header) in enumerate(list(stream.slices())):
        decoded = decode_slice(rbsp, header, INIT_MN)
        idc = choose(number)
        start, end = header.init_idc_bits
        head = splice_header(rbsp, header, start, end, lambda writer: write_ue(writer, idc))
        header.cabac_init_idc = idc
        slice_data, _ = encode_slice(header, decoded.macroblocks, INIT_MN)
        stream.units[index].body = insert_emulation_prevention(head + slice_data)
    return stream.data()


def with_slice_qp(data, choose, edit):
    """Every P slice re-encoded with slice QP choose(slice number) after edit changed its
    macroblocks, as in craft."""
    stream = Stream(data)
    for number, (index, rbsp, header) in enumerate(list(stream.slices())):
        decoded = decode_slice(rbsp, header, INIT_MN)
        assert decoded.error is None
        qp = choose(number)
        start = header.init_idc_bits[1]
        reader = BitReader(rbsp, start)
        reader.se()
        init_qp = stream.pps[header.pps_id].pic_init_qp
        head = splice_header(rbsp, header, start, reader.position,
                             lambda writer: write_se(writer, qp - init_qp))
        header.slice_qp = qp
        macroblocks = edit(number, header, [mb.copy() for mb in decoded.macroblocks])
        slice_data, _ = encode_slice(header, macroblocks, INIT_MN)
        stream.units[index].body = insert_emulation_prevention(head + slice_data)
    return stream.data()


def without_sei(data):
    stream = Stream(data)
    stream.units = [unit for unit in stream.units if unit.nal_unit_type != 6]
    return stream.data()


def with_marking(data):
    """P slices of pictures with an odd frame_num get adaptive reference marking: with
    frame_num 1 only memory_management_control_operation 4 (no long-term indices), later
    also operation 1 for the picture that the sliding window would have removed (two
    reference frames). The slice data bytes stay as they are."""
    stream = Stream(data)
    for number, (index, rbsp, header) in enumerate(list(stream.slices())):
        if header.frame_num % 2 == 0 or not hasattr(header, "marking_bit"):
            continue
        reader = BitReader(rbsp, header.marking_bit)
        assert reader.bit() == 0

        def insert(writer, frame_num=header.frame_num):
            writer.bit(1)
            if frame_num > 1:
                write_ue(writer, 1)
                write_ue(writer, 1)
            write_ue(writer, 4)
            write_ue(writer, 0)
            write_ue(writer, 0)

        head = splice_header(rbsp, header, header.marking_bit, header.marking_bit + 1, insert)
        stream.units[index].body = insert_emulation_prevention(head + rbsp[header.data_offset:])
    return stream.data()


def strip_residual(mb):
    mb.cbp = 0
    mb.blocks = []
    mb.t8x8 = 0 if not mb.intra else mb.t8x8


def pcm_macroblock(mb, seed, zeros=False):
    out = Macroblock(mb.addr)
    out.mb_type = I_PCM
    samples = bytearray(((seed * 37 + i * 11) ^ (i >> 4)) & 0xFF for i in range(384))
    if zeros:
        # runs of zero samples that need emulation prevention bytes
        for i in range(0, 48):
            samples[i] = (0, 0, i % 4)[i % 3]
    out.pcm = bytes(samples)
    out.qp = mb.qp
    return out


# crafted edits
def edit_pcm(number, header, mbs):
    """I_PCM at the first, a middle and the last macroblock of every P slice."""
    count = len(mbs)
    for position in sorted({0, count // 2, count - 1}):
        mbs[position] = pcm_macroblock(mbs[position], number * 7 + position, position == count // 2)
    return mbs


def edit_qp_rule(number, header, mbs):
    """Slice QP 30: a P_L0_16x16 macroblock at QP 34 with one coefficient and the skip
    predictor as its vector, then a macroblock with CBP 0, then one at QP 35."""
    if number != 0:
        return None
    start = len(mbs) // 3
    first = mbs[start]
    first.skip = False
    first.mb_type = P_L0_16X16
    first.sub_types = None
    first.refs = [0, 0, 0, 0]
    first.use_skip_mv = True
    first.t8x8 = 0
    first.cbp = 1
    first.blocks = [(2, 0, 1, [(0, 1)]), (2, 1, 0, []), (2, 2, 0, []), (2, 3, 0, [])]
    first.qp = 34
    second = mbs[start + 1]
    second.skip = False
    if second.intra:
        second.mb_type = P_L0_16X16
        second.refs = [0, 0, 0, 0]
        second.mvs = [(4, -4)]
        second.chroma_mode = 0
        second.intra_modes = []
    strip_residual(second)
    third = mbs[start + 2]
    third.skip = False
    third.mb_type = P_L0_16X16
    third.sub_types = None
    third.refs = [0, 0, 0, 0]
    third.mvs = [(8, 0)]
    third.t8x8 = 0
    third.cbp = 0x1F
    third.blocks = ([(2, blk, 1, [(1, -2), (0, 3)]) for blk in range(16)]
                    + [(3, 0, 1, [(0, 1)]), (3, 1, 0, [])])
    third.qp = 35
    third.chroma_mode = 0
    third.intra_modes = []

    # a second run in which both deltas wrap: QP 40 made skip, CBP 0, then QP 2, which is
    # -38 (+14) from QP 40 in the input and -28 (+24) from QP 30 in the output
    start = 2 * len(mbs) // 3
    for position, qp in ((start, 40), (start + 2, 2)):
        mb = mbs[position]
        mb.skip = False
        mb.mb_type = P_L0_16X16
        mb.sub_types = None
        mb.refs = [0, 0, 0, 0]
        mb.t8x8 = 0
        mb.cbp = 1
        mb.blocks = [(2, 0, 1, [(0, -1)])]
        mb.qp = qp
        mb.chroma_mode = 0
        mb.intra_modes = []
        if position == start:
            mb.use_skip_mv = True
        else:
            mb.mvs = [(-4, 0)]
    middle = mbs[start + 1]
    middle.skip = False
    if middle.intra:
        middle.mb_type = P_L0_16X16
        middle.refs = [0, 0, 0, 0]
        middle.mvs = [(0, 4)]
        middle.chroma_mode = 0
        middle.intra_modes = []
    strip_residual(middle)
    return mbs


SLICE_QPS = (30, 34, 26, 38)


def edit_slice_qp(number, header, mbs):
    """Slices 0 and 2 all P_Skip. In slices 1 and 3 the first macroblock is a skip candidate
    at slice QP + 3, and the macroblocks with residual that follow take slice QP - 2, slice QP
    and slice QP + 2 in turn."""
    if number % 2 == 0:
        skipped = []
        for mb in mbs:
            out = Macroblock(mb.addr)
            out.skip = True
            out.qp = header.slice_qp
            skipped.append(out)
        return skipped
    first = Macroblock(mbs[0].addr)
    first.mb_type = P_L0_16X16
    first.use_skip_mv = True
    first.cbp = 1
    first.blocks = [(2, 0, 1, [(0, 1)]), (2, 1, 0, []), (2, 2, 0, []), (2, 3, 0, [])]
    first.qp = header.slice_qp + 3
    mbs[0] = first
    coded = [mb for mb in mbs[1:] if not mb.skip and not mb.pcm and (mb.cbp or mb.i16)]
    for count, mb in enumerate(coded):
        mb.qp = header.slice_qp + 2 * (count % 3 - 1)
    return mbs


def edit_alternate(number, header, mbs):
    """Every second macroblock becomes P_Skip; the others keep their large residual."""
    for position in range(1, len(mbs), 2):
        out = Macroblock(mbs[position].addr)
        out.skip = True
        out.qp = mbs[position].qp
        mbs[position] = out
    return mbs


def inter_16x16(mb, mv):
    out = Macroblock(mb.addr)
    out.mb_type = P_L0_16X16
    out.mvs = [mv]
    out.qp = mb.qp
    return out


def edit_damaged(number, header, mbs):
    """Values that end a slice as damaged: an mvd and a coefficient level with 17 ones in
    their Exp-Golomb prefix, an mb_qp_delta of -27, and an mvd in the first macroblock."""
    if number == 0:
        mbs[5] = inter_16x16(mbs[5], (1 << 21, 0))
    elif number == 1:
        mbs[3] = inter_16x16(mbs[3], (0, 0))
        mbs[3].cbp = 1
        mbs[3].blocks = [(2, 0, 1, [(0, 1 << 20)])]
    elif number == 2:
        mbs[4] = inter_16x16(mbs[4], (0, 0))
        mbs[4].cbp = 1
        mbs[4].blocks = [(2, 0, 1, [(0, 1)])]
        mbs[4].force_qp_delta = -27
    elif number == 3:
        mbs[0] = inter_16x16(mbs[0], (0, -(1 << 21)))
    return mbs


def edit_qp_damage(number, header, mbs):
    """mb_qp_delta +26 in the third macroblock of the first slice, the lowest value out of range."""
    if number == 0:
        mbs[2] = inter_16x16(mbs[2], (0, 0))
        mbs[2].cbp = 1
        mbs[2].blocks = [(2, 0, 1, [(0, 1)])]
        mbs[2].force_qp_delta = 26
    return mbs


def edit_convertible(number, header, mbs):
    """The second macroblock of every slice becomes P_L0_16x16 with reference 0, the P_Skip
    vector and no residual, which the chip makes P_Skip at any SKIP_THRESHOLD above 0."""
    if len(mbs) > 1:
        mbs[1] = inter_16x16(mbs[1], (0, 0))
        mbs[1].use_skip_mv = True
    return mbs


def block_motion(mb):
    """refIdx and vector of each 4x4 block (raster order) of a decoded macroblock."""
    if mb.intra:
        return [-1] * 16, [(0, 0)] * 16
    if mb.skip:
        return [0] * 16, [mb.mvs[0]] * 16
    refs = [0] * 16
    mvs = [(0, 0)] * 16
    for number, (x, y, width, height, slot, shape) in enumerate(mb.partitions()):
        for by in range(y, y + height):
            for bx in range(x, x + width):
                refs[by * 4 + bx] = mb.refs[slot]
                mvs[by * 4 + bx] = mb.mvs[number]
    return refs, mvs


def edit_skip_rules(number, header, mbs):
    """P_Skip wherever one neighbour has refIdx 0 and a zero vector while the median
    prediction is not zero, so that the P_Skip vector depends on the zero rule."""
    width = header.pic_width_mbs
    first = header.first_mb_in_slice
    motion = {mb.addr: block_motion(mb) for mb in mbs}
    for mb in mbs:
        addr = mb.addr
        left = motion.get(addr - 1) if addr % width and addr - 1 >= first else None
        above = motion.get(addr - width) if addr - width >= first else None
        if left is None or above is None or mb.intra:
            continue
        right = (motion.get(addr - width + 1)
                 if (addr + 1) % width and addr - width + 1 >= first else None)
        corner = motion.get(addr - width - 1) if addr % width and addr - width - 1 >= first else None
        a = (left[0][3], left[1][3])
        b = (above[0][12], above[1][12])
        c = (right[0][12], right[1][12]) if right else ((corner[0][15], corner[1][15]) if corner else (-1, (0, 0)))
        matches = [n for n in (a, b, c) if n[0] == 0]
        if len(matches) == 1:
            predicted = matches[0][1]
        else:
            predicted = tuple(median(a[1][k], b[1][k], c[1][k]) for k in range(2))
        zero_a = a[0] == 0 and a[1] == (0, 0)
        zero_b = b[0] == 0 and b[1] == (0, 0)
        if (zero_a or zero_b) and predicted != (0, 0):
            out = Macroblock(addr)
            out.skip = True
            out.qp = mb.qp
            mbs[mbs.index(mb)] = out
            motion[addr] = ([0] * 16, [(0, 0)] * 16)
    return mbs


LEVELS = (1, -1, 1, -1, 1, 2, 1, -3, 1, 4, -1, 7, 1, 20, -1, 2, 3, -1, 1, 1, 90)


def dense(count, shift=0):
    """Coefficients at every scan position below count, highest position first."""
    return [(position, LEVELS[(index + shift) % len(LEVELS)])
            for index, position in enumerate(reversed(range(count)))]


def chroma_blocks(seed):
    blocks = [(3, comp, 1, dense(1 + (comp + seed) % 4, seed)) for comp in range(2)]
    for idx in range(8):
        coded = (idx + seed) % 3 != 2
        blocks.append((4, idx, int(coded), dense(1 + (idx * 5 + seed) % 15, idx) if coded else []))
    return blocks


def edit_all_contexts(number, header, mbs):
    """Every fourth macroblock carries dense residual: Intra 16x16 with DC and AC blocks,
    inter 4x4 blocks, or inter 8x8 blocks, with every last position and level context."""
    for position, mb in enumerate(mbs):
        kind = position % 12
        seed = position + 7 * number
        if kind not in (1, 5, 9):
            continue
        out = Macroblock(mb.addr)
        out.qp = mb.qp
        if kind == 1:
            # I_16x16 with prediction mode 2 (DC), chroma cbp 2 and luma cbp 15
            out.mb_type = 5 + 1 + 2 + 4 * 2 + 12
            out.cbp = 0x2F
            out.blocks = [(0, 0, 1, dense(1 + seed % 16, seed))]
            for blk in range(16):
                coded = (blk + seed) % 4 != 3
                out.blocks.append((1, blk, int(coded), dense(1 + (blk * 7 + seed) % 15, blk) if coded else []))
        else:
            out.mb_type = P_L0_16X16
            out.mvs = [mb.mvs[0] if not mb.intra and mb.mvs else (0, 0)]
            out.cbp = 0x2F
            if kind == 5:
                out.blocks = [(2, blk, int((blk + seed) % 5 != 4), dense(1 + (blk * 3 + seed) % 16, blk))
                              for blk in range(16)]
                out.blocks = [(c, i, f, b if f else []) for c, i, f, b in out.blocks]
            else:
                out.t8x8 = 1
                out.blocks = [(5, b8, 1, dense(1 + (b8 * 17 + seed * 5) % 64, b8)) for b8 in range(4)]
        out.blocks += chroma_blocks(seed)
        mbs[position] = out
    return mbs


def edit_bin_dense(number, header, mbs):
    """P_L0_16x16 with CBP 0x2F in every macroblock, every luma level +1 or -1 and every chroma
    level 1, each vector 8 quarter samples to the right of the one before."""
    out = []
    for mb in mbs:
        dense_mb = inter_16x16(mb, (8 * (mb.addr + 1), 0))
        dense_mb.cbp = 0x2F
        dense_mb.blocks = [(2, blk, 1, [(position, 1 - 2 * ((blk + position) % 2)) for position in reversed(range(16))])
                           for blk in range(16)]
        dense_mb.blocks += [(3, comp, 1, [(position, 1) for position in reversed(range(4))]) for comp in range(2)]
        dense_mb.blocks += [(4, idx, 1, [(position, 1) for position in reversed(range(15))]) for idx in range(8)]
        out.append(dense_mb)
    return out


def with_zero_words(data):
    """cabac_zero_words after every P slice, as many as the bin limit of the standard (section
    7.4.2.10) needs with one picture per slice and 8-bit 4:2:0 samples."""
    stream = Stream(data)
    for index, rbsp, header in list(stream.slices()):
        decoded = decode_slice(rbsp, header, INIT_MN)
        pic_size = stream.sps[stream.pps[header.pps_id].sps_id].pic_width_in_mbs * \
            stream.sps[stream.pps[header.pps_id].sps_id].frame_height_in_mbs
        body = stream.units[index].body
        words = 0
        while 3 * decoded.bins > 32 * len(body) + 3 * 96 * pic_size:
            words += 1
            body = insert_emulation_prevention(rbsp + b"\x00\x00" * words) + b"\x03"
        stream.units[index].body = body
    return stream.data()


def insert_pps_into_b(data):
    """Repeat the PPS inside the first non-reference B picture (after its AUD)."""
    stream = Stream(data)
    pps = next(u for u in stream.units if u.nal_unit_type == 8)
    for index, unit in enumerate(stream.units):
        if unit.nal_unit_type == 1 and unit.nal_ref_idc == 0:
            aud = index - 1
            while stream.units[aud].nal_unit_type != 9:
                aud -= 1
            copy = type(pps)(b"\x00\x00\x00\x01", pps.body)
            stream.units.insert(aud + 1, copy)
            break
    return stream.data()


def build(folder):
    cases = {}

    # workload: one 1080-line picture, one slice per macroblock row, the detail in the top four
    # rows; the I picture is coded at QP 51 so that it stays small
    yuv = source(folder, "workload", {
        "inputs": ["color=c=gray:size=1920x1080:rate=25",
                   "testsrc2=size=1920x64:rate=25,noise=alls=8:allf=t:all_seed=7"],
        "complex": "[0][1]overlay=0:0:shortest=1,format=yuv420p"}, "1920x1080", 2)
    cases["workload"] = conform(x264(folder, yuv, "1920x1080", [
        "--bframes", "0", "--ref", "1", "--slices", "68", "--aq-mode", "0"],
        qpfile="0 I 51\n1 P 28\n"))

    # mixed: several slices, 8x8 transforms, three references, weighted prediction, B pictures
    yuv = source(folder, "main", {"inputs": ["testsrc2=size=320x240:rate=25"]}, "320x240", 8)
    cases["mixed_main"] = conform(x264(folder, yuv, "320x240", [
        "--bframes", "2", "--b-pyramid", "none", "--ref", "3", "--slices", "4", "--crf", "25",
        "--weightp", "2", "--keyint", "8", "--partitions", "all"]))

    # one slice per macroblock row on a narrower picture
    yuv = source(folder, "rows", {"inputs": ["mandelbrot=size=240x160:rate=25"]}, "240x160", 4)
    cases["mixed_rows"] = conform(x264(folder, yuv, "240x160", [
        "--bframes", "0", "--ref", "2", "--slice-max-mbs", "15", "--qp", "24", "--partitions", "all"]))

    # header fields: deblocking offsets, and memory management operations in P slices
    yuv = source(folder, "headers", {"inputs": ["testsrc2=size=176x144:rate=25"]}, "176x144", 5)
    cases["mixed_headers"] = with_marking(conform(x264(folder, yuv, "176x144", [
        "--bframes", "0", "--ref", "2", "--deblock", "-2:1", "--slices", "2", "--qp", "26"])))

    # the same slices with cabac_init_idc 1, 2 and 0 in turn
    cases["mixed_init_idc"] = with_init_idc(cases["mixed_main"], lambda number: (number + 1) % 3)

    # scene cuts inside P pictures, so that P slices hold many intra macroblocks
    yuv = source(folder, "cuts", {
        "inputs": ["smptebars=size=176x144:rate=25", "testsrc2=size=176x144:rate=25",
                   "mandelbrot=size=176x144:rate=25"],
        "complex": "[0]trim=end_frame=2[a];[1]trim=end_frame=2[b];[2]trim=end_frame=2[c];"
                   "[a][b][c]concat=n=3:v=1,format=yuv420p"}, "176x144", 6)
    cases["intra_p"] = conform(x264(folder, yuv, "176x144", [
        "--bframes", "0", "--scenecut", "0", "--slices", "3", "--crf", "22"]))
    cases["intra_p_init_idc"] = with_init_idc(cases["intra_p"], lambda number: 1 + number % 2)

    # P_Skip vectors decided by the zero rule rather than by the median
    cases["skip_rules"] = craft(cases["mixed_main"], edit_skip_rules)

    small = source(folder, "small", {"inputs": ["testsrc2=size=176x144:rate=25"]}, "176x144", 4)
    cases["mixed_mbaff"] = x264(folder, small, "176x144", ["--tff", "--bframes", "0", "--qp", "28"])
    cases["mixed_fake_interlaced"] = x264(folder, small, "176x144", [
        "--fake-interlaced", "--bframes", "0", "--qp", "28"])
    cases["mixed_10bit"] = x264(folder, small, "176x144", [
        "--output-depth", "10", "--bframes", "0", "--qp", "28"])

    # parameter-set ids 1 (kept by the parser) and 3 (beyond the stored SPS ids)
    cases["mixed_ids1"] = conform(x264(folder, small, "176x144", [
        "--sps-id", "1", "--bframes", "0", "--qp", "26", "--frames", "3"]))
    cases["mixed_ids3"] = conform(x264(folder, small, "176x144", [
        "--sps-id", "3", "--bframes", "0", "--qp", "26", "--frames", "3"]))

    # dense residual in every kind of block, with cabac_init_idc 0, 1 and 2 in turn
    base_contexts = conform(x264(folder, small, "176x144", [
        "--bframes", "0", "--ref", "1", "--slices", "3", "--qp", "28"]))
    cases["all_contexts"] = with_init_idc(craft(base_contexts, edit_all_contexts), lambda number: number % 3)

    # drop: non-reference B pictures with AUD and picture timing SEI, a PPS inside one of them
    data = x264(folder, small, "176x144", [
        "--bframes", "2", "--b-pyramid", "none", "--aud", "--pic-struct", "--qp", "30"])
    cases["drop"] = insert_pps_into_b(conform(data))

    # crafted P slices
    yuv = source(folder, "flat", {"inputs": ["testsrc2=size=176x144:rate=25"]}, "176x144", 3)
    base = conform(x264(folder, yuv, "176x144", [
        "--bframes", "0", "--ref", "1", "--qp", "30", "--aq-mode", "0", "--slices", "2"]))
    cases["pcm"] = craft(base, edit_pcm)
    cases["damaged_values"] = craft(base, edit_damaged)
    single = conform(x264(folder, yuv, "176x144", [
        "--bframes", "0", "--ref", "1", "--qp", "30", "--aq-mode", "0", "--no-deblock"]))
    cases["qp_rule"] = craft(single, edit_qp_rule)

    # a new slice QP at every one-row slice of a 1920x64 picture, all-skipped rows between
    # coded ones; x264's version SEI is left out to keep the bench case short
    yuv = source(folder, "strip", {"inputs": ["testsrc2=size=1920x64:rate=25,boxblur=6"]}, "1920x64", 2)
    strip = without_sei(conform(x264(folder, yuv, "1920x64", [
        "--bframes", "0", "--ref", "1", "--slice-max-mbs", "120", "--aq-mode", "0"],
        qpfile="0 I 51\n1 P 36\n")))
    cases["slice_qp"] = with_slice_qp(strip, lambda number: SLICE_QPS[number], edit_slice_qp)
    yuv = source(folder, "noise", {"inputs": ["testsrc2=size=176x144:rate=25,noise=alls=16:allf=t:all_seed=3"]},
                 "176x144", 2)
    noisy = conform(x264(folder, yuv, "176x144", ["--bframes", "0", "--aq-mode", "0"],
                         qpfile="0 I 40\n1 P 22\n"))
    cases["alternate"] = craft(noisy, edit_alternate)
    cases["damaged_qp"] = craft(base, edit_qp_damage)
    cases["rows_convertible"] = craft(cases["mixed_rows"], edit_convertible)

    # pictures one and two macroblocks wide, and a small picture whose P slice needs
    # cabac_zero_words to keep the bin limit; the I pictures are coded at QP 51 to stay small
    narrow = source(folder, "narrow", {"inputs": ["testsrc2=size=16x160:rate=25"]}, "16x160", 3)
    cases["narrow_1"] = without_sei(conform(x264(folder, narrow, "16x160", ["--bframes", "0", "--ref", "2"],
                                                 qpfile="0 I 51\n1 P 26\n2 P 26\n")))
    narrow = source(folder, "narrow2", {"inputs": ["testsrc2=size=32x96:rate=25"]}, "32x96", 3)
    cases["narrow_2"] = without_sei(conform(x264(folder, narrow, "32x96", ["--bframes", "0", "--ref", "2"],
                                                 qpfile="0 I 51\n1 P 26\n2 P 26\n")))
    tiny = source(folder, "tiny", {"inputs": ["testsrc2=size=48x32:rate=25"]}, "48x32", 2)
    tiny_stream = without_sei(conform(x264(folder, tiny, "48x32", ["--bframes", "0", "--ref", "1"],
                                           qpfile="0 I 51\n1 P 30\n")))
    cases["bin_dense"] = with_zero_words(craft(tiny_stream, edit_bin_dense))
    return cases


def main():
    with tempfile.TemporaryDirectory() as folder:
        cases = build(folder)
    for name, data in cases.items():
        with open(os.path.join(HERE, name + ".264"), "wb") as handle:
            handle.write(data)
        print("%-24s %7d bytes" % (name + ".264", len(data)))


if __name__ == "__main__":
    main()
