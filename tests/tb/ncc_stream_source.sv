`timescale 1ns / 1ps

// Image stream source of the matcher bench
module ncc_stream_source (
  input  logic        clk,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready
);

  // Words waiting, each {tlast, tdata}
  logic [64:0] words[$];

  // Gaps between words: a chance in percent, and the longest gap in cycles
  int gap_percent = 0;
  int gap_longest = 1;
  bit paused = 0;

  longint cycle = 0;
  longint taken = 0;
  bit at_header = 1;
  int idle = 0;
  bit dropped_valid = 0;

  // Cycle in which each word was taken, and the headers among them
  longint taken_cycles[$];
  longint header_cycles[$];
  logic [63:0] header_words[$];

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tlast = 0;
  end

  function void push(input bit last, input logic [63:0] data);
    words.push_back({last, data});
  endfunction

  // Drops every waiting word, as a source does at a reset
  function void flush();
    words.delete();
    s_axis_tvalid = 0;
    at_header = 1;
    idle = 0;
  endfunction

  // Offers the first waiting word at once, between clock edges
  function void present_now();
    if (words.size() > 0) begin
      s_axis_tvalid = 1;
      s_axis_tdata = words[0][63:0];
      s_axis_tlast = words[0][64];
    end
  endfunction

  function bit done();
    return words.size() == 0 && !s_axis_tvalid;
  endfunction

  // Number that the next pushed word will have among all words taken
  function longint next_index();
    return taken + words.size();
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (s_axis_tvalid && s_axis_tready) begin
      if (at_header) begin
        header_cycles.push_back(cycle);
        header_words.push_back(s_axis_tdata);
      end
      at_header = s_axis_tlast;
      void'(words.pop_front());
      taken_cycles.push_back(cycle);
      taken++;
      idle = 0;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        idle = $urandom_range(gap_longest, 1);
      if (idle > 0 || paused || words.size() == 0) begin
        s_axis_tvalid <= 0;
        if (words.size() > 0)
          dropped_valid = 1;
      end else begin
        s_axis_tdata <= words[0][63:0];
        s_axis_tlast <= words[0][64];
      end
    end else if (!s_axis_tvalid) begin
      if (idle > 0)
        idle--;
      if (idle == 0 && !paused && words.size() > 0) begin
        s_axis_tvalid <= 1;
        s_axis_tdata <= words[0][63:0];
        s_axis_tlast <= words[0][64];
      end else begin
        s_axis_tdata <= {$urandom, $urandom};
        s_axis_tlast <= 1'($urandom);
      end
    end
  end

endmodule
