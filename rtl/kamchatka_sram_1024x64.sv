module kamchatka_sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        reading,

  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [9:0]  test_address,
  input  logic [63:0] test_data
);

  // memory test multiplexer
  logic        macro_enable;
  logic        macro_write;
  logic [9:0]  macro_address;
  logic [63:0] macro_data;

  assign macro_enable = test_select ? test_enable : enable;
  assign macro_write = test_select ? test_write : write;
  assign macro_address = test_select ? test_address : address;
  assign macro_data = test_select ? test_data : write_data;
  assign reading = macro_enable && !macro_write;

  // a_dly at 1 as the datasheet asks; bist port parked, bit mask open
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(!macro_write),
    .A_ADDR(macro_address),
    .A_DIN(macro_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
