// Shared sizes of the Lenoir-BOA block.
package lenoir_pkg;

  // LANE COUNT
  localparam int LANES = 4;

  // FRAME AND WORD SIZES
  localparam int PIXEL_BITS = 12;
  localparam int ROW_BITS = 9;            // lane row count, rows above 255 are invalid
  localparam int POSITION_BITS = 16;      // Q8.8 edge positions and widths
  localparam int ENTRY_BITS = 48;         // bank entry, the profile word less its row
  localparam int PROFILE_BITS = 56;
  localparam int RECORD_BITS = 64;

  // LANE PIPELINE
  localparam int LANE_STAGES = 10;

  // TRACKING AND FILTER SETTINGS, SNAPSHOT AT FRAME START
  typedef struct packed {
    logic [15:0] break_width;    // Q8.8
    logic [15:0] hysteresis;     // Q8.8
    logic [7:0]  target_row;
    logic [15:0] delay_base;     // Q6.10
    logic [15:0] delay_per_row;  // Q0.16
    logic [15:0] delay_gain;     // Q0.16
    logic [15:0] amp_per_row;    // signed Q8.8
    logic [15:0] amp_gain;       // Q0.16
    logic [15:0] delay_init;     // Q6.10
    logic [15:0] amp_init;
    logic        restart;
  } settings_t;

endpackage
