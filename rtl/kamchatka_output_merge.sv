module kamchatka_output_merge
  import kamchatka_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      out_valid,
  input  logic [3:0][7:0] out_pixel,
  input  logic [3:0]      out_frame_start,
  input  logic [3:0]      out_row_end,

  output logic [31:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  output logic            m_axis_tlast,
  output logic            m_axis_tuser,
  input  logic            m_axis_tready,

  output logic            credit_return
);

  // capture at the lane outputs
  logic [3:0]      capture_valid;
  logic [3:0][7:0] capture_pixel;
  logic            capture_frame_start;
  logic            capture_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end
    else begin
      capture_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_pixel <= out_pixel;
    capture_frame_start <= out_frame_start[0];
    capture_row_end <= out_row_end[3];
  end

  // pack, pixel n of a beat comes from lane n
  logic [23:0] beat_low;
  logic        beat_user;

  always_ff @(posedge clk) begin
    if (capture_valid[0]) begin
      beat_low[7:0] <= capture_pixel[0];
      beat_user <= capture_frame_start;
    end
    if (capture_valid[1]) begin
      beat_low[15:8] <= capture_pixel[1];
    end
    if (capture_valid[2]) begin
      beat_low[23:16] <= capture_pixel[2];
    end
  end

  kamchatka_output_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(capture_valid[3]),
    .push_data({capture_pixel[3], beat_low}),
    .push_last(capture_row_end),
    .push_user(beat_user),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return)
  );

endmodule
