`timescale 1ns/10ps

module scan_lane_tb;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_sequence #(.CHAINS(2)) u_sequence (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kamchatka_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_taps('0),
    .in_frac_line('0),
    .in_frac_sample('0),
    .in_weight_lateral('0),
    .in_weight_range('0),
    .in_inside(1'b0),
    .in_frame_start(1'b0),
    .in_row_end(1'b0),
    .cfg_valid(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .out_valid(),
    .out_pixel(),
    .out_frame_start(),
    .out_row_end()
  );

endmodule
