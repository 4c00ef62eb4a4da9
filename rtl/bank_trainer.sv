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

  // Every counter takes its own saturating step, and the slot's select and
  // choice only pick the one that keeps it, so the row data never waits for
  // the counter select. Each position is written under its own compare,
  // since Yosys writes a variable-offset part-select write into a netlist
  // that simulates wrongly in the mutant runs.
  logic [1:0] counter;
  logic [1:0] moved;
  logic moves;
  logic hit;

  always_comb begin
    result = row;
    changed = 2'b00;

    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 2; t++) begin
        for (int c = 0; c < 8; c++) begin
          counter = row[128 * t + 16 * s + 2 * c +: 2];

          // saturating step toward the outcome
          if (taken[s]) begin
            moves = counter != 2'b11;
            moved = counter + 2'b01;
          end else begin
            moves = counter != 2'b00;
            moved = counter - 2'b01;
          end

          // the trained counter of the slot
          hit = branch[s] && choice[s] == (t == 0) && select == 3'(c);
          if (hit && moves) begin
            result[128 * t + 16 * s + 2 * c +: 2] = moved;
            changed[t] = 1'b1;
          end
        end
      end
    end
  end

endmodule
