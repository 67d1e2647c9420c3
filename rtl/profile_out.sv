// Profile port register, presenting the lanes' row words in lane order after each group's row end.
module profile_out
  import lenoir_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    row_end,
  input  logic                    frame_last,
  input  logic                    lane0_valid,
  input  logic [PROFILE_BITS-1:0] lane0_word,
  input  logic [LANES-1:0]        hold_valid,
  input  logic [PROFILE_BITS-1:0] hold_word [LANES],
  output logic                    prof_valid,
  output logic [PROFILE_BITS-1:0] prof_data,
  output logic                    frame_done
);

  localparam int SLOT_BITS = $clog2(LANES);

  // WORD SEQUENCE
  // Lane 0's word is taken straight from its stage 9 registers, the other
  // lanes' words from their holding registers one cycle apart. A row end
  // restarts the sequence.
  logic                 sequence_active;
  logic [SLOT_BITS-1:0] slot;              // lane presented at the next edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      slot            <= '0;
      prof_valid      <= 1'b0;
    end else if (row_end) begin
      sequence_active <= (LANES > 1);
      slot            <= SLOT_BITS'(1);
      prof_valid      <= lane0_valid;
    end else if (sequence_active) begin
      sequence_active <= (slot != SLOT_BITS'(LANES - 1));
      slot            <= slot + SLOT_BITS'(1);
      prof_valid      <= hold_valid[slot];
    end else begin
      prof_valid      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      if (lane0_valid) begin
        prof_data <= lane0_word;
      end
    end else if (sequence_active && hold_valid[slot]) begin
      prof_data <= hold_word[slot];
    end
  end

  // FRAME DONE
  // A fixed delay from the last group's row end, so that the swap time does
  // not depend on the word sequence.
  logic [LANES:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[LANES-1:0], row_end && frame_last};
    end
  end

  assign frame_done = done_delay[LANES];

endmodule
