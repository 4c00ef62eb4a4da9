// Training of one choice row by an update.
module choice_trainer (
  input  logic [63:0] row,
  input  logic [7:0] branch,
  input  logic [7:0] taken,
  input  logic [1:0] select,              // A[6:5]
  input  logic [7:0] pred,                // pred_dir of the prediction
  output logic [63:0] result,
  output logic changed
);

  logic [7:0] moves;

  // Every counter works out its own step, and the select only decides which
  // one keeps it, so the row data does not wait for a counter select.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] hit;
    logic [3:0] counter_moves;

    for (genvar c = 0; c < 4; c++) begin : g_counter
      logic [1:0] value;
      logic keep;
      logic room;

      assign value = row[8*s + 2*c +: 2];

      // The counter is kept when it disagreed with the outcome but the
      // prediction was right anyway.
      assign keep = (value[1] != taken[s]) & (pred[s] == taken[s]);
      assign room = taken[s] ? (value != 2'b11) : (value != 2'b00);
      assign hit[c] = branch[s] & (select == 2'(c));
      assign counter_moves[c] = hit[c] & ~keep & room;
      assign result[8*s + 2*c +: 2] = counter_moves[c] ? (taken[s] ? value + 2'd1 : value - 2'd1) : value;
    end

    assign moves[s] = |counter_moves;
  end

  assign changed = |moves;

endmodule
