`timescale 1ns/1ps

module frame_store_tb;

  import kamchatka_pkg::*;

  localparam realtime PERIOD = 10ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int ERROR_LIMIT = 12;
  localparam int RANDOM_PIXELS = 150000;
  localparam int GATHER_EDGES = 4;

  typedef struct packed {
    logic            buffer;
    logic            frame_start;
    logic            row_end;
    logic [1:0]      lane;
    logic            inside_sector;
    logic [4:0]      frac_line;
    logic [4:0]      frac_sample;
    logic [31:0]     weight_lateral;
    logic [31:0]     weight_range;
    logic [3:0][1:0] row_select;
  } pixel_fields;

  typedef struct packed {
    pixel_fields     fields;
    logic [3:0][3:0] column_select;
    logic [7:0][9:0] bank_address;
  } pixel_request;

  typedef struct packed {
    int               due;
    int               number;
    logic             taps_known;
    logic [3:0][31:0] taps;
    pixel_fields      fields;
    logic [7:0][9:0]  bank_address;
  } pixel_flight;

  typedef enum logic [1:0] {IDLE, READ, WRITE} access_kind;
  typedef enum logic [1:0] {NO_PIXEL, HELD, OUTSIDE_HELD} idle_reason;

  // ports
  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic             advance;
  logic             write_valid;
  logic [2:0]       write_bank;
  logic [9:0]       write_address;
  logic [63:0]      write_data;
  logic             lookup_valid;
  logic             lookup_buffer;
  logic             lookup_frame_start;
  logic             lookup_row_end;
  logic [1:0]       lookup_lane;
  logic             lookup_inside;
  logic [4:0]       lookup_frac_line;
  logic [4:0]       lookup_frac_sample;
  logic [31:0]      lookup_weight_lateral;
  logic [31:0]      lookup_weight_range;
  logic [3:0][1:0]  lookup_row_select;
  logic [3:0][3:0]  lookup_column_select;
  logic [7:0][9:0]  lookup_bank_address;
  logic             gather_valid;
  logic             gather_buffer;
  logic             gather_frame_start;
  logic             gather_row_end;
  logic [1:0]       gather_lane;
  logic             gather_inside;
  logic [4:0]       gather_frac_line;
  logic [4:0]       gather_frac_sample;
  logic [31:0]      gather_weight_lateral;
  logic [31:0]      gather_weight_range;
  logic [3:0][1:0]  gather_row_select;
  logic [3:0][31:0] gather_taps;

  kamchatka_frame_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .lookup_valid(lookup_valid),
    .lookup_buffer(lookup_buffer),
    .lookup_frame_start(lookup_frame_start),
    .lookup_row_end(lookup_row_end),
    .lookup_lane(lookup_lane),
    .lookup_inside(lookup_inside),
    .lookup_frac_line(lookup_frac_line),
    .lookup_frac_sample(lookup_frac_sample),
    .lookup_weight_lateral(lookup_weight_lateral),
    .lookup_weight_range(lookup_weight_range),
    .lookup_row_select(lookup_row_select),
    .lookup_column_select(lookup_column_select),
    .lookup_bank_address(lookup_bank_address),
    .gather_valid(gather_valid),
    .gather_buffer(gather_buffer),
    .gather_frame_start(gather_frame_start),
    .gather_row_end(gather_row_end),
    .gather_lane(gather_lane),
    .gather_inside(gather_inside),
    .gather_frac_line(gather_frac_line),
    .gather_frac_sample(gather_frac_sample),
    .gather_weight_lateral(gather_weight_lateral),
    .gather_weight_range(gather_weight_range),
    .gather_row_select(gather_row_select),
    .gather_taps(gather_taps),
    .halt(1'b0),
    .test_select(1'b0),
    .test_enable(1'b0),
    .test_write(1'b0),
    .test_address(10'd0),
    .test_data(64'd0),
    .capture_data()
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // macro pins
  // A_DOUT is open after an edge without a read, so the model's output
  // register takes random data after each such edge. A design that takes a
  // word from it there fails the data check
  logic [7:0]  macro_enable;
  logic [7:0]  macro_write;
  logic [7:0]  macro_read;
  logic [9:0]  macro_address [8];
  logic [63:0] macro_data [8];

  `define BANK_PINS(n) \
    assign macro_enable[n] = dut.u_sram_``n``.u_macro.A_MEN; \
    assign macro_write[n] = dut.u_sram_``n``.u_macro.A_WEN; \
    assign macro_read[n] = dut.u_sram_``n``.u_macro.A_REN; \
    assign macro_address[n] = dut.u_sram_``n``.u_macro.A_ADDR; \
    assign macro_data[n] = dut.u_sram_``n``.u_macro.A_DIN; \
    always @(posedge clk) begin \
      if (!(macro_enable[n] === 1'b1 && macro_write[n] === 1'b0 && macro_read[n] === 1'b1)) begin \
        #(DRIVE_DELAY / 2); \
        dut.u_sram_``n``.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom}; \
      end \
    end

  `BANK_PINS(0)
  `BANK_PINS(1)
  `BANK_PINS(2)
  `BANK_PINS(3)
  `BANK_PINS(4)
  `BANK_PINS(5)
  `BANK_PINS(6)
  `BANK_PINS(7)

  `undef BANK_PINS

  // reference model
  logic [63:0] memory [BANKS][BANK_WORDS];
  bit          known [BANKS][BANK_WORDS];
  bit [7:0]    tag_valid;
  logic [9:0]  tag_address [BANKS];
  access_kind  pending_kind [BANKS];
  idle_reason  pending_reason [BANKS];
  logic [9:0]  pending_address [BANKS];
  logic [63:0] pending_data [BANKS];
  bit [7:0]    address_known;
  logic [9:0]  last_address [BANKS];
  pixel_flight flight [$];

  bit          checking = 1'b0;
  bit          reset_seen = 1'b0;
  int          edges = 0;
  int          errors = 0;
  string       scenario = "reset";

  // counts
  int          pixels = 0;
  int          inside_pixels = 0;
  int          held_pixels = 0;
  int          held_words = 0;
  int          expected_reads = 0;
  int          bank_reads = 0;
  int          bank_writes = 0;
  int          resets = 0;
  int          checked_taps = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("FRAME STORE FAIL: cycle %0d (%s) %s", edges, scenario, text);
    end
    if (errors == ERROR_LIMIT) begin
      $display("FRAME STORE FAIL: stopped after %0d failed checks", errors);
      $fatal(1, "FRAME STORE FAIL");
    end
  endfunction

  function automatic void clear_pending();
    for (int b = 0; b < BANKS; b++) begin
      pending_kind[b] = IDLE;
      pending_reason[b] = NO_PIXEL;
    end
  endfunction

  // the words that a pixel's taps come from
  function automatic logic [31:0] line_taps(pixel_request pixel, int line_bank, output bit taps_known);
    logic [127:0] words;
    logic [9:0]   even_address;
    logic [9:0]   odd_address;
    logic [31:0]  taps;

    even_address = pixel.bank_address[2 * line_bank];
    odd_address = pixel.bank_address[2 * line_bank + 1];
    taps_known = known[2 * line_bank][even_address] && known[2 * line_bank + 1][odd_address];
    words = {memory[2 * line_bank + 1][odd_address], memory[2 * line_bank][even_address]};
    for (int c = 0; c < 4; c++) begin
      taps[8 * c +: 8] = words[8 * pixel.column_select[c] +: 8];
    end
    return taps;
  endfunction

  function automatic string reason_text(idle_reason reason);
    case (reason)
      HELD: return "the tag holds it";
      OUTSIDE_HELD: return "the pixel is outside the sector and the tag is valid";
      default: return "no pixel entered G1";
    endcase
  endfunction

  // pins at each macro edge
  function automatic void check_macros(bit reset_hit);
    for (int b = 0; b < BANKS; b++) begin
      logic       enable;
      logic       write;
      logic       read;
      logic [9:0] address;
      bit         is_read;
      bit         is_write;
      bit         cut;

      enable = macro_enable[b];
      write = macro_write[b];
      read = macro_read[b];
      address = macro_address[b];
      is_read = enable === 1'b1 && write === 1'b0 && read === 1'b1;
      is_write = enable === 1'b1 && write === 1'b1;

      // a reset that asserts after G1 may cut the access that G1 holds
      cut = reset_hit && enable === 1'b0;

      if (checking) begin
        if (enable === 1'bx || enable === 1'bz || (enable === 1'b1 && $isunknown({write, read, address}))) begin
          fail($sformatf("bank %0d: A_MEN %b A_WEN %b A_REN %b A_ADDR %h unknown", b, enable, write, read,
            address));
        end
        else if (!cut) begin
          case (pending_kind[b])
            READ: begin
              if (enable !== 1'b1) begin
                fail($sformatf("bank %0d: expected a read of %03h, the macro was idle", b, pending_address[b]));
              end
              else if (!is_read) begin
                fail($sformatf("bank %0d: expected a read of %03h, seen A_WEN %b A_REN %b", b,
                  pending_address[b], write, read));
              end
              else if (address !== pending_address[b]) begin
                fail($sformatf("bank %0d: expected a read of %03h, the macro read %03h", b, pending_address[b],
                  address));
              end
            end
            WRITE: begin
              if (!is_write || read !== 1'b0) begin
                fail($sformatf("bank %0d: expected a write of %03h, seen A_MEN %b A_WEN %b A_REN %b", b,
                  pending_address[b], enable, write, read));
              end
              else if (address !== pending_address[b] || macro_data[b] !== pending_data[b]) begin
                fail($sformatf("bank %0d: expected a write of %h at %03h, seen %h at %03h", b, pending_data[b],
                  pending_address[b], macro_data[b], address));
              end
            end
            default: begin
              if (enable === 1'b1 && write === 1'b1) begin
                fail($sformatf("bank %0d: a write of %03h that was not expected", b, address));
              end
              else if (enable === 1'b1) begin
                fail($sformatf("bank %0d: a read of %03h that was not expected, %s", b, address,
                  reason_text(pending_reason[b])));
              end
              else if (write !== 1'b0 || read !== 1'b1) begin
                fail($sformatf("bank %0d: idle with A_WEN %b A_REN %b", b, write, read));
              end
              else if (address_known[b] && address !== last_address[b]) begin
                fail($sformatf("bank %0d: A_ADDR moved from %03h to %03h with A_MEN low", b, last_address[b],
                  address));
              end
            end
          endcase
        end
        if (is_read) begin
          bank_reads++;
        end
        if (is_write) begin
          bank_writes++;
        end
      end

      // the model takes every write that the pins show
      if (is_write) begin
        if ($isunknown(address)) begin
          for (int a = 0; a < BANK_WORDS; a++) begin
            known[b][a] = 1'b0;
          end
        end
        else begin
          memory[b][address] = macro_data[b];
          known[b][address] = !$isunknown(macro_data[b]);
        end
      end
      if (enable === 1'b1 && !$isunknown(address)) begin
        address_known[b] = 1'b1;
        last_address[b] = address;
      end
    end
    clear_pending();
  endfunction

  // outputs, three edges after G1
  function automatic void check_fields(pixel_flight expected);
    string differences;

    differences = "";
    if (gather_buffer !== expected.fields.buffer) begin
      differences = {differences, $sformatf(" buffer %b/%b", expected.fields.buffer, gather_buffer)};
    end
    if (gather_frame_start !== expected.fields.frame_start) begin
      differences = {differences, $sformatf(" frame_start %b/%b", expected.fields.frame_start,
        gather_frame_start)};
    end
    if (gather_row_end !== expected.fields.row_end) begin
      differences = {differences, $sformatf(" row_end %b/%b", expected.fields.row_end, gather_row_end)};
    end
    if (gather_lane !== expected.fields.lane) begin
      differences = {differences, $sformatf(" lane %0d/%0d", expected.fields.lane, gather_lane)};
    end
    if (gather_inside !== expected.fields.inside_sector) begin
      differences = {differences, $sformatf(" inside %b/%b", expected.fields.inside_sector, gather_inside)};
    end
    if (gather_frac_line !== expected.fields.frac_line) begin
      differences = {differences, $sformatf(" frac_line %h/%h", expected.fields.frac_line, gather_frac_line)};
    end
    if (gather_frac_sample !== expected.fields.frac_sample) begin
      differences = {differences, $sformatf(" frac_sample %h/%h", expected.fields.frac_sample,
        gather_frac_sample)};
    end
    if (gather_weight_lateral !== expected.fields.weight_lateral) begin
      differences = {differences, $sformatf(" weight_lateral %h/%h", expected.fields.weight_lateral,
        gather_weight_lateral)};
    end
    if (gather_weight_range !== expected.fields.weight_range) begin
      differences = {differences, $sformatf(" weight_range %h/%h", expected.fields.weight_range,
        gather_weight_range)};
    end
    if (gather_row_select !== expected.fields.row_select) begin
      differences = {differences, $sformatf(" row_select %h/%h", expected.fields.row_select,
        gather_row_select)};
    end
    if (differences != "") begin
      fail($sformatf("pixel %0d: fields expected/seen:%s", expected.number, differences));
    end

    if (expected.taps_known && $isunknown(gather_taps)) begin
      fail($sformatf("pixel %0d: taps %h unknown", expected.number, gather_taps));
    end
    if (expected.fields.inside_sector && expected.taps_known) begin
      checked_taps++;
      for (int j = 0; j < 4; j++) begin
        if (gather_taps[j] !== expected.taps[j]) begin
          fail($sformatf("pixel %0d: taps of line bank %0d (bank %0d at %03h, bank %0d at %03h) expected %h, seen %h",
            expected.number, j, 2 * j, expected.bank_address[2 * j], 2 * j + 1, expected.bank_address[2 * j + 1],
            expected.taps[j], gather_taps[j]));
        end
      end
    end
  endfunction

  function automatic void check_outputs(bit reset_hit);
    bit due;

    due = flight.size() > 0 && flight[0].due == edges;
    if (!checking) begin
      return;
    end
    if (reset_hit) begin
      if (gather_valid !== 1'b0) begin
        fail($sformatf("gather_valid %b in reset", gather_valid));
      end
      return;
    end

    if (due) begin
      if (gather_valid !== 1'b1) begin
        fail($sformatf("pixel %0d: gather_valid %b three cycles after G1", flight[0].number, gather_valid));
      end
      else begin
        check_fields(flight[0]);
      end
      void'(flight.pop_front());
    end
    else if (gather_valid !== 1'b0) begin
      fail($sformatf("gather_valid %b with no pixel due", gather_valid));
    end
    if (flight.size() > 0 && flight[0].due <= edges) begin
      fail($sformatf("pixel %0d lost", flight[0].number));
      void'(flight.pop_front());
    end
  endfunction

  // inputs at each edge
  function automatic void take_inputs();
    pixel_request pixel;
    pixel_flight  entry;
    bit           all_held;
    bit           taps_known;

    if (write_valid === 1'b1 && advance === 1'b1) begin
      $fatal(1, "FRAME STORE FAIL: stimulus has a write and advance in one cycle");
    end

    if (write_valid === 1'b1) begin
      pending_kind[write_bank] = WRITE;
      pending_address[write_bank] = write_address;
      pending_data[write_bank] = write_data;
      tag_valid[write_bank] = 1'b0;
    end

    if (advance === 1'b1 && lookup_valid === 1'b1) begin
      pixel.fields.buffer = lookup_buffer;
      pixel.fields.frame_start = lookup_frame_start;
      pixel.fields.row_end = lookup_row_end;
      pixel.fields.lane = lookup_lane;
      pixel.fields.inside_sector = lookup_inside;
      pixel.fields.frac_line = lookup_frac_line;
      pixel.fields.frac_sample = lookup_frac_sample;
      pixel.fields.weight_lateral = lookup_weight_lateral;
      pixel.fields.weight_range = lookup_weight_range;
      pixel.fields.row_select = lookup_row_select;
      pixel.column_select = lookup_column_select;
      pixel.bank_address = lookup_bank_address;
      pixels++;

      all_held = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (lookup_inside !== 1'b1 && tag_valid[b]) begin
          pending_reason[b] = OUTSIDE_HELD;
        end
        else if (tag_valid[b] && tag_address[b] == lookup_bank_address[b]) begin
          pending_reason[b] = HELD;
          held_words++;
        end
        else begin
          pending_kind[b] = READ;
          pending_address[b] = lookup_bank_address[b];
          tag_valid[b] = 1'b1;
          tag_address[b] = lookup_bank_address[b];
          expected_reads++;
          all_held = 1'b0;
        end
      end
      if (lookup_inside === 1'b1) begin
        inside_pixels++;
      end
      if (lookup_inside === 1'b1 && all_held) begin
        held_pixels++;
      end

      entry.due = edges + GATHER_EDGES;
      entry.number = pixels;
      entry.fields = pixel.fields;
      entry.bank_address = pixel.bank_address;
      entry.taps_known = 1'b1;
      for (int j = 0; j < 4; j++) begin
        entry.taps[j] = line_taps(pixel, j, taps_known);
        entry.taps_known &= taps_known;
      end
      flight.push_back(entry);
    end
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    bit reset_hit;

    edges++;
    reset_hit = reset_seen || rst_n !== 1'b1;
    reset_seen = 1'b0;
    check_macros(reset_hit);
    check_outputs(reset_hit);

    // scan_en opens every clock gate, so nothing is modelled from its first
    // edge until the reset that has to follow it
    if (reset_hit) begin
      flight.delete();
      tag_valid = '0;
      address_known = '0;
      checking = scan_en === 1'b0;
    end
    else if (scan_en !== 1'b0) begin
      flight.delete();
      tag_valid = '0;
      checking = 1'b0;
    end
    else if (checking) begin
      take_inputs();
    end
  end

  // watchdog, at about five times the length of a run
  initial begin
    int limit;

    limit = RANDOM_PIXELS;
    void'($value$plusargs("pixels=%d", limit));
    #((10 * limit + 100000) * PERIOD);
    $display("FRAME STORE FAIL: watchdog, no verdict after %0d cycles", edges);
    $fatal(1, "FRAME STORE FAIL");
  end

  // stimulus
  // inputs change one nanosecond after the rising edge, as from the
  // upstream registers, and the monitor samples them at the next edge
  function automatic pixel_request random_pixel();
    pixel_request pixel;

    pixel.fields.buffer = 1'($urandom);
    pixel.fields.frame_start = 1'($urandom);
    pixel.fields.row_end = 1'($urandom);
    pixel.fields.lane = 2'($urandom);
    pixel.fields.inside_sector = 1'($urandom);
    pixel.fields.frac_line = 5'($urandom);
    pixel.fields.frac_sample = 5'($urandom);
    pixel.fields.weight_lateral = $urandom;
    pixel.fields.weight_range = $urandom;
    pixel.fields.row_select = 8'($urandom);
    pixel.column_select = 16'($urandom);
    for (int b = 0; b < BANKS; b++) begin
      pixel.bank_address[b] = 10'($urandom);
    end
    return pixel;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // the window of a pixel at (line, sample), as the weight lookup forms it
  function automatic pixel_request window_pixel(bit buffer, int line, int sample, bit inside_sector);
    pixel_request pixel;
    int           lines [4];
    int           samples [4];
    logic [4:0]   bank_line [4];
    logic [4:0]   first_word;
    logic [3:0]   even_word;
    logic [3:0]   odd_word;

    pixel = random_pixel();
    pixel.fields.buffer = buffer;
    pixel.fields.inside_sector = inside_sector;
    for (int j = 0; j < 4; j++) begin
      bank_line[j] = 5'(line >> 2);
    end
    for (int r = 0; r < 4; r++) begin
      lines[r] = clamp(line - 1 + r, 0, LINES - 1);
      pixel.fields.row_select[r] = 2'(lines[r]);
      bank_line[lines[r] % 4] = 5'(lines[r] >> 2);
    end
    for (int c = 0; c < 4; c++) begin
      samples[c] = clamp(sample - 1 + c, 0, SAMPLES - 1);
      pixel.column_select[c] = 4'(samples[c]);
    end
    first_word = 5'(samples[0] >> 3);
    odd_word = first_word[4:1];
    even_word = first_word[4:1] + 4'(first_word[0]);
    for (int j = 0; j < 4; j++) begin
      pixel.bank_address[2 * j] = {buffer, bank_line[j], even_word};
      pixel.bank_address[2 * j + 1] = {buffer, bank_line[j], odd_word};
    end
    return pixel;
  endfunction

  task automatic step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_lookup(pixel_request pixel);
    lookup_buffer = pixel.fields.buffer;
    lookup_frame_start = pixel.fields.frame_start;
    lookup_row_end = pixel.fields.row_end;
    lookup_lane = pixel.fields.lane;
    lookup_inside = pixel.fields.inside_sector;
    lookup_frac_line = pixel.fields.frac_line;
    lookup_frac_sample = pixel.fields.frac_sample;
    lookup_weight_lateral = pixel.fields.weight_lateral;
    lookup_weight_range = pixel.fields.weight_range;
    lookup_row_select = pixel.fields.row_select;
    lookup_column_select = pixel.column_select;
    lookup_bank_address = pixel.bank_address;
  endtask

  task automatic drive_idle_write();
    write_valid = 1'b0;
    write_bank = 3'($urandom);
    write_address = 10'($urandom);
    write_data = {$urandom, $urandom};
  endtask

  // cycles in which no pixel enters and nothing is written; the lookup
  // fields change meanwhile, and advance or lookup_valid may be high alone
  task automatic quiet(int cycles);
    repeat (cycles) begin
      drive_lookup(random_pixel());
      drive_idle_write();
      case ($urandom % 3)
        0: begin
          advance = 1'b0;
          lookup_valid = 1'b1;
        end
        1: begin
          advance = 1'b1;
          lookup_valid = 1'b0;
        end
        default: begin
          advance = 1'b0;
          lookup_valid = 1'b0;
        end
      endcase
      step();
    end
  endtask

  task automatic send_pixel(pixel_request pixel);
    drive_lookup(pixel);
    drive_idle_write();
    advance = 1'b1;
    lookup_valid = 1'b1;
    step();
  endtask

  task automatic send_write(int bank, logic [9:0] address, logic [63:0] data);
    drive_lookup(random_pixel());
    advance = 1'b0;
    lookup_valid = 1'($urandom);
    write_valid = 1'b1;
    write_bank = 3'(bank);
    write_address = address;
    write_data = data;
    step();
  endtask

  // rst_n falls after a delay into the current cycle, with the valids of the
  // upstream registers that share the reset, and rises one nanosecond after
  // the rising edge that ends the given number of edges in reset
  task automatic pulse_reset(realtime delay, int low_edges);
    #(delay);
    rst_n = 1'b0;
    advance = 1'b0;
    lookup_valid = 1'b0;
    write_valid = 1'b0;
    resets++;
    repeat (low_edges) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic scan_phase(int cycles);
    repeat (cycles) begin
      drive_lookup(random_pixel());
      scan_en = 1'b1;
      advance = 1'($urandom);
      lookup_valid = 1'($urandom);
      write_valid = 1'($urandom);
      write_bank = 3'($urandom);
      write_address = 10'($urandom);
      write_data = {$urandom, $urandom};
      step();
    end
    scan_en = 1'b0;
    advance = 1'b0;
    write_valid = 1'b0;
  endtask

  // scenarios
  task automatic fill_memory();
    scenario = "fill";
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < BANK_WORDS; a++) begin
        send_write(b, 10'(a), {$urandom, $urandom});
      end
    end
    quiet(2);
  endtask

  task automatic repeated_addresses();
    pixel_request first;
    pixel_request second;

    scenario = "repeated addresses";
    first = window_pixel(1'b0, 40, 100, 1'b1);
    send_pixel(first);
    send_pixel(first);
    send_pixel(window_pixel(1'b0, 40, 100, 1'b1));
    second = first;
    second.bank_address[5] = second.bank_address[5] ^ 10'h001;
    send_pixel(second);
    send_pixel(first);
    quiet(1);
    send_pixel(first);
    for (int s = 0; s < 48; s++) begin
      send_pixel(window_pixel(1'b0, 41, 90 + s / 3, 1'b1));
    end
    quiet(5);
  endtask

  task automatic write_between_reads();
    pixel_request pixel;
    logic [63:0]  data;

    scenario = "write at the read address";
    pixel = window_pixel(1'b1, 70, 33, 1'b1);
    send_pixel(pixel);
    quiet(3);
    send_write(2, pixel.bank_address[2], {$urandom, $urandom});
    quiet(2);
    send_pixel(pixel);
    send_pixel(pixel);

    scenario = "write at another address";
    send_write(3, pixel.bank_address[3] ^ 10'h010, {$urandom, $urandom});
    send_pixel(pixel);
    send_pixel(pixel);

    scenario = "write next to the pixels";
    send_write(6, pixel.bank_address[6], {$urandom, $urandom});
    send_pixel(pixel);
    send_write(6, pixel.bank_address[6], {$urandom, $urandom});
    send_write(7, pixel.bank_address[7], {$urandom, $urandom});
    send_pixel(pixel);
    send_pixel(pixel);
    send_write(0, pixel.bank_address[0] ^ 10'h3ff, {$urandom, $urandom});
    send_write(0, pixel.bank_address[0], {$urandom, $urandom});
    send_pixel(pixel);
    quiet(1);
    send_pixel(pixel);
    data = {$urandom, $urandom};
    for (int b = 0; b < BANKS; b++) begin
      send_write(b, pixel.bank_address[b], data ^ 64'(b));
    end
    send_pixel(pixel);
    quiet(5);
  endtask

  task automatic buffer_shown_again();
    pixel_request shown;
    pixel_request other;

    scenario = "buffer shown again";
    shown = window_pixel(1'b0, 12, 200, 1'b1);
    send_pixel(shown);
    send_pixel(shown);
    quiet(2);

    // the other buffer with outside pixels only, so the tags stay in buffer 0
    for (int k = 0; k < 6; k++) begin
      send_pixel(window_pixel(1'b1, 12 + k, 200, 1'b0));
    end
    send_write(1, shown.bank_address[1], {$urandom, $urandom});
    send_write(4, shown.bank_address[4], {$urandom, $urandom});
    send_write(5, shown.bank_address[5] ^ 10'h020, {$urandom, $urandom});
    quiet(3);
    send_pixel(shown);
    send_pixel(shown);

    // the other buffer with inside pixels, then buffer 0 rewritten in part
    scenario = "buffer rewritten while the other is shown";
    other = window_pixel(1'b1, 12, 200, 1'b1);
    send_pixel(other);
    send_pixel(other);
    for (int k = 0; k < 16; k++) begin
      send_write(k % BANKS, shown.bank_address[k % BANKS] ^ 10'(k / BANKS), {$urandom, $urandom});
      send_pixel(window_pixel(1'b1, 12, 200 + k, 1'b1));
    end
    send_pixel(shown);
    send_pixel(shown);
    quiet(5);
  endtask

  task automatic outside_pixels();
    pixel_request inside_pixel;
    pixel_request outside_pixel;

    scenario = "outside pixels";
    inside_pixel = window_pixel(1'b0, 100, 17, 1'b1);
    outside_pixel = inside_pixel;
    outside_pixel.fields.inside_sector = 1'b0;
    send_pixel(inside_pixel);
    send_pixel(outside_pixel);
    send_pixel(inside_pixel);
    send_pixel(window_pixel(1'b0, 110, 60, 1'b0));
    send_pixel(inside_pixel);
    send_pixel(window_pixel(1'b0, 110, 60, 1'b0));
    send_pixel(window_pixel(1'b0, 110, 60, 1'b1));
    send_pixel(window_pixel(1'b0, 110, 60, 1'b0));
    send_pixel(window_pixel(1'b0, 110, 61, 1'b1));
    for (int k = 0; k < 40; k++) begin
      send_pixel(window_pixel(1'b0, 100 + k / 20, 17 + k / 4, k % 3 != 0));
    end
    quiet(5);
  endtask

  task automatic advance_low();
    pixel_request pixel;

    scenario = "advance low";
    pixel = window_pixel(1'b1, 3, 250, 1'b1);
    send_pixel(pixel);
    quiet(7);
    send_pixel(pixel);
    quiet(4);
    send_pixel(window_pixel(1'b1, 4, 250, 1'b1));
    quiet(1);
    send_pixel(window_pixel(1'b1, 4, 251, 1'b1));
    quiet(12);
  endtask

  task automatic resets_in_flight();
    pixel_request pixel;

    pixel = window_pixel(1'b0, 64, 128, 1'b1);

    scenario = "reset between G1 and the read";
    send_pixel(pixel);
    send_pixel(pixel);
    quiet(2);
    send_pixel(window_pixel(1'b0, 65, 128, 1'b1));
    pulse_reset(2ns, 3);
    send_pixel(window_pixel(1'b0, 65, 128, 1'b1));
    send_pixel(window_pixel(1'b0, 65, 128, 1'b1));
    quiet(3);

    scenario = "reset between the read and G2";
    send_pixel(pixel);
    quiet(1);
    pulse_reset(2ns, 2);
    send_pixel(pixel);
    send_pixel(pixel);
    quiet(3);

    scenario = "reset in the low phase after G1";
    send_pixel(window_pixel(1'b1, 64, 128, 1'b1));
    pulse_reset(7ns, 1);
    send_pixel(window_pixel(1'b1, 64, 128, 1'b1));
    quiet(3);

    scenario = "reset during a write";
    send_pixel(pixel);
    send_write(4, pixel.bank_address[4], {$urandom, $urandom});
    pulse_reset(3ns, 3);
    send_pixel(pixel);
    send_pixel(pixel);
    write_valid = 1'b1;
    write_bank = 3'd1;
    write_address = pixel.bank_address[1];
    write_data = {$urandom, $urandom};
    advance = 1'b0;
    pulse_reset(5ns, 2);
    send_pixel(pixel);
    send_pixel(pixel);
    send_write(4, pixel.bank_address[4], {$urandom, $urandom});
    send_pixel(pixel);
    quiet(3);

    scenario = "reset with pixels in flight";
    for (int k = 0; k < 5; k++) begin
      send_pixel(window_pixel(1'b0, 20, 40 + k, 1'b1));
    end
    pulse_reset(4ns, 4);
    quiet(2);
    send_pixel(window_pixel(1'b0, 20, 44, 1'b1));
    send_pixel(window_pixel(1'b0, 20, 44, 1'b1));
    quiet(5);
  endtask

  task automatic scan_then_reset();
    pixel_request pixel;

    scenario = "scan then reset";
    pixel = window_pixel(1'b1, 90, 10, 1'b1);
    send_pixel(pixel);
    send_pixel(pixel);
    quiet(2);
    scan_phase(20);
    quiet(1);
    pulse_reset(1ns, 3);
    quiet(2);
    send_pixel(pixel);
    send_pixel(pixel);
    quiet(5);
  endtask

  // random operation around a walk over the frame
  task automatic random_phase(int count);
    bit   buffer;
    int   line;
    int   sample;
    int   position;
    logic [9:0] address;
    pixel_request pixel;

    scenario = "random";
    buffer = 1'($urandom);
    line = $urandom % LINES;
    position = ($urandom % SAMPLES) * 32;
    for (int n = 0; n < count; n++) begin
      position += $urandom % 24;
      if (position >= SAMPLES * 32 || $urandom % 500 == 0) begin
        position = ($urandom % SAMPLES) * 32;
        line = clamp(line + int'($urandom % 5) - 2, 0, LINES - 1);
      end
      if ($urandom % 400 == 0) begin
        buffer = !buffer;
      end
      if ($urandom % 1000 == 0) begin
        line = $urandom % LINES;
      end
      sample = position / 32;

      if ($urandom % 20 == 0) begin
        pixel = random_pixel();
        for (int b = 0; b < BANKS; b++) begin
          if (tag_valid[b] && $urandom % 2 == 0) begin
            pixel.bank_address[b] = tag_address[b];
          end
        end
      end
      else begin
        pixel = window_pixel(buffer, line, sample, $urandom % 6 != 0);
      end
      send_pixel(pixel);

      if ($urandom % 4 == 0) begin
        quiet(1 + $urandom % 4);
      end
      if ($urandom % 16 == 0) begin
        repeat (1 + $urandom % 4) begin
          int bank;

          bank = $urandom % BANKS;
          address = tag_valid[bank] && $urandom % 2 == 0 ? tag_address[bank] : 10'($urandom);
          send_write(bank, address, {$urandom, $urandom});
        end
      end
      if ($urandom % 700 == 0) begin
        if ($urandom % 2 == 0) begin
          quiet(1);
        end
        pulse_reset(realtime'(1 + $urandom % 8) * 1ns, 1 + $urandom % 3);
      end
      if ($urandom % 4000 == 0) begin
        scan_phase(1 + $urandom % 16);
        pulse_reset(realtime'(1 + $urandom % 8) * 1ns, 2);
      end
    end
    quiet(8);
  endtask

  initial begin
    int seed;
    int random_pixels;

    seed = 1;
    random_pixels = RANDOM_PIXELS;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pixels=%d", random_pixels));
    void'($urandom(seed));

    rst_n = 1'b0;
    scan_en = 1'b0;
    advance = 1'b0;
    lookup_valid = 1'b0;
    drive_lookup(random_pixel());
    drive_idle_write();
    repeat (3) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    step();

    fill_memory();
    repeated_addresses();
    write_between_reads();
    buffer_shown_again();
    outside_pixels();
    advance_low();
    resets_in_flight();
    scan_then_reset();
    random_phase(random_pixels);
    repeated_addresses();

    if (flight.size() > 0) begin
      fail($sformatf("%0d pixels still in flight at the end", flight.size()));
    end
    if (!checking) begin
      fail("the checks were off at the end");
    end
    $display("pixels %0d, inside %0d, with every word held %0d, words held %0d, taps checked %0d", pixels,
      inside_pixels, held_pixels, held_words, checked_taps);
    $display("bank reads %0d (expected %0d), bank writes %0d, resets %0d, cycles %0d", bank_reads,
      expected_reads, bank_writes, resets, edges);
    if (errors > 0) begin
      $display("FRAME STORE FAIL: %0d failed checks", errors);
      $fatal(1, "FRAME STORE FAIL");
    end
    $display("FRAME STORE PASS");
    $finish(0);
  end

endmodule
