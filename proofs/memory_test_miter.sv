// Miter of the memory test in the block against a mutated copy that takes the same inputs.
module memory_test_miter
  import lenoir_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        pix_valid,
  input  logic [PIXEL_BITS*LANES-1:0] pix_data,
  input  logic                        pix_row_last,
  input  logic                        pix_frame_first,
  input  logic                        pix_frame_last,
  input  logic                        pix_abort,
  input  logic                        rec_ready,
  output logic                        outputs_equal,
  output logic                        lemmas_hold
);

  // BLOCK WITH THE ORIGINAL
  // The proof script cuts the outputs of lanes 1 to 3, the group center and the register port's core side, so
  // these may take any value in any cycle, whatever the other clock does. Scan is held off as in function.
  lenoir_boa dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (1'b0),
    .rst_reg_n       (1'b0),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_row_last    (pix_row_last),
    .pix_frame_first (pix_frame_first),
    .pix_frame_last  (pix_frame_last),
    .pix_abort       (pix_abort),
    .prof_valid      (),
    .prof_data       (),
    .rec_valid       (),
    .rec_data        (),
    .rec_ready       (rec_ready),
    .drv_valid       (),
    .drv_delay       (),
    .drv_amplitude   (),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        ()
  );

  // MUTANT
  logic [31:0] read_extra;
  logic        hold_pixels;
  logic [3:0]  read_select;
  logic        capture_enable;
  logic        test_active;
  logic [3:0]  test_enable;
  logic        test_write;
  logic        test_read;
  logic [7:0]  test_address;
  logic [47:0] test_data;

  memory_test_mutant u_mutant (
    .clk            (clk_core),
    .rst_n          (dut.u_memtest.rst_n),
    .scan_en        (1'b0),
    .perform        (dut.u_memtest.perform),
    .access_write   (dut.u_memtest.access_write),
    .access_address (dut.u_memtest.access_address),
    .access_data    (dut.u_memtest.access_data),
    .read_extra     (read_extra),
    .pass_busy      (dut.u_memtest.pass_busy),
    .fetch_pointer  (dut.u_memtest.fetch_pointer),
    .commit_pointer (dut.u_memtest.commit_pointer),
    .read_request   (dut.u_memtest.read_request),
    .flight_macro   (dut.u_memtest.flight_macro),
    .flight_capture (dut.u_memtest.flight_capture),
    .hold_pixels    (hold_pixels),
    .read_select    (read_select),
    .capture_enable (capture_enable),
    .macro_word     (dut.u_memtest.macro_word),
    .bist_clock     (),
    .test_clock     (),
    .test_active    (test_active),
    .test_enable    (test_enable),
    .test_write     (test_write),
    .test_read      (test_read),
    .test_address   (test_address),
    .test_data      (test_data)
  );

  // OUTPUTS OF THE MEMORY TEST
  // The BIST and branch clocks are compared at their gates' enables, since every gate sees the same clock.
  assign outputs_equal = read_extra == dut.u_memtest.read_extra
                      && hold_pixels == dut.u_memtest.hold_pixels
                      && read_select == dut.u_memtest.read_select
                      && capture_enable == dut.u_memtest.capture_enable
                      && u_mutant.u_bist_gate.enable == dut.u_memtest.u_bist_gate.enable
                      && u_mutant.u_branch_gate.enable == dut.u_memtest.u_branch_gate.enable
                      && test_active == dut.u_memtest.test_active
                      && test_enable == dut.u_memtest.test_enable
                      && test_write == dut.u_memtest.test_write
                      && test_read == dut.u_memtest.test_read
                      && test_address == dut.u_memtest.test_address
                      && test_data == dut.u_memtest.test_data;

  // REGISTER CORRESPONDENCE
  logic test_equal;

  assign test_equal = u_mutant.enable == dut.u_memtest.enable
                   && u_mutant.select == dut.u_memtest.select
                   && u_mutant.drain == dut.u_memtest.drain
                   && u_mutant.merge == dut.u_memtest.merge
                   && u_mutant.word_read == dut.u_memtest.word_read;

  // PASS SEQUENCE
  // A pass runs from the swap until the drive update, and its rows, records and the update follow each other
  // without overlap. Outside a pass the row pipeline, the labeler and the update are idle, and the labeler's
  // outputs, which its gated clock holds, are low.
  logic pass_busy;
  logic pass_start;
  logic kalman_start;
  logic read_active;
  logic read_flight;
  logic read_flight_last;
  logic row_valid;
  logic row_last;
  logic width_valid;
  logic width_last;
  logic delay_valid;
  logic delay_last;
  logic out_valid;
  logic out_last;
  logic closing;
  logic finishing;
  logic records_done;
  logic record_valid;
  logic in_run;
  logic [11:0] step;
  logic drv_valid;

  assign pass_busy = dut.u_banks.pass_busy;
  assign pass_start = dut.u_banks.pass_start;
  assign kalman_start = dut.u_banks.kalman_start;
  assign read_active = dut.u_banks.read_active;
  assign read_flight = dut.u_banks.read_flight;
  assign read_flight_last = dut.u_banks.read_flight_last;
  assign row_valid = dut.u_banks.row_valid;
  assign row_last = dut.u_banks.row_last;
  assign width_valid = dut.u_tracker.width_valid;
  assign width_last = dut.u_tracker.width_last;
  assign delay_valid = dut.u_tracker.delay_valid;
  assign delay_last = dut.u_tracker.delay_last;
  assign out_valid = dut.u_tracker.out_valid;
  assign out_last = dut.u_tracker.out_last;
  assign closing = dut.u_labeler.closing;
  assign finishing = dut.u_labeler.finishing;
  assign records_done = dut.u_labeler.records_done;
  assign record_valid = dut.u_labeler.record_valid;
  assign in_run = dut.u_labeler.in_run;
  assign step = dut.u_kalman.step;
  assign drv_valid = dut.u_kalman.drv_valid;

  logic rows_empty;
  logic labeler_idle;
  logic update_idle;
  logic pass_active;
  logic pass_ordered;

  assign rows_empty = !read_active && !read_flight && !read_flight_last && !row_valid && !row_last
                   && !width_valid && !width_last && !delay_valid && !delay_last && !out_valid && !out_last;
  assign labeler_idle = !closing && !finishing && !records_done && !record_valid && !in_run;
  assign update_idle = step == '0 && !drv_valid && !kalman_start;
  assign pass_active = !rows_empty || !labeler_idle || pass_start;

  assign pass_ordered = (pass_busy || (rows_empty && labeler_idle && update_idle && !pass_start))
                     && (!pass_active || update_idle)
                     && (!read_flight_last || !read_active)
                     && (!row_last || (!read_active && !read_flight && !read_flight_last))
                     && (!width_last || (!read_active && !read_flight && !read_flight_last && !row_valid && !row_last))
                     && (!delay_last || (!read_active && !read_flight && !read_flight_last && !row_valid && !row_last
                                         && !width_valid && !width_last))
                     && (!out_last || (!read_active && !read_flight && !read_flight_last && !row_valid && !row_last
                                       && !width_valid && !width_last && !delay_valid && !delay_last))
                     && (!closing || rows_empty)
                     && (!finishing || (rows_empty && !closing && !in_run))
                     && (!records_done || (rows_empty && !closing && !finishing && !in_run && !record_valid))
                     && (!kalman_start || (rows_empty && labeler_idle && step == '0 && !drv_valid))
                     && (!(step != '0 || drv_valid) || (rows_empty && labeler_idle && !kalman_start && pass_busy))
                     && (step & (step - 12'd1)) == '0
                     && (!drv_valid || step == '0);

  // TEST MODE
  // ENABLE closes the pixel port, so after n cycles of ENABLE lane 0 holds no row end in its first n stages and
  // the frame-done delay is empty from stage 10 on. While ENABLE is clear the branch clock is stopped, and the
  // drain count holds the zero it took on the edge that cleared ENABLE. ACTIVE rises only when the drain count has
  // ended, no pass runs and the queue is idle, and so it stays, since no frame can end and no record can come.
  logic       enable;
  logic [4:0] drain;
  logic       queue_idle;
  logic       drain_cleared;
  logic       lane_drained;
  logic       mode_held;

  assign enable = dut.u_memtest.enable;
  assign drain = dut.u_memtest.drain;
  assign queue_idle = dut.u_records.fetch_pointer == dut.u_records.commit_pointer && !dut.u_records.read_request
                   && !dut.u_records.flight_macro && !dut.u_records.flight_capture;

  assign drain_cleared = enable || drain == '0;
  assign lane_drained = (!(enable && drain >= 5'd1) || dut.g_lane[0].u_lane.s1_abort)
                     && (!(enable && drain >= 5'd2) || !dut.g_lane[0].u_lane.s2_row_end)
                     && (!(enable && drain >= 5'd3) || !dut.g_lane[0].u_lane.s3_row_end)
                     && (!(enable && drain >= 5'd4) || !dut.g_lane[0].u_lane.s4_row_end)
                     && (!(enable && drain >= 5'd5) || !dut.g_lane[0].u_lane.s5_row_end)
                     && (!(enable && drain >= 5'd6) || !dut.g_lane[0].u_lane.s6_row_end)
                     && (!(enable && drain >= 5'd7) || !dut.g_lane[0].u_lane.s7_row_end)
                     && (!(enable && drain >= 5'd8) || !dut.g_lane[0].u_lane.s8_row_end)
                     && (!(enable && drain >= 5'd9) || !dut.g_lane[0].u_lane.s9_row_end)
                     && (!(enable && drain >= 5'd10) || !dut.u_profile.done_delay[0])
                     && (!(enable && drain >= 5'd11) || !dut.u_profile.done_delay[1])
                     && (!(enable && drain >= 5'd12) || !dut.u_profile.done_delay[2])
                     && (!(enable && drain >= 5'd13) || !dut.u_profile.done_delay[3])
                     && (!(enable && drain >= 5'd14) || !dut.u_profile.done_delay[4]);

  assign mode_held = !dut.u_memtest.test_active || (enable && drain == 5'd31 && !pass_busy && queue_idle);

  assign lemmas_hold = test_equal && pass_ordered && drain_cleared && lane_drained && mode_held;

  always_comb begin
    outputs : assert (outputs_equal);
    lemmas : assert (lemmas_hold);
  end

endmodule
