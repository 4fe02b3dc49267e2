// Memory built-in self-test sequencer

module mem_test (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mbist_run,
  output logic                    hold,
  output logic                    done,
  output mem_test_pkg::test_bus_t test_bus
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  logic       run;
  state_t     state_q;
  logic       background_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [8:0] address_q;
  logic [1:0] drain_q;
  logic       done_q;

  mem_test_pkg::test_bus_t bus_q;

  // Synchronize the run request
  bit_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (mbist_run),
    .out   (run)
  );

  // Decode the operation of the current step
  // March C-: (w0) up (r0,w1) up (r1,w0) down (r0,w1) down (r1,w0) (r0)
  logic       two_steps;
  logic       descending;
  logic       step_write;
  logic       step_value;
  logic       element_end;
  logic       march_end;
  logic [8:0] end_address;
  logic       pattern_base;
  logic       marching;

  assign two_steps = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign step_write = (element_q == 3'd0) || (two_steps && second_q);
  assign step_value = two_steps && (second_q ^ !element_q[0]);
  assign end_address = descending ? 9'd0 : LAST_ADDRESS;
  assign element_end = (!two_steps || second_q) && (address_q == end_address);
  assign march_end = element_end && (element_q == LAST_ELEMENT) && background_q;
  assign pattern_base = background_q && address_q[0];
  assign marching = run && (state_q == MARCH);

  // Step through the elements, addresses and backgrounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      background_q <= 1'b0;
      element_q <= '0;
      second_q <= 1'b0;
      address_q <= '0;
      drain_q <= '0;
      done_q <= 1'b0;
    end else if (!run) begin
      state_q <= IDLE;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          state_q <= MARCH;
          background_q <= 1'b0;
          element_q <= '0;
          second_q <= 1'b0;
          address_q <= '0;
        end
        MARCH: begin
          if (two_steps && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (march_end) begin
              state_q <= DRAIN;
              drain_q <= '0;
            end else if (element_end) begin
              if (element_q == LAST_ELEMENT) begin
                background_q <= 1'b1;
                element_q <= '0;
                address_q <= '0;
              end else begin
                element_q <= element_q + 1'b1;
                address_q <= (element_q == 3'd2 || element_q == 3'd3) ? LAST_ADDRESS : '0;
              end
            end else if (descending) begin
              address_q <= address_q - 1'b1;
            end else begin
              address_q <= address_q + 1'b1;
            end
          end
        end
        DRAIN: begin
          drain_q <= drain_q + 1'b1;
          if (drain_q == 2'd2) begin
            state_q <= FINISHED;
            done_q <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register the broadcast, and the expected data one cycle behind each read
  // Every field stays low outside a test, so the memories see release 1.0's tie-offs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q.enable <= run && ((state_q == MARCH) || (state_q == DRAIN));
      bus_q.clear <= run && (state_q == IDLE);
      bus_q.write <= marching && step_write;
      bus_q.read <= marching && !step_write;
      bus_q.address <= marching ? address_q : '0;
      bus_q.data_even <= marching && (step_value ^ pattern_base);
      bus_q.data_odd <= marching && (step_value ^ pattern_base ^ background_q);
      bus_q.check <= bus_q.read;
      bus_q.check_upper <= bus_q.address[8];
      bus_q.expect_even <= bus_q.data_even;
      bus_q.expect_odd <= bus_q.data_odd;
    end
  end

  // Hold the functional logic in reset until every memory is back on its functional port
  assign hold = run || bus_q.enable;
  assign done = done_q;
  assign test_bus = bus_q;

endmodule
