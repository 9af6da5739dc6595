import filecmp
import os
import tempfile

import pytest

from model.bitstream import split_annexb
from model.coot_trx import read_hex, packets_from_hex, read_regs, read_mid_regs, p_slices
from model.rewrite import decode_slice, rewrite_view, qp_of_coded
from model.sequencer import run, end_registers
from model.syntax import parse_sps, peek_slice_type
from model.bitstream import remove_emulation_prevention
from model.tables import INIT_MN
from model.write_vectors import (CASE_BUILDERS, LOAD, END, stream, packet, main as write_vectors, picture_bins,
                                 vcl_bytes)
from model.test_streams import ffmpeg_errors, compare_views

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(ROOT, "tb", "vectors")
SUFFIXES = ("in", "out", "regs", "bins", "midregs", "status", "pictures")


def load_case_stream(name):
    with open(os.path.join(ROOT, "tests", "cases", name + ".264"), "rb") as handle:
        return handle.read()


def case_files(name):
    return [os.path.join(VECTORS, "%s.%s.hex" % (name, suffix)) for suffix in SUFFIXES]


def run_case(name, keep_slices=False):
    files = case_files(name)
    packets = packets_from_hex(read_hex(files[0]))
    writes = read_regs(files[2])
    return packets, run(packets, writes, keep_slices=keep_slices, mid_writes=read_mid_regs(files[4]))


def slice_types(packet_data):
    types = []
    for unit in split_annexb(packet_data[1:])[1]:
        if unit.nal_unit_type in (1, 5):
            types.append(peek_slice_type(remove_emulation_prevention(unit.body))[1] % 5)
    return types


def pictures_of(packets, program=None):
    return [p for p in packets if p[0] >> 6 == 0 and (program is None or p[0] & 3 == program)]


def test_committed_vectors_are_current():
    with tempfile.TemporaryDirectory() as folder:
        write_vectors(["--out", folder])
        for name in CASE_BUILDERS:
            for suffix in SUFFIXES:
                fresh = os.path.join(folder, "%s.%s.hex" % (name, suffix))
                assert filecmp.cmp(fresh, os.path.join(VECTORS, "%s.%s.hex" % (name, suffix)),
                                   shallow=False), name + "." + suffix


@pytest.mark.parametrize("name", list(CASE_BUILDERS))
def test_vector_format(name):
    in_path, out_path, regs_path, bins_path, midregs_path, status_path, pictures_path = case_files(name)
    for path, width, end in ((in_path, 3, "fff"), (out_path, 3, "fff"), (regs_path, 10, "ffffffffff"),
                             (bins_path, 8, "ffffffff"), (midregs_path, 14, "ffffffffffffff"),
                             (status_path, 8, "ffffffff"), (pictures_path, 16, "ffffffffffffffff")):
        with open(path) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == "" and lines[-2] == end
        assert all(len(line) == width for line in lines[:-1])
    with open(in_path) as handle:
        assert int(handle.readline(), 16) & 0x100
    with open(bins_path) as handle:
        assert int(handle.readline(), 16) > 0
    with open(status_path) as handle:
        assert len(handle.read().split()) == 5
    total = len(read_hex(in_path))
    indices = [index for index, _, _ in read_mid_regs(midregs_path)]
    assert indices == sorted(indices) and all(0 < index < total for index in indices)


@pytest.mark.parametrize("name", list(CASE_BUILDERS))
def test_model_reproduces_expected_output(name):
    packets, (output, chip) = run_case(name)
    expected = packets_from_hex(read_hex(case_files(name)[1]))
    assert output == expected
    assert output[-1] == bytes([0x80])
    assert end_registers(chip) == read_hex(case_files(name)[5], 8)


def within_bin_limit(bins, data, allowance):
    """BinCountsInNALunits <= 32 / 3 * NumBytesInVclNALunits + RawMbBits * PicSizeInMbs / 32"""
    return 3 * bins <= 32 * vcl_bytes(data) + 3 * allowance


@pytest.mark.parametrize("name", list(CASE_BUILDERS))
def test_pictures_keep_bin_limit(name):
    # every input picture with P slices conforms, so every output picture must (section 7.4.2.10)
    packets, (output, chip) = run_case(name)
    for number, bins, allowance in picture_bins(packets):
        assert within_bin_limit(bins, packets[number], allowance), ("input", number)
    lines = read_hex(case_files(name)[6], 16)
    assert lines == [number << 48 | bins << 24 | allowance for number, bins, allowance in picture_bins(output)]
    for number, bins, allowance in picture_bins(output):
        assert within_bin_limit(bins, output[number], allowance), ("output", number, bins, vcl_bytes(output[number]))


def test_pcm_case_pictures():
    # pictures one and two macroblocks wide, and a picture that needs cabac_zero_words
    packets, (output, chip) = run_case("pcm", keep_slices=True)
    widths = {r.header.pic_width_mbs for r in chip.slice_reports}
    assert {1, 2, 11} <= widths
    dense = [r for r in chip.slice_reports if r.header.pic_width_mbs == 3]
    assert len(dense) == 1 and dense[0].decoded.bins > 9000
    assert b"\x00\x00\x03\x00\x00\x03" in pictures_of(packets)[-1]


@pytest.mark.parametrize("name", ["qp_rule", "alternate", "pcm", "passthrough"])
def test_case_output_decodes(name):
    packets, (output, chip) = run_case(name)
    assert chip.slices > 0
    assert ffmpeg_errors(b"".join(p[1:] for p in pictures_of(output))) is None


# the mixed case ends with ten packets that reuse SPS id 1, use slice groups or long count fields,
# and are sent without the I pictures that a decoder would need
MIXED_TAIL = 10


def test_mixed_programs_decode():
    packets, (output, chip) = run_case("mixed")
    assert chip.slices > 0
    head = pictures_of(output)[:-MIXED_TAIL]
    for program in range(4):
        stream = b"".join(p[1:] for p in pictures_of(head, program))
        assert stream, program
        assert ffmpeg_errors(stream) is None, program
    # kept pictures leave with their header byte and trailing zeros
    assert [p[0] for p in pictures_of(output)] == [p[0] for p in pictures_of(packets)]
    assert sum(1 for p in pictures_of(output) if p.endswith(b"\x00\x00")) >= 5


def test_qp_rule_slice_qp_changes_at_every_slice():
    # The last picture of the case has one slice per row of a 120 macroblock wide picture, with
    # slice QP 30, 34, 26 and 38. The all-skipped rows take a few bytes, so the next slice header
    # follows closely, and a slice started with the QP of its successor comes out wrong.
    packets, (output, chip) = run_case("qp_rule")
    stream_out = b"".join(p[1:] for p in pictures_of(output))
    assert ffmpeg_errors(stream_out) is None
    before = [found for found in p_slices(b"".join(p[1:] for p in pictures_of(packets)))
              if found[0].pic_width_mbs == 120]
    after = [found for found in p_slices(stream_out) if found[0].pic_width_mbs == 120]
    assert [header.first_mb_in_slice for header, _ in after] == [0, 120, 240, 360]
    assert [header.slice_qp for header, _ in before] == [30, 34, 26, 38]
    assert [header.slice_qp for header, _ in after] == [30, 34, 26, 38]

    for number, ((header, original), (_, rewritten)) in enumerate(zip(before, after)):
        assert original.error is None and rewritten.error is None
        expected = rewrite_view(original.macroblocks, 2)
        compare_views(expected, rewritten.macroblocks)
        mbs = original.macroblocks
        out = rewritten.macroblocks
        qp = header.slice_qp
        if number % 2 == 0:
            assert len(mbs) == 120 and all(mb.skip for mb in mbs + out)
            continue

        # a skip candidate at slice QP + 3 first, then slice QP - 2, slice QP and slice QP + 2
        qp_in = qp_of_coded(mbs)
        assert list(qp_in.values())[:4] == [qp + 3, qp - 2, qp, qp + 2]
        assert expected[0].converted and not mbs[0].skip
        kept = {mb.addr for mb in expected if not mb.skip}
        assert qp_of_coded(out) == {addr: value for addr, value in qp_in.items() if addr in kept}
        second = next(mb for mb in out[1:] if mb.qp_delta is not None)
        assert second.qp == qp - 2 and second.qp_delta == -2
        assert next(mb for mb in mbs[1:] if mb.qp_delta is not None).qp_delta == -5


def test_passthrough_output_equals_input():
    packets, (output, chip) = run_case("passthrough")
    assert chip.slices == 12 and chip.skipped == 0
    assert pictures_of(output) == pictures_of(packets)


def test_drop_policy():
    packets, (output, chip) = run_case("drop")
    inputs = pictures_of(packets)
    assert [p[0] for p in inputs] == [0x00, 0x00, 0x20, 0x20, 0x01, 0x01, 0x21, 0x21, 0x02, 0x02]
    assert not any(p[0] >> 6 == 3 for p in output)
    assert output[-1] == bytes([0x80])

    # each CONTROL write halfway into a picture counts from the next picture: TRANSRATE off inside
    # the I picture leaves the P picture untouched, the policy switched off inside the first B
    # picture still drops it and keeps the second, and switched on inside the second keeps it
    assert [p[0] for p in output] == [0x00, 0x00, 0x30, 0x20, 0x01, 0x01, 0x31, 0x02, 0x02, 0x80]
    assert output[1] == inputs[1] and output[3] == inputs[3]
    assert output[5] != inputs[5]

    # TRANSRATE switched off halfway into the first P picture of program 2 still transrates all
    # four of its slices, each of which loses a macroblock to P_Skip, and switched on halfway
    # into the second leaves all of that picture as it came
    slices_in = [u for u in split_annexb(inputs[-2][1:])[1] if u.nal_unit_type == 1]
    slices_out = [u for u in split_annexb(pictures_of(output)[-2][1:])[1] if u.nal_unit_type == 1]
    assert len(slices_in) == len(slices_out) == 4
    assert all(a.body != b.body for a, b in zip(slices_in, slices_out))
    assert pictures_of(output)[-1] == inputs[-1]
    assert chip.slices == 5 and chip.skipped >= 4
    for parameter_only in (output[2], output[6]):
        assert [u.nal_unit_type for u in split_annexb(parameter_only[1:])[1]] == [8]

    # without the writes the policy drops all four B pictures
    plain, _ = run(packets, read_regs(case_files("drop")[2]))
    assert [p[0] for p in plain] == [0x00, 0x00, 0x30, 0x01, 0x01, 0x31, 0x02, 0x02, 0x80]

    # the remultiplexer puts the parameter sets after the next delimiter of the same program
    streams = {0: b"", 1: b""}
    pending = {0: b"", 1: b""}
    for p in output[:-3]:
        program = p[0] & 3
        if p[0] & 0x10:
            pending[program] = p[1:]
            continue
        body = p[1:]
        if pending[program]:
            aud = split_annexb(body)[1][0]
            assert aud.nal_unit_type == 9
            cut = len(aud.prefix) + len(aud.body)
            body = body[:cut] + pending[program] + body[cut:]
            pending[program] = b""
        streams[program] += body
    for program in streams:
        assert ffmpeg_errors(streams[program]) is None, program


def test_damaged_slices_end_after_last_complete_macroblock():
    packets, (output, chip) = run_case("damaged", keep_slices=True)
    assert chip.status & 0x2 and chip.interrupt
    errors = [r for r in chip.slice_reports if r.decoded.error]
    kinds = {r.decoded.error for r in errors}
    assert {"end", "address", "ref_idx_l0", "mb_qp_delta", "Exp-Golomb prefix"} <= kinds
    assert any(not r.decoded.macroblocks for r in errors)
    assert any(r.decoded.error == "end" and r.decoded.macroblocks[0].pcm for r in errors)
    # the slice cut inside the samples of its second I_PCM macroblock keeps what precedes it
    intact = p_slices(load_case_stream("pcm"))[0][1].macroblocks
    second_pcm = [index for index, mb in enumerate(intact) if mb.pcm][1]
    cut = [r for r in errors if r.program == 1 and r.header.pic_width_mbs == 11]
    assert len(cut) == 1 and cut[0].decoded.error == "end"
    assert len(cut[0].decoded.macroblocks) == second_pcm
    truncated = [r for r in errors if r.program == 0 and r.decoded.error == "end"]
    assert truncated and all(r.decoded.macroblocks for r in truncated)

    for report in chip.slice_reports:
        again = decode_slice(report.rbsp_out, report.header, INIT_MN)
        assert again.error is None
        expected = report.output_macroblocks
        if not expected:
            assert len(again.macroblocks) == 1 and again.macroblocks[0].skip
            assert again.macroblocks[0].addr == report.header.first_mb_in_slice
        else:
            compare_views(expected, again.macroblocks)

    # every picture packet leaves, and the two before the load leave unchanged
    assert len(pictures_of(output)) == len(pictures_of(packets))
    assert pictures_of(output)[:2] == pictures_of(packets)[:2]

    # a short load leaves the next picture untouched; a long one works
    assert chip.status & 0x8 and chip.status & 0x1
    assert pictures_of(output)[-2] == pictures_of(packets)[-2]
    _, before = run(packets[:-2], read_regs(case_files("damaged")[2]))
    assert chip.slices - before.slices == 4


def test_damaged_status_checks():
    # STATUS is read and cleared before and after the slice with mb_qp_delta +26, then after
    # each parameter set with a field out of range, which must fail
    checks = [data for _, address, data in read_mid_regs(case_files("damaged")[4]) if address == 0x0C]
    assert len(checks) == 7
    assert checks[1] & 0x12 == 0x02
    assert all(data & 0x10 for data in checks[2:])


def test_workload_case():
    packets, (output, chip) = run_case("workload", keep_slices=True)
    assert packets[0] == LOAD and packets[-1] == END and len(packets) == 3
    units = split_annexb(packets[1][1:])[1]
    assert [u.nal_unit_type for u in units] == [7, 8, 1, 1, 1]
    assert slice_types(packets[1]) == [0, 0, 0]
    assert chip.slices == 3
    assert all(r.header.pic_width_mbs == 120 and len(r.decoded.macroblocks) == 120 for r in chip.slice_reports)
    assert 150 < chip.bins / 360 < 175
    sizes = sum(len(r.rbsp_out) for r in chip.slice_reports)
    assert 5000 < sizes < 7000
    for report in chip.slice_reports:
        again = decode_slice(report.rbsp_out, report.header, INIT_MN)
        compare_views(rewrite_view(report.decoded.macroblocks, 12), again.macroblocks)

    # the same slices inside the whole stream, behind its I picture, leave alike and decode in ffmpeg
    intra, inter = stream("workload")
    whole, _ = run([LOAD, packet(intra), packet(inter), END], read_regs(case_files("workload")[2]))
    slices_out = [u for u in split_annexb(output[0][1:])[1] if u.nal_unit_type == 1]
    slices_whole = [u for u in split_annexb(whole[1][1:])[1] if u.nal_unit_type == 1]
    assert [u.body for u in slices_out] == [u.body for u in slices_whole[:3]]
    assert ffmpeg_errors(b"".join(p[1:] for p in pictures_of(whole))) is None


def test_mixed_content():
    packets, (output, chip) = run_case("mixed", keep_slices=True)
    inputs = pictures_of(packets)
    assert {p[0] & 3 for p in inputs} == {0, 1, 2, 3}
    types = [t for p in inputs for t in slice_types(p)]
    assert 2 in types and 1 in types
    assert any(1 in slice_types(p) for p in pictures_of(output))

    # parameter sets: MBAFF, 10 bits, and SPS id 0 reused by several programs
    sets = {}
    for p in inputs:
        for unit in split_annexb(p[1:])[1]:
            if unit.nal_unit_type == 7:
                sps = parse_sps(remove_emulation_prevention(unit.body))
                sets.setdefault(p[0] & 3, []).append(sps)
    every = [sps for found in sets.values() for sps in found]
    assert any(sps.mb_adaptive_frame_field_flag for sps in every)
    assert any(sps.bit_depth_luma == 10 for sps in every)
    assert sum(1 for found in sets.values() if any(sps.sps_id == 0 for sps in found)) >= 3

    # transrated slices with 8x8 transforms and a third reference
    macroblocks = [mb for r in chip.slice_reports for mb in r.decoded.macroblocks if not mb.skip]
    assert any(mb.t8x8 for mb in macroblocks)
    assert any(not mb.intra and max(mb.refs) >= 2 for mb in macroblocks)
    assert {r.header.cabac_init_idc for r in chip.slice_reports} == {0, 1, 2}


def test_mixed_tail():
    packets, (output, chip) = run_case("mixed")
    inputs = pictures_of(packets)[-MIXED_TAIL:]
    outputs = pictures_of(output)[-MIXED_TAIL:]
    assert [p[0] for p in inputs] == [0, 1, 2, 3, 0, 1, 2, 3, 1, 2]

    # SPS id 1 in every program, 8-bit in programs 0 and 3 and 10-bit in programs 1 and 2
    depths = []
    for p in inputs[:4]:
        units = split_annexb(p[1:])[1]
        found = [parse_sps(remove_emulation_prevention(u.body)) for u in units if u.nal_unit_type == 7]
        assert [sps.sps_id for sps in found] == [1]
        depths.append(found[0].bit_depth_luma)
    assert depths == [8, 10, 10, 8]

    # only the P pictures of programs 0 and 3 change, and the slice groups picture passes
    assert inputs[:4] == outputs[:4]
    assert [inputs[i] != outputs[i] for i in range(4, 9)] == [True, False, False, True, False]

    # the long count fields need emulation prevention in every slice header, and the slices are transrated
    units = split_annexb(outputs[9][1:])[1]
    slices = [u for u in units if u.nal_unit_type == 1]
    assert slices and all(b"\x00\x00\x03" in u.body[:12] for u in slices)
    assert inputs[9] != outputs[9]
