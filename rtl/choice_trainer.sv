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

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [1:0] counter;
    logic [1:0] next;
    logic keep;
    logic room;

    assign counter = row[8*s + 2*select +: 2];

    // The counter is kept when it disagreed with the outcome but the
    // prediction was right anyway.
    assign keep = (counter[1] != taken[s]) & (pred[s] == taken[s]);
    assign room = taken[s] ? (counter != 2'b11) : (counter != 2'b00);
    assign moves[s] = branch[s] & ~keep & room;
    assign next = taken[s] ? counter + 2'd1 : counter - 2'd1;

    for (genvar c = 0; c < 4; c++) begin : g_counter
      assign result[8*s + 2*c +: 2] = (moves[s] & (select == 2'(c))) ? next : row[8*s + 2*c +: 2];
    end
  end

  assign changed = |moves;

endmodule
