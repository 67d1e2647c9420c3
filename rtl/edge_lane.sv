// One row lane from the pixel pins to its profile word, ten register stages deep.
module edge_lane
  import lenoir_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pix_valid,
  input  logic [PIXEL_BITS-1:0]   pix_data,
  input  logic                    pix_row_last,
  input  logic                    pix_frame_first,
  input  logic                    pix_frame_last,
  input  logic                    pix_abort,

  input  logic [15:0]             threshold,
  input  logic [15:0]             start_center,
  input  logic [15:0]             center,
  input  logic                    center_is_start,

  output logic                    busy,
  output logic                    frame_discarded,
  output logic                    s9_row_end,
  output logic                    s9_row_valid,
  output logic [7:0]              s9_row,
  output logic                    s9_pair,
  output logic [15:0]             s9_midpoint,
  output logic                    s9_frame_first,
  output logic                    s9_frame_last,
  output logic [15:0]             s9_start_center,
  output logic [PROFILE_BITS-1:0] row_word,
  output logic                    s10_valid,
  output logic [PROFILE_BITS-1:0] s10_word
);

  // LOG2 TABLE
  // T[k] = round(256 log2(1 + k/32)) and its step T[k+1] - T[k] with T[32] = 256,
  // both listed from k = 31 down to 0.
  localparam logic [32*8-1:0] LOG_TABLE = {
    8'd250, 8'd244, 8'd238, 8'd232, 8'd226, 8'd220, 8'd213, 8'd207,
    8'd200, 8'd193, 8'd186, 8'd179, 8'd172, 8'd165, 8'd157, 8'd150,
    8'd142, 8'd134, 8'd126, 8'd118, 8'd109, 8'd100, 8'd92,  8'd82,
    8'd73,  8'd63,  8'd54,  8'd44,  8'd33,  8'd22,  8'd11,  8'd0
  };

  localparam logic [32*4-1:0] LOG_STEP = {
    4'd6,  4'd6,  4'd6,  4'd6,  4'd6,  4'd6,  4'd7,  4'd6,
    4'd7,  4'd7,  4'd7,  4'd7,  4'd7,  4'd7,  4'd8,  4'd7,
    4'd8,  4'd8,  4'd8,  4'd8,  4'd9,  4'd9,  4'd8,  4'd10,
    4'd9,  4'd10, 4'd9,  4'd10, 4'd11, 4'd11, 4'd11, 4'd11
  };

  // STAGE 1: PORT REGISTERS AND FRAME STATE
  logic                  s1_pixel_valid;
  logic                  s1_row_last;
  logic                  s1_frame_first;
  logic                  s1_frame_last;
  logic                  s1_abort;
  logic                  s1_frame_open;
  logic [7:0]            s1_column;          // column of the next accepted pixel
  logic [15:0]           s1_threshold;
  logic [15:0]           s1_start_center;
  logic [PIXEL_BITS-1:0] s1_pixel;
  logic [PIXEL_BITS-1:0] s1_window [1:6];    // s1_window[d] is the pixel d columns to the left

  // Every lane registers its own copy of the strobes, the frame state and the
  // settings snapshot, so that each copy is placed under its own lane. Keep
  // stops flat synthesis from merging the copies of different lanes.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_pixel_valid <= 1'b0;
      s1_row_last    <= 1'b0;
      s1_frame_first <= 1'b0;
      s1_frame_last  <= 1'b0;
      s1_abort       <= 1'b0;
    end else begin
      s1_pixel_valid <= pix_valid;
      s1_row_last    <= pix_row_last;
      s1_frame_first <= pix_frame_first;
      s1_frame_last  <= pix_frame_last;
      s1_abort       <= pix_abort;
    end
  end

  // The snapshot is loaded from the lane's own strobe copies, one cycle after
  // the frame's first pixel, because an enable decoded from the pins cannot
  // reach every lane in time. The register file snapshots in the same cycle.
  (* keep *)
  always_ff @(posedge clk) begin
    if (s1_pixel_valid && s1_frame_first && !s1_abort) begin
      s1_threshold    <= threshold;
      s1_start_center <= start_center;
    end
  end

  always_ff @(posedge clk) begin
    s1_pixel <= pix_data;
  end

  logic       s1_accept;
  logic       s1_row_end;
  logic [7:0] s1_item_column;

  assign s1_accept      = s1_pixel_valid && !s1_abort && (s1_frame_open || s1_frame_first);
  assign s1_row_end     = s1_accept && (s1_row_last || s1_frame_last);
  assign s1_item_column = s1_frame_first ? 8'd0 : s1_column;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_frame_open <= 1'b0;
      s1_column     <= '0;
    end else begin
      if (s1_accept) begin
        s1_frame_open <= !s1_frame_last;
        s1_column     <= s1_row_end ? 8'd0 : s1_item_column + 8'd1;
      end else if (s1_abort) begin
        s1_frame_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_accept) begin
      s1_window[1] <= s1_pixel;
      for (int d = 2; d <= 6; d++) begin
        s1_window[d] <= s1_window[d-1];
      end
    end
  end

  // STAGE 2: GRADIENT
  // The gradient of column j - 3 is formed while pixel j is in stage 1.
  logic signed [12:0] near_difference;
  logic signed [12:0] middle_difference;
  logic signed [12:0] far_difference;
  logic signed [16:0] near_term;
  logic signed [16:0] middle_term;
  logic signed [16:0] far_term;

  assign near_difference   = $signed({1'b0, s1_window[2]}) - $signed({1'b0, s1_window[4]});
  assign middle_difference = $signed({1'b0, s1_window[1]}) - $signed({1'b0, s1_window[5]});
  assign far_difference    = $signed({1'b0, s1_pixel})     - $signed({1'b0, s1_window[6]});
  assign near_term         = 17'(near_difference);
  assign middle_term       = 17'(middle_difference);
  assign far_term          = 17'(far_difference);

  logic               s2_valid;
  logic               s2_row_end;
  logic               s2_frame_first;
  logic               s2_frame_last;
  logic               s2_frame_discarded;
  logic [7:0]         s2_column;
  logic signed [16:0] s2_gradient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid           <= 1'b0;
      s2_row_end         <= 1'b0;
      s2_frame_first     <= 1'b0;
      s2_frame_last      <= 1'b0;
      s2_frame_discarded <= 1'b0;
    end else begin
      s2_valid           <= s1_accept;
      s2_row_end         <= s1_row_end;
      s2_frame_first     <= s1_accept && s1_frame_first;
      s2_frame_last      <= s1_accept && s1_frame_last;
      s2_frame_discarded <= s1_frame_open && (s1_abort || (s1_pixel_valid && s1_frame_first));
    end
  end

  always_ff @(posedge clk) begin
    s2_column   <= s1_item_column;
    s2_gradient <= (near_term <<< 2) + near_term + (middle_term <<< 2) + far_term;
  end

  assign frame_discarded = s2_frame_discarded;

  // STAGE 3: MAGNITUDE, LEADING ONE AND NORMALIZE
  logic [15:0] magnitude;
  logic [3:0]  leading_one;
  logic [10:0] fraction;

  assign magnitude = s2_gradient[16] ? 16'(-s2_gradient) : 16'(s2_gradient);

  always_comb begin
    leading_one = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (magnitude[i]) begin
        leading_one = 4'(i);
      end
    end
  end

  // Bits 14 to 4 of the magnitude shifted up to its leading one, which drops out
  assign fraction = 11'((magnitude << (4'd15 - leading_one)) >> 4);

  logic        s3_valid;
  logic        s3_row_end;
  logic        s3_frame_first;
  logic        s3_frame_last;
  logic [7:0]  s3_column;
  logic [15:0] s3_magnitude;
  logic        s3_negative;
  logic [3:0]  s3_exponent;
  logic [4:0]  s3_index;             // k = f[14:10]
  logic [5:0]  s3_weight;            // t = f[9:4]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      s3_row_end     <= 1'b0;
      s3_frame_first <= 1'b0;
      s3_frame_last  <= 1'b0;
    end else begin
      s3_valid       <= s2_valid;
      s3_row_end     <= s2_row_end;
      s3_frame_first <= s2_frame_first;
      s3_frame_last  <= s2_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_column    <= s2_column;
    s3_magnitude <= magnitude;
    s3_negative  <= s2_gradient[16];
    s3_exponent  <= leading_one;
    s3_index     <= fraction[10:6];
    s3_weight    <= fraction[5:0];
  end

  // STAGE 4: TABLE, INTERPOLATION AND NEIGHBOUR COMPARE
  // The table is read through a decoder. As an indexed constant it becomes a
  // ROM, and synthesis then moves the lookup ahead of the stage 3 register,
  // which overloads stage 3. A zero magnitude has a zero fraction, so its log
  // is zero.
  logic [7:0]  table_value;
  logic [3:0]  table_step;
  logic [9:0]  interpolation;
  logic [7:0]  log_fraction;

  always_comb begin
    table_value = '0;
    table_step  = '0;
    for (int k = 0; k < 32; k++) begin
      if (s3_index == 5'(k)) begin
        table_value = table_value | LOG_TABLE[8*k +: 8];
        table_step  = table_step | LOG_STEP[4*k +: 4];
      end
    end
  end

  assign interpolation = table_step * s3_weight;
  assign log_fraction  = table_value + 8'(interpolation >> 6);

  logic        s4_valid;
  logic        s4_row_end;
  logic        s4_frame_first;
  logic        s4_frame_last;
  logic [7:0]  s4_column;
  logic [11:0] s4_log;
  logic        s4_peak;              // column j - 4 is a local maximum
  logic [15:0] s4_magnitude;
  logic [15:0] s4_magnitude_prior;
  logic        s4_negative;
  logic        s4_negative_prior;
  logic [15:0] s4_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_row_end     <= 1'b0;
      s4_frame_first <= 1'b0;
      s4_frame_last  <= 1'b0;
    end else begin
      s4_valid       <= s3_valid;
      s4_row_end     <= s3_row_end;
      s4_frame_first <= s3_frame_first;
      s4_frame_last  <= s3_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    s4_column <= s3_column;
    s4_log    <= {s3_exponent, log_fraction};
    s4_peak   <= (s4_magnitude > s4_magnitude_prior) && (s4_magnitude >= s3_magnitude);
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_magnitude       <= s3_magnitude;
      s4_magnitude_prior <= s4_magnitude;
      s4_negative        <= s3_negative;
      s4_negative_prior  <= s4_negative;
    end
  end

  // The stage 1 snapshot is copied when the frame's first item arrives. It can
  // already belong to a newer frame only if that frame started on the next
  // pixel, and the cut frame then has no edge to judge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (s3_valid && s3_frame_first) begin
      s4_threshold <= s1_threshold;
    end
  end

  // STAGE 5: SUPPRESSION AND FIT TERMS
  // With pixel j in stage 4 the candidate is column c = j - 4. The logs of
  // c - 1, c and c + 1 are s5_log_prior, s5_log and s4_log. Both differences
  // are formed so that the numerator's magnitude needs no negation, and the
  // curvature of a peak is never negative.
  logic [11:0]        s5_log;
  logic [11:0]        s5_log_prior;
  logic signed [12:0] rise;
  logic [11:0]        fall;
  logic [12:0]        curvature;

  assign rise      = $signed({1'b0, s4_log}) - $signed({1'b0, s5_log_prior});
  assign fall      = s5_log_prior - s4_log;
  assign curvature = {s5_log, 1'b0} - 13'(s5_log_prior) - 13'(s4_log);

  logic        s5_valid;
  logic        s5_row_end;
  logic        s5_frame_first;
  logic        s5_frame_last;
  logic        s5_edge;
  logic        s5_falling;
  logic [11:0] s5_strength;
  logic [7:0]  s5_column;          // edge column c
  logic [11:0] s5_numerator;       // |L(c+1) - L(c-1)|
  logic        s5_offset_negative;
  logic [13:0] s5_denominator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid       <= 1'b0;
      s5_row_end     <= 1'b0;
      s5_frame_first <= 1'b0;
      s5_frame_last  <= 1'b0;
    end else begin
      s5_valid       <= s4_valid;
      s5_row_end     <= s4_row_end;
      s5_frame_first <= s4_frame_first;
      s5_frame_last  <= s4_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    s5_edge            <= s4_valid && (s4_column >= 8'd8) && s4_peak && (s4_magnitude_prior > s4_threshold);
    s5_falling         <= s4_negative_prior;
    s5_strength        <= s4_magnitude_prior[15:4];
    s5_column          <= s4_column - 8'd4;
    s5_numerator       <= rise[12] ? fall : 12'(rise);
    s5_offset_negative <= rise[12];
    s5_denominator     <= {curvature, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_log       <= s4_log;
      s5_log_prior <= s5_log;
    end
  end

  // STAGE 6: CLAMP TEST AND QUOTIENT BITS 2 TO 3
  // Below the clamp the first remainder is 2N, so bits 2 and 3 form one
  // radix-4 digit, the largest k in 0 to 3 with k D <= 8N. The candidates
  // fall as k rises, so the passing ones form a thermometer code and the last
  // of them is selected. The odd multiples of D that stages 7 and 8 need are
  // formed beside it.
  logic [17:0] pair_candidate [0:3];
  logic [3:0]  pair_passing;
  logic [3:0]  pair_selected;
  logic [13:0] pair_masked [0:3];
  logic [1:0]  pair_digit;
  logic [13:0] pair_remainder;

  assign pair_candidate[0] = {3'b000, s5_numerator, 3'b000};
  assign pair_candidate[1] = pair_candidate[0] - 18'(s5_denominator);
  assign pair_candidate[2] = pair_candidate[0] - 18'({s5_denominator, 1'b0});
  assign pair_candidate[3] = pair_candidate[0] - 18'({s5_denominator, 1'b0}) - 18'(s5_denominator);

  for (genvar k = 0; k <= 3; k++) begin : g_pair
    assign pair_passing[k] = !pair_candidate[k][17];
    assign pair_masked[k]  = pair_selected[k] ? pair_candidate[k][13:0] : '0;
  end

  assign pair_selected  = pair_passing & ~{1'b0, pair_passing[3:1]};
  assign pair_digit     = {|(pair_selected & 4'b1100), |(pair_selected & 4'b1010)};
  assign pair_remainder = pair_masked[0] | pair_masked[1] | pair_masked[2] | pair_masked[3];

  logic        s6_valid;
  logic        s6_row_end;
  logic        s6_frame_first;
  logic        s6_frame_last;
  logic        s6_edge;
  logic        s6_falling;
  logic [11:0] s6_strength;
  logic [7:0]  s6_column;
  logic        s6_offset_negative;
  logic [13:0] s6_denominator;
  logic [15:0] s6_multiple3;
  logic [16:0] s6_multiple5;
  logic [16:0] s6_multiple7;
  logic        s6_zero_denominator;
  logic        s6_clamp;
  logic [1:0]  s6_quotient;
  logic [13:0] s6_remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid       <= 1'b0;
      s6_row_end     <= 1'b0;
      s6_frame_first <= 1'b0;
      s6_frame_last  <= 1'b0;
    end else begin
      s6_valid       <= s5_valid;
      s6_row_end     <= s5_row_end;
      s6_frame_first <= s5_frame_first;
      s6_frame_last  <= s5_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    s6_edge             <= s5_edge;
    s6_falling          <= s5_falling;
    s6_strength         <= s5_strength;
    s6_column           <= s5_column;
    s6_offset_negative  <= s5_offset_negative;
    s6_denominator      <= s5_denominator;
    s6_multiple3        <= 16'({s5_denominator, 1'b0}) + 16'(s5_denominator);
    s6_multiple5        <= 17'({s5_denominator, 2'b00}) + 17'(s5_denominator);
    s6_multiple7        <= 17'({s5_denominator, 3'b000}) - 17'(s5_denominator);
    s6_zero_denominator <= (s5_denominator == '0);
    s6_clamp            <= ({2'b00, s5_numerator, 1'b0} >= {1'b0, s5_denominator});
    s6_quotient         <= pair_digit;
    s6_remainder        <= pair_remainder;
  end

  // STAGE 7: QUOTIENT BITS 4 TO 6
  // One radix-8 digit, the largest k in 0 to 7 with k D <= 8r.
  logic [16:0] octal_multiple [1:7];
  logic [17:0] octal_candidate [0:7];
  logic [7:0]  octal_passing;
  logic [7:0]  octal_selected;
  logic [13:0] octal_masked [0:7];
  logic [2:0]  octal_digit;
  logic [13:0] octal_remainder;

  assign octal_multiple[1] = 17'(s6_denominator);
  assign octal_multiple[2] = 17'({s6_denominator, 1'b0});
  assign octal_multiple[3] = 17'(s6_multiple3);
  assign octal_multiple[4] = 17'({s6_denominator, 2'b00});
  assign octal_multiple[5] = s6_multiple5;
  assign octal_multiple[6] = {s6_multiple3, 1'b0};
  assign octal_multiple[7] = s6_multiple7;

  assign octal_candidate[0] = {1'b0, s6_remainder, 3'b000};

  for (genvar k = 1; k <= 7; k++) begin : g_octal_candidate
    assign octal_candidate[k] = octal_candidate[0] - {1'b0, octal_multiple[k]};
  end

  for (genvar k = 0; k <= 7; k++) begin : g_octal
    assign octal_passing[k] = !octal_candidate[k][17];
    assign octal_masked[k]  = octal_selected[k] ? octal_candidate[k][13:0] : '0;
  end

  assign octal_selected  = octal_passing & ~{1'b0, octal_passing[7:1]};
  assign octal_digit     = {|(octal_selected & 8'hF0), |(octal_selected & 8'hCC), |(octal_selected & 8'hAA)};
  assign octal_remainder = octal_masked[0] | octal_masked[1] | octal_masked[2] | octal_masked[3]
                         | octal_masked[4] | octal_masked[5] | octal_masked[6] | octal_masked[7];

  logic        s7_valid;
  logic        s7_row_end;
  logic        s7_frame_first;
  logic        s7_frame_last;
  logic        s7_edge;
  logic        s7_falling;
  logic [11:0] s7_strength;
  logic [7:0]  s7_column;
  logic [7:0]  s7_column_prior;    // c - 1 for a negative offset
  logic        s7_offset_negative;
  logic [13:0] s7_denominator;
  logic [15:0] s7_multiple3;
  logic        s7_zero_denominator;
  logic        s7_clamp;
  logic [4:0]  s7_quotient;
  logic [13:0] s7_remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid       <= 1'b0;
      s7_row_end     <= 1'b0;
      s7_frame_first <= 1'b0;
      s7_frame_last  <= 1'b0;
    end else begin
      s7_valid       <= s6_valid;
      s7_row_end     <= s6_row_end;
      s7_frame_first <= s6_frame_first;
      s7_frame_last  <= s6_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    s7_edge             <= s6_edge;
    s7_falling          <= s6_falling;
    s7_strength         <= s6_strength;
    s7_column           <= s6_column;
    s7_column_prior     <= s6_column - 8'd1;
    s7_offset_negative  <= s6_offset_negative;
    s7_denominator      <= s6_denominator;
    s7_multiple3        <= s6_multiple3;
    s7_zero_denominator <= s6_zero_denominator;
    s7_clamp            <= s6_clamp;
    s7_quotient         <= {s6_quotient, octal_digit};
    s7_remainder        <= octal_remainder;
  end

  // STAGE 8: QUOTIENT BITS 7 TO 8, CLAMP AND EDGE POSITION
  // The last radix-4 digit needs no remainder.
  logic [16:0] last_candidate [1:3];
  logic [3:0]  last_passing;
  logic [3:0]  last_selected;
  logic [1:0]  last_digit;

  assign last_candidate[1] = {1'b0, s7_remainder, 2'b00} - 17'(s7_denominator);
  assign last_candidate[2] = {1'b0, s7_remainder, 2'b00} - 17'({s7_denominator, 1'b0});
  assign last_candidate[3] = {1'b0, s7_remainder, 2'b00} - 17'(s7_multiple3);

  assign last_passing  = {!last_candidate[3][16], !last_candidate[2][16], !last_candidate[1][16], 1'b1};
  assign last_selected = last_passing & ~{1'b0, last_passing[3:1]};
  assign last_digit    = {|(last_selected & 4'b1100), |(last_selected & 4'b1010)};

  // The offset magnitude q is 0 to 128 and 256 c has no low bits, so the
  // position needs no carry into the column. 256 c + q is {c, q}, and
  // 256 c - q is {c - 1, 256 - q} for q > 0.
  logic [7:0]  offset;
  logic [7:0]  offset_complement;
  logic [15:0] position;

  always_comb begin
    if (s7_zero_denominator) begin
      offset = 8'd0;
    end else if (s7_clamp) begin
      offset = 8'd128;
    end else begin
      offset = {1'b0, s7_quotient, last_digit};
    end
  end

  assign offset_complement = 8'(9'd256 - 9'(offset));
  assign position          = (s7_offset_negative && offset != 8'd0) ? {s7_column_prior, offset_complement}
                                                                   : {s7_column, offset};

  logic        s8_valid;
  logic        s8_row_end;
  logic        s8_frame_first;
  logic        s8_frame_last;
  logic        s8_edge;
  logic        s8_falling;
  logic [11:0] s8_strength;
  logic [15:0] s8_position;        // Q8.8

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid       <= 1'b0;
      s8_row_end     <= 1'b0;
      s8_frame_first <= 1'b0;
      s8_frame_last  <= 1'b0;
    end else begin
      s8_valid       <= s7_valid;
      s8_row_end     <= s7_row_end;
      s8_frame_first <= s7_frame_first;
      s8_frame_last  <= s7_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    s8_edge     <= s7_edge;
    s8_falling  <= s7_falling;
    s8_strength <= s7_strength;
    s8_position <= position;
  end

  // STAGE 9: PAIRING
  logic        s9_valid;
  logic [8:0]  s9_row_count;
  logic        s9_left_found;
  logic        s9_right_found;
  logic [15:0] s9_left;
  logic [15:0] s9_right;
  logic [11:0] s9_left_strength;
  logic [11:0] s9_right_strength;

  logic        pairing_clear;
  logic        take_left;
  logic        take_right;

  assign pairing_clear = s9_row_end || (s8_valid && s8_frame_first);
  assign take_left     = s8_valid && s8_edge && s8_falling && (s8_position <= center);
  assign take_right    = s8_valid && s8_edge && !s8_falling && (s8_position > center) && !s9_right_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid       <= 1'b0;
      s9_row_end     <= 1'b0;
      s9_frame_first <= 1'b0;
      s9_frame_last  <= 1'b0;
      s9_row_count   <= 9'(LANE);
      s9_left_found  <= 1'b0;
      s9_right_found <= 1'b0;
    end else begin
      s9_valid       <= s8_valid;
      s9_row_end     <= s8_row_end;
      s9_frame_first <= s8_frame_first;
      s9_frame_last  <= s8_frame_last;

      if (s8_valid && s8_frame_first) begin
        s9_row_count <= 9'(LANE);
      end else if (s9_row_end && !s9_row_count[8]) begin
        s9_row_count <= s9_row_count + 9'(LANES);
      end

      if (pairing_clear) begin
        s9_left_found  <= 1'b0;
        s9_right_found <= 1'b0;
      end else begin
        if (take_left) begin
          s9_left_found <= 1'b1;
        end
        if (take_right) begin
          s9_right_found <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pairing_clear) begin
      s9_left           <= '0;
      s9_left_strength  <= '0;
      s9_right          <= '0;
      s9_right_strength <= '0;
    end else begin
      if (take_left) begin
        s9_left          <= s8_position;
        s9_left_strength <= s8_strength;
      end
      if (take_right) begin
        s9_right          <= s8_position;
        s9_right_strength <= s8_strength;
      end
    end
  end

  // Copied like the threshold. A newer frame can only have started within
  // six pixels, so the cut frame has no edge that the center could place.
  always_ff @(posedge clk) begin
    if (s8_valid && s8_frame_first) begin
      s9_start_center <= s1_start_center;
    end
  end

  assign s9_row_valid = !s9_row_count[8];
  assign s9_row       = s9_row_count[7:0];
  assign s9_pair      = s9_left_found && s9_right_found;
  assign s9_midpoint  = 16'(({1'b0, s9_left} + {1'b0, s9_right}) >> 1);

  // STAGE 10: PROFILE WORD
  // A one-pixel row ends in the cycle that its frame's first item is in
  // stage 9, before the group center has taken the start center.
  logic [11:0] strength;
  logic [3:0]  flags;

  assign strength = !s9_pair ? 12'd0
                  : (s9_left_strength < s9_right_strength) ? s9_left_strength : s9_right_strength;
  assign flags    = {center_is_start || s9_frame_first, s9_pair, s9_right_found, s9_left_found};
  assign row_word = {s9_row, flags, strength, s9_right, s9_left};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
    end else if (s9_row_end) begin
      s10_valid <= s9_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_row_end) begin
      s10_word <= row_word;
    end
  end

  // CLOCK GATE REQUEST
  assign busy = s1_pixel_valid || s1_abort || s2_frame_discarded
             || s2_valid || s3_valid || s4_valid || s5_valid
             || s6_valid || s7_valid || s8_valid || s9_valid;

endmodule
