`timescale 1ns/1ps

module lane_tb;

  import kamchatka_pkg::*;

  localparam realtime PERIOD = 10ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int ERROR_LIMIT = 12;
  localparam int RANDOM_PIXELS = 100000;
  localparam int GAIN = CFG_GAIN_ADDR;
  localparam int GROUPS = 30;
  localparam int GROUP_BITS = 2048;
  localparam int MAX_CHOICES = 100000;
  localparam int CFG_BITS = CFG_ADDR_BITS + 8;
  localparam int SUM_CYCLE = LANE_CYCLES + 6;

  typedef struct packed {
    logic             in_sector;
    logic             frame_start;
    logic             row_end;
    logic [4:0]       frac_line;
    logic [4:0]       frac_sample;
    logic [3:0][7:0]  lateral;
    logic [3:0][7:0]  range;
    logic [15:0][7:0] taps;
  } lane_pixel;

  typedef struct {
    int        number;
    int        cycle;
    int        cut;
    lane_pixel pixel;
  } pixel_flight;

  // entry GAIN holds the gain
  typedef struct packed {
    logic [GAIN:0][7:0] value;
    logic [GAIN:0]      known;
  } table_state;

  typedef struct {
    int         from;
    table_state state;
  } table_version;

  typedef struct {
    bit checked;
    bit reset;
    bit port_write;
    bit write;
    int address;
    logic [CFG_BITS-1:0] port_value;
  } cycle_record;

  // ports
  logic                        clk = 1'b0;
  logic                        rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic                        in_valid;
  logic [TAP_BITS-1:0]         in_taps;
  logic [FRAC_BITS-1:0]        in_frac_line;
  logic [FRAC_BITS-1:0]        in_frac_sample;
  logic [WEIGHT_BITS-1:0]      in_weight_lateral;
  logic [WEIGHT_BITS-1:0]      in_weight_range;
  logic                        in_inside;
  logic                        in_frame_start;
  logic                        in_row_end;
  logic                        cfg_valid;
  logic [CFG_ADDR_BITS-1:0]    cfg_addr;
  logic [7:0]                  cfg_data;
  logic                        out_valid;
  logic [7:0]                  out_pixel;
  logic                        out_frame_start;
  logic                        out_row_end;

  kamchatka_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_taps(in_taps),
    .in_frac_line(in_frac_line),
    .in_frac_sample(in_frac_sample),
    .in_weight_lateral(in_weight_lateral),
    .in_weight_range(in_weight_range),
    .in_inside(in_inside),
    .in_frame_start(in_frame_start),
    .in_row_end(in_row_end),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .out_valid(out_valid),
    .out_pixel(out_pixel),
    .out_frame_start(out_frame_start),
    .out_row_end(out_row_end)
  );

  always #(PERIOD / 2) clk = ~clk;

  // reference model
  function automatic int tap_value(lane_pixel pixel, int row, int column);
    return int'(pixel.taps[4 * row + column]);
  endfunction

  function automatic int estimate(lane_pixel pixel);
    int fs;
    int fl;
    int upper;
    int lower;

    fs = int'(pixel.frac_sample);
    fl = int'(pixel.frac_line);
    upper = tap_value(pixel, 1, 1) * (32 - fs) + tap_value(pixel, 1, 2) * fs;
    lower = tap_value(pixel, 2, 1) * (32 - fs) + tap_value(pixel, 2, 2) * fs;
    return (upper * (32 - fl) + lower * fl) >> 8;
  endfunction

  // sums over the taps that share one lookup cycle, numbered as on in_taps
  function automatic void tap_sums(lane_pixel pixel, int b, int first, table_state state, output longint weight_sum,
    output longint weighted_sum, output bit known);
    weight_sum = 0;
    weighted_sum = 0;
    known = 1'b1;
    for (int t = first; t < first + TAPS_PER_CYCLE && t < 16; t++) begin
      int tap;
      int difference;
      int index;
      int spatial;
      int weight;

      tap = tap_value(pixel, t / 4, t % 4);
      difference = tap * 4 - b;
      if (difference < 0) begin
        difference = -difference;
      end
      index = difference >> 4;
      known &= state.known[index];
      spatial = (int'(pixel.lateral[t / 4]) * int'(pixel.range[t % 4])) >> 8;
      weight = spatial * int'(state.value[index]);
      weight_sum += weight;
      weighted_sum += longint'(weight) * tap;
    end
  endfunction

  function automatic int boost(int b, longint weight_sum, longint weighted_sum, int gain);
    int f;
    int y;

    f = weight_sum > 0 ? int'((weighted_sum * 4) / weight_sum) : b;
    y = (f * 16 + gain * (b - f) + 32) >>> 6;
    return y < 0 ? 0 : y > 255 ? 255 : y;
  endfunction

  // monitor state, with checks off from a scan shift until the reset after it
  int           cycle = 0;
  bit           started = 1'b0;
  bit           scan_data = 1'b0;
  bit           scan_reset = 1'b0;
  int           last_valid = -1000;
  int           errors = 0;
  string        scenario = "power-up";
  pixel_flight  flight [$];
  pixel_flight  cut_pixels [$];
  table_version versions [$];
  table_state   table_now;
  cycle_record  record_before;
  cycle_record  record_before_2;
  logic [7:0]   cfg_data_before;

  // counts
  int pixels = 0;
  int inside_pixels = 0;
  int outside_pixels = 0;
  int lost_pixels = 0;
  int resets = 0;
  int table_writes = 0;
  int ignored_writes = 0;
  int value_checks = 0;
  int either_checks = 0;
  int zero_sums = 0;
  int flag_checks = 0;
  int output_checks = 0;
  int rule_checks = 0;
  int rule_loads = 0;
  int load_checks = 0;
  int missed_loads = 0;
  int table_load_checks = 0;
  int clamped_low = 0;
  int clamped_high = 0;
  int first_inside = 0;
  int first_outside = 0;
  bit after_reset = 1'b0;
  bit [LANE_LATENCY:0] reset_offsets = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("LANE FAIL: cycle %0d (%s): %s", cycle, scenario, text);
    end
    if (errors == ERROR_LIMIT) begin
      $display("LANE FAIL: stopped after %0d failed checks", errors);
      $fatal(1, "LANE FAIL");
    end
  endfunction

  // every output that the table versions during the pixel allow, with the
  // taps of each lookup cycle and the gain free to see any of them
  function automatic bit [255:0] expected_values(pixel_flight entry, output bit known, output bit zero_sum);
    table_state states [$];
    longint     weight_sums [$];
    longint     weighted_sums [$];
    int         gains [$];
    bit [255:0] values;
    int         b;

    values = '0;
    known = 1'b1;
    zero_sum = 1'b1;
    b = estimate(entry.pixel);
    foreach (versions[v]) begin
      bit current;
      bit later;

      current = versions[v].from <= entry.cycle && (v == versions.size() - 1 || versions[v + 1].from > entry.cycle);
      later = versions[v].from > entry.cycle && versions[v].from <= entry.cycle + LANE_LATENCY;
      if (current || later) begin
        states.push_back(versions[v].state);
        known &= versions[v].state.known[GAIN];
        if (!(int'(versions[v].state.value[GAIN]) inside {gains})) begin
          gains.push_back(int'(versions[v].state.value[GAIN]));
        end
      end
    end

    weight_sums.push_back(0);
    weighted_sums.push_back(0);
    for (int first = 0; first < 16; first += TAPS_PER_CYCLE) begin
      longint cycle_weight [$];
      longint cycle_weighted [$];
      longint next_weight [$];
      longint next_weighted [$];
      bit     seen [longint];

      foreach (states[v]) begin
        longint weight_sum;
        longint weighted_sum;
        bit     sums_known;
        bit     repeated;

        tap_sums(entry.pixel, b, first, states[v], weight_sum, weighted_sum, sums_known);
        known &= sums_known;
        repeated = 1'b0;
        foreach (cycle_weight[k]) begin
          repeated |= cycle_weight[k] == weight_sum && cycle_weighted[k] == weighted_sum;
        end
        if (!repeated) begin
          cycle_weight.push_back(weight_sum);
          cycle_weighted.push_back(weighted_sum);
        end
      end
      foreach (weight_sums[p]) begin
        foreach (cycle_weight[k]) begin
          longint weight_sum;
          longint weighted_sum;

          weight_sum = weight_sums[p] + cycle_weight[k];
          weighted_sum = weighted_sums[p] + cycle_weighted[k];
          if (!seen.exists((weight_sum << 32) | weighted_sum)) begin
            seen[(weight_sum << 32) | weighted_sum] = 1'b1;
            next_weight.push_back(weight_sum);
            next_weighted.push_back(weighted_sum);
          end
        end
      end
      if (next_weight.size() > MAX_CHOICES) begin
        $fatal(1, "LANE FAIL: stimulus wrote the table %0d ways during pixel %0d", next_weight.size(), entry.number);
      end
      weight_sums = next_weight;
      weighted_sums = next_weighted;
    end

    foreach (weight_sums[p]) begin
      zero_sum &= weight_sums[p] == 0;
      foreach (gains[g]) begin
        values[boost(b, weight_sums[p], weighted_sums[p], gains[g])] = 1'b1;
      end
    end
    return values;
  endfunction

  function automatic string value_list(bit [255:0] values);
    string text;

    text = "";
    for (int y = 0; y < 256; y++) begin
      if (values[y]) begin
        text = {text, text == "" ? "" : " or ", $sformatf("%02h", y)};
      end
    end
    return text;
  endfunction

  // register groups of the lane, with the cycles after which they load
  string register_names [GROUPS];
  int    load_first [GROUPS];
  int    load_last [GROUPS];
  bit    outside_load [GROUPS];
  int    group_width [GROUPS];
  logic [GROUP_BITS-1:0] group_now [GROUPS];
  logic [GROUP_BITS-1:0] group_before [GROUPS];

  function automatic void define_group(int group, string names, int first, int last, bit outside);
    register_names[group] = names;
    load_first[group] = first;
    load_last[group] = last;
    outside_load[group] = outside;
  endfunction

  function automatic void define_groups();
    define_group(0, "input taps (taps, frac_line, frac_sample, weight_lateral, weight_range)", 0, 0, 1'b0);
    define_group(1, "input flags (pixel_inside, pixel_frame_start, pixel_row_end)", 0, 0, 1'b1);
    define_group(2, "bilinear rows (upper, lower)", 1, 1, 1'b0);
    define_group(3, "estimate (estimate)", 2, 2, 1'b0);
    define_group(4, "estimate flags (estimate_inside, estimate_frame_start, estimate_row_end)", 2, 2, 1'b1);
    define_group(5, "selected taps and weights (row_tap, row_lateral, row_range)", 1, LANE_CYCLES, 1'b0);
    define_group(6, "spatial weight (g_tap[s].u_tap.spatial, spatial_tap)", 2, LANE_CYCLES + 1, 1'b0);
    define_group(7, "difference (g_tap[s].u_tap.index, difference_spatial, difference_tap)", 3, LANE_CYCLES + 2,
      1'b0);
    define_group(8, "intensity lookup (g_tap[s].u_tap.intensity, lookup_spatial, lookup_tap)", 4, LANE_CYCLES + 3,
      1'b0);
    define_group(9, "tap weight (g_tap[s].u_tap.tap_weight, weight_tap)", 5, LANE_CYCLES + 4, 1'b0);
    define_group(10, "weighted tap (g_tap[s].u_tap.weight, weighted_tap)", 6, LANE_CYCLES + 5, 1'b0);
    define_group(11, "weight sums (weight_sum, weighted_sum)", 7, SUM_CYCLE, 1'b0);
    define_group(12, "held estimate (hold_estimate)", LANE_CYCLES + 2, LANE_CYCLES + 2, 1'b0);
    define_group(13, "held flags (hold_flags)", LANE_CYCLES + 2, LANE_CYCLES + 2, 1'b1);
    define_group(14, "sum estimate (sum_estimate)", SUM_CYCLE, SUM_CYCLE, 1'b0);
    define_group(15, "sum flags (sum_flags)", SUM_CYCLE, SUM_CYCLE, 1'b1);
    for (int i = 0; i < 4; i++) begin
      define_group(16 + i, $sformatf("divide stage %0d (u_divide.remainder, divisor, shifted, zero, %s[%0d])", i,
        "carried_estimate", i), SUM_CYCLE + 1 + i, SUM_CYCLE + 1 + i, 1'b1);
    end
    define_group(20, "divide stage 4 (u_divide.zero[4], carried_estimate[4], quotient)", SUM_CYCLE + 5,
      SUM_CYCLE + 5, 1'b1);
    for (int j = 0; j < 7; j++) begin
      define_group(21 + j, $sformatf("carried flags %0d (carry_flags[%0d])", j, j), SUM_CYCLE + 1 + j,
        SUM_CYCLE + 1 + j, 1'b1);
    end
    define_group(28, "boost detail (u_boost.detail_filtered, detail)", SUM_CYCLE + 6, SUM_CYCLE + 6, 1'b1);
    define_group(29, "boost product (u_boost.boost_filtered, boost)", SUM_CYCLE + 7, SUM_CYCLE + 7, 1'b1);
  endfunction

  // tap slices, at the widths of the arithmetic
  logic [7:0]  slice_spatial [TAPS_PER_CYCLE];
  logic [7:0]  slice_spatial_tap [TAPS_PER_CYCLE];
  logic [5:0]  slice_index [TAPS_PER_CYCLE];
  logic [7:0]  slice_difference_spatial [TAPS_PER_CYCLE];
  logic [7:0]  slice_difference_tap [TAPS_PER_CYCLE];
  logic [7:0]  slice_intensity [TAPS_PER_CYCLE];
  logic [7:0]  slice_lookup_spatial [TAPS_PER_CYCLE];
  logic [7:0]  slice_lookup_tap [TAPS_PER_CYCLE];
  logic [15:0] slice_tap_weight [TAPS_PER_CYCLE];
  logic [7:0]  slice_weight_tap [TAPS_PER_CYCLE];
  logic [15:0] slice_weight [TAPS_PER_CYCLE];
  logic [23:0] slice_weighted_tap [TAPS_PER_CYCLE];

  for (genvar s = 0; s < TAPS_PER_CYCLE; s++) begin : g_slice
    assign slice_spatial[s] = dut.g_tap[s].u_tap.spatial;
    assign slice_spatial_tap[s] = dut.g_tap[s].u_tap.spatial_tap;
    assign slice_index[s] = dut.g_tap[s].u_tap.index;
    assign slice_difference_spatial[s] = dut.g_tap[s].u_tap.difference_spatial;
    assign slice_difference_tap[s] = dut.g_tap[s].u_tap.difference_tap;
    assign slice_intensity[s] = dut.g_tap[s].u_tap.intensity;
    assign slice_lookup_spatial[s] = dut.g_tap[s].u_tap.lookup_spatial;
    assign slice_lookup_tap[s] = dut.g_tap[s].u_tap.lookup_tap;
    assign slice_tap_weight[s] = dut.g_tap[s].u_tap.tap_weight;
    assign slice_weight_tap[s] = dut.g_tap[s].u_tap.weight_tap;
    assign slice_weight[s] = dut.g_tap[s].u_tap.weight;
    assign slice_weighted_tap[s] = dut.g_tap[s].u_tap.weighted_tap;
  end

  // each group is left-aligned in one vector, and the widths for the reports
  // are measured once, because a stream into a queue is slow
  `define TAKE(group, signals) \
    if (measure) begin \
      stream = {>> signals}; \
      group_width[group] = stream.size(); \
    end \
    group_now[group] = {>> signals};

  function automatic void take_groups(bit measure);
    logic stream [$];

    `TAKE(0, {dut.taps, dut.frac_line, dut.frac_sample, dut.weight_lateral, dut.weight_range})
    `TAKE(1, {dut.pixel_inside, dut.pixel_frame_start, dut.pixel_row_end})
    `TAKE(2, {dut.upper, dut.lower})
    `TAKE(3, {dut.estimate})
    `TAKE(4, {dut.estimate_inside, dut.estimate_frame_start, dut.estimate_row_end})
    `TAKE(5, {dut.row_tap, dut.row_lateral, dut.row_range})
    `TAKE(6, {slice_spatial, slice_spatial_tap})
    `TAKE(7, {slice_index, slice_difference_spatial, slice_difference_tap})
    `TAKE(8, {slice_intensity, slice_lookup_spatial, slice_lookup_tap})
    `TAKE(9, {slice_tap_weight, slice_weight_tap})
    `TAKE(10, {slice_weight, slice_weighted_tap})
    `TAKE(11, {dut.weight_sum, dut.weighted_sum})
    `TAKE(12, {dut.hold_estimate})
    `TAKE(13, {dut.hold_flags})
    `TAKE(14, {dut.sum_estimate})
    `TAKE(15, {dut.sum_flags})
    `TAKE(16, {dut.u_divide.remainder[0], dut.u_divide.divisor[0], dut.u_divide.shifted[0], dut.u_divide.zero[0],
      dut.u_divide.carried_estimate[0]})
    `TAKE(17, {dut.u_divide.remainder[1], dut.u_divide.divisor[1], dut.u_divide.shifted[1], dut.u_divide.zero[1],
      dut.u_divide.carried_estimate[1]})
    `TAKE(18, {dut.u_divide.remainder[2], dut.u_divide.divisor[2], dut.u_divide.shifted[2], dut.u_divide.zero[2],
      dut.u_divide.carried_estimate[2]})
    `TAKE(19, {dut.u_divide.remainder[3], dut.u_divide.divisor[3], dut.u_divide.shifted[3], dut.u_divide.zero[3],
      dut.u_divide.carried_estimate[3]})
    `TAKE(20, {dut.u_divide.zero[4], dut.u_divide.carried_estimate[4], dut.u_divide.quotient})
    `TAKE(21, {dut.carry_flags[0]})
    `TAKE(22, {dut.carry_flags[1]})
    `TAKE(23, {dut.carry_flags[2]})
    `TAKE(24, {dut.carry_flags[3]})
    `TAKE(25, {dut.carry_flags[4]})
    `TAKE(26, {dut.carry_flags[5]})
    `TAKE(27, {dut.carry_flags[6]})
    `TAKE(28, {dut.u_boost.detail_filtered, dut.u_boost.detail})
    `TAKE(29, {dut.u_boost.boost_filtered, dut.u_boost.boost})
  endfunction

  `undef TAKE

  function automatic string group_value(int group, logic [GROUP_BITS-1:0] value);
    return $sformatf("%0h", value >> (GROUP_BITS - group_width[group]));
  endfunction

  // table registers
  logic [7:0] table_entry [GAIN];
  logic [7:0] entry_before [GAIN];
  logic [7:0] gain_before;
  logic [CFG_BITS-1:0] write_before;

  for (genvar k = 0; k < GAIN; k++) begin : g_entry
    assign table_entry[k] = dut.u_table.g_entry[k].entry;
  end

  // clock edges at each group's registers since the last monitor cycle, with
  // a bit for each tap slice. The clocks are taken by their RTL names, which
  // the specification does not list, since a load may leave a value as it was
  bit [TAPS_PER_CYCLE-1:0] group_edges [GROUPS];
  int                      group_load_checks [GROUPS];
  bit                      missed_group [GROUPS];

  always @(posedge dut.input_clk) group_edges[0] = '1;
  always @(posedge dut.input_flags_clk) group_edges[1] = '1;
  always @(posedge dut.bilinear_clk) group_edges[2] = '1;
  always @(posedge dut.estimate_clk) group_edges[3] = '1;
  always @(posedge dut.estimate_flags_clk) group_edges[4] = '1;
  always @(posedge dut.select_clk) group_edges[5] = '1;
  always @(posedge dut.sum_clk) group_edges[11] = '1;
  always @(posedge dut.hold_clk) group_edges[12] = '1;
  always @(posedge dut.hold_flags_clk) group_edges[13] = '1;
  always @(posedge dut.sum_hold_clk) group_edges[14] = '1;
  always @(posedge dut.sum_flags_clk) group_edges[15] = '1;
  always @(posedge dut.u_boost.detail_clk) group_edges[28] = '1;
  always @(posedge dut.u_boost.boost_clk) group_edges[29] = '1;

  for (genvar s = 0; s < TAPS_PER_CYCLE; s++) begin : g_slice_edge
    always @(posedge dut.g_tap[s].u_tap.spatial_clk) group_edges[6][s] = 1'b1;
    always @(posedge dut.g_tap[s].u_tap.difference_clk) group_edges[7][s] = 1'b1;
    always @(posedge dut.g_tap[s].u_tap.lookup_clk) group_edges[8][s] = 1'b1;
    always @(posedge dut.g_tap[s].u_tap.weight_clk) group_edges[9][s] = 1'b1;
    always @(posedge dut.g_tap[s].u_tap.product_clk) group_edges[10][s] = 1'b1;
  end

  for (genvar i = 0; i < 5; i++) begin : g_divide_edge
    always @(posedge dut.u_divide.stage_clk[i]) group_edges[16 + i] = '1;
  end

  for (genvar j = 0; j < 7; j++) begin : g_carry_edge
    always @(posedge dut.carry_clk[j]) group_edges[21 + j] = '1;
  end

  // why a group should have held, for the report
  function automatic string hold_reason(int group, int edge_cycle);
    if (cut_pixels.size() > 0) begin
      return $sformatf("after the reset in cycle %0d cut pixel %0d", cut_pixels[$].cut, cut_pixels[$].number);
    end
    foreach (flight[p]) begin
      int stage;

      stage = edge_cycle - flight[p].cycle;
      if (stage >= load_first[group] && stage <= load_last[group]) begin
        return $sformatf("in cycle %0d of outside pixel %0d, which does not load it", stage, flight[p].number);
      end
    end
    return "with no pixel in its load cycles";
  endfunction

  // register rule at the edge that ended the previous cycle
  function automatic void check_rule(int edge_cycle, bit checked);
    take_groups(1'b0);
    for (int g = 0; g < GROUPS; g++) begin
      if (checked) begin
        bit loads;
        int loader;

        loads = 1'b0;
        loader = 0;
        foreach (flight[p]) begin
          int stage;

          stage = edge_cycle - flight[p].cycle;
          if (stage >= load_first[g] && stage <= load_last[g] && (flight[p].pixel.in_sector || outside_load[g])) begin
            loads = 1'b1;
            loader = p;
          end
        end
        rule_checks++;
        rule_loads += loads;
        if (!loads && group_now[g] !== group_before[g]) begin
          fail($sformatf("%s loaded at the edge after cycle %0d %s: expected %s (held), seen %s", register_names[g],
            edge_cycle, hold_reason(g, edge_cycle), group_value(g, group_before[g]), group_value(g, group_now[g])));
        end

        // a missed load is reported once for each group, so that it does not
        // use up the failures that the later checks of the same pixel report
        if (loads) begin
          load_checks++;
          group_load_checks[g]++;
          if (group_edges[g] != '1) begin
            missed_loads++;
            if (!missed_group[g]) begin
              missed_group[g] = 1'b1;
              fail($sformatf("%s not clocked at the edge after cycle %0d, in cycle %0d of %s pixel %0d, which loads it",
                register_names[g], edge_cycle, edge_cycle - flight[loader].cycle,
                flight[loader].pixel.in_sector ? "inside" : "outside", flight[loader].number));
            end
          end
        end
      end
      group_before[g] = group_now[g];
      group_edges[g] = '0;
    end

    if (checked) begin
      rule_checks += 3;
      if (!record_before.port_write && {dut.u_table.write_address, dut.u_table.write_data} !== write_before) begin
        fail($sformatf({"table write register (u_table.write_address, write_data) loaded at the edge after cycle %0d",
          " with cfg_valid low: expected %h (held), seen %h"}, edge_cycle, write_before,
          {dut.u_table.write_address, dut.u_table.write_data}));
      end
      for (int k = 0; k < GAIN; k++) begin
        if (table_entry[k] !== entry_before[k] && !(record_before_2.write && record_before_2.address == k)) begin
          fail($sformatf({"table entry %0d (u_table.g_entry[%0d].entry) loaded at the edge after cycle %0d",
            " without a write to it: expected %h (held), seen %h"}, k, k, edge_cycle, entry_before[k],
            table_entry[k]));
        end
      end
      if (dut.u_table.gain !== gain_before && !(record_before_2.write && record_before_2.address == GAIN)) begin
        fail($sformatf({"gain (u_table.gain) loaded at the edge after cycle %0d without a write to it:",
          " expected %h (held), seen %h"}, edge_cycle, gain_before, dut.u_table.gain));
      end

      // loads of the write register, and of the entry or gain one edge later
      if (record_before.port_write) begin
        table_load_checks++;
        if ({dut.u_table.write_address, dut.u_table.write_data} !== record_before.port_value) begin
          fail($sformatf({"table write register (u_table.write_address, write_data) not loaded at the edge after",
            " cycle %0d with cfg_valid high: expected %h, seen %h"}, edge_cycle, record_before.port_value,
            {dut.u_table.write_address, dut.u_table.write_data}));
        end
      end
      if (record_before_2.write) begin
        int         address;
        logic [7:0] loaded;
        string      name;

        address = record_before_2.address;
        loaded = address == GAIN ? dut.u_table.gain : table_entry[address];
        name = address == GAIN ? "gain (u_table.gain)" :
          $sformatf("table entry %0d (u_table.g_entry[%0d].entry)", address, address);
        table_load_checks++;
        if (loaded !== record_before_2.port_value[7:0]) begin
          fail($sformatf("%s not loaded at the edge after cycle %0d after a write to it: expected %h, seen %h", name,
            edge_cycle, record_before_2.port_value[7:0], loaded));
        end
      end
    end
    write_before = {dut.u_table.write_address, dut.u_table.write_data};
    entry_before = table_entry;
    gain_before = dut.u_table.gain;
  endfunction

  // outputs of this cycle
  function automatic void check_outputs();
    bit due;

    if (!started || scan_data) begin
      return;
    end
    output_checks++;
    if ($isunknown(scan_out)) begin
      fail($sformatf("output unknown: scan_out %b", scan_out));
    end

    // the output register is the only one at the port, and it has a reset
    if (rst_n !== 1'b1) begin
      if ({out_valid, out_pixel, out_frame_start, out_row_end} !== '0) begin
        fail($sformatf("outputs expected 0 in reset, seen out_valid %b out_pixel %h flags %b %b",
          out_valid, out_pixel, out_frame_start, out_row_end));
      end
      return;
    end

    due = flight.size() > 0 && flight[0].cycle + LANE_LATENCY == cycle;
    if (!due) begin
      if ($isunknown({out_valid, out_pixel, out_frame_start, out_row_end})) begin
        fail($sformatf("output unknown with no pixel due: out_valid %b out_pixel %h flags %b %b",
          out_valid, out_pixel, out_frame_start, out_row_end));
      end
      else if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid expected 0 (no pixel due), seen %b with out_pixel %h", out_valid, out_pixel));
      end
      else if ({out_pixel, out_frame_start, out_row_end} !== '0) begin
        fail($sformatf("out_pixel and flags expected 0 with out_valid low, seen out_pixel %h flags %b %b",
          out_pixel, out_frame_start, out_row_end));
      end
      return;
    end

    begin
      pixel_flight entry;
      string       kind;

      entry = flight.pop_front();
      kind = entry.pixel.in_sector ? "inside" : "outside";
      if (out_valid !== 1'b1) begin
        fail($sformatf("%s pixel %0d of cycle %0d: out_valid expected 1, seen %b", kind, entry.number, entry.cycle,
          out_valid));
        return;
      end

      flag_checks++;
      if (out_frame_start !== entry.pixel.frame_start || out_row_end !== entry.pixel.row_end) begin
        fail($sformatf("%s pixel %0d: flags expected frame_start %b row_end %b, seen frame_start %b row_end %b",
          kind, entry.number, entry.pixel.frame_start, entry.pixel.row_end, out_frame_start, out_row_end));
      end

      if (entry.pixel.in_sector) begin
        bit [255:0] values;
        bit         known;
        bit         zero_sum;

        values = expected_values(entry, known, zero_sum);
        if (!known) begin
          $fatal(1, "LANE FAIL: stimulus sent inside pixel %0d before the table entries it uses were written",
            entry.number);
        end
        value_checks++;
        zero_sums += zero_sum;
        either_checks += $countones(values) > 1;
        clamped_low += values == 256'd1;
        clamped_high += values == {1'b1, 255'd0};
        if ($isunknown(out_pixel) || !values[out_pixel]) begin
          fail($sformatf({"inside pixel %0d%s: out_pixel expected %s, seen %02h (taps %h, frac_line %0d,",
            " frac_sample %0d, lateral %h, range %h)"}, entry.number, zero_sum ? " (zero weight sum)" : "",
            value_list(values), out_pixel, entry.pixel.taps, entry.pixel.frac_line, entry.pixel.frac_sample,
            entry.pixel.lateral, entry.pixel.range));
        end
      end
      else if (out_pixel !== 8'd0) begin
        fail($sformatf("outside pixel %0d: out_pixel expected 00, seen %02h", entry.number, out_pixel));
      end
    end
  endfunction

  function automatic void cut_flight();
    while (flight.size() > 0) begin
      pixel_flight entry;

      entry = flight.pop_front();
      entry.cut = cycle;
      cut_pixels.push_back(entry);
      lost_pixels++;
    end
  endfunction

  function automatic void add_version(int from);
    table_version version;

    version.from = from;
    version.state = table_now;
    versions.push_back(version);
  endfunction

  // monitor, in the middle of each cycle
  always @(negedge clk) begin
    cycle_record record;
    int          oldest;

    cycle++;

    check_rule(cycle - 1, record_before.checked);

    if (rst_n === 1'b0) begin
      if (scan_data) begin
        scan_reset = 1'b1;
      end
      started = 1'b1;
      if (record_before.reset == 1'b0 && !scan_data) begin
        resets++;
        after_reset = 1'b1;
        foreach (flight[p]) begin
          reset_offsets[cycle - flight[p].cycle] = 1'b1;
        end
        if (in_valid === 1'b1) begin
          reset_offsets[0] = 1'b1;
        end
      end
      cut_flight();
    end
    else if (scan_reset) begin
      scan_data = 1'b0;
      scan_reset = 1'b0;
    end
    if (scan_en !== 1'b0) begin
      scan_data = 1'b1;
      scan_reset = 1'b0;
      flight.delete();
      table_now.known = '0;
      add_version(cycle);
    end

    check_outputs();

    // the write flag clears in reset, so a write followed by a reset cycle is lost
    if (record_before.write && rst_n === 1'b1 && !scan_data) begin
      table_now.value[record_before.address] = cfg_data_before;
      table_now.known[record_before.address] = 1'b1;
      add_version(cycle + 1);
    end

    record.checked = started && !scan_data && rst_n === 1'b1 && scan_en === 1'b0;
    record.reset = rst_n !== 1'b1;
    record.port_write = cfg_valid === 1'b1;
    record.port_value = {cfg_addr, cfg_data};
    record.write = 1'b0;
    record.address = 0;
    if (cfg_valid === 1'b1 && rst_n === 1'b1 && !scan_data) begin
      if (int'(cfg_addr) <= GAIN) begin
        record.write = 1'b1;
        record.address = int'(cfg_addr);
        table_writes++;
      end
      else begin
        ignored_writes++;
      end
    end
    cfg_data_before = cfg_data;

    if (in_valid === 1'b1 && !scan_data && scan_en === 1'b0) begin
      if (cycle - last_valid < LANE_CYCLES) begin
        $fatal(1, "LANE FAIL: stimulus sent pixels in cycles %0d and %0d", last_valid, cycle);
      end
      last_valid = cycle;
      if (rst_n === 1'b1 && started) begin
        pixel_flight entry;

        entry.number = pixels;
        entry.cycle = cycle;
        entry.cut = -1;
        entry.pixel = {in_inside, in_frame_start, in_row_end, in_frac_line, in_frac_sample, in_weight_lateral,
          in_weight_range, in_taps};
        flight.push_back(entry);
        pixels++;
        if (after_reset) begin
          first_inside += in_inside;
          first_outside += !in_inside;
          after_reset = 1'b0;
        end
        if (in_inside) begin
          inside_pixels++;
        end
        else begin
          outside_pixels++;
        end
      end
    end

    record_before_2 = record_before;
    record_before = record;

    oldest = flight.size() > 0 ? flight[0].cycle : cycle;
    while (versions.size() > 1 && versions[1].from <= oldest) begin
      void'(versions.pop_front());
    end
    while (cut_pixels.size() > 0 && cut_pixels[0].cut + LANE_LATENCY + 8 < cycle) begin
      void'(cut_pixels.pop_front());
    end
  end

  // stimulus
  int                       drive_cycle = 0;
  int                       last_pixel = -1000;
  logic [CFG_BITS-1:0]      writes [$];

  function automatic lane_pixel random_pixel(bit in_sector);
    lane_pixel pixel;
    int        base;
    int        spread;

    pixel.in_sector = in_sector;
    pixel.frame_start = $urandom % 10 == 0;
    pixel.row_end = $urandom % 8 == 0;
    pixel.frac_line = 5'($urandom);
    pixel.frac_sample = 5'($urandom);
    pixel.lateral = $urandom;
    pixel.range = $urandom;
    pixel.taps = {$urandom, $urandom, $urandom, $urandom};
    case ($urandom % 8)
      0, 1, 2: ;
      3, 4: begin
        base = $urandom % 256;
        spread = 1 << ($urandom % 7);
        for (int t = 0; t < 16; t++) begin
          int tap;

          tap = base + int'($urandom % (2 * spread + 1)) - spread;
          pixel.taps[t] = tap < 0 ? 8'd0 : tap > 255 ? 8'd255 : 8'(tap);
        end
      end
      5: begin
        for (int t = 0; t < 16; t++) begin
          pixel.taps[t] = t % 4 < 2 ? 8'd0 : 8'd255;
        end
        pixel.frac_sample = 5'd16;
      end
      6: begin
        pixel.taps = {16{8'($urandom)}};
      end
      default: begin
        for (int t = 0; t < 16; t++) begin
          pixel.taps[t] = $urandom % 2 ? 8'd255 : 8'd0;
        end
      end
    endcase
    case ($urandom % 16)
      0: pixel.frac_line = 5'd0;
      1: pixel.frac_line = 5'd31;
      2: pixel.frac_sample = 5'd0;
      3: pixel.frac_sample = 5'd31;
      default: ;
    endcase
    case ($urandom % 16)
      0: pixel.lateral = '1;
      1: pixel.range = '1;
      2: pixel.lateral = '0;
      3: pixel.range[$urandom % 4] = 8'd0;
      default: ;
    endcase
    return pixel;
  endfunction

  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY);
    drive_cycle++;
  endtask

  // one cycle, with or without a pixel, and the next queued table write
  // unless the reset is low
  task automatic cycle_with(bit valid, lane_pixel pixel);
    if (valid) begin
      if (drive_cycle - last_pixel < LANE_CYCLES) begin
        $fatal(1, "LANE FAIL: stimulus sends a pixel %0d cycles after the last", drive_cycle - last_pixel);
      end
      last_pixel = drive_cycle;
    end
    else begin
      pixel = random_pixel($urandom % 2);
    end
    in_valid = valid;
    {in_inside, in_frame_start, in_row_end, in_frac_line, in_frac_sample, in_weight_lateral, in_weight_range,
      in_taps} = pixel;
    if (writes.size() > 0 && rst_n === 1'b1) begin
      cfg_valid = 1'b1;
      {cfg_addr, cfg_data} = writes.pop_front();
    end
    else begin
      cfg_valid = 1'b0;
      {cfg_addr, cfg_data} = CFG_BITS'($urandom);
    end
    scan_in = LANE_SCAN_CHAINS'($urandom);
    tick();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      cycle_with(1'b0, '0);
    end
  endtask

  task automatic send(lane_pixel pixel);
    while (drive_cycle - last_pixel < LANE_CYCLES) begin
      cycle_with(1'b0, '0);
    end
    cycle_with(1'b1, pixel);
  endtask

  // gap after a pixel, mostly the shortest and sometimes longer than the lane
  function automatic int random_gap();
    case ($urandom % 20)
      0: return LANE_LATENCY + $urandom % 60;
      1, 2: return LANE_CYCLES + 4 + $urandom % 16;
      3, 4, 5, 6, 7: return LANE_CYCLES + $urandom % 4;
      default: return LANE_CYCLES;
    endcase
  endfunction

  task automatic send_spaced(lane_pixel pixel);
    send(pixel);
    idle(random_gap() - 1);
  endtask

  task automatic drain();
    while (writes.size() > 0) begin
      cycle_with(1'b0, '0);
    end
    idle(2);
  endtask

  task automatic quiet();
    drain();
    idle(LANE_LATENCY + 2);
  endtask

  task automatic queue_write(int address, int data);
    writes.push_back({CFG_ADDR_BITS'(address), 8'(data)});
  endtask

  // a whole table and gain, eight entries to a burst as from the top
  task automatic queue_table(int style);
    int steep;

    steep = 4 + $urandom % 40;
    for (int k = 0; k < GAIN; k++) begin
      case (style)
        0: queue_write(k, $urandom % 256);
        1: queue_write(k, k >= steep ? 0 : 255 - (255 * k) / steep);
        2: queue_write(k, k >= 22 ? 0 : 255 - 10 * k);
        3: queue_write(k, 0);
        default: queue_write(k, 255);
      endcase
    end
    queue_write(GAIN, $urandom % 4 == 0 ? 16 : $urandom % 256);
  endtask

  task automatic pulse_reset(int low_edges, bit pixel_in_first, lane_pixel pixel);
    rst_n = 1'b0;
    if (pixel_in_first && drive_cycle - last_pixel >= LANE_CYCLES) begin
      cycle_with(1'b1, pixel);
    end
    else begin
      cycle_with(1'b0, '0);
    end
    idle(low_edges - 1);
    rst_n = 1'b1;
  endtask

  // scenarios
  task automatic start();
    scenario = "first reset";
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // idle cycles flush the power-up state of the valid pipelines before the
    // first reset, so that a reset fault shows on the pixels that a reset cuts
    idle(LANE_LATENCY + 2);
    pulse_reset(3, 1'b0, '0);

    scenario = "table with outside pixels";
    queue_table(0);
    while (writes.size() > 0) begin
      send(random_pixel(1'b0));
    end
    quiet();
  endtask

  task automatic mixed(string name, int count, int inside_share);
    scenario = name;
    repeat (count) begin
      send_spaced(random_pixel($urandom % 100 < inside_share));
    end
    quiet();
  endtask

  // a zero weight sum, as in design review R4
  task automatic zero_weights();
    lane_pixel pixel;

    scenario = "zero weight sum";
    queue_table(2);
    quiet();
    for (int k = 0; k < 40; k++) begin
      pixel = random_pixel(1'b1);
      for (int t = 0; t < 16; t++) begin
        pixel.taps[t] = t % 4 < 2 ? 8'd0 : 8'd255;
      end
      pixel.frac_sample = 5'd16;
      if (k % 4 == 3) begin
        pixel.lateral = '0;
        pixel.frac_sample = 5'($urandom);
      end
      send_spaced(pixel);
    end
    quiet();
    queue_table(0);
    quiet();
  endtask

  // rst_n falls in each cycle of a pixel's flight, and the first pixel
  // after it is inside or outside
  task automatic reset_sweep();
    for (int offset = 0; offset <= LANE_LATENCY; offset++) begin
      for (int variant = 0; variant < 4; variant++) begin
        scenario = $sformatf("reset in cycle %0d of a pixel", offset);
        drain();
        idle(LANE_CYCLES);
        if (offset == 0) begin
          pulse_reset(1 + $urandom % 3, 1'b1, random_pixel(variant != 3));
        end
        else begin
          send(random_pixel(variant != 3));
          for (int k = 1; k < offset; k++) begin
            if (drive_cycle - last_pixel >= LANE_CYCLES && $urandom % 2 == 0) begin
              cycle_with(1'b1, random_pixel($urandom % 2));
            end
            else begin
              cycle_with(1'b0, '0);
            end
          end
          pulse_reset(1 + $urandom % 3, $urandom % 2, random_pixel($urandom % 2));
        end
        scenario = $sformatf("first pixel after a reset in cycle %0d", offset);
        if (variant % 2 == 1) begin
          idle($urandom % 6);
        end
        send(random_pixel(variant % 2 == 0));
        repeat ($urandom % 4) begin
          send_spaced(random_pixel($urandom % 2));
        end
        quiet();
      end
    end
  endtask

  // writes while pixels are in the lane, which may see old or new entries
  task automatic writes_in_flight();
    scenario = "table writes in flight";
    for (int k = 0; k < 300; k++) begin
      case ($urandom % 6)
        0: queue_write(GAIN, $urandom % 256);
        1: begin
          int word;

          word = $urandom % 8;
          for (int e = 0; e < 8; e++) begin
            queue_write(8 * word + e, $urandom % 256);
          end
        end
        2: queue_write(GAIN + 1 + $urandom % (2 ** CFG_ADDR_BITS - GAIN - 1), $urandom % 256);
        default: queue_write($urandom % GAIN, $urandom % 256);
      endcase
      repeat (1 + $urandom % 6) begin
        send(random_pixel($urandom % 4 != 0));
      end
    end
    quiet();
  endtask

  task automatic scan_episode();
    scenario = "scan";
    drain();
    repeat (6) begin
      send(random_pixel(1'b1));
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (8 + $urandom % 24) begin
      in_valid = 1'($urandom);
      {in_inside, in_frame_start, in_row_end, in_frac_line, in_frac_sample, in_weight_lateral, in_weight_range,
        in_taps} = random_pixel($urandom % 2);
      cfg_valid = 1'($urandom);
      {cfg_addr, cfg_data} = CFG_BITS'($urandom);
      scan_in = LANE_SCAN_CHAINS'($urandom);
      tick();
    end

    scenario = "capture";
    scan_en = 1'b0;
    in_valid = 1'b0;
    cfg_valid = 1'b0;
    tick();

    scenario = "reset after scan";
    test_mode = 1'b0;
    last_pixel = drive_cycle - LANE_CYCLES;
    pulse_reset(3, 1'b0, '0);

    scenario = "operation after scan";
    send(random_pixel(1'b0));
    queue_table(0);
    while (writes.size() > 0) begin
      send(random_pixel(1'b0));
    end
    quiet();
    mixed("operation after scan", 200, 70);
  endtask

  // rows of a frame in raster order, with outside runs at both ends and
  // whole rows outside
  task automatic raster(int frames);
    for (int frame = 0; frame < frames; frame++) begin
      int rows;
      int width;

      scenario = "raster";
      rows = 3 + $urandom % 10;
      width = 6 + $urandom % 40;
      for (int row = 0; row < rows; row++) begin
        int first;
        int last;

        case ($urandom % 6)
          0: begin
            first = width;
            last = width;
          end
          1: begin
            first = 0;
            last = width;
          end
          default: begin
            first = $urandom % (width / 2 + 1);
            last = first + $urandom % (width - first + 1);
          end
        endcase
        for (int x = 0; x < width; x++) begin
          lane_pixel pixel;

          pixel = random_pixel(x >= first && x < last);
          pixel.frame_start = row == 0 && x == 0;
          pixel.row_end = x == width - 1;
          if ($urandom % 8 == 0) begin
            send_spaced(pixel);
          end
          else begin
            send(pixel);
          end
        end
        if ($urandom % 4 == 0) begin
          idle($urandom % 40);
        end
      end
    end
    quiet();
  endtask

  task automatic random_operation(int count);
    scenario = "random";
    for (int n = 0; n < count; n++) begin
      send_spaced(random_pixel($urandom % 3 != 0));
      case ($urandom % 400)
        0: begin
          scenario = "random reset";
          drain();
          pulse_reset(1 + $urandom % 4, $urandom % 2, random_pixel($urandom % 2));
          scenario = "random";
        end
        1: queue_table($urandom % 8 == 0 ? 3 + $urandom % 2 : $urandom % 3);
        2, 3, 4, 5, 6: queue_write($urandom % (GAIN + 1), $urandom % 256);
        7: queue_write(GAIN + 1 + $urandom % (2 ** CFG_ADDR_BITS - GAIN - 1), $urandom % 256);
        default: ;
      endcase
      if (writes.size() > 0 && $urandom % 4 == 0) begin
        drain();
      end
    end
    quiet();
  endtask

  initial begin
    int seed;
    int random_pixels;

    seed = 1;
    random_pixels = RANDOM_PIXELS;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pixels=%d", random_pixels));
    void'($urandom(seed));

    if (LANE_LATENCY != SUM_CYCLE + 9) begin
      $fatal(1, "LANE FAIL: LANE_LATENCY is %0d, the register schedule gives %0d", LANE_LATENCY, SUM_CYCLE + 9);
    end
    table_now.value = '0;
    table_now.known = '0;
    add_version(0);
    define_groups();
    take_groups(1'b1);

    start();
    mixed("inside and outside", 2000, 70);
    zero_weights();
    reset_sweep();
    writes_in_flight();
    scan_episode();
    raster(60);
    random_operation(random_pixels);
    raster(10);

    if (flight.size() > 0) begin
      fail($sformatf("%0d pixels still in flight at the end", flight.size()));
    end
    if (reset_offsets != '1) begin
      fail($sformatf("stimulus: resets fell in the cycles %b of a pixel (cycle 0 on the right), not in all",
        reset_offsets));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_load_checks[g] == 0) begin
        fail($sformatf("stimulus: %s was never due to load", register_names[g]));
      end
    end
    if (first_inside == 0 || first_outside == 0 || clamped_low == 0 || clamped_high == 0 || zero_sums == 0
      || either_checks == 0) begin
      fail($sformatf({"stimulus: a case was not reached (first pixels after a reset %0d inside, %0d outside,",
        " clamped %0d and %0d, zero sums %0d, old or new entries %0d)"}, first_inside, first_outside, clamped_low,
        clamped_high, zero_sums, either_checks));
    end
    $display("inside pixels checked %0d (%0d with old or new table entries, %0d with a zero weight sum)",
      value_checks, either_checks, zero_sums);
    $display("flags checked %0d, output cycles checked %0d, pixels cut by a reset %0d, ignored table writes %0d",
      flag_checks, output_checks, lost_pixels, ignored_writes);
    $display("register groups checked %0d times, %0d of them at a load", rule_checks, rule_loads);
    $display("loads checked %0d at the register groups' clocks (%0d missed), %0d at the table's registers",
      load_checks, missed_loads, table_load_checks);
    $display("first pixels after a reset %0d inside, %0d outside; outputs clamped to 0 %0d, to 255 %0d",
      first_inside, first_outside, clamped_low, clamped_high);
    if (errors > 0) begin
      $display("LANE FAIL: %0d failed checks", errors);
      $fatal(1, "LANE FAIL");
    end
    $display("LANE PASS");
    $display("pixels %0d, inside %0d, outside %0d, resets %0d, table writes %0d, checks %0d", pixels,
      inside_pixels, outside_pixels, resets, table_writes, value_checks + flag_checks + output_checks + rule_checks);
    $finish(0);
  end

  initial begin
    int limit;

    limit = RANDOM_PIXELS;
    void'($value$plusargs("pixels=%d", limit));
    #((10 * limit + 500000) * PERIOD);
    $display("LANE FAIL: watchdog, no verdict after %0d cycles", cycle);
    $fatal(1, "LANE FAIL");
  end

endmodule
