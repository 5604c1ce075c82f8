// One multiply-accumulate lane of a correlator partition

module ncc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  template_pixel,
  input  logic [7:0]  region_pixel,
  input  logic        acc_first,
  input  logic        acc_last,
  output logic [25:0] score
);

  logic        gate_enable;
  logic        lane_clk;
  logic        template_valid;
  logic        product_valid;
  logic [7:0]  template_q;
  logic [15:0] product;
  logic [25:0] accumulator;
  logic [25:0] sum;

  // Lane clock gate
  // The gate stays open while a pixel is in the input or product register,
  // so a lane that is switched off between passes still finishes its sum.
  assign gate_enable = enable | template_valid | product_valid;

  ncc_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (lane_clk)
  );

  // Stage valids
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      template_valid <= enable;
      product_valid <= template_valid;
    end
  end

  // Input register and product
  always_ff @(posedge lane_clk) begin
    template_q <= template_pixel;
    product <= 16'(template_q) * 16'(region_pixel);
  end

  // Accumulate
  assign sum = acc_first ? 26'(product) : accumulator + 26'(product);

  always_ff @(posedge lane_clk) begin
    if (product_valid) begin
      accumulator <= sum;
    end
  end

  // Holding register
  always_ff @(posedge lane_clk) begin
    if (product_valid && acc_last) begin
      score <= sum;
    end
  end

endmodule
