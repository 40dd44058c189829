module kamchatka_cordic
  import kamchatka_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       advance,

  input  geometry_t  geometry_0,
  input  geometry_t  geometry_1,

  input  logic       issue_valid,
  input  logic [9:0] issue_x,
  input  logic [9:0] issue_y,
  input  logic       issue_buffer,
  input  logic       issue_frame_start,
  input  logic       issue_row_end,

  output logic       position_valid,
  output logic       position_buffer,
  output logic       position_frame_start,
  output logic       position_row_end,
  output logic [1:0] position_lane,
  output logic       position_inside,
  output logic [6:0] position_line,
  output logic [4:0] position_frac_line,
  output logic [7:0] position_sample,
  output logic [4:0] position_frac_sample
);

  // tag bits carried with each pixel
  localparam int TAG_DY_POSITIVE = 5;
  localparam int TAG_BUFFER = 4;
  localparam int TAG_FRAME_START = 3;
  localparam int TAG_ROW_END = 2;

  localparam logic signed [17:0] ATAN [CORDIC_ITERATIONS] = '{
    18'sd8192, 18'sd4836, 18'sd2555, 18'sd1297, 18'sd651,
    18'sd326, 18'sd163, 18'sd81, 18'sd41, 18'sd20,
    18'sd10, 18'sd5, 18'sd3, 18'sd1, 18'sd1
  };

  // apex offset
  geometry_t          apex_geometry;
  logic               apex_clk;
  logic               apex_valid;
  logic [5:0]         apex_tag;
  logic [17:0]        dx;
  logic [17:0]        dy;
  logic [17:0]        dx_next;
  logic [17:0]        dy_next;

  assign apex_geometry = issue_buffer ? geometry_1 : geometry_0;
  assign dx_next = {8'd0, issue_x} - {{2{apex_geometry.apex_x[15]}}, apex_geometry.apex_x};
  assign dy_next = {8'd0, issue_y} - {{2{apex_geometry.apex_y[15]}}, apex_geometry.apex_y};

  kamchatka_clock_gate u_apex_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(apex_clk)
  );

  always_ff @(posedge apex_clk or negedge rst_n) begin
    if (!rst_n) begin
      apex_valid <= 1'b0;
    end
    else begin
      apex_valid <= issue_valid;
    end
  end

  always_ff @(posedge apex_clk) begin
    apex_tag <= {!dy_next[17] && dy_next != 18'd0, issue_buffer, issue_frame_start, issue_row_end, issue_x[1:0]};
    dx <= dx_next;
    dy <= dy_next;
  end

  // vectoring iterations
  logic               step_valid [CORDIC_ITERATIONS+1];
  logic [5:0]         step_tag [CORDIC_ITERATIONS+1];
  logic signed [23:0] step_x [CORDIC_ITERATIONS+1];
  logic signed [23:0] step_y [CORDIC_ITERATIONS+1];
  logic signed [17:0] step_z [CORDIC_ITERATIONS+1];

  assign step_valid[0] = apex_valid;
  assign step_tag[0] = apex_tag;
  assign step_x[0] = {{2{dy[17]}}, dy, 4'd0};
  assign step_y[0] = {{2{dx[17]}}, dx, 4'd0};
  assign step_z[0] = 18'sd0;

  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : gen_step
    kamchatka_cordic_stage #(
      .SHIFT(i),
      .ANGLE(ATAN[i])
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .advance(advance),
      .in_valid(step_valid[i]),
      .in_tag(step_tag[i]),
      .in_x(step_x[i]),
      .in_y(step_y[i]),
      .in_z(step_z[i]),
      .out_valid(step_valid[i+1]),
      .out_tag(step_tag[i+1]),
      .out_x(step_x[i+1]),
      .out_y(step_y[i+1]),
      .out_z(step_z[i+1])
    );
  end

  // offsets from the first line and the first sample
  geometry_t          offset_geometry;
  logic               offset_clk;
  logic               offset_valid;
  logic [5:0]         offset_tag;
  logic signed [18:0] angle_offset;
  logic signed [24:0] radius_offset;

  assign offset_geometry = step_tag[CORDIC_ITERATIONS][TAG_BUFFER] ? geometry_1 : geometry_0;

  kamchatka_clock_gate u_offset_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end
    else begin
      offset_valid <= step_valid[CORDIC_ITERATIONS];
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_tag <= step_tag[CORDIC_ITERATIONS];
    angle_offset <= {step_z[CORDIC_ITERATIONS][17], step_z[CORDIC_ITERATIONS]} - {{3{offset_geometry.angle_start[15]}}, offset_geometry.angle_start};
    radius_offset <= {step_x[CORDIC_ITERATIONS][23], step_x[CORDIC_ITERATIONS]} - {1'b0, offset_geometry.radius_start};
  end

  // partial products, split on the byte of each scale
  geometry_t          product_geometry;
  logic signed [8:0]  line_scale_low;
  logic signed [8:0]  line_scale_high;
  logic signed [8:0]  radius_scale_low;
  logic signed [8:0]  radius_scale_high;
  logic signed [27:0] line_low;
  logic signed [33:0] sample_low;
  logic               product_clk;
  logic               product_valid;
  logic [5:0]         product_tag;
  logic signed [19:0] line_low_upper;
  logic signed [27:0] line_high;
  logic signed [25:0] sample_low_upper;
  logic signed [33:0] sample_high;

  assign product_geometry = offset_tag[TAG_BUFFER] ? geometry_1 : geometry_0;
  assign line_scale_low = {1'b0, product_geometry.line_scale[7:0]};
  assign line_scale_high = {1'b0, product_geometry.line_scale[15:8]};
  assign radius_scale_low = {1'b0, product_geometry.radius_scale[7:0]};
  assign radius_scale_high = {1'b0, product_geometry.radius_scale[15:8]};
  assign line_low = angle_offset * line_scale_low;
  assign sample_low = radius_offset * radius_scale_low;

  kamchatka_clock_gate u_product_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= offset_valid;
    end
  end

  // the low byte of the low product never carries into the kept bits
  always_ff @(posedge product_clk) begin
    product_tag <= offset_tag;
    line_low_upper <= line_low[27:8];
    line_high <= angle_offset * line_scale_high;
    sample_low_upper <= sample_low[33:8];
    sample_high <= radius_offset * radius_scale_high;
  end

  // scaled positions in 1/32 line and 1/32 sample
  logic signed [28:0] line_sum;
  logic signed [34:0] sample_sum;
  logic               sum_clk;
  logic               sum_valid;
  logic [5:0]         sum_tag;
  logic signed [18:0] line_position;
  logic signed [24:0] sample_position;

  assign line_sum = {{9{line_low_upper[19]}}, line_low_upper} + {line_high[27], line_high};
  assign sample_sum = {{9{sample_low_upper[25]}}, sample_low_upper} + {sample_high[33], sample_high};

  kamchatka_clock_gate u_sum_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_tag <= product_tag;
    line_position <= line_sum[26:8];
    sample_position <= sample_sum[32:8];
  end

  // sector test
  geometry_t sector_geometry;
  logic      sector_clk;
  logic      in_sector;

  assign sector_geometry = sum_tag[TAG_BUFFER] ? geometry_1 : geometry_0;
  assign in_sector = sum_tag[TAG_DY_POSITIVE] && !line_position[18] && !sample_position[24] && line_position[17:0] <= {6'd0, sector_geometry.line_last, 5'd0} && sample_position[23:0] <= {11'd0, sector_geometry.word_last, 3'd7, 5'd0};

  kamchatka_clock_gate u_sector_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(sector_clk)
  );

  always_ff @(posedge sector_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end
    else begin
      position_valid <= sum_valid;
    end
  end

  always_ff @(posedge sector_clk) begin
    position_buffer <= sum_tag[TAG_BUFFER];
    position_frame_start <= sum_tag[TAG_FRAME_START];
    position_row_end <= sum_tag[TAG_ROW_END];
    position_lane <= sum_tag[1:0];
    position_inside <= in_sector;
    position_line <= in_sector ? line_position[11:5] : 7'd0;
    position_frac_line <= in_sector ? line_position[4:0] : 5'd0;
    position_sample <= in_sector ? sample_position[12:5] : 8'd0;
    position_frac_sample <= in_sector ? sample_position[4:0] : 5'd0;
  end

endmodule
