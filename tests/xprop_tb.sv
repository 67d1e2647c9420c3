// Four-state run of lenoir_boa that flags unknown control and valid data outputs after reset.
`timescale 1ns/1ps
module xprop_tb;
  import lenoir_pkg::*;

  // TRAFFIC AND CLOCKS
  localparam int ROW_WIDTH = 32;          // the minimum row width, so that a whole frame stays short
  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam logic [11:0] BRIGHT = 12'd3000;
  localparam logic [11:0] DARK = 12'd500;
  localparam real CORE_HALF_PERIOD = 3.65;
  localparam real REG_HALF_PERIOD = 10.0;
  localparam real REG_PHASE = 3.1;        // keeps clk_reg edges apart from clk_core edges
  localparam int DRIVE_TIMEOUT = 1500;
  localparam int ERROR_LIMIT = 10;
  localparam logic [7:0] START_CENTER_ADDRESS = 8'h03;
  localparam logic [31:0] START_CENTER = 32'h0000_1000;

  // DESIGN PORTS
  logic                        clk_core = 1'b0;
  logic                        clk_reg = 1'b0;
  logic                        rst_core_n = 1'b1;
  logic                        rst_reg_n = 1'b1;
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

  // CLOCKS
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
  end

  // CHECKS
  bit checking = 1'b0;
  bit reading = 1'b0;
  int errors = 0;
  int profile_words = 0;
  int records = 0;
  int drive_updates = 0;
  int reads = 0;

  function automatic void flag(string what);
    errors++;
    if (errors <= ERROR_LIMIT) $display("XPROP ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  // Icarus gets $isunknown of a concatenation wrong, so the reduction stands in.
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(prof_valid, rec_valid, drv_valid, reg_ack, scan_out, checking) begin
    if (checking && unknown({prof_valid, rec_valid, drv_valid, reg_ack, scan_out}))
      flag($sformatf("control outputs prof %b rec %b drv %b ack %b scan %b", prof_valid, rec_valid, drv_valid,
                     reg_ack, scan_out));
  end

  // Data are sampled mid-cycle, away from the edges that change them.
  always @(negedge clk_core) begin
    if (checking && prof_valid === 1'b1) begin
      profile_words++;
      if (unknown(prof_data)) flag($sformatf("prof_data %h", prof_data));
    end
    if (checking && rec_valid === 1'b1) begin
      if (rec_ready) records++;
      if (unknown(rec_data)) flag($sformatf("rec_data %h", rec_data));
    end
    if (checking && drv_valid === 1'b1) begin
      drive_updates++;
      if (unknown({drv_delay, drv_amplitude})) flag($sformatf("drive %h %h", drv_delay, drv_amplitude));
    end
  end

  always @(negedge clk_reg) begin
    if (checking && reading && reg_ack === 1'b1 && unknown(reg_rdata))
      flag($sformatf("reg_rdata %h", reg_rdata));
  end

  // STIMULUS

  // A dark jet that breaks off at row 100, and two drops below it
  function automatic logic [11:0] pixel(int row, int column);
    bit jet = row < 100 || (row >= 120 && row < 140) || (row >= 170 && row < 180);
    int left = row < 100 ? 11 : 13;
    int right = row < 100 ? 20 : 18;
    return jet && column >= left && column <= right ? DARK : BRIGHT;
  endfunction

  task automatic access(logic write, logic [7:0] address, logic [31:0] data);
    @(posedge clk_reg);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic send_frame();
    for (int group = 0; group < GROUPS; group++) begin
      for (int column = 0; column < ROW_WIDTH; column++) begin
        @(posedge clk_core);
        #1;
        pix_valid = 1'b1;
        pix_frame_first = group == 0 && column == 0;
        pix_row_last = column == ROW_WIDTH - 1;
        pix_frame_last = group == GROUPS - 1 && column == ROW_WIDTH - 1;
        for (int lane = 0; lane < LANES; lane++)
          pix_data[PIXEL_BITS*lane +: PIXEL_BITS] = pixel(group * LANES + lane, column);
      end
    end
    @(posedge clk_core);
    #1;
    pix_valid = 1'b0;
    pix_row_last = 1'b0;
    pix_frame_last = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #1;
    $display("XPROP START control outputs %s before the resets",
             unknown({prof_valid, rec_valid, drv_valid, reg_ack}) ? "unknown" : "known");
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #1;
    checking = 1'b1;
    #100;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_core);

    access(1'b1, START_CENTER_ADDRESS, START_CENTER);
    reading = 1'b1;
    access(1'b0, START_CENTER_ADDRESS, '0);
    reads++;
    if (reg_rdata !== START_CENTER) flag($sformatf("START_CENTER reads %h", reg_rdata));
    reading = 1'b0;

    send_frame();
    fork
      wait (drive_updates > 0);
      repeat (DRIVE_TIMEOUT) @(posedge clk_core);
    join_any
    disable fork;
    repeat (100) @(posedge clk_core);

    $display("XPROP SEEN %0d profile words, %0d records, %0d drive updates, %0d reads", profile_words, records,
             drive_updates, reads);
    if (profile_words != 256 || records == 0 || drive_updates != 1)
      flag("the traffic did not bring every valid output high, so the data checks would be empty");
    if (errors) $display("XPROP FAIL: %0d unknown outputs or missing results", errors);
    else $display("XPROP PASS");
    $finish;
  end

endmodule
