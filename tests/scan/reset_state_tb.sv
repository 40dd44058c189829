`timescale 1ns/10ps

module reset_state_tb;

  localparam realtime PERIOD = 10ns;
  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 200;

  logic        clk;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic [7:0]  bist_fail;

  int errors = 0;
  int edges = 0;

  kamchatka dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  function automatic void check(string when);
    string problem;
    problem = "";
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, bist_done, bist_fail})) begin
      problem = "a control output is unknown";
    end else if (bist_done || bist_fail != 8'd0) begin
      problem = "the memory test's result is not low";
    end else if ($isunknown(m_axis_tdata)) begin
      problem = "m_axis_tdata is unknown";
    end else if (!m_axis_tvalid && m_axis_tdata != 32'd0) begin
      problem = "m_axis_tdata is not 0 while m_axis_tvalid is low";
    end
    if (problem != "") begin
      if (errors < 10) begin
        $display("%s, edge %0d: %s: s_axis_tready %b m_axis_tvalid %b tlast %b tuser %b tdata %h bist_done %b bist_fail %b",
          when, edges, problem, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, bist_done,
          bist_fail);
      end
      errors++;
    end
  endfunction

  // rst_n is low from the start and the internal reset asserts at the second
  // edge, so every output is checked after each edge from there on. The
  // design's assertions are held off until that edge, because they would
  // sample the unknown state before it
  initial begin
    $assertoff(0, dut);
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;

    repeat (RESET_EDGES) begin
      @(posedge clk);
      edges++;
      #1ns;
      if (edges == 1) begin
        $display("edge 1: s_axis_tready %b m_axis_tvalid %b tlast %b tuser %b tdata %h", s_axis_tready,
          m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata);
      end
      if (edges == 2) begin
        $asserton(0, dut);
      end
      if (edges >= 2) begin
        check("in reset");
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
          $display("in reset, edge %0d: s_axis_tready %b m_axis_tvalid %b, expected both low", edges,
            s_axis_tready, m_axis_tvalid);
          errors++;
        end
      end
    end

    // release at a falling edge, after which the internal reset releases at
    // the second rising edge and s_axis_tready rises at the third
    @(negedge clk);
    rst_n = 1'b1;
    for (int release_edge = 1; release_edge <= RUN_EDGES; release_edge++) begin
      @(posedge clk);
      edges++;
      #1ns;
      check("after release");
      if (release_edge <= 2 && s_axis_tready !== 1'b0) begin
        $display("after release, edge %0d: s_axis_tready %b before the internal reset released", release_edge,
          s_axis_tready);
        errors++;
      end
      if (release_edge == 3 && s_axis_tready !== 1'b1) begin
        $display("after release, edge %0d: s_axis_tready %b, expected to rise", release_edge, s_axis_tready);
        errors++;
      end
      if (m_axis_tvalid !== 1'b0) begin
        $display("after release, edge %0d: m_axis_tvalid %b with no frame stored", release_edge, m_axis_tvalid);
        errors++;
      end
    end

    if (errors) begin
      $error("RESET FAIL: %0d errors", errors);
    end else begin
      $display("RESET PASS: outputs known from edge 2 to edge %0d", edges);
    end
    $finish;
  end

endmodule
