// One frame of lenoir_boa after a core reset asserted either from time zero or after the synchronizers released.
`timescale 1ns/1ps
module simulators_tb;
  import lenoir_pkg::*;

  // FRAME AND CLOCKS
  localparam int ROW_WIDTH = 32;
  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int ENTRY_ROW = 5;
  localparam logic [11:0] BRIGHT = 12'd3000;
  localparam logic [11:0] DARK = 12'd200;
  localparam real CORE_HALF_PERIOD = 3.65;
  localparam real REG_HALF_PERIOD = 10.0;
  localparam real REG_PHASE = 3.1;
  localparam real RESET_LENGTH = 100.0;

  // DESIGN PORTS
  logic                        clk_core = 1'b0;
  logic                        clk_reg = 1'b0;
  logic                        rst_core_n;          // no initial value, as in the review harness
  logic                        rst_reg_n;
  logic                        pix_valid = 1'b0;
  logic [PIXEL_BITS*LANES-1:0] pix_data = '0;
  logic                        pix_row_last = 1'b0;
  logic                        pix_frame_first = 1'b0;
  logic                        pix_frame_last = 1'b0;
  logic                        pix_abort = 1'b0;
  logic                        prof_valid;
  logic [PROFILE_BITS-1:0]     prof_data;
  logic                        rec_valid;
  logic [RECORD_BITS-1:0]      rec_data;
  logic                        rec_ready = 1'b1;
  logic                        drv_valid;
  logic [15:0]                 drv_delay;
  logic [15:0]                 drv_amplitude;
  logic                        reg_req = 1'b0;
  logic                        reg_we = 1'b0;
  logic [7:0]                  reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        scan_en = 1'b0;
  logic                        scan_mode = 1'b0;
  logic [8:0]                  scan_in = '0;
  logic [8:0]                  scan_out;

  lenoir_boa u_dut (.*);

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PERIOD);
      clk_reg = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  // RESET FALLS SEEN BY THE CORE
  int core_reset_falls = 0;

  always @(negedge u_dut.core_rst_n) core_reset_falls++;

  // PIXEL DRIVER
  // A dark jet in columns 12 to 20 of every row, left of the start center at reset.
  task automatic frame();
    for (int group = 0; group < GROUPS; group++) begin
      for (int column = 0; column < ROW_WIDTH; column++) begin
        @(posedge clk_core);
        #1;
        pix_valid = 1'b1;
        pix_data = {LANES{column < 12 || column > 20 ? BRIGHT : DARK}};
        pix_frame_first = group == 0 && column == 0;
        pix_row_last = column == ROW_WIDTH - 1;
        pix_frame_last = group == GROUPS - 1 && column == ROW_WIDTH - 1;
      end
    end
    @(posedge clk_core);
    #1;
    pix_valid = 1'b0;
    pix_row_last = 1'b0;
    pix_frame_last = 1'b0;
  endtask

  // RUN
  logic [15:0] start_center;
  logic [15:0] threshold;

  initial begin
    if ($test$plusargs("reset_at_zero")) begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
    end else begin
      // Both resets stay high until the synchronizer outputs have risen, so that asserting them gives a falling edge.
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      repeat (3) @(posedge clk_reg);
      #1;
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_core);
    start_center = u_dut.start_center;
    threshold = u_dut.threshold;

    frame();
    repeat (100) @(posedge clk_core);
    $display("RESULT core_reset_falls=%0d start_center=%h threshold=%h entry=%h", core_reset_falls, start_center,
             threshold, u_dut.u_banks.u_bank_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[ENTRY_ROW]);
    $finish;
  end

endmodule
