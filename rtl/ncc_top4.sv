// Top-4 list of coarse scores
//
// Keeps the four best scores in falling order and takes one score a cycle. We
// compare the new score against all four entries at once and then shift the
// entries below its place down by one, which lets the compare and the shift
// close in one cycle. A score must be strictly greater to pass an entry, and
// the earlier of two equal scores therefore keeps the higher place.

module ncc_top4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [15:0] in_score,
  input  logic [12:0] in_tag,
  output logic [3:0]  ent_valid,
  output logic [63:0] ent_score,
  output logic [51:0] ent_tag
);

  logic [15:0] score [4];
  logic [12:0] tag [4];
  logic [3:0]  live;
  logic [3:0]  above;
  logic [3:0]  place;
  logic [3:0]  shift;

  // Compare against every entry
  // Since the list is sorted and fills from the top, above[k] implies
  // above[k+1], and the new score goes to the first place where above is set.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      live[k] = ent_valid[k] & ~clear;
      above[k] = ~live[k] | ($signed(in_score) > $signed(score[k]));
    end
    place[0] = in_valid & above[0];
    shift[0] = 1'b0;
    for (int k = 1; k < 4; k++) begin
      place[k] = in_valid & above[k] & ~above[k-1];
      shift[k] = in_valid & above[k-1];
    end
  end

  // Insert and shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_valid <= '0;
    end else begin
      ent_valid[0] <= live[0] | place[0];
      for (int k = 1; k < 4; k++) begin
        ent_valid[k] <= shift[k] ? live[k-1] : (live[k] | place[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place[0]) begin
      score[0] <= in_score;
      tag[0] <= in_tag;
    end
    for (int k = 1; k < 4; k++) begin
      if (shift[k]) begin
        score[k] <= score[k-1];
        tag[k] <= tag[k-1];
      end else if (place[k]) begin
        score[k] <= in_score;
        tag[k] <= in_tag;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_out
    assign ent_score[16*k +: 16] = score[k];
    assign ent_tag[13*k +: 13] = tag[k];
  end

endmodule
