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
  logic [15:0] next_center;

  always_comb begin
    found       = 1'b0;
    next_center = center;
    for (int lane = 0; lane < LANES; lane++) begin
      if (row_valid[lane] && pair[lane]) begin
        found       = 1'b1;
        next_center = midpoint[lane];
      end
    end
  end

  // CENTER REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center          <= 16'h8000;
      center_is_start <= 1'b1;
    end else if (frame_first) begin
      center          <= start_center;
      center_is_start <= 1'b1;
    end else if (row_end && found) begin
      center          <= next_center;
      center_is_start <= 1'b0;
    end
  end

endmodule
