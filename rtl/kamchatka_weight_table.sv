module kamchatka_weight_table (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [3:0]  write_word,
  input  logic [63:0] write_data,

  input  logic [4:0]  fraction,
  output logic [31:0] weights
);

  // 128 entries of 8 bits kept as 16 words, no reset
  logic [63:0] words [16];
  logic [15:0] word_clk;

  for (genvar w = 0; w < 16; w++) begin : gen_word
    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_word == 4'(w)),
      .test_enable(scan_en),
      .gated_clk(word_clk[w])
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk[w]) begin
      stored <= write_data;
    end

    assign words[w] = stored;
  end

  // the four entries of one fraction are one half of a word
  assign weights = fraction[0] ? words[fraction[4:1]][63:32] : words[fraction[4:1]][31:0];

endmodule
