"""Parameter sets and slice headers (standard sections 7.3.2.1, 7.3.2.2 and 7.3.3)."""

from .bitstream import BitReader, ReadPastEnd

HIGH_PROFILES = (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135)

SPS_IDS = 2
PPS_IDS = 4


class ParseError(Exception):
    pass


class Sps:
    pass


class Pps:
    pass


class SliceHeader:
    pass


def _scaling_list(reader, size):
    last = 8
    following = 8
    for _ in range(size):
        if following != 0:
            delta = reader.se()
            if not -128 <= delta <= 127:
                raise ParseError("delta_scale")
            following = (last + delta + 256) % 256
        last = last if following == 0 else following


def parse_sps(rbsp):
    reader = BitReader(rbsp, 8)
    sps = Sps()
    try:
        sps.profile_idc = reader.bits(8)
        reader.bits(8)
        sps.level_idc = reader.bits(8)
        sps.sps_id = reader.ue()
        if sps.sps_id > 31:
            raise ParseError("seq_parameter_set_id")
        sps.chroma_format_idc = 1
        sps.separate_colour_plane_flag = 0
        sps.bit_depth_luma = 8
        sps.bit_depth_chroma = 8
        if sps.profile_idc in HIGH_PROFILES:
            sps.chroma_format_idc = reader.ue()
            if sps.chroma_format_idc > 3:
                raise ParseError("chroma_format_idc")
            if sps.chroma_format_idc == 3:
                sps.separate_colour_plane_flag = reader.bit()
            sps.bit_depth_luma = 8 + reader.ue()
            if sps.bit_depth_luma > 14:
                raise ParseError("bit_depth_luma_minus8")
            sps.bit_depth_chroma = 8 + reader.ue()
            if sps.bit_depth_chroma > 14:
                raise ParseError("bit_depth_chroma_minus8")
            reader.bit()
            if reader.bit():
                for index in range(8 if sps.chroma_format_idc != 3 else 12):
                    if reader.bit():
                        _scaling_list(reader, 16 if index < 6 else 64)
        sps.log2_max_frame_num = reader.ue() + 4
        sps.pic_order_cnt_type = reader.ue()
        sps.log2_max_poc_lsb = 0
        sps.delta_pic_order_always_zero_flag = 0
        if sps.pic_order_cnt_type == 0:
            sps.log2_max_poc_lsb = reader.ue() + 4
        elif sps.pic_order_cnt_type == 1:
            sps.delta_pic_order_always_zero_flag = reader.bit()
            reader.se()
            reader.se()
            cycle = reader.ue()
            if cycle > 255:
                raise ParseError("num_ref_frames_in_pic_order_cnt_cycle")
            for _ in range(cycle):
                reader.se()
        elif sps.pic_order_cnt_type != 2:
            raise ParseError("pic_order_cnt_type")
        if sps.log2_max_frame_num > 16 or sps.log2_max_poc_lsb > 16:
            raise ParseError("log2 fields")
        sps.max_num_ref_frames = reader.ue()
        reader.bit()
        sps.pic_width_in_mbs = reader.ue() + 1
        sps.pic_height_in_map_units = reader.ue() + 1
        sps.frame_mbs_only_flag = reader.bit()
        sps.mb_adaptive_frame_field_flag = 0 if sps.frame_mbs_only_flag else reader.bit()
        sps.direct_8x8_inference_flag = reader.bit()
    except (ReadPastEnd, ValueError) as error:
        raise ParseError(str(error))
    sps.frame_height_in_mbs = (2 - sps.frame_mbs_only_flag) * sps.pic_height_in_map_units
    sps.chroma_array_type = 0 if sps.separate_colour_plane_flag else sps.chroma_format_idc
    return sps


def parse_pps(rbsp):
    reader = BitReader(rbsp, 8)
    pps = Pps()
    try:
        pps.pps_id = reader.ue()
        pps.sps_id = reader.ue()
        if pps.pps_id > 255 or pps.sps_id > 31:
            raise ParseError("parameter set id")
        pps.entropy_coding_mode_flag = reader.bit()
        pps.bottom_field_pic_order_in_frame_present_flag = reader.bit()
        pps.num_slice_groups = reader.ue() + 1
        if pps.num_slice_groups > 8:
            raise ParseError("num_slice_groups_minus1")
        if pps.num_slice_groups > 1:
            # slice groups are never transrated, so the rest of the set is not needed
            pps.complete = False
            return pps
        pps.num_ref_idx_l0_default_active = reader.ue() + 1
        pps.num_ref_idx_l1_default_active = reader.ue() + 1
        pps.weighted_pred_flag = reader.bit()
        pps.weighted_bipred_idc = reader.bits(2)
        pps.pic_init_qp = 26 + reader.se()
        if not 0 <= pps.pic_init_qp <= 51:
            raise ParseError("pic_init_qp_minus26")
        reader.se()
        reader.se()
        pps.deblocking_filter_control_present_flag = reader.bit()
        pps.constrained_intra_pred_flag = reader.bit()
        pps.redundant_pic_cnt_present_flag = reader.bit()
        pps.transform_8x8_mode_flag = 0
        if reader.more_rbsp_data():
            pps.transform_8x8_mode_flag = reader.bit()
    except (ReadPastEnd, ValueError) as error:
        raise ParseError(str(error))
    if pps.num_ref_idx_l0_default_active > 32:
        raise ParseError("num_ref_idx_l0_default_active_minus1")
    if pps.num_ref_idx_l1_default_active > 32:
        raise ParseError("num_ref_idx_l1_default_active_minus1")
    pps.complete = True
    return pps


def transratable(sps, pps):
    return (sps.frame_mbs_only_flag == 1 and sps.chroma_format_idc == 1
            and sps.separate_colour_plane_flag == 0
            and sps.bit_depth_luma == 8 and sps.bit_depth_chroma == 8
            and sps.pic_width_in_mbs <= 120 and sps.frame_height_in_mbs <= 68
            and pps.entropy_coding_mode_flag == 1 and pps.num_slice_groups == 1 and pps.complete)


def parse_slice_header(rbsp, nal_unit_type, nal_ref_idc, sps, pps, reader=None):
    """Slice header of a P slice in a frame-only CABAC stream. Returns the header with
    data_offset (byte offset of slice data in the RBSP, after cabac_alignment_one_bit)."""
    reader = reader or BitReader(rbsp, 8)
    header = SliceHeader()
    try:
        header.first_mb_in_slice = reader.ue()
        header.slice_type = reader.ue()
        header.pps_id = reader.ue()
        header.frame_num = reader.bits(sps.log2_max_frame_num)
        if nal_unit_type == 5:
            header.idr_pic_id = reader.ue()
        if sps.pic_order_cnt_type == 0:
            reader.bits(sps.log2_max_poc_lsb)
            if pps.bottom_field_pic_order_in_frame_present_flag:
                reader.se()
        if sps.pic_order_cnt_type == 1 and not sps.delta_pic_order_always_zero_flag:
            reader.se()
            if pps.bottom_field_pic_order_in_frame_present_flag:
                reader.se()
        if pps.redundant_pic_cnt_present_flag:
            header.redundant_pic_cnt = reader.ue()
        header.num_ref_idx_l0_active = pps.num_ref_idx_l0_default_active
        if reader.bit():
            header.num_ref_idx_l0_active = reader.ue() + 1
        # frame slices only, so 0 to 15
        if header.num_ref_idx_l0_active > 16:
            raise ParseError("num_ref_idx_l0_active_minus1")

        # ref_pic_list_modification
        if reader.bit():
            while True:
                idc = reader.ue()
                if idc == 3:
                    break
                if idc > 3:
                    raise ParseError("modification_of_pic_nums_idc")
                reader.ue()

        # pred_weight_table
        if pps.weighted_pred_flag:
            reader.ue()
            if sps.chroma_array_type != 0:
                reader.ue()
            for _ in range(header.num_ref_idx_l0_active):
                if reader.bit():
                    reader.se()
                    reader.se()
                if sps.chroma_array_type != 0 and reader.bit():
                    for _ in range(4):
                        reader.se()

        # dec_ref_pic_marking
        if nal_ref_idc != 0:
            if nal_unit_type == 5:
                reader.bit()
                reader.bit()
            else:
                header.marking_bit = reader.position
            if nal_unit_type != 5 and reader.bit():
                while True:
                    operation = reader.ue()
                    if operation == 0:
                        break
                    if operation > 6:
                        raise ParseError("memory_management_control_operation")
                    if operation in (1, 3):
                        reader.ue()
                    if operation == 2:
                        reader.ue()
                    if operation in (3, 6):
                        reader.ue()
                    if operation == 4:
                        reader.ue()

        header.init_idc_bits = reader.position
        header.cabac_init_idc = reader.ue()
        header.init_idc_bits = (header.init_idc_bits, reader.position)
        if header.cabac_init_idc > 2:
            raise ParseError("cabac_init_idc")
        header.slice_qp = pps.pic_init_qp + reader.se()
        if not 0 <= header.slice_qp <= 51:
            raise ParseError("slice_qp_delta")
        if pps.deblocking_filter_control_present_flag:
            idc = reader.ue()
            if idc > 2:
                raise ParseError("disable_deblocking_filter_idc")
            if idc != 1:
                reader.se()
                reader.se()
        header.header_bits = reader.position
        while not reader.byte_aligned():
            if reader.bit() != 1:
                raise ParseError("cabac_alignment_one_bit")
    except (ReadPastEnd, ValueError) as error:
        raise ParseError(str(error))
    header.data_offset = reader.position >> 3
    header.pic_width_mbs = sps.pic_width_in_mbs
    header.pic_size_mbs = sps.pic_width_in_mbs * sps.frame_height_in_mbs
    header.transform_8x8_mode = pps.transform_8x8_mode_flag
    header.constrained_intra_pred = pps.constrained_intra_pred_flag
    if header.first_mb_in_slice >= header.pic_size_mbs:
        raise ParseError("first_mb_in_slice")
    return header


def peek_slice_type(rbsp):
    """first_mb_in_slice, slice_type and pic_parameter_set_id, or None when unreadable or out of
    range. Reading stops after a slice_type other than P, with pic_parameter_set_id None."""
    reader = BitReader(rbsp, 8)
    try:
        first_mb = reader.ue()
        slice_type = reader.ue()
        if slice_type > 9:
            return None
        if slice_type not in (0, 5):
            return first_mb, slice_type, None
        pps_id = reader.ue()
        if pps_id > 255:
            return None
        return first_mb, slice_type, pps_id
    except (ReadPastEnd, ValueError):
        return None


def parameter_set_id(rbsp, nal_unit_type):
    """seq_parameter_set_id of an SPS or pic_parameter_set_id of a PPS, or None."""
    reader = BitReader(rbsp, 32 if nal_unit_type == 7 else 8)
    try:
        return reader.ue()
    except (ReadPastEnd, ValueError):
        return None


def slice_params(header):
    """The 64-bit PARAMS word of the parser to decoder slice stream."""
    return (header.slice_qp
            | header.cabac_init_idc << 6
            | header.first_mb_in_slice << 8
            | (header.num_ref_idx_l0_active - 1) << 21
            | header.pic_width_mbs << 26
            | header.pic_size_mbs << 33
            | header.transform_8x8_mode << 46)
