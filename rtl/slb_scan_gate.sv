// Scan output gate: shows the chain end only in test mode.
module slb_scan_gate (
  input  logic chain_end,                  // stitched to the last flop in layout
  input  logic test_mode,
  output logic scan_out
);

  // The AND is a library cell, so that the stitched netlist holds scan_out low
  // outside test mode whatever the chain's last flop holds after reset.
  AND2x2_ASAP7_75t_R u_and (
    .A (chain_end),
    .B (test_mode),
    .Y (scan_out)
  );

endmodule
