// Miter of the ECO's register port, file and memory test against a copy with a mutated file or memory test.
module registers_miter
  import lenoir_pkg::*;
(
  input  logic        clk,
  input  logic        core_edge,
  input  logic        reg_edge,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  // REST OF THE BLOCK, FREE
  input  logic        frame_start,
  input  logic        frame_aborted,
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
  input  logic        pass_busy,
  input  logic [8:0]  fetch_pointer,
  input  logic [8:0]  commit_pointer,
  input  logic        read_request,
  input  logic        flight_macro,
  input  logic        flight_capture,
  input  logic [47:0] macro_word,

  output logic        outputs_equal,
  output logic        lemmas_hold
);

  // CLOCKS
  // Each clock is the miter's clock gated by a free input, so the two domains take their edges in any order, apart
  // or together, and a synchronizer's first stage takes the value before or after a change as that order decides.
  // Two clk_core edges at least fall strictly between two clk_reg edges, as the 7.3 ns and 20 ns periods give at
  // any phase, and each reset pin stays low over three clk_reg edges, its 60 ns minimum. Without these an
  // acknowledge can reach the port one access late, and the mutant's read data then reaches reg_rdata: with
  // clk_reg the faster clock, with a short core reset that has an access performed twice, or with a short port
  // reset that meets a capture.
  logic       clk_core;
  logic       clk_reg;
  logic [1:0] core_wait;         // clk_core edges still due before the next clk_reg edge
  logic [1:0] core_reset_edges;  // clk_reg edges while rst_core_n is low
  logic [1:0] reg_reset_edges;   // clk_reg edges while rst_reg_n is low
  logic       core_reset_low;
  logic       reg_reset_low;

  clock_gate u_core_clock (
    .clk       (clk),
    .enable    (core_edge),
    .scan_en   (1'b0),
    .gated_clk (clk_core)
  );

  clock_gate u_reg_clock (
    .clk       (clk),
    .enable    (reg_edge),
    .scan_en   (1'b0),
    .gated_clk (clk_reg)
  );

  always_ff @(posedge clk) begin
    if (reg_edge) begin
      core_wait <= 2'd2;
    end else if (core_edge && core_wait != '0) begin
      core_wait <= core_wait - 2'd1;
    end

    if (rst_core_n) begin
      core_reset_edges <= '0;
    end else if (reg_edge && core_reset_edges != 2'd3) begin
      core_reset_edges <= core_reset_edges + 2'd1;
    end

    if (rst_reg_n) begin
      reg_reset_edges <= '0;
    end else if (reg_edge && reg_reset_edges != 2'd3) begin
      reg_reset_edges <= reg_reset_edges + 2'd1;
    end

    core_reset_low <= !rst_core_n;
    reg_reset_low <= !rst_reg_n;
  end

  always_comb begin
    register_clock : assume (!reg_edge || core_wait == '0);
    core_reset_time : assume (!core_reset_low || !rst_core_n || core_reset_edges == 2'd3);
    register_reset_time : assume (!reg_reset_low || !rst_reg_n || reg_reset_edges == 2'd3);
  end

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (1'b0),
    .rst_out_n (reg_rst_n)
  );

  // ORIGINAL
  // Both copies take the same inputs, with scan held off as in function.
  logic        gold_reg_ack;
  logic [31:0] gold_reg_rdata;
  logic        gold_core_req;
  logic        gold_hold_we;
  logic [7:0]  gold_hold_addr;
  logic [31:0] gold_hold_wdata;
  logic        gold_core_ack;
  logic [31:0] gold_core_rdata;
  logic [15:0] gold_threshold;
  logic [15:0] gold_start_center;
  settings_t   gold_pending_settings;
  logic        gold_perform;
  logic        gold_access_write;
  logic [7:0]  gold_access_address;
  logic [15:0] gold_access_data;
  logic [31:0] gold_read_extra;
  logic        gold_hold_pixels;
  logic [3:0]  gold_read_select;
  logic        gold_capture_enable;
  logic        gold_test_active;
  logic [3:0]  gold_test_enable;
  logic        gold_test_write;
  logic        gold_test_read;
  logic [7:0]  gold_test_address;
  logic [47:0] gold_test_data;

  reg_port u_gold_port (
    .clk_reg        (clk_reg),
    .rst_n          (reg_rst_n),
    .core_rst_n_raw (rst_core_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .core_ack       (gold_core_ack),
    .core_rdata     (gold_core_rdata),
    .reg_ack        (gold_reg_ack),
    .reg_rdata      (gold_reg_rdata),
    .core_req       (gold_core_req),
    .hold_we        (gold_hold_we),
    .hold_addr      (gold_hold_addr),
    .hold_wdata     (gold_hold_wdata)
  );

  reg_file u_gold_file (
    .clk              (clk_core),
    .scan_en          (1'b0),
    .rst_n            (core_rst_n),
    .core_req         (gold_core_req),
    .hold_we          (gold_hold_we),
    .hold_addr        (gold_hold_addr),
    .hold_wdata       (gold_hold_wdata),
    .core_ack         (gold_core_ack),
    .core_rdata       (gold_core_rdata),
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
    .threshold        (gold_threshold),
    .start_center     (gold_start_center),
    .pending_settings (gold_pending_settings),
    .perform          (gold_perform),
    .access_write     (gold_access_write),
    .access_address   (gold_access_address),
    .access_data      (gold_access_data),
    .read_extra       (gold_read_extra)
  );

  memory_test u_gold_test (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .perform        (gold_perform),
    .access_write   (gold_access_write),
    .access_address (gold_access_address),
    .access_data    (gold_access_data),
    .read_extra     (gold_read_extra),
    .pass_busy      (pass_busy),
    .fetch_pointer  (fetch_pointer),
    .commit_pointer (commit_pointer),
    .read_request   (read_request),
    .flight_macro   (flight_macro),
    .flight_capture (flight_capture),
    .hold_pixels    (gold_hold_pixels),
    .read_select    (gold_read_select),
    .capture_enable (gold_capture_enable),
    .macro_word     (macro_word),
    .bist_clock     (),
    .test_clock     (),
    .test_active    (gold_test_active),
    .test_enable    (gold_test_enable),
    .test_write     (gold_test_write),
    .test_read      (gold_test_read),
    .test_address   (gold_test_address),
    .test_data      (gold_test_data)
  );

  // MUTANT
  logic        mutant_reg_ack;
  logic [31:0] mutant_reg_rdata;
  logic        mutant_core_req;
  logic        mutant_hold_we;
  logic [7:0]  mutant_hold_addr;
  logic [31:0] mutant_hold_wdata;
  logic        mutant_core_ack;
  logic [31:0] mutant_core_rdata;
  logic [15:0] mutant_threshold;
  logic [15:0] mutant_start_center;
  settings_t   mutant_pending_settings;
  logic        mutant_perform;
  logic        mutant_access_write;
  logic [7:0]  mutant_access_address;
  logic [15:0] mutant_access_data;
  logic [31:0] mutant_read_extra;
  logic        mutant_hold_pixels;
  logic [3:0]  mutant_read_select;
  logic        mutant_capture_enable;
  logic        mutant_test_active;
  logic [3:0]  mutant_test_enable;
  logic        mutant_test_write;
  logic        mutant_test_read;
  logic [7:0]  mutant_test_address;
  logic [47:0] mutant_test_data;

  reg_port u_mutant_port (
    .clk_reg        (clk_reg),
    .rst_n          (reg_rst_n),
    .core_rst_n_raw (rst_core_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .core_ack       (mutant_core_ack),
    .core_rdata     (mutant_core_rdata),
    .reg_ack        (mutant_reg_ack),
    .reg_rdata      (mutant_reg_rdata),
    .core_req       (mutant_core_req),
    .hold_we        (mutant_hold_we),
    .hold_addr      (mutant_hold_addr),
    .hold_wdata     (mutant_hold_wdata)
  );

  reg_file_mutant u_mutant_file (
    .clk              (clk_core),
    .scan_en          (1'b0),
    .rst_n            (core_rst_n),
    .core_req         (mutant_core_req),
    .hold_we          (mutant_hold_we),
    .hold_addr        (mutant_hold_addr),
    .hold_wdata       (mutant_hold_wdata),
    .core_ack         (mutant_core_ack),
    .core_rdata       (mutant_core_rdata),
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
    .threshold        (mutant_threshold),
    .start_center     (mutant_start_center),
    .pending_settings (mutant_pending_settings),
    .perform          (mutant_perform),
    .access_write     (mutant_access_write),
    .access_address   (mutant_access_address),
    .access_data      (mutant_access_data),
    .read_extra       (mutant_read_extra)
  );

  memory_test_mutant u_mutant_test (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .perform        (mutant_perform),
    .access_write   (mutant_access_write),
    .access_address (mutant_access_address),
    .access_data    (mutant_access_data),
    .read_extra     (mutant_read_extra),
    .pass_busy      (pass_busy),
    .fetch_pointer  (fetch_pointer),
    .commit_pointer (commit_pointer),
    .read_request   (read_request),
    .flight_macro   (flight_macro),
    .flight_capture (flight_capture),
    .hold_pixels    (mutant_hold_pixels),
    .read_select    (mutant_read_select),
    .capture_enable (mutant_capture_enable),
    .macro_word     (macro_word),
    .bist_clock     (),
    .test_clock     (),
    .test_active    (mutant_test_active),
    .test_enable    (mutant_test_enable),
    .test_write     (mutant_test_write),
    .test_read      (mutant_test_read),
    .test_address   (mutant_test_address),
    .test_data      (mutant_test_data)
  );

  // OUTPUTS OF THE REGISTER PATH
  // The BIST and branch clocks are compared at their gates' enables, since both gates see the same clock.
  assign outputs_equal = gold_reg_ack == mutant_reg_ack
                      && gold_reg_rdata == mutant_reg_rdata
                      && gold_threshold == mutant_threshold
                      && gold_start_center == mutant_start_center
                      && gold_pending_settings == mutant_pending_settings
                      && gold_hold_pixels == mutant_hold_pixels
                      && gold_read_select == mutant_read_select
                      && gold_capture_enable == mutant_capture_enable
                      && u_gold_test.u_bist_gate.enable == u_mutant_test.u_bist_gate.enable
                      && u_gold_test.u_branch_gate.enable == u_mutant_test.u_branch_gate.enable
                      && gold_test_active == mutant_test_active
                      && gold_test_enable == mutant_test_enable
                      && gold_test_write == mutant_test_write
                      && gold_test_read == mutant_test_read
                      && gold_test_address == mutant_test_address
                      && gold_test_data == mutant_test_data;

  // REGISTER CORRESPONDENCE
  // Every register of the two copies agrees, except the read data register and the memory test's merge flag.
  logic port_equal;
  logic file_equal;
  logic test_equal;

  assign port_equal = u_gold_port.pending == u_mutant_port.pending
                   && u_gold_port.acknowledged == u_mutant_port.acknowledged
                   && gold_core_req == mutant_core_req
                   && gold_hold_we == mutant_hold_we
                   && gold_hold_addr == mutant_hold_addr
                   && gold_hold_wdata == mutant_hold_wdata
                   && u_gold_port.u_core_reset_sync.stage1_q == u_mutant_port.u_core_reset_sync.stage1_q
                   && u_gold_port.u_core_reset_sync.stage2_q == u_mutant_port.u_core_reset_sync.stage2_q
                   && u_gold_port.u_ack_sync.stage1_q == u_mutant_port.u_ack_sync.stage1_q
                   && u_gold_port.u_ack_sync.stage2_q == u_mutant_port.u_ack_sync.stage2_q;

  assign file_equal = u_gold_file.u_request_sync.stage1_q == u_mutant_file.u_request_sync.stage1_q
                   && u_gold_file.u_request_sync.stage2_q == u_mutant_file.u_request_sync.stage2_q
                   && u_gold_file.request_seen_low == u_mutant_file.request_seen_low
                   && gold_perform == mutant_perform
                   && gold_core_ack == mutant_core_ack
                   && gold_access_write == mutant_access_write
                   && gold_access_address == mutant_access_address
                   && gold_access_data == mutant_access_data
                   && u_gold_file.settings == u_mutant_file.settings
                   && u_gold_file.aborted_frames == u_mutant_file.aborted_frames;

  assign test_equal = u_gold_test.enable == u_mutant_test.enable
                   && u_gold_test.select == u_mutant_test.select
                   && u_gold_test.drain == u_mutant_test.drain
                   && u_gold_test.word_read == u_mutant_test.word_read;

  // MERGE FLAG
  // The mutant's flag stays set after a test register read only while ENABLE is clear, when the test registers
  // and word_read are still, so the value it merges is already in the read data register. An access captured
  // in the meantime may change the address before it is performed.
  logic stale;
  logic merge_held;

  assign stale = u_mutant_test.merge && !u_gold_test.merge;
  assign merge_held = (!u_gold_test.merge || u_mutant_test.merge)
                   && (!u_gold_test.word_read || u_gold_test.enable)
                   && (!stale || (!u_gold_test.enable
                                  && (gold_perform
                                      || (mutant_core_rdata | u_mutant_test.read_value) == mutant_core_rdata)));

  // HANDSHAKE OF THE ORIGINAL
  logic pending;
  logic acknowledged;
  logic core_req;
  logic hold_we;
  logic running_first;
  logic running;
  logic ack_first;
  logic ack_seen;
  logic request_first;
  logic request;
  logic seen_low;
  logic perform;
  logic core_ack;
  logic core_idle;

  assign pending = u_gold_port.pending;
  assign acknowledged = u_gold_port.acknowledged;
  assign core_req = gold_core_req;
  assign hold_we = gold_hold_we;
  assign running_first = u_gold_port.u_core_reset_sync.stage1_q;
  assign running = u_gold_port.core_running;
  assign ack_first = u_gold_port.u_ack_sync.stage1_q;
  assign ack_seen = u_gold_port.ack_seen;
  assign request_first = u_gold_file.u_request_sync.stage1_q;
  assign request = u_gold_file.request;
  assign seen_low = u_gold_file.request_seen_low;
  assign perform = gold_perform;
  assign core_ack = gold_core_ack;

  // With the request low, the core neither takes an access nor raises its acknowledge until the request rises.
  assign core_idle = !perform && !core_ack && (seen_low ? !request_first && !request : request || !request_first);

  // REQUEST EDGES
  // The count of core edges since the request was last high is kept as the edges still missing up to four, so
  // that the zero start reads as a long time.
  logic [2:0] low_missing;
  logic [2:0] low_edges;
  logic [1:0] high_edges;

  always_ff @(posedge clk) begin
    if (core_req) begin
      low_missing <= 3'd4;
    end else if (core_edge && low_missing != '0) begin
      low_missing <= low_missing - 3'd1;
    end

    if (!core_req) begin
      high_edges <= '0;
    end else if (core_edge && high_edges != 2'd2) begin
      high_edges <= high_edges + 2'd1;
    end
  end

  assign low_edges = 3'd4 - low_missing;

  logic request_held;

  assign request_held = (!core_req || pending)
                     && (!perform || (!core_ack && seen_low))
                     && low_missing <= 3'd4 && high_edges != 2'd3
                     && (low_edges == '0 || !request_first || (request && !seen_low))
                     && (low_edges < 3'd2 || !request || !seen_low)
                     && (!perform || low_edges <= 3'd2)
                     && (!reg_rst_n || !core_req
                         || ((high_edges == '0 || request_first)
                             && (high_edges != 2'd2 || request)
                             && (high_edges != '0 || (!request_first && !request) || !seen_low)
                             && (high_edges == 2'd2 || (!perform && !core_ack && !ack_first && !ack_seen))))
                     && (!reg_rst_n || core_req || low_edges != '0 || (request_first && request));

  // RESETS
  // A port reset holds the request low over three clk_reg edges, so the core is idle before the port leaves its
  // reset. A core reset is seen by the port on its second clk_reg edge, and the port withdraws its request on the
  // third, with the core still held and every acknowledge from before the reset gone from the synchronizer.
  logic reset_held;

  assign reset_held = (reg_reset_edges != 2'd1 || {1'b0, low_edges} + {2'b0, core_wait} >= 4'd2)
                   && (reg_reset_edges != 2'd2 || {1'b0, low_edges} + {2'b0, core_wait} >= 4'd4)
                   && (reg_reset_edges != 2'd3 || low_edges == 3'd4)
                   && (!rst_reg_n || reg_rst_n || low_edges == 3'd4)
                   && (!reg_rst_n || u_reg_reset.stage1_q)
                   && (!core_req || running || (!rst_core_n && core_reset_edges == 2'd2))
                   && (core_reset_edges == '0 || !running_first)
                   && (running_first || !running || (!rst_core_n && core_reset_edges == 2'd1))
                   && (!pending || core_reset_edges == '0 || !ack_first);

  // ACCESSES
  // A request is taken only with the core idle and no acknowledge on its way, so every acknowledge that the port
  // sees while an access is pending comes from that access.
  logic idle_held;
  logic pending_held;

  assign idle_held = pending
                  || ((acknowledged || ack_seen || (!ack_first && core_idle))
                      && (ack_first || core_idle)
                      && (!reg_rst_n || core_ack || core_idle));

  assign pending_held = !pending
                     || ((!perform || gold_access_write == hold_we)
                         && (!(ack_first || ack_seen) || core_ack || core_idle)
                         && (core_req || (!ack_first && !ack_seen && core_idle)));

  // READ DATA
  // The read data registers differ only while the last access performed is a write, and no acknowledge reaches a
  // pending read before it has been performed.
  logic write_last;
  logic data_held;

  always_ff @(posedge clk) begin
    if (core_edge && gold_perform) begin
      write_last <= gold_access_write;
    end
  end

  assign data_held = (gold_core_rdata == mutant_core_rdata || write_last)
                  && (!pending || hold_we || !(core_ack || ack_first || ack_seen) || !write_last);

  assign lemmas_hold = port_equal && file_equal && test_equal && merge_held && request_held && reset_held
                    && idle_held && pending_held && data_held;

  always_comb begin
    outputs : assert (outputs_equal);
    lemmas : assert (lemmas_hold);
  end

endmodule
