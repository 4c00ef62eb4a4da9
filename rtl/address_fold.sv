// Folds of one block address for the read index: a2, the fusion fold and the set.
module address_fold (
  input  logic [42:0] block,
  output logic [8:0] fold9,
  output logic [6:0] fold7,
  output logic [4:0] set
);

  always_comb begin
    fold9 = 9'd0;
    for (int i = 0; i < 43; i++)
      fold9[i % 9] = fold9[i % 9] ^ block[i];
    fold9[0] = fold9[0] ^ (^block[5:1]);
  end

  always_comb begin
    fold7 = 7'd0;
    for (int i = 0; i < 43; i++)
      fold7[i % 7] = fold7[i % 7] ^ block[i];
    fold7[0] = fold7[0] ^ (^block[5:1]);
  end

  assign set = block[4:0] ^ block[9:5];

endmodule
