module tlsrx_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // each bit has a tie of each level beside it, so that a later revision changes metal only
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bits
    if (VALUE[bit_index]) begin : high
      TIEHIx1_ASAP7_75t_L u_tie_high (.H(revision[bit_index]));
      TIELOx1_ASAP7_75t_L u_tie_low (.L());
    end else begin : low
      TIEHIx1_ASAP7_75t_L u_tie_high (.H());
      TIELOx1_ASAP7_75t_L u_tie_low (.L(revision[bit_index]));
    end
  end

endmodule
