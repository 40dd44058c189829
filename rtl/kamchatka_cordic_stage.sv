module kamchatka_cordic_stage #(
  parameter int SHIFT = 0,
  parameter logic signed [17:0] ANGLE = 18'sd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               in_valid,
  input  logic [5:0]         in_tag,
  input  logic signed [23:0] in_x,
  input  logic signed [23:0] in_y,
  input  logic signed [17:0] in_z,

  output logic               out_valid,
  output logic [5:0]         out_tag,
  output logic signed [23:0] out_x,
  output logic signed [23:0] out_y,
  output logic signed [17:0] out_z
);

  logic               stage_clk;
  logic               y_negative;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign y_negative = in_y[23];
  assign x_shifted = in_x >>> SHIFT;
  assign y_shifted = in_y >>> SHIFT;

  kamchatka_clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  // one vectoring step
  always_ff @(posedge stage_clk) begin
    out_tag <= in_tag;
    if (y_negative) begin
      out_x <= in_x - y_shifted;
      out_y <= in_y + x_shifted;
      out_z <= in_z - ANGLE;
    end
    else begin
      out_x <= in_x + y_shifted;
      out_y <= in_y - x_shifted;
      out_z <= in_z + ANGLE;
    end
  end

endmodule
