// Register input that loads a late address fold with the key, or keeps another value.
module fold_load (
  input  logic load,
  input  logic [8:0] fold,
  input  logic [8:0] key,
  input  logic [8:0] other,
  output logic [8:0] result
);

  assign result = load ? fold ^ key : other;

endmodule
