// Droplet break-off image analyzer: edge lanes, profile banks, tracking, record queue and drive update.
module lenoir_boa
  import lenoir_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_reg,
  input  logic                        rst_reg_n,

  // PIXEL PORT
  input  logic                        pix_valid,
  input  logic [PIXEL_BITS*LANES-1:0] pix_data,
  input  logic                        pix_row_last,
  input  logic                        pix_frame_first,
  input  logic                        pix_frame_last,
  input  logic                        pix_abort,

  // PROFILE PORT
  output logic                        prof_valid,
  output logic [PROFILE_BITS-1:0]     prof_data,

  // RECORD PORT
  output logic                        rec_valid,
  output logic [RECORD_BITS-1:0]      rec_data,
  input  logic                        rec_ready,

  // DRIVE PORT
  output logic                        drv_valid,
  output logic [15:0]                 drv_delay,
  output logic [15:0]                 drv_amplitude,

  // REGISTER PORT
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // SCAN
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [8:0]                  scan_in,
  output logic [8:0]                  scan_out
);

  // Chains are stitched after placement; the RTL only declares the ports.
  assign scan_out = '0;

endmodule
