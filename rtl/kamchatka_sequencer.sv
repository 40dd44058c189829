module kamchatka_sequencer
  import kamchatka_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       writer_complete,
  input  logic       write_valid,
  input  logic       front_valid,
  input  logic       credit_return,
  input  logic       halt,

  output logic       advance,
  output logic       shown,
  output logic       swap,
  output logic       issue,

  output logic       issue_valid,
  output logic [9:0] issue_x,
  output logic [9:0] issue_y,
  output logic       issue_buffer,
  output logic       issue_frame_start,
  output logic       issue_row_end
);

  localparam int CREDIT_BITS = 7;

  logic                   rendering;
  logic [9:0]             x;
  logic [9:0]             y;
  logic                   last_column;
  logic                   last_row;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_take;
  logic                   issue_clk;

  // advance enable of the front pipeline
  assign advance = !write_valid && credits != '0 && !halt;
  assign credit_take = advance && front_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end
    else begin
      credits <= credits - CREDIT_BITS'(credit_take) + (credit_return ? CREDIT_BITS'(4) : '0);
    end
  end

  // frame swap
  // the last data beat of a frame is still on its way to g1 while write_valid
  // is high, so the swap waits for it
  assign swap = !rendering && writer_complete && !write_valid && !halt;

  // issue slots
  // below four taps a cycle a lane takes more than four cycles a pixel, so
  // only four of every LANE_CYCLES advancing cycles may issue
  logic issue_slot;

  if (LANE_CYCLES > LANES) begin : gen_pace
    logic [3:0] slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 4'd0;
      end
      else if (advance) begin
        slot <= slot == 4'(LANE_CYCLES - 1) ? 4'd0 : slot + 4'd1;
      end
    end

    assign issue_slot = slot < 4'(LANES);
  end
  else begin : gen_no_pace
    assign issue_slot = 1'b1;
  end

  // raster walk
  assign issue = advance && rendering && issue_slot;
  assign last_column = x == 10'(IMAGE_WIDTH - 1);
  assign last_row = y == 10'(IMAGE_HEIGHT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown <= 1'b0;
      rendering <= 1'b0;
      x <= 10'd0;
      y <= 10'd0;
    end
    else if (swap) begin
      shown <= !shown;
      rendering <= 1'b1;
      x <= 10'd0;
      y <= 10'd0;
    end
    else if (issue) begin
      x <= x + 10'd1;
      if (last_column) begin
        y <= y + 10'd1;
      end
      if (last_column && last_row) begin
        rendering <= 1'b0;
      end
    end
  end

  // issue register
  kamchatka_clock_gate u_issue_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= rendering && issue_slot;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_x <= x;
    issue_y <= y;
    issue_buffer <= shown;
    issue_frame_start <= x == 10'd0 && y == 10'd0;
    issue_row_end <= last_column;
  end

endmodule
