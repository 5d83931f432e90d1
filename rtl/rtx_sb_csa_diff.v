// Three-operand difference in carry-save form

module rtx_sb_csa_diff (
  input  wire [19:0] addend_a,
  input  wire [19:0] addend_b,
  input  wire [19:0] subtrahend,
  output wire [19:0] difference
);

  wire [19:0] inverted = ~subtrahend;
  wire [19:0] sum = addend_a ^ addend_b ^ inverted;
  wire [18:0] carry = (addend_a[18:0] & addend_b[18:0]) | (addend_a[18:0] & inverted[18:0]) | (addend_b[18:0] & inverted[18:0]);

  // the constant one of the negation rides in the free carry bit
  assign difference = sum + {carry, 1'b1};

endmodule
