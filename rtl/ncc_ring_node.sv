// Ring node with the configuration and status registers

// Every frame passes through one register. A read or write for node 0x21 is turned into its
// response in the same slot. THRESHOLD goes to the clk domain, and the status counters come
// back, each by a toggle handshake with held data. Each side learns of the other's reset
// only through its own synchronizer and then clears its end of both crossings. Toggles are
// seen two cycles after that reset indication, so a reset of one side alone can neither
// invent nor replay a transfer.

module ncc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [15:0] cfg_threshold,
  output logic        cfg_valid,
  input  logic [23:0] st_valid,
  input  logic        ev_result,
  input  logic        ev_error_stream,
  input  logic        ev_error_result
);

  localparam logic [5:0]  NODE_ADDRESS = 6'h21;
  localparam logic [15:0] ID_VALUE = 16'h4E43;
  localparam logic [15:0] THRESHOLD_RESET = 16'h4000;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'd1;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd2;
  localparam logic [3:0] STATUS_REFUSED = 4'd3;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_THRESHOLD = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_RESULTS = 4'd3;
  localparam logic [3:0] REG_ERRORS = 4'd4;
  localparam logic [3:0] REG_VALID_LO = 4'd5;
  localparam logic [3:0] REG_VALID_HI = 4'd6;

  // Ring side
  logic        ring_alive;
  logic        clk_up;
  logic [15:0] threshold;
  logic        threshold_pending;
  logic [15:0] threshold_hold;
  logic        threshold_req;
  logic        threshold_ack_sync;
  logic [1:0]  threshold_ack_delay;
  logic        threshold_busy;
  logic        threshold_send;
  logic        snapshot_req_sync;
  logic [1:0]  snapshot_req_delay;
  logic        snapshot_ack;
  logic        snapshot_arrives;
  logic [15:0] results_reg;
  logic [15:0] errors_reg;
  logic [23:0] valid_reg;
  logic        status_ready;

  // Frame decode
  logic [1:0]  frame_op;
  logic [5:0]  frame_node;
  logic [3:0]  frame_reg;
  logic [15:0] frame_value;
  logic        for_node;
  logic        frame_write;
  logic        threshold_write;
  logic [3:0]  response_status;
  logic [15:0] read_value;

  // Clk side
  logic        clk_alive;
  logic        ring_up;
  logic        threshold_req_sync;
  logic [1:0]  threshold_req_delay;
  logic        threshold_ack;
  logic        threshold_arrives;
  logic [15:0] result_count;
  logic [15:0] error_count;
  logic [23:0] valid_seen;
  logic        snapshot_dirty;
  logic        snapshot_event;
  logic [55:0] snapshot_hold;
  logic        snapshot_req;
  logic        snapshot_ack_sync;
  logic [1:0]  snapshot_ack_delay;
  logic        snapshot_busy;
  logic        snapshot_send;

  // Gated clocks
  // The status counters' gate is also open in reset, so that the reset acts
  // on them in simulation when it starts low and has no falling edge. The
  // destinations of the crossings are gated by their qualifiers alone, to keep
  // the crossings' structure, so in simulation they take their reset value
  // only at a falling reset edge.
  logic        hold_clk;
  logic        status_clk;
  logic        copy_clk;
  logic        count_clk;
  logic        snapshot_clk;

  // Reset indications
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_alive <= 1'b0;
    end else begin
      clk_alive <= 1'b1;
    end
  end

  // Synchronizers into the ring domain
  ncc_sync u_clk_up_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (clk_alive),
    .q    (clk_up)
  );

  ncc_sync u_threshold_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (threshold_ack),
    .q    (threshold_ack_sync)
  );

  ncc_sync u_snapshot_req_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (snapshot_req),
    .q    (snapshot_req_sync)
  );

  // Synchronizers into the clk domain
  ncc_sync u_ring_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_alive),
    .q    (ring_up)
  );

  ncc_sync u_threshold_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (threshold_req),
    .q    (threshold_req_sync)
  );

  ncc_sync u_snapshot_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (snapshot_ack),
    .q    (snapshot_ack_sync)
  );

  // Frame decode
  assign frame_op = ring_in_data[31:30];
  assign frame_node = ring_in_data[29:24];
  assign frame_reg = ring_in_data[23:20];
  assign frame_value = ring_in_data[15:0];
  assign for_node = ring_in_valid & (frame_node == NODE_ADDRESS) & ~frame_op[1];
  assign frame_write = frame_op == OP_WRITE;
  assign threshold_write = for_node & frame_write & (frame_reg == REG_THRESHOLD) & clk_up;
  assign status_ready = clk_up & ~threshold_pending & ~threshold_busy;

  always_comb begin
    case (frame_reg)
      REG_ID: read_value = ID_VALUE;
      REG_THRESHOLD: read_value = threshold;
      REG_STATUS: read_value = {15'd0, status_ready};
      REG_RESULTS: read_value = results_reg;
      REG_ERRORS: read_value = errors_reg;
      REG_VALID_LO: read_value = valid_reg[15:0];
      REG_VALID_HI: read_value = {8'd0, valid_reg[23:16]};
      default: read_value = 16'd0;
    endcase
  end

  always_comb begin
    if (frame_reg > REG_VALID_HI) begin
      response_status = STATUS_NO_REGISTER;
    end else if (!frame_write) begin
      response_status = STATUS_DONE;
    end else if (frame_reg != REG_THRESHOLD) begin
      response_status = STATUS_READ_ONLY;
    end else if (!clk_up) begin
      response_status = STATUS_REFUSED;
    end else begin
      response_status = STATUS_DONE;
    end
  end

  // Pass-through and responses
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (for_node) begin
        ring_out_data <= {OP_RESPONSE, ring_in_data[29:20], response_status, frame_write ? frame_value : read_value};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (threshold_write) begin
      threshold <= frame_value;
    end
  end

  // THRESHOLD, ring end
  // A write while a copy is in flight only marks the register pending, so the copy
  // always ends equal to the register.
  assign threshold_busy = threshold_req != threshold_ack_delay[1];
  assign threshold_send = threshold_pending & clk_up & ~threshold_busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      threshold_req <= 1'b0;
      threshold_ack_delay <= 2'b00;
      threshold_pending <= 1'b1;
    end else if (!clk_up) begin
      threshold_req <= 1'b0;
      threshold_ack_delay <= 2'b00;
      threshold_pending <= 1'b1;
    end else begin
      threshold_ack_delay <= {threshold_ack_delay[0], threshold_ack_sync};
      if (threshold_send) begin
        threshold_req <= ~threshold_req;
      end
      if (threshold_write) begin
        threshold_pending <= 1'b1;
      end else if (threshold_send) begin
        threshold_pending <= 1'b0;
      end
    end
  end

  ncc_clock_gate u_hold_gate (
    .clk        (ring_clk),
    .enable     (threshold_send),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    threshold_hold <= threshold;
  end

  // Snapshot, ring end
  assign snapshot_arrives = snapshot_req_delay[1] != snapshot_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_req_delay <= 2'b00;
      snapshot_ack <= 1'b0;
    end else if (!clk_up) begin
      snapshot_req_delay <= 2'b00;
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_req_delay <= {snapshot_req_delay[0], snapshot_req_sync};
      if (snapshot_arrives) begin
        snapshot_ack <= snapshot_req_delay[1];
      end
    end
  end

  ncc_clock_gate u_status_gate (
    .clk        (ring_clk),
    .enable     (snapshot_arrives),
    .test_enable(scan_en),
    .gclk       (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      results_reg <= 16'd0;
      errors_reg <= 16'd0;
      valid_reg <= 24'd0;
    end else begin
      results_reg <= snapshot_hold[15:0];
      errors_reg <= snapshot_hold[31:16];
      valid_reg <= snapshot_hold[55:32];
    end
  end

  // THRESHOLD, clk end
  assign threshold_arrives = threshold_req_delay[1] != threshold_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_req_delay <= 2'b00;
      threshold_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (!ring_up) begin
      threshold_req_delay <= 2'b00;
      threshold_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      threshold_req_delay <= {threshold_req_delay[0], threshold_req_sync};
      if (threshold_arrives) begin
        threshold_ack <= threshold_req_delay[1];
        cfg_valid <= 1'b1;
      end
    end
  end

  ncc_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (threshold_arrives),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      cfg_threshold <= threshold_hold;
    end
  end

  // Status counters
  // They and the copy of the valid bits move only on an event, and an
  // unchanged st_valid loads the same value.
  assign snapshot_event = ev_result | ev_error_stream | ev_error_result | (st_valid != valid_seen);

  ncc_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (~rst_n | snapshot_event),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= 16'd0;
      error_count <= 16'd0;
      valid_seen <= 24'd0;
    end else begin
      result_count <= result_count + 16'(ev_result);
      error_count <= error_count + 16'(ev_error_stream) + 16'(ev_error_result);
      valid_seen <= st_valid;
    end
  end

  // Snapshot, clk end
  // We keep the snapshot dirty while the ring is in reset, so that the ring's registers
  // are refilled as soon as it is back.
  assign snapshot_busy = snapshot_req != snapshot_ack_delay[1];
  assign snapshot_send = ring_up & snapshot_dirty & ~snapshot_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
      snapshot_ack_delay <= 2'b00;
      snapshot_dirty <= 1'b1;
    end else if (!ring_up) begin
      snapshot_req <= 1'b0;
      snapshot_ack_delay <= 2'b00;
      snapshot_dirty <= 1'b1;
    end else begin
      snapshot_ack_delay <= {snapshot_ack_delay[0], snapshot_ack_sync};
      if (snapshot_send) begin
        snapshot_req <= ~snapshot_req;
      end
      snapshot_dirty <= (snapshot_dirty & ~snapshot_send) | snapshot_event;
    end
  end

  ncc_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_send),
    .test_enable(scan_en),
    .gclk       (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_hold <= {st_valid, error_count, result_count};
  end

endmodule
