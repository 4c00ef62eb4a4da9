// Fetch taking, redirect, global history and the prediction read index.
module fetch_history (
  input  logic clk,
  input  logic rst_n,
  input  logic fetch_valid,
  input  logic [47:5] fetch_addr,
  input  logic redirect_valid,
  input  logic [47:5] redirect_addr,
  input  logic [127:0] redirect_hist,
  input  logic [8:0] key,
  input  logic [8:0] key_next,            // key after this edge
  input  logic lookup_taken,
  output logic fetch_take,
  output logic fetch_parity,
  output logic fetch_redirect,
  output logic lookup_read,
  output logic lookup_entry,
  output logic [3:0][8:0] lookup_index,
  output logic lookup_hist_bank,          // h2 of the block whose bank entry fills this cycle
  output logic lookup_hist,               // H[0], h1 of the block being predicted
  output logic [8:0] lookup_a2,
  output logic [4:0] lookup_set,
  output logic [6:0] lookup_fold
);

  logic redirect_last;                    // redirect taken at the previous edge
  logic block_forming;                    // block taken at the previous edge
  logic first_fill;                       // fill of the first read after a redirect
  logic index_load;
  logic [8:0] fetch_fold9;
  logic [6:0] fetch_fold7;
  logic [4:0] fetch_set;
  logic [8:0] redirect_fold9;
  logic [6:0] redirect_fold7;
  logic [4:0] redirect_set;
  logic [8:0] a2_other;
  logic [8:0] a2_next;
  logic [6:0] afold7;
  logic [4:0] aset;
  logic [8:0] a2;                         // key applied
  logic [126:0] history;                  // bit 127 is read only right after a redirect, from redirect_hist
  logic history_load;
  logic [126:0] history_shifted;          // newest bit left 0 for lookup_taken
  logic taken_in;
  logic fold_taken;                       // bank 0 fold bit 2 when lookup_taken is 1
  logic fold_kept;                        // and when it is 0
  logic fold_chosen;
  logic [3:0][7:0] redirect_fold;
  logic [3:0][7:0] two_fold;
  logic [3:0][7:0] one_fold;
  logic [3:0][7:0] fold_next;
  logic [3:0][7:0] bank_fold;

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

  // Both addresses are folded and the fold selected after, so that the late
  // redirect_valid passes one mux on its way to a2, lookup_fold and
  // lookup_set and not the whole fold. Synthesis keeps each fold apart for
  // the same reason.
  address_fold u_fetch_address_fold (
    .block(fetch_addr[47:5]),
    .fold9(fetch_fold9),
    .fold7(fetch_fold7),
    .set(fetch_set)
  );

  address_fold u_redirect_address_fold (
    .block(redirect_addr[47:5]),
    .fold9(redirect_fold9),
    .fold7(redirect_fold7),
    .set(redirect_set)
  );

  assign afold7 = redirect_valid ? redirect_fold7 : fetch_fold7;
  assign aset = redirect_valid ? redirect_set : fetch_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_fold <= 7'd0;
      lookup_set <= 5'd0;
    end else if (index_load) begin
      lookup_fold <= afold7;
      lookup_set <= aset;
    end
  end

  // A packet that changes the key swaps it in a2 as well, so the read after
  // that edge uses the new key like every read after it. The fetch fold
  // arrives last, so the redirect, hold and reset values are formed ahead of
  // the one multiplexer that it passes, which synthesis keeps whole.
  assign a2_other = !rst_n ? 9'd0 : redirect_valid ? redirect_fold9 ^ key_next : a2 ^ key ^ key_next;

  fold_load u_a2_load (
    .load(fetch_take),
    .fold(fetch_fold9),
    .key(key_next),
    .other(a2_other),
    .result(a2_next)
  );

  always_ff @(posedge clk) begin
    a2 <= a2_next;
  end

  // READ CONTROL
  // After a redirect the first read fills entry 0, the second entry 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
      lookup_entry <= 1'b0;
      first_fill <= 1'b0;
    end else begin
      lookup_read <= fetch_take | redirect_valid | redirect_last;
      lookup_entry <= fetch_take ? fetch_parity : ~redirect_valid;
      first_fill <= redirect_last;
    end
  end

  // GLOBAL HISTORY
  assign history_load = ~rst_n | redirect_valid | block_forming;

  always_ff @(posedge clk) begin
    if (history_load) begin
      if (!rst_n)
        history <= 127'd0;
      else if (redirect_valid)
        history <= redirect_hist[126:0];
      else
        history <= {history[125:0], lookup_taken};
    end
  end

  assign lookup_hist = history[0];

  // The banks select by h2 when an entry fills, the cycle after its read. H
  // has then shifted in the bit of the block two before the one filled,
  // except after a redirect, where the first read's fill still sees
  // redirect_hist and h2 is its bit 1.
  assign lookup_hist_bank = first_fill ? history[1] : history[0];

  // HISTORY FOLDS FOR THE NEXT READ
  // The folds are formed from the history as it will stand after this edge,
  // aligned for the read that follows: by two after a fetch, by zero after a
  // redirect and by one otherwise (the second read after a redirect). Bits 1
  // and 0 of the aligned history are taken as 0.
  assign history_shifted = block_forming ? {history[125:0], 1'b0} : history[126:0];

  bank_index_fold u_redirect_fold (
    .hist(redirect_hist[127:2]),
    .fold(redirect_fold)
  );

  bank_index_fold u_two_fold (
    .hist(history_shifted[125:0]),
    .fold(two_fold)
  );

  bank_index_fold u_one_fold (
    .hist(history_shifted[126:1]),
    .fold(one_fold)
  );

  always_comb begin
    if (redirect_valid)
      fold_next = redirect_fold;
    else if (fetch_take)
      fold_next = two_fold;
    else
      fold_next = one_fold;
  end

  // lookup_taken ends the late-select cycle. Aligned by two it lands on bit 2
  // of bank 0's segment alone, so that bit is formed both ways ahead and
  // lookup_taken only selects. Its reset is folded into both choices, which
  // leaves lookup_taken one multiplexer from the register, and synthesis
  // keeps that multiplexer whole.
  assign taken_in = fetch_take & block_forming;
  assign fold_taken = rst_n & (fold_next[0][2] ^ taken_in);
  assign fold_kept = rst_n & fold_next[0][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fold[3:1] <= '0;
      bank_fold[0][7:3] <= '0;
      bank_fold[0][1:0] <= '0;
    end else begin
      bank_fold[3:1] <= fold_next[3:1];
      bank_fold[0][7:3] <= fold_next[0][7:3];
      bank_fold[0][1:0] <= fold_next[0][1:0];
    end
  end

  taken_mux u_taken_mux (
    .taken(lookup_taken),
    .when_taken(fold_taken),
    .when_not_taken(fold_kept),
    .result(fold_chosen)
  );

  always_ff @(posedge clk) begin
    bank_fold[0][2] <= fold_chosen;
  end

  // READ INDEX
  assign lookup_a2 = a2;

  for (genvar k = 0; k < 4; k++) begin : g_index
    assign lookup_index[k] = a2 ^ {bank_fold[k], 1'b0};
  end

endmodule
