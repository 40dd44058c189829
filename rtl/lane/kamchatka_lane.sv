module kamchatka_lane
  import kamchatka_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic in_valid,
  input  logic [TAP_BITS-1:0] in_taps,
  input  logic [FRAC_BITS-1:0] in_frac_line,
  input  logic [FRAC_BITS-1:0] in_frac_sample,
  input  logic [WEIGHT_BITS-1:0] in_weight_lateral,
  input  logic [WEIGHT_BITS-1:0] in_weight_range,
  input  logic in_inside,
  input  logic in_frame_start,
  input  logic in_row_end,
  input  logic cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [7:0] cfg_data,
  output logic out_valid,
  output logic [7:0] out_pixel,
  output logic out_frame_start,
  output logic out_row_end
);

  // cycle of each step, counted from the first cycle of the input register
  localparam int SELECT_STAGE = 0;
  localparam int ESTIMATE_STAGE = 1;
  localparam int SPATIAL_STAGE = 1;
  localparam int DIFFERENCE_STAGE = 2;
  localparam int LOOKUP_STAGE = 3;
  localparam int WEIGHT_STAGE = 4;
  localparam int PRODUCT_STAGE = 5;
  localparam int SUM_STAGE = 6;
  localparam int DIVIDE_STAGE = SUM_STAGE + LANE_CYCLES;
  localparam int DIVIDE_DEPTH = 5;
  localparam int BOOST_DEPTH = 2;
  localparam int CARRY_DEPTH = DIVIDE_DEPTH + BOOST_DEPTH;
  localparam int OUTPUT_STAGE = DIVIDE_STAGE + CARRY_DEPTH;
  localparam int INSIDE_DEPTH = SUM_STAGE + LANE_CYCLES;

  initial assert (LANE_LATENCY == OUTPUT_STAGE + 2);

  // chains are stitched in layout
  logic unused_test_pins;

  assign scan_out = '0;
  assign unused_test_pins = ^{test_mode, scan_in};

  // valid pipeline
  logic [LANE_LATENCY-1:0] pixel_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_stage <= '0;
    end else begin
      pixel_stage <= {pixel_stage[LANE_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = pixel_stage[LANE_LATENCY-1];

  // pixels inside the sector, up to the weight sums
  logic input_inside;
  logic [INSIDE_DEPTH-1:0] inside_stage;

  assign input_inside = in_valid && in_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_stage <= '0;
    end else begin
      inside_stage <= {inside_stage[INSIDE_DEPTH-2:0], input_inside};
    end
  end

  // input register
  logic input_clk;
  logic [TAP_BITS-1:0] taps;
  logic [FRAC_BITS-1:0] frac_line;
  logic [FRAC_BITS-1:0] frac_sample;
  logic [WEIGHT_BITS-1:0] weight_lateral;
  logic [WEIGHT_BITS-1:0] weight_range;

  kamchatka_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_inside),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    taps <= in_taps;
    frac_line <= in_frac_line;
    frac_sample <= in_frac_sample;
    weight_lateral <= in_weight_lateral;
    weight_range <= in_weight_range;
  end

  // pixel flags, loaded for every pixel
  logic input_flags_clk;
  logic pixel_inside;
  logic pixel_frame_start;
  logic pixel_row_end;

  kamchatka_clock_gate u_input_flags_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_flags_clk)
  );

  always_ff @(posedge input_flags_clk) begin
    pixel_inside <= in_inside;
    pixel_frame_start <= in_frame_start;
    pixel_row_end <= in_row_end;
  end

  // bilinear estimate
  logic bilinear_clk;
  logic [5:0] sample_complement;
  logic [5:0] line_complement;
  logic [12:0] upper;
  logic [12:0] lower;

  assign sample_complement = 6'd32 - 6'(frac_sample);
  assign line_complement = 6'd32 - 6'(frac_line);

  kamchatka_clock_gate u_bilinear_gate (
    .clk(clk),
    .enable(inside_stage[SELECT_STAGE]),
    .test_enable(scan_en),
    .gated_clk(bilinear_clk)
  );

  always_ff @(posedge bilinear_clk) begin
    upper <= 13'(taps[8*(4*1+1) +: 8]) * 13'(sample_complement) + 13'(taps[8*(4*1+2) +: 8]) * 13'(frac_sample);
    lower <= 13'(taps[8*(4*2+1) +: 8]) * 13'(sample_complement) + 13'(taps[8*(4*2+2) +: 8]) * 13'(frac_sample);
  end

  // estimate
  logic estimate_clk;
  logic [9:0] estimate;

  kamchatka_clock_gate u_estimate_gate (
    .clk(clk),
    .enable(inside_stage[ESTIMATE_STAGE]),
    .test_enable(scan_en),
    .gated_clk(estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate <= 10'((18'(upper) * 18'(line_complement) + 18'(lower) * 18'(frac_line)) >> 8);
  end

  // pixel flags at the estimate
  logic estimate_flags_clk;
  logic estimate_inside;
  logic estimate_frame_start;
  logic estimate_row_end;

  kamchatka_clock_gate u_estimate_flags_gate (
    .clk(clk),
    .enable(pixel_stage[ESTIMATE_STAGE]),
    .test_enable(scan_en),
    .gated_clk(estimate_flags_clk)
  );

  always_ff @(posedge estimate_flags_clk) begin
    estimate_inside <= pixel_inside;
    estimate_frame_start <= pixel_frame_start;
    estimate_row_end <= pixel_row_end;
  end

  // tap selection
  logic [TAPS_PER_CYCLE-1:0][7:0] select_tap;
  logic [TAPS_PER_CYCLE-1:0][7:0] select_lateral;
  logic [TAPS_PER_CYCLE-1:0][7:0] select_range;

  for (genvar s = 0; s < TAPS_PER_CYCLE; s++) begin : g_select
    logic [LANE_CYCLES-1:0][7:0] tap_option;
    logic [LANE_CYCLES-1:0][7:0] lateral_option;
    logic [LANE_CYCLES-1:0][7:0] range_option;
    logic [7:0] slot_tap;
    logic [7:0] slot_lateral;
    logic [7:0] slot_range;

    for (genvar g = 0; g < LANE_CYCLES; g++) begin : g_group
      localparam int TAP = g * TAPS_PER_CYCLE + s;

      // at three taps a cycle the last group holds one tap, and zero weights keep the empty slots out of the sums
      if (TAP < TAPS) begin : g_present
        assign tap_option[g] = pixel_stage[SELECT_STAGE + g] ? taps[8*TAP +: 8] : 8'd0;
        assign lateral_option[g] = pixel_stage[SELECT_STAGE + g] ? weight_lateral[8*(TAP/4) +: 8] : 8'd0;
        assign range_option[g] = pixel_stage[SELECT_STAGE + g] ? weight_range[8*(TAP%4) +: 8] : 8'd0;
      end else begin : g_empty
        assign tap_option[g] = 8'd0;
        assign lateral_option[g] = 8'd0;
        assign range_option[g] = 8'd0;
      end
    end

    always_comb begin
      slot_tap = 8'd0;
      slot_lateral = 8'd0;
      slot_range = 8'd0;
      for (int g = 0; g < LANE_CYCLES; g++) begin
        slot_tap = slot_tap | tap_option[g];
        slot_lateral = slot_lateral | lateral_option[g];
        slot_range = slot_range | range_option[g];
      end
    end

    assign select_tap[s] = slot_tap;
    assign select_lateral[s] = slot_lateral;
    assign select_range[s] = slot_range;
  end

  // row stage clocks, for pixels inside the sector only
  logic select_clk;
  logic spatial_clk;
  logic difference_clk;
  logic lookup_clk;
  logic weight_clk;
  logic product_clk;
  logic sum_clk;

  kamchatka_clock_gate u_select_gate (
    .clk(clk),
    .enable(|inside_stage[SELECT_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  kamchatka_clock_gate u_spatial_gate (
    .clk(clk),
    .enable(|inside_stage[SPATIAL_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(spatial_clk)
  );

  kamchatka_clock_gate u_difference_gate (
    .clk(clk),
    .enable(|inside_stage[DIFFERENCE_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  kamchatka_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(|inside_stage[LOOKUP_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  kamchatka_clock_gate u_weight_gate (
    .clk(clk),
    .enable(|inside_stage[WEIGHT_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  kamchatka_clock_gate u_product_gate (
    .clk(clk),
    .enable(|inside_stage[PRODUCT_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  kamchatka_clock_gate u_sum_gate (
    .clk(clk),
    .enable(|inside_stage[SUM_STAGE +: LANE_CYCLES]),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // selected taps
  logic [TAPS_PER_CYCLE-1:0][7:0] row_tap;
  logic [TAPS_PER_CYCLE-1:0][7:0] row_lateral;
  logic [TAPS_PER_CYCLE-1:0][7:0] row_range;

  always_ff @(posedge select_clk) begin
    row_tap <= select_tap;
    row_lateral <= select_lateral;
    row_range <= select_range;
  end

  // intensity table and gain
  logic [63:0][7:0] intensity_table;
  logic [7:0] gain;

  kamchatka_lane_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .intensity(intensity_table),
    .gain(gain)
  );

  // tap weights
  logic [TAPS_PER_CYCLE-1:0][15:0] row_weight;
  logic [TAPS_PER_CYCLE-1:0][23:0] row_weighted_tap;

  for (genvar s = 0; s < TAPS_PER_CYCLE; s++) begin : g_tap
    kamchatka_lane_tap u_tap (
      .spatial_clk(spatial_clk),
      .difference_clk(difference_clk),
      .lookup_clk(lookup_clk),
      .weight_clk(weight_clk),
      .product_clk(product_clk),
      .tap(row_tap[s]),
      .lateral_weight(row_lateral[s]),
      .range_weight(row_range[s]),
      .estimate(estimate),
      .intensity_table(intensity_table),
      .weight(row_weight[s]),
      .weighted_tap(row_weighted_tap[s])
    );
  end

  // weight sums
  logic [19:0] weight_total;
  logic [27:0] weighted_total;
  logic [19:0] weight_sum;
  logic [27:0] weighted_sum;

  always_comb begin
    weight_total = pixel_stage[SUM_STAGE] ? 20'd0 : weight_sum;
    weighted_total = pixel_stage[SUM_STAGE] ? 28'd0 : weighted_sum;
    for (int s = 0; s < TAPS_PER_CYCLE; s++) begin
      weight_total = weight_total + 20'(row_weight[s]);
      weighted_total = weighted_total + 28'(row_weighted_tap[s]);
    end
  end

  always_ff @(posedge sum_clk) begin
    weight_sum <= weight_total;
    weighted_sum <= weighted_total;
  end

  // the next pixel reloads the estimate before this one reaches the divide, so it is held twice
  // the estimate is held for pixels inside the sector, the flags for every pixel
  logic hold_clk;
  logic hold_flags_clk;
  logic sum_hold_clk;
  logic sum_flags_clk;
  logic [9:0] hold_estimate;
  logic [2:0] hold_flags;
  logic [9:0] sum_estimate;
  logic [2:0] sum_flags;

  kamchatka_clock_gate u_hold_gate (
    .clk(clk),
    .enable(inside_stage[DIFFERENCE_STAGE + LANE_CYCLES - 1]),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_estimate <= estimate;
  end

  kamchatka_clock_gate u_hold_flags_gate (
    .clk(clk),
    .enable(pixel_stage[DIFFERENCE_STAGE + LANE_CYCLES - 1]),
    .test_enable(scan_en),
    .gated_clk(hold_flags_clk)
  );

  always_ff @(posedge hold_flags_clk) begin
    hold_flags <= {estimate_inside, estimate_frame_start, estimate_row_end};
  end

  kamchatka_clock_gate u_sum_hold_gate (
    .clk(clk),
    .enable(inside_stage[SUM_STAGE + LANE_CYCLES - 1]),
    .test_enable(scan_en),
    .gated_clk(sum_hold_clk)
  );

  always_ff @(posedge sum_hold_clk) begin
    sum_estimate <= hold_estimate;
  end

  kamchatka_clock_gate u_sum_flags_gate (
    .clk(clk),
    .enable(pixel_stage[SUM_STAGE + LANE_CYCLES - 1]),
    .test_enable(scan_en),
    .gated_clk(sum_flags_clk)
  );

  always_ff @(posedge sum_flags_clk) begin
    sum_flags <= hold_flags;
  end

  // divide, boost and carried flags, one clock per stage
  // they load for every pixel, and an outside pixel reloads the values of the
  // last pixel inside the sector, whose sums and estimate are still held
  logic [CARRY_DEPTH-1:0] carry_clk;

  for (genvar j = 0; j < CARRY_DEPTH; j++) begin : g_carry_gate
    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(pixel_stage[DIVIDE_STAGE + j]),
      .test_enable(scan_en),
      .gated_clk(carry_clk[j])
    );
  end

  // normalizing divide
  logic [9:0] filtered;
  logic [9:0] filtered_estimate;

  kamchatka_lane_divide #(
    .STAGES(DIVIDE_DEPTH)
  ) u_divide (
    .stage_clk(carry_clk[DIVIDE_DEPTH-1:0]),
    .weighted_sum(weighted_sum),
    .weight_sum(weight_sum),
    .estimate(sum_estimate),
    .filtered(filtered),
    .filtered_estimate(filtered_estimate)
  );

  // boost
  logic [7:0] pixel;

  kamchatka_lane_boost u_boost (
    .detail_clk(carry_clk[DIVIDE_DEPTH]),
    .boost_clk(carry_clk[DIVIDE_DEPTH+1]),
    .filtered(filtered),
    .estimate(filtered_estimate),
    .gain(gain),
    .pixel(pixel)
  );

  // flags alongside the divide and boost
  logic [CARRY_DEPTH-1:0][2:0] carry_flags;

  for (genvar j = 0; j < CARRY_DEPTH; j++) begin : g_carry
    logic [2:0] flags;

    if (j == 0) begin : g_first
      always_ff @(posedge carry_clk[j]) begin
        flags <= sum_flags;
      end
    end else begin : g_next
      always_ff @(posedge carry_clk[j]) begin
        flags <= carry_flags[j-1];
      end
    end

    assign carry_flags[j] = flags;
  end

  // output register
  logic output_load;
  logic output_inside;

  assign output_load = pixel_stage[OUTPUT_STAGE];
  assign output_inside = carry_flags[CARRY_DEPTH-1][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pixel <= 8'd0;
      out_frame_start <= 1'b0;
      out_row_end <= 1'b0;
    end else begin
      out_pixel <= (output_load && output_inside) ? pixel : 8'd0;
      out_frame_start <= output_load && carry_flags[CARRY_DEPTH-1][1];
      out_row_end <= output_load && carry_flags[CARRY_DEPTH-1][0];
    end
  end

endmodule
