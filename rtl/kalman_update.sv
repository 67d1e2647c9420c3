// Steady-state Kalman update of drop delay and drive amplitude, once per tracked frame.
module kalman_update
  import lenoir_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  breakoff_row,
  // verilator lint_off UNUSEDSIGNAL
  input  settings_t   settings,       // the tracker fields are not used here
  // verilator lint_on UNUSEDSIGNAL
  output logic        busy,
  output logic        drv_valid,
  output logic [15:0] drv_delay,
  output logic [15:0] drv_amplitude
);

  // SEQUENCER STEPS
  // The step register is one-hot and all zero while idle, so every step select is a flop of its own.
  // A product is ready three steps after its operands are loaded.
  typedef enum int {
    LOAD_DELAY_ROW,     // operands b and DELAY_PER_ROW
    LOAD_AMP_ROW,       // operands b - TARGET_ROW and AMP_PER_ROW
    WAIT_DELAY_ROW,
    DELAY_TARGET,       // z_d from the first product
    DELAY_ERROR,        // z_d - x_d, operands op18(v_a) and AMP_GAIN
    LOAD_DELAY_GAIN,    // operands op18(v_d) and DELAY_GAIN
    WAIT_AMP_GAIN,
    ROUND_AMP,
    ROUND_DELAY,
    UPDATE_AMP,
    UPDATE_DELAY,
    DRIVE,
    STEPS
  } step_t;

  logic [STEPS-1:0] step;

  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic [17:0]        partial_low;      // low halves of both operands
  logic signed [17:0] partial_cross_a;  // high half of operand_a, low half of operand_b
  logic signed [17:0] partial_cross_b;  // low half of operand_a, high half of operand_b
  logic signed [17:0] partial_high;     // high halves of both operands
  logic signed [35:0] product;
  logic signed [32:0] delay_work;  // z_d, then v_d, then the rounded step, then the new x_d
  logic signed [33:0] amp_work;    // rounded step, then the new x_a
  logic signed [31:0] state_delay; // x_d, Q16.16
  logic [31:0]        state_amp;   // x_a, unsigned Q16.16

  // ARITHMETIC HELPERS
  localparam logic signed [32:0] MAX_33 = 33'sd2147483647;
  localparam logic signed [32:0] MIN_33 = -33'sd2147483648;
  localparam logic signed [26:0] MAX_27 = 27'sd131071;
  localparam logic signed [26:0] MIN_27 = -27'sd131072;

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value > MAX_33) begin
      return MAX_33[31:0];
    end
    if (value < MIN_33) begin
      return MIN_33[31:0];
    end
    return value[31:0];
  endfunction

  function automatic logic [31:0] usat32(input logic signed [33:0] value);
    if (value < 34'sd0) begin
      return '0;
    end
    if (value[32]) begin
      return '1;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [26:0] value);
    if (value > MAX_27) begin
      return MAX_27[17:0];
    end
    if (value < MIN_27) begin
      return MIN_27[17:0];
    end
    return value[17:0];
  endfunction

  // Divide by 1024, rounding to nearest with ties away from zero.
  function automatic logic signed [23:0] round_q10(input logic signed [35:0] value);
    return 24'((value + (value[35] ? 36'sd511 : 36'sd512)) >>> 10);
  endfunction

  // OPERAND AND STEP VALUES
  logic               no_breakoff;
  logic signed [9:0]  row_error;
  logic signed [17:0] amp_operand;
  logic signed [17:0] delay_operand;

  assign no_breakoff = breakoff_row[8];
  assign row_error = $signed({1'b0, breakoff_row}) - $signed({2'b00, settings.target_row});

  // v_a is the product shifted left by 8, so v_a >>> 6 is the product shifted left by 2.
  // The product of a 10-bit and a 16-bit operand fits 24 bits.
  assign amp_operand = sat18({product[24:0], 2'b00});

  // Saturating v_d to 32 bits first changes nothing here, because both limits saturate op18 as well.
  assign delay_operand = sat18(delay_work[32:6]);

  // RESTART VALUES
  logic signed [31:0] restart_delay;
  logic [31:0]        restart_amp;

  assign restart_delay = {10'd0, settings.delay_init, 6'd0};
  assign restart_amp = {settings.amp_init, 16'd0};

  // MULTIPLIER
  // The multiplier is split over two stages, the four 9x9 partial products of the operand halves
  // and then their sum. Every partial product fits 18 bits because the low halves are unsigned.
  always_ff @(posedge clk) begin
    if (step[LOAD_DELAY_ROW]) begin
      operand_a <= {9'd0, breakoff_row};
      operand_b <= {2'b00, settings.delay_per_row};
    end else if (step[LOAD_AMP_ROW]) begin
      operand_a <= 18'(row_error);
      operand_b <= 18'($signed(settings.amp_per_row));
    end else if (step[DELAY_ERROR]) begin
      operand_a <= amp_operand;
      operand_b <= {2'b00, settings.amp_gain};
    end else if (step[LOAD_DELAY_GAIN]) begin
      operand_a <= delay_operand;
      operand_b <= {2'b00, settings.delay_gain};
    end

    partial_low <= operand_a[8:0] * operand_b[8:0];
    partial_cross_a <= $signed(operand_a[17:9]) * $signed({1'b0, operand_b[8:0]});
    partial_cross_b <= $signed({1'b0, operand_a[8:0]}) * $signed(operand_b[17:9]);
    partial_high <= $signed(operand_a[17:9]) * $signed(operand_b[17:9]);
    product <= (36'(partial_high) <<< 18) + (36'(partial_cross_a) <<< 9) + (36'(partial_cross_b) <<< 9)
             + $signed(36'(partial_low));
  end

  // WORK REGISTERS
  // These registers feed back into themselves, so they have a reset to keep unknowns out of a
  // four-state netlist simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_work <= '0;
      amp_work <= '0;
    end else begin
      if (step[DELAY_TARGET]) begin
        delay_work <= $signed({11'd0, settings.delay_base, 6'd0}) + product[32:0];
      end
      if (step[DELAY_ERROR]) begin
        delay_work <= delay_work - 33'(state_delay);
      end
      if (step[ROUND_AMP]) begin
        amp_work <= 34'(round_q10(product));
      end
      if (step[ROUND_DELAY]) begin
        delay_work <= 33'(round_q10(product));
        amp_work <= amp_work + $signed({2'b00, state_amp});
      end
      if (step[UPDATE_AMP]) begin
        delay_work <= delay_work + 33'(state_delay);
      end
    end
  end

  // DRIVE CODES
  // Negative states clamp to 0 whatever their rounding, so only the positive bias is added.
  logic [25:0] delay_scaled;
  logic [16:0] amp_scaled;
  logic [15:0] delay_code;
  logic [15:0] amp_code;

  assign delay_scaled = 26'(({1'b0, state_delay[30:0]} + 32'd32) >> 6);
  assign amp_scaled = 17'(({1'b0, state_amp} + 33'd32768) >> 16);
  assign delay_code = state_delay[31] ? 16'd0 : (|delay_scaled[25:16] ? 16'hFFFF : delay_scaled[15:0]);
  assign amp_code = amp_scaled[16] ? 16'hFFFF : amp_scaled[15:0];

  // SEQUENCER AND STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      state_delay <= '0;
      state_amp <= '0;
      drv_valid <= 1'b0;
      drv_delay <= '0;
      drv_amplitude <= '0;
    end else begin
      step <= {step[STEPS-2:0], start && step == '0};
      drv_valid <= step[DRIVE];

      if (step[UPDATE_AMP]) begin
        if (settings.restart) begin
          state_amp <= restart_amp;
        end else if (!no_breakoff) begin
          state_amp <= usat32(amp_work);
        end
      end

      if (step[UPDATE_DELAY]) begin
        if (settings.restart) begin
          state_delay <= restart_delay;
        end else if (!no_breakoff) begin
          state_delay <= sat32(delay_work);
        end
      end

      if (step[DRIVE]) begin
        drv_delay <= delay_code;
        drv_amplitude <= amp_code;
      end
    end
  end

  // The clock stays on for the cycle after DRIVE so that drv_valid falls again.
  assign busy = step != '0 || drv_valid;

endmodule
