// Configuration registers

module config_regs #(
  parameter int CURVE_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  gain,
  output logic [31:0]  offset,
  output logic [15:0]  scale,
  output logic [31:0]  inv_scale,
  output logic [15:0]  inv_gain,
  output logic [15:0]  noise_min,
  output logic [159:0] noise_factor,
  output logic         noise_mean_we,
  output logic [15:0]  noise_mean_value,
  output logic         gain_low,
  output logic         curve_we,
  output logic [6:0]   curve_index,
  output logic [11:0]  curve_data
);

  localparam logic [11:0] ADDRESS_GAIN = 12'h000;
  localparam logic [11:0] ADDRESS_OFFSET_LOW = 12'h001;
  localparam logic [11:0] ADDRESS_OFFSET_HIGH = 12'h002;
  localparam logic [11:0] ADDRESS_SCALE = 12'h003;
  localparam logic [11:0] ADDRESS_INV_SCALE_LOW = 12'h004;
  localparam logic [11:0] ADDRESS_INV_SCALE_HIGH = 12'h005;
  localparam logic [11:0] ADDRESS_INV_GAIN = 12'h006;
  localparam logic [11:0] ADDRESS_NOISE_MIN = 12'h007;
  localparam logic [11:0] ADDRESS_NOISE_MEAN = 12'h008;
  localparam logic [11:0] ADDRESS_NOISE_FACTOR = 12'h010;
  localparam logic [4:0] CURVE_PAGE = 5'b00010;

  logic gated_clk;
  logic curve_hit;

  // Gate the register clock on writes
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfg_we),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode a curve entry
  assign curve_hit = cfg_addr[11:7] == CURVE_PAGE && {1'b0, cfg_addr[6:0]} < 8'(CURVE_ENTRIES);

  // Load the addressed register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 16'h1000;
      offset <= 32'h0000_0600;
      scale <= 16'h8000;
      inv_scale <= 32'h0800_0000;
      inv_gain <= 16'h8000;
      noise_min <= 16'h000A;
      noise_factor <= {10{16'h0008}};
      noise_mean_value <= 16'h0010;
      curve_index <= 7'd0;
      curve_data <= 12'd0;
    end else begin
      if (cfg_addr == ADDRESS_GAIN) begin
        gain <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_OFFSET_LOW) begin
        offset[15:0] <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_OFFSET_HIGH) begin
        offset[31:16] <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_SCALE) begin
        scale <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_INV_SCALE_LOW) begin
        inv_scale[15:0] <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_INV_SCALE_HIGH) begin
        inv_scale[31:16] <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_INV_GAIN) begin
        inv_gain <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_NOISE_MIN) begin
        noise_min <= cfg_wdata;
      end
      if (cfg_addr == ADDRESS_NOISE_MEAN) begin
        noise_mean_value <= cfg_wdata;
      end
      for (int band = 0; band < 10; band++) begin
        if (cfg_addr == ADDRESS_NOISE_FACTOR + 12'(band)) begin
          noise_factor[16*band +: 16] <= cfg_wdata;
        end
      end

      // Pass the curve entry on every write, qualified by its strobe
      curve_index <= cfg_addr[6:0];
      curve_data <= cfg_wdata[11:0];
    end
  end

  // Strobe the mean and curve writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_mean_we <= 1'b0;
      curve_we <= 1'b0;
    end else begin
      noise_mean_we <= cfg_we && cfg_addr == ADDRESS_NOISE_MEAN;
      curve_we <= cfg_we && curve_hit;
    end
  end

  assign gain_low = gain[15:12] == 4'd0;

endmodule
