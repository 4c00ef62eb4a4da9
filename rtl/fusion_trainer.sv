// Training of one fusion row by an update, with the segment bits returned for it.
module fusion_trainer (
  input  logic [255:0] row,
  input  logic [7:0] branch,
  input  logic [7:0] taken,
  input  logic [31:0] segment,            // bank k, slot s at bit 8k+s
  output logic [255:0] result,
  output logic changed
);

  logic [7:0] moves;

  // Every counter takes its own saturating step and the segment bits only
  // pick which one keeps it, so the new row and changed do not wait for a
  // counter select.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] select;                   // {g3, g2, g1, g0}
    logic [15:0] counter_moves;

    assign select = {segment[24+s], segment[16+s], segment[8+s], segment[s]};

    for (genvar c = 0; c < 16; c++) begin : g_counter
      logic [1:0] value;
      logic [1:0] step;
      logic hit;

      assign value = row[32*s + 2*c +: 2];
      assign step[1] = taken[s] ? value[1] | value[0] : value[1] & value[0];
      assign step[0] = taken[s] ? value[1] | ~value[0] : value[1] & ~value[0];
      assign hit = branch[s] & (select == 4'(c));
      assign counter_moves[c] = hit & (step != value);
      assign result[32*s + 2*c +: 2] = hit ? step : value;
    end

    assign moves[s] = |counter_moves;
  end

  assign changed = |moves;

endmodule
