#!/usr/bin/env python3
"""Slice tokens and expected bin traces and records of a stream, for the decoder unit bench."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.bitstream import split_annexb, remove_emulation_prevention  # noqa: E402
from model.cabac import format_trace  # noqa: E402
from model.rewrite import decode_slice, records  # noqa: E402
from model.syntax import (peek_slice_type, parse_sps, parse_pps, parse_slice_header,  # noqa: E402
                          transratable, slice_params)
from model.tables import INIT_MN, CONTEXTS  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stream")
    parser.add_argument("folder")
    parser.add_argument("--slices", type=int, default=0, help="at most this many slices (0: all)")
    parser.add_argument("--cut", type=int, default=0, help="drop this many bytes from the end of each slice")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    with open(args.stream, "rb") as handle:
        stream = handle.read()
    sps_table = {}
    pps_table = {}
    tokens = []
    traces = []
    words = []
    stub_words = []
    count = 0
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
            if args.cut:
                rbsp = rbsp[:-args.cut]
            header = parse_slice_header(rbsp, kind, unit.nal_ref_idc, sps, pps)
            decoded = decode_slice(rbsp, header, INIT_MN, trace=True)
            tokens.append("0%016x" % slice_params(header))
            tokens.extend("1%016x" % byte for byte in rbsp[header.data_offset:])
            tokens.append("2%016x" % 0)
            traces.append(format_trace([entry for entry in decoded.trace if entry[1] is not None]))
            words.extend(records(header, decoded))
            for mb in decoded.macroblocks:
                mb.mvs = list(mb.mvds)
            stub_words.extend(records(header, decoded))
            count += 1
            if args.slices and count == args.slices:
                break

    with open(os.path.join(args.folder, "tokens.hex"), "w") as handle:
        handle.write("\n".join(tokens) + "\n")
    with open(os.path.join(args.folder, "count.txt"), "w") as handle:
        handle.write("%d\n" % len(tokens))
    with open(os.path.join(args.folder, "expected.bins"), "w") as handle:
        for number, trace in enumerate(traces):
            for line in trace.splitlines():
                fields = line.split()
                handle.write("%d %s %s %s %s\n" % (number, fields[1], fields[2], fields[3], fields[4]))
    with open(os.path.join(args.folder, "expected.records"), "w") as handle:
        handle.write("".join("%08x\n" % word for word in words))
    # the bench's vector reconstruction returns each vector difference as the vector
    with open(os.path.join(args.folder, "expected_stub.records"), "w") as handle:
        handle.write("".join("%08x\n" % word for word in stub_words))
    with open(os.path.join(args.folder, "init.hex"), "w") as handle:
        for ctx in range(CONTEXTS):
            value = 0
            for column in range(4):
                m, n = INIT_MN[column][ctx]
                value = (value << 16) | ((m & 0xFF) << 8) | (n & 0xFF)
            handle.write("%016x\n" % value)
    print("slices %d tokens %d bins %d words %d" % (count, len(tokens), sum(t.count("\n") for t in traces), len(words)))


if __name__ == "__main__":
    main()
