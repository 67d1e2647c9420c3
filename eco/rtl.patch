diff -ruN a/rtl/lenoir_boa.sv b/rtl/lenoir_boa.sv
--- rtl/lenoir_boa.sv
+++ rtl/lenoir_boa.sv
@@ -63,6 +63,36 @@
     .rst_out_n (reg_rst_n)
   );
 
+  // MEMORY TEST SIGNALS
+  logic        test_hold;
+  logic        pixel_abort;     // pix_abort, or the pixel port closed for the memory test
+  logic        perform;
+  logic        access_write;
+  logic [7:0]  access_address;
+  logic [15:0] access_data;
+  logic [31:0] read_extra;
+  logic        bist_clock;
+  logic        test_clock;
+  logic        test_active;
+  logic [3:0]  test_enable;
+  logic        test_write;
+  logic        test_read;
+  logic [7:0]  test_address;
+  logic [47:0] test_data;
+  logic [3:0]  read_select;
+  logic        capture_enable;
+  logic [47:0] bank_a_read;
+  logic [47:0] bank_b_read;
+  logic [63:0] queue_read;
+  logic [47:0] macro_word;
+  logic [8:0]  fetch_pointer;
+  logic [8:0]  commit_pointer;
+  logic        read_request;
+  logic        flight_macro;
+  logic        flight_capture;
+
+  assign pixel_abort = pix_abort | test_hold;
+
   // REGISTER PORT AND FILE
   logic        core_req;
   logic        core_ack;
@@ -110,7 +140,7 @@
     if (!core_rst_n) begin
       frame_start <= 1'b0;
     end else begin
-      frame_start <= pix_valid & pix_frame_first & ~pix_abort;
+      frame_start <= pix_valid & pix_frame_first & ~pixel_abort;
     end
   end
 
@@ -138,7 +168,12 @@
     .drv_amplitude    (drv_amplitude),
     .threshold        (threshold),
     .start_center     (start_center),
-    .pending_settings (pending_settings)
+    .pending_settings (pending_settings),
+    .perform          (perform),
+    .access_write     (access_write),
+    .access_address   (access_address),
+    .access_data      (access_data),
+    .read_extra       (read_extra)
   );
 
   // ROW LANES
@@ -163,7 +198,7 @@
 
     clock_gate u_lane_gate (
       .clk       (clk_core),
-      .enable    (lane_busy[lane] | pix_valid | pix_abort),
+      .enable    (lane_busy[lane] | pix_valid | pixel_abort),
       .scan_en   (scan_en),
       .gated_clk (lane_clk)
     );
@@ -176,7 +211,7 @@
       .pix_row_last    (pix_row_last),
       .pix_frame_first (pix_frame_first),
       .pix_frame_last  (pix_frame_last),
-      .pix_abort       (pix_abort),
+      .pix_abort       (pixel_abort),
       .threshold       (threshold),
       .start_center    (start_center),
       .center          (center),
@@ -278,7 +313,20 @@
     .result_breakoff  (result_breakoff),
     .result_drops     (result_drops),
     .result_necks     (result_necks),
-    .result_neck_min  (result_neck_min)
+    .result_neck_min  (result_neck_min),
+    .scan_en          (scan_en),
+    .bist_clock       (bist_clock),
+    .test_clock       (test_clock),
+    .test_active      (test_active),
+    .capture_enable   (capture_enable),
+    .test_enable      (test_enable[1:0]),
+    .test_write       (test_write),
+    .test_read        (test_read),
+    .test_address     (test_address),
+    .test_data        (test_data),
+    .read_select      (read_select[1:0]),
+    .bank_a_read      (bank_a_read),
+    .bank_b_read      (bank_b_read)
   );
 
   clock_gate u_tracking_gate (
@@ -333,8 +381,56 @@
     .rec_valid    (rec_valid),
     .rec_data     (rec_data),
     .rec_ready    (rec_ready),
-    .queue_level  (queue_level),
-    .rolled_back  (rolled_back)
+    .queue_level    (queue_level),
+    .rolled_back    (rolled_back),
+    .bist_clock     (bist_clock),
+    .test_active    (test_active),
+    .test_enable    (test_enable[3:2]),
+    .test_write     (test_write),
+    .test_read      (test_read),
+    .test_address   (test_address),
+    .test_data      (test_data[31:0]),
+    .read_select    (read_select[3:2]),
+    .queue_read     (queue_read),
+    .fetch_pointer  (fetch_pointer),
+    .commit_pointer (commit_pointer),
+    .read_request   (read_request),
+    .flight_macro   (flight_macro),
+    .flight_capture (flight_capture)
+  );
+
+  // MEMORY TEST
+  // Each read register is gated with its select beside its macro, so only the selected word, or zero outside the
+  // mode, runs along the macro row to the register file.
+  assign macro_word = bank_a_read | bank_b_read | {16'd0, queue_read[31:0]} | {16'd0, queue_read[63:32]};
+
+  memory_test u_memtest (
+    .clk            (clk_core),
+    .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
+    .perform        (perform),
+    .access_write   (access_write),
+    .access_address (access_address),
+    .access_data    (access_data),
+    .read_extra     (read_extra),
+    .pass_busy      (pass_busy),
+    .fetch_pointer  (fetch_pointer),
+    .commit_pointer (commit_pointer),
+    .read_request   (read_request),
+    .flight_macro   (flight_macro),
+    .flight_capture (flight_capture),
+    .hold_pixels    (test_hold),
+    .read_select    (read_select),
+    .capture_enable (capture_enable),
+    .macro_word     (macro_word),
+    .bist_clock     (bist_clock),
+    .test_clock     (test_clock),
+    .test_active    (test_active),
+    .test_enable    (test_enable),
+    .test_write     (test_write),
+    .test_read      (test_read),
+    .test_address   (test_address),
+    .test_data      (test_data)
   );
 
   // DRIVE UPDATE
diff -ruN a/rtl/memory_test.sv b/rtl/memory_test.sv
--- rtl/memory_test.sv
+++ rtl/memory_test.sv
@@ -0,0 +1,242 @@
+// Memory test mode: register access to every word of the four macros through their BIST ports.
+module memory_test (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  // REGISTER ACCESS
+  input  logic        perform,
+  input  logic        access_write,
+  input  logic [7:0]  access_address,
+  input  logic [15:0] access_data,
+  output logic [31:0] read_extra,       // zero outside the cycle after a read of a test register
+
+  // BLOCK STATE
+  input  logic        pass_busy,
+  input  logic [8:0]  fetch_pointer,
+  input  logic [8:0]  commit_pointer,
+  input  logic        read_request,
+  input  logic        flight_macro,
+  input  logic        flight_capture,
+  output logic        hold_pixels,
+
+  // READ REGISTERS BESIDE THE MACROS
+  output logic [3:0]  read_select,      // bank A, bank B, queue low, queue high
+  output logic        capture_enable,   // the gate of the read registers that only the test reads
+  input  logic [47:0] macro_word,       // the selected read register, zero outside the mode
+
+  // BIST PORTS
+  output logic        bist_clock,
+  output logic        test_clock,       // the branch clock: runs while ENABLE is set, and in shift
+  output logic        test_active,
+  output logic [3:0]  test_enable,      // bank A, bank B, queue low, queue high
+  output logic        test_write,
+  output logic        test_read,
+  output logic [7:0]  test_address,
+  output logic [47:0] test_data
+);
+
+  // ADDRESSES
+  localparam logic [7:0] ADDR_MEMTEST       = 8'h18;
+  localparam logic [7:0] ADDR_MEM_ACCESS    = 8'h19;
+  localparam logic [7:0] ADDR_MEM_DATA0     = 8'h1A;
+  localparam logic [7:0] ADDR_MEM_DATA1     = 8'h1B;
+  localparam logic [7:0] ADDR_MEM_DATA2     = 8'h1C;
+  localparam logic [7:0] ADDR_MEM_READ_LOW  = 8'h1D;
+  localparam logic [7:0] ADDR_MEM_READ_HIGH = 8'h1E;
+
+  // A frame whose last pixel meets the ENABLE write swaps at most LANES + 12 cycles later.
+  localparam logic [4:0] DRAIN_CYCLES = 5'd31;
+
+  // CLOCK GATES
+  // ENABLE, SELECT and the read-back flag take their clock through the entry gate, on the core clock. It is open
+  // while ENABLE is set, in the cycle of a register access to 0x18 to 0x1E and in the cycle after a read of one,
+  // so that the write that sets ENABLE, and any access while it is clear, finds these registers clocked.
+  // Every other test register, and the gate of the read registers beside the macros, takes its clock through the
+  // branch gate, which is open only while ENABLE is set, so that the test's clock network is still while the test
+  // is idle. Both gates are open in shift.
+  logic enable;
+  logic merge;
+  logic own_access;
+  logic entry_clock;
+
+  assign own_access = perform && access_address >= ADDR_MEMTEST && access_address <= ADDR_MEM_READ_HIGH;
+
+  clock_gate u_entry_gate (
+    .clk       (clk),
+    .enable    (enable || own_access || merge),
+    .scan_en   (scan_en),
+    .gated_clk (entry_clock)
+  );
+
+  clock_gate u_branch_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (test_clock)
+  );
+
+  // The macros' BIST clock runs while ENABLE is set, from before ACTIVE rises until it has fallen, so that the
+  // port change-over finds both clocks running.
+  clock_gate u_bist_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (bist_clock)
+  );
+
+  // REGISTERS
+  logic [1:0] select;
+  logic [4:0] drain;
+  logic       enable_next;
+  logic       queue_idle;
+  logic       write_access;
+  logic       start;
+
+  assign write_access = perform && access_write;
+  assign start = write_access && access_address == ADDR_MEM_ACCESS && test_active;
+  assign enable_next = (write_access && access_address == ADDR_MEMTEST) ? access_data[0] : enable;
+  assign queue_idle = fetch_pointer == commit_pointer && !read_request && !flight_macro && !flight_capture;
+
+  always_ff @(posedge entry_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      enable <= 1'b0;
+      select <= '0;
+    end else if (write_access && access_address == ADDR_MEMTEST) begin
+      enable <= access_data[0];
+      select <= access_data[2:1];
+    end
+  end
+
+  // MEM_ACCESS and MEM_DATA0 to MEM_DATA2 are stored only while ENABLE is set, since their registers are behind
+  // the branch gate; while it is clear they keep their values.
+  always_ff @(posedge test_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      test_address <= '0;
+      test_write <= 1'b0;
+      test_data <= '0;
+    end else if (write_access) begin
+      case (access_address)
+        ADDR_MEM_ACCESS: begin
+          test_address <= access_data[7:0];
+          test_write <= access_data[8];
+        end
+        ADDR_MEM_DATA0: test_data[15:0] <= access_data;
+        ADDR_MEM_DATA1: test_data[31:16] <= access_data;
+        ADDR_MEM_DATA2: test_data[47:32] <= access_data;
+        default: begin
+        end
+      endcase
+    end
+  end
+
+  // MODE
+  // The pixel port is closed as soon as the mode is asked for. The macros change over only once the lanes have
+  // drained, no pass runs and no committed record is left in the queue macros, so no functional access can follow.
+  logic       active_next;
+  logic [1:0] select_next;
+
+  assign active_next = enable_next && (test_active || (enable && drain == DRAIN_CYCLES && !pass_busy && queue_idle));
+  assign capture_enable = active_next;
+  assign select_next = (write_access && access_address == ADDR_MEMTEST) ? access_data[2:1] : select;
+
+  // The drain count clears on the edge of the write that clears ENABLE, the last edge that the branch gate
+  // passes, so it is zero when the write that sets ENABLE again is performed.
+  always_ff @(posedge test_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      drain <= '0;
+      test_active <= 1'b0;
+    end else begin
+      if (!enable_next) begin
+        drain <= '0;
+      end else if (drain != DRAIN_CYCLES) begin
+        drain <= drain + 5'd1;
+      end
+
+      test_active <= active_next;
+    end
+  end
+
+  assign hold_pixels = enable;
+  assign test_read = !test_write;
+
+  // ACCESS STROBES
+  // Each macro's enable has a register of its own, so a core reset can only end an access, never start one.
+  always_ff @(posedge test_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      test_enable <= '0;
+    end else begin
+      for (int macro = 0; macro < 4; macro++) begin
+        test_enable[macro] <= start && select == 2'(macro);
+      end
+    end
+  end
+
+  // READ DATA
+  // The register file takes the test's read data one cycle after the read is performed, while the read
+  // registers hold the word of the last test read.
+  logic [31:0] read_value;
+
+  // The selects are registered copies of ACTIVE and SELECT, decoded, so that each starts at a register beside
+  // its macro's read registers.
+  always_ff @(posedge test_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      read_select <= '0;
+    end else begin
+      for (int macro = 0; macro < 4; macro++) begin
+        read_select[macro] <= active_next && select_next == 2'(macro);
+      end
+    end
+  end
+
+  // A read of MEM_READ_LOW or MEM_READ_HIGH returns the selected word only if ACTIVE was high when it was
+  // performed. The word is then stable from the edge on which ACTIVE rose, when the selects and the gated read
+  // registers took their values.
+  logic word_read;
+
+  always_ff @(posedge entry_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      merge <= 1'b0;
+    end else begin
+      merge <= own_access && !access_write;
+    end
+  end
+
+  always_ff @(posedge test_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      word_read <= 1'b0;
+    end else begin
+      word_read <= own_access && !access_write && test_active
+                   && (access_address == ADDR_MEM_READ_LOW || access_address == ADDR_MEM_READ_HIGH);
+    end
+  end
+
+  always_comb begin
+    case (access_address)
+      ADDR_MEMTEST:       read_value = {23'd0, test_active, 5'd0, select, enable};
+      ADDR_MEM_ACCESS:    read_value = {23'd0, test_write, test_address};
+      ADDR_MEM_DATA0:     read_value = {16'd0, test_data[15:0]};
+      ADDR_MEM_DATA1:     read_value = {16'd0, test_data[31:16]};
+      ADDR_MEM_DATA2:     read_value = {16'd0, test_data[47:32]};
+      ADDR_MEM_READ_LOW:  read_value = word_read ? macro_word[31:0] : '0;
+      ADDR_MEM_READ_HIGH: read_value = word_read ? {16'd0, macro_word[47:32]} : '0;
+      default:            read_value = '0;
+    endcase
+  end
+
+  assign read_extra = merge ? read_value : '0;
+
+  // READ WORD HOLD
+  // The constraints give the paths from the read registers and the selects to the register file two cycles, so
+  // the selected word must not change in the cycle before it joins a read. This register serves the assertion
+  // alone.
+  logic [47:0] word_before;
+
+  always_ff @(posedge clk) begin
+    word_before <= macro_word;
+    if (rst_n) begin
+      read_word_held : assert (!word_read || macro_word === word_before);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/profile_banks.sv b/rtl/profile_banks.sv
--- rtl/profile_banks.sv
+++ rtl/profile_banks.sv
@@ -34,7 +34,22 @@
   output logic [8:0]              result_breakoff,
   output logic [7:0]              result_drops,
   output logic [7:0]              result_necks,
-  output logic [15:0]             result_neck_min
+  output logic [15:0]             result_neck_min,
+
+  // MEMORY TEST
+  input  logic                    scan_en,
+  input  logic                    bist_clock,
+  input  logic                    test_clock,       // the test's branch clock, running while ENABLE is set
+  input  logic                    test_active,
+  input  logic                    capture_enable,
+  input  logic [1:0]              test_enable,      // this unit's macros
+  input  logic                    test_write,
+  input  logic                    test_read,
+  input  logic [7:0]              test_address,
+  input  logic [47:0]             test_data,
+  input  logic [1:0]              read_select,      // bank A, bank B
+  output logic [ENTRY_BITS-1:0]   bank_a_read,
+  output logic [ENTRY_BITS-1:0]   bank_b_read
 );
 
   // BANK STATE
@@ -135,14 +150,19 @@
   logic [ENTRY_BITS-1:0] bank_b_data;
   logic [ENTRY_BITS-1:0] capture_a;
   logic [ENTRY_BITS-1:0] capture_b;
+  logic                  bank_a_takes;
 
-  assign bank_a_write = write & bank_a_filling;
-  assign bank_a_enable = bank_a_write | (read_active & ~bank_a_filling);
-  assign bank_a_address = bank_a_filling ? word_row : read_row;
-
-  assign bank_b_write = write & ~bank_a_filling;
-  assign bank_b_enable = bank_b_write | (read_active & bank_a_filling);
-  assign bank_b_address = bank_a_filling ? read_row : word_row;
+  // The next frame's first word can come in the cycle of the swap, so the macros take the bank state that the
+  // swap's edge sets: bank_a_filling's next value.
+  assign bank_a_takes = bank_a_filling ^ swap;
+
+  assign bank_a_write = write & bank_a_takes;
+  assign bank_a_enable = bank_a_write | (read_active & ~bank_a_takes);
+  assign bank_a_address = bank_a_takes ? word_row : read_row;
+
+  assign bank_b_write = write & ~bank_a_takes;
+  assign bank_b_enable = bank_b_write | (read_active & bank_a_takes);
+  assign bank_b_address = bank_a_takes ? read_row : word_row;
 
   sram_256x48 u_bank_a (
     .clk        (clk),
@@ -150,7 +170,14 @@
     .write      (bank_a_write),
     .address    (bank_a_address),
     .write_data (word[ENTRY_BITS-1:0]),
-    .read_data  (bank_a_data)
+    .read_data  (bank_a_data),
+    .bist_clock   (bist_clock),
+    .test_active  (test_active),
+    .test_enable  (test_enable[0]),
+    .test_write   (test_write),
+    .test_read    (test_read),
+    .test_address (test_address),
+    .test_data    (test_data)
   );
 
   sram_256x48 u_bank_b (
@@ -159,17 +186,67 @@
     .write      (bank_b_write),
     .address    (bank_b_address),
     .write_data (word[ENTRY_BITS-1:0]),
-    .read_data  (bank_b_data)
+    .read_data  (bank_b_data),
+    .bist_clock   (bist_clock),
+    .test_active  (test_active),
+    .test_enable  (test_enable[1]),
+    .test_write   (test_write),
+    .test_read    (test_read),
+    .test_address (test_address),
+    .test_data    (test_data)
   );
 
   // The read data lands in these registers with no gate in front, because the
   // macro's clock-to-output leaves about 2 ns of the period.
-  always_ff @(posedge clk) begin
-    capture_a <= bank_a_data;
-    capture_b <= bank_b_data;
+  // Only the memory test reads the strength and the found and start-center flags (bits 47 and 45:32), so
+  // their read registers take a clock in the mode alone, from the edge on which ACTIVE rises, through a gate on
+  // the test's branch clock.
+  localparam logic [ENTRY_BITS-1:0] TEST_ONLY_BITS = 48'hBFFF_0000_0000;
+
+  logic capture_clk;
+
+  clock_gate u_capture_gate (
+    .clk       (test_clock),
+    .enable    (capture_enable),
+    .scan_en   (scan_en),
+    .gated_clk (capture_clk)
+  );
+
+  for (genvar bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin : g_capture
+    if (TEST_ONLY_BITS[bit_index]) begin : g_test
+      always_ff @(posedge capture_clk) begin
+        capture_a[bit_index] <= bank_a_data[bit_index];
+        capture_b[bit_index] <= bank_b_data[bit_index];
+      end
+    end else begin : g_used
+      always_ff @(posedge clk) begin
+        capture_a[bit_index] <= bank_a_data[bit_index];
+        capture_b[bit_index] <= bank_b_data[bit_index];
+      end
+    end
+  end
+
+
+  // MODE CHANGE-OVER
+  // A_BIST_EN has no timing check in the macro's view, so neither port of a macro may be enabled in the cycle
+  // before or after a change of test_active. These registers serve the assertion alone, and synthesis drops both.
+  logic       active_before;
+  logic [1:0] enabled_before;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_before <= 1'b0;
+      enabled_before <= '0;
+    end else begin
+      active_before <= test_active;
+      enabled_before <= {bank_b_enable | test_enable[1], bank_a_enable | test_enable[0]};
+      change_over : assert (test_active == active_before || ({bank_b_enable | test_enable[1], bank_a_enable | test_enable[0]} == 2'b00 && enabled_before == 2'b00));
+    end
   end
 
   assign row_entry = bank_a_filling ? capture_b : capture_a;
+  assign bank_a_read = capture_a & {ENTRY_BITS{read_select[0]}};
+  assign bank_b_read = capture_b & {ENTRY_BITS{read_select[1]}};
 
   // COUNTERS AND RESULTS
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/record_queue.sv b/rtl/record_queue.sv
--- rtl/record_queue.sv
+++ rtl/record_queue.sv
@@ -17,14 +17,28 @@
 
   // STATUS
   output logic [8:0]             queue_level,
-  output logic [15:0]            rolled_back
+  output logic [15:0]            rolled_back,
+
+  // MEMORY TEST
+  input  logic                   bist_clock,
+  input  logic                   test_active,
+  input  logic [1:0]             test_enable,       // queue low, queue high
+  input  logic                   test_write,
+  input  logic                   test_read,
+  input  logic [7:0]             test_address,
+  input  logic [31:0]            test_data,
+  input  logic [1:0]             read_select,       // queue low, queue high
+  output logic [RECORD_BITS-1:0] queue_read,
+  output logic [8:0]             fetch_pointer,
+  output logic [8:0]             commit_pointer,
+  output logic                   read_request,
+  output logic                   flight_macro,
+  output logic                   flight_capture
 );
 
   // POINTERS
   // Pointers carry one extra bit so that a full queue differs from an empty one.
   logic [8:0] write_pointer;
-  logic [8:0] commit_pointer;
-  logic [8:0] fetch_pointer;
   logic [8:0] taken_pointer;
   logic       overflow;           // a record of this frame found the queue full
   logic       write_space;
@@ -77,7 +91,6 @@
   // A read waits while the labeler writes, so the request stays up until it
   // finds the macros free. Slots are reserved at request time, so a record in
   // flight always finds room in the output buffer.
-  logic       read_request;
   logic [7:0] read_address;
   logic       issue;
   logic [1:0] reserved;           // requested, in flight or buffered
@@ -123,7 +136,14 @@
     .write      (write_now),
     .address    (queue_address),
     .write_data (record[31:0]),
-    .read_data  (queue_data[31:0])
+    .read_data  (queue_data[31:0]),
+    .bist_clock   (bist_clock),
+    .test_active  (test_active),
+    .test_enable  (test_enable[0]),
+    .test_write   (test_write),
+    .test_read    (test_read),
+    .test_address (test_address),
+    .test_data    (test_data)
   );
 
   sram_256x32 u_queue_high (
@@ -132,7 +152,14 @@
     .write      (write_now),
     .address    (queue_address),
     .write_data (record[63:32]),
-    .read_data  (queue_data[63:32])
+    .read_data  (queue_data[63:32]),
+    .bist_clock   (bist_clock),
+    .test_active  (test_active),
+    .test_enable  (test_enable[1]),
+    .test_write   (test_write),
+    .test_read    (test_read),
+    .test_address (test_address),
+    .test_data    (test_data)
   );
 
   // The read data lands in this register with no gate in front, because the
@@ -141,13 +168,31 @@
     capture <= queue_data;
   end
 
+  assign queue_read = capture & {{32{read_select[1]}}, {32{read_select[0]}}};
+
+  // MODE CHANGE-OVER
+  // A_BIST_EN has no timing check in the macro's view, so neither port of a macro may be enabled in the cycle
+  // before or after a change of test_active. These registers serve the assertion alone, and synthesis drops both.
+  logic       active_before;
+  logic [1:0] enabled_before;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_before <= 1'b0;
+      enabled_before <= '0;
+    end else begin
+      active_before <= test_active;
+      enabled_before <= {queue_enable | test_enable[1], queue_enable | test_enable[0]};
+      change_over : assert (test_active == active_before || ({queue_enable | test_enable[1], queue_enable | test_enable[0]} == 2'b00 && enabled_before == 2'b00));
+    end
+  end
+
+
   // OUTPUT BUFFER
   // Three slots cover the five-cycle loop from a take to the next record, and
   // the port gives three records in five cycles. When the buffer runs empty the
   // head stays on the last record, which rec_data must keep showing, and the
   // tail steps back to that slot.
-  logic                   flight_macro;
-  logic                   flight_capture;
   logic [2:0]             head;               // one-hot, slot on the port
   logic [2:0]             tail;               // one-hot, slot for the next record
   logic [1:0]             buffered;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- rtl/reg_file.sv
+++ rtl/reg_file.sv
@@ -35,7 +35,14 @@
   // SETTINGS
   output logic [15:0] threshold,
   output logic [15:0] start_center,
-  output settings_t   pending_settings
+  output settings_t   pending_settings,
+
+  // MEMORY TEST
+  output logic        perform,
+  output logic        access_write,
+  output logic [7:0]  access_address,
+  output logic [15:0] access_data,
+  input  logic [31:0] read_extra
 );
 
   // ADDRESSES
@@ -84,7 +91,6 @@
   logic request;
   logic request_seen_low;  // request seen low since the core reset ended
   logic capture;           // request first seen, hold registers taken
-  logic perform;           // access performed from the captured request
   logic write_access;
 
   // The request copy resets high, so a request still raised when the core reset ends is not
@@ -103,10 +109,6 @@
   // CAPTURE
   // These registers are the only loads of the hold registers, so the crossing ends here and the
   // access is decoded from core registers in the next cycle.
-  logic        access_write;
-  logic [7:0]  access_address;
-  logic [15:0] access_data;
-
   always_ff @(posedge clk) begin
     if (capture) begin
       access_write <= hold_we;
@@ -224,10 +226,14 @@
     endcase
   end
 
-  // The holding register has no reset. The port reads it only after the acknowledge rises.
+  // The holding register has no reset. The port reads it only after the acknowledge rises. The memory test's
+  // read data joins one cycle after the load, on the hold term, and is zero in every other cycle, so the
+  // load path keeps its gates.
   always_ff @(posedge clk) begin
     if (perform && !access_write) begin
       core_rdata <= read_value;
+    end else begin
+      core_rdata <= core_rdata | read_extra;
     end
   end
 
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- rtl/sram_256x32.sv
+++ rtl/sram_256x32.sv
@@ -5,10 +5,19 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [31:0] write_data,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+
+  // MEMORY TEST
+  input  logic        bist_clock,
+  input  logic        test_active,
+  input  logic        test_enable,
+  input  logic        test_write,
+  input  logic        test_read,
+  input  logic [7:0]  test_address,
+  input  logic [31:0] test_data
 );
 
-  // BIST port tied off, A_DLY high as the datasheet asks
+  // BIST port for the memory test, A_DLY high as the datasheet asks
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
@@ -19,14 +28,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
     .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0)
+    .A_BIST_CLK  (bist_clock),
+    .A_BIST_EN   (test_active),
+    .A_BIST_MEN  (test_enable),
+    .A_BIST_WEN  (test_write),
+    .A_BIST_REN  (test_read),
+    .A_BIST_ADDR (test_address),
+    .A_BIST_DIN  (test_data),
+    .A_BIST_BM   ({32{1'b1}})
   );
 
 endmodule
diff -ruN a/rtl/sram_256x48.sv b/rtl/sram_256x48.sv
--- rtl/sram_256x48.sv
+++ rtl/sram_256x48.sv
@@ -5,10 +5,19 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [47:0] write_data,
-  output logic [47:0] read_data
+  output logic [47:0] read_data,
+
+  // MEMORY TEST
+  input  logic        bist_clock,
+  input  logic        test_active,
+  input  logic        test_enable,
+  input  logic        test_write,
+  input  logic        test_read,
+  input  logic [7:0]  test_address,
+  input  logic [47:0] test_data
 );
 
-  // BIST port tied off, A_DLY high as the datasheet asks
+  // BIST port for the memory test, A_DLY high as the datasheet asks
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
@@ -19,14 +28,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
     .A_BM        ({48{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (48'd0),
-    .A_BIST_BM   (48'd0)
+    .A_BIST_CLK  (bist_clock),
+    .A_BIST_EN   (test_active),
+    .A_BIST_MEN  (test_enable),
+    .A_BIST_WEN  (test_write),
+    .A_BIST_REN  (test_read),
+    .A_BIST_ADDR (test_address),
+    .A_BIST_DIN  (test_data),
+    .A_BIST_BM   ({48{1'b1}})
   );
 
 endmodule
