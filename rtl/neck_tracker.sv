// Smooths the tracked bank's widths and finds the necks and the break-off row.
module neck_tracker
  import lenoir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pass_start,
  input  logic [15:0]           break_width,
  input  logic [15:0]           hysteresis,

  // ROW STREAM
  input  logic                  row_valid,
  input  logic                  row_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_BITS-1:0] row_entry,        // strength and the found flags are not used
  // verilator lint_on UNUSEDSIGNAL

  // RESULTS
  output logic [8:0]            breakoff_row,     // 256 while no break-off is found
  output logic [7:0]            neck_count,
  output logic [15:0]           neck_min,

  // ROWS TO THE LABELER
  output logic                  out_valid,
  output logic                  out_last,
  output logic [7:0]            out_row,
  output logic [15:0]           out_width,
  output logic                  out_pair,
  output logic                  out_after_breakoff
);

  // WIDTH
  logic        entry_pair;
  logic [15:0] entry_left;
  logic [15:0] entry_right;
  logic [7:0]  next_row;
  logic        width_valid;
  logic        width_last;
  logic [7:0]  width_row;
  logic [15:0] width;
  logic        width_pair;

  assign entry_pair = row_entry[46];
  assign entry_right = row_entry[31:16];
  assign entry_left = row_entry[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
      width_valid <= 1'b0;
      width_last <= 1'b0;
    end else begin
      if (pass_start) begin
        next_row <= '0;
      end else if (row_valid) begin
        next_row <= next_row + 8'd1;
      end
      width_valid <= row_valid;
      width_last <= row_valid & row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      width_row <= next_row;
      width <= entry_pair ? entry_right - entry_left : 16'd0;
      width_pair <= entry_pair;
    end
  end

  // SMOOTHING
  // The window repeats row 0 before the frame and row R-1 after it. The last
  // row's value is formed in an extra flush cycle with its own width as w(R).
  logic        flush;
  logic        smooth_load;
  logic [15:0] previous_width;
  logic [15:0] current_width;
  logic [7:0]  current_row;
  logic [15:0] following_width;
  logic [17:0] smooth_sum;
  logic        smooth_valid;
  logic [7:0]  smooth_row;
  logic [15:0] smooth;

  assign smooth_load = (width_valid && width_row != 8'd0) || flush;
  assign following_width = flush ? current_width : width;
  assign smooth_sum = {2'b00, previous_width} + {1'b0, current_width, 1'b0} + {2'b00, following_width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      smooth_valid <= 1'b0;
    end else begin
      flush <= width_valid & width_last;
      smooth_valid <= smooth_load;
    end
  end

  always_ff @(posedge clk) begin
    if (smooth_load) begin
      smooth <= 16'(smooth_sum >> 2);
      smooth_row <= current_row;
    end

    if (width_valid) begin
      previous_width <= (width_row == 8'd0) ? width : current_width;
      current_width <= width;
      current_row <= width_row;
    end
  end

  // BREAK-OFF AND NECKS
  logic        seen_wide;
  logic        broken;
  logic        falling;
  logic [15:0] extreme;           // running maximum while rising, minimum while falling
  logic        wide;
  logic [16:0] smooth_plus_hysteresis;
  logic [16:0] extreme_plus_hysteresis;
  logic        neck_found;        // a neck closed in the cycle before
  logic [15:0] neck_width;

  assign broken = ~breakoff_row[8];
  assign wide = smooth >= break_width;
  assign smooth_plus_hysteresis = {1'b0, smooth} + {1'b0, hysteresis};
  assign extreme_plus_hysteresis = {1'b0, extreme} + {1'b0, hysteresis};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_wide <= 1'b0;
      falling <= 1'b0;
      breakoff_row <= 9'd256;
      neck_found <= 1'b0;
      neck_count <= '0;
      neck_min <= 16'hFFFF;
    end else if (pass_start) begin
      seen_wide <= 1'b0;
      falling <= 1'b0;
      breakoff_row <= 9'd256;
      neck_found <= 1'b0;
      neck_count <= '0;
      neck_min <= 16'hFFFF;
    end else begin
      neck_found <= 1'b0;

      if (smooth_valid && !broken) begin
        if (!seen_wide) begin
          seen_wide <= wide;
          falling <= 1'b0;
        end else if (!wide) begin
          breakoff_row <= {1'b0, smooth_row};
        end else if (!falling) begin
          if (smooth_plus_hysteresis <= {1'b0, extreme}) begin
            falling <= 1'b1;
          end
        end else if ({1'b0, smooth} >= extreme_plus_hysteresis) begin
          falling <= 1'b0;
          neck_found <= 1'b1;
        end
      end

      // A neck is counted in the cycle after it closes, from its registered width, to keep the
      // hysteresis sum and compare out of the path into the results.
      if (neck_found) begin
        if (neck_count != 8'hFF) begin
          neck_count <= neck_count + 8'd1;
        end
        if (neck_width < neck_min) begin
          neck_min <= neck_width;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    neck_width <= extreme;

    if (smooth_valid && !broken) begin
      if (!seen_wide) begin
        extreme <= smooth;
      end else if (wide) begin
        if (!falling) begin
          if (smooth > extreme || smooth_plus_hysteresis <= {1'b0, extreme}) begin
            extreme <= smooth;
          end
        end else if (smooth < extreme || {1'b0, smooth} >= extreme_plus_hysteresis) begin
          extreme <= smooth;
        end
      end
    end
  end

  // LABELER ALIGNMENT
  // A row reaches the labeler two cycles after its width, when the break-off
  // state covers every row above it.
  logic        delay_valid;
  logic        delay_last;
  logic [7:0]  delay_row;
  logic [15:0] delay_width;
  logic        delay_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      delay_valid <= width_valid;
      delay_last <= width_valid & width_last;
      out_valid <= delay_valid;
      out_last <= delay_last;
    end
  end

  always_ff @(posedge clk) begin
    delay_row <= width_row;
    delay_width <= width;
    delay_pair <= width_pair;
    out_row <= delay_row;
    out_width <= delay_width;
    out_pair <= delay_pair;
  end

  assign out_after_breakoff = broken;

endmodule
