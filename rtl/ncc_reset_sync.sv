// Reset synchronizer, asynchronous assert and synchronous release

module ncc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       async_rst_n;
  logic [1:0] stage;

  // In scan test the reset is held off, so its flops shift like any other
  assign async_rst_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_out = stage[1] | test_mode;

endmodule
