// Scan output gate

module lrc_scan_out (
  input  logic scan_en,
  output logic scan_out
);

  // Tie the chain tail low until the scan stitch rewires pin B to the last flop of the chain
  logic chain_tail;

  assign chain_tail = 1'b0;

  AND2x2_ASAP7_75t_L u_gate (
    .A(scan_en),
    .B(chain_tail),
    .Y(scan_out)
  );

endmodule
