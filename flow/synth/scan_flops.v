// Every plain flop becomes the scan flop of the same Vt, with its scan pins tied low until the chains are stitched.
module DFFHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  output QN
);

  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .D(D),
    .SE(1'b0),
    .SI(1'b0),
    .QN(QN)
  );

endmodule
