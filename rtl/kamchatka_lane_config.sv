module kamchatka_lane_config
  import kamchatka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        table_write,
  input  logic        gain_write,
  input  logic [2:0]  word_index,
  input  logic [63:0] word_data,

  output logic        cfg_valid,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [7:0]  cfg_data
);

  logic [2:0]  remaining;
  logic [55:0] entries;
  logic        entry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      remaining <= 3'd0;
    end
    else begin
      cfg_valid <= table_write || gain_write || remaining != 3'd0;
      if (table_write) begin
        remaining <= 3'd7;
      end
      else if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  kamchatka_clock_gate u_entry_gate (
    .clk(clk),
    .enable(table_write || gain_write || remaining != 3'd0),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // eight entries of a table word leave one a cycle, first in bits 7:0
  always_ff @(posedge entry_clk) begin
    if (table_write) begin
      cfg_addr <= {1'b0, word_index, 3'd0};
      cfg_data <= word_data[7:0];
      entries <= word_data[63:8];
    end
    else if (gain_write) begin
      cfg_addr <= CFG_ADDR_BITS'(CFG_GAIN_ADDR);
      cfg_data <= word_data[7:0];
    end
    else begin
      cfg_addr <= cfg_addr + 7'd1;
      cfg_data <= entries[7:0];
      entries <= {8'd0, entries[55:8]};
    end
  end

endmodule
