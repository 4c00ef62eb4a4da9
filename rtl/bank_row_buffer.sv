// Two-entry row buffer of a bank and the late select of the block being predicted.
module bank_row_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic walk,                           // a walk is active this cycle
  input  logic walk_start,
  input  logic lookup_read,
  input  logic lookup_entry,
  input  logic pred_performed,
  input  logic pred_buffered,
  input  logic pred_interleave,
  input  logic [255:0] pred_row,               // buffer row of a buffered prediction, in the fill cycle
  input  logic [1:0][255:0] mem_rdata,
  input  logic fetch_valid,
  input  logic fetch_parity,
  input  logic fetch_addr5,
  input  logic lookup_hist,                    // h2 of the block whose entry fills this cycle
  output logic [31:0] lookup_select,
  output logic lookup_valid
);

  // upper bits of a T or NT row, bit 8s+c for counter c of slot s
  function automatic logic [63:0] upper_bits(input logic [127:0] row);
    logic [63:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[i] = row[2 * i + 1];
    end
    return bits;
  endfunction

  // FILL
  logic fill;                                  // a prediction read was made last cycle
  logic fill_entry;
  logic fill_performed;
  logic fill_buffered;
  logic fill_interleave;
  logic [255:0] fill_row;
  logic [127:0] fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
      fill_entry <= 1'b0;
      fill_performed <= 1'b0;
      fill_buffered <= 1'b0;
      fill_interleave <= 1'b0;
    end else begin
      fill <= lookup_read;
      fill_entry <= lookup_entry;
      fill_performed <= pred_performed;
      fill_buffered <= pred_buffered;
      fill_interleave <= pred_interleave;
    end
  end

  assign fill_row = mem_rdata[fill_interleave];

  always_comb begin
    if (fill_buffered) begin
      fill_data = {upper_bits(pred_row[255:128]), upper_bits(pred_row[127:0])};
    end else begin
      fill_data = {upper_bits(fill_row[255:128]), upper_bits(fill_row[127:0])};
    end
  end

  // H2 SELECT
  // An entry keeps the four counters of each slot and table that its block's
  // h2 leaves, at bit 8s + 4t + 2h1 + A[5] (t 1 for T).
  logic [63:0] fill_bits;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int h1 = 0; h1 < 2; h1++) begin
        for (int a5 = 0; a5 < 2; a5++) begin
          fill_bits[8 * s + 2 * h1 + a5] = lookup_hist ? fill_data[64 + 8 * s + 4 * h1 + 2 + a5] : fill_data[64 + 8 * s + 4 * h1 + a5];
          fill_bits[8 * s + 4 + 2 * h1 + a5] = lookup_hist ? fill_data[8 * s + 4 * h1 + 2 + a5] : fill_data[8 * s + 4 * h1 + a5];
        end
      end
    end
  end

  // ENTRIES
  logic [1:0] valid;
  logic [1:0] valid_next;
  logic [1:0][63:0] entry_next;

  always_comb begin
    valid_next = valid;
    if (walk_start) begin
      valid_next = 2'b00;
    end else if (fill) begin
      valid_next[fill_entry] = fill_performed && !walk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
    end else begin
      valid <= valid_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : buffer
    logic load;
    logic [63:0] bits;

    assign load = fill && fill_performed && fill_entry == 1'(e);

    always_ff @(posedge clk) begin
      if (load) begin
        bits <= fill_bits;
      end
    end

    assign entry_next[e] = load ? fill_bits : bits;
  end

  // LATE SELECT
  // The block's bits are picked at the edge that takes it, from its entry as
  // that edge leaves it, so that the crossing into fusion starts at a flop.
  // An entry can fill at that same edge.
  logic [63:0] chosen;

  assign chosen = entry_next[fetch_parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (fetch_valid) begin
      lookup_valid <= valid_next[fetch_parity];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      for (int j = 0; j < 32; j++) begin
        lookup_select[j] <= chosen[2 * j + 32'(fetch_addr5)];
      end
    end
  end

endmodule
