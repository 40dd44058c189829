`timescale 1ns/10ps

module scan_sequence #(
  parameter int CHAINS = 2
) (
  output logic clk,
  output logic rst_n,
  output logic scan_en,
  output logic test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  `include "scan_flops.svh"

  localparam realtime PERIOD = 40ns;
  localparam int MAX_LENGTH = max_length();
  localparam int MARGIN = 64;

  function automatic int max_length();
    max_length = 0;
    foreach (CHAIN_LENGTH[c]) begin
      max_length = CHAIN_LENGTH[c] > max_length ? CHAIN_LENGTH[c] : max_length;
    end
  endfunction

  int errors = 0;

  initial begin
    if (CHAIN_COUNT != CHAINS) begin
      $fatal(1, "the bench has %0d chains and the netlist %0d", CHAINS, CHAIN_COUNT);
    end
  end

  // clock
  // inputs change at the falling edge and scan_out is sampled just before the
  // rising edge, so the bench never races the netlist
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  task automatic next_cycle();
    @(negedge clk);
  endtask

  // shift test
  // each chain gets its own maximal length sequence, which matches itself at
  // no shift shorter than its period, and the flops start unknown, so a known
  // bit first shows at scan_out after exactly the chain's length
  task automatic shift_test();
    logic [CHAINS-1:0] sent [$];
    logic [15:0] sequence_state [CHAINS];
    int first_known [CHAINS];
    int checked [CHAINS];

    foreach (first_known[c]) begin
      sequence_state[c] = 16'hace1 ^ 16'(c * 16'h1357);
      first_known[c] = -1;
      checked[c] = 0;
    end
    for (int step = 0; step < MAX_LENGTH + MARGIN; step++) begin
      foreach (scan_in[c]) begin
        scan_in[c] = sequence_state[c][0];
        sequence_state[c] = {sequence_state[c][14:0],
          sequence_state[c][15] ^ sequence_state[c][13] ^ sequence_state[c][12] ^ sequence_state[c][10]};
      end
      sent.push_back(scan_in);
      #(PERIOD / 2 - 1ns);
      foreach (first_known[c]) begin
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
          first_known[c] = step;
        end
        if (step >= CHAIN_LENGTH[c] && step < CHAIN_LENGTH[c] + MARGIN) begin
          logic expected;
          expected = sent[step - CHAIN_LENGTH[c]][c] ^ CHAIN_INVERTED[c];
          if (scan_out[c] !== expected) begin
            if (errors < 20) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", c, step, scan_out[c], expected);
            end
            errors++;
          end
          checked[c]++;
        end
      end
      next_cycle();
    end
    foreach (first_known[c]) begin
      $display("chain %0d length %0d: first known bit at cycle %0d, %0d bits compared", c,
        CHAIN_LENGTH[c], first_known[c], checked[c]);
      if (first_known[c] != CHAIN_LENGTH[c]) begin
        $display("chain %0d: scan_out became known at cycle %0d, not %0d", c, first_known[c], CHAIN_LENGTH[c]);
        errors++;
      end
    end
  endtask

  // load
  // the bit shifted in at step s of a chain of length n lands in flop n-1-s
  task automatic load(input logic [FLOP_COUNT-1:0] values);
    for (int step = 0; step < MAX_LENGTH; step++) begin
      foreach (scan_in[c]) begin
        int position;
        position = CHAIN_LENGTH[c] - 1 - (step - (MAX_LENGTH - CHAIN_LENGTH[c]));
        if (position >= CHAIN_LENGTH[c]) begin
          scan_in[c] = 1'b0;
        end else begin
          scan_in[c] = values[CHAIN_OFFSET[c] + position] ^ LOAD_INVERTED[CHAIN_OFFSET[c] + position];
        end
      end
      next_cycle();
    end
  endtask

  // unload
  // flop n-1-s shows at scan_out before shift edge s
  task automatic unload(output logic [FLOP_COUNT-1:0] values);
    values = 'x;
    for (int step = 0; step < MAX_LENGTH; step++) begin
      #(PERIOD / 2 - 1ns);
      foreach (scan_out[c]) begin
        int flop;
        if (step < CHAIN_LENGTH[c]) begin
          flop = CHAIN_OFFSET[c] + CHAIN_LENGTH[c] - 1 - step;
          values[flop] = scan_out[c] ^ CHAIN_INVERTED[c] ^ LOAD_INVERTED[flop];
        end
      end
      scan_in = '0;
      next_cycle();
    end
  endtask

  function automatic void compare(string stage, logic [FLOP_COUNT-1:0] seen, logic [FLOP_COUNT-1:0] expected);
    int mismatches = 0;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      if (seen[flop] !== expected[flop]) begin
        if (mismatches < 10) begin
          $display("%s: %s is %b, expected %b", stage, flop_name[flop], seen[flop], expected[flop]);
        end
        mismatches++;
      end
    end
    if (mismatches) begin
      $display("%s: %0d of %0d flops differ", stage, mismatches, FLOP_COUNT);
      errors += mismatches;
    end
  endfunction

  // capture test
  // one capture edge with scan_en low and rst_n high, after which each flop
  // whose clock rose holds its D and the others keep the loaded value
  task automatic capture_test(string name, logic [FLOP_COUNT-1:0] loaded);
    logic [FLOP_COUNT-1:0] data;
    logic [FLOP_COUNT-1:0] reset_n;
    logic [FLOP_COUNT-1:0] clocked;
    logic [FLOP_COUNT-1:0] expected;
    logic [FLOP_COUNT-1:0] captured;
    logic [FLOP_COUNT-1:0] unloaded;
    int ones = 0;
    int unknown = 0;
    int held = 0;
    int in_reset = 0;

    scan_en = 1'b1;
    load(loaded);
    #1ns;
    compare({name, " load"}, flop_state(), loaded);

    scan_en = 1'b0;
    #(PERIOD / 2 - 2ns);
    data = flop_data();
    reset_n = flop_reset();
    #2ns;
    clocked = flop_clock();
    captured = flop_state();
    next_cycle();
    scan_en = 1'b1;

    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      if (reset_n[flop] !== 1'b1) begin
        if (in_reset < 10) begin
          $display("%s: %s has RESET_B %b at the capture edge", name, flop_name[flop], reset_n[flop]);
        end
        in_reset++;
      end
      if (clocked[flop] === 1'b1) begin
        expected[flop] = data[flop];
      end else if (clocked[flop] === 1'b0) begin
        expected[flop] = loaded[flop];
        held++;
      end else begin
        expected[flop] = 1'bx;
        if (errors < 10) begin
          $display("%s: clock of %s is unknown at the capture edge", name, flop_name[flop]);
        end
        errors++;
      end
      ones += expected[flop] === 1'b1;
      unknown += $isunknown(expected[flop]);
    end
    $display("%s: %0d flops clocked, %0d held, %0d capture 1, %0d capture an unknown value, %0d in reset",
      name, FLOP_COUNT - held, held, ones, unknown, in_reset);
    errors += in_reset;
    compare({name, " capture"}, captured, expected);

    // the first stage takes rst_n, the second the first stage's loaded 0
    if (SYNC_FIRST >= 0) begin
      if (captured[SYNC_FIRST] !== 1'b1 || captured[SYNC_SECOND] !== loaded[SYNC_FIRST]) begin
        $display("%s: reset synchronizer captured %b %b, expected 1 %b", name, captured[SYNC_FIRST],
          captured[SYNC_SECOND], loaded[SYNC_FIRST]);
        errors++;
      end else begin
        $display("%s: reset synchronizer captured %b %b", name, captured[SYNC_FIRST], captured[SYNC_SECOND]);
      end
    end

    unload(unloaded);
    compare({name, " unload"}, unloaded, expected);
  endtask

  initial begin
    string test;
    logic [FLOP_COUNT-1:0] values;

    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    if (!$value$plusargs("test=%s", test)) begin
      test = "shift";
    end
    next_cycle();

    case (test)
      "shift": shift_test();
      "capture": begin
        values = '0;
        capture_test("zeros", values);
        values = '1;
        if (SYNC_FIRST >= 0) begin
          values[SYNC_FIRST] = 1'b0;
          values[SYNC_SECOND] = 1'b0;
        end
        capture_test("ones", values);
      end
      default: $fatal(1, "unknown test %s", test);
    endcase

    if (errors) begin
      $error("SCAN FAIL %s: %0d errors", test, errors);
    end else begin
      $display("SCAN PASS %s", test);
    end
    $finish;
  end

endmodule
