// Buffer model

module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule
