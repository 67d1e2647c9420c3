// Self-checking testbench of lenoir_boa against the reference model's case files.
module lenoir_boa_tb;
  import lenoir_pkg::*;

  // SIZES AND LIMITS
  localparam int STIMULUS_LINES = 1 << 17;
  localparam int EXPECT_LINES = 1 << 14;
  localparam int FRAME_ROWS = 256;
  localparam int GROUPS = (FRAME_ROWS + LANES - 1) / LANES;
  localparam int LANE_DEPTH = 10;
  localparam int UPDATE_LIMIT = 1000;
  localparam real REG_HALF_PERIOD = 10.0;
  localparam real REG_PHASE = 3.1;        // keeps clk_reg edges apart from clk_core edges and drive times
  localparam real RESET_MINIMUM = 60.0;
  localparam real DRIVE_RESET_DELAY = 0.3;  // core reset after the edge that raises drv_valid
  localparam int MISMATCH_LIMIT = 5;
  localparam int ACCESS_TIMEOUT = 200;    // clk_reg cycles with both resets released
  localparam int TAIL_LIMIT = 1200;
  localparam int OWN_PHASE_CYCLES = 150000;
  localparam logic [7:0] DELAY_INIT_ADDRESS = 8'h0C;
  localparam logic [7:0] AMP_INIT_ADDRESS = 8'h0D;

  typedef logic [127:0] expect_lines_t [EXPECT_LINES];

  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          own;
  } access_t;

  typedef enum int {RESET_CORE, RESET_REG, RESET_BOTH} reset_kind_t;
  typedef enum int {DRIVE_FILE, DRIVE_IDLE, DRIVE_TRAFFIC} drive_mode_t;

  // DESIGN PORTS
  logic                        clk_core;
  logic                        rst_core_n;
  logic                        clk_reg;
  logic                        rst_reg_n;
  logic                        pix_valid;
  logic [PIXEL_BITS*LANES-1:0] pix_data;
  logic                        pix_row_last;
  logic                        pix_frame_first;
  logic                        pix_frame_last;
  logic                        pix_abort;
  logic                        prof_valid;
  logic [PROFILE_BITS-1:0]     prof_data;
  logic                        rec_valid;
  logic [RECORD_BITS-1:0]      rec_data;
  logic                        rec_ready;
  logic                        drv_valid;
  logic [15:0]                 drv_delay;
  logic [15:0]                 drv_amplitude;
  logic                        reg_req;
  logic                        reg_we;
  logic [7:0]                  reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        scan_en;
  logic                        scan_mode;
  logic [8:0]                  scan_in;
  logic [8:0]                  scan_out;

  lenoir_boa dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_row_last    (pix_row_last),
    .pix_frame_first (pix_frame_first),
    .pix_frame_last  (pix_frame_last),
    .pix_abort       (pix_abort),
    .prof_valid      (prof_valid),
    .prof_data       (prof_data),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .drv_valid       (drv_valid),
    .drv_delay       (drv_delay),
    .drv_amplitude   (drv_amplitude),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS AND CASE FILES
  string          test_name;
  string          cases_root;
  string          case_folder;
  real            core_period;
  logic [127:0]   stimulus [STIMULUS_LINES];
  expect_lines_t  expected_profile;
  expect_lines_t  expected_record;
  expect_lines_t  expected_drive;
  expect_lines_t  expected_read;
  int             stimulus_count;
  int             profile_count;
  int             record_count;
  int             drive_count;
  int             read_count;

  // BENCH STATE
  int             mismatches;
  string          first_mismatch;
  bit             monitor_on;
  bit             file_checks;
  int             cycle;
  bit             driver_on;
  drive_mode_t    drive_mode;
  bit             file_applied;
  logic [31:0]    random_state;
  int             watchdog_cycles;

  // RESET SOURCES
  logic           powerup_reset;
  logic           file_core_reset;
  logic           file_reg_reset;
  logic           own_core_reset;
  logic           own_reg_reset;

  assign rst_core_n = !(powerup_reset || file_core_reset || own_core_reset);
  assign rst_reg_n = !(powerup_reset || file_reg_reset || own_reg_reset);

  // REGISTER MASTER STATE
  access_t        access_queue [$];
  int             accesses_queued;
  int             accesses_started;
  int             accesses_done;
  int             own_accesses;
  logic           master_req;
  bit             master_read;
  int             reg_reset_count;
  realtime        access_start_time;
  realtime        access_end_time;
  logic [15:0]    shadow [2];                 // DELAY_INIT and AMP_INIT as the rules predict
  logic [15:0]    shadow_before_reset [2];
  bit             watch_releases;
  int             transfer_cycles;
  int             writes_kept;
  int             writes_cleared;
  int             restarted_accesses;
  int             status_index;

  assign reg_req = master_req && rst_reg_n;

  // CHECK STATE
  int             profile_index;
  int             record_index;
  int             drive_index;
  int             read_index;
  int             edges_since_release;
  int             core_reset_reg_edges;
  bit             silent;
  bit             previous_valid;
  logic           previous_rec_valid;
  logic           previous_rec_taken;
  logic [RECORD_BITS-1:0]  previous_rec_data;
  logic [PROFILE_BITS-1:0] previous_prof_data;
  logic           previous_drv_valid;
  logic [31:0]    previous_drive;
  logic           previous_reg_ack;
  logic [31:0]    previous_reg_rdata;
  logic           previous_reg_reset;
  int             max_update_cycles;
  int             traffic_outputs [3];        // profile words, records and drive updates between own resets

  // WORKLOAD MEASURES
  bit             frame_open;
  int             group_count;
  int             last_row_end_cycle;
  int             last_row_end_group;
  int             last_frame_first_cycle;
  int             frame_starts;
  int             max_frame_cycles;
  int             max_latency;
  int             lane_latency [LANES];
  int             tally_frames;
  int             tally_words;
  bit [FRAME_ROWS-1:0] tally_rows;
  int             tally_group_words [GROUPS];
  bit             tally_open;

  // TRAFFIC GENERATOR STATE
  bit             traffic_quiet;
  bit             traffic_in_frame;
  int             traffic_width;
  int             traffic_column;
  int             traffic_groups;
  int             traffic_group;
  bit             traffic_image;
  bit             traffic_ready;
  bit             traffic_force_image;
  int             traffic_image_ends;

  // REPORTING
  function automatic void mismatch(string text);
    $display("MISMATCH at cycle %0d (%0t): %s", cycle, $realtime, text);
    if (mismatches == 0) begin
      first_mismatch = text;
    end
    mismatches++;
    if (mismatches >= MISMATCH_LIMIT) begin
      stop_failed("stopped after too many mismatches");
    end
  endfunction

  function automatic void stop_failed(string text);
    if (mismatches == 0) begin
      $display("BENCH FAIL %s", text);
    end else begin
      $display("BENCH FAIL %s, %0d mismatches, the first: %s", text, mismatches, first_mismatch);
    end
    $fatal(1, "bench failed in run %s", test_name);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int register_index(logic [7:0] address);
    return address == AMP_INIT_ADDRESS ? 1 : 0;
  endfunction

  function automatic bit is_init_register(logic [7:0] address);
    return address == DELAY_INIT_ADDRESS || address == AMP_INIT_ADDRESS;
  endfunction

  // CASE FILES
  // Lines are filled with ones first, so a missing, empty or cut file has no end line.
  function automatic int count_expected(const ref expect_lines_t lines, input int more_bit);
    for (int line = 0; line < EXPECT_LINES; line++) begin
      if (!lines[line][more_bit]) begin
        return line;
      end
    end
    return -1;
  endfunction

  task automatic load_cases();
    foreach (stimulus[line]) stimulus[line] = '1;
    foreach (expected_profile[line]) begin
      expected_profile[line] = '1;
      expected_record[line] = '1;
      expected_drive[line] = '1;
      expected_read[line] = '1;
    end

    $readmemh({case_folder, "stim.hex"}, stimulus);
    $readmemh({case_folder, "expect_profile.hex"}, expected_profile);
    $readmemh({case_folder, "expect_record.hex"}, expected_record);
    $readmemh({case_folder, "expect_drive.hex"}, expected_drive);
    $readmemh({case_folder, "expect_read.hex"}, expected_read);

    stimulus_count = -1;
    for (int line = 0; line < STIMULUS_LINES; line++) begin
      if (!stimulus[line][127]) begin
        stimulus_count = line;
        break;
      end
    end
    profile_count = count_expected(expected_profile, 91);
    record_count = count_expected(expected_record, 67);
    drive_count = count_expected(expected_drive, 67);
    read_count = count_expected(expected_read, 67);

    if (stimulus_count <= 0) stop_failed({"no stimulus in ", case_folder, "stim.hex (missing, empty or without end line)"});
    if (profile_count < 0) stop_failed({"no end line in ", case_folder, "expect_profile.hex"});
    if (record_count < 0) stop_failed({"no end line in ", case_folder, "expect_record.hex"});
    if (drive_count < 0) stop_failed({"no end line in ", case_folder, "expect_drive.hex"});
    if (read_count < 0) stop_failed({"no end line in ", case_folder, "expect_read.hex"});

    for (int line = 1; line < profile_count; line++) begin
      if (expected_profile[line][87:56] <= expected_profile[line-1][87:56]) begin
        stop_failed($sformatf("expect_profile.hex line %0d is not later than the line before", line));
      end
    end
    $display("case %s: %0d cycles, %0d profile words, %0d records, %0d drive updates, %0d reads",
             test_name, stimulus_count, profile_count, record_count, drive_count, read_count);
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    core_period = 7.3;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PERIOD);
      clk_reg = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  // RESET EDGE COUNTS
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_core_n) begin
      core_reset_reg_edges++;
    end else begin
      core_reset_reg_edges = 0;
    end
  end

  always @(negedge rst_reg_n) begin
    reg_reset_count++;
  end

  // The core reset clears both init registers, and a read acknowledged inside the reset
  // still returns the value from before it.
  always @(negedge rst_core_n) begin
    shadow_before_reset = shadow;
    shadow[0] = 16'h0000;
    shadow[1] = 16'h0000;
  end

  // STIMULUS DRIVER
  function automatic void apply_line(logic [127:0] line);
    pix_valid = line[0];
    pix_row_last = line[1];
    pix_frame_first = line[2];
    pix_frame_last = line[3];
    pix_abort = line[4];
    rec_ready = line[5];
    file_core_reset = line[6];
    file_reg_reset = line[7];
    pix_data = line[8 +: PIXEL_BITS*LANES];
    if (line[80]) begin
      void'(queue_access(line[81], line[89:82], line[121:90], 1'b0));
    end
  endfunction

  function automatic void apply_idle();
    pix_valid = 1'b0;
    pix_row_last = 1'b0;
    pix_frame_first = 1'b0;
    pix_frame_last = 1'b0;
    pix_abort = 1'b0;
    pix_data = '0;
    rec_ready = 1'b1;
    file_core_reset = 1'b0;
    file_reg_reset = 1'b0;
  endfunction

  // A small back-lit jet around column 128, where START_CENTER points after reset, with a
  // stem, a gap below the break-off row and one drop, so that tracked frames give records.
  function automatic logic [PIXEL_BITS-1:0] jet_pixel(int row, int column);
    int half_width;

    half_width = row < 12 ? 6 : (row >= 16 && row < 20) ? 4 : 0;
    return (column >= 128 - half_width && column < 128 + half_width) ? 12'd700 : 12'd3000;
  endfunction

  // Random frames of narrow rows and small jet images, so that a reset finds lanes, passes and
  // the queue busy. In quiet mode a frame starts only inside a core reset or in the last cycle
  // that the block ignores after it, so nothing may leave the block.
  function automatic void apply_traffic();
    logic [31:0] draw;
    bit          start;

    draw = next_random();
    pix_row_last = 1'b0;
    pix_frame_first = 1'b0;
    pix_frame_last = 1'b0;
    pix_abort = draw[10:0] == 11'd0;
    pix_valid = draw[13:11] != 3'd0;
    if (draw[18:14] == 5'd0) begin
      traffic_ready = !traffic_ready;
    end
    rec_ready = traffic_ready;

    if (traffic_quiet) begin
      start = rst_core_n ? edges_since_release == 1 : draw[20:19] == 2'd0;
    end else begin
      start = !traffic_in_frame && (draw[24:21] == 4'd0 || traffic_force_image);
    end

    if (start) begin
      pix_valid = 1'b1;
      pix_abort = 1'b0;
      pix_frame_first = 1'b1;
      traffic_in_frame = 1'b1;
      traffic_column = 0;
      traffic_group = 0;
      traffic_image = draw[25] || (traffic_force_image && !traffic_quiet);
      traffic_force_image = traffic_force_image && traffic_quiet;
      case (draw[28:26] % 3'd6)
        3'd0: traffic_width = 2;
        3'd1: traffic_width = 3;
        3'd2: traffic_width = 5;
        3'd3: traffic_width = 9;
        3'd4: traffic_width = 17;
        default: traffic_width = 33;
      endcase
      case (draw[30:29])
        2'd0: traffic_groups = 3;
        2'd1: traffic_groups = 12;
        default: traffic_groups = GROUPS + 2;
      endcase
      if (traffic_image) begin
        traffic_width = 140;
        traffic_groups = (24 + LANES - 1) / LANES;
      end
    end

    if (traffic_in_frame && traffic_image) begin
      pix_abort = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pix_data[PIXEL_BITS*lane +: PIXEL_BITS] = traffic_in_frame && traffic_image
        ? jet_pixel(traffic_group * LANES + lane, traffic_column) + PIXEL_BITS'(next_random() % 16)
        : PIXEL_BITS'(next_random());
    end

    if (pix_valid && traffic_in_frame) begin
      traffic_column++;
      if (traffic_column == traffic_width) begin
        pix_row_last = 1'b1;
        traffic_column = 0;
        traffic_group++;
        if (traffic_group == traffic_groups) begin
          pix_frame_last = 1'b1;
          traffic_in_frame = 1'b0;
          traffic_image_ends += int'(traffic_image);
        end
      end
    end
  endfunction

  initial begin : driver
    wait (driver_on);
    forever begin
      @(posedge clk_core);
      #1;
      cycle++;
      if (drive_mode == DRIVE_FILE && cycle < stimulus_count) begin
        apply_line(stimulus[cycle]);
        if (cycle == stimulus_count - 1) begin
          file_applied = 1'b1;
        end
      end else if (drive_mode == DRIVE_TRAFFIC) begin
        apply_traffic();
      end else begin
        apply_idle();
      end
    end
  end

  // CORE OUTPUT MONITOR
  function automatic void check_reset_outputs();
    if (!rst_core_n) begin
      if (prof_valid || rec_valid || drv_valid) begin
        mismatch($sformatf("output valid during a core reset: prof_valid %b rec_valid %b drv_valid %b",
                           prof_valid, rec_valid, drv_valid));
      end
      if (drv_delay != 16'd0 || drv_amplitude != 16'd0) begin
        mismatch($sformatf("drive outputs not zero during a core reset: delay %h amplitude %h", drv_delay, drv_amplitude));
      end
      silent = 1'b1;
    end else if (silent) begin
      if (prof_valid || rec_valid || drv_valid) begin
        mismatch($sformatf("output after a core reset before the next frame started: prof_valid %b rec_valid %b drv_valid %b",
                           prof_valid, rec_valid, drv_valid));
      end
      if (edges_since_release >= 2 && pix_valid && pix_frame_first && !pix_abort) begin
        silent = 1'b0;
      end
    end
  endfunction

  function automatic void check_profile();
    logic [91:0] line;

    line = profile_index < profile_count ? expected_profile[profile_index][91:0] : '0;
    if (profile_index < profile_count && int'(line[87:56]) == cycle) begin
      if (!prof_valid) begin
        mismatch($sformatf("profile word %0d missing: expected %h", profile_index, line[55:0]));
      end else if (prof_data != line[55:0]) begin
        mismatch($sformatf("profile word %0d: expected %h, seen %h", profile_index, line[55:0], prof_data));
      end
      profile_index++;
    end else if (prof_valid) begin
      mismatch($sformatf("unexpected profile word %h (next expected %0d at cycle %0d)", prof_data, profile_index,
                         profile_index < profile_count ? int'(line[87:56]) : -1));
    end
  endfunction

  function automatic void check_record();
    logic [63:0] record;

    if (rec_valid && rec_ready) begin
      record = expected_record[record_index][63:0];
      if (record_index >= record_count) begin
        mismatch($sformatf("unexpected record %h", rec_data));
      end else if (rec_data != record) begin
        mismatch($sformatf("record %0d: expected %h, seen %h", record_index, record, rec_data));
      end
      record_index++;
    end
  endfunction

  function automatic void check_drive();
    logic [63:0] line;
    int          update_cycles;

    if (drv_valid) begin
      line = expected_drive[drive_index][63:0];
      if (drive_index >= drive_count) begin
        mismatch($sformatf("unexpected drive update: delay %h amplitude %h", drv_delay, drv_amplitude));
      end else begin
        if (drv_delay != line[15:0] || drv_amplitude != line[31:16]) begin
          mismatch($sformatf("drive update %0d: expected delay %h amplitude %h, seen delay %h amplitude %h",
                             drive_index, line[15:0], line[31:16], drv_delay, drv_amplitude));
        end
        update_cycles = cycle - int'(line[63:32]);
        if (update_cycles <= 0 || update_cycles > UPDATE_LIMIT) begin
          mismatch($sformatf("drive update %0d came %0d cycles after its frame's last pixel", drive_index, update_cycles));
        end
        if (update_cycles > max_update_cycles) begin
          max_update_cycles = update_cycles;
        end
      end
      drive_index++;
    end
  endfunction

  // Stream rules, except around a core reset
  function automatic void check_stream_rules();
    bit exempt;

    exempt = !rst_core_n || edges_since_release < 3 || !previous_valid;
    if (!exempt) begin
      if (previous_rec_valid && !previous_rec_taken && (!rec_valid || rec_data != previous_rec_data)) begin
        mismatch($sformatf("record withdrawn or changed before it was taken: %h then valid %b %h",
                           previous_rec_data, rec_valid, rec_data));
      end
      if (!rec_valid && rec_data != previous_rec_data) begin
        mismatch($sformatf("rec_data changed while rec_valid was low: %h to %h", previous_rec_data, rec_data));
      end
      if (!prof_valid && prof_data != previous_prof_data) begin
        mismatch($sformatf("prof_data changed while prof_valid was low: %h to %h", previous_prof_data, prof_data));
      end
      if (!drv_valid && {drv_amplitude, drv_delay} != previous_drive) begin
        mismatch($sformatf("drive outputs changed without drv_valid: %h to %h", previous_drive, {drv_amplitude, drv_delay}));
      end
      if (drv_valid && previous_drv_valid) begin
        mismatch("drv_valid high for more than one cycle");
      end
    end
    previous_valid = 1'b1;
    previous_rec_valid = rec_valid;
    previous_rec_taken = rec_valid && rec_ready;
    previous_rec_data = rec_data;
    previous_prof_data = prof_data;
    previous_drv_valid = drv_valid;
    previous_drive = {drv_amplitude, drv_delay};
  endfunction

  // Workload figures and word counts
  function automatic void close_tally();
    int full_groups;

    if (!tally_open) begin
      return;
    end
    full_groups = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (tally_group_words[group] == LANES) begin
        full_groups++;
      end
    end
    $display("FRAME %0d words %0d rows %0d groups %0d full %0d last %0d", tally_frames, tally_words, $countones(tally_rows),
             GROUPS, full_groups, tally_group_words[GROUPS-1]);
    if (tally_words != FRAME_ROWS || $countones(tally_rows) != FRAME_ROWS) begin
      mismatch($sformatf("frame %0d gave %0d profile words for %0d rows, expected each of the %0d rows once",
                         tally_frames, tally_words, $countones(tally_rows), FRAME_ROWS));
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (tally_group_words[group] != ((group == GROUPS - 1) ? FRAME_ROWS - (GROUPS - 1) * LANES : LANES)) begin
        mismatch($sformatf("frame %0d group %0d gave %0d profile words", tally_frames, group, tally_group_words[group]));
      end
    end
    tally_frames++;
    tally_open = 1'b0;
  endfunction

  function automatic void measure_workload();
    bit accepted;
    int row;
    int lane;
    int latency;

    accepted = rst_core_n && edges_since_release >= 2 && pix_valid && !pix_abort && (frame_open || pix_frame_first);
    if (pix_abort || !rst_core_n) begin
      frame_open = 1'b0;
    end
    if (accepted && pix_frame_first) begin
      frame_open = 1'b1;
      group_count = 0;
      if (frame_starts > 0 && cycle - last_frame_first_cycle > max_frame_cycles) begin
        max_frame_cycles = cycle - last_frame_first_cycle;
      end
      last_frame_first_cycle = cycle;
      frame_starts++;
    end
    if (accepted && (pix_row_last || pix_frame_last)) begin
      last_row_end_cycle = cycle;
      last_row_end_group = group_count;
      group_count++;
    end
    if (accepted && pix_frame_last) begin
      frame_open = 1'b0;
    end

    if (prof_valid) begin
      row = int'(prof_data[55:48]);
      lane = row % LANES;
      if (row == 0) begin
        close_tally();
        tally_open = 1'b1;
        tally_words = 0;
        tally_rows = '0;
        for (int group = 0; group < GROUPS; group++) begin
          tally_group_words[group] = 0;
        end
      end
      if (tally_open) begin
        tally_words++;
        tally_rows[row] = 1'b1;
        tally_group_words[row / LANES]++;
      end
      latency = cycle - last_row_end_cycle;
      if (row / LANES != last_row_end_group) begin
        mismatch($sformatf("profile word of row %0d follows the end of group %0d", row, last_row_end_group));
      end else if (latency != LANE_DEPTH + lane) begin
        mismatch($sformatf("lane %0d word of row %0d left %0d cycles after its row end, expected %0d",
                           lane, row, latency, LANE_DEPTH + lane));
      end
      if (lane_latency[lane] < latency) begin
        lane_latency[lane] = latency;
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitor_on) begin
      check_reset_outputs();
      if (file_checks) begin
        check_profile();
        check_record();
        check_drive();
      end
      check_stream_rules();
      if (drive_mode == DRIVE_TRAFFIC) begin
        traffic_outputs[0] += int'(prof_valid);
        traffic_outputs[1] += int'(rec_valid && rec_ready);
        traffic_outputs[2] += int'(drv_valid);
      end
      if (test_name == "workload") begin
        measure_workload();
      end
    end
  end

  // REGISTER PORT MONITOR
  // The core reset reaches clk_reg through two flops, so an acknowledge already on its way may
  // still rise on the first two clk_reg edges of a core reset and must be low from the third.
  always @(negedge clk_reg) begin
    if (monitor_on) begin
      if (core_reset_reg_edges >= 3 && reg_ack) begin
        mismatch("reg_ack high while the core is in reset");
      end
      if (!rst_reg_n && (reg_ack || reg_rdata != 32'd0)) begin
        mismatch($sformatf("register port not cleared by rst_reg_n: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      end
      if (reg_ack && !previous_reg_ack && !master_req) begin
        mismatch("reg_ack rose with no request pending");
      end
      if (rst_reg_n && !previous_reg_reset && reg_rdata != previous_reg_rdata && !(master_req && master_read)) begin
        mismatch($sformatf("reg_rdata changed outside a read: %h to %h", previous_reg_rdata, reg_rdata));
      end
      previous_reg_ack = reg_ack;
      previous_reg_rdata = reg_rdata;
      previous_reg_reset = !rst_reg_n;
    end
  end

  // REGISTER MASTER
  function automatic int queue_access(logic write, logic [7:0] address, logic [31:0] data, bit own);
    access_t access;

    access.write = write;
    access.address = address;
    access.data = data;
    access.own = own;
    access_queue.push_back(access);
    if (own) begin
      own_accesses++;
    end
    accesses_queued++;
    return accesses_queued - 1;
  endfunction

  function automatic bit master_idle();
    return access_queue.size() == 0 && accesses_done == accesses_queued;
  endfunction

  // A write acknowledged inside a core reset was performed before it and is cleared by it. Own
  // reads of other registers carry their expected value in the data field.
  function automatic void note_acknowledge(access_t access);
    logic [15:0] expected;
    logic [67:0] line;

    if (access.write) begin
      if (is_init_register(access.address) && rst_core_n) begin
        shadow[register_index(access.address)] = access.data[15:0];
      end
    end else if (access.own && !is_init_register(access.address)) begin
      if (reg_rdata != access.data) begin
        mismatch($sformatf("read of register %h after a core reset returned %h, expected its reset value %h",
                           access.address, reg_rdata, access.data));
      end
    end else if (access.own) begin
      expected = rst_core_n ? shadow[register_index(access.address)] : shadow_before_reset[register_index(access.address)];
      if (reg_rdata != {16'h0000, expected}) begin
        mismatch($sformatf("read of register %h returned %h, expected %h", access.address, reg_rdata, expected));
      end
    end else begin
      line = expected_read[read_index][67:0];
      if (read_index >= read_count) begin
        mismatch($sformatf("read of register %h has no expected value", access.address));
      end else if ((reg_rdata & line[63:32]) != (line[31:0] & line[63:32])) begin
        mismatch($sformatf("read %0d of register %h: expected %h under mask %h, seen %h",
                           read_index, access.address, line[31:0], line[63:32], reg_rdata));
      end
      read_index++;
    end
  endfunction

  task automatic perform_access(access_t access);
    int  waited;
    int  reset_mark;
    bit  acknowledged;
    bit  aborted;
    bit  first_attempt;

    first_attempt = 1'b1;
    acknowledged = 1'b0;
    while (!acknowledged) begin
      #1;
      if (!rst_reg_n) begin
        wait (rst_reg_n);
        @(posedge clk_reg);
        continue;
      end

      reset_mark = reg_reset_count;
      reg_we = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;
      master_read = !access.write;
      master_req = 1'b1;
      if (first_attempt) begin
        access_start_time = $realtime;
        accesses_started++;
        first_attempt = 1'b0;
      end

      // Acknowledge or port reset
      aborted = 1'b0;
      waited = 0;
      while (!acknowledged && !aborted) begin
        @(negedge clk_reg);
        if (reg_reset_count != reset_mark) begin
          aborted = 1'b1;
        end else if (reg_ack) begin
          acknowledged = 1'b1;
        end else if (rst_core_n && core_reset_reg_edges == 0) begin
          waited++;
          if (waited > ACCESS_TIMEOUT) begin
            stop_failed($sformatf("no acknowledge for the access to register %h within %0d clk_reg cycles",
                                  access.address, ACCESS_TIMEOUT));
          end
        end
      end
      if (aborted) begin
        restarted_accesses++;
        master_req = 1'b0;
        wait (rst_reg_n);
        @(posedge clk_reg);
      end
    end

    note_acknowledge(access);

    // The port must have taken the fields by now, so they are scrambled with the request low.
    @(posedge clk_reg);
    #1;
    master_req = 1'b0;
    reg_we = next_random() % 2 == 0;
    reg_addr = 8'(next_random());
    reg_wdata = next_random();
    waited = 0;
    while (reg_ack && reg_reset_count == reset_mark) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        stop_failed($sformatf("reg_ack stayed high after the request to register %h fell", access.address));
      end
    end
    master_read = 1'b0;
    access_end_time = $realtime;
    accesses_done++;
  endtask

  initial begin : master
    access_t access;

    forever begin
      @(posedge clk_reg);
      if (access_queue.size() != 0 && rst_reg_n) begin
        access = access_queue.pop_front();
        perform_access(access);
      end
    end
  end

  // OWN REGISTER TRANSFERS AROUND RESETS
  task automatic own_access(logic write, logic [7:0] address, logic [31:0] data);
    int id;

    id = queue_access(write, address, data, 1'b1);
    wait (accesses_done > id);
  endtask

  function automatic logic [7:0] pick_register();
    return next_random() % 2 == 0 ? DELAY_INIT_ADDRESS : AMP_INIT_ADDRESS;
  endfunction

  task automatic measure_transfer();
    int cycles;

    own_access(1'b1, DELAY_INIT_ADDRESS, next_random());
    cycles = int'((access_end_time - access_start_time) / core_period) + 1;
    transfer_cycles = cycles < 16 ? 16 : cycles > 48 ? 48 : cycles;
    $display("register transfer takes %0d clk_core cycles, resets placed in each of %0d cycles",
             cycles, transfer_cycles + 2);
  endtask

  task automatic pulse_reset(reset_kind_t kind);
    if (kind != RESET_REG) begin
      traffic_quiet = 1'b1;
    end
    own_core_reset = kind != RESET_REG;
    own_reg_reset = kind != RESET_CORE;
    #(RESET_MINIMUM);
    own_core_reset = 1'b0;
    own_reg_reset = 1'b0;
  endtask

  // A minimum-length reset asserted in a given clk_core cycle of a write or a read, then a
  // read back queued at once, so it starts on the first clk_reg edge after the release when
  // the port is free.
  task automatic reset_during_access(reset_kind_t kind, bit write, int offset);
    logic [7:0]  address;
    logic [31:0] value;
    int          id;
    int          readback;

    address = pick_register();
    if (!write) begin
      own_access(1'b1, address, next_random());
    end
    value = next_random();
    id = queue_access(write, address, value, 1'b1);
    wait (accesses_started > id);
    repeat (offset) @(posedge clk_core);
    @(posedge clk_core);
    #1;
    pulse_reset(kind);
    readback = queue_access(1'b0, address, 32'd0, 1'b1);
    wait (accesses_done > readback);
    if (kind != RESET_REG) begin
      read_reset_value();
    end
    if (write && shadow[register_index(address)] == value[15:0]) begin
      writes_kept++;
    end else if (write) begin
      writes_cleared++;
    end
  endtask

  task automatic access_after_reset(reset_kind_t kind);
    logic [7:0] address;

    address = pick_register();
    @(posedge clk_core);
    #1;
    pulse_reset(kind);
    own_access(1'b1, address, next_random());
    own_access(1'b0, address, 32'd0);
    if (kind != RESET_REG) begin
      read_reset_value();
    end
  endtask

  // A core reset a given number of cycles after a jet frame's last pixel, so that it meets
  // the bank swap, the pass, the record commit or the drive update.
  task automatic reset_after_frame(int delay);
    int ends;

    traffic_quiet = 1'b0;
    ends = traffic_image_ends;
    traffic_force_image = 1'b1;
    wait (traffic_image_ends > ends);
    repeat (delay) @(posedge clk_core);
    #1;
    pulse_reset(RESET_CORE);
    own_access(1'b1, pick_register(), next_random());
    read_reset_value();
  endtask

  // A core reset asserted a fraction of a nanosecond after the edge that raises drv_valid, so
  // that drv_valid is high when the reset asserts and the output monitor sees it during the reset.
  task automatic reset_at_drive_update();
    traffic_quiet = 1'b0;
    traffic_force_image = 1'b1;
    @(posedge drv_valid);
    #(DRIVE_RESET_DELAY);
    if (!drv_valid || !rst_core_n) begin
      stop_failed("no drive update in progress for the core reset meant to meet it");
    end
    pulse_reset(RESET_CORE);
    own_access(1'b1, pick_register(), next_random());
    read_reset_value();
  endtask

  // Reset values, which hold after a core reset until a frame is accepted
  function automatic logic [39:0] reset_value(int index);
    case (index % 18)
      0: return {8'h00, 16'h4C42, 8'(LANES), 8'h01};
      1: return {8'h01, 32'h0000_0000};
      2: return {8'h02, 32'h0000_0200};
      3: return {8'h03, 32'h0000_8000};
      4: return {8'h04, 32'h0000_0400};
      5: return {8'h05, 32'h0000_0100};
      6: return {8'h06, 32'h0000_0080};
      7: return {8'h07, 32'h0000_0000};
      8: return {8'h08, 32'h0000_0000};
      9: return {8'h09, 32'h0000_2000};
      10: return {8'h0A, 32'h0000_0000};
      11: return {8'h0B, 32'h0000_2000};
      12: return {8'h10, 32'h0000_0000};
      13: return {8'h11, 32'h0000_0000};
      14: return {8'h12, 32'h0000_0100};
      15: return {8'h13, 32'h0000_FFFF};
      16: return {8'h14, 32'h0000_0000};
      default: return {8'h15, 32'h0000_0000};
    endcase
  endfunction

  task automatic read_reset_value();
    logic [39:0] entry;

    entry = reset_value(status_index);
    status_index++;
    own_access(1'b0, entry[39:32], entry[31:0]);
  endtask

  task automatic final_readback();
    own_access(1'b0, DELAY_INIT_ADDRESS, 32'd0);
    own_access(1'b0, AMP_INIT_ADDRESS, 32'd0);
  endtask

  task automatic register_reset_transfers();
    measure_transfer();
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset < transfer_cycles + 2; offset++) begin
        reset_during_access(RESET_REG, write[0], offset);
        repeat (1 + next_random() % 8) @(posedge clk_core);
      end
    end
    repeat (4) access_after_reset(RESET_REG);
    final_readback();
  endtask

  task automatic core_reset_transfers();
    reset_kind_t kinds [2] = '{RESET_CORE, RESET_BOTH};

    measure_transfer();
    foreach (kinds[index]) begin
      for (int write = 1; write >= 0; write--) begin
        for (int offset = 0; offset < transfer_cycles + 2; offset++) begin
          traffic_quiet = 1'b0;
          repeat ((offset % 4 == 0 ? 1200 : 16) + next_random() % 160) @(posedge clk_core);
          reset_during_access(kinds[index], write[0], offset);
        end
      end
    end
    for (int delay = 0; delay < LANE_DEPTH + LANES + 4; delay++) begin
      reset_after_frame(delay);
    end
    for (int delay = 20; delay <= 160; delay += 20) begin
      reset_after_frame(delay);
    end
    repeat (3) reset_at_drive_update();
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      repeat (3) begin
        traffic_quiet = 1'b0;
        repeat (16 + next_random() % 160) @(posedge clk_core);
        access_after_reset(reset_kind_t'(kind));
      end
    end
    final_readback();
  endtask

  // Accesses in the first clk_reg cycle after a reset ends
  always @(posedge rst_core_n or posedge rst_reg_n) begin
    if (watch_releases && master_idle()) begin
      void'(queue_access(1'b1, pick_register(), next_random(), 1'b1));
      void'(queue_access(1'b0, pick_register(), 32'd0, 1'b1));
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (driver_on && cycle > watchdog_cycles) begin
      stop_failed($sformatf("watchdog: still running at cycle %0d", cycle));
    end
  end

  // MAIN SEQUENCE
  initial begin : main
    // Every bench variable is set here, because netlist runs start them at random values
    powerup_reset = 1'b0;
    file_core_reset = 1'b0;
    file_reg_reset = 1'b0;
    own_core_reset = 1'b0;
    own_reg_reset = 1'b0;
    master_req = 1'b0;
    master_read = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    apply_idle();
    mismatches = 0;
    first_mismatch = "";
    monitor_on = 1'b0;
    file_checks = 1'b0;
    cycle = -1;
    driver_on = 1'b0;
    drive_mode = DRIVE_FILE;
    file_applied = 1'b0;
    random_state = 32'h2545_f491;
    watchdog_cycles = 0;
    accesses_queued = 0;
    accesses_started = 0;
    accesses_done = 0;
    own_accesses = 0;
    reg_reset_count = 0;
    shadow[0] = 16'h0000;
    shadow[1] = 16'h0000;
    shadow_before_reset = shadow;
    watch_releases = 1'b0;
    transfer_cycles = 0;
    writes_kept = 0;
    writes_cleared = 0;
    restarted_accesses = 0;
    profile_index = 0;
    record_index = 0;
    drive_index = 0;
    read_index = 0;
    edges_since_release = 0;
    core_reset_reg_edges = 0;
    silent = 1'b1;
    previous_valid = 1'b0;
    previous_reg_ack = 1'b0;
    previous_reg_rdata = 32'd0;
    previous_reg_reset = 1'b1;
    max_update_cycles = 0;
    foreach (traffic_outputs[kind]) traffic_outputs[kind] = 0;
    frame_open = 1'b0;
    group_count = 0;
    last_row_end_cycle = 0;
    last_row_end_group = -1;
    last_frame_first_cycle = 0;
    frame_starts = 0;
    max_frame_cycles = 0;
    max_latency = 0;
    foreach (lane_latency[lane]) lane_latency[lane] = 0;
    tally_frames = 0;
    tally_open = 1'b0;
    traffic_quiet = 1'b0;
    traffic_in_frame = 1'b0;
    traffic_width = 2;
    traffic_column = 0;
    traffic_groups = 1;
    traffic_group = 0;
    traffic_image = 1'b0;
    traffic_ready = 1'b1;
    traffic_force_image = 1'b0;
    traffic_image_ends = 0;
    status_index = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      stop_failed("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    case_folder = {cases_root, "/", test_name, "/"};
    load_cases();
    watchdog_cycles = stimulus_count + TAIL_LIMIT + OWN_PHASE_CYCLES;

    // Power-up. The clocks run with both resets high for a few cycles first, because a reset
    // synchronizer that starts low gives its registers no falling edge to reset on.
    repeat (3) @(posedge clk_reg);
    #1;
    powerup_reset = 1'b1;
    monitor_on = 1'b1;
    #100;
    powerup_reset = 1'b0;
    repeat (20) @(posedge clk_core);
    file_checks = 1'b1;
    driver_on = 1'b1;

    // Case file and own port resets
    watch_releases = test_name == "reset_reg" || test_name == "reset_both";
    if (test_name == "reset_reg") begin
      register_reset_transfers();
    end
    wait (file_applied);
    drive_mode = DRIVE_IDLE;
    watch_releases = 1'b0;

    // Idle tail for late outputs
    begin
      int last_cycle;

      last_cycle = cycle + TAIL_LIMIT;
      while (cycle < last_cycle && (profile_index < profile_count || record_index < record_count ||
                                    drive_index < drive_count || !master_idle())) begin
        @(posedge clk_core);
      end
      repeat (64) @(posedge clk_core);
    end
    file_checks = 1'b0;
    if (profile_index != profile_count) mismatch($sformatf("%0d of %0d profile words seen", profile_index, profile_count));
    if (record_index != record_count) mismatch($sformatf("%0d of %0d records seen", record_index, record_count));
    if (drive_index != drive_count) mismatch($sformatf("%0d of %0d drive updates seen", drive_index, drive_count));
    if (read_index != read_count) mismatch($sformatf("%0d of %0d reads performed", read_index, read_count));

    // Own core resets with random traffic
    if (test_name == "reset_both") begin
      drive_mode = DRIVE_TRAFFIC;
      core_reset_transfers();
      drive_mode = DRIVE_IDLE;
      $display("random traffic gave %0d profile words, %0d records and %0d drive updates between resets",
               traffic_outputs[0], traffic_outputs[1], traffic_outputs[2]);
      repeat (8) @(posedge clk_core);
    end

    // Figures
    if (test_name == "workload") begin
      close_tally();
      if (frame_starts < 2 || tally_frames < 2 || drive_count < 2) begin
        mismatch($sformatf("the workload has %0d frame starts, %0d whole frames of words and %0d drive updates",
                           frame_starts, tally_frames, drive_count));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d latency %0d cycles", lane, lane_latency[lane]);
      end
      $display("FIGURE frame_cycles %0d", max_frame_cycles);
      $display("FIGURE update_cycles %0d", max_update_cycles);
      $display("FIGURE profile_latency %0d", max_latency);
    end

    // Verdict
    if (own_accesses != 0) begin
      $display("own transfers: %0d writes kept and %0d cleared by a reset in mid-transfer, %0d restarted after a port reset",
               writes_kept, writes_cleared, restarted_accesses);
    end
    $display("checked %0d profile words, %0d records, %0d drive updates, %0d reads, %0d own register accesses in %0d cycles",
             profile_index, record_index, drive_index, read_index, own_accesses, cycle + 1);
    if (mismatches != 0) begin
      stop_failed("mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
