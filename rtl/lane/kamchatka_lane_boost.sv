module kamchatka_lane_boost (
  input  logic detail_clk,
  input  logic boost_clk,
  input  logic [9:0] filtered,
  input  logic [9:0] estimate,
  input  logic [7:0] gain,
  output logic [7:0] pixel
);

  // detail
  logic [9:0] detail_filtered;
  logic signed [10:0] detail;

  always_ff @(posedge detail_clk) begin
    detail_filtered <= filtered;
    detail <= signed'({1'b0, estimate}) - signed'({1'b0, filtered});
  end

  // gain product
  logic signed [8:0] signed_gain;
  logic [9:0] boost_filtered;
  logic signed [18:0] boost;

  assign signed_gain = signed'({1'b0, gain});

  always_ff @(posedge boost_clk) begin
    boost_filtered <= detail_filtered;
    boost <= 19'(signed_gain) * 19'(detail);
  end

  // rounding and clamp
  logic signed [19:0] sum;
  logic signed [13:0] rounded;

  assign sum = signed'({6'd0, boost_filtered, 4'd0}) + 20'(boost) + 20'sd32;
  assign rounded = 14'(sum >>> 6);

  always_comb begin
    if (rounded < 14'sd0) begin
      pixel = 8'd0;
    end else if (rounded > 14'sd255) begin
      pixel = 8'd255;
    end else begin
      pixel = rounded[7:0];
    end
  end

endmodule
