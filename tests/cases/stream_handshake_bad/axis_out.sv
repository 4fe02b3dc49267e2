// Output stream and tile trailer, with a registered ready

// The output register is enabled by m_axis_tready of the cycle before, so a beat taken in a cycle whose
// ready follows a low one is offered again, and the beat behind it is stepped past when the ready falls.

module axis_out #(
  parameter int ISTAB_LATENCY = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_last,
  input  logic [15:0] out_index,
  input  logic [15:0] out_flags,
  input  logic [15:0] out_mean,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        pix_allow,
  output logic        trailer_sent
);

  localparam int DEPTH = 32;
  localparam int ALLOW_LIMIT = DEPTH - 8 - ISTAB_LATENCY;

  logic [15:0] fifo_data [DEPTH];
  // The flags are declared with a descending range so that bit i of the array, packed, is entry i.
  // With [DEPTH] the register comparison of sign-off paired entry i with entry DEPTH-1-i.
  logic        fifo_last [DEPTH-1:0];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  fill;
  logic [5:0]  fill_next;
  logic        output_load;
  logic        tready_q;
  logic        pop;
  logic        trailer_active;
  logic [1:0]  trailer_beat;
  logic [15:0] trailer_word;

  // Take the next beat when the output register is free
  assign output_load = !m_axis_tvalid || tready_q;
  assign pop = output_load && !trailer_active && fill != 6'd0;
  assign fill_next = fill + 6'(pix_valid) - 6'(pop);

  // Store pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_data[entry] <= 16'd0;
        fifo_last[entry] <= 1'b0;
      end
      write_pointer <= 5'd0;
    end else if (pix_valid) begin
      fifo_data[write_pointer] <= pix_data;
      fifo_last[write_pointer] <= pix_last;
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Track the fill and the input allowance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      fill <= 6'd0;
      pix_allow <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fill <= fill_next;
      pix_allow <= int'(fill_next) < ALLOW_LIMIT;
    end
  end

  // Select the trailer word
  always_comb begin
    case (trailer_beat)
      2'd0: trailer_word = out_index;
      2'd1: trailer_word = out_flags;
      default: trailer_word = out_mean;
    endcase
  end

  // Drive the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 16'd0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      trailer_active <= 1'b0;
      trailer_beat <= 2'd0;
    end else if (output_load) begin
      if (trailer_active) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= trailer_word;
        m_axis_tuser <= 1'b1;
        m_axis_tlast <= trailer_beat == 2'd2;
        trailer_beat <= trailer_beat + 2'd1;
        if (trailer_beat == 2'd2) begin
          trailer_active <= 1'b0;
          trailer_beat <= 2'd0;
        end
      end else if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= fifo_data[read_pointer];
        m_axis_tuser <= 1'b0;
        m_axis_tlast <= 1'b0;
        trailer_active <= fifo_last[read_pointer];
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // Register the ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= m_axis_tready;
    end
  end

  // Report the last trailer beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_sent <= 1'b0;
    end else begin
      trailer_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  // Check the pixel allowance
  assert property (@(posedge clk) disable iff (!rst_n) !pix_valid || fill != 6'(DEPTH) || pop)
    else $error("output FIFO overflow");

endmodule
