// Blend gain curve

module gain_curve #(
  parameter int CURVE_ENTRIES = 32,
  parameter int BLEND_LATENCY = xdn_grade_pkg::BLEND_LATENCY
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_enable,
  input  logic [6:0]       write_index,
  input  logic [11:0]      write_data,

  input  logic [3:0][6:0]  read_index,
  output logic [3:0][11:0] read_entry
);

  localparam int INDEX_WIDTH = $clog2(CURVE_ENTRIES);
  localparam int GROUPS      = (CURVE_ENTRIES + 7) / 8;

  // Clock the entries only on a write
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Entries
  logic [11:0] curve_entry [CURVE_ENTRIES];

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_entry <= '{default: 12'hFFF};
    end else begin
      for (int entry = 0; entry < CURVE_ENTRIES; entry++) begin
        if (write_enable && write_index == 7'(entry)) begin
          curve_entry[entry] <= write_data;
        end
      end
    end
  end

  // Read each port through a two-level decode
  // The index register sits in the blend and may drive no more than a few gates, so the
  // index is decoded into groups of eight before it reaches the entry multiplexers.
  logic [11:0] selected [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [7:0]        low_select;
      logic [GROUPS-1:0] high_select;

      for (int low = 0; low < 8; low++) begin
        low_select[low] = read_index[port][2:0] == 3'(low);
      end
      for (int high = 0; high < GROUPS; high++) begin
        high_select[high] = read_index[port][INDEX_WIDTH-1:3] == (INDEX_WIDTH - 3)'(high);
      end

      selected[port] = '0;
      for (int entry = 0; entry < CURVE_ENTRIES; entry++) begin
        if (high_select[entry / 8] && low_select[entry % 8]) begin
          selected[port] = selected[port] | curve_entry[entry];
        end
      end
    end
  end

  // Register the entries as blend stage 3
  // A blend of 5 cycles reads the entries in its stage 4 without this register.
  logic [3:0][11:0] blend_s3_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s3_entry <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        blend_s3_entry[port] <= selected[port];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_entry[port] = (BLEND_LATENCY == 5) ? selected[port] : blend_s3_entry[port];
    end
  end

endmodule
