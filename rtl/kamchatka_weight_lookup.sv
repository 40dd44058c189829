module kamchatka_weight_lookup
  import kamchatka_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  geometry_t        geometry_0,
  input  geometry_t        geometry_1,

  input  logic             range_write,
  input  logic             lateral_write,
  input  logic [3:0]       table_word,
  input  logic [63:0]      table_data,

  input  logic             position_valid,
  input  logic             position_buffer,
  input  logic             position_frame_start,
  input  logic             position_row_end,
  input  logic [1:0]       position_lane,
  input  logic             position_inside,
  input  logic [6:0]       position_line,
  input  logic [4:0]       position_frac_line,
  input  logic [7:0]       position_sample,
  input  logic [4:0]       position_frac_sample,

  output logic             lookup_valid,
  output logic             lookup_buffer,
  output logic             lookup_frame_start,
  output logic             lookup_row_end,
  output logic [1:0]       lookup_lane,
  output logic             lookup_inside,
  output logic [4:0]       lookup_frac_line,
  output logic [4:0]       lookup_frac_sample,
  output logic [31:0]      lookup_weight_lateral,
  output logic [31:0]      lookup_weight_range,
  output logic [3:0][1:0]  lookup_row_select,
  output logic [3:0][3:0]  lookup_column_select,
  output logic [7:0][9:0]  lookup_bank_address
);

  // tables
  logic [31:0] lateral_weights;
  logic [31:0] range_weights;

  kamchatka_weight_table u_lateral_table (
    .clk(clk),
    .scan_en(scan_en),
    .write(lateral_write),
    .write_word(table_word),
    .write_data(table_data),
    .fraction(position_frac_line),
    .weights(lateral_weights)
  );

  kamchatka_weight_table u_range_table (
    .clk(clk),
    .scan_en(scan_en),
    .write(range_write),
    .write_word(table_word),
    .write_data(table_data),
    .fraction(position_frac_sample),
    .weights(range_weights)
  );

  // clamped window
  geometry_t  window_geometry;
  logic [8:0] line_tap [4];
  logic [9:0] sample_tap [4];
  logic [8:0] line_last;
  logic [9:0] sample_last;
  logic [7:0] line_base;
  logic [6:0] tap_line [4];
  logic [7:0] tap_sample [4];
  logic [4:0] bank_line_next [4];

  assign window_geometry = position_buffer ? geometry_1 : geometry_0;
  assign line_last = {2'd0, window_geometry.line_last};
  assign sample_last = {2'd0, window_geometry.word_last, 3'd7};
  assign line_base = {1'b0, position_line} - 8'd1;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      line_tap[r] = {2'd0, position_line} + 9'(r) - 9'd1;
      if (line_tap[r][8]) begin
        tap_line[r] = 7'd0;
      end
      else if (line_tap[r] > line_last) begin
        tap_line[r] = line_last[6:0];
      end
      else begin
        tap_line[r] = line_tap[r][6:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sample_tap[c] = {2'd0, position_sample} + 10'(c) - 10'd1;
      if (sample_tap[c][9]) begin
        tap_sample[c] = 8'd0;
      end
      else if (sample_tap[c] > sample_last) begin
        tap_sample[c] = sample_last[7:0];
      end
      else begin
        tap_sample[c] = sample_tap[c][7:0];
      end
    end
  end

  // each line bank reads the one window line that falls in it
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_line_next[j] = line_base[6:2] + 5'(2'(j) < line_base[1:0]);
    end
  end

  // table read and window
  logic            window_clk;
  logic            window_valid;
  logic            window_buffer;
  logic            window_frame_start;
  logic            window_row_end;
  logic [1:0]      window_lane;
  logic            window_inside;
  logic [4:0]      window_frac_line;
  logic [4:0]      window_frac_sample;
  logic [31:0]     window_weight_lateral;
  logic [31:0]     window_weight_range;
  logic [3:0][1:0] window_row_select;
  logic [3:0][3:0] window_column_select;
  logic [4:0]      window_bank_line [4];
  logic [4:0]      window_first_word;

  kamchatka_clock_gate u_window_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end
    else begin
      window_valid <= position_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    window_buffer <= position_buffer;
    window_frame_start <= position_frame_start;
    window_row_end <= position_row_end;
    window_lane <= position_lane;
    window_inside <= position_inside;
    window_frac_line <= position_frac_line;
    window_frac_sample <= position_frac_sample;
    window_weight_lateral <= lateral_weights;
    window_weight_range <= range_weights;
    for (int r = 0; r < 4; r++) begin
      window_row_select[r] <= tap_line[r][1:0];
      window_bank_line[r] <= bank_line_next[r];
    end
    for (int c = 0; c < 4; c++) begin
      window_column_select[c] <= tap_sample[c][3:0];
    end
    window_first_word <= tap_sample[0][7:3];
  end

  // bank addresses
  logic [3:0] even_word;
  logic [3:0] odd_word;
  logic       address_clk;

  assign odd_word = window_first_word[4:1];
  assign even_word = window_first_word[4:1] + 4'(window_first_word[0]);

  kamchatka_clock_gate u_address_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= window_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    lookup_buffer <= window_buffer;
    lookup_frame_start <= window_frame_start;
    lookup_row_end <= window_row_end;
    lookup_lane <= window_lane;
    lookup_inside <= window_inside;
    lookup_frac_line <= window_frac_line;
    lookup_frac_sample <= window_frac_sample;
    lookup_weight_lateral <= window_weight_lateral;
    lookup_weight_range <= window_weight_range;
    lookup_row_select <= window_row_select;
    lookup_column_select <= window_column_select;
    for (int j = 0; j < 4; j++) begin
      lookup_bank_address[2*j] <= {window_buffer, window_bank_line[j], even_word};
      lookup_bank_address[2*j+1] <= {window_buffer, window_bank_line[j], odd_word};
    end
  end

endmodule
