diff -ruN a/tb/lenoir_boa_tb.sv b/tb/lenoir_boa_tb.sv
--- tb/lenoir_boa_tb.sv
+++ tb/lenoir_boa_tb.sv
@@ -19,6 +19,19 @@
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
+  localparam int DRAIN_CYCLES = 32;
+  localparam logic [7:0] ID_ADDRESS = 8'h00;
+  localparam int TEST_REGISTERS = 5;          // MEMTEST, MEM_ACCESS, MEM_DATA0 to MEM_DATA2
 
   typedef logic [127:0] expect_lines_t [EXPECT_LINES];
 
@@ -27,10 +40,11 @@
     logic [7:0]  address;
     logic [31:0] data;
     bit          own;
+    bit          poll;
   } access_t;
 
   typedef enum int {RESET_CORE, RESET_REG, RESET_BOTH} reset_kind_t;
-  typedef enum int {DRIVE_FILE, DRIVE_IDLE, DRIVE_TRAFFIC} drive_mode_t;
+  typedef enum int {DRIVE_FILE, DRIVE_IDLE, DRIVE_TRAFFIC, DRIVE_FRAME} drive_mode_t;
 
   // DESIGN PORTS
   logic                        clk_core;
@@ -108,6 +122,8 @@
   int             record_count;
   int             drive_count;
   int             read_count;
+  logic [47:0]    script [SCRIPT_LINES];
+  int             script_count;
 
   // BENCH STATE
   int             mismatches;
@@ -150,6 +166,15 @@
   int             writes_cleared;
   int             restarted_accesses;
   int             status_index;
+  logic [31:0]    poll_value;
+  bit             log_acknowledges;
+  realtime        acknowledge_times [int];    // by access number
+  logic [31:0]    acknowledged_reads [int];
+  int             read_hold_acknowledges;     // counted by the read data hold check where it is bound
+  int             branch_still_cycles;        // counted by the branch clock check where it is bound
+  int             branch_test_cycles;
+  int             branch_shift_cycles;
+  int             shift_cycles;               // scan_en cycles at the end of memtest_modes
 
   assign reg_req = master_req && rst_reg_n;
 
@@ -289,6 +314,31 @@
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
@@ -468,6 +518,8 @@
         end
       end else if (drive_mode == DRIVE_TRAFFIC) begin
         apply_traffic();
+      end else if (drive_mode == DRIVE_FRAME) begin
+        apply_sweep_frame();
       end else begin
         apply_idle();
       end
@@ -724,7 +776,11 @@
     access.address = address;
     access.data = data;
     access.own = own;
+    access.poll = 1'b0;
     access_queue.push_back(access);
+    if (write) begin
+      store_test_write(address, data);
+    end
     if (own) begin
       own_accesses++;
     end
@@ -732,6 +788,20 @@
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
@@ -742,14 +812,19 @@
     logic [15:0] expected;
     logic [67:0] line;
 
+    if (log_acknowledges) begin
+      acknowledge_times[accesses_done] = $realtime;
+      acknowledged_reads[accesses_done] = reg_rdata;
+    end
     if (access.write) begin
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
@@ -1053,6 +1128,745 @@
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
+  bit          test_enabled;          // ENABLE as the queued writes leave it
+  logic [8:0]  access_word;           // MEM_ACCESS as stored
+  logic [47:0] data_word;             // MEM_DATA0 to MEM_DATA2 as stored
+
+  // A write of MEM_ACCESS or MEM_DATA0 to MEM_DATA2 is stored only while ENABLE is set, since their registers take
+  // no clock otherwise. The queue performs accesses in order, so each write counts when it is queued, and a core
+  // reset clears all three.
+  function automatic void store_test_write(logic [7:0] address, logic [31:0] data);
+    if (address == MEMTEST_ADDRESS) begin
+      test_enabled = data[0];
+    end else if (test_enabled && address == MEM_ACCESS_ADDRESS) begin
+      access_word = data[8:0];
+    end else if (test_enabled && address >= MEM_DATA_ADDRESS && address < MEM_DATA_ADDRESS + 8'd3) begin
+      data_word[16 * int'(address - MEM_DATA_ADDRESS) +: 16] = data[15:0];
+    end
+  endfunction
+
+  always @(negedge rst_core_n) begin
+    test_enabled = 1'b0;
+    access_word = '0;
+    data_word = '0;
+  end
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
+      // MEMTEST is clear after the reset, so this test write is not stored and starts nothing
+      void'(queue_access(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b1, test_address(macro, 1)}, 1'b1));
+      void'(queue_access(1'b0, MEM_ACCESS_ADDRESS, 32'(access_word), 1'b1));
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
+  // MEMORY TEST REGISTERS AND READ PATH
+  // These accesses are queued and left to run back to back, each read carrying its expected value,
+  // and the sequence waits only where a read decides what follows.
+  logic [47:0] last_read [MACROS];    // word of each macro's last test read
+  int          drain_reads;
+
+  function automatic logic [31:0] memtest_word(bit enable, int macro, bit active);
+    return {23'd0, active, 5'd0, 2'(macro), enable};
+  endfunction
+
+  // A write is performed at most three clk_reg periods before its acknowledge is seen at the port,
+  // and a read at least two, so this bound holds for every placement of the clock edges.
+  function automatic bit within_drain(int write_id, int read_id);
+    realtime apart;
+
+    apart = acknowledge_times[read_id] - acknowledge_times[write_id] + 2.0 * REG_HALF_PERIOD;
+    return apart < DRAIN_CYCLES * core_period;
+  endfunction
+
+  function automatic void queue_own(logic write, logic [7:0] address, logic [31:0] data);
+    void'(queue_access(write, address, data, 1'b1));
+  endfunction
+
+  function automatic void queue_select(int macro, bit enable);
+    queue_own(1'b1, MEMTEST_ADDRESS, memtest_word(enable, macro, 1'b0));
+    test_selected = macro;
+  endfunction
+
+  function automatic void expect_read_registers(logic [47:0] word);
+    queue_own(1'b0, MEM_READ_LOW_ADDRESS, word[31:0]);
+    queue_own(1'b0, MEM_READ_HIGH_ADDRESS, 32'(word[47:32]));
+  endfunction
+
+  function automatic void test_write_word(logic [7:0] address, logic [47:0] word);
+    for (int part = 0; part < 3; part++) begin
+      queue_own(1'b1, MEM_DATA_ADDRESS + 8'(part), 32'(word[16 * part +: 16]));
+    end
+    queue_own(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b1, address});
+  endfunction
+
+  function automatic void test_read_word(int macro, logic [7:0] address, logic [47:0] word);
+    if (test_selected != macro) queue_select(macro, 1'b1);
+    queue_own(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b0, address});
+    last_read[macro] = word & macro_mask(macro);
+    expect_read_registers(last_read[macro]);
+  endfunction
+
+  function automatic logic [31:0] register_pattern(int pattern, int index);
+    logic [31:0] value;
+
+    value = (pattern == 0 ? 32'hFFFF_5AA6 : 32'h0000_A559) ^ 32'(index * 32'h1111);
+    return index == 0 ? value & ~32'd1 : value;
+  endfunction
+
+  function automatic logic [31:0] register_readback(int index, logic [31:0] value, bit active);
+    case (index)
+      0: return (value & 32'h006) | (active ? 32'h101 : 32'h000);
+      1: return 32'(access_word);
+      default: return 32'(data_word[16 * (index - 2) +: 16]);
+    endcase
+  endfunction
+
+  // Every test register written, then read back, with ENABLE kept as it is. In the mode the
+  // MEM_ACCESS writes start accesses, so the read registers are set again afterwards. Outside it
+  // the other registers keep the values stored in the mode.
+  function automatic void test_register_readback(bit active);
+    for (int pattern = 0; pattern < 2; pattern++) begin
+      for (int index = 0; index < TEST_REGISTERS; index++) begin
+        queue_own(1'b1, MEMTEST_ADDRESS + 8'(index), register_pattern(pattern, index) | (index == 0 ? 32'(active) : 32'd0));
+      end
+      for (int index = 0; index < TEST_REGISTERS; index++) begin
+        queue_own(1'b0, MEMTEST_ADDRESS + 8'(index), register_readback(index, register_pattern(pattern, index), active));
+      end
+    end
+    test_selected = int'(register_readback(0, register_pattern(1, 0), 1'b0) >> 1);
+  endfunction
+
+  function automatic void reset_value_reads();
+    for (int index = 0; index < TEST_REGISTERS; index++) begin
+      queue_own(1'b0, MEMTEST_ADDRESS + 8'(index), 32'd0);
+    end
+    for (int macro = MACROS - 1; macro >= 0; macro--) begin
+      queue_select(macro, 1'b0);
+      queue_own(1'b0, MEMTEST_ADDRESS, memtest_word(1'b0, macro, 1'b0));
+      expect_read_registers(48'd0);
+    end
+  endfunction
+
+  // Reads right behind a test read, so that each lands while the merge of the read before is recent
+  function automatic void back_to_back_reads(int macro, logic [7:0] address, logic [47:0] word);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [39:0] id_entry;
+
+    low = word[31:0];
+    high = 32'(word[47:32]);
+    id_entry = reset_value(0);
+    queue_own(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b0, address});
+    queue_own(1'b0, MEM_READ_LOW_ADDRESS, low);
+    queue_own(1'b0, MEM_READ_HIGH_ADDRESS, high);
+    queue_own(1'b0, MEM_ACCESS_ADDRESS, {23'd0, 1'b0, address});
+    queue_own(1'b0, MEM_READ_LOW_ADDRESS, low);
+    queue_own(1'b0, ID_ADDRESS, id_entry[31:0]);
+    queue_own(1'b0, MEM_READ_HIGH_ADDRESS, high);
+    queue_own(1'b0, MEMTEST_ADDRESS, memtest_word(1'b1, macro, 1'b1));
+    queue_own(1'b0, MEM_READ_LOW_ADDRESS, low);
+    queue_own(1'b0, MEM_DATA_ADDRESS, 32'(data_word[15:0]));
+    queue_own(1'b0, MEM_READ_HIGH_ADDRESS, high);
+    queue_own(1'b0, MEM_DATA_ADDRESS + 8'd2, 32'(data_word[47:32]));
+    last_read[macro] = word;
+  endfunction
+
+  // The MEMTEST writes go out back to back, the last with ENABLE set, with one read right behind
+  // them that must fall inside the drain. MEMTEST is then polled until ACTIVE rises.
+  task automatic enter_after_drain(int macro, bit enables [$], logic [7:0] early_address);
+    int          set_id;
+    int          id;
+    int          polls;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    wait_master_idle();
+    log_acknowledges = 1'b1;
+    foreach (enables[index]) begin
+      set_id = queue_access(1'b1, MEMTEST_ADDRESS, memtest_word(enables[index], macro, 1'b0), 1'b1);
+    end
+    test_selected = macro;
+    id = queue_poll(early_address);
+    polls = 0;
+    do begin
+      wait_master_idle();
+      value = acknowledged_reads[id];
+      if (polls == 0) begin
+        expected = early_address == MEMTEST_ADDRESS ? memtest_word(1'b1, macro, 1'b0) : 32'd0;
+        if (!within_drain(set_id, id)) begin
+          mismatch($sformatf("read of register %h acknowledged %.1f ns after the ENABLE write, too late to fall inside the drain",
+                             early_address, acknowledge_times[id] - acknowledge_times[set_id]));
+        end else if (value != expected) begin
+          mismatch($sformatf("register %h read %h less than %0d cycles after the write that set ENABLE (%0d MEMTEST writes), expected %h",
+                             early_address, value, DRAIN_CYCLES, enables.size(), expected));
+        end
+        drain_reads++;
+        value = 32'd0;
+      end else begin
+        if (value[2:0] != memtest_word(1'b1, macro, 1'b0)) begin
+          mismatch($sformatf("MEMTEST read %h after ENABLE and SELECT %0d were written", value, macro));
+        end
+        if (value[8] && within_drain(set_id, id)) begin
+          mismatch($sformatf("ACTIVE high less than %0d cycles after the write that set ENABLE (%0d MEMTEST writes)",
+                             DRAIN_CYCLES, enables.size()));
+        end
+      end
+      polls++;
+      id = value[8] ? id : queue_poll(MEMTEST_ADDRESS);
+    end while (!value[8] && polls <= ACTIVE_POLLS);
+    if (!value[8]) begin
+      stop_failed($sformatf("ACTIVE still low after %0d reads of MEMTEST", polls - 1));
+    end
+    $display("ACTIVE read high %0d clk_core cycles after the acknowledge of the ENABLE write (%0d MEMTEST writes)",
+             int'((acknowledge_times[id] - acknowledge_times[set_id]) / core_period), enables.size());
+    log_acknowledges = 1'b0;
+    acknowledge_times.delete();
+    acknowledged_reads.delete();
+  endtask
+
+  task automatic memory_test_registers();
+    logic [7:0]  address [MACROS];
+    logic [47:0] word [MACROS];
+    int          order [6] = '{2, 0, 3, 1, 1, 2};
+
+    drain_reads = 0;
+    for (int macro = 0; macro < MACROS; macro++) begin
+      address[macro] = 8'(40 + 53 * macro);
+      word[macro] = (random_word(macro) | 48'h0100_0010_0001) & macro_mask(macro);
+    end
+
+    // Outside the mode
+    queue_own(1'b1, MEMTEST_ADDRESS, 32'd0);
+    test_register_readback(1'b0);
+    for (int macro = 0; macro < MACROS; macro++) begin
+      queue_select(macro, 1'b0);
+      expect_read_registers(48'd0);
+    end
+
+    // Entry, read-back in the mode, then a known word in each read register
+    enter_after_drain(0, '{1'b1}, MEM_READ_LOW_ADDRESS);
+    test_register_readback(1'b1);
+    for (int macro = 0; macro < MACROS; macro++) begin
+      queue_select(macro, 1'b1);
+      test_write_word(address[macro], word[macro]);
+      test_write_word(address[macro] + 8'd1, ~word[macro]);
+      test_read_word(macro, address[macro], word[macro]);
+      test_write_word(address[macro] + 8'd2, ~word[macro]);
+      expect_read_registers(last_read[macro]);
+    end
+
+    // SELECT changed with no access between
+    foreach (order[index]) begin
+      queue_select(order[index], 1'b1);
+      queue_own(1'b0, MEMTEST_ADDRESS, memtest_word(1'b1, order[index], 1'b1));
+      expect_read_registers(last_read[order[index]]);
+    end
+
+    // Writes of the read-only registers are ignored
+    queue_own(1'b1, MEM_READ_LOW_ADDRESS, 32'hFFFF_FFFF);
+    queue_own(1'b1, MEM_READ_HIGH_ADDRESS, 32'hFFFF_FFFF);
+    expect_read_registers(last_read[test_selected]);
+    queue_own(1'b0, MEMTEST_ADDRESS, memtest_word(1'b1, test_selected, 1'b1));
+    for (int part = 0; part < 3; part++) begin
+      queue_own(1'b0, MEM_DATA_ADDRESS + 8'(part), 32'(data_word[16 * part +: 16]));
+    end
+
+    // Back-to-back reads on the one-cycle merge
+    for (int macro = MACROS - 1; macro >= 0; macro--) begin
+      queue_select(macro, 1'b1);
+      back_to_back_reads(macro, address[macro] + 8'd1, ~word[macro] & macro_mask(macro));
+    end
+
+    // Leaving the mode: zero from the first read on
+    queue_select(1, 1'b0);
+    expect_read_registers(48'd0);
+    queue_own(1'b0, MEMTEST_ADDRESS, memtest_word(1'b0, 1, 1'b0));
+
+    // A test write while ENABLE is clear is not stored and starts nothing
+    test_write_word(address[1], 48'h0F0F_F0F0_3C3C);
+    queue_own(1'b0, MEM_ACCESS_ADDRESS, 32'(access_word));
+
+    // Re-entry: zero inside the drain, then the words of the last test reads
+    enter_after_drain(1, '{1'b1}, MEM_READ_HIGH_ADDRESS);
+    for (int macro = 0; macro < MACROS; macro++) begin
+      queue_select(macro, 1'b1);
+      expect_read_registers(last_read[macro]);
+    end
+    test_read_word(1, address[1], word[1]);
+
+    // ENABLE cleared and set again at once, and set, cleared inside the drain and set again
+    enter_after_drain(2, '{1'b0, 1'b1}, MEMTEST_ADDRESS);
+    expect_read_registers(last_read[2]);
+    queue_select(3, 1'b0);
+    enter_after_drain(3, '{1'b1, 1'b0, 1'b1}, MEMTEST_ADDRESS);
+    expect_read_registers(last_read[3]);
+    enter_after_drain(0, '{1'b0, 1'b1}, MEM_READ_LOW_ADDRESS);
+    expect_read_registers(last_read[0]);
+
+    // After a core reset, as before the mode was first entered
+    queue_own(1'b1, MEMTEST_ADDRESS, 32'd0);
+    wait_master_idle();
+    pulse_reset(RESET_CORE);
+    reset_value_reads();
+    wait_master_idle();
+    $display("memory test registers: %0d reads inside the drain after ENABLE was set", drain_reads);
+  endtask
+
+  // SWEEP OVER THE RISE OF ACTIVE
+  // A frame whose last pixel meets the ENABLE write holds ACTIVE low until its pass ends, so ACTIVE rises a fixed
+  // number of clk_core cycles after the frame. Each frame starts a set delay after a clk_core edge at one fixed
+  // phase of clk_reg, and its first read is launched on a fixed clk_reg edge after that clk_core edge, so each
+  // cycle of delay moves the read exactly one clk_core cycle earlier against the rise.
+  localparam int SWEEP_WIDTH = 140;
+  localparam int SWEEP_GROUPS = (20 + LANES - 1) / LANES;
+  localparam int SWEEP_ROWS = SWEEP_GROUPS * LANES;
+  localparam int SWEEP_POINTS = 20;               // clk_core cycles of the window
+  localparam int SWEEP_LEAD = 6;                  // cycles from launch edge to read, less those from update to rise
+  localparam logic [7:0] SWEEP_ADDRESS = 8'd255;  // above the frame's rows
+  localparam int PHASE_LIMIT = 1000;
+  localparam real PHASE_TOLERANCE = 0.05;         // ns, half the step between the phases of the two clocks
+
+  int          reg_edges;
+  realtime     reg_edge_time;
+  int          sweep_column;
+  int          sweep_group;
+  bit          sweep_frame_ended;
+  bit          sweep_watch;
+  logic [47:0] sweep_entry;                       // bank entry of the frame's last row, from the profile port
+  bit          sweep_entry_seen;
+  int          sweep_update_cycle;
+  realtime     sweep_update_time;
+  realtime     sweep_phase;
+  int          sweep_zero;
+  int          sweep_word;
+
+  always @(posedge clk_reg) begin
+    reg_edges++;
+    reg_edge_time = $realtime;
+  end
+
+  always @(negedge clk_core) begin
+    if (sweep_watch && prof_valid && int'(prof_data[55:48]) == SWEEP_ROWS - 1) begin
+      sweep_entry = prof_data[47:0];
+      sweep_entry_seen = 1'b1;
+    end
+    if (sweep_watch && drv_valid) begin
+      sweep_update_cycle = cycle;
+      sweep_update_time = $realtime;
+    end
+  end
+
+  // Row 0 of the jet in every row, so the last row has a pair and the pass finds no drop
+  function automatic void apply_sweep_frame();
+    apply_idle();
+    if (sweep_group < SWEEP_GROUPS) begin
+      pix_valid = 1'b1;
+      pix_frame_first = sweep_group == 0 && sweep_column == 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        pix_data[PIXEL_BITS*lane +: PIXEL_BITS] = jet_pixel(0, sweep_column);
+      end
+      sweep_column++;
+      if (sweep_column == SWEEP_WIDTH) begin
+        pix_row_last = 1'b1;
+        sweep_column = 0;
+        sweep_group++;
+        if (sweep_group == SWEEP_GROUPS) begin
+          pix_frame_last = 1'b1;
+          sweep_frame_ended = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  // Test word in both read registers
+  task automatic prime_banks(logic [47:0] word);
+    enter_memory_test(0);
+    for (int part = 0; part < 3; part++) begin
+      queue_own(1'b1, MEM_DATA_ADDRESS + 8'(part), 32'(word[16 * part +: 16]));
+    end
+    for (int bank = 0; bank < 2; bank++) begin
+      if (bank != 0) queue_select(bank, 1'b1);
+      queue_own(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b1, SWEEP_ADDRESS});
+      queue_own(1'b1, MEM_ACCESS_ADDRESS, {23'd0, 1'b0, SWEEP_ADDRESS});
+    end
+    queue_own(1'b1, MEMTEST_ADDRESS, 32'd0);
+    wait_master_idle();
+  endtask
+
+  task automatic wait_sweep_phase();
+    int waited;
+
+    waited = 0;
+    do begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > PHASE_LIMIT) begin
+        stop_failed($sformatf("no clk_core edge %.2f ns after a clk_reg edge within %0d cycles", sweep_phase, PHASE_LIMIT));
+      end
+    end while ($realtime - reg_edge_time < sweep_phase - PHASE_TOLERANCE ||
+               $realtime - reg_edge_time > sweep_phase + PHASE_TOLERANCE);
+  endtask
+
+  function automatic logic [31:0] logged_read(int id);
+    if (!acknowledged_reads.exists(id)) begin
+      stop_failed($sformatf("no acknowledge logged for access %0d of the sweep", id));
+    end
+    return acknowledged_reads[id];
+  endfunction
+
+  // Selected word
+  task automatic read_selected_word(output logic [47:0] word);
+    int          low;
+    int          high;
+    logic [31:0] high_value;
+
+    log_acknowledges = 1'b1;
+    low = queue_poll(MEM_READ_LOW_ADDRESS);
+    high = queue_poll(MEM_READ_HIGH_ADDRESS);
+    wait_master_idle();
+    high_value = logged_read(high);
+    word = {high_value[15:0], logged_read(low)};
+    log_acknowledges = 1'b0;
+    acknowledge_times.delete();
+    acknowledged_reads.delete();
+  endtask
+
+  // The reads are queued just after clk_reg edge launch_edges, counted from the phase edge, and a frame with no
+  // launch edge only gives its update time and entry.
+  task automatic sweep_frame(int delay, int selected, int launch_edges, logic [7:0] first, logic [7:0] second,
+                             output logic [31:0] values [2],
+                             output int update_cycles, output real request_cycles);
+    int      start_edges;
+    int      start_cycle;
+    int      ids [2];
+    realtime request_time;
+
+    wait_sweep_phase();
+    start_edges = reg_edges;
+    start_cycle = cycle + 1;
+    repeat (delay) @(posedge clk_core);
+    sweep_column = 0;
+    sweep_group = 0;
+    sweep_frame_ended = 1'b0;
+    sweep_entry_seen = 1'b0;
+    sweep_update_cycle = -1;
+    sweep_watch = 1'b1;
+    drive_mode = DRIVE_FRAME;
+    wait (sweep_frame_ended);
+    drive_mode = DRIVE_IDLE;
+    queue_own(1'b1, MEMTEST_ADDRESS, memtest_word(1'b1, selected, 1'b0));
+
+    request_time = 0.0;
+    if (launch_edges > 0) begin
+      wait (reg_edges >= start_edges + launch_edges);
+      #1;
+      if (reg_edges != start_edges + launch_edges || !master_idle()) begin
+        stop_failed($sformatf("the sweep reads could not start on clk_reg edge %0d after the phase edge", launch_edges));
+      end
+      log_acknowledges = 1'b1;
+      ids[0] = queue_poll(first);
+      ids[1] = queue_poll(second);
+      wait (accesses_started > ids[0]);
+      request_time = access_start_time;
+      wait_master_idle();
+      values[0] = logged_read(ids[0]);
+      values[1] = logged_read(ids[1]);
+      log_acknowledges = 1'b0;
+      acknowledge_times.delete();
+      acknowledged_reads.delete();
+    end
+
+    wait (sweep_update_cycle >= 0);
+    repeat (4) @(posedge clk_core);
+    sweep_watch = 1'b0;
+    if (!sweep_entry_seen) begin
+      stop_failed($sformatf("no profile word of row %0d from the sweep frame", SWEEP_ROWS - 1));
+    end
+    update_cycles = sweep_update_cycle - start_cycle;
+    request_cycles = (request_time - sweep_update_time) / core_period;
+  endtask
+
+  function automatic bit judge_sweep_read(logic [7:0] address, logic [31:0] value, logic [31:0] word, real request_cycles);
+    string name;
+
+    if (value == 32'd0) begin
+      sweep_zero++;
+      return 1'b0;
+    end else if (value == word) begin
+      sweep_word++;
+      return 1'b1;
+    end
+    name = address == MEM_READ_LOW_ADDRESS ? "MEM_READ_LOW" : "MEM_READ_HIGH";
+    mismatch($sformatf("%s read %h around the rise of ACTIVE, neither zero nor the last read word's %h (first read requested %.1f clk_core cycles after the drive update)",
+                       name, value, word, request_cycles));
+    return 1'b0;
+  endfunction
+
+  task automatic active_rise_sweep();
+    logic [47:0] primed;
+    logic [47:0] word;
+    logic [47:0] bank_words [2];
+    logic [31:0] values [2];
+    logic [31:0] halves [2];
+    logic [7:0]  first;
+    logic [7:0]  second;
+    int          tracked;
+    int          update_cycles;
+    int          calibration_cycles;
+    int          launch_edges;
+    real         request_cycles;
+    real         earliest;
+    real         latest;
+    string       outcomes [2];
+
+    sweep_zero = 0;
+    sweep_word = 0;
+
+    // Calibration frame
+    primed = 48'h5A5A_C3C3_0FF0;
+    prime_banks(primed);
+    @(posedge clk_core);
+    sweep_phase = $realtime - reg_edge_time;
+    sweep_frame(0, 0, 0, MEM_READ_LOW_ADDRESS, MEM_READ_HIGH_ADDRESS, values, calibration_cycles, request_cycles);
+    word = sweep_entry;
+    if (word[31:0] == 32'd0 || word[47:32] == 16'd0 || word == primed) begin
+      stop_failed($sformatf("the sweep frame's last entry %h cannot be told from zero or the test word", word));
+    end
+    enter_memory_test(0);
+    read_selected_word(bank_words[0]);
+    queue_select(1, 1'b1);
+    read_selected_word(bank_words[1]);
+    queue_own(1'b1, MEMTEST_ADDRESS, 32'd0);
+    if (bank_words[0] == word && bank_words[1] == primed) begin
+      tracked = 0;
+    end else if (bank_words[0] == primed && bank_words[1] == word) begin
+      tracked = 1;
+    end else begin
+      stop_failed($sformatf("after the calibration frame the banks read %h and %h, expected its last entry %h in one and the test word %h in the other",
+                            bank_words[0], bank_words[1], word, primed));
+    end
+
+    // Launch edge for the middle point near the rise
+    launch_edges = int'($floor(((calibration_cycles + SWEEP_POINTS / 2 - SWEEP_LEAD) * core_period + sweep_phase)
+                               / (2.0 * REG_HALF_PERIOD)));
+    outcomes[0] = "";
+    outcomes[1] = "";
+    earliest = 1.0e9;
+    latest = -1.0e9;
+
+    // Each frame swaps the banks, and its pass reads the bank selected for the sweep. Priming with the inverted
+    // entry leaves that bank's read registers of bits 47 and 45:32 unlike the entry until ACTIVE rises.
+    primed = ~word;
+    for (int point = 0; point < 2 * SWEEP_POINTS; point++) begin
+      int delay;
+
+      delay = point / 2;
+      first = point % 2 == 0 ? MEM_READ_HIGH_ADDRESS : MEM_READ_LOW_ADDRESS;
+      second = point % 2 == 0 ? MEM_READ_LOW_ADDRESS : MEM_READ_HIGH_ADDRESS;
+      tracked = 1 - tracked;
+      prime_banks(primed);
+      sweep_frame(delay, tracked, launch_edges, first, second, values, update_cycles, request_cycles);
+      if (sweep_entry != word || update_cycles != calibration_cycles + delay) begin
+        mismatch($sformatf("sweep frame %0d gave the entry %h and its update %0d cycles after the phase edge, expected %h and %0d",
+                           point, sweep_entry, update_cycles, word, calibration_cycles + delay));
+      end
+      earliest = request_cycles < earliest ? request_cycles : earliest;
+      latest = request_cycles > latest ? request_cycles : latest;
+      halves[0] = point % 2 == 0 ? 32'(word[47:32]) : word[31:0];
+      halves[1] = point % 2 == 0 ? word[31:0] : 32'(word[47:32]);
+      outcomes[point % 2] = {judge_sweep_read(first, values[0], halves[0], request_cycles) ? "1" : "0", outcomes[point % 2]};
+      void'(judge_sweep_read(second, values[1], halves[1], request_cycles));
+      queue_own(1'b1, MEMTEST_ADDRESS, 32'd0);
+      wait_master_idle();
+    end
+
+    $display("ACTIVE rise sweep: first read requested %.1f to %.1f clk_core cycles after the drive update, in that order HIGH first %s, LOW first %s (0 zero, 1 word)",
+             earliest, latest, outcomes[0], outcomes[1]);
+    $display("ACTIVE rise sweep: %0d reads returned zero and %0d the last read word %h", sweep_zero, sweep_word, word);
+    if (sweep_zero == 0 || sweep_word == 0) begin
+      mismatch($sformatf("the sweep over the rise of ACTIVE gave %0d reads of zero and %0d of the word, expected some of each",
+                         sweep_zero, sweep_word));
+    end
+  endtask
+
   // WATCHDOG
   always @(posedge clk_core) begin
     if (driver_on && cycle > watchdog_cycles) begin
@@ -1097,6 +1911,15 @@
     shadow_before_reset = shadow;
     watch_releases = 1'b0;
     transfer_cycles = 0;
+    poll_value = 32'd0;
+    log_acknowledges = 1'b0;
+    test_enabled = 1'b0;
+    access_word = '0;
+    data_word = '0;
+    read_hold_acknowledges = 0;
+    branch_still_cycles = 0;
+    branch_test_cycles = 0;
+    branch_shift_cycles = 0;
     writes_kept = 0;
     writes_cleared = 0;
     restarted_accesses = 0;
@@ -1135,6 +1958,9 @@
     traffic_force_image = 1'b0;
     traffic_image_ends = 0;
     status_index = 0;
+    reg_edges = 0;
+    reg_edge_time = 0.0;
+    sweep_watch = 1'b0;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
@@ -1143,9 +1969,12 @@
     if (!$value$plusargs("cases=%s", cases_root)) begin
       cases_root = "tests/cases";
     end
+    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
+      shift_cycles = 0;
+    end
     case_folder = {cases_root, "/", test_name, "/"};
     load_cases();
-    watchdog_cycles = stimulus_count + TAIL_LIMIT + OWN_PHASE_CYCLES;
+    watchdog_cycles = stimulus_count + TAIL_LIMIT + OWN_PHASE_CYCLES + script_count * SCRIPT_ACCESS_CYCLES + shift_cycles;
 
     // Power-up. The clocks run with both resets high for a few cycles first, because a reset
     // synchronizer that starts low gives its registers no falling edge to reset on.
@@ -1156,6 +1985,10 @@
     #100;
     powerup_reset = 1'b0;
     repeat (20) @(posedge clk_core);
+    if (test_name == "march") begin
+      reset_value_reads();
+      wait_master_idle();
+    end
     file_checks = 1'b1;
     driver_on = 1'b1;
 
@@ -1167,6 +2000,9 @@
     wait (file_applied);
     drive_mode = DRIVE_IDLE;
     watch_releases = 1'b0;
+    if (script_count > 0) begin
+      play_script();
+    end
 
     // Idle tail for late outputs
     begin
@@ -1195,6 +2031,28 @@
       repeat (8) @(posedge clk_core);
     end
 
+    // Own resets during memory test accesses, with pixels and record takes at the ports
+    if (test_name == "memtest_modes") begin
+      drive_mode = DRIVE_TRAFFIC;
+      traffic_quiet = 1'b1;
+      memory_reset_transfers();
+      drive_mode = DRIVE_IDLE;
+      memory_test_registers();
+      active_rise_sweep();
+      repeat (8) @(posedge clk_core);
+
+      // Shift with the test idle, which the branch clock check must see running. scan_en moves just after a
+      // rising edge, as ENABLE does.
+      if (shift_cycles > 0) begin
+        #1;
+        scan_en = 1'b1;
+        repeat (shift_cycles) @(posedge clk_core);
+        #1;
+        scan_en = 1'b0;
+        repeat (8) @(posedge clk_core);
+      end
+    end
+
     // Figures
     if (test_name == "workload") begin
       close_tally();
@@ -1215,6 +2073,17 @@
       $display("own transfers: %0d writes kept and %0d cleared by a reset in mid-transfer, %0d restarted after a port reset",
                writes_kept, writes_cleared, restarted_accesses);
     end
+    if (read_hold_acknowledges != 0) begin
+      $display("read data hold: held through %0d acknowledges", read_hold_acknowledges);
+    end else begin
+      $display("note: read data hold check not bound in this run");
+    end
+    if (branch_still_cycles + branch_test_cycles + branch_shift_cycles != 0) begin
+      $display("branch clock: still in %0d cycles, running in %0d cycles of the test and %0d of shift",
+               branch_still_cycles, branch_test_cycles, branch_shift_cycles);
+    end else begin
+      $display("note: branch clock check not bound in this run");
+    end
     $display("checked %0d profile words, %0d records, %0d drive updates, %0d reads, %0d own register accesses in %0d cycles",
              profile_index, record_index, drive_index, read_index, own_accesses, cycle + 1);
     if (mismatches != 0) begin
@@ -1225,3 +2094,84 @@
   end
 
 endmodule
+
+// The core's read data holding register must not change while reg_port's synchronized acknowledge
+// is high. An acknowledge copy that a port reset sets arms nothing until it has been low. Sign-off
+// does not let the bench reach inside the design, so this check is bound into reg_port only by the
+// assertions check (make assertions), on its own copies of the RTL.
+module read_hold_check (
+  input logic        rst_n,
+  input logic        ack_seen,
+  input logic [31:0] core_rdata
+);
+  logic armed;
+  logic ack_before;
+
+  always @(ack_seen or rst_n) begin
+    if (!rst_n) begin
+      armed = 1'b0;
+      ack_before = 1'b1;
+    end else begin
+      if (ack_seen && !ack_before) begin
+        armed = 1'b1;
+        lenoir_boa_tb.read_hold_acknowledges++;
+      end
+      if (!ack_seen) begin
+        armed = 1'b0;
+      end
+      ack_before = ack_seen;
+    end
+  end
+
+  always @(core_rdata) begin
+    read_hold : assert (!armed)
+      else $error("read_hold: core_rdata changed to %h while reg_port's synchronized acknowledge was high", core_rdata);
+  end
+endmodule
+
+// The memory test's branch clock must rise in a core clock cycle exactly when ENABLE or scan_en was high before
+// the rising edge. Both move only just after a rising edge, so they are sampled on the falling edge before it,
+// and the cycle is judged on the falling edge after it. Cycles before the first core reset and those that a core
+// reset meets are not judged. Like the read data hold check, this is bound into memory_test only by the
+// assertions check.
+module branch_clock_check (
+  input logic clk,
+  input logic rst_n,
+  input logic scan_en,
+  input logic enable,
+  input logic test_clock
+);
+  int edges;
+  bit reset_seen;
+  bit armed;
+  bit enable_before;
+  bit scan_before;
+
+  always @(posedge test_clock) begin
+    edges++;
+  end
+
+  always @(negedge rst_n) begin
+    reset_seen = 1'b1;
+    armed = 1'b0;
+  end
+
+  always @(negedge clk) begin
+    if (armed && rst_n) begin
+      branch_clock : assert (edges == int'(enable_before || scan_before))
+        else $error("branch_clock: test_clock rose %0d times in a cycle with ENABLE %b and scan_en %b before its edge",
+                    edges, enable_before, scan_before);
+      if (scan_before) begin
+        lenoir_boa_tb.branch_shift_cycles++;
+      end else if (enable_before) begin
+        lenoir_boa_tb.branch_test_cycles++;
+      end else begin
+        lenoir_boa_tb.branch_still_cycles++;
+      end
+    end
+    edges = 0;
+    enable_before = enable;
+    scan_before = scan_en;
+    armed = rst_n && reset_seen;
+  end
+endmodule
