// Register port on clk_reg, carrying one access at a time to the core domain.
module reg_port (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        core_rst_n_raw,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata
);

  logic pending;       // taken, not yet acknowledged
  logic acknowledged;  // acknowledged, waiting for reg_req to fall
  logic core_running;  // core reset released, as seen on clk_reg
  logic ack_seen;
  logic take;

  // SYNCHRONIZERS
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (clk_reg),
    .rst_n    (rst_n),
    .async_in (core_rst_n_raw),
    .sync_out (core_running)
  );

  // The acknowledge copy resets high, so that after a port reset no request is taken
  // before the core's acknowledge has been seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (rst_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // HOLDING REGISTERS
  assign take = !pending && !acknowledged && reg_req && !ack_seen;

  always_ff @(posedge clk_reg) begin
    if (take) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // While the core is in reset the request is withdrawn and the access stays pending, so the
  // core sees the request low after its reset and performs the access once when it rises again.
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledged <= 1'b0;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (take) begin
      pending <= 1'b1;
      core_req <= core_running;
    end else if (pending) begin
      // An acknowledge that arrives with the core already in reset is ignored, and the
      // access is performed again after the reset.
      if (core_running && ack_seen) begin
        pending <= 1'b0;
        acknowledged <= 1'b1;
        core_req <= 1'b0;
        reg_ack <= 1'b1;
        if (!hold_we) begin
          reg_rdata <= core_rdata;
        end
      end else begin
        core_req <= core_running;
      end
    end else if (acknowledged) begin
      acknowledged <= reg_req;
      reg_ack <= reg_ack && reg_req && core_running;
    end
  end

endmodule
