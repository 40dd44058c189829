module kamchatka_memory_test
  import kamchatka_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 bist_start,
  output logic                 bist_done,
  output logic [BANKS-1:0]     bist_fail,

  output logic                 start,
  output logic                 halt,

  output logic                 test_select,
  output logic                 test_enable,
  output logic                 test_write,
  output logic [9:0]           test_address,
  output logic [63:0]          test_data,
  input  logic [BANKS-1:0][63:0] capture_data
);

  localparam int DRAIN_CYCLES = 8;
  localparam int LAST_ELEMENT = 5;

  logic       start_previous;
  logic       running;
  logic [2:0] drain;
  logic       background;
  logic [2:0] element;
  logic       step;
  logic       test_clk;

  // start on a rise of bist_start
  // the reset counts as bist_start high, so a start pin left high through a
  // reset does not halt the block again after the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end
    else begin
      start_previous <= bist_start;
    end
  end

  assign start = bist_start && !start_previous && !running;

  kamchatka_clock_gate u_gate (
    .clk(clk),
    .enable(start || running),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  // element decode
  logic descending;
  logic two_operations;
  logic operation_write;
  logic operation_value;
  logic element_end;
  logic test_end;

  assign descending = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign operation_write = element == 3'd0 || step;
  assign operation_value = (element == 3'd1 || element == 3'd3) ? step :
                           (element == 3'd2 || element == 3'd4) ? !step : 1'b0;
  assign element_end = (!two_operations || step) && test_address == (descending ? 10'd0 : 10'd1023);
  assign test_end = element_end && element == 3'(LAST_ELEMENT) && background;

  // operation sequence
  logic [1:0] compare_last;
  logic       finished;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      halt <= 1'b0;
      drain <= 3'd0;
      finished <= 1'b0;
      test_select <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      test_address <= 10'd0;
    end
    else if (start) begin
      running <= 1'b1;
      halt <= 1'b1;
      drain <= 3'(DRAIN_CYCLES - 1);
      finished <= 1'b0;
      test_select <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      test_address <= 10'd0;
    end
    else if (!test_select) begin
      if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
      else if (!finished) begin
        test_select <= 1'b1;
      end
      if (compare_last[1]) begin
        running <= 1'b0;
      end
    end
    else if (test_end) begin
      test_select <= 1'b0;
      finished <= 1'b1;
    end
    else if (two_operations && !step) begin
      step <= 1'b1;
    end
    else begin
      step <= 1'b0;
      if (!element_end) begin
        test_address <= descending ? test_address - 10'd1 : test_address + 10'd1;
      end
      else if (element == 3'(LAST_ELEMENT)) begin
        background <= 1'b1;
        element <= 3'd0;
        test_address <= 10'd0;
      end
      else begin
        element <= element + 3'd1;
        test_address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
      end
    end
  end

  // operation to the srams
  // even and odd bits of a background word differ only on the checkerboard
  logic data_even;
  logic data_odd;

  assign data_even = operation_value ^ (background && !test_address[0]);
  assign data_odd = operation_value ^ (background && test_address[0]);
  assign test_enable = test_select;
  assign test_write = operation_write;
  assign test_data = {32{data_odd, data_even}};

  // compare pipeline
  // a read taken at one edge is in g2 after the next, and is compared over
  // the cycle after that
  logic [1:0] compare_read;
  logic [1:0] compare_even;
  logic [1:0] compare_odd;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read <= 2'd0;
      compare_last <= 2'd0;
    end
    else if (start) begin
      compare_read <= 2'd0;
      compare_last <= 2'd0;
    end
    else begin
      compare_read <= {compare_read[0], test_select && !operation_write};
      compare_last <= {compare_last[0], test_select && test_end};
    end
  end

  always_ff @(posedge test_clk) begin
    compare_even <= {compare_even[0], data_even};
    compare_odd <= {compare_odd[0], data_odd};
  end

  // result
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end
    else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        if (compare_read[1] && capture_data[b] != {32{compare_odd[1], compare_even[1]}}) begin
          bist_fail[b] <= 1'b1;
        end
      end
      if (compare_last[1]) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
