module kamchatka_lane_table
  import kamchatka_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [7:0] cfg_data,
  output logic [63:0][7:0] intensity,
  output logic [7:0] gain
);

  // the write is registered so that the decode into the clock gates starts from a flop and not from the port
  logic write;
  logic [CFG_ADDR_BITS-1:0] write_address;
  logic [7:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= cfg_valid;
    end
  end

  logic write_clk;

  kamchatka_clock_gate u_write_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= cfg_addr;
    write_data <= cfg_data;
  end

  // intensity table
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [7:0] entry;

    assign entry_enable = write && write_address == CFG_ADDR_BITS'(e);

    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign intensity[e] = entry;
  end

  // boost gain
  logic gain_enable;
  logic gain_clk;

  assign gain_enable = write && write_address == CFG_ADDR_BITS'(CFG_GAIN_ADDR);

  kamchatka_clock_gate u_gain_gate (
    .clk(clk),
    .enable(gain_enable),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= write_data;
  end

endmodule
