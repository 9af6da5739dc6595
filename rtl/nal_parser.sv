// Stream parser. It routes every byte of the tokenizer: pass-through bytes and
// the header bytes of transrated slices go to the side queue unchanged (RAW
// items), and slice data goes to the decoder with emulation prevention removed.
// A header byte is forwarded only after nal_parser_syntax has read it, so the
// byte after the header is known to be slice data, and the sequencer's zero
// count over the RAW bytes then places emulation prevention in front of the
// encoder's first bytes. Load packets are written into the initialization
// memory. The stream hold is registered once more here, because it reaches
// every routing decision, and it is kept twice: flush clears the state, and its
// inverse stream_open, which synthesis cannot merge with it, goes to the routing
// alone. The sequencer drops whatever the parser sends in that one late cycle,
// as it drops everything up to the next fresh header. After the END of a
// transrated slice the parser waits for the decoder's bin count and sends the
// slice's figure, 3 x bins - 32 x bytes of its slice data, to the side queue
// as four FIGURE items, from which the sequencer adds cabac_zero_words.
module nal_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_flush,

  input  logic        drop_nonref,
  input  logic        transrate_enable,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_start,
  output logic        in_pop,

  output logic        side_push,
  output logic [10:0] side_data,
  input  logic        side_full,

  output logic        slice_valid,
  input  logic        slice_ready,
  output logic [1:0]  slice_kind,
  output logic [63:0] slice_word,

  output logic        load_request,
  input  logic        load_grant,
  output logic        load_enable,
  output logic        load_write,
  output logic [8:0]  load_address,
  output logic [63:0] load_write_data,

  input  logic        slice_left,

  input  logic [25:0] decoder_bins_times_three,
  input  logic        decoder_bins_final,

  input  logic        init_loaded,
  output logic        load_begin,
  output logic        load_complete,
  output logic        picture_received,
  output logic        slice_transrated,
  output logic        ref_mismatch,
  output logic        init_short,
  output logic        parse_error
);

  import trx_pkg::*;

  // token kinds, as in nal_parser_tokenizer
  localparam logic [2:0] TOKEN_HEADER  = 3'd0;
  localparam logic [2:0] TOKEN_START   = 3'd1;
  localparam logic [2:0] TOKEN_BYTE    = 3'd2;
  localparam logic [2:0] TOKEN_EP      = 3'd3;
  localparam logic [2:0] TOKEN_OUTSIDE = 3'd4;
  localparam logic [2:0] TOKEN_END     = 3'd5;
  localparam logic [2:0] TOKEN_LOAD    = 3'd6;

  // packet kinds
  localparam logic [1:0] PACKET_NONE    = 2'd0;
  localparam logic [1:0] PACKET_PICTURE = 2'd1;
  localparam logic [1:0] PACKET_LOAD    = 2'd2;

  // NAL unit handling
  localparam logic [2:0] NAL_OUTSIDE = 3'd0;
  localparam logic [2:0] NAL_HEAD    = 3'd1;
  localparam logic [2:0] NAL_RAW     = 3'd2;
  localparam logic [2:0] NAL_DROP    = 3'd3;
  localparam logic [2:0] NAL_PARSE   = 3'd4;
  localparam logic [2:0] NAL_DATA    = 3'd5;
  localparam logic [2:0] NAL_FIGURE  = 3'd6;

  localparam int LOAD_BYTES = 8 * CONTEXTS;

  // tokenizer
  logic        token_valid;
  logic        token_ready;
  logic [2:0]  token_kind;
  logic [7:0]  token_byte;
  logic [15:0] token_zeros;

  // token being worked on
  logic        current_valid;
  logic [2:0]  current_kind;
  logic [7:0]  current_byte;
  logic [15:0] zeros_left;
  logic        zero_unit;
  logic [7:0]  unit_byte;
  logic        advance;

  // packet context
  logic [1:0]  packet_kind;
  logic        picture_kept;
  logic        picture_transrate;
  logic        nonref;
  logic [1:0]  program_index;
  logic [7:0]  header_byte;
  logic        parameter_header_sent;
  logic        fresh_pending;

  // NAL unit context
  logic [2:0]  nal_mode;
  logic        nal_kept;
  logic        parse_slice;
  logic [15:0] start_zeros;
  logic        start_zero_left;
  logic [1:0]  head_phase;
  logic [23:0] data_bytes;
  logic        data_byte_step;
  logic [2:0]  figure_step;
  logic [31:0] figure;
  logic [16:0] figure_low;
  logic        figure_borrow;
  logic        head_keep;
  logic [4:0]  unit_type;
  logic        unit_slice;
  logic        unit_parameter_set;

  // loader
  logic [11:0] load_count;
  logic [63:0] load_word;
  logic        load_pending;
  logic        load_take;

  logic [5:0]  outstanding;
  logic        slice_opened;
  logic        flush;
  logic        stream_open;

  // syntax reader
  logic        syntax_start;
  logic        syntax_feed;
  logic        syntax_ready;
  logic        syntax_nal_end;
  logic        syntax_finished;
  logic        syntax_transrate;
  logic [63:0] syntax_params;
  logic        resolve;

  // outputs of the routing step
  logic        want_side;
  logic        want_slice;
  logic        side_blocked;
  logic        slice_blocked;
  logic        slice_step;
  logic        slice_empty;
  logic        step_done;
  logic        push_side;
  logic [1:0]  push_kind;
  logic [7:0]  push_byte;
  logic        push_slice;
  logic [1:0]  push_slice_kind;
  logic [63:0] push_slice_word;

  nal_parser_tokenizer u_tokenizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_start    (in_start),
    .in_pop      (in_pop),
    .token_valid (token_valid),
    .token_ready (token_ready),
    .token_kind  (token_kind),
    .token_byte  (token_byte),
    .token_zeros (token_zeros)
  );

  nal_parser_syntax u_syntax (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (syntax_start),
    .nal_type    (unit_byte[4:0]),
    .nal_ref_idc (unit_byte[6:5]),
    .program_index     (program_index),
    .byte_valid  (syntax_feed),
    .byte_data   (unit_byte),
    .byte_ready  (syntax_ready),
    .nal_end     (syntax_nal_end),
    .finished    (syntax_finished),
    .transrate   (syntax_transrate),
    .params      (syntax_params),
    .parse_error (parse_error)
  );

  assign token_ready  = ~current_valid & ~flush;

  // Byte of the current step: held zeros first, then the token's own byte. zero_unit and
  // start_zero_left are kept as flops beside zeros_left and start_zeros, because a compare of a
  // count would ripple into every routing decision.
  assign unit_byte = zero_unit ? 8'h00 : current_byte;

  assign unit_type          = unit_byte[4:0];
  assign unit_slice         = (unit_type == 5'd1) | (unit_type == 5'd5);
  assign unit_parameter_set = (unit_type == 5'd7) | (unit_type == 5'd8);
  assign resolve            = (nal_mode == NAL_PARSE) & syntax_finished;

  // Only a step of a data unit can wait for the decoder: its END, also while the stream is held,
  // and its content bytes, held zeros included. That is told from flops alone, so slice_valid meets
  // it in one gate instead of behind the routing. A step that waits for the decoder never sends to
  // the side queue, and one that sends to both (the marker with the parameters) starts only when
  // both have room, so neither push needs the other's stall.
  assign slice_step = (nal_mode == NAL_DATA) &
                      (~stream_open | (current_valid & ((current_kind == TOKEN_END) | (current_kind == TOKEN_BYTE) |
                                                        ((current_kind == TOKEN_EP) & zero_unit))));

  // the start code of a NAL unit is sent only with the unit
  always_comb begin
    head_keep = 1'b0;
    if (packet_kind == PACKET_PICTURE) begin
      if (current_kind == TOKEN_END) begin
        head_keep = picture_kept;
      end else begin
        head_keep = picture_kept | unit_parameter_set;
      end
    end
  end

  // routing step
  always_comb begin
    advance         = 1'b0;
    want_side       = 1'b0;
    push_kind       = SIDE_RAW;
    push_byte       = unit_byte;
    want_slice      = 1'b0;
    push_slice_kind = SLICE_BYTE;
    push_slice_word = {56'd0, unit_byte};
    syntax_start    = 1'b0;
    syntax_feed     = 1'b0;
    syntax_nal_end  = 1'b0;

    if (!stream_open) begin
      // a slice already handed to the decoder still gets its end
      if (nal_mode == NAL_DATA) begin
        want_slice      = 1'b1;
        push_slice_kind = SLICE_END;
        push_slice_word = '0;
      end

      // A unit in the reader ends where a TOKEN_END would have ended it, once the reader asks for
      // its next byte, so a cut header fails as one that ends early. A reader that finishes first
      // keeps its result. Either comes within tens of cycles, far inside the shortest stream hold.
      syntax_nal_end = (nal_mode == NAL_PARSE) & syntax_ready;
    end else if (resolve) begin
      // slice header read: marker and parameters together, or pass through
      if (parse_slice && syntax_transrate && !side_full && !slice_valid) begin
        want_side       = 1'b1;
        push_kind       = SIDE_SLICE;
        want_slice      = 1'b1;
        push_slice_kind = SLICE_PARAMS;
        push_slice_word = syntax_params;
      end
    end else if (nal_mode == NAL_FIGURE) begin
      // the input figure of a transrated slice, most significant byte first
      want_side = figure_step[2];
      push_kind = SIDE_FIGURE;
      push_byte = figure[31:24];
    end else if (current_valid) begin
      case (current_kind)
        TOKEN_HEADER, TOKEN_OUTSIDE: begin
          if (zero_unit || current_kind == TOKEN_OUTSIDE) begin
            // bytes outside NAL units
            want_side = (packet_kind == PACKET_PICTURE) & picture_kept;
            advance   = 1'b1;
          end else if (packet_kind == PACKET_LOAD) begin
            // the load packet is closed first, once its last word is written
            advance = 1'b0;
          end else if (current_byte[7:6] == 2'b00) begin
            want_side = ~(drop_nonref & current_byte[5]);
            push_kind = SIDE_HEADER;
            advance   = 1'b1;
          end else if (current_byte[7:6] == 2'b01) begin
            // an initialization load waits for the encoder to drain
            advance = (outstanding == 6'd0) && !slice_opened;
          end else if (current_byte[7:6] == 2'b10) begin
            want_side = 1'b1;
            push_kind = SIDE_HEADER;
            advance   = 1'b1;
          end else begin
            advance = 1'b1;
          end
        end

        TOKEN_START: begin
          advance = 1'b1;
        end

        TOKEN_BYTE, TOKEN_EP, TOKEN_END: begin
          if (current_kind == TOKEN_END && nal_mode != NAL_HEAD) begin
            case (nal_mode)
              NAL_PARSE: begin
                syntax_nal_end = syntax_ready;
                advance        = syntax_ready;
              end
              NAL_DATA: begin
                want_slice      = 1'b1;
                push_slice_kind = SLICE_END;
                push_slice_word = '0;
                advance         = 1'b1;
              end
              default: begin
                advance = 1'b1;
              end
            endcase
          end else if (nal_mode == NAL_HEAD) begin
            // parameter-set-only header, start code, then the NAL header byte
            case (head_phase)
              2'd0: begin
                want_side = head_keep & ~picture_kept & ~parameter_header_sent;
                push_kind = SIDE_HEADER;
                push_byte = header_byte | 8'h10;
              end
              2'd1: begin
                want_side = head_keep & start_zero_left;
                push_byte = 8'h00;
              end
              2'd2: begin
                want_side = head_keep;
                push_byte = 8'h01;
                advance   = (current_kind == TOKEN_END);
              end
              default: begin
                want_side = head_keep;
                advance   = 1'b1;
                if (unit_parameter_set || (unit_slice && picture_transrate)) begin
                  syntax_start = ~side_full | ~head_keep;
                end
              end
            endcase
          end else if (zero_unit || current_kind == TOKEN_BYTE) begin
            // NAL content
            case (nal_mode)
              NAL_RAW: begin
                want_side = 1'b1;
                advance   = 1'b1;
              end
              NAL_PARSE: begin
                want_side   = nal_kept & syntax_ready;
                syntax_feed = syntax_ready & (~nal_kept | ~side_full);
                advance     = syntax_ready;
              end
              NAL_DATA: begin
                want_slice = 1'b1;
                advance    = 1'b1;
              end
              default: begin
                advance = 1'b1;
              end
            endcase
          end else begin
            // emulation prevention byte: kept outside slice data, and in a
            // header only once the reader has shown that the header goes on
            case (nal_mode)
              NAL_RAW: begin
                want_side = nal_kept;
                advance   = 1'b1;
              end
              NAL_PARSE: begin
                want_side = nal_kept & syntax_ready;
                advance   = syntax_ready;
              end
              default: begin
                advance = 1'b1;
              end
            endcase
          end
        end

        TOKEN_LOAD: begin
          advance = ~load_pending;
        end

        default: begin
          advance = 1'b1;
        end
      endcase
    end

    // a step waits for room where it sends something
    side_blocked  = want_side & side_full;
    slice_blocked = slice_step & slice_valid;
    push_side     = want_side & ~side_full;
    push_slice    = want_slice & ~slice_valid;
    step_done     = ~side_blocked & ~slice_blocked;
    advance       = advance & step_done;
    syntax_feed   = syntax_feed & step_done;
  end

  assign side_push = push_side;
  assign figure_low = {1'b0, decoder_bins_times_three[15:0]} - {1'b0, data_bytes[10:0], 5'd0};

  // Every byte of the slice data, emulation prevention and cabac_zero_words included. The step is told from
  // flops, as slice_step is, so that the count stays off the routing.
  assign data_byte_step = stream_open & current_valid & (nal_mode == NAL_DATA) &
                          (zero_unit | (current_kind == TOKEN_BYTE) | (current_kind == TOKEN_EP)) &
                          ~(slice_valid & (zero_unit | (current_kind == TOKEN_BYTE)));
  assign side_data = {fresh_pending & (push_kind == SIDE_HEADER), push_kind, push_byte};

  // A load byte never waits for the side queue or the decoder, so it is taken apart from the routing.
  assign load_take = current_valid & (current_kind == TOKEN_LOAD) & ~load_pending & ~flush & ~resolve;

  // loader memory port
  assign load_enable     = load_pending & load_grant;
  assign load_write      = 1'b1;
  assign load_write_data = load_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid         <= 1'b0;
      current_kind          <= TOKEN_HEADER;
      current_byte          <= 8'h00;
      zeros_left            <= '0;
      zero_unit             <= 1'b0;
      packet_kind           <= PACKET_NONE;
      picture_kept          <= 1'b0;
      picture_transrate     <= 1'b0;
      nonref                <= 1'b0;
      program_index               <= 2'd0;
      header_byte           <= 8'h00;
      data_bytes            <= '0;
      figure_step           <= 3'd0;
      figure                <= '0;
      figure_borrow         <= 1'b0;
      parameter_header_sent <= 1'b0;
      fresh_pending         <= 1'b0;
      nal_mode              <= NAL_OUTSIDE;
      nal_kept              <= 1'b0;
      parse_slice           <= 1'b0;
      start_zeros           <= '0;
      start_zero_left       <= 1'b0;
      head_phase            <= 2'd0;
      load_request          <= 1'b0;
      load_address          <= '0;
      load_count            <= '0;
      load_word             <= '0;
      load_pending          <= 1'b0;
      load_begin            <= 1'b0;
      load_complete         <= 1'b0;
      outstanding           <= '0;
      slice_opened          <= 1'b0;
      flush                 <= 1'b1;
      stream_open           <= 1'b0;
      slice_valid           <= 1'b0;
      slice_empty           <= 1'b1;
      slice_kind            <= SLICE_PARAMS;
      slice_word            <= '0;
      picture_received      <= 1'b0;
      slice_transrated      <= 1'b0;
      ref_mismatch          <= 1'b0;
      init_short            <= 1'b0;
    end else begin
      picture_received <= 1'b0;
      slice_transrated <= 1'b0;
      ref_mismatch     <= 1'b0;
      init_short       <= 1'b0;
      load_begin       <= 1'b0;
      load_complete    <= 1'b0;

      // Slice stream register, loaded whenever it is empty because only slice_valid needs the routing.
      // slice_empty is kept beside slice_valid for the 66 load enables, inverted so that synthesis
      // does not merge the two, and slice_valid is left to the decoder and the routing.
      if (slice_empty) begin
        slice_kind <= push_slice_kind;
        slice_word <= push_slice_word;
      end
      if (push_slice) begin
        slice_valid <= 1'b1;
        slice_empty <= 1'b0;
      end else if (slice_ready) begin
        slice_valid <= 1'b0;
        slice_empty <= 1'b1;
      end

      // slices between the parser and the end of the encoder
      slice_opened <= resolve & push_slice;
      outstanding  <= outstanding + 6'(slice_opened) - 6'(slice_left);
      flush        <= stream_flush;
      stream_open  <= ~stream_flush;

      if (data_byte_step && data_bytes != '1) begin
        data_bytes <= data_bytes + 1'b1;
      end

      // initialization memory writes
      if (load_take && load_count != 12'(LOAD_BYTES)) begin
        load_word  <= {load_word[55:0], current_byte};
        load_count <= load_count + 1'b1;
        if (load_count[2:0] == 3'd7) begin
          load_pending <= 1'b1;
        end
      end
      if (load_enable) begin
        load_pending <= 1'b0;
        load_address <= load_address + 1'b1;
        if (load_address == 9'(CONTEXTS - 1)) begin
          load_complete <= 1'b1;
        end
      end

      if (flush) begin
        // reset of the stream side: the packet in progress is abandoned
        current_valid     <= 1'b0;
        fresh_pending     <= 1'b1;
        picture_kept      <= 1'b0;
        picture_transrate <= 1'b0;
        head_phase        <= 2'd0;
        figure_step       <= 3'd0;
        if (nal_mode == NAL_DATA) begin
          if (push_slice) begin
            nal_mode <= NAL_OUTSIDE;
          end
        end else if (nal_mode != NAL_PARSE || syntax_nal_end || syntax_finished) begin
          nal_mode <= NAL_OUTSIDE;
        end
        if (packet_kind != PACKET_LOAD) begin
          packet_kind <= PACKET_NONE;
        end else if (!load_pending) begin
          packet_kind  <= PACKET_NONE;
          load_request <= 1'b0;
          init_short   <= (load_count != 12'(LOAD_BYTES));
        end
      end else begin
        // next token
        if (token_valid & token_ready) begin
          current_valid <= 1'b1;
          current_kind  <= token_kind;
          current_byte  <= token_byte;
          if (token_kind == TOKEN_START) begin
            start_zeros     <= token_zeros;
            start_zero_left <= (token_zeros != 16'd0);
            zeros_left      <= '0;
            zero_unit       <= 1'b0;
          end else begin
            zeros_left      <= token_zeros;
            zero_unit       <= (token_zeros != 16'd0);
          end
        end

        if (resolve) begin
          if (!parse_slice || !syntax_transrate) begin
            nal_mode <= nal_kept ? NAL_RAW : NAL_DROP;
          end else if (push_slice) begin
            nal_mode         <= NAL_DATA;
            slice_transrated <= 1'b1;
            data_bytes       <= '0;
          end
        end else if (nal_mode == NAL_FIGURE) begin
          // Once the decoder has taken the END and finished the slice, its bin count is final. The figure
          // 3 x bins - 32 x bytes is formed one half a cycle, to keep the subtraction short, and then sent to
          // the side queue in four steps.
          case (figure_step)
            3'd0: begin
              if (!slice_valid && decoder_bins_final) begin
                figure[15:0]  <= figure_low[15:0];
                figure_borrow <= figure_low[16];
                figure_step   <= 3'd1;
              end
            end
            3'd1: begin
              figure[31:16] <= {6'd0, decoder_bins_times_three[25:16]} - {3'd0, data_bytes[23:11]} -
                               {15'd0, figure_borrow};
              figure_step   <= 3'd4;
            end
            default: begin
              if (push_side) begin
                figure      <= {figure[23:0], 8'd0};
                figure_step <= figure_step + 1'b1;
                if (figure_step == 3'd7) begin
                  nal_mode <= NAL_OUTSIDE;
                end
              end
            end
          endcase
        end else if (current_valid) begin
          // packet header: close a load packet first
          if (current_kind == TOKEN_HEADER && !zero_unit && packet_kind == PACKET_LOAD &&
              !load_pending) begin
            packet_kind  <= PACKET_NONE;
            load_request <= 1'b0;
            init_short   <= (load_count != 12'(LOAD_BYTES));
          end

          // multi-step start of a NAL unit
          if (nal_mode == NAL_HEAD && current_kind != TOKEN_HEADER && current_kind != TOKEN_OUTSIDE &&
              current_kind != TOKEN_START && current_kind != TOKEN_LOAD && step_done) begin
            case (head_phase)
              2'd0: begin
                head_phase <= 2'd1;
                if (push_side) begin
                  parameter_header_sent <= 1'b1;
                  fresh_pending         <= 1'b0;
                end
              end
              2'd1: begin
                if (want_side) begin
                  start_zeros     <= start_zeros - 1'b1;
                  start_zero_left <= (start_zeros != 16'd1);
                end else begin
                  head_phase <= 2'd2;
                end
              end
              2'd2: begin
                head_phase <= 2'd3;
              end
              default: begin
              end
            endcase
          end

          if (advance) begin
            if (zero_unit) begin
              zeros_left <= zeros_left - 1'b1;
              zero_unit  <= (zeros_left != 16'd1);
            end else begin
              current_valid <= 1'b0;
            end

            case (current_kind)
              TOKEN_HEADER: begin
                if (!zero_unit) begin
                  header_byte           <= current_byte;
                  program_index               <= current_byte[1:0];
                  nonref                <= current_byte[5];
                  parameter_header_sent <= 1'b0;
                  picture_kept          <= 1'b0;
                  picture_transrate     <= 1'b0;
                  packet_kind           <= PACKET_NONE;
                  if (push_side) begin
                    fresh_pending <= 1'b0;
                  end
                  case (current_byte[7:6])
                    2'b00: begin
                      packet_kind       <= PACKET_PICTURE;
                      picture_kept      <= ~(drop_nonref & current_byte[5]);
                      picture_transrate <= ~(drop_nonref & current_byte[5]) & transrate_enable & init_loaded;
                      picture_received  <= 1'b1;
                    end
                    2'b01: begin
                      packet_kind  <= PACKET_LOAD;
                      load_request <= 1'b1;
                      load_count   <= '0;
                      load_address <= '0;
                      load_begin   <= 1'b1;
                    end
                    default: begin
                    end
                  endcase
                end
              end

              TOKEN_START: begin
                nal_mode   <= NAL_HEAD;
                head_phase <= 2'd0;
              end

              TOKEN_END: begin
                nal_mode   <= (nal_mode == NAL_DATA) ? NAL_FIGURE : NAL_OUTSIDE;
                head_phase <= 2'd0;
              end

              default: begin
              end
            endcase

            // the NAL header byte decides the handling of the unit
            if (nal_mode == NAL_HEAD && current_kind != TOKEN_END) begin
              head_phase  <= 2'd0;
              nal_kept    <= head_keep;
              parse_slice <= unit_slice;
              if (syntax_start) begin
                nal_mode <= NAL_PARSE;
              end else begin
                nal_mode <= head_keep ? NAL_RAW : NAL_DROP;
              end
              if (unit_type >= 5'd1 && unit_type <= 5'd5) begin
                ref_mismatch <= nonref ? (unit_byte[6:5] != 2'd0) : (unit_byte[6:5] == 2'd0);
              end
            end
          end
        end
      end
    end
  end

endmodule
