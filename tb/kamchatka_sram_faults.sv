module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  import kamchatka_sram_fault_pkg::*;

  // the instance's sram number, from u_sram_N in its path
  int sram = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_sram_" && path[i + 7] >= 8'h30 && path[i + 7] <= 8'h39) begin
        sram = int'(path[i + 7]) - 48;
      end
    end
  end

  // faults of this sram, taken between edges
  int epoch_seen = 0;
  int own_count = 0;
  sram_fault own [FAULTS_MAX];
  bit address_fault = 0;
  bit [9:0] address_from = '0;
  bit [9:0] address_to = '0;
  bit victim_known [FAULTS_MAX];
  bit victim_value [FAULTS_MAX];
  bit aggressor_known [FAULTS_MAX];
  bit aggressor_value [FAULTS_MAX];

  always @(negedge A_CLK) begin
    if (fault_epoch != epoch_seen) begin
      epoch_seen = fault_epoch;
      own_count = 0;
      address_fault = 0;
      for (int i = 0; i < fault_count && i < FAULTS_MAX; i++) begin
        if (faults[i].sram == sram) begin
          own[own_count] = faults[i];
          own_count++;
          if (faults[i].kind == FAULT_ADDRESS) begin
            address_fault = 1;
            address_from = 10'(faults[i].address);
            address_to = 10'(faults[i].other_address);
          end
        end
      end
      for (int i = 0; i < FAULTS_MAX; i++) begin
        victim_known[i] = 0;
        victim_value[i] = 0;
        aggressor_known[i] = 0;
        aggressor_value[i] = 0;
      end
    end
  end

  // kit core
  wire [9:0]  core_address;
  wire [63:0] core_dout;

  assign core_address = (address_fault && !A_BIST_EN && A_ADDR == address_from) ? address_to : A_ADDR;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(10)
  ) u_core (
    .A_ADDR(core_address),
    .A_DIN(A_DIN),
    .A_BM(A_BM),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_CLK(A_CLK),
    .A_DLY(A_DLY),
    .A_DOUT(core_dout),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_CLK(A_BIST_CLK)
  );

  // faulty cells
  // the core stores what the pins write, and the faulty cells' own values
  // replace their bits on A_DOUT after a read of their word
  logic [63:0] override_mask = '0;
  logic [63:0] override_value = '0;

  task automatic write_cells(int i);
    sram_fault f;
    bit written;
    f = own[i];

    // aggressor first, so that a coupling acts on the victim as it stands
    if ((f.kind == FAULT_IDEMPOTENT || f.kind == FAULT_INVERSION)
        && int'(core_address) == f.other_address && A_BM[f.other_bit]) begin
      written = A_DIN[f.other_bit];
      if (aggressor_known[i] && aggressor_value[i] != written && written == f.rise) begin
        if (f.kind == FAULT_IDEMPOTENT) begin
          victim_value[i] = f.value;
          victim_known[i] = 1;
        end else if (victim_known[i]) begin
          victim_value[i] = !victim_value[i];
        end
      end
      aggressor_value[i] = written;
      aggressor_known[i] = 1;
    end

    if (f.kind != FAULT_ADDRESS && int'(core_address) == f.address && A_BM[f.bit_index]) begin
      written = A_DIN[f.bit_index];
      case (f.kind)
        FAULT_STUCK: victim_value[i] = f.value;
        FAULT_TRANSITION: begin
          if (!(victim_known[i] && victim_value[i] != written && written == f.rise)) begin
            victim_value[i] = written;
          end
        end
        default: victim_value[i] = written;
      endcase
      victim_known[i] = 1;
    end
  endtask

  always @(posedge A_CLK) begin
    logic [63:0] mask;
    logic [63:0] value;
    if (own_count > 0 && !A_BIST_EN && A_MEN) begin
      if (A_WEN) begin
        for (int i = 0; i < own_count; i++) begin
          write_cells(i);
        end
      end
      if (A_REN) begin
        mask = '0;
        value = '0;
        for (int i = 0; i < own_count; i++) begin
          if (own[i].kind != FAULT_ADDRESS && int'(core_address) == own[i].address
              && (own[i].kind == FAULT_STUCK || victim_known[i])) begin
            mask[own[i].bit_index] = 1'b1;
            value[own[i].bit_index] = own[i].kind == FAULT_STUCK ? own[i].value : victim_value[i];
          end
        end
        override_mask <= mask;
        override_value <= value;
      end
    end
  end

  assign A_DOUT = own_count > 0 ? (core_dout & ~override_mask) | (override_value & override_mask) : core_dout;

endmodule
