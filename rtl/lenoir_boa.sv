// Droplet break-off image analyzer: edge lanes, profile banks, tracking, record queue and drive update.
module lenoir_boa
  import lenoir_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_reg,
  input  logic                        rst_reg_n,

  // PIXEL PORT
  input  logic                        pix_valid,
  input  logic [PIXEL_BITS*LANES-1:0] pix_data,
  input  logic                        pix_row_last,
  input  logic                        pix_frame_first,
  input  logic                        pix_frame_last,
  input  logic                        pix_abort,

  // PROFILE PORT
  output logic                        prof_valid,
  output logic [PROFILE_BITS-1:0]     prof_data,

  // RECORD PORT
  output logic                        rec_valid,
  output logic [RECORD_BITS-1:0]      rec_data,
  input  logic                        rec_ready,

  // DRIVE PORT
  output logic                        drv_valid,
  output logic [15:0]                 drv_delay,
  output logic [15:0]                 drv_amplitude,

  // REGISTER PORT
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // SCAN
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [8:0]                  scan_in,
  output logic [8:0]                  scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // REGISTER PORT AND FILE
  logic        core_req;
  logic        core_ack;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic [15:0] threshold;
  logic [15:0] start_center;
  settings_t   pending_settings;
  logic        frame_start;
  logic        frame_aborted;

  logic [15:0] frames_tracked;
  logic [15:0] frames_dropped;
  logic [15:0] rolled_back;
  logic [8:0]  result_breakoff;
  logic [7:0]  result_drops;
  logic [7:0]  result_necks;
  logic [15:0] result_neck_min;
  logic [8:0]  queue_level;

  reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .rst_n          (reg_rst_n),
    .core_rst_n_raw (rst_core_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_req       (core_req),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata)
  );

  // The frame-start strobe is registered straight from the pins, so the
  // register file snapshots in the same cycle as the lanes, one cycle after
  // the frame's first pixel.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= pix_valid & pix_frame_first & ~pix_abort;
    end
  end

  reg_file u_reg_file (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_req         (core_req),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .frame_start      (frame_start),
    .frame_aborted    (frame_aborted),
    .frames_tracked   (frames_tracked),
    .frames_dropped   (frames_dropped),
    .rolled_back      (rolled_back),
    .result_breakoff  (result_breakoff),
    .result_drops     (result_drops),
    .result_necks     (result_necks),
    .result_neck_min  (result_neck_min),
    .queue_level      (queue_level),
    .drv_delay        (drv_delay),
    .drv_amplitude    (drv_amplitude),
    .threshold        (threshold),
    .start_center     (start_center),
    .pending_settings (pending_settings)
  );

  // ROW LANES
  logic [15:0]             center;
  logic                    center_is_start;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_discarded;
  logic [LANES-1:0]        lane_row_end;
  logic [LANES-1:0]        lane_row_valid;
  logic [LANES-1:0]        lane_pair;
  logic [LANES-1:0]        lane_frame_first;
  logic [LANES-1:0]        lane_frame_last;
  logic [7:0]              lane_row        [LANES];
  logic [15:0]             lane_midpoint   [LANES];
  logic [15:0]             lane_start      [LANES];
  logic [PROFILE_BITS-1:0] lane_word       [LANES];
  logic [LANES-1:0]        lane_hold_valid;
  logic [PROFILE_BITS-1:0] lane_hold_word  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk       (clk_core),
      .enable    (lane_busy[lane] | pix_valid | pix_abort),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    edge_lane #(.LANE(lane)) u_lane (
      .clk             (lane_clk),
      .rst_n           (core_rst_n),
      .pix_valid       (pix_valid),
      .pix_data        (pix_data[PIXEL_BITS*lane +: PIXEL_BITS]),
      .pix_row_last    (pix_row_last),
      .pix_frame_first (pix_frame_first),
      .pix_frame_last  (pix_frame_last),
      .pix_abort       (pix_abort),
      .threshold       (threshold),
      .start_center    (start_center),
      .center          (center),
      .center_is_start (center_is_start),
      .busy            (lane_busy[lane]),
      .frame_discarded (lane_discarded[lane]),
      .s9_row_end      (lane_row_end[lane]),
      .s9_row_valid    (lane_row_valid[lane]),
      .s9_row          (lane_row[lane]),
      .s9_pair         (lane_pair[lane]),
      .s9_midpoint     (lane_midpoint[lane]),
      .s9_frame_first  (lane_frame_first[lane]),
      .s9_frame_last   (lane_frame_last[lane]),
      .s9_start_center (lane_start[lane]),
      .row_word        (lane_word[lane]),
      .s10_valid       (lane_hold_valid[lane]),
      .s10_word        (lane_hold_word[lane])
    );
  end

  assign frame_aborted = lane_discarded[0];

  group_center u_center (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .frame_first     (lane_frame_first[0]),
    .start_center    (lane_start[0]),
    .row_end         (lane_row_end[0]),
    .row_valid       (lane_row_valid),
    .pair            (lane_pair),
    .midpoint        (lane_midpoint),
    .center          (center),
    .center_is_start (center_is_start)
  );

  // PROFILE PORT
  logic frame_done;

  profile_out u_profile (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .row_end     (lane_row_end[0]),
    .frame_last  (lane_frame_last[0]),
    .lane0_valid (lane_row_valid[0]),
    .lane0_word  (lane_word[0]),
    .hold_valid  (lane_hold_valid),
    .hold_word   (lane_hold_word),
    .prof_valid  (prof_valid),
    .prof_data   (prof_data),
    .frame_done  (frame_done)
  );

  // BANKS, TRACKING PASS AND RECORD QUEUE
  logic                  pass_busy;
  logic                  pass_start;
  logic                  pass_done;
  logic                  kalman_start;
  settings_t             tracked_settings;
  logic                  row_valid;
  logic                  row_last;
  logic [ENTRY_BITS-1:0] row_entry;
  logic [8:0]            breakoff_row;
  logic [7:0]            neck_count;
  logic [15:0]           neck_min;
  logic                  drop_row_valid;
  logic                  drop_row_last;
  logic [7:0]            drop_row;
  logic [15:0]           drop_width;
  logic                  drop_pair;
  logic                  drop_after_breakoff;
  logic                  record_valid;
  logic [RECORD_BITS-1:0] record;
  logic                  records_done;
  logic [7:0]            drop_count;
  logic                  tracking_clk;

  profile_banks u_banks (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .write            (prof_valid),
    .word             (prof_data),
    .frame_done       (frame_done),
    .pending_settings (pending_settings),
    .records_done     (records_done),
    .pass_done        (pass_done),
    .pass_busy        (pass_busy),
    .pass_start       (pass_start),
    .kalman_start     (kalman_start),
    .tracked_settings (tracked_settings),
    .row_valid        (row_valid),
    .row_last         (row_last),
    .row_entry        (row_entry),
    .breakoff_row     (breakoff_row),
    .neck_count       (neck_count),
    .neck_min         (neck_min),
    .drop_count       (drop_count),
    .frames_tracked   (frames_tracked),
    .frames_dropped   (frames_dropped),
    .result_breakoff  (result_breakoff),
    .result_drops     (result_drops),
    .result_necks     (result_necks),
    .result_neck_min  (result_neck_min)
  );

  clock_gate u_tracking_gate (
    .clk       (clk_core),
    .enable    (pass_busy),
    .scan_en   (scan_en),
    .gated_clk (tracking_clk)
  );

  neck_tracker u_tracker (
    .clk                (tracking_clk),
    .rst_n              (core_rst_n),
    .pass_start         (pass_start),
    .break_width        (tracked_settings.break_width),
    .hysteresis         (tracked_settings.hysteresis),
    .row_valid          (row_valid),
    .row_last           (row_last),
    .row_entry          (row_entry),
    .breakoff_row       (breakoff_row),
    .neck_count         (neck_count),
    .neck_min           (neck_min),
    .out_valid          (drop_row_valid),
    .out_last           (drop_row_last),
    .out_row            (drop_row),
    .out_width          (drop_width),
    .out_pair           (drop_pair),
    .out_after_breakoff (drop_after_breakoff)
  );

  drop_labeler u_labeler (
    .clk            (tracking_clk),
    .rst_n          (core_rst_n),
    .pass_start     (pass_start),
    .row_valid      (drop_row_valid),
    .row_last       (drop_row_last),
    .row_index      (drop_row),
    .width          (drop_width),
    .pair           (drop_pair),
    .after_breakoff (drop_after_breakoff),
    .record_valid   (record_valid),
    .record         (record),
    .records_done   (records_done),
    .drop_count     (drop_count)
  );

  record_queue u_records (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .record_valid (record_valid),
    .record       (record),
    .records_done (records_done),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .queue_level  (queue_level),
    .rolled_back  (rolled_back)
  );

  // DRIVE UPDATE
  logic kalman_clk;
  logic kalman_busy;

  clock_gate u_kalman_gate (
    .clk       (clk_core),
    .enable    (kalman_busy | kalman_start),
    .scan_en   (scan_en),
    .gated_clk (kalman_clk)
  );

  kalman_update u_kalman (
    .clk           (kalman_clk),
    .rst_n         (core_rst_n),
    .start         (kalman_start),
    .breakoff_row  (breakoff_row),
    .settings      (tracked_settings),
    .busy          (kalman_busy),
    .drv_valid     (drv_valid),
    .drv_delay     (drv_delay),
    .drv_amplitude (drv_amplitude)
  );

  assign pass_done = drv_valid;

  // Chains are stitched after placement; the RTL only declares the ports.
  assign scan_out = '0;

endmodule
