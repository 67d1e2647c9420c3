--- tb/lenoir_boa_tb.sv
+++ tb/lenoir_boa_tb.sv
@@ -19,6 +19,16 @@
   localparam int OWN_PHASE_CYCLES = 150000;
   localparam logic [7:0] DELAY_INIT_ADDRESS = 8'h0C;
   localparam logic [7:0] AMP_INIT_ADDRESS = 8'h0D;
+  localparam int SCRIPT_LINES = 1 << 16;
+  localparam int SCRIPT_ACCESS_CYCLES = 32;   // watchdog allowance for each scripted access
+  localparam logic [7:0] MEMTEST_ADDRESS = 8'h18;
+  localparam logic [7:0] MEM_ACCESS_ADDRESS = 8'h19;
+  localparam logic [7:0] MEM_DATA_ADDRESS = 8'h1A;   // MEM_DATA0, MEM_DATA1 and MEM_DATA2 follow
+  localparam logic [7:0] MEM_READ_LOW_ADDRESS = 8'h1D;
+  localparam logic [7:0] MEM_READ_HIGH_ADDRESS = 8'h1E;
+  localparam int MACROS = 4;                  // bank A, bank B, queue low, queue high
+  localparam int WATCHED_WORDS = 2;
+  localparam int ACTIVE_POLLS = 40;
 
   typedef logic [127:0] expect_lines_t [EXPECT_LINES];
 
@@ -27,6 +37,7 @@
     logic [7:0]  address;
     logic [31:0] data;
     bit          own;
+    bit          poll;
   } access_t;
 
   typedef enum int {RESET_CORE, RESET_REG, RESET_BOTH} reset_kind_t;
@@ -108,6 +119,8 @@
   int             record_count;
   int             drive_count;
   int             read_count;
+  logic [47:0]    script [SCRIPT_LINES];
+  int             script_count;
 
   // BENCH STATE
   int             mismatches;
@@ -150,6 +163,7 @@
   int             writes_cleared;
   int             restarted_accesses;
   int             status_index;
+  logic [31:0]    poll_value;
 
   assign reg_req = master_req && rst_reg_n;
 
@@ -289,6 +303,31 @@
     end
     $display("case %s: %0d cycles, %0d profile words, %0d records, %0d drive updates, %0d reads",
              test_name, stimulus_count, profile_count, record_count, drive_count, read_count);
+    load_script();
+  endtask
+
+  // A case folder may add access.hex, register accesses played back to back after the stimulus.
+  // It is opened first only to learn whether it is there.
+  task automatic load_script();
+    int file;
+
+    script_count = 0;
+    file = $fopen({case_folder, "access.hex"}, "r");
+    if (file == 0) begin
+      return;
+    end
+    $fclose(file);
+    foreach (script[line]) script[line] = '1;
+    $readmemh({case_folder, "access.hex"}, script);
+    script_count = -1;
+    for (int line = 0; line < SCRIPT_LINES; line++) begin
+      if (!script[line][47]) begin
+        script_count = line;
+        break;
+      end
+    end
+    if (script_count <= 0) stop_failed({"no accesses in ", case_folder, "access.hex (empty or without end line)"});
+    $display("case %s: %0d scripted register accesses", test_name, script_count);
   endtask
 
   // CLOCKS
@@ -724,6 +763,7 @@
     access.address = address;
     access.data = data;
     access.own = own;
+    access.poll = 1'b0;
     access_queue.push_back(access);
     if (own) begin
       own_accesses++;
@@ -732,6 +772,20 @@
     return accesses_queued - 1;
   endfunction
 
+  function automatic int queue_poll(logic [7:0] address);
+    access_t access;
+
+    access.write = 1'b0;
+    access.address = address;
+    access.data = 32'd0;
+    access.own = 1'b1;
+    access.poll = 1'b1;
+    access_queue.push_back(access);
+    own_accesses++;
+    accesses_queued++;
+    return accesses_queued - 1;
+  endfunction
+
   function automatic bit master_idle();
     return access_queue.size() == 0 && accesses_done == accesses_queued;
   endfunction
@@ -746,10 +800,11 @@
       if (is_init_register(access.address) && rst_core_n) begin
         shadow[register_index(access.address)] = access.data[15:0];
       end
+    end else if (access.poll) begin
+      poll_value = reg_rdata;
     end else if (access.own && !is_init_register(access.address)) begin
       if (reg_rdata != access.data) begin
-        mismatch($sformatf("read of register %h after a core reset returned %h, expected its reset value %h",
-                           access.address, reg_rdata, access.data));
+        mismatch($sformatf("own read of register %h returned %h, expected %h", access.address, reg_rdata, access.data));
       end
     end else if (access.own) begin
       expected = rst_core_n ? shadow[register_index(access.address)] : shadow_before_reset[register_index(access.address)];
@@ -1053,6 +1108,192 @@
     end
   end
 
+  task automatic wait_master_idle();
+    while (!master_idle()) begin
+      @(posedge clk_reg);
+    end
+  endtask
+
+  // ACCESS SCRIPT
+  // The accesses are queued at once, so the master raises each request on the clk_reg edge after the
+  // acknowledge of the one before falls. Their reads are checked in turn after those of the case file.
+  task automatic play_script();
+    int      first_cycle;
+    realtime first_time;
+    real     reg_cycles;
+
+    wait_master_idle();
+    first_cycle = cycle;
+    first_time = $realtime;
+    for (int line = 0; line < script_count; line++) begin
+      void'(queue_access(script[line][40], script[line][39:32], script[line][31:0], 1'b0));
+    end
+    wait_master_idle();
+    reg_cycles = ($realtime - first_time) / (2.0 * REG_HALF_PERIOD) / real'(script_count);
+    $display("scripted accesses took %0d clk_core cycles, %.2f clk_reg cycles an access", cycle - first_cycle, reg_cycles);
+    $display("FIGURE %s_cycles %0d", test_name, cycle - first_cycle);
+    $display("FIGURE %s_accesses %0d", test_name, script_count);
+    $display("FIGURE %s_reg_cycles_per_access %.2f", test_name, reg_cycles);
+  endtask
+
+  // OWN MEMORY TEST TRANSFERS AROUND RESETS
+  logic [47:0] test_words [MACROS][WATCHED_WORDS];
+  bit          test_known [MACROS][WATCHED_WORDS];
+  int          test_selected;
+  int          memory_resets;
+  int          words_checked;
+
+  function automatic logic [7:0] test_address(int macro, int index);
+    return index == 0 ? 8'(17 + 61 * macro) : 8'(230 - 37 * macro);
+  endfunction
+
+  function automatic logic [47:0] macro_mask(int macro);
+    return macro < 2 ? '1 : 48'h0000_FFFF_FFFF;
+  endfunction
+
+  task automatic own_select(int macro);
+    own_access(1'b1, MEMTEST_ADDRESS, 32'(1 + 2 * macro));
+    test_selected = macro;
+  endtask
+
+  // Set ENABLE, then poll until ACTIVE rises
+  task automatic enter_memory_test(int macro);
+    int polls;
+
+    own_select(macro);
+    polls = 0;
+    do begin
+      int id;
+
+      id = queue_poll(MEMTEST_ADDRESS);
+      wait (accesses_done > id);
+      polls++;
+      if (poll_value[2:0] != 3'(1 + 2 * macro)) begin
+        mismatch($sformatf("MEMTEST read %h after ENABLE and SELECT %0d were written", poll_value, macro));
+      end
+    end while (!poll_value[8] && polls < ACTIVE_POLLS);
+    if (!poll_value[8]) begin
+      stop_failed($sformatf("ACTIVE still low after %0d reads of MEMTEST", polls));
+    end
+  endtask
+
+  task automatic own_word_write(int macro, int index, logic [47:0] word);
+    if (test_selected != macro) own_select(macro);
+    for (int part = 0; part < (macro < 2 ? 3 : 2); part++) begin
+      own_access(1'b1, MEM_DATA_ADDRESS + 8'(part), 32'(word[16 * part +: 16]));
+    end
+    own_access(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b1, test_address(macro, index)});
+    test_words[macro][index] = word & macro_mask(macro);
+    test_known[macro][index] = 1'b1;
+  endtask
+
+  task automatic own_read_registers(int macro, logic [47:0] word);
+    own_access(1'b0, MEM_READ_LOW_ADDRESS, word[31:0]);
+    if (macro < 2) begin
+      own_access(1'b0, MEM_READ_HIGH_ADDRESS, 32'(word[47:32]));
+    end
+  endtask
+
+  task automatic check_watched_words();
+    for (int macro = 0; macro < MACROS; macro++) begin
+      for (int index = 0; index < WATCHED_WORDS; index++) begin
+        if (test_known[macro][index]) begin
+          if (test_selected != macro) own_select(macro);
+          own_access(1'b1, MEM_ACCESS_ADDRESS, {24'd0, test_address(macro, index)});
+          own_read_registers(macro, test_words[macro][index]);
+          words_checked++;
+        end
+      end
+    end
+  endtask
+
+  function automatic logic [47:0] random_word(int macro);
+    return {next_random(), next_random()} & 64'(macro_mask(macro));
+  endfunction
+
+  // A minimum-length reset asserted in a given clk_core cycle of the MEM_ACCESS write that starts a
+  // test write or read of a watched word, with the next accesses queued at once, so they start in
+  // the first clk_reg cycle after the release when the port is free.
+  task automatic reset_during_memory_access(reset_kind_t kind, bit write, int offset);
+    int          macro;
+    int          id;
+    logic [47:0] word;
+
+    macro = memory_resets % MACROS;
+    memory_resets++;
+    word = random_word(macro);
+    if (test_selected != macro) own_select(macro);
+    if (write) begin
+      for (int part = 0; part < (macro < 2 ? 3 : 2); part++) begin
+        own_access(1'b1, MEM_DATA_ADDRESS + 8'(part), 32'(word[16 * part +: 16]));
+      end
+    end
+    id = queue_access(1'b1, MEM_ACCESS_ADDRESS, {23'd0, write, test_address(macro, 0)}, 1'b1);
+    wait (accesses_started > id);
+    repeat (offset) @(posedge clk_core);
+    @(posedge clk_core);
+    #1;
+    pulse_reset(kind);
+
+    if (kind == RESET_CORE) begin
+      // MEMTEST is clear after the reset, so this test write starts nothing
+      void'(queue_access(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b1, test_address(macro, 1)}, 1'b1));
+      void'(queue_access(1'b0, MEM_READ_LOW_ADDRESS, 32'd0, 1'b1));
+      void'(queue_access(1'b0, MEMTEST_ADDRESS, 32'd0, 1'b1));
+      for (int part = 0; part < 3; part++) begin
+        void'(queue_access(1'b0, MEM_DATA_ADDRESS + 8'(part), 32'd0, 1'b1));
+      end
+      wait_master_idle();
+      test_selected = 0;
+      if (write) begin
+        test_known[macro][0] = 1'b0;
+      end
+      enter_memory_test(macro);
+      check_watched_words();
+      if (!test_known[macro][0]) begin
+        own_word_write(macro, 0, random_word(macro));
+      end
+    end else begin
+      // The master restarts an access that the port reset cut, so the access is performed in the mode
+      void'(queue_access(1'b0, MEMTEST_ADDRESS, 32'(9'h101 | test_selected << 1), 1'b1));
+      wait_master_idle();
+      if (write) begin
+        test_words[macro][0] = word;
+      end else begin
+        own_read_registers(macro, test_words[macro][0]);
+      end
+      check_watched_words();
+    end
+  endtask
+
+  task automatic memory_reset_transfers();
+    measure_transfer();
+    test_selected = -1;
+    memory_resets = 0;
+    words_checked = 0;
+    enter_memory_test(0);
+    for (int macro = 0; macro < MACROS; macro++) begin
+      for (int index = 0; index < WATCHED_WORDS; index++) begin
+        own_word_write(macro, index, random_word(macro));
+      end
+    end
+    check_watched_words();
+
+    for (int kind = RESET_CORE; kind <= RESET_REG; kind++) begin
+      for (int write = 1; write >= 0; write--) begin
+        for (int offset = 0; offset < transfer_cycles + 2; offset++) begin
+          repeat (1 + next_random() % 8) @(posedge clk_core);
+          reset_during_memory_access(reset_kind_t'(kind), write[0], offset);
+        end
+      end
+    end
+
+    own_access(1'b1, MEMTEST_ADDRESS, 32'd0);
+    own_access(1'b0, MEMTEST_ADDRESS, 32'd0);
+    own_access(1'b0, MEM_READ_LOW_ADDRESS, 32'd0);
+    $display("memory test transfers: %0d resets in mid-access, %0d watched words read back", memory_resets, words_checked);
+  endtask
+
   // WATCHDOG
   always @(posedge clk_core) begin
     if (driver_on && cycle > watchdog_cycles) begin
@@ -1097,6 +1338,7 @@
     shadow_before_reset = shadow;
     watch_releases = 1'b0;
     transfer_cycles = 0;
+    poll_value = 32'd0;
     writes_kept = 0;
     writes_cleared = 0;
     restarted_accesses = 0;
@@ -1145,7 +1387,7 @@
     end
     case_folder = {cases_root, "/", test_name, "/"};
     load_cases();
-    watchdog_cycles = stimulus_count + TAIL_LIMIT + OWN_PHASE_CYCLES;
+    watchdog_cycles = stimulus_count + TAIL_LIMIT + OWN_PHASE_CYCLES + script_count * SCRIPT_ACCESS_CYCLES;
 
     // Power-up. The clocks run with both resets high for a few cycles first, because a reset
     // synchronizer that starts low gives its registers no falling edge to reset on.
@@ -1167,6 +1409,9 @@
     wait (file_applied);
     drive_mode = DRIVE_IDLE;
     watch_releases = 1'b0;
+    if (script_count > 0) begin
+      play_script();
+    end
 
     // Idle tail for late outputs
     begin
@@ -1195,6 +1440,15 @@
       repeat (8) @(posedge clk_core);
     end
 
+    // Own resets during memory test accesses, with pixels and record takes at the ports
+    if (test_name == "memtest_modes") begin
+      drive_mode = DRIVE_TRAFFIC;
+      traffic_quiet = 1'b1;
+      memory_reset_transfers();
+      drive_mode = DRIVE_IDLE;
+      repeat (8) @(posedge clk_core);
+    end
+
     // Figures
     if (test_name == "workload") begin
       close_tally();
