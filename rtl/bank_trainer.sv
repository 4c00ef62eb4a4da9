// Trains the T or NT counter of each branch slot in one bank row.
module bank_trainer (
  input  logic [255:0] row,                    // NT in the upper half
  input  logic [2:0] select,                   // {h1, h2, A[5]}
  input  logic [7:0] branch,
  input  logic [7:0] taken,
  input  logic [7:0] choice,
  output logic [255:0] result,
  output logic [1:0] changed                   // bit 0 T, bit 1 NT
);

  logic [1:0] counter;
  logic [1:0] moved;
  logic moves;

  always_comb begin
    result = row;
    changed = 2'b00;

    for (int s = 0; s < 8; s++) begin
      // counter of this slot
      if (choice[s]) begin
        counter = row[16 * s + 2 * select +: 2];
      end else begin
        counter = row[128 + 16 * s + 2 * select +: 2];
      end

      // saturating step toward the outcome
      if (taken[s]) begin
        moves = branch[s] && counter != 2'b11;
        moved = counter + 2'b01;
      end else begin
        moves = branch[s] && counter != 2'b00;
        moved = counter - 2'b01;
      end

      // write back
      // Each counter position is written under its own compare: the netlist
      // that Yosys writes for a variable-offset part-select write simulates
      // wrongly in the mutant runs.
      for (int c = 0; c < 8; c++) begin
        if (moves && choice[s] && select == 3'(c)) begin
          result[16 * s + 2 * c +: 2] = moved;
        end
        if (moves && !choice[s] && select == 3'(c)) begin
          result[128 + 16 * s + 2 * c +: 2] = moved;
        end
      end
      if (moves && choice[s]) begin
        changed[0] = 1'b1;
      end
      if (moves && !choice[s]) begin
        changed[1] = 1'b1;
      end
    end
  end

endmodule
