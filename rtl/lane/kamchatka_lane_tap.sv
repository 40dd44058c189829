module kamchatka_lane_tap (
  input  logic spatial_clk,
  input  logic difference_clk,
  input  logic lookup_clk,
  input  logic weight_clk,
  input  logic product_clk,
  input  logic [7:0] tap,
  input  logic [7:0] lateral_weight,
  input  logic [7:0] range_weight,
  input  logic [9:0] estimate,
  input  logic [63:0][7:0] intensity_table,
  output logic [15:0] weight,
  output logic [23:0] weighted_tap
);

  // spatial weight
  logic [15:0] spatial_product;
  logic [7:0] spatial;
  logic [7:0] spatial_tap;

  assign spatial_product = 16'(lateral_weight) * 16'(range_weight);

  always_ff @(posedge spatial_clk) begin
    spatial <= 8'(spatial_product >> 8);
    spatial_tap <= tap;
  end

  // difference from the estimate
  logic [9:0] scaled_tap;
  logic [9:0] difference;
  logic [5:0] index;
  logic [7:0] difference_spatial;
  logic [7:0] difference_tap;

  assign scaled_tap = {spatial_tap, 2'b00};
  assign difference = (scaled_tap >= estimate) ? scaled_tap - estimate : estimate - scaled_tap;

  always_ff @(posedge difference_clk) begin
    index <= 6'(difference >> 4);
    difference_spatial <= spatial;
    difference_tap <= spatial_tap;
  end

  // intensity lookup
  logic [7:0] intensity;
  logic [7:0] lookup_spatial;
  logic [7:0] lookup_tap;

  always_ff @(posedge lookup_clk) begin
    intensity <= intensity_table[index];
    lookup_spatial <= difference_spatial;
    lookup_tap <= difference_tap;
  end

  // tap weight
  logic [15:0] tap_weight;
  logic [7:0] weight_tap;

  always_ff @(posedge weight_clk) begin
    tap_weight <= 16'(lookup_spatial) * 16'(intensity);
    weight_tap <= lookup_tap;
  end

  // weighted tap
  always_ff @(posedge product_clk) begin
    weight <= tap_weight;
    weighted_tap <= 24'(tap_weight) * 24'(weight_tap);
  end

endmodule
