// Region pixel window of a correlator partition
//
// Broadcast region words fill a shadow row, one slot a word from the word
// marked first. At the start of each template row the window copies the
// shadow, and it then shifts by one pixel a cycle, so lane j sees pixel
// j + c of the row at template column c. Lanes 0 to 2 read a further
// offset of 0 to 7 pixels, which places a refinement origin anywhere in the
// first loaded word.

module ncc_window #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic [63:0]        word_data,
  input  logic               load,
  input  logic               shift,
  input  logic               offset_load,
  input  logic [2:0]         offset,
  output logic [8*LANES-1:0] pixels
);

  // Refinement needs pixels 0 to 40 (lane 2, offset 7, column 31)
  localparam int OFFSET_LANES = 3;
  localparam int PIXELS = (LANES + 15 > 41) ? LANES + 15 : 41;
  localparam int SLOTS = (PIXELS + 7) / 8;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);

  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] write_slot;
  logic [7:0]           shadow [PIXELS];
  logic [7:0]           window [PIXELS];
  logic [2:0]           offset_q;

  // Shadow row
  assign write_slot = word_first ? '0 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (word_valid) begin
      slot <= write_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIXELS; i++) begin
      if (word_valid && 32'(write_slot) == i / 8) begin
        shadow[i] <= word_data[8 * (i % 8) +: 8];
      end
    end
  end

  // Window
  always_ff @(posedge clk) begin
    for (int i = 0; i < PIXELS - 1; i++) begin
      if (load) begin
        window[i] <= shadow[i];
      end else if (shift) begin
        window[i] <= window[i + 1];
      end
    end
    if (load) begin
      window[PIXELS - 1] <= shadow[PIXELS - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (offset_load) begin
      offset_q <= offset;
    end
  end

  // Lane pixels
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (j < OFFSET_LANES) begin
        pixels[8 * j +: 8] = window[j + 32'(offset_q)];
      end else begin
        pixels[8 * j +: 8] = window[j];
      end
    end
  end

endmodule
