// Ping-pong profile banks with their settings, the pass sequence and the pass results.
module profile_banks
  import lenoir_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // PROFILE WORDS
  input  logic                    write,
  input  logic [PROFILE_BITS-1:0] word,
  input  logic                    frame_done,
  input  settings_t               pending_settings,

  // PASS CONTROL
  input  logic                    records_done,     // last record of the pass written
  input  logic                    pass_done,        // drive update strobe
  output logic                    pass_busy,
  output logic                    pass_start,
  output logic                    kalman_start,
  output settings_t               tracked_settings,

  // ROW STREAM
  output logic                    row_valid,
  output logic                    row_last,
  output logic [ENTRY_BITS-1:0]   row_entry,

  // PASS RESULTS
  input  logic [8:0]              breakoff_row,
  input  logic [7:0]              neck_count,
  input  logic [15:0]             neck_min,
  input  logic [7:0]              drop_count,
  output logic [15:0]             frames_tracked,
  output logic [15:0]             frames_dropped,
  output logic [8:0]              result_breakoff,
  output logic [7:0]              result_drops,
  output logic [7:0]              result_necks,
  output logic [15:0]             result_neck_min
);

  // BANK STATE
  logic                bank_a_filling;   // bank A takes the frame, bank B is tracked
  settings_t           filling_settings;
  logic [ROW_BITS-1:0] filling_rows;
  logic [ROW_BITS-1:0] tracked_rows;
  logic [7:0]          word_row;
  logic                swap;

  assign word_row = word[PROFILE_BITS-1:ENTRY_BITS];
  assign swap = frame_done & ~pass_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_filling <= 1'b1;
      filling_rows <= '0;
      tracked_rows <= '0;
    end else begin
      if (write) begin
        if (word_row == 8'd0) begin
          filling_rows <= ROW_BITS'(1);
        end else if ({1'b0, word_row} >= filling_rows) begin
          filling_rows <= {1'b0, word_row} + ROW_BITS'(1);
        end
      end

      if (swap) begin
        bank_a_filling <= ~bank_a_filling;
        tracked_rows <= filling_rows;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && word_row == 8'd0) begin
      filling_settings <= pending_settings;
    end

    if (swap) begin
      tracked_settings <= filling_settings;
    end
  end

  // PASS SEQUENCE
  logic       read_active;
  logic [7:0] read_row;
  logic       read_final;
  logic       read_flight;
  logic       read_flight_last;

  assign read_final = {1'b0, read_row} + ROW_BITS'(1) == tracked_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_start <= 1'b0;
      kalman_start <= 1'b0;
      read_active <= 1'b0;
      read_row <= '0;
      read_flight <= 1'b0;
      read_flight_last <= 1'b0;
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else begin
      pass_start <= swap;
      kalman_start <= records_done & pass_busy;

      if (swap) begin
        pass_busy <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end

      if (swap) begin
        read_active <= 1'b1;
        read_row <= '0;
      end else if (read_active) begin
        read_active <= ~read_final;
        read_row <= read_row + 8'd1;
      end

      read_flight <= read_active;
      read_flight_last <= read_active & read_final;
      row_valid <= read_flight;
      row_last <= read_flight_last;
    end
  end

  // MACROS
  logic                  bank_a_enable;
  logic                  bank_a_write;
  logic [7:0]            bank_a_address;
  logic [ENTRY_BITS-1:0] bank_a_data;
  logic                  bank_b_enable;
  logic                  bank_b_write;
  logic [7:0]            bank_b_address;
  logic [ENTRY_BITS-1:0] bank_b_data;
  logic [ENTRY_BITS-1:0] capture_a;
  logic [ENTRY_BITS-1:0] capture_b;

  assign bank_a_write = write & bank_a_filling;
  assign bank_a_enable = bank_a_write | (read_active & ~bank_a_filling);
  assign bank_a_address = bank_a_filling ? word_row : read_row;

  assign bank_b_write = write & ~bank_a_filling;
  assign bank_b_enable = bank_b_write | (read_active & bank_a_filling);
  assign bank_b_address = bank_a_filling ? read_row : word_row;

  sram_256x48 u_bank_a (
    .clk        (clk),
    .enable     (bank_a_enable),
    .write      (bank_a_write),
    .address    (bank_a_address),
    .write_data (word[ENTRY_BITS-1:0]),
    .read_data  (bank_a_data)
  );

  sram_256x48 u_bank_b (
    .clk        (clk),
    .enable     (bank_b_enable),
    .write      (bank_b_write),
    .address    (bank_b_address),
    .write_data (word[ENTRY_BITS-1:0]),
    .read_data  (bank_b_data)
  );

  // The read data lands in these registers with no gate in front, because the
  // macro's clock-to-output leaves about 2 ns of the period.
  always_ff @(posedge clk) begin
    capture_a <= bank_a_data;
    capture_b <= bank_b_data;
  end

  assign row_entry = bank_a_filling ? capture_b : capture_a;

  // COUNTERS AND RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_tracked <= '0;
      frames_dropped <= '0;
      result_breakoff <= 9'd256;
      result_drops <= '0;
      result_necks <= '0;
      result_neck_min <= 16'hFFFF;
    end else begin
      if (frame_done && pass_busy) begin
        frames_dropped <= frames_dropped + 16'd1;
      end

      if (pass_done && pass_busy) begin
        frames_tracked <= frames_tracked + 16'd1;
        result_breakoff <= breakoff_row;
        result_drops <= drop_count;
        result_necks <= neck_count;
        result_neck_min <= neck_min;
      end
    end
  end

endmodule
