module kamchatka_geometry
  import kamchatka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_write,
  input  logic        word_index,
  input  logic [63:0] word_data,

  input  logic        frame_begin,
  input  logic        frame_buffer,

  output geometry_t   pending,
  output geometry_t   geometry_0,
  output geometry_t   geometry_1
);

  logic signed [15:0] apex_x;
  logic signed [15:0] apex_y;
  logic signed [15:0] angle_start;
  logic [15:0] line_scale;
  logic [23:0] radius_start;
  logic [15:0] radius_scale;
  logic [6:0]  line_last;
  logic [4:0]  word_last;
  logic        end_on_flag;

  logic first_clk;
  logic second_clk;
  logic copy_0_clk;
  logic copy_1_clk;

  // pending copy
  kamchatka_clock_gate u_first_gate (
    .clk(clk),
    .enable(word_write && !word_index),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  kamchatka_clock_gate u_second_gate (
    .clk(clk),
    .enable(word_write && word_index),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      apex_x <= '0;
      apex_y <= '0;
      angle_start <= '0;
      line_scale <= '0;
    end
    else begin
      apex_x <= word_data[15:0];
      apex_y <= word_data[31:16];
      angle_start <= word_data[47:32];
      line_scale <= word_data[63:48];
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_start <= '0;
      radius_scale <= '0;
      line_last <= '0;
      word_last <= '0;
      end_on_flag <= 1'b0;
    end
    else begin
      radius_start <= word_data[23:0];
      radius_scale <= word_data[47:32];
      line_last <= word_data[54:48];
      word_last <= word_data[61] ? 5'd31 : word_data[60:56];
      end_on_flag <= word_data[62];
    end
  end

  assign pending.apex_x = apex_x;
  assign pending.apex_y = apex_y;
  assign pending.angle_start = angle_start;
  assign pending.line_scale = line_scale;
  assign pending.radius_start = radius_start;
  assign pending.radius_scale = radius_scale;
  assign pending.line_last = line_last;
  assign pending.word_last = word_last;
  assign pending.end_on_flag = end_on_flag;

  // buffer copies
  kamchatka_clock_gate u_copy_0_gate (
    .clk(clk),
    .enable(frame_begin && !frame_buffer),
    .test_enable(scan_en),
    .gated_clk(copy_0_clk)
  );

  kamchatka_clock_gate u_copy_1_gate (
    .clk(clk),
    .enable(frame_begin && frame_buffer),
    .test_enable(scan_en),
    .gated_clk(copy_1_clk)
  );

  always_ff @(posedge copy_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_0 <= '0;
    end
    else begin
      geometry_0 <= pending;
    end
  end

  always_ff @(posedge copy_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_1 <= '0;
    end
    else begin
      geometry_1 <= pending;
    end
  end

endmodule
