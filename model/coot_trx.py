"""Reference model of the Coot-TRX transrater: command line and stream helpers."""

import argparse
import sys

from .bitstream import split_annexb, remove_emulation_prevention
from .sequencer import run
from .syntax import peek_slice_type, parse_sps, parse_pps, parse_slice_header, transratable
from .tables import init_load_bytes, INIT_MN


def read_hex(path, width=3):
    """Bytes and start flags of a vector file (bit 8 = start), up to the end marker."""
    items = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            value = int(text, 16)
            if value == (1 << (4 * width)) - 1:
                break
            items.append(value)
    return items


def packets_from_hex(items):
    packets = []
    for value in items:
        if value & 0x100 or not packets:
            packets.append(bytearray())
        packets[-1].append(value & 0xFF)
    return [bytes(packet) for packet in packets]


def hex_lines(packets):
    lines = []
    for packet in packets:
        for index, byte in enumerate(packet):
            lines.append("%03x" % ((0x100 if index == 0 else 0) | byte))
    lines.append("fff")
    return "\n".join(lines) + "\n"


def read_regs(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            value = int(text, 16)
            if value == 0xFFFFFFFFFF:
                break
            writes.append((value >> 32, value & 0xFFFFFFFF))
    return writes


def read_mid_regs(path):
    """(input byte index, address, data) of each mid-traffic write, up to the end marker."""
    writes = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            value = int(text, 16)
            if value == (1 << 56) - 1:
                break
            writes.append((value >> 40, (value >> 32) & 0xFF, value & 0xFFFFFFFF))
    return writes


def pictures(stream):
    """Split an Annex B stream into access units (lists of start-code-prefixed NAL units)."""
    leading, units, trailing = split_annexb(stream)
    groups = []
    current = []
    seen_slice = False
    for unit in units:
        kind = unit.nal_unit_type
        starts = False
        if kind == 9:
            starts = True
        elif kind in (6, 7, 8) and seen_slice:
            starts = True
        elif kind in (1, 5) and seen_slice:
            peek = peek_slice_type(remove_emulation_prevention(unit.body))
            if peek is not None and peek[0] == 0:
                starts = True
        if starts and current:
            groups.append(current)
            current = []
            seen_slice = False
        current.append(unit)
        if kind in (1, 5):
            seen_slice = True
    if current:
        groups.append(current)
    return groups


def picture_packet(units, program=0, nonref=None):
    if nonref is None:
        nonref = all(unit.nal_ref_idc == 0 for unit in units if unit.nal_unit_type in (1, 5))
    header = (program & 3) | (0x20 if nonref else 0)
    return bytes([header]) + b"".join(unit.prefix + unit.body for unit in units)


def stream_packets(stream, program=0, load=True, end=True):
    packets = [bytes([0x40]) + init_load_bytes()] if load else []
    packets += [picture_packet(units, program) for units in pictures(stream)]
    if end:
        packets.append(bytes([0x80]))
    return packets


def transrate_stream(stream, threshold=0, dump_dir=None, keep_slices=False, transrate=True):
    """Transrate a raw Annex B stream (one program); returns (output stream, chip)."""
    control = 0x2 if transrate else 0x0
    output, chip = run(stream_packets(stream), [(0x04, control), (0x08, threshold)],
                       dump_dir=dump_dir, keep_slices=keep_slices)
    body = b"".join(packet[1:] for packet in output if packet[0] >> 6 == 0)
    return body, chip


def p_slices(stream, sets=INIT_MN):
    """Decode every transratable P slice of a one-program stream: (header, decoded slice)."""
    from .rewrite import decode_slice
    sps_table = {}
    pps_table = {}
    found = []
    for unit in split_annexb(stream)[1]:
        rbsp = remove_emulation_prevention(unit.body)
        kind = unit.nal_unit_type
        if kind == 7:
            sps = parse_sps(rbsp)
            sps_table[sps.sps_id] = sps
        elif kind == 8:
            pps = parse_pps(rbsp)
            pps_table[pps.pps_id] = pps
        elif kind in (1, 5):
            first, slice_type, pps_id = peek_slice_type(rbsp)
            if slice_type % 5 != 0:
                continue
            pps = pps_table[pps_id]
            sps = sps_table[pps.sps_id]
            if not transratable(sps, pps):
                continue
            header = parse_slice_header(rbsp, kind, unit.nal_ref_idc, sps, pps)
            found.append((header, decode_slice(rbsp, header, sets)))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Coot-TRX reference model")
    parser.add_argument("input", help="Annex B stream, or CASE.in.hex with --hex")
    parser.add_argument("-o", "--output", help="output stream (or .out.hex with --hex)")
    parser.add_argument("--hex", action="store_true", help="input is a bench vector file")
    parser.add_argument("--regs", help="CASE.regs.hex with --hex")
    parser.add_argument("--midregs", help="CASE.midregs.hex with --hex")
    parser.add_argument("--threshold", type=int, default=0, help="SKIP_THRESHOLD for a raw stream")
    parser.add_argument("--dump", help="folder for bin traces and syntax buffer records")
    args = parser.parse_args(argv)

    if args.hex:
        packets = packets_from_hex(read_hex(args.input))
        writes = read_regs(args.regs) if args.regs else []
        mid_writes = read_mid_regs(args.midregs) if args.midregs else []
        output, chip = run(packets, writes, dump_dir=args.dump, mid_writes=mid_writes)
        text = hex_lines(output)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text)
    else:
        with open(args.input, "rb") as handle:
            stream = handle.read()
        body, chip = transrate_stream(stream, args.threshold, dump_dir=args.dump)
        if args.output:
            with open(args.output, "wb") as handle:
                handle.write(body)
    print("slices %d skipped %d bins %d status 0x%02x" % (chip.slices, chip.skipped, chip.bins, chip.status))
    return 0


if __name__ == "__main__":
    sys.exit(main())
