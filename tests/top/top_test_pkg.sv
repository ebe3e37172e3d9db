// Shared helpers of the top's unit tests

`ifndef TEST_BANKS
`define TEST_BANKS 8
`endif

package top_test_pkg;

  parameter int NUM_BANKS = `TEST_BANKS;

  typedef struct packed {
    logic [2:0]  bank;
    logic [2:0]  op;
    logic [5:0]  bucket;
    logic [1:0]  way;
    logic [7:0]  slot;
    logic [39:0] key;
  } operation_t;

  operation_t operation_log[$];

  function automatic logic [31:0] hash_of(input logic [39:0] key);
    logic [31:0] folded;
    folded = key[31:0] ^ {4{key[39:32]}};
    return folded ^ {folded[20:0], folded[31:21]} ^ {folded[8:0], folded[31:9]};
  endfunction

  function automatic logic [2:0] bank_of(input logic [39:0] key, input int num_banks);
    logic [31:0] mixed;
    mixed = hash_of(key);
    return 3'((32'(mixed[15:0]) * 32'(num_banks)) >> 16);
  endfunction

  function automatic logic [255:0] row_of(input logic [39:0] key);
    return {key[15:0], {6{key ^ 40'h5A_5A5A_5A5A}}};
  endfunction

endpackage
