module kamchatka_stream_in
  import kamchatka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        shown,
  input  logic        swap,
  input  logic [1:0]  buffer_busy,
  input  logic        halt,
  output logic        writer_complete,

  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [9:0]  write_address,
  output logic [63:0] beat_data,

  output logic        range_write,
  output logic        lateral_write,
  output logic [3:0]  table_word,

  output geometry_t   geometry_0,
  output geometry_t   geometry_1,

  output logic        cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [7:0]  cfg_data
);

  typedef enum logic [2:0] {
    PACKET_OTHER,
    PACKET_LINE,
    PACKET_GEOMETRY,
    PACKET_RANGE,
    PACKET_LATERAL,
    PACKET_INTENSITY,
    PACKET_GAIN
  } packet_kind_t;

  typedef enum logic [2:0] {
    BEAT_DROP,
    BEAT_LINE_HEADER,
    BEAT_LINE_DATA,
    BEAT_GEOMETRY,
    BEAT_RANGE,
    BEAT_LATERAL,
    BEAT_INTENSITY,
    BEAT_GAIN
  } beat_kind_t;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_FILLING,
    BUFFER_COMPLETE,
    BUFFER_SHOWN
  } buffer_state_t;

  logic         accept;
  logic         discard;
  logic         at_header;
  packet_kind_t packet_kind;
  logic [5:0]   word_limit;
  logic [5:0]   word_count;

  packet_kind_t header_kind;
  logic [5:0]   header_limit;
  logic [5:0]   header_words;
  beat_kind_t   beat_kind;
  logic         beat_in_line;

  logic         input_valid;
  beat_kind_t   input_kind;
  logic [4:0]   input_word;
  logic         input_line_end;
  logic [63:0]  input_data;

  buffer_state_t buffer_state [2];
  logic          writer_buffer;
  buffer_state_t writer_state;
  geometry_t     pending;
  geometry_t     writer_geometry;

  logic        header_now;
  logic        start_ok;
  logic        input_stall;
  logic        frame_begin;
  logic [6:0]  line_index;
  logic        line_active;
  logic [6:0]  line_index_now;
  logic        line_active_now;
  logic [6:0]  line_last_now;
  logic        line_flag;
  logic        line_flag_now;
  logic        end_on_flag_now;
  logic        line_end_match;
  logic        line_done;

  logic        write_go;
  logic        table_go;
  logic        data_clk;

  logic        port_frame_start;
  logic        start_predicted;
  logic        start_pause;
  logic [2:0]  pause;

  assign accept = s_axis_tvalid && s_axis_tready;

  // header decode at the port
  assign header_words = (s_axis_tdata[24:19] == 6'd0 || s_axis_tdata[24:19] > 6'd32) ? 6'd32 : s_axis_tdata[24:19];

  always_comb begin
    header_kind = PACKET_OTHER;
    header_limit = 6'd0;
    if (s_axis_tdata[63:56] == TYPE_LINE) begin
      header_kind = PACKET_LINE;
      header_limit = header_words;
    end
    else if (s_axis_tdata[63:56] == TYPE_CONFIG) begin
      case (s_axis_tdata[3:0])
        TARGET_GEOMETRY: begin
          header_kind = PACKET_GEOMETRY;
          header_limit = 6'd2;
        end
        TARGET_RANGE: begin
          header_kind = PACKET_RANGE;
          header_limit = 6'd16;
        end
        TARGET_LATERAL: begin
          header_kind = PACKET_LATERAL;
          header_limit = 6'd16;
        end
        TARGET_INTENSITY: begin
          header_kind = PACKET_INTENSITY;
          header_limit = 6'd8;
        end
        TARGET_GAIN: begin
          header_kind = PACKET_GAIN;
          header_limit = 6'd1;
        end
        default: begin
          header_kind = PACKET_OTHER;
          header_limit = 6'd0;
        end
      endcase
    end
  end

  // beat classification
  always_comb begin
    beat_kind = BEAT_DROP;
    beat_in_line = 1'b0;
    if (discard) begin
      beat_kind = BEAT_DROP;
    end
    else if (at_header) begin
      beat_in_line = header_kind == PACKET_LINE;
      if (header_kind == PACKET_LINE) begin
        beat_kind = BEAT_LINE_HEADER;
      end
    end
    else begin
      beat_in_line = packet_kind == PACKET_LINE;
      if (word_count < word_limit) begin
        case (packet_kind)
          PACKET_LINE: beat_kind = BEAT_LINE_DATA;
          PACKET_GEOMETRY: beat_kind = BEAT_GEOMETRY;
          PACKET_RANGE: beat_kind = BEAT_RANGE;
          PACKET_LATERAL: beat_kind = BEAT_LATERAL;
          PACKET_INTENSITY: beat_kind = BEAT_INTENSITY;
          PACKET_GAIN: beat_kind = BEAT_GAIN;
          default: beat_kind = BEAT_DROP;
        endcase
      end
    end
  end

  // packet parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
      at_header <= 1'b0;
      packet_kind <= PACKET_OTHER;
      word_limit <= 6'd0;
      word_count <= 6'd0;
    end
    else if (accept) begin
      if (discard) begin
        discard <= !s_axis_tlast;
        at_header <= s_axis_tlast;
      end
      else if (at_header) begin
        at_header <= s_axis_tlast;
        packet_kind <= header_kind;
        word_limit <= header_limit;
        word_count <= 6'd0;
      end
      else begin
        at_header <= s_axis_tlast;
        if (word_count < word_limit) begin
          word_count <= word_count + 6'd1;
        end
      end
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_kind <= BEAT_DROP;
      input_word <= 5'd0;
      input_line_end <= 1'b0;
    end
    else if (accept) begin
      input_valid <= 1'b1;
      input_kind <= beat_kind;
      input_word <= word_count[4:0];
      input_line_end <= beat_in_line && s_axis_tlast;
    end
    else if (!input_stall) begin
      input_valid <= 1'b0;
    end
  end

  // the port data is sampled on the ungated clock, so that it is taken at the
  // same edge as tvalid in simulation as well
  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= s_axis_tdata;
    end
  end

  // writer's buffer
  assign writer_buffer = !shown;
  assign writer_state = buffer_state[writer_buffer];
  assign writer_geometry = writer_buffer ? geometry_1 : geometry_0;
  assign writer_complete = writer_state == BUFFER_COMPLETE;

  // line packets
  assign header_now = input_valid && input_kind == BEAT_LINE_HEADER;
  assign start_ok = writer_state != BUFFER_COMPLETE && !buffer_busy[writer_buffer];
  assign input_stall = header_now && input_data[8] && !start_ok;
  assign frame_begin = header_now && input_data[8] && start_ok;

  assign line_index_now = header_now ? input_data[6:0] : line_index;
  assign line_active_now = header_now ? (input_data[8] || writer_state == BUFFER_FILLING) : line_active;
  assign line_last_now = frame_begin ? pending.line_last : writer_geometry.line_last;

  // end of frame
  // with end_on_flag set the frame ends at the line whose header carries the
  // frame-end flag, and the line index plays no part
  assign line_flag_now = header_now ? input_data[9] : line_flag;
  assign end_on_flag_now = frame_begin ? pending.end_on_flag : writer_geometry.end_on_flag;
  assign line_end_match = end_on_flag_now ? line_flag_now : line_index_now == line_last_now;
  assign line_done = input_valid && input_line_end && !input_stall && line_active_now && line_end_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_index <= 7'd0;
      line_active <= 1'b0;
    end
    else if (header_now && !input_stall) begin
      line_index <= input_data[6:0];
      line_active <= line_active_now;
    end
  end

  // a held frame-start header stays in the input register, so the flag may
  // be taken while it waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_flag <= 1'b0;
    end
    else if (header_now) begin
      line_flag <= input_data[9];
    end
  end

  // buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_EMPTY;
      buffer_state[1] <= BUFFER_EMPTY;
    end
    else if (swap) begin
      buffer_state[writer_buffer] <= BUFFER_SHOWN;
      buffer_state[shown] <= BUFFER_EMPTY;
    end
    else if (line_done) begin
      buffer_state[writer_buffer] <= BUFFER_COMPLETE;
    end
    else if (frame_begin) begin
      buffer_state[writer_buffer] <= BUFFER_FILLING;
    end
  end

  // frame-store writes and table words
  assign write_go = input_valid && input_kind == BEAT_LINE_DATA && line_active;
  assign table_go = input_valid && (input_kind == BEAT_RANGE || input_kind == BEAT_LATERAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      range_write <= 1'b0;
      lateral_write <= 1'b0;
    end
    else begin
      write_valid <= write_go;
      range_write <= input_valid && input_kind == BEAT_RANGE;
      lateral_write <= input_valid && input_kind == BEAT_LATERAL;
    end
  end

  kamchatka_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_go || table_go),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_bank <= {line_index[1:0], input_word[0]};
    write_address <= {writer_buffer, line_index[6:2], input_word[4:1]};
    table_word <= input_word[3:0];
    beat_data <= input_data;
  end

  // geometry
  kamchatka_geometry u_geometry (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_write(input_valid && input_kind == BEAT_GEOMETRY),
    .word_index(input_word[0]),
    .word_data(input_data),
    .frame_begin(frame_begin),
    .frame_buffer(writer_buffer),
    .pending(pending),
    .geometry_0(geometry_0),
    .geometry_1(geometry_1)
  );

  // intensity table and gain entries to the lanes
  kamchatka_lane_config u_lane_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .table_write(input_valid && input_kind == BEAT_INTENSITY),
    .gain_write(input_valid && input_kind == BEAT_GAIN),
    .word_index(input_word[2:0]),
    .word_data(input_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // ready
  // tready is decided from the beat at the port, so that it is low in exactly
  // the cycles after a word that the lanes take over several cycles, and after
  // a frame-start header that must wait
  assign port_frame_start = accept && at_header && !discard && s_axis_tdata[63:56] == TYPE_LINE && s_axis_tdata[8];
  assign start_predicted = !swap && !line_done && writer_state != BUFFER_COMPLETE && !buffer_busy[writer_buffer];
  assign start_pause = accept && (beat_kind == BEAT_INTENSITY || beat_kind == BEAT_GAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 3'd0;
      s_axis_tready <= 1'b0;
    end
    else begin
      if (start_pause) begin
        pause <= 3'd6;
      end
      else if (pause != 3'd0) begin
        pause <= pause - 3'd1;
      end
      s_axis_tready <= !start_pause && pause == 3'd0 && !(port_frame_start && !start_predicted) && !input_stall &&
                       !halt;
    end
  end

endmodule
