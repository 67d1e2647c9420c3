// Jet center shared by the lanes of a group, taken from the previous group's edge pairs.
module group_center
  import lenoir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_first,
  input  logic [15:0]      start_center,
  input  logic             row_end,
  input  logic [LANES-1:0] row_valid,
  input  logic [LANES-1:0] pair,
  input  logic [15:0]      midpoint [LANES],
  output logic [15:0]      center,
  output logic             center_is_start
);

  // HIGHEST LANE WITH A PAIR
  logic        found;
  logic [15:0] candidate;

  always_comb begin
    found     = 1'b0;
    candidate = midpoint[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (row_valid[lane] && pair[lane]) begin
        found     = 1'b1;
        candidate = midpoint[lane];
      end
    end
  end

  // UPDATE CANDIDATE
  // The midpoints and the lane choice span the strip, so the candidate is
  // registered at the row end and applied one cycle later. The next group's
  // first edge reaches stage 9 at least eight cycles after the row end.
  logic        update_pending;
  logic [15:0] update_center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= row_end && found;
    end
  end

  always_ff @(posedge clk) begin
    update_center <= candidate;
  end

  // CENTER REGISTER
  // A frame's first item in stage 9 wins over an update pending from the
  // frame before, which is then dropped. The flag keeps the row-end timing,
  // because a one-pixel row that follows the update reads it in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center <= 16'h8000;
    end else if (frame_first) begin
      center <= start_center;
    end else if (update_pending) begin
      center <= update_center;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_is_start <= 1'b1;
    end else if (frame_first) begin
      center_is_start <= 1'b1;
    end else if (row_end && found) begin
      center_is_start <= 1'b0;
    end
  end

endmodule
