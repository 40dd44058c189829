module bank_reads (
  input logic            clk,
  input logic            rst_n,
  input logic [7:0]      bank_enable,
  input logic [7:0]      bank_write,
  input logic [9:0]      bank_address [8],
  input logic            g1_valid,
  input logic            g1_inside
);

  longint cycles;
  longint pixels;
  longint reads;
  longint repeats;
  longint outside;
  longint writes;
  logic [9:0] last_address [8];
  logic [7:0] last_known;

  // counts of the edges at which the macros sample g1
  // blocking, since several banks count in one cycle
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles = cycles + 1;
      if (g1_valid === 1'b1) begin
        pixels = pixels + 1;
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_enable[b] === 1'b1 && bank_write[b] === 1'b1) begin
          writes = writes + 1;
          last_known[b] = 1'b0;
        end
        else if (bank_enable[b] === 1'b1) begin
          reads = reads + 1;
          if (last_known[b] && last_address[b] == bank_address[b]) begin
            repeats = repeats + 1;
          end
          if (g1_inside !== 1'b1) begin
            outside = outside + 1;
          end
          last_known[b] = 1'b1;
          last_address[b] = bank_address[b];
        end
      end
    end
  end

  initial begin
    cycles = 0;
    pixels = 0;
    reads = 0;
    repeats = 0;
    outside = 0;
    writes = 0;
    last_known = 8'd0;
  end

  final begin
    $display("FIGURE bank_cycles %0d", cycles);
    $display("FIGURE bank_pixels %0d", pixels);
    $display("FIGURE bank_reads %0d", reads);
    $display("FIGURE bank_reads_repeated %0d", repeats);
    $display("FIGURE bank_reads_outside %0d", outside);
    $display("FIGURE bank_writes %0d", writes);
    $display("FIGURE bank_reads_per_cycle %0.4f", real'(reads) / real'(cycles));
  end

endmodule

bind kamchatka_frame_store bank_reads u_bank_reads (
  .clk(clk),
  .rst_n(rst_n),
  .bank_enable(bank_enable),
  .bank_write(bank_write),
  .bank_address(bank_address),
  .g1_valid(g1_valid),
  .g1_inside(g1_inside)
);
