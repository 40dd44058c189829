module kamchatka_output_fifo
  import kamchatka_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  input  logic        push_user,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  output logic        credit_return
);

  localparam int ENTRY_BITS = 34;

  logic [ENTRY_BITS-1:0] entries [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            fill;
  logic                  pop;
  logic [ENTRY_BITS-1:0] head;

  // storage
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    logic [ENTRY_BITS-1:0] stored;

    kamchatka_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_user, push_last, push_data};
    end

    assign entries[i] = stored;
  end

  // pointers
  assign pop = fill != 5'd0 && (!m_axis_tvalid || m_axis_tready);
  assign head = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + 5'(push) - 5'(pop);
    end
  end

  // output register, cleared whenever it holds no beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= m_axis_tvalid && m_axis_tready;
      if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= head[31:0];
        m_axis_tlast <= head[32];
        m_axis_tuser <= head[33];
      end
      else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tdata <= 32'd0;
        m_axis_tlast <= 1'b0;
        m_axis_tuser <= 1'b0;
      end
    end
  end

endmodule
