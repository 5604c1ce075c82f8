`timescale 1ns / 1ps

// Ring host of the matcher bench
module ncc_ring_host
  import ncc_score_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  logic [31:0] to_send[$];
  int to_send_id[$];
  sent_t in_flight[$];
  answer_t answers[int];
  int next_id = 0;
  int driven_id = 0;

  longint cycle = 0;
  longint reset_seen_cycle = -100;
  bit judge = 0;

  // The ring run holds every frame to one cycle in the node
  bit strict_latency = 0;
  int longest_latency = 8;
  int answered_count = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic logic [31:0] request(input bit write, input logic [3:0] register, input logic [15:0] data);
    return {1'b0, write, NODE_ADDRESS, register, 4'd0, data};
  endfunction

  function automatic bit addressed(input logic [31:0] frame);
    return frame[31] == 1'b0 && frame[29:24] == NODE_ADDRESS;
  endfunction

  // What must leave for a frame: a response in its place, or the frame itself
  function automatic bit fits(input logic [31:0] sent, input logic [31:0] seen);
    if (!addressed(sent))
      return seen === sent;
    return seen[31:30] === 2'd2 && seen[29:20] === sent[29:20] && (!sent[30] || seen[15:0] === sent[15:0]);
  endfunction

  function void resolve(input sent_t s, input bit answered, input logic [31:0] frame);
    answer_t a;
    a.answered = answered;
    a.frame = frame;
    a.at = $realtime;
    answers[s.id] = a;
    if (answered)
      answered_count++;
  endfunction

  // Queues a frame and gives back its number
  function int post(input logic [31:0] frame);
    to_send.push_back(frame);
    to_send_id.push_back(next_id);
    return next_id++;
  endfunction

  // Puts a frame on the ring at once, between clock edges, unless another
  // frame is on it already; gives -1 then
  function int inject_now(input logic [31:0] frame);
    if (ring_in_valid)
      return -1;
    ring_in_valid = 1;
    ring_in_data = frame;
    driven_id = next_id;
    return next_id++;
  endfunction

  task automatic wait_answer(input int id, output answer_t answer);
    if (id < 0) begin
      answer.answered = 0;
      return;
    end
    while (!answers.exists(id))
      @(posedge ring_clk);
    answer = answers[id];
    answers.delete(id);
  endtask

  task automatic transfer(input logic [31:0] frame, output answer_t answer);
    wait_answer(post(frame), answer);
  endtask

  // The node drops frames around its own reset
  always @(negedge ring_rst_n)
    foreach (in_flight[i])
      in_flight[i].may_drop = 1;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_rst_n !== 1'b1)
      reset_seen_cycle = cycle;

    // What leaves the node
    if (judge && $isunknown(ring_out_valid))
      mismatch("ring_out_valid is unknown");
    if (ring_rst_n === 1'b0 && ring_out_valid === 1'b1)
      mismatch("ring_out_valid is high during ring_rst_n");
    if (ring_out_valid === 1'b1) begin
      while (in_flight.size() > 0 && in_flight[0].may_drop && !fits(in_flight[0].frame, ring_out_data)) begin
        resolve(in_flight[0], 0, 'x);
        void'(in_flight.pop_front());
      end
      if (in_flight.size() == 0) begin
        if (judge)
          mismatch($sformatf("frame %08h leaves the ring node with none sent", ring_out_data));
      end else begin
        sent_t s;
        s = in_flight.pop_front();
        if (!fits(s.frame, ring_out_data))
          mismatch($sformatf("frame %08h left the ring node as %08h", s.frame, ring_out_data));
        if (strict_latency && cycle - s.cycle != 1)
          mismatch($sformatf("frame %08h took %0d ring cycles through the node", s.frame, cycle - s.cycle));
        resolve(s, 1, ring_out_data);
      end
    end

    // Frames that never left
    while (in_flight.size() > 0 && cycle - in_flight[0].cycle > longest_latency) begin
      if (!in_flight[0].may_drop)
        mismatch($sformatf("frame %08h sent in ring cycle %0d never left the node", in_flight[0].frame, in_flight[0].cycle));
      resolve(in_flight[0], 0, 'x);
      void'(in_flight.pop_front());
    end

    // What the node takes at this edge. Frames up to three cycles after the
    // reset may still meet the node's own synchronized reset.
    if (ring_in_valid) begin
      sent_t s;
      s.frame = ring_in_data;
      s.id = driven_id;
      s.cycle = cycle;
      s.may_drop = (ring_rst_n !== 1'b1) || (cycle - reset_seen_cycle <= 3);
      in_flight.push_back(s);
    end

    // Next frame, or noise with valid low
    if (to_send.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data <= to_send.pop_front();
      driven_id <= to_send_id.pop_front();
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= $urandom;
    end
  end

endmodule
