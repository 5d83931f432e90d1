// Newest qualifying group in ring order

module rtx_lookup_select (
  input  wire [7:0] qualify,
  input  wire [2:0] oldest,
  output wire       found,
  output wire [2:0] group
);

  wire [7:1] chosen;
  genvar     from;
  genvar     to;

  // pick the qualifying group with no qualifying group after it, or the oldest when none qualifies
  // The ring order depends on oldest alone, so qualify passes through one AND-OR stage.
  // Group 0 is left to the encoder, which gives 0 when no other group is chosen.
  generate
    for (from = 1; from < 8; from = from + 1) begin : g_from
      localparam [2:0] FROM = from;
      wire [2:0] from_age = FROM - oldest;
      wire [7:0] later;

      for (to = 0; to < 8; to = to + 1) begin : g_to
        localparam [2:0] TO = to;
        wire [2:0] to_age = TO - oldest;

        assign later[to] = (to_age > from_age);
      end

      assign chosen[from] = (qualify[from] | (oldest == FROM)) & ~|(qualify & later);
    end
  endgenerate

  // encode the chosen group
  assign found = |qualify;
  assign group[0] = chosen[1] | chosen[3] | chosen[5] | chosen[7];
  assign group[1] = chosen[2] | chosen[3] | chosen[6] | chosen[7];
  assign group[2] = chosen[4] | chosen[5] | chosen[6] | chosen[7];

endmodule
