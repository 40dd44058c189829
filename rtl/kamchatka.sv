module kamchatka
  import kamchatka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [BANKS-1:0] bist_fail
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset
  logic reset_n;

  kamchatka_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reset_n)
  );

  // memory test
  logic                    memory_start;
  logic                    memory_halt;
  logic                    test_select;
  logic                    test_enable;
  logic                    test_write;
  logic [9:0]              test_address;
  logic [63:0]             test_data;
  logic [BANKS-1:0][63:0]  capture_data;

  kamchatka_memory_test u_memory_test (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .start(memory_start),
    .halt(memory_halt),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data),
    .capture_data(capture_data)
  );

  // stream input and line writer
  logic        shown;
  logic        swap;
  logic [1:0]  buffer_busy;
  logic        writer_complete;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [9:0]  write_address;
  logic [63:0] beat_data;
  logic        range_write;
  logic        lateral_write;
  logic [3:0]  table_word;
  geometry_t   geometry_0;
  geometry_t   geometry_1;
  logic        cfg_valid;
  logic [6:0]  cfg_addr;
  logic [7:0]  cfg_data;

  kamchatka_stream_in u_stream_in (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .shown(shown),
    .swap(swap),
    .buffer_busy(buffer_busy),
    .halt(memory_start || memory_halt),
    .writer_complete(writer_complete),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .beat_data(beat_data),
    .range_write(range_write),
    .lateral_write(lateral_write),
    .table_word(table_word),
    .geometry_0(geometry_0),
    .geometry_1(geometry_1),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // sequencer and collision interlock
  logic       advance;
  logic       issue;
  logic       front_valid;
  logic       credit_return;
  logic       issue_valid;
  logic [9:0] issue_x;
  logic [9:0] issue_y;
  logic       issue_buffer;
  logic       issue_frame_start;
  logic       issue_row_end;
  logic       retire;
  logic       retire_buffer;

  kamchatka_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .writer_complete(writer_complete),
    .write_valid(write_valid),
    .front_valid(front_valid),
    .credit_return(credit_return),
    .halt(memory_halt),
    .advance(advance),
    .shown(shown),
    .swap(swap),
    .issue(issue),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_buffer(issue_buffer),
    .issue_frame_start(issue_frame_start),
    .issue_row_end(issue_row_end)
  );

  kamchatka_interlock u_interlock (
    .clk(clk),
    .rst_n(reset_n),
    .issue(issue),
    .issue_buffer(shown),
    .retire(retire),
    .retire_buffer(retire_buffer),
    .buffer_busy(buffer_busy)
  );

  // address pipeline
  logic       position_valid;
  logic       position_buffer;
  logic       position_frame_start;
  logic       position_row_end;
  logic [1:0] position_lane;
  logic       position_inside;
  logic [6:0] position_line;
  logic [4:0] position_frac_line;
  logic [7:0] position_sample;
  logic [4:0] position_frac_sample;

  kamchatka_cordic u_cordic (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .geometry_0(geometry_0),
    .geometry_1(geometry_1),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_buffer(issue_buffer),
    .issue_frame_start(issue_frame_start),
    .issue_row_end(issue_row_end),
    .position_valid(position_valid),
    .position_buffer(position_buffer),
    .position_frame_start(position_frame_start),
    .position_row_end(position_row_end),
    .position_lane(position_lane),
    .position_inside(position_inside),
    .position_line(position_line),
    .position_frac_line(position_frac_line),
    .position_sample(position_sample),
    .position_frac_sample(position_frac_sample)
  );

  logic            lookup_valid;
  logic            lookup_buffer;
  logic            lookup_frame_start;
  logic            lookup_row_end;
  logic [1:0]      lookup_lane;
  logic            lookup_inside;
  logic [4:0]      lookup_frac_line;
  logic [4:0]      lookup_frac_sample;
  logic [31:0]     lookup_weight_lateral;
  logic [31:0]     lookup_weight_range;
  logic [3:0][1:0] lookup_row_select;
  logic [3:0][3:0] lookup_column_select;
  logic [7:0][9:0] lookup_bank_address;

  kamchatka_weight_lookup u_weight_lookup (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .geometry_0(geometry_0),
    .geometry_1(geometry_1),
    .range_write(range_write),
    .lateral_write(lateral_write),
    .table_word(table_word),
    .table_data(beat_data),
    .position_valid(position_valid),
    .position_buffer(position_buffer),
    .position_frame_start(position_frame_start),
    .position_row_end(position_row_end),
    .position_lane(position_lane),
    .position_inside(position_inside),
    .position_line(position_line),
    .position_frac_line(position_frac_line),
    .position_sample(position_sample),
    .position_frac_sample(position_frac_sample),
    .lookup_valid(lookup_valid),
    .lookup_buffer(lookup_buffer),
    .lookup_frame_start(lookup_frame_start),
    .lookup_row_end(lookup_row_end),
    .lookup_lane(lookup_lane),
    .lookup_inside(lookup_inside),
    .lookup_frac_line(lookup_frac_line),
    .lookup_frac_sample(lookup_frac_sample),
    .lookup_weight_lateral(lookup_weight_lateral),
    .lookup_weight_range(lookup_weight_range),
    .lookup_row_select(lookup_row_select),
    .lookup_column_select(lookup_column_select),
    .lookup_bank_address(lookup_bank_address)
  );

  assign front_valid = lookup_valid;

  // frame store and gather
  logic             gather_valid;
  logic             gather_buffer;
  logic             gather_frame_start;
  logic             gather_row_end;
  logic [1:0]       gather_lane;
  logic             gather_inside;
  logic [4:0]       gather_frac_line;
  logic [4:0]       gather_frac_sample;
  logic [31:0]      gather_weight_lateral;
  logic [31:0]      gather_weight_range;
  logic [3:0][1:0]  gather_row_select;
  logic [3:0][31:0] gather_taps;

  kamchatka_frame_store u_frame_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .advance(advance),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(beat_data),
    .lookup_valid(lookup_valid),
    .lookup_buffer(lookup_buffer),
    .lookup_frame_start(lookup_frame_start),
    .lookup_row_end(lookup_row_end),
    .lookup_lane(lookup_lane),
    .lookup_inside(lookup_inside),
    .lookup_frac_line(lookup_frac_line),
    .lookup_frac_sample(lookup_frac_sample),
    .lookup_weight_lateral(lookup_weight_lateral),
    .lookup_weight_range(lookup_weight_range),
    .lookup_row_select(lookup_row_select),
    .lookup_column_select(lookup_column_select),
    .lookup_bank_address(lookup_bank_address),
    .gather_valid(gather_valid),
    .gather_buffer(gather_buffer),
    .gather_frame_start(gather_frame_start),
    .gather_row_end(gather_row_end),
    .gather_lane(gather_lane),
    .gather_inside(gather_inside),
    .gather_frac_line(gather_frac_line),
    .gather_frac_sample(gather_frac_sample),
    .gather_weight_lateral(gather_weight_lateral),
    .gather_weight_range(gather_weight_range),
    .gather_row_select(gather_row_select),
    .gather_taps(gather_taps),
    .halt(memory_halt),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data),
    .capture_data(capture_data)
  );

  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_taps;
  logic [3:0][4:0]   lane_frac_line;
  logic [3:0][4:0]   lane_frac_sample;
  logic [3:0][31:0]  lane_weight_lateral;
  logic [3:0][31:0]  lane_weight_range;
  logic [3:0]        lane_inside;
  logic [3:0]        lane_frame_start;
  logic [3:0]        lane_row_end;

  kamchatka_lane_feed u_lane_feed (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .gather_valid(gather_valid),
    .gather_buffer(gather_buffer),
    .gather_frame_start(gather_frame_start),
    .gather_row_end(gather_row_end),
    .gather_lane(gather_lane),
    .gather_inside(gather_inside),
    .gather_frac_line(gather_frac_line),
    .gather_frac_sample(gather_frac_sample),
    .gather_weight_lateral(gather_weight_lateral),
    .gather_weight_range(gather_weight_range),
    .gather_row_select(gather_row_select),
    .gather_taps(gather_taps),
    .retire(retire),
    .retire_buffer(retire_buffer),
    .lane_valid(lane_valid),
    .lane_taps(lane_taps),
    .lane_frac_line(lane_frac_line),
    .lane_frac_sample(lane_frac_sample),
    .lane_weight_lateral(lane_weight_lateral),
    .lane_weight_range(lane_weight_range),
    .lane_inside(lane_inside),
    .lane_frame_start(lane_frame_start),
    .lane_row_end(lane_row_end)
  );

  // filter lanes
  logic [3:0]      out_valid;
  logic [3:0][7:0] out_pixel;
  logic [3:0]      out_frame_start;
  logic [3:0]      out_row_end;
  logic [3:0][1:0] lane_scan_out;

  kamchatka_lane u_lane_0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(lane_scan_out[0]),
    .in_valid(lane_valid[0]),
    .in_taps(lane_taps[0]),
    .in_frac_line(lane_frac_line[0]),
    .in_frac_sample(lane_frac_sample[0]),
    .in_weight_lateral(lane_weight_lateral[0]),
    .in_weight_range(lane_weight_range[0]),
    .in_inside(lane_inside[0]),
    .in_frame_start(lane_frame_start[0]),
    .in_row_end(lane_row_end[0]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .out_valid(out_valid[0]),
    .out_pixel(out_pixel[0]),
    .out_frame_start(out_frame_start[0]),
    .out_row_end(out_row_end[0])
  );

  kamchatka_lane u_lane_1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(lane_scan_out[1]),
    .in_valid(lane_valid[1]),
    .in_taps(lane_taps[1]),
    .in_frac_line(lane_frac_line[1]),
    .in_frac_sample(lane_frac_sample[1]),
    .in_weight_lateral(lane_weight_lateral[1]),
    .in_weight_range(lane_weight_range[1]),
    .in_inside(lane_inside[1]),
    .in_frame_start(lane_frame_start[1]),
    .in_row_end(lane_row_end[1]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .out_valid(out_valid[1]),
    .out_pixel(out_pixel[1]),
    .out_frame_start(out_frame_start[1]),
    .out_row_end(out_row_end[1])
  );

  kamchatka_lane u_lane_2 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(lane_scan_out[2]),
    .in_valid(lane_valid[2]),
    .in_taps(lane_taps[2]),
    .in_frac_line(lane_frac_line[2]),
    .in_frac_sample(lane_frac_sample[2]),
    .in_weight_lateral(lane_weight_lateral[2]),
    .in_weight_range(lane_weight_range[2]),
    .in_inside(lane_inside[2]),
    .in_frame_start(lane_frame_start[2]),
    .in_row_end(lane_row_end[2]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .out_valid(out_valid[2]),
    .out_pixel(out_pixel[2]),
    .out_frame_start(out_frame_start[2]),
    .out_row_end(out_row_end[2])
  );

  kamchatka_lane u_lane_3 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(lane_scan_out[3]),
    .in_valid(lane_valid[3]),
    .in_taps(lane_taps[3]),
    .in_frac_line(lane_frac_line[3]),
    .in_frac_sample(lane_frac_sample[3]),
    .in_weight_lateral(lane_weight_lateral[3]),
    .in_weight_range(lane_weight_range[3]),
    .in_inside(lane_inside[3]),
    .in_frame_start(lane_frame_start[3]),
    .in_row_end(lane_row_end[3]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .out_valid(out_valid[3]),
    .out_pixel(out_pixel[3]),
    .out_frame_start(out_frame_start[3]),
    .out_row_end(out_row_end[3])
  );

  // output merge and fifo
  kamchatka_output_merge u_output_merge (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_pixel(out_pixel),
    .out_frame_start(out_frame_start),
    .out_row_end(out_row_end),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return)
  );

  // the checks start once rst_n has reached the synchronizer's output, since a
  // random start state before that is not one that the design can reach
  // no write reaches a buffer with pixels in flight
  assert property (@(posedge clk) disable iff (!rst_n || reset_n !== 1'b1) write_valid |-> !buffer_busy[write_address[9]]);

  // five cycles from g1 to the lane input register
  assert property (@(posedge clk) disable iff (!rst_n || reset_n !== 1'b1) $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5) |-> lane_valid == $past((advance && lookup_valid) ? 4'b0001 << lookup_lane : 4'b0000, 5));

endmodule
