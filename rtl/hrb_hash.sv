// Key hash

module hrb_hash #(
  parameter int NUM_BANKS = 8
) (
  input  logic [39:0] key,
  output logic [2:0]  bank,
  output logic [5:0]  bucket
);

  logic [31:0] folded;
  logic [21:0] mixed;
  logic [18:0] scaled;

  // Fold the table ID into the row index
  assign folded = key[31:0] ^ {4{key[39:32]}};

  // Mix with rotations by 11 and 23, keeping the bits in use
  assign mixed = folded[21:0] ^ {folded[10:0], folded[31:21]} ^ folded[30:9];

  // Scale the low half to the bank count, a shift for eight banks
  assign scaled = 19'(mixed[15:0]) * 19'(NUM_BANKS);
  assign bank = 3'(scaled >> 16);
  assign bucket = mixed[21:16];

endmodule
