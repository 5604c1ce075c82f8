// Template store of a correlator partition
//
// The six local angles live in two 512 x 64 macros, and address bit 9
// selects the bank. Each macro's read word is captured at its pins by the
// wrapper; the next cycle muxes the bank and selects the pixel byte into the
// pixel register, which the lanes take one cycle later. The sums read at the
// end of a pass overwrites one pin register while the pass still needs the
// last byte of its last word, so we keep that byte in a spare register.

module ncc_template_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        read_en,
  input  logic        read_sums,
  input  logic [9:0]  read_addr,
  input  logic        pixel_bank,
  input  logic [2:0]  pixel_byte,
  output logic [7:0]  pixel,
  output logic [17:0] sum,
  output logic [25:0] sumsq
);

  logic        cs0;
  logic        cs1;
  logic [8:0]  macro_addr;
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [1:0]  bank_pipe;
  logic [2:0]  byte_macro;
  logic [2:0]  byte_pin;
  logic [1:0]  sums_pipe;
  logic [63:0] word;
  logic [7:0]  spare;
  logic [7:0]  pixel_next;

  // Macro pins
  // Writes and reads never meet, because templates are written only while no
  // region is held and so no pass runs.
  assign cs0 = wr_en ? ~wr_addr[9] : read_en & ~read_addr[9];
  assign cs1 = wr_en ? wr_addr[9] : read_en & read_addr[9];
  assign macro_addr = wr_en ? wr_addr[8:0] : read_addr[8:0];

  ncc_sram_512x64 u_bank0 (
    .clk  (clk),
    .cs   (cs0),
    .we   (wr_en),
    .addr (macro_addr),
    .wdata(wr_data),
    .rdata(rdata0)
  );

  ncc_sram_512x64 u_bank1 (
    .clk  (clk),
    .cs   (cs1),
    .we   (wr_en),
    .addr (macro_addr),
    .wdata(wr_data),
    .rdata(rdata1)
  );

  // Pixel position, macro and pin stages
  always_ff @(posedge clk) begin
    bank_pipe <= {bank_pipe[0], pixel_bank};
    byte_macro <= pixel_byte;
    byte_pin <= byte_macro;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_pipe <= 2'b00;
    end else begin
      sums_pipe <= {sums_pipe[0], read_en & read_sums};
    end
  end

  // Bank mux and pixel select
  assign word = bank_pipe[1] ? rdata1 : rdata0;

  always_comb begin
    if (sums_pipe[1]) begin
      pixel_next = spare;
    end else begin
      pixel_next = word[8 * byte_pin +: 8];
    end
  end

  always_ff @(posedge clk) begin
    spare <= word[63:56];
    pixel <= pixel_next;
  end

  // Sums word, always in bank 1
  always_ff @(posedge clk) begin
    if (sums_pipe[1]) begin
      sum <= rdata1[17:0];
      sumsq <= rdata1[57:32];
    end
  end

endmodule
