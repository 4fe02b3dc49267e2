// Interface ordering checks

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDSIGNAL */

// Line-buffer column order
module line_buffer_checks #(
  parameter int COLUMNS = 80,
  parameter int MIN_GAP = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       read,
  input logic [7:0] read_column,
  input logic       read_updates,
  input logic       write,
  input logic [7:0] write_column
);

  logic [31:0] cycle;
  logic [31:0] last_write [COLUMNS];
  logic        written [COLUMNS];
  logic        pending [COLUMNS];
  logic        read_pending;
  logic        read_near_write;

  // Count cycles and record each column's write and pending write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        last_write[column] <= '0;
        written[column] <= 1'b0;
        pending[column] <= 1'b0;
      end
    end else begin
      cycle <= cycle + 32'd1;
      for (int column = 0; column < COLUMNS; column++) begin
        if (write && int'(write_column) == column) begin
          last_write[column] <= cycle;
          written[column] <= 1'b1;
          pending[column] <= 1'b0;
        end else if (read && read_updates && int'(read_column) == column) begin
          pending[column] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_pending = 1'b0;
    read_near_write = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (read && int'(read_column) == column) begin
        read_pending = pending[column];
        read_near_write = written[column] && cycle - last_write[column] < 32'(MIN_GAP);
      end
    end
  end

  lb_write_back_first: assert property (@(posedge clk) disable iff (!rst_n) !read_pending)
    else $error("line buffer: column %0d read again before its write-back", read_column);

  lb_write_gap: assert property (@(posedge clk) disable iff (!rst_n) !read_near_write)
    else $error("line buffer: column %0d read less than %0d cycles after its write", read_column, MIN_GAP);

endmodule

// Coefficient bank access and the current pass at the blend
module coef_bank_checks (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  bank_reference,
  input logic [3:0]  bank_write,
  input logic [3:0]  bank_inverse,
  input logic [3:0]  head_target,
  input logic        cur_start,
  input logic        blend_in_valid,
  input logic        blend_in_pass,
  input logic [10:0] blend_in_addr
);

  localparam logic [10:0] LAST_WORD = 11'd1599;

  logic current_open;

  // Open a current pass at its first pixel and close it when its last word reaches the blend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_open <= 1'b0;
    end else if (cur_start) begin
      current_open <= 1'b1;
    end else if (blend_in_valid && blend_in_pass && blend_in_addr == LAST_WORD) begin
      current_open <= 1'b0;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_reference_first: assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_reference[bank] && (bank_write[bank] || bank_inverse[bank])))
      else $error("bank %0d: a write or inverse read beside a reference read", bank);

    bank_write_before_inverse: assert property (@(posedge clk) disable iff (!rst_n)
      !(head_target[bank] && bank_inverse[bank]))
      else $error("bank %0d: inverse read granted while a write-back waits for the bank", bank);
  end

  blend_pass_closed: assert property (@(posedge clk) disable iff (!rst_n) !(cur_start && current_open))
    else $error("current pass started before the last word of the previous one reached the blend");

  blend_pass_open: assert property (@(posedge clk) disable iff (!rst_n)
    !(blend_in_valid && blend_in_pass) || current_open)
    else $error("current-pass word %0d reached the blend outside its pass", blend_in_addr);

endmodule

// Bank reads against the rows written since reset
// The banks are written with every mask bit set, so one flag a row is enough.
module bank_read_checks (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      bank_enable,
  input logic [3:0]      bank_write,
  input logic [3:0][8:0] bank_rows
);

  logic [511:0] written [4];

  // Mark each row as it is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        written[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_enable[bank] && bank_write[bank]) begin
          written[bank][bank_rows[bank]] <= 1'b1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_read_written: assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_enable[bank] && !bank_write[bank]) || written[bank][bank_rows[bank]])
      else $error("bank %0d: read of row %0d, which is not written since reset", bank, bank_rows[bank]);
  end

endmodule

// Noise levels at the swap
module noise_swap_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       cur_start,
  input logic [1:0] state,
  input logic       window_end,
  input logic       tile_pending,
  input logic       levels_pending,
  input logic       divider_busy
);

  noise_swap_settled: assert property (@(posedge clk) disable iff (!rst_n)
    !cur_start || (state == 2'd0 && !window_end && !tile_pending && !levels_pending && !divider_busy))
    else $error("noise levels swapped while the divider still works on them");

endmodule

// Configuration writes against tiles in flight
module config_checks (
  input logic clk,
  input logic rst_n,
  input logic cfg_we,
  input logic cfg_allow,
  input logic tile_open
);

  config_idle: assert property (@(posedge clk) disable iff (!rst_n) !cfg_we || (cfg_allow && !tile_open))
    else $error("configuration write while a tile is in flight");

endmodule

// Input ready against held beats, padding and rule 3
module input_ready_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       s_axis_tready,
  input logic       held_valid,
  input logic [2:0] state,
  input logic       pass,
  input logic       padding,
  input logic [6:0] row,
  input logic       inv_drained,
  input logic [5:0] inv_l1_rows
);

  localparam logic [2:0] WINDOW = 3'd5;

  logic [5:0] need;
  logic       reference_beat;

  assign need = row == 7'd79 ? 6'd40 : row[6:1];
  assign reference_beat = state == WINDOW && !pass && !padding;

  in_held_ready_low: assert property (@(posedge clk) disable iff (!rst_n) !(held_valid && s_axis_tready))
    else $error("s_axis_tready high while a beat is held");

  in_padding_ready_low: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == WINDOW && padding && s_axis_tready))
    else $error("s_axis_tready high while a window is padded");

  in_reference_row_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !(reference_beat && s_axis_tready) || inv_drained || inv_l1_rows >= need)
    else $error("s_axis_tready high for reference row %0d with %0d level-1 rows read", row, inv_l1_rows);

endmodule

/* verilator lint_on UNUSEDSIGNAL */
