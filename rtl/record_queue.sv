// Drop record queue with frame commit and rollback, read out on a valid/ready port.
module record_queue
  import lenoir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RECORDS FROM THE LABELER
  input  logic                   record_valid,
  input  logic [RECORD_BITS-1:0] record,
  input  logic                   records_done,

  // RECORD PORT
  output logic                   rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic                   rec_ready,

  // STATUS
  output logic [8:0]             queue_level,
  output logic [15:0]            rolled_back
);

  // POINTERS
  // Pointers carry one extra bit so that a full queue differs from an empty one.
  logic [8:0] write_pointer;
  logic [8:0] commit_pointer;
  logic [8:0] fetch_pointer;
  logic [8:0] taken_pointer;
  logic       overflow;           // a record of this frame found the queue full
  logic       write_space;
  logic       write_now;
  logic       frame_overflow;
  logic       take;
  logic [8:0] write_pointer_next;
  logic [8:0] occupied_next;      // before this cycle's take
  logic       overflow_next;

  assign write_now = record_valid & write_space;
  assign frame_overflow = overflow | (record_valid & ~write_space);
  assign take = rec_valid & rec_ready;

  assign write_pointer_next = (records_done & frame_overflow) ? commit_pointer
                                                               : write_pointer + {8'd0, write_now};
  assign occupied_next = write_pointer_next - taken_pointer;
  assign overflow_next = frame_overflow & ~records_done;

  // rec_ready arrives late, so it only selects between values formed without it. A take always
  // leaves room, because the queue never holds more than 256 records.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      taken_pointer <= '0;
      overflow <= 1'b0;
      write_space <= 1'b1;
      rolled_back <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      overflow <= overflow_next;
      write_space <= ~overflow_next & (take | occupied_next != 9'd256);
      if (take) begin
        taken_pointer <= taken_pointer + 9'd1;
      end
      if (records_done) begin
        if (frame_overflow) begin
          rolled_back <= rolled_back + 16'd1;
        end else begin
          commit_pointer <= write_pointer_next;
        end
      end
    end
  end

  assign queue_level = commit_pointer - taken_pointer;

  // READ REQUESTS
  // A read waits while the labeler writes, so the request stays up until it
  // finds the macros free. Slots are reserved at request time, so a record in
  // flight always finds room in the output buffer.
  logic       read_request;
  logic [7:0] read_address;
  logic       issue;
  logic [1:0] reserved;           // requested, in flight or buffered
  logic       new_request;

  assign issue = read_request & ~write_now;
  assign new_request = (~read_request | issue) & (fetch_pointer != commit_pointer) & (reserved != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      fetch_pointer <= '0;
      reserved <= '0;
    end else begin
      if (new_request) begin
        read_request <= 1'b1;
        fetch_pointer <= fetch_pointer + 9'd1;
      end else if (issue) begin
        read_request <= 1'b0;
      end
      reserved <= reserved + {1'b0, new_request} - {1'b0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      read_address <= fetch_pointer[7:0];
    end
  end

  // MACROS
  logic                   queue_enable;
  logic [7:0]             queue_address;
  logic [RECORD_BITS-1:0] queue_data;
  logic [RECORD_BITS-1:0] capture;

  assign queue_enable = write_now | read_request;
  assign queue_address = write_now ? write_pointer[7:0] : read_address;

  sram_256x32 u_queue_low (
    .clk        (clk),
    .enable     (queue_enable),
    .write      (write_now),
    .address    (queue_address),
    .write_data (record[31:0]),
    .read_data  (queue_data[31:0])
  );

  sram_256x32 u_queue_high (
    .clk        (clk),
    .enable     (queue_enable),
    .write      (write_now),
    .address    (queue_address),
    .write_data (record[63:32]),
    .read_data  (queue_data[63:32])
  );

  // The read data lands in this register with no gate in front, because the
  // macro's clock-to-output leaves about 2 ns of the period.
  always_ff @(posedge clk) begin
    capture <= queue_data;
  end

  // OUTPUT BUFFER
  // Three slots cover the five-cycle loop from a take to the next record, and
  // the port gives three records in five cycles. When the buffer runs empty the
  // head stays on the last record, which rec_data must keep showing, and the
  // tail steps back to that slot.
  logic                   flight_macro;
  logic                   flight_capture;
  logic [2:0]             head;               // one-hot, slot on the port
  logic [2:0]             tail;               // one-hot, slot for the next record
  logic [1:0]             buffered;
  logic [1:0]             buffered_next;
  logic [RECORD_BITS-1:0] slot [3];

  assign buffered_next = buffered + {1'b0, flight_capture} - {1'b0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_macro <= 1'b0;
      flight_capture <= 1'b0;
      head <= 3'b001;
      tail <= 3'b001;
      buffered <= '0;
      rec_valid <= 1'b0;
    end else begin
      flight_macro <= issue;
      flight_capture <= flight_macro;

      if (take && (buffered >= 2'd2 || flight_capture)) begin
        head <= {head[1:0], head[2]};
      end

      if (take && buffered == 2'd1 && !flight_capture) begin
        tail <= head;
      end else if (flight_capture) begin
        tail <= {tail[1:0], tail[2]};
      end

      buffered <= buffered_next;
      rec_valid <= buffered_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (flight_capture && tail[index]) begin
        slot[index] <= capture;
      end
    end
  end

  always_comb begin
    rec_data = '0;
    for (int index = 0; index < 3; index++) begin
      rec_data |= head[index] ? slot[index] : '0;
    end
  end

endmodule
