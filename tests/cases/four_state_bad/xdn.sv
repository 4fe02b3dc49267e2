// Top with an output valid that no reset defines

module xdn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [5:0]  mbist_fail,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic valid_q;

  // Leave the output valid without a reset
  always_ff @(posedge clk) begin
    valid_q <= valid_q;
  end

  assign scan_out = 8'd0;
  assign mbist_done = 1'b0;
  assign mbist_fail = 6'd0;
  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = 16'd0;
  assign m_axis_tuser = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tvalid = valid_q;

endmodule
