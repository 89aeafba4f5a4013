// Reset handshake between the two clock domains of the translation partition.
module tmb_xlat_link #(
  parameter int ZERO_DELAY = 6                 // own reset cycles before the own FIFO halves are zeroed
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_pcie,
  input  logic rst_pcie_n,

  // CLK_CORE SIDE
  output logic core_hold,                       // core FIFO halves closed
  output logic core_zero,                       // core FIFO pointers forced to zero
  output logic core_sees_pcie_reset,

  // CLK_PCIE SIDE
  output logic pcie_hold,
  output logic pcie_zero,
  output logic pcie_sees_core_reset,
  output logic pcie_port_hold,                  // ats_ ports closed
  output logic pcie_port_hold_next
);

  logic                  pcie_reset_n_at_core;
  logic                  core_reset_n_at_pcie;
  logic                  core_acknowledge;
  logic                  pcie_acknowledge;
  logic                  core_acknowledge_at_pcie;
  logic                  pcie_acknowledge_at_core;
  logic [ZERO_DELAY-1:0] core_reset_history;
  logic [ZERO_DELAY-1:0] pcie_reset_history;
  logic                  core_cleared;
  logic                  pcie_cleared;
  logic                  core_own_zero;
  logic                  pcie_own_zero;
  logic                  pcie_hold_next;

  // RESET LEVELS AND ACKNOWLEDGEMENTS
  // These synchronizers are never reset, so each side also sees the other
  // while it is in reset itself. An acknowledgement says that its side sees
  // the other's reset and holds its own FIFO halves at zero.
  tmb_sync u_pcie_reset_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (rst_pcie_n),
    .sync_out (pcie_reset_n_at_core)
  );

  tmb_sync u_core_reset_sync (
    .clk      (clk_pcie),
    .rst_n    (1'b1),
    .async_in (rst_core_n),
    .sync_out (core_reset_n_at_pcie)
  );

  tmb_sync u_pcie_acknowledge_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (pcie_acknowledge),
    .sync_out (pcie_acknowledge_at_core)
  );

  tmb_sync u_core_acknowledge_sync (
    .clk      (clk_pcie),
    .rst_n    (1'b1),
    .async_in (core_acknowledge),
    .sync_out (core_acknowledge_at_pcie)
  );

  // CLK_CORE SIDE
  // An own reset zeroes the halves only after ZERO_DELAY cycles and with the
  // other side's acknowledgement. The delay outlasts an acknowledgement left
  // over from a reset that ended just before.
  assign core_sees_pcie_reset = !pcie_reset_n_at_core;
  assign core_own_zero = !rst_core_n && (&core_reset_history) && pcie_acknowledge_at_core;
  assign core_zero = core_hold && (core_own_zero || core_sees_pcie_reset);

  always_ff @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[ZERO_DELAY-2:0], !rst_core_n};
    core_acknowledge <= core_sees_pcie_reset;
    core_hold <= !rst_core_n || core_sees_pcie_reset || !core_cleared;
  end

  // A reset too short to finish the handshake leaves the halves closed
  // until the next reset, since their pointers may disagree.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_zero) begin
        core_cleared <= 1'b1;
      end else if (!core_reset_history[ZERO_DELAY-1]) begin
        core_cleared <= 1'b0;
      end
    end
  end

  // CLK_PCIE SIDE
  assign pcie_sees_core_reset = !core_reset_n_at_pcie;
  assign pcie_own_zero = !rst_pcie_n && (&pcie_reset_history) && core_acknowledge_at_pcie;
  assign pcie_zero = pcie_hold && (pcie_own_zero || pcie_sees_core_reset);
  assign pcie_hold_next = !rst_pcie_n || pcie_sees_core_reset || !pcie_cleared;

  // The ats_ ports reopen during a core reset once this side has zeroed its
  // halves, so that invalidations are still taken and answered.
  assign pcie_port_hold_next = !rst_pcie_n || !pcie_cleared || (pcie_sees_core_reset && !pcie_acknowledge);

  always_ff @(posedge clk_pcie) begin
    pcie_reset_history <= {pcie_reset_history[ZERO_DELAY-2:0], !rst_pcie_n};
    pcie_acknowledge <= pcie_sees_core_reset;
    pcie_hold <= pcie_hold_next;
    pcie_port_hold <= pcie_port_hold_next;
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      if (pcie_zero) begin
        pcie_cleared <= 1'b1;
      end else if (!pcie_reset_history[ZERO_DELAY-1]) begin
        pcie_cleared <= 1'b0;
      end
    end
  end

endmodule
