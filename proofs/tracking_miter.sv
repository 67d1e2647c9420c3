// Miter of the tracker and labeler against the same pair with a mutated tracker.
module tracking_miter
  import lenoir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pass_start,
  input  logic [15:0]           break_width,
  input  logic [15:0]           hysteresis,
  input  logic                  row_valid,
  input  logic                  row_last,
  input  logic [ENTRY_BITS-1:0] row_entry,
  output logic                  outputs_equal,
  output logic                  lemmas_hold
);

  // ORIGINAL
  logic                   gold_row_valid;
  logic                   gold_row_last;
  logic [7:0]             gold_row;
  logic [15:0]            gold_width;
  logic                   gold_pair;
  logic                   gold_after_breakoff;
  logic [8:0]             gold_breakoff_row;
  logic [7:0]             gold_neck_count;
  logic [15:0]            gold_neck_min;
  logic                   gold_record_valid;
  logic [RECORD_BITS-1:0] gold_record;
  logic                   gold_records_done;
  logic [7:0]             gold_drop_count;

  neck_tracker u_gold_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_start         (pass_start),
    .break_width        (break_width),
    .hysteresis         (hysteresis),
    .row_valid          (row_valid),
    .row_last           (row_last),
    .row_entry          (row_entry),
    .breakoff_row       (gold_breakoff_row),
    .neck_count         (gold_neck_count),
    .neck_min           (gold_neck_min),
    .out_valid          (gold_row_valid),
    .out_last           (gold_row_last),
    .out_row            (gold_row),
    .out_width          (gold_width),
    .out_pair           (gold_pair),
    .out_after_breakoff (gold_after_breakoff)
  );

  drop_labeler u_gold_labeler (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .row_valid      (gold_row_valid),
    .row_last       (gold_row_last),
    .row_index      (gold_row),
    .width          (gold_width),
    .pair           (gold_pair),
    .after_breakoff (gold_after_breakoff),
    .record_valid   (gold_record_valid),
    .record         (gold_record),
    .records_done   (gold_records_done),
    .drop_count     (gold_drop_count)
  );

  // MUTANT
  logic                   mutant_row_valid;
  logic                   mutant_row_last;
  logic [7:0]             mutant_row;
  logic [15:0]            mutant_width;
  logic                   mutant_pair;
  logic                   mutant_after_breakoff;
  logic [8:0]             mutant_breakoff_row;
  logic [7:0]             mutant_neck_count;
  logic [15:0]            mutant_neck_min;
  logic                   mutant_record_valid;
  logic [RECORD_BITS-1:0] mutant_record;
  logic                   mutant_records_done;
  logic [7:0]             mutant_drop_count;

  neck_tracker_mutant u_mutant_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_start         (pass_start),
    .break_width        (break_width),
    .hysteresis         (hysteresis),
    .row_valid          (row_valid),
    .row_last           (row_last),
    .row_entry          (row_entry),
    .breakoff_row       (mutant_breakoff_row),
    .neck_count         (mutant_neck_count),
    .neck_min           (mutant_neck_min),
    .out_valid          (mutant_row_valid),
    .out_last           (mutant_row_last),
    .out_row            (mutant_row),
    .out_width          (mutant_width),
    .out_pair           (mutant_pair),
    .out_after_breakoff (mutant_after_breakoff)
  );

  drop_labeler u_mutant_labeler (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .row_valid      (mutant_row_valid),
    .row_last       (mutant_row_last),
    .row_index      (mutant_row),
    .width          (mutant_width),
    .pair           (mutant_pair),
    .after_breakoff (mutant_after_breakoff),
    .record_valid   (mutant_record_valid),
    .record         (mutant_record),
    .records_done   (mutant_records_done),
    .drop_count     (mutant_drop_count)
  );

  // OUTPUTS OF THE PAIR
  // The tracker's row outputs go to the labeler alone, so the pair leaves the block through these.
  assign outputs_equal = gold_breakoff_row == mutant_breakoff_row
                      && gold_neck_count == mutant_neck_count
                      && gold_neck_min == mutant_neck_min
                      && gold_record_valid == mutant_record_valid
                      && gold_record == mutant_record
                      && gold_records_done == mutant_records_done
                      && gold_drop_count == mutant_drop_count;

  // REGISTER CORRESPONDENCE
  // Every register of the two copies agrees, but a width or row register and its two delayed copies agree only
  // while their valid flag is set, since the survivors load them in cycles where nothing reads them.
  logic tracker_equal;
  logic rows_equal;
  logic labeler_equal;

  assign tracker_equal = u_gold_tracker.next_row == u_mutant_tracker.next_row
                      && u_gold_tracker.width_valid == u_mutant_tracker.width_valid
                      && u_gold_tracker.width_last == u_mutant_tracker.width_last
                      && u_gold_tracker.width_pair == u_mutant_tracker.width_pair
                      && u_gold_tracker.flush == u_mutant_tracker.flush
                      && u_gold_tracker.smooth_valid == u_mutant_tracker.smooth_valid
                      && u_gold_tracker.smooth == u_mutant_tracker.smooth
                      && u_gold_tracker.smooth_row == u_mutant_tracker.smooth_row
                      && u_gold_tracker.previous_width == u_mutant_tracker.previous_width
                      && u_gold_tracker.current_width == u_mutant_tracker.current_width
                      && u_gold_tracker.current_row == u_mutant_tracker.current_row
                      && u_gold_tracker.seen_wide == u_mutant_tracker.seen_wide
                      && u_gold_tracker.falling == u_mutant_tracker.falling
                      && u_gold_tracker.extreme == u_mutant_tracker.extreme
                      && u_gold_tracker.neck_found == u_mutant_tracker.neck_found
                      && u_gold_tracker.neck_width == u_mutant_tracker.neck_width
                      && u_gold_tracker.delay_valid == u_mutant_tracker.delay_valid
                      && u_gold_tracker.delay_last == u_mutant_tracker.delay_last
                      && u_gold_tracker.delay_pair == u_mutant_tracker.delay_pair
                      && gold_row_valid == mutant_row_valid
                      && gold_row_last == mutant_row_last
                      && gold_pair == mutant_pair;

  assign rows_equal = (!u_gold_tracker.width_valid
                       || (u_gold_tracker.width == u_mutant_tracker.width
                           && u_gold_tracker.width_row == u_mutant_tracker.width_row))
                   && (!u_gold_tracker.delay_valid
                       || (u_gold_tracker.delay_width == u_mutant_tracker.delay_width
                           && u_gold_tracker.delay_row == u_mutant_tracker.delay_row))
                   && (!gold_row_valid || (gold_width == mutant_width && gold_row == mutant_row));

  assign labeler_equal = u_gold_labeler.in_run == u_mutant_labeler.in_run
                      && u_gold_labeler.run_first == u_mutant_labeler.run_first
                      && u_gold_labeler.run_last == u_mutant_labeler.run_last
                      && u_gold_labeler.run_area == u_mutant_labeler.run_area
                      && u_gold_labeler.run_min == u_mutant_labeler.run_min
                      && u_gold_labeler.closing == u_mutant_labeler.closing
                      && u_gold_labeler.finishing == u_mutant_labeler.finishing;

  assign lemmas_hold = tracker_equal && rows_equal && labeler_equal;

  always_comb begin
    outputs : assert (outputs_equal);
    lemmas : assert (lemmas_hold);
  end

endmodule
