module kamchatka_lane_feed
  import kamchatka_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              gather_valid,
  input  logic              gather_buffer,
  input  logic              gather_frame_start,
  input  logic              gather_row_end,
  input  logic [1:0]        gather_lane,
  input  logic              gather_inside,
  input  logic [4:0]        gather_frac_line,
  input  logic [4:0]        gather_frac_sample,
  input  logic [31:0]       gather_weight_lateral,
  input  logic [31:0]       gather_weight_range,
  input  logic [3:0][1:0]   gather_row_select,
  input  logic [3:0][31:0]  gather_taps,

  output logic              retire,
  output logic              retire_buffer,

  output logic [3:0]        lane_valid,
  output logic [3:0][127:0] lane_taps,
  output logic [3:0][4:0]   lane_frac_line,
  output logic [3:0][4:0]   lane_frac_sample,
  output logic [3:0][31:0]  lane_weight_lateral,
  output logic [3:0][31:0]  lane_weight_range,
  output logic [3:0]        lane_inside,
  output logic [3:0]        lane_frame_start,
  output logic [3:0]        lane_row_end
);

  // row select, a clamped window may repeat a line bank in two rows
  logic [127:0] row_taps;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_taps[32*r +: 32] = gather_taps[gather_row_select[r]];
    end
  end

  // launch registers, one per lane
  logic [3:0] launch;
  logic [3:0] launch_clk;

  for (genvar k = 0; k < LANES; k++) begin : gen_launch
    assign launch[k] = gather_valid && gather_lane == 2'(k);

    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(launch[k]),
      .test_enable(scan_en),
      .gated_clk(launch_clk[k])
    );

    logic [127:0] taps;
    logic [4:0]   frac_line;
    logic [4:0]   frac_sample;
    logic [31:0]  weight_lateral;
    logic [31:0]  weight_range;
    logic         sector_inside;
    logic         frame_start;
    logic         row_end;

    always_ff @(posedge launch_clk[k]) begin
      taps <= row_taps;
      frac_line <= gather_frac_line;
      frac_sample <= gather_frac_sample;
      weight_lateral <= gather_weight_lateral;
      weight_range <= gather_weight_range;
      sector_inside <= gather_inside;
      frame_start <= gather_frame_start;
      row_end <= gather_row_end;
    end

    assign lane_taps[k] = taps;
    assign lane_frac_line[k] = frac_line;
    assign lane_frac_sample[k] = frac_sample;
    assign lane_weight_lateral[k] = weight_lateral;
    assign lane_weight_range[k] = weight_range;
    assign lane_inside[k] = sector_inside;
    assign lane_frame_start[k] = frame_start;
    assign lane_row_end[k] = row_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      retire <= 1'b0;
    end
    else begin
      lane_valid <= launch;
      retire <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_buffer <= gather_buffer;
  end

endmodule
