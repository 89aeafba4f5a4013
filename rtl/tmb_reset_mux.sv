// Test-mode reset bypass built from kit cells, so that the pin path stops under case analysis.
module tmb_reset_mux (
  input  logic scan_mode,
  input  logic rst_pin_n,
  input  logic rst_local_n,
  output logic rst_n
);

  logic functional;

  // Synthesis of a plain mux adds a consensus term that joins the pin to the local reset.
  // The timer then traces the pin into functional logic with scan_mode held at 0.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (scan_mode),
    .A2 (rst_pin_n),
    .B1 (functional),
    .B2 (rst_local_n),
    .Y  (rst_n)
  );

endmodule
