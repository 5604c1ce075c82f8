// 2x2 mean decimator with one line buffer

// On an even row we keep the sums of horizontal pixel pairs, four per word, in a line
// buffer indexed by the word's place in its row. On the odd row below, each word's pair
// sums are added to the stored ones and rounded half up, giving four half-resolution
// pixels. Two such words make one half-resolution word, shifted in from the top.

module ncc_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_odd_row,
  input  logic [2:0]  in_word,
  output logic        out_valid,
  output logic [63:0] out_data
);

  logic [35:0] line_buffer [8];
  logic        out_clk;
  logic [35:0] row_pairs;
  logic [35:0] above_pairs;
  logic [31:0] means;
  logic [9:0]  block_sum [4];

  // Pair sums and 2x2 means
  assign above_pairs = line_buffer[in_word];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row_pairs[9*m +: 9] = {1'b0, in_data[16*m +: 8]} + {1'b0, in_data[16*m+8 +: 8]};
      block_sum[m] = {1'b0, row_pairs[9*m +: 9]} + {1'b0, above_pairs[9*m +: 9]} + 10'd2;
      means[8*m +: 8] = block_sum[m][9:2];
    end
  end

  // Line buffer, one clock gate per entry
  // Only even rows write, which halves the buffer's clocking. Writing on odd rows as well
  // would change nothing, since every entry is rewritten before it is read again.
  for (genvar w = 0; w < 8; w++) begin : g_line
    logic        entry_clk;
    logic [35:0] entry;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid & ~in_odd_row & (in_word == 3'(w))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= row_pairs;
    end

    assign line_buffer[w] = entry;
  end

  // Output word
  ncc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (in_valid & in_odd_row),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {means, out_data[63:32]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & in_odd_row & in_word[0];
    end
  end

endmodule
