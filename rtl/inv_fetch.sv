// Inverse coefficient read requests

module inv_fetch #(
  parameter int SLOTS_L1 = 6,
  parameter int SLOTS_L2 = 3,
  parameter int SLOTS_L3 = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        inv_req,
  output logic [10:0] inv_addr,
  output logic [1:0]  inv_tag,
  input  logic        inv_gnt,
  input  logic        release_l1,
  input  logic        release_l2,
  input  logic        release_l3
);

  // Level tables, index 0 unused
  localparam logic [10:0] BASE [4] = '{11'd0, 11'd0, 11'd1200, 11'd1500};
  localparam logic [10:0] LIMIT [4] = '{11'd0, 11'd1200, 11'd1500, 11'd1600};
  localparam logic [3:0]  SLOTS [4] = '{4'd0, 4'(SLOTS_L1), 4'(SLOTS_L2), 4'(SLOTS_L3)};
  localparam logic [3:0]  GROUP [4] = '{4'd0, 4'd3, 4'd3, 4'd1};

  logic        grant;
  logic        tile_end;
  logic [3:1]  release_group;
  logic [10:0] address [4];
  logic [3:0]  outstanding [4];
  logic [10:0] address_next [4];
  logic [3:0]  outstanding_next [4];
  logic [3:1]  want;
  logic [1:0]  last_level;
  logic [1:0]  choice;

  assign grant = inv_req && inv_gnt;
  assign tile_end = grant && inv_tag == 2'd1 && inv_addr == 11'd1199;
  assign release_group = {release_l3, release_l2, release_l1};
  assign address[0] = '0;
  assign outstanding[0] = '0;
  assign address_next[0] = '0;
  assign outstanding_next[0] = '0;

  // Count requested and unreleased words per level
  // Every level restarts at the grant of the last level-1 word, because the memory checks a
  // read against the tile that its counters name, and that is the next tile only from then on.
  for (genvar level = 1; level <= 3; level++) begin : g_level
    logic granted;

    assign granted = grant && inv_tag == 2'(level);

    always_comb begin
      address_next[level] = address[level] + 11'(granted);
      if (tile_end) begin
        address_next[level] = BASE[level];
      end
      outstanding_next[level] = outstanding[level] + 4'(granted);
      if (release_group[level]) begin
        outstanding_next[level] = outstanding_next[level] - GROUP[level];
      end
    end

    assign want[level] = outstanding_next[level] < SLOTS[level]
                         && address_next[level] < LIMIT[level];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address[level] <= BASE[level];
        outstanding[level] <= '0;
      end else begin
        address[level] <= address_next[level];
        outstanding[level] <= outstanding_next[level];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(granted && inv_addr != address[level]))
      else $error("inv_fetch: level %0d read out of order", level);
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(release_group[level] && outstanding[level] < GROUP[level]))
      else $error("inv_fetch: level %0d released more than it read", level);
  end

  // Pick the next level round robin
  always_comb begin
    choice = last_level;
    for (int step = 3; step >= 1; step--) begin
      logic [1:0] level;
      level = 2'((32'(last_level) + step - 1) % 3 + 1);
      if (want[level]) begin
        choice = level;
      end
    end
  end

  // Register the request
  // A refused request is simply arbitrated again, so another level may go first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_req <= 1'b0;
      inv_addr <= '0;
      inv_tag <= 2'd3;
      last_level <= 2'd3;
    end else begin
      inv_req <= want != '0;
      inv_addr <= address_next[choice];
      inv_tag <= choice;
      if (want != '0) begin
        last_level <= choice;
      end
    end
  end

  // Check the tile boundary
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(tile_end && (address[2] != LIMIT[2] || address[3] != LIMIT[3])))
    else $error("inv_fetch: tile ended before levels 2 and 3 were read");
  assert property (@(posedge clk) disable iff (!rst_n) !(inv_req && inv_tag == 2'd0))
    else $error("inv_fetch: request without a level");

endmodule
