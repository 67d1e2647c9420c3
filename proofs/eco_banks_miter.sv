// Miter of the ECO's profile banks against a mutated copy, fed as in the block with the memory test left free.
module eco_banks_miter
  import lenoir_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // PIXEL PORT AND LANE SETTINGS
  input  logic                              pix_valid,
  input  logic [PIXEL_BITS-1:0]             pix_data,
  input  logic                              pix_row_last,
  input  logic                              pix_frame_first,
  input  logic                              pix_frame_last,
  input  logic                              pix_abort,
  input  logic [15:0]                       threshold,
  input  logic [15:0]                       start_center,
  input  logic [15:0]                       center,
  input  logic                              center_is_start,

  // LANES 1 TO 3, FREE
  input  logic [LANES-1:1]                  other_hold_valid,
  input  logic [PROFILE_BITS*(LANES-1)-1:0] other_hold_words,

  // REST OF THE BLOCK, FREE
  input  settings_t                         pending_settings,
  input  logic                              records_done,
  input  logic                              pass_done,
  input  logic [8:0]                        breakoff_row,
  input  logic [7:0]                        neck_count,
  input  logic [15:0]                       neck_min,
  input  logic [7:0]                        drop_count,

  // MEMORY TEST, FREE
  input  logic                              enable,           // MEMTEST.ENABLE
  input  logic                              test_active,
  input  logic                              capture_enable,
  input  logic [1:0]                        test_enable,
  input  logic                              test_write,
  input  logic                              test_read,
  input  logic [7:0]                        test_address,
  input  logic [47:0]                       test_data,
  input  logic [1:0]                        read_select,

  output logic                              outputs_equal,
  output logic                              lemmas_hold
);

  // LANE 0 AND THE PROFILE PORT
  logic                    lane_clk;
  logic                    lane_busy;
  logic                    lane_row_end;
  logic                    lane_row_valid;
  logic                    lane_frame_last;
  logic [PROFILE_BITS-1:0] lane_word;
  logic [LANES-1:0]        hold_valid;
  logic [PROFILE_BITS-1:0] hold_word [LANES];
  logic                    prof_valid;
  logic [PROFILE_BITS-1:0] prof_data;
  logic                    frame_done;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_busy | pix_valid | pix_abort),
    .scan_en   (1'b0),
    .gated_clk (lane_clk)
  );

  edge_lane #(.LANE(0)) u_lane (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_row_last    (pix_row_last),
    .pix_frame_first (pix_frame_first),
    .pix_frame_last  (pix_frame_last),
    .pix_abort       (pix_abort),
    .threshold       (threshold),
    .start_center    (start_center),
    .center          (center),
    .center_is_start (center_is_start),
    .busy            (lane_busy),
    .frame_discarded (),
    .s9_row_end      (lane_row_end),
    .s9_row_valid    (lane_row_valid),
    .s9_row          (),
    .s9_pair         (),
    .s9_midpoint     (),
    .s9_frame_first  (),
    .s9_frame_last   (lane_frame_last),
    .s9_start_center (),
    .row_word        (lane_word),
    .s10_valid       (hold_valid[0]),
    .s10_word        (hold_word[0])
  );

  assign hold_valid[LANES-1:1] = other_hold_valid;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_other
    assign hold_word[lane] = other_hold_words[PROFILE_BITS*(lane-1) +: PROFILE_BITS];
  end

  profile_out u_profile (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_end     (lane_row_end),
    .frame_last  (lane_frame_last),
    .lane0_valid (lane_row_valid),
    .lane0_word  (lane_word),
    .hold_valid  (hold_valid),
    .hold_word   (hold_word),
    .prof_valid  (prof_valid),
    .prof_data   (prof_data),
    .frame_done  (frame_done)
  );

  // MEMORY TEST CLOCKS
  // The BIST and branch clocks are the core clock gated by ENABLE, as in the memory test, with scan held off.
  logic bist_clock;
  logic test_clock;

  clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (1'b0),
    .gated_clk (bist_clock)
  );

  clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (1'b0),
    .gated_clk (test_clock)
  );

  // ORIGINAL AND MUTANT
  logic                  gold_pass_busy;
  logic                  gold_pass_start;
  logic                  gold_kalman_start;
  settings_t             gold_tracked_settings;
  logic                  gold_row_valid;
  logic                  gold_row_last;
  logic [ENTRY_BITS-1:0] gold_row_entry;
  logic [15:0]           gold_frames_tracked;
  logic [15:0]           gold_frames_dropped;
  logic [8:0]            gold_result_breakoff;
  logic [7:0]            gold_result_drops;
  logic [7:0]            gold_result_necks;
  logic [15:0]           gold_result_neck_min;
  logic [ENTRY_BITS-1:0] gold_bank_a_read;
  logic [ENTRY_BITS-1:0] gold_bank_b_read;

  logic                  mutant_pass_busy;
  logic                  mutant_pass_start;
  logic                  mutant_kalman_start;
  settings_t             mutant_tracked_settings;
  logic                  mutant_row_valid;
  logic                  mutant_row_last;
  logic [ENTRY_BITS-1:0] mutant_row_entry;
  logic [15:0]           mutant_frames_tracked;
  logic [15:0]           mutant_frames_dropped;
  logic [8:0]            mutant_result_breakoff;
  logic [7:0]            mutant_result_drops;
  logic [7:0]            mutant_result_necks;
  logic [15:0]           mutant_result_neck_min;
  logic [ENTRY_BITS-1:0] mutant_bank_a_read;
  logic [ENTRY_BITS-1:0] mutant_bank_b_read;

  profile_banks u_gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .write            (prof_valid),
    .word             (prof_data),
    .frame_done       (frame_done),
    .pending_settings (pending_settings),
    .records_done     (records_done),
    .pass_done        (pass_done),
    .pass_busy        (gold_pass_busy),
    .pass_start       (gold_pass_start),
    .kalman_start     (gold_kalman_start),
    .tracked_settings (gold_tracked_settings),
    .row_valid        (gold_row_valid),
    .row_last         (gold_row_last),
    .row_entry        (gold_row_entry),
    .breakoff_row     (breakoff_row),
    .neck_count       (neck_count),
    .neck_min         (neck_min),
    .drop_count       (drop_count),
    .frames_tracked   (gold_frames_tracked),
    .frames_dropped   (gold_frames_dropped),
    .result_breakoff  (gold_result_breakoff),
    .result_drops     (gold_result_drops),
    .result_necks     (gold_result_necks),
    .result_neck_min  (gold_result_neck_min),
    .scan_en          (1'b0),
    .bist_clock       (bist_clock),
    .test_clock       (test_clock),
    .test_active      (test_active),
    .capture_enable   (capture_enable),
    .test_enable      (test_enable),
    .test_write       (test_write),
    .test_read        (test_read),
    .test_address     (test_address),
    .test_data        (test_data),
    .read_select      (read_select),
    .bank_a_read      (gold_bank_a_read),
    .bank_b_read      (gold_bank_b_read)
  );

  profile_banks_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .write            (prof_valid),
    .word             (prof_data),
    .frame_done       (frame_done),
    .pending_settings (pending_settings),
    .records_done     (records_done),
    .pass_done        (pass_done),
    .pass_busy        (mutant_pass_busy),
    .pass_start       (mutant_pass_start),
    .kalman_start     (mutant_kalman_start),
    .tracked_settings (mutant_tracked_settings),
    .row_valid        (mutant_row_valid),
    .row_last         (mutant_row_last),
    .row_entry        (mutant_row_entry),
    .breakoff_row     (breakoff_row),
    .neck_count       (neck_count),
    .neck_min         (neck_min),
    .drop_count       (drop_count),
    .frames_tracked   (mutant_frames_tracked),
    .frames_dropped   (mutant_frames_dropped),
    .result_breakoff  (mutant_result_breakoff),
    .result_drops     (mutant_result_drops),
    .result_necks     (mutant_result_necks),
    .result_neck_min  (mutant_result_neck_min),
    .scan_en          (1'b0),
    .bist_clock       (bist_clock),
    .test_clock       (test_clock),
    .test_active      (test_active),
    .capture_enable   (capture_enable),
    .test_enable      (test_enable),
    .test_write       (test_write),
    .test_read        (test_read),
    .test_address     (test_address),
    .test_data        (test_data),
    .read_select      (read_select),
    .bank_a_read      (mutant_bank_a_read),
    .bank_b_read      (mutant_bank_b_read)
  );

  // MACROS
  // The macros are cut out of both copies. Each copy's pins must agree with the other's, and then the two read
  // words are the same, because a macro's read word follows from its pins in the cycles before. The BIST pins of
  // both copies take the same inputs.
  logic pins_equal;

  assign pins_equal = u_gold.u_bank_a.enable == u_mutant.u_bank_a.enable
                   && u_gold.u_bank_a.write == u_mutant.u_bank_a.write
                   && u_gold.u_bank_a.address == u_mutant.u_bank_a.address
                   && u_gold.u_bank_a.write_data == u_mutant.u_bank_a.write_data
                   && u_gold.u_bank_b.enable == u_mutant.u_bank_b.enable
                   && u_gold.u_bank_b.write == u_mutant.u_bank_b.write
                   && u_gold.u_bank_b.address == u_mutant.u_bank_b.address
                   && u_gold.u_bank_b.write_data == u_mutant.u_bank_b.write_data;

  always_comb begin
    read_words : assume (u_gold.u_bank_a.read_data == u_mutant.u_bank_a.read_data
                         && u_gold.u_bank_b.read_data == u_mutant.u_bank_b.read_data);
  end

  // OUTPUTS OF THE BANKS
  assign outputs_equal = pins_equal
                      && gold_pass_busy == mutant_pass_busy
                      && gold_pass_start == mutant_pass_start
                      && gold_kalman_start == mutant_kalman_start
                      && gold_tracked_settings == mutant_tracked_settings
                      && gold_row_valid == mutant_row_valid
                      && gold_row_last == mutant_row_last
                      && gold_row_entry == mutant_row_entry
                      && gold_frames_tracked == mutant_frames_tracked
                      && gold_frames_dropped == mutant_frames_dropped
                      && gold_result_breakoff == mutant_result_breakoff
                      && gold_result_drops == mutant_result_drops
                      && gold_result_necks == mutant_result_necks
                      && gold_result_neck_min == mutant_result_neck_min
                      && gold_bank_a_read == mutant_bank_a_read
                      && gold_bank_b_read == mutant_bank_b_read;

  // REGISTER CORRESPONDENCE
  // The copies' row counts may differ only from a reset up to the first word that the profile port writes. Lane
  // 0's row count is then still 0, so that word is lane 0's row 0, and no frame can end before it is written.
  logic banks_equal;
  logic rows_equal;
  logic before_first_word;
  logic first_word_next;

  assign banks_equal = u_gold.bank_a_filling == u_mutant.bank_a_filling
                    && u_gold.filling_settings == u_mutant.filling_settings
                    && u_gold.tracked_rows == u_mutant.tracked_rows
                    && u_gold.read_active == u_mutant.read_active
                    && u_gold.read_row == u_mutant.read_row
                    && u_gold.read_flight == u_mutant.read_flight
                    && u_gold.read_flight_last == u_mutant.read_flight_last
                    && u_gold.capture_a == u_mutant.capture_a
                    && u_gold.capture_b == u_mutant.capture_b;

  assign before_first_word = !prof_valid && !u_profile.sequence_active && u_profile.done_delay == '0
                          && u_lane.s9_row_count == 9'd0;
  assign first_word_next = prof_valid && prof_data[PROFILE_BITS-1:ENTRY_BITS] == 8'd0
                        && u_profile.done_delay[LANES:1] == '0;
  assign rows_equal = u_gold.filling_rows == u_mutant.filling_rows || before_first_word || first_word_next;

  assign lemmas_hold = banks_equal && rows_equal;

  always_comb begin
    outputs : assert (outputs_equal);
    lemmas : assert (lemmas_hold);
  end

endmodule
