// Configuration, frame settings snapshot and status registers on the core clock.
module reg_file
  import lenoir_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // REQUEST FROM THE REGISTER PORT
  input  logic        core_req,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hold_wdata,     // no writable field above bit 15
  // verilator lint_on UNUSEDSIGNAL
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // FRAME EVENTS
  input  logic        frame_start,
  input  logic        frame_aborted,

  // STATUS
  input  logic [15:0] frames_tracked,
  input  logic [15:0] frames_dropped,
  input  logic [15:0] rolled_back,
  input  logic [8:0]  result_breakoff,
  input  logic [7:0]  result_drops,
  input  logic [7:0]  result_necks,
  input  logic [15:0] result_neck_min,
  input  logic [8:0]  queue_level,
  input  logic [15:0] drv_delay,
  input  logic [15:0] drv_amplitude,

  // SETTINGS
  output logic [15:0] threshold,
  output logic [15:0] start_center,
  output settings_t   pending_settings
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h02;
  localparam logic [7:0] ADDR_START_CENTER  = 8'h03;
  localparam logic [7:0] ADDR_BREAK_WIDTH   = 8'h04;
  localparam logic [7:0] ADDR_HYSTERESIS    = 8'h05;
  localparam logic [7:0] ADDR_TARGET_ROW    = 8'h06;
  localparam logic [7:0] ADDR_DELAY_BASE    = 8'h07;
  localparam logic [7:0] ADDR_DELAY_PER_ROW = 8'h08;
  localparam logic [7:0] ADDR_DELAY_GAIN    = 8'h09;
  localparam logic [7:0] ADDR_AMP_PER_ROW   = 8'h0A;
  localparam logic [7:0] ADDR_AMP_GAIN      = 8'h0B;
  localparam logic [7:0] ADDR_DELAY_INIT    = 8'h0C;
  localparam logic [7:0] ADDR_AMP_INIT      = 8'h0D;
  localparam logic [7:0] ADDR_FRAMES        = 8'h10;
  localparam logic [7:0] ADDR_ERRORS        = 8'h11;
  localparam logic [7:0] ADDR_RESULT        = 8'h12;
  localparam logic [7:0] ADDR_NECK          = 8'h13;
  localparam logic [7:0] ADDR_DRIVE         = 8'h14;
  localparam logic [7:0] ADDR_QUEUE         = 8'h15;

  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'(LANES), 8'h01};

  // RESET VALUES
  localparam logic [15:0] THRESHOLD_RESET    = 16'h0200;
  localparam logic [15:0] START_CENTER_RESET = 16'h8000;

  localparam settings_t SETTINGS_RESET = {
    16'h0400,  // break_width
    16'h0100,  // hysteresis
    8'h80,     // target_row
    16'h0000,  // delay_base
    16'h0000,  // delay_per_row
    16'h2000,  // delay_gain
    16'h0000,  // amp_per_row
    16'h2000,  // amp_gain
    16'h0000,  // delay_init
    16'h0000,  // amp_init
    1'b0       // restart
  };

  // REQUEST SYNCHRONIZER
  logic request;
  logic request_seen_low;  // request seen low since the core reset ended
  logic capture;           // request first seen, hold registers taken
  logic perform;           // access performed from the captured request
  logic write_access;

  // The request copy resets high, so a request still raised when the core reset ends is not
  // mistaken for a new one. The port withdraws it and raises it again.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_req),
    .sync_out (request)
  );

  assign capture = request && request_seen_low && !perform && !core_ack;

  // CAPTURE
  // These registers are the only loads of the hold registers, so the crossing ends here and the
  // access is decoded from core registers in the next cycle.
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= hold_we;
      access_address <= hold_addr;
      access_data <= hold_wdata[15:0];
    end
  end

  assign write_access = perform && access_write;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
      perform <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (!request) begin
        request_seen_low <= 1'b1;
      end

      perform <= capture;

      if (perform) begin
        core_ack <= 1'b1;
      end else if (!request) begin
        core_ack <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic      config_clk;
  settings_t settings;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_access || frame_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // The snapshot is taken before the write of the same cycle, so a restart written then is kept.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      start_center <= START_CENTER_RESET;
      settings <= SETTINGS_RESET;
      pending_settings <= SETTINGS_RESET;
    end else begin
      if (frame_start) begin
        pending_settings <= settings;
        settings.restart <= 1'b0;
      end

      if (write_access) begin
        case (access_address)
          ADDR_CONTROL:       settings.restart <= access_data[0];
          ADDR_THRESHOLD:     threshold <= access_data;
          ADDR_START_CENTER:  start_center <= access_data;
          ADDR_BREAK_WIDTH:   settings.break_width <= access_data;
          ADDR_HYSTERESIS:    settings.hysteresis <= access_data;
          ADDR_TARGET_ROW:    settings.target_row <= access_data[7:0];
          ADDR_DELAY_BASE:    settings.delay_base <= access_data;
          ADDR_DELAY_PER_ROW: settings.delay_per_row <= access_data;
          ADDR_DELAY_GAIN:    settings.delay_gain <= access_data;
          ADDR_AMP_PER_ROW:   settings.amp_per_row <= access_data;
          ADDR_AMP_GAIN:      settings.amp_gain <= access_data;
          ADDR_DELAY_INIT:    settings.delay_init <= access_data;
          ADDR_AMP_INIT:      settings.amp_init <= access_data;
          default: begin
          end
        endcase
      end
    end
  end

  // ABORT COUNTER
  logic [15:0] aborted_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_frames <= '0;
    end else if (frame_aborted) begin
      aborted_frames <= aborted_frames + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {31'd0, settings.restart};
      ADDR_THRESHOLD:     read_value = {16'd0, threshold};
      ADDR_START_CENTER:  read_value = {16'd0, start_center};
      ADDR_BREAK_WIDTH:   read_value = {16'd0, settings.break_width};
      ADDR_HYSTERESIS:    read_value = {16'd0, settings.hysteresis};
      ADDR_TARGET_ROW:    read_value = {24'd0, settings.target_row};
      ADDR_DELAY_BASE:    read_value = {16'd0, settings.delay_base};
      ADDR_DELAY_PER_ROW: read_value = {16'd0, settings.delay_per_row};
      ADDR_DELAY_GAIN:    read_value = {16'd0, settings.delay_gain};
      ADDR_AMP_PER_ROW:   read_value = {16'd0, settings.amp_per_row};
      ADDR_AMP_GAIN:      read_value = {16'd0, settings.amp_gain};
      ADDR_DELAY_INIT:    read_value = {16'd0, settings.delay_init};
      ADDR_AMP_INIT:      read_value = {16'd0, settings.amp_init};
      ADDR_FRAMES:        read_value = {frames_dropped, frames_tracked};
      ADDR_ERRORS:        read_value = {rolled_back, aborted_frames};
      ADDR_RESULT:        read_value = {result_necks, result_drops, 7'd0, result_breakoff};
      ADDR_NECK:          read_value = {16'd0, result_neck_min};
      ADDR_DRIVE:         read_value = {drv_amplitude, drv_delay};
      ADDR_QUEUE:         read_value = {23'd0, queue_level};
      default:            read_value = '0;
    endcase
  end

  // The holding register has no reset. The port reads it only after the acknowledge rises.
  always_ff @(posedge clk) begin
    if (perform && !access_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
