// Input parser and window framing

module axis_in #(
  parameter bit INPUT_PIN_REGISTER = xdn_grade_pkg::INPUT_PIN_REGISTER
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        hdr_allow,
  input  logic        cfg_allow,
  input  logic        inv_drained,
  input  logic [5:0]  inv_l1_rows,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic        pix_start,
  output logic        pix_pass,
  output logic        pix_bypass,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [15:0] cfg_wdata,
  output logic        cfg_done,
  output logic        tile_open,
  output logic        header_done,
  output logic [15:0] hdr_index,
  output logic        hdr_no_ref,
  output logic        hdr_len_error,
  output logic        flag_ref_short,
  output logic        flag_ref_long,
  output logic        flag_cur_short,
  output logic        flag_cur_long,
  output logic        flag_stray
);

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_CONFIG,
    PARSE_INDEX,
    PARSE_HEADER_DROP,
    PARSE_PACKET_DROP,
    PARSE_WINDOW,
    PARSE_WINDOW_DROP
  } parse_state_t;

  localparam logic [3:0] TYPE_CONFIG = 4'h1;
  localparam logic [3:0] TYPE_HEADER = 4'h2;
  localparam logic [6:0] LAST_POSITION = 7'd79;

  // Parser registers and their next values
  typedef struct packed {
    parse_state_t state;
    logic         pass;
    logic         padding;
    logic         no_ref;
    logic [6:0]   row;
    logic [6:0]   column;
    logic [15:0]  last_pixel;
    logic [11:0]  config_address;
    logic [15:0]  header_index;
  } parser_t;

  // Outcome of one cycle of the parser
  typedef struct packed {
    parser_t      next;
    logic         hold;
    logic         emit_pixel;
    logic [15:0]  emit_data;
    logic         write_config;
    logic         end_config;
    logic         open_tile;
    logic         finish_header;
    logic         header_error;
    logic         window_short;
    logic         window_long;
    logic         stray;
  } outcome_t;

  parser_t      parser;
  outcome_t     outcome;
  logic         held_valid;
  logic [15:0]  held_data;
  logic         held_user;
  logic         held_last;
  logic         tready_q;
  logic         config_end_q;
  logic         transfer;
  logic         ready_waiting;
  logic [7:0]   ready_after_beat;
  logic         tready_next;
  logic         open_allowed;
  logic         peek_allowed;
  logic [3:0]   peek_type;
  logic         taken_valid;
  logic [15:0]  taken_data;
  logic         taken_user;
  logic         taken_last;
  logic         held_next;
  logic         pin_valid;
  logic [15:0]  pin_data;
  logic         pin_user;
  logic         pin_last;
  logic         queued_valid;
  logic [15:0]  queued_data;
  logic         queued_user;
  logic         queued_last;
  logic         retry_valid;
  logic         retry_next;
  /* verilator lint_off UNUSEDSIGNAL */
  outcome_t     second;
  /* verilator lint_on UNUSEDSIGNAL */

  // Admit a reference row once the inverse has read the level-1 rows it overwrites
  function automatic logic row_allowed(input logic [6:0] row, input logic drained, input logic [5:0] rows_read);
    logic [5:0] need;
    need = row == LAST_POSITION ? 6'd40 : row[6:1];
    return drained || rows_read >= need;
  endfunction

  // Parse one beat or emit one padding pixel
  function automatic outcome_t parse(input parser_t now, input logic beat_valid, input logic beat_user,
                                     input logic beat_last, input logic [15:0] beat_data,
                                     input logic header_allowed, input logic config_allowed,
                                     input logic drained, input logic [5:0] rows_read);
    outcome_t result;
    logic     at_last_position;
    logic     start_reference;
    logic     window_end;
    logic     consume;

    result = '0;
    result.next = now;
    result.emit_data = beat_data;
    at_last_position = now.row == LAST_POSITION && now.column == LAST_POSITION;
    start_reference = 1'b0;
    window_end = 1'b0;
    consume = 1'b1;

    if (now.state == PARSE_WINDOW && now.padding) begin
      // Pad one pixel a cycle, held off per row in the reference window
      consume = 1'b0;
      if (now.pass || row_allowed(now.row, drained, rows_read)) begin
        result.emit_pixel = 1'b1;
        result.emit_data = now.last_pixel;
        window_end = at_last_position;
      end
    end else if (beat_valid) begin
      case (now.state)
        PARSE_IDLE: begin
          if (!beat_user) begin
            result.stray = 1'b1;
          end else if (beat_data[15:12] == TYPE_CONFIG) begin
            if (config_allowed) begin
              result.next.config_address = beat_data[11:0];
              if (beat_last) begin
                result.end_config = 1'b1;
              end else begin
                result.next.state = PARSE_CONFIG;
              end
            end else begin
              consume = 1'b0;
            end
          end else if (beat_data[15:12] == TYPE_HEADER) begin
            if (header_allowed) begin
              result.open_tile = 1'b1;
              result.next.no_ref = beat_data[0];
              result.next.header_index = 16'd0;
              if (beat_last) begin
                result.finish_header = 1'b1;
                result.header_error = 1'b1;
                start_reference = 1'b1;
              end else begin
                result.next.state = PARSE_INDEX;
              end
            end else begin
              consume = 1'b0;
            end
          end else begin
            result.stray = 1'b1;
            if (!beat_last) begin
              result.next.state = PARSE_PACKET_DROP;
            end
          end
        end

        PARSE_CONFIG: begin
          result.end_config = beat_last || !beat_user;
          if (beat_user) begin
            result.write_config = 1'b1;
            result.next.config_address = now.config_address + 12'd1;
            if (beat_last) begin
              result.next.state = PARSE_IDLE;
            end
          end else begin
            result.next.state = PARSE_IDLE;
            consume = 1'b0;
          end
        end

        PARSE_INDEX: begin
          if (beat_user) begin
            result.next.header_index = beat_data;
            if (beat_last) begin
              result.finish_header = 1'b1;
              start_reference = 1'b1;
            end else begin
              result.next.state = PARSE_HEADER_DROP;
            end
          end else begin
            result.finish_header = 1'b1;
            result.header_error = 1'b1;
            start_reference = 1'b1;
            consume = 1'b0;
          end
        end

        PARSE_HEADER_DROP: begin
          if (!beat_user || beat_last) begin
            result.finish_header = 1'b1;
            result.header_error = 1'b1;
            start_reference = 1'b1;
            consume = beat_user;
          end
        end

        PARSE_PACKET_DROP: begin
          if (!beat_user || beat_last) begin
            result.next.state = PARSE_IDLE;
            consume = beat_user;
          end
        end

        PARSE_WINDOW: begin
          if (beat_user) begin
            // End the window before a packet beat and pad it
            result.window_short = 1'b1;
            result.next.padding = 1'b1;
            consume = 1'b0;
          end else if (INPUT_PIN_REGISTER && !now.pass && !row_allowed(now.row, drained, rows_read)) begin
            // Wait for the inverse here, because a registered input can take a beat before the ready falls
            consume = 1'b0;
          end else begin
            result.emit_pixel = 1'b1;
            result.next.last_pixel = beat_data;
            if (at_last_position) begin
              window_end = beat_last;
              result.window_long = !beat_last;
              if (!beat_last) begin
                result.next.state = PARSE_WINDOW_DROP;
              end
            end else if (beat_last) begin
              result.window_short = 1'b1;
              result.next.padding = 1'b1;
            end
          end
        end

        PARSE_WINDOW_DROP: begin
          if (beat_user || beat_last) begin
            window_end = 1'b1;
            consume = !beat_user;
          end
        end

        default: begin
          result.next.state = PARSE_IDLE;
        end
      endcase
    end

    // Advance the pixel position
    if (result.emit_pixel) begin
      if (now.column == LAST_POSITION) begin
        result.next.column = 7'd0;
        result.next.row = now.row + 7'd1;
      end else begin
        result.next.column = now.column + 7'd1;
      end
    end

    // Close a window and open the current one after the reference
    if (window_end) begin
      result.next.padding = 1'b0;
      result.next.row = 7'd0;
      result.next.column = 7'd0;
      result.next.last_pixel = 16'd0;
      if (now.pass) begin
        result.next.state = PARSE_IDLE;
      end else begin
        result.next.state = PARSE_WINDOW;
        result.next.pass = 1'b1;
      end
    end

    // Open the reference window after a header
    if (start_reference) begin
      result.next.state = PARSE_WINDOW;
      result.next.pass = 1'b0;
      result.next.padding = 1'b0;
      result.next.row = 7'd0;
      result.next.column = 7'd0;
      result.next.last_pixel = 16'd0;
    end

    // Keep a beat that must wait or be parsed again
    result.hold = beat_valid && !consume;
    return result;
  endfunction

  // Tell whether the parser can take a beat after this outcome
  function automatic logic ready_after(input logic hold, input parse_state_t state, input logic pass,
                                       input logic padding, input logic [6:0] row, input logic open_ok,
                                       input logic drained, input logic [5:0] rows_read);
    if (hold) begin
      return 1'b0;
    end
    case (state)
      PARSE_IDLE: return open_ok;
      PARSE_WINDOW: return !padding && (pass || row_allowed(row, drained, rows_read));
      PARSE_WINDOW_DROP: return !pass || open_ok;
      default: return 1'b1;
    endcase
  endfunction

  assign transfer = s_axis_tvalid && tready_q;

  // Register the port beside the pins in the fast grade
  // A beat taken in cycle t is parsed in cycle t+1. The ready for t+1 is decided before that
  // parse, so a beat can still be taken in a cycle in which the parser holds the one before it,
  // and the queue entry keeps it.
  if (INPUT_PIN_REGISTER) begin : g_pin_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_valid <= 1'b0;
        pin_data <= 16'd0;
        pin_user <= 1'b0;
        pin_last <= 1'b0;
        queued_valid <= 1'b0;
        queued_data <= 16'd0;
        queued_user <= 1'b0;
        queued_last <= 1'b0;
        retry_valid <= 1'b0;
      end else begin
        pin_valid <= transfer;
        pin_data <= s_axis_tdata;
        pin_user <= s_axis_tuser;
        pin_last <= s_axis_tlast;
        queued_valid <= held_valid && outcome.hold && (queued_valid || pin_valid);
        retry_valid <= retry_next;
        if (!queued_valid) begin
          queued_data <= pin_data;
          queued_user <= pin_user;
          queued_last <= pin_last;
        end
      end
    end
  end else begin : g_port_beat
    assign pin_valid = 1'b0;
    assign pin_data = 16'd0;
    assign pin_user = 1'b0;
    assign pin_last = 1'b0;
    assign queued_valid = 1'b0;
    assign queued_data = 16'd0;
    assign queued_user = 1'b0;
    assign queued_last = 1'b0;
    assign retry_valid = 1'b0;
  end

  assign taken_valid = INPUT_PIN_REGISTER ? pin_valid : transfer;
  assign taken_data = INPUT_PIN_REGISTER ? pin_data : s_axis_tdata;
  assign taken_user = INPUT_PIN_REGISTER ? pin_user : s_axis_tuser;
  assign taken_last = INPUT_PIN_REGISTER ? pin_last : s_axis_tlast;

  // Take the held beat ahead of the new one
  always_comb begin
    if (held_valid || retry_valid) begin
      outcome = parse(parser, 1'b1, held_user, held_last, held_data, hdr_allow, cfg_allow, inv_drained,
                      inv_l1_rows);
    end else begin
      outcome = parse(parser, taken_valid, taken_user, taken_last, taken_data, hdr_allow, cfg_allow,
                      inv_drained, inv_l1_rows);
    end
  end

  // Parse the beat that stays once more, as the next cycle will in the fast grade
  always_comb begin
    if (held_valid || retry_valid) begin
      second = parse(outcome.next, outcome.hold, held_user, held_last, held_data, hdr_allow, cfg_allow,
                     inv_drained, inv_l1_rows);
    end else begin
      second = parse(outcome.next, outcome.hold, pin_user, pin_last, pin_data, hdr_allow, cfg_allow,
                     inv_drained, inv_l1_rows);
    end
  end

  assign retry_next = INPUT_PIN_REGISTER && outcome.hold && !second.hold && !transfer &&
                      !(held_valid && (queued_valid || pin_valid));

  // Keep a beat held after this cycle: the one that waits, or the next in line after a parsed one
  // In the fast grade a beat that is to be parsed again only once, with no beat behind it, is marked
  // as a retry instead. Its second parse then falls in the cycle in which the ready already admits
  // the beat after it, as in xdn, where that beat meets the parser a cycle earlier.
  assign held_next = (outcome.hold && !retry_next) ||
                     (INPUT_PIN_REGISTER && held_valid && (queued_valid || pin_valid));

  // Look at a waiting beat that would start a packet
  // The ready is registered, so a beat that may open a header or a configuration packet
  // is first seen with the ready low and admitted only while its packet is allowed.
  assign peek_type = s_axis_tdata[15:12];
  assign peek_allowed = !tready_q && s_axis_tvalid &&
                        (!s_axis_tuser ||
                         (peek_type == TYPE_CONFIG ? cfg_allow : peek_type != TYPE_HEADER || hdr_allow));
  assign open_allowed = (hdr_allow && cfg_allow) || peek_allowed;

  // Decide the ready for the next beat
  // The parser is evaluated for every kind of port beat from the registers alone, and the port
  // bits only pick the answer, so the path from the input pins to the ready stays short.
  always_comb begin
    // Only the fields that decide the ready are read from these trial outcomes
    /* verilator lint_off UNUSEDSIGNAL */
    outcome_t waiting;
    outcome_t after_beat;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] kind_data;
    parser_t     ahead;

    // Look past this cycle's parse in the fast grade, where the port beat is parsed a cycle later
    // A port beat is taken only with no beat held after this cycle, so it meets the state that this
    // cycle's parse leaves. The ready still falls in the last padding cycle of a window, since the
    // parser pads in that cycle.
    if (INPUT_PIN_REGISTER) begin
      waiting = outcome.hold ? second : outcome;
      ahead = outcome.next;
    end else begin
      waiting = parse(parser, held_valid, held_user, held_last, held_data, hdr_allow, cfg_allow, inv_drained,
                      inv_l1_rows);
      ahead = parser;
    end
    ready_waiting = ready_after(waiting.hold, waiting.next.state, waiting.next.pass, waiting.next.padding,
                                waiting.next.row, open_allowed, inv_drained, inv_l1_rows);
    for (int kind = 0; kind < 8; kind++) begin
      kind_data = kind[2:1] == 2'd1 ? {TYPE_CONFIG, 12'd0} : kind[2:1] == 2'd2 ? {TYPE_HEADER, 12'd0} : 16'd0;
      after_beat = parse(ahead, 1'b1, kind[2:1] != 2'd0, kind[0], kind_data, hdr_allow, cfg_allow, inv_drained,
                         inv_l1_rows);
      ready_after_beat[kind] = ready_after(after_beat.hold, after_beat.next.state, after_beat.next.pass,
                                           after_beat.next.padding, after_beat.next.row, hdr_allow && cfg_allow,
                                           inv_drained, inv_l1_rows);
    end
    if (!transfer) begin
      tready_next = ready_waiting;
    end else if (!s_axis_tuser) begin
      tready_next = ready_after_beat[{2'd0, s_axis_tlast}];
    end else if (s_axis_tdata[15:12] == TYPE_CONFIG) begin
      tready_next = ready_after_beat[{2'd1, s_axis_tlast}];
    end else if (s_axis_tdata[15:12] == TYPE_HEADER) begin
      tready_next = ready_after_beat[{2'd2, s_axis_tlast}];
    end else begin
      tready_next = ready_after_beat[{2'd3, s_axis_tlast}];
    end
    if (INPUT_PIN_REGISTER && held_next) begin
      tready_next = 1'b0;
    end
  end

  // Update the parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parser <= '{state: PARSE_IDLE, default: '0};
      held_valid <= 1'b0;
      held_data <= 16'd0;
      held_user <= 1'b0;
      held_last <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      parser <= outcome.next;
      held_valid <= held_next;
      if ((!held_valid && !retry_valid) || (INPUT_PIN_REGISTER && !outcome.hold)) begin
        held_data <= queued_valid ? queued_data : taken_data;
        held_user <= queued_valid ? queued_user : taken_user;
        held_last <= queued_valid ? queued_last : taken_last;
      end
      tready_q <= tready_next;
    end
  end

  // Drive the pixel stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= 16'd0;
      pix_start <= 1'b0;
      pix_pass <= 1'b0;
      pix_bypass <= 1'b0;
    end else begin
      pix_valid <= outcome.emit_pixel;
      if (outcome.emit_pixel) begin
        pix_data <= outcome.emit_data;
        pix_start <= parser.row == 7'd0 && parser.column == 7'd0;
        pix_pass <= parser.pass;
        pix_bypass <= !parser.pass || parser.no_ref;
      end
    end
  end

  // Drive the configuration writes
  // The done strobe follows the last write by a cycle, so the registers hold the new values when it rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= 12'd0;
      cfg_wdata <= 16'd0;
      config_end_q <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_we <= outcome.write_config;
      if (outcome.write_config) begin
        cfg_addr <= parser.config_address;
        cfg_wdata <= outcome.emit_data;
      end
      config_end_q <= outcome.end_config;
      cfg_done <= config_end_q;
    end
  end

  // Drive the tile events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      header_done <= 1'b0;
      hdr_index <= 16'd0;
      hdr_no_ref <= 1'b0;
      hdr_len_error <= 1'b0;
      flag_ref_short <= 1'b0;
      flag_ref_long <= 1'b0;
      flag_cur_short <= 1'b0;
      flag_cur_long <= 1'b0;
      flag_stray <= 1'b0;
    end else begin
      tile_open <= outcome.open_tile;
      header_done <= outcome.finish_header;
      if (outcome.finish_header) begin
        hdr_index <= outcome.next.header_index;
        hdr_no_ref <= outcome.next.no_ref;
        hdr_len_error <= outcome.header_error;
      end
      flag_ref_short <= outcome.window_short && !parser.pass;
      flag_ref_long <= outcome.window_long && !parser.pass;
      flag_cur_short <= outcome.window_short && parser.pass;
      flag_cur_long <= outcome.window_long && parser.pass;
      flag_stray <= outcome.stray;
    end
  end

  assign s_axis_tready = tready_q;

  // Check the ordering of reference pixels against the inverse
  logic emitting_reference;
  logic reference_row_allowed;

  assign emitting_reference = outcome.emit_pixel && !parser.pass;
  assign reference_row_allowed = row_allowed(parser.row, inv_drained, inv_l1_rows);

  assert property (@(posedge clk) disable iff (!rst_n) !emitting_reference || reference_row_allowed)
    else $error("reference pixel emitted before the inverse read its rows");
  assert property (@(posedge clk) disable iff (!rst_n) !(held_valid && s_axis_tvalid && tready_q))
    else $error("beat accepted while another beat is held");
  assert property (@(posedge clk) disable iff (!rst_n) !(queued_valid && pin_valid))
    else $error("beat taken while two beats are held");

endmodule
