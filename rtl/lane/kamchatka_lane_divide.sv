module kamchatka_lane_divide #(
  parameter int STAGES = 5
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [27:0] weighted_sum,
  input  logic [19:0] weight_sum,
  input  logic [9:0] estimate,
  output logic [9:0] filtered,
  output logic [9:0] filtered_estimate
);

  localparam int QUOTIENT_BITS = 10;
  localparam int STEPS = QUOTIENT_BITS / STAGES;
  localparam int LOW_BITS = 8;

  // one restoring step, with the quotient bit above the new remainder
  function automatic logic [20:0] divide_step(
    input logic [19:0] remainder,
    input logic dividend_bit,
    input logic [19:0] divisor
  );
    logic [20:0] partial;
    logic [20:0] trial;
    partial = {remainder, dividend_bit};
    trial = partial - {1'b0, divisor};
    // the partial remainder stays below twice the divisor, so bit 20 of the difference is the borrow
    if (trial[20]) begin
      return {1'b0, partial[19:0]};
    end
    return {1'b1, trial[19:0]};
  endfunction

  logic [STAGES-2:0][19:0] remainder;
  logic [STAGES-2:0][19:0] divisor;
  logic [STAGES-2:0][LOW_BITS-1:0] shifted;
  logic [STAGES-1:0] zero;
  logic [STAGES-1:0][9:0] carried_estimate;
  logic [QUOTIENT_BITS-1:0] quotient;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [19:0] stage_remainder;
    logic [19:0] stage_divisor;
    logic [LOW_BITS-1:0] stage_shifted;
    logic stage_zero;
    logic [9:0] stage_estimate;

    // the dividend is 4 T, and its upper 20 bits lie below the divisor because T <= 255 W
    if (i == 0) begin : g_load
      assign stage_remainder = weighted_sum[27:8];
      assign stage_divisor = weight_sum;
      assign stage_shifted = weighted_sum[7:0];
      assign stage_zero = weight_sum == 20'd0;
      assign stage_estimate = estimate;
    end else begin : g_chain
      assign stage_remainder = remainder[i - 1];
      assign stage_divisor = divisor[i - 1];
      assign stage_shifted = shifted[i - 1];
      assign stage_zero = zero[i - 1];
      assign stage_estimate = carried_estimate[i - 1];
    end

    // restoring steps
    logic [19:0] next_remainder;
    logic [LOW_BITS-1:0] next_shifted;
    logic [20:0] step;

    if (i < STAGES - 1) begin : g_inner
      always_comb begin
        next_remainder = stage_remainder;
        next_shifted = stage_shifted;
        step = '0;
        for (int k = 0; k < STEPS; k++) begin
          step = divide_step(next_remainder, next_shifted[LOW_BITS-1], stage_divisor);
          next_remainder = step[19:0];
          next_shifted = {next_shifted[LOW_BITS-2:0], step[20]};
        end
      end

      always_ff @(posedge stage_clk[i]) begin
        remainder[i] <= next_remainder;
        divisor[i] <= stage_divisor;
        shifted[i] <= next_shifted;
      end
    end else begin : g_last
      logic [QUOTIENT_BITS-LOW_BITS-1:0] fraction;

      // the two fraction bits of 4 T are zero
      always_comb begin
        next_remainder = stage_remainder;
        next_shifted = stage_shifted;
        fraction = '0;
        step = '0;
        for (int k = 0; k < STEPS; k++) begin
          if (i * STEPS + k < LOW_BITS) begin
            step = divide_step(next_remainder, next_shifted[LOW_BITS-1], stage_divisor);
            next_shifted = {next_shifted[LOW_BITS-2:0], step[20]};
          end else begin
            step = divide_step(next_remainder, 1'b0, stage_divisor);
            fraction = {fraction[QUOTIENT_BITS-LOW_BITS-2:0], step[20]};
          end
          next_remainder = step[19:0];
        end
      end

      always_ff @(posedge stage_clk[i]) begin
        quotient <= {next_shifted, fraction};
      end
    end

    always_ff @(posedge stage_clk[i]) begin
      zero[i] <= stage_zero;
      carried_estimate[i] <= stage_estimate;
    end
  end

  // a zero weight sum falls back to the bilinear estimate
  assign filtered = zero[STAGES - 1] ? carried_estimate[STAGES - 1] : quotient;
  assign filtered_estimate = carried_estimate[STAGES - 1];

endmodule
