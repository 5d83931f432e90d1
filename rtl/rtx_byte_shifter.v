// Window select over two blocks in four-byte steps

module rtx_byte_shifter (
  input  wire [1023:0] source,
  input  wire [4:0]    word_shift,
  output wire [511:0]  result
);

  // Shift right by 16, 8, 4, 2 and 1 words, keeping only the words still needed
  wire [991:0] level_4 = word_shift[4] ? {480'b0, source[1023:512]} : source[991:0];
  wire [735:0] level_3 = word_shift[3] ? level_4[991:256] : level_4[735:0];
  wire [607:0] level_2 = word_shift[2] ? level_3[735:128] : level_3[607:0];
  wire [543:0] level_1 = word_shift[1] ? level_2[607:64] : level_2[543:0];

  assign result = word_shift[0] ? level_1[543:32] : level_1[511:0];

endmodule
