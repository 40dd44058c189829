module kamchatka_frame_store
  import kamchatka_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             write_valid,
  input  logic [2:0]       write_bank,
  input  logic [9:0]       write_address,
  input  logic [63:0]      write_data,

  input  logic             lookup_valid,
  input  logic             lookup_buffer,
  input  logic             lookup_frame_start,
  input  logic             lookup_row_end,
  input  logic [1:0]       lookup_lane,
  input  logic             lookup_inside,
  input  logic [4:0]       lookup_frac_line,
  input  logic [4:0]       lookup_frac_sample,
  input  logic [31:0]      lookup_weight_lateral,
  input  logic [31:0]      lookup_weight_range,
  input  logic [3:0][1:0]  lookup_row_select,
  input  logic [3:0][3:0]  lookup_column_select,
  input  logic [7:0][9:0]  lookup_bank_address,

  output logic             gather_valid,
  output logic             gather_buffer,
  output logic             gather_frame_start,
  output logic             gather_row_end,
  output logic [1:0]       gather_lane,
  output logic             gather_inside,
  output logic [4:0]       gather_frac_line,
  output logic [4:0]       gather_frac_sample,
  output logic [31:0]      gather_weight_lateral,
  output logic [31:0]      gather_weight_range,
  output logic [3:0][1:0]  gather_row_select,
  output logic [3:0][31:0] gather_taps,

  input  logic             halt,
  input  logic             test_select,
  input  logic             test_enable,
  input  logic             test_write,
  input  logic [9:0]       test_address,
  input  logic [63:0]      test_data,
  output logic [7:0][63:0] capture_data
);

  // g1, every sram input registered
  logic            read_go;
  logic [7:0]      write_hit;
  logic [7:0]      read_hit;
  logic [7:0]      bank_read;
  logic [7:0]      bank_enable;
  logic [7:0]      bank_write;
  logic [7:0]      tag_valid;
  logic [9:0]      bank_address [8];
  logic [63:0]     bank_data [8];
  logic [7:0]      data_clk;
  logic [7:0]      address_clk;

  assign read_go = advance && lookup_valid;

  // read tags
  // the address register of a bank is its tag: a pixel inside the sector
  // reads a bank only when the tag is clear or names another word, since the
  // bank's g2 register still holds the word of its last read. A pixel outside
  // the sector reads only into a clear tag, so that no g2 register is left
  // unloaded after a reset. The memory test overwrites every g2 register, so
  // its halt clears the tags
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_hit[b] = write_valid && write_bank == 3'(b);
      read_hit[b] = lookup_bank_address[b] == bank_address[b] || !lookup_inside;
      bank_read[b] = read_go && !(tag_valid[b] && read_hit[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
      tag_valid <= 8'd0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= write_hit[b] || bank_read[b];
        bank_write[b] <= write_hit[b];
        if (write_hit[b] || halt) begin
          tag_valid[b] <= 1'b0;
        end
        else if (bank_read[b]) begin
          tag_valid[b] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_data
    logic [63:0] stored;
    logic [9:0]  address;

    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(write_hit[b]),
      .test_enable(scan_en),
      .gated_clk(data_clk[b])
    );

    always_ff @(posedge data_clk[b]) begin
      stored <= write_data;
    end

    kamchatka_clock_gate u_address_gate (
      .clk(clk),
      .enable(write_hit[b] || bank_read[b]),
      .test_enable(scan_en),
      .gated_clk(address_clk[b])
    );

    always_ff @(posedge address_clk[b]) begin
      address <= write_hit[b] ? write_address : lookup_bank_address[b];
    end

    assign bank_data[b] = stored;
    assign bank_address[b] = address;
  end

  logic            g1_valid;
  logic            g1_buffer;
  logic            g1_frame_start;
  logic            g1_row_end;
  logic [1:0]      g1_lane;
  logic            g1_inside;
  logic [4:0]      g1_frac_line;
  logic [4:0]      g1_frac_sample;
  logic [31:0]     g1_weight_lateral;
  logic [31:0]     g1_weight_range;
  logic [3:0][1:0] g1_row_select;
  logic [3:0][3:0] g1_column_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
    end
    else begin
      g1_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    g1_buffer <= lookup_buffer;
    g1_frame_start <= lookup_frame_start;
    g1_row_end <= lookup_row_end;
    g1_lane <= lookup_lane;
    g1_inside <= lookup_inside;
    g1_frac_line <= lookup_frac_line;
    g1_frac_sample <= lookup_frac_sample;
    g1_weight_lateral <= lookup_weight_lateral;
    g1_weight_range <= lookup_weight_range;
    g1_row_select <= lookup_row_select;
    g1_column_select <= lookup_column_select;
  end

  // srams by bank number
  // the memory test reaches each sram through a multiplexer in its wrapper
  logic [63:0] read_data [8];
  logic [7:0]  sram_reading;

  kamchatka_sram_1024x64 u_sram_0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0]),
    .read_data(read_data[0]),
    .reading(sram_reading[0]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1]),
    .read_data(read_data[1]),
    .reading(sram_reading[1]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_data[2]),
    .read_data(read_data[2]),
    .reading(sram_reading[2]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_data[3]),
    .read_data(read_data[3]),
    .reading(sram_reading[3]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_4 (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_data[4]),
    .read_data(read_data[4]),
    .reading(sram_reading[4]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_5 (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(bank_data[5]),
    .read_data(read_data[5]),
    .reading(sram_reading[5]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_6 (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(bank_data[6]),
    .read_data(read_data[6]),
    .reading(sram_reading[6]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  kamchatka_sram_1024x64 u_sram_7 (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(bank_data[7]),
    .read_data(read_data[7]),
    .reading(sram_reading[7]),
    .test_select(test_select),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data)
  );

  // the macro registers its inputs at the edge after g1, so the pixel's
  // fields take one stage here to stay beside its read data
  logic            access_valid;
  logic            access_buffer;
  logic            access_frame_start;
  logic            access_row_end;
  logic [1:0]      access_lane;
  logic            access_inside;
  logic [4:0]      access_frac_line;
  logic [4:0]      access_frac_sample;
  logic [31:0]     access_weight_lateral;
  logic [31:0]     access_weight_range;
  logic [3:0][1:0] access_row_select;
  logic [3:0][3:0] access_column_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end
    else begin
      access_valid <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_buffer <= g1_buffer;
    access_frame_start <= g1_frame_start;
    access_row_end <= g1_row_end;
    access_lane <= g1_lane;
    access_inside <= g1_inside;
    access_frac_line <= g1_frac_line;
    access_frac_sample <= g1_frac_sample;
    access_weight_lateral <= g1_weight_lateral;
    access_weight_range <= g1_weight_range;
    access_row_select <= g1_row_select;
    access_column_select <= g1_column_select;
  end

  // g2, capture at the macro outputs
  // nothing may sit between a_dout and these flops, the read leaves about
  // 1.65 ns of the cycle at the slow corner
  logic [63:0]     g2_data [8];
  logic            g2_valid;
  logic            g2_buffer;
  logic            g2_frame_start;
  logic            g2_row_end;
  logic [1:0]      g2_lane;
  logic            g2_inside;
  logic [4:0]      g2_frac_line;
  logic [4:0]      g2_frac_sample;
  logic [31:0]     g2_weight_lateral;
  logic [31:0]     g2_weight_range;
  logic [3:0][1:0] g2_row_select;
  logic [3:0][3:0] g2_column_select;

  // a bank's g2 register loads only after a read of that bank, for the frame
  // store or the memory test, and holds the word otherwise; a_dout is not used
  // after a write or an idle edge, where the macro's datasheet leaves it open
  logic [7:0]      access_read;
  logic [7:0]      capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 8'd0;
    end
    else begin
      access_read <= sram_reading;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_capture
    logic [63:0] word;

    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(access_read[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clk[b])
    );

    always_ff @(posedge capture_clk[b]) begin
      word <= read_data[b];
    end

    assign g2_data[b] = word;
    assign capture_data[b] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
    end
    else begin
      g2_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    g2_buffer <= access_buffer;
    g2_frame_start <= access_frame_start;
    g2_row_end <= access_row_end;
    g2_lane <= access_lane;
    g2_inside <= access_inside;
    g2_frac_line <= access_frac_line;
    g2_frac_sample <= access_frac_sample;
    g2_weight_lateral <= access_weight_lateral;
    g2_weight_range <= access_weight_range;
    g2_row_select <= access_row_select;
    g2_column_select <= access_column_select;
  end

  // g3, four samples of each line bank from its even and odd word
  logic [127:0]    line_words [4];
  logic [3:0][31:0] line_samples;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      line_words[j] = {g2_data[2*j+1], g2_data[2*j]};
      for (int c = 0; c < 4; c++) begin
        line_samples[j][8*c +: 8] = line_words[j][8*g2_column_select[c] +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end
    else begin
      gather_valid <= g2_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_buffer <= g2_buffer;
    gather_frame_start <= g2_frame_start;
    gather_row_end <= g2_row_end;
    gather_lane <= g2_lane;
    gather_inside <= g2_inside;
    gather_frac_line <= g2_frac_line;
    gather_frac_sample <= g2_frac_sample;
    gather_weight_lateral <= g2_weight_lateral;
    gather_weight_range <= g2_weight_range;
    gather_row_select <= g2_row_select;
    gather_taps <= line_samples;
  end

endmodule
