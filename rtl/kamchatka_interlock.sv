module kamchatka_interlock (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       issue,
  input  logic       issue_buffer,
  input  logic       retire,
  input  logic       retire_buffer,

  output logic [1:0] buffer_busy
);

  // pixels issued and not yet in a lane, at most 23 + 5
  logic [5:0] count [2];
  logic [1:0] rise;
  logic [1:0] fall;

  assign rise = {issue && issue_buffer, issue && !issue_buffer};
  assign fall = {retire && retire_buffer, retire && !retire_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count[0] <= 6'd0;
      count[1] <= 6'd0;
    end
    else begin
      count[0] <= count[0] + 6'(rise[0]) - 6'(fall[0]);
      count[1] <= count[1] + 6'(rise[1]) - 6'(fall[1]);
    end
  end

  assign buffer_busy[0] = count[0] != 6'd0;
  assign buffer_busy[1] = count[1] != 6'd0;

endmodule
