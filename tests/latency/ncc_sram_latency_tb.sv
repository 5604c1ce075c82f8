// Read latency of the SRAM wrappers, in clk cycles

`timescale 1ns / 1ps

`ifndef EXPECTED_LATENCY
`define EXPECTED_LATENCY 2
`endif

module ncc_sram_latency_tb;

  localparam int WORDS = 16;
  localparam int LIMIT = 8;

  logic clk = 1'b0;
  always #4.1665 clk = ~clk;

  // One wrapper of each size
  logic        cs [3];
  logic        we [3];
  logic [8:0]  addr [3];
  logic [63:0] wdata [3];
  logic [63:0] rdata [3];

  ncc_sram_512x64 u_512x64 (
    .clk(clk), .cs(cs[0]), .we(we[0]), .addr(addr[0][8:0]), .wdata(wdata[0]), .rdata(rdata[0]));
  ncc_sram_256x64 u_256x64 (
    .clk(clk), .cs(cs[1]), .we(we[1]), .addr(addr[1][7:0]), .wdata(wdata[1]), .rdata(rdata[1]));
  ncc_sram_256x48 u_256x48 (
    .clk(clk), .cs(cs[2]), .we(we[2]), .addr(addr[2][7:0]), .wdata(wdata[2][47:0]), .rdata(rdata[2][47:0]));
  assign rdata[2][63:48] = '0;

  string names[3] = '{"512x64", "256x64", "256x48"};
  logic [63:0] masks[3] = '{64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff, 64'h0000_ffff_ffff_ffff};
  int failures = 0;

  task automatic measure(int unit);
    logic [63:0] stored[WORDS];
    logic [8:0] where[WORDS];
    int seen[$];

    // Writes
    for (int k = 0; k < WORDS; k++) begin
      where[k] = 9'($urandom_range(unit == 0 ? 511 : 255));
      for (int j = 0; j < k; j++)
        if (where[j] == where[k])
          where[k] = 9'((where[k] + 1) % (unit == 0 ? 512 : 256));
      stored[k] = {$urandom, $urandom} & masks[unit];
      @(negedge clk);
      cs[unit] = 1'b1;
      we[unit] = 1'b1;
      addr[unit] = where[k];
      wdata[unit] = stored[k];
    end
    @(negedge clk);
    cs[unit] = 1'b0;
    we[unit] = 1'b0;
    repeat (LIMIT) @(negedge clk);

    // Reads, one at a time: the latency counts the edges from the one that
    // samples the request to the first after which rdata holds the word
    for (int k = 0; k < WORDS; k++) begin
      int edges;
      cs[unit] = 1'b1;
      we[unit] = 1'b0;
      addr[unit] = where[k];
      @(posedge clk);
      #1 cs[unit] = 1'b0;
      addr[unit] = 'x;
      edges = 0;
      while (edges < LIMIT) begin
        @(posedge clk);
        edges++;
        #1;
        if (rdata[unit] === stored[k])
          break;
      end
      if (rdata[unit] !== stored[k]) begin
        $display("FAIL %s: word %0d at %0d not read within %0d cycles: %h, written %h",
                 names[unit], k, where[k], LIMIT, rdata[unit], stored[k]);
        failures++;
      end else begin
        seen.push_back(edges + 1);
      end
      @(negedge clk);
    end

    foreach (seen[k]) begin
      if (seen[k] != `EXPECTED_LATENCY) begin
        $display("FAIL %s: read %0d took %0d cycles, the specification gives %0d", names[unit], k, seen[k],
                 `EXPECTED_LATENCY);
        failures++;
        return;
      end
    end
    if (seen.size() == WORDS)
      $display("latency %s: %0d cycles, the request's edge included, %0d reads", names[unit],
               `EXPECTED_LATENCY, WORDS);
  endtask

  initial begin
    for (int unit = 0; unit < 3; unit++) begin
      cs[unit] = 1'b0;
      we[unit] = 1'b0;
      addr[unit] = '0;
      wdata[unit] = '0;
    end
    repeat (4) @(negedge clk);
    for (int unit = 0; unit < 3; unit++)
      measure(unit);
    if (failures) begin
      $display("sram-latency: FAIL (%0d)", failures);
      $error("read latency");
    end else begin
      $display("sram-latency: PASS (3 wrappers)");
    end
    $finish;
  end

endmodule
