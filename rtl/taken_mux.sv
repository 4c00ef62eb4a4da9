// Select of a register input by the late lookup_taken, kept as one cell.
module taken_mux (
  input  logic taken,
  input  logic when_taken,
  input  logic when_not_taken,
  output logic result
);

  assign result = taken ? when_taken : when_not_taken;

endmodule
