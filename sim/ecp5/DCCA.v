module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule
