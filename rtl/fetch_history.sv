// Fetch taking, redirect, global history and the prediction read index.
module fetch_history (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fetch_valid,
  input  logic [47:5] fetch_addr,
  input  logic redirect_valid,
  input  logic [47:5] redirect_addr,
  input  logic [127:0] redirect_hist,
  input  logic [8:0] key,
  input  logic lookup_taken,
  output logic fetch_take,
  output logic fetch_parity,
  output logic fetch_redirect,
  output logic lookup_read,
  output logic lookup_entry,
  output logic [3:0][8:0] lookup_index,
  output logic lookup_hist_bank,          // h2 of the block being selected
  output logic lookup_hist,               // H[0], h1 of the block being predicted
  output logic [8:0] lookup_a2,
  output logic [4:0] lookup_set,
  output logic [6:0] lookup_fold
);

  logic redirect_last;                    // redirect taken at the previous edge
  logic block_forming;                    // block taken at the previous edge
  logic shift_two;
  logic shift_one;
  logic index_load;
  logic [42:0] block;
  logic [8:0] afold9;
  logic [6:0] afold7;
  logic [8:0] fold9;
  logic [127:0] history;
  logic [127:2] aligned;
  logic history_load;
  logic history_clk;

  // FETCH AND REDIRECT TAKING
  assign fetch_redirect = redirect_valid & rst_n;
  assign fetch_take = fetch_valid & rst_n & ~redirect_valid & ~redirect_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_last <= 1'b0;
      block_forming <= 1'b0;
      fetch_parity <= 1'b0;
    end else begin
      redirect_last <= redirect_valid;
      block_forming <= fetch_take;
      if (redirect_valid)
        fetch_parity <= 1'b0;
      else if (fetch_take)
        fetch_parity <= ~fetch_parity;
    end
  end

  // ADDRESS FOLDS OF THE BLOCK TWO EARLIER
  assign index_load = fetch_take | redirect_valid;
  assign block = redirect_valid ? redirect_addr[47:5] : fetch_addr[47:5];

  always_comb begin
    afold9 = 9'd0;
    for (int i = 0; i < 43; i++)
      afold9[i % 9] = afold9[i % 9] ^ block[i];
    afold9[0] = afold9[0] ^ (^block[5:1]);
  end

  always_comb begin
    afold7 = 7'd0;
    for (int i = 0; i < 43; i++)
      afold7[i % 7] = afold7[i % 7] ^ block[i];
    afold7[0] = afold7[0] ^ (^block[5:1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold9 <= 9'd0;
      lookup_fold <= 7'd0;
      lookup_set <= 5'd0;
    end else if (index_load) begin
      fold9 <= afold9;
      lookup_fold <= afold7;
      lookup_set <= block[4:0] ^ block[9:5];
    end
  end

  // READ CONTROL
  // After a redirect the first read fills entry 0 with the history unshifted,
  // the second fills entry 1 with it shifted by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
      lookup_entry <= 1'b0;
      shift_two <= 1'b0;
      shift_one <= 1'b0;
      lookup_hist_bank <= 1'b0;
    end else begin
      lookup_read <= fetch_take | redirect_valid | redirect_last;
      lookup_entry <= fetch_take ? fetch_parity : ~redirect_valid;
      shift_two <= fetch_take;
      shift_one <= ~fetch_take & ~redirect_valid;
      if (fetch_take)
        lookup_hist_bank <= block_forming ? history[0] : history[1];
    end
  end

  // GLOBAL HISTORY
  assign history_load = ~rst_n | redirect_valid | block_forming;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(history_load),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n)
      history <= 128'd0;
    else if (redirect_valid)
      history <= redirect_hist;
    else
      history <= {history[126:0], lookup_taken};
  end

  assign lookup_hist = history[0];

  // READ INDEX
  always_comb begin
    if (shift_two)
      aligned = history[125:0];
    else if (shift_one)
      aligned = history[126:1];
    else
      aligned = history[127:2];
  end

  assign lookup_a2 = fold9 ^ key;

  bank_index_fold u_read_fold (
    .a2(lookup_a2),
    .hist(aligned),
    .index(lookup_index)
  );

endmodule
