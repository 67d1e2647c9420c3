// Forms one drop record for each run of paired rows below the break-off row.
module drop_labeler
  import lenoir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pass_start,

  // ROWS FROM THE TRACKER
  input  logic                   row_valid,
  input  logic                   row_last,
  input  logic [7:0]             row_index,
  input  logic [15:0]            width,
  input  logic                   pair,
  input  logic                   after_breakoff,

  // RECORDS
  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record,
  output logic                   records_done,     // one cycle after the pass's last record
  output logic [7:0]             drop_count
);

  // RUN ACCUMULATION
  logic        in_drop;
  logic        in_run;
  logic [7:0]  run_first;
  logic [7:0]  run_last;
  logic [23:0] run_area;
  logic [15:0] run_min;
  logic        closing;
  logic        emit;

  assign in_drop = row_valid & after_breakoff;
  assign emit = in_run & ((in_drop & ~pair) | closing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run <= 1'b0;
    end else if (pass_start) begin
      in_run <= 1'b0;
    end else if (in_drop && pair) begin
      in_run <= 1'b1;
    end else if (emit) begin
      in_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_drop && pair) begin
      run_last <= row_index;
      if (in_run) begin
        run_area <= run_area + {8'd0, width};
        if (width < run_min) begin
          run_min <= width;
        end
      end else begin
        run_first <= row_index;
        run_area <= {8'd0, width};
        run_min <= width;
      end
    end
  end

  // RECORD OUTPUT
  logic finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      drop_count <= '0;
      closing <= 1'b0;
      finishing <= 1'b0;
      records_done <= 1'b0;
    end else begin
      record_valid <= emit;
      if (pass_start) begin
        drop_count <= '0;
      end else if (emit) begin
        drop_count <= drop_count + 8'd1;
      end
      closing <= row_valid & row_last;
      finishing <= closing;
      records_done <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      record <= {drop_count + 8'd1, run_first, run_last, run_area, run_min};
    end
  end

endmodule
