// Output stream and tile trailer

module axis_out #(
  parameter int ISTAB_LATENCY = 8,
  parameter bit OUTPUT_REGISTER = xdn_grade_pkg::OUTPUT_REGISTER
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
  logic        pop;
  logic        trailer_active;
  logic [1:0]  trailer_beat;
  logic [15:0] trailer_word;
  logic        advance;
  logic        offer_valid;
  logic [15:0] offer_data;
  logic        offer_user;
  logic        offer_last;
  logic        spare_valid;
  logic [15:0] spare_data;
  logic        spare_user;
  logic        spare_last;

  // Take the next beat when the output register is free
  // In the fast grade m_axis_tready only loads the output register, which refills from a spare
  // entry beside it. The FIFO and the trailer see the spare entry's full flag instead.
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign advance = OUTPUT_REGISTER ? !spare_valid : output_load;
  assign pop = advance && !trailer_active && fill != 6'd0;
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

  // Offer a trailer word or the oldest pixel
  always_comb begin
    offer_valid = trailer_active || fill != 6'd0;
    if (trailer_active) begin
      offer_data = trailer_word;
      offer_user = 1'b1;
      offer_last = trailer_beat == 2'd2;
    end else begin
      offer_data = fifo_data[read_pointer];
      offer_user = 1'b0;
      offer_last = 1'b0;
    end
  end

  // Step the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_active <= 1'b0;
      trailer_beat <= 2'd0;
    end else if (advance) begin
      if (trailer_active) begin
        trailer_beat <= trailer_beat + 2'd1;
        if (trailer_beat == 2'd2) begin
          trailer_active <= 1'b0;
          trailer_beat <= 2'd0;
        end
      end else if (pop) begin
        trailer_active <= fifo_last[read_pointer];
      end
    end
  end

  // Drive the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 16'd0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      if (spare_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= spare_data;
        m_axis_tuser <= spare_user;
        m_axis_tlast <= spare_last;
      end else if (offer_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= offer_data;
        m_axis_tuser <= offer_user;
        m_axis_tlast <= offer_last;
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // Park a beat in the spare entry while the sink stalls
  if (OUTPUT_REGISTER) begin : g_spare_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spare_valid <= 1'b0;
        spare_data <= 16'd0;
        spare_user <= 1'b0;
        spare_last <= 1'b0;
      end else begin
        spare_valid <= !output_load && (spare_valid || offer_valid);
        if (!spare_valid) begin
          spare_data <= offer_data;
          spare_user <= offer_user;
          spare_last <= offer_last;
        end
      end
    end
  end else begin : g_no_spare
    assign spare_valid = 1'b0;
    assign spare_data = 16'd0;
    assign spare_user = 1'b0;
    assign spare_last = 1'b0;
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
