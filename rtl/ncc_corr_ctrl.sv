// Pass control and score unload of a correlator partition
//
// A start command runs one pass on its own: one template pixel a step, 256
// steps at half resolution or 1,024 at full, and a read of the pass's sums
// word in the last step. Each step's flags follow it down the pipe to the
// window and the lanes. An unload command sends the sums word and then every
// lane's holding register, one beat a cycle.

module ncc_corr_ctrl #(
  parameter int LANES = 16,
  localparam int BEAT_BITS = $clog2(LANES + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cmd_start,
  input  logic                 cmd_level,
  input  logic [2:0]           cmd_angle,
  input  logic [LANES-1:0]     cmd_lanes,
  input  logic [2:0]           cmd_offset,
  input  logic                 cmd_unload,
  output logic                 read_en,
  output logic                 read_sums,
  output logic [9:0]           read_addr,
  output logic                 pixel_bank,
  output logic [2:0]           pixel_byte,
  output logic                 window_load,
  output logic                 window_shift,
  output logic                 offset_load,
  output logic [2:0]           offset,
  output logic [LANES-1:0]     lane_enable,
  output logic                 acc_first,
  output logic                 acc_last,
  output logic                 beat_valid,
  output logic                 beat_last,
  output logic [BEAT_BITS-1:0] beat,
  output logic                 busy
);

  // Pipe stages: 0 address, 1 macro, 2 pin register, 3 pixel register,
  // 4 lane input register, 5 product
  logic             pass_level;
  logic [2:0]       pass_angle;
  logic [LANES-1:0] pass_lanes;
  logic [2:0]       pass_offset;
  logic             step_valid;
  logic [9:0]       step;
  logic [9:0]       step_next;
  logic [9:0]       last_step;
  logic             step_first;
  logic             step_last;
  logic             step_row_start;
  logic [5:1]       valid_pipe;
  logic [5:1]       first_pipe;
  logic [5:1]       last_pipe;
  logic [3:1]       row_start_pipe;
  logic [LANES-1:0] lane_mask;
  logic             unloading;
  logic [BEAT_BITS-1:0] beat_count;

  // Pass parameters
  always_ff @(posedge clk) begin
    if (cmd_start) begin
      pass_level <= cmd_level;
      pass_angle <= cmd_angle;
      pass_lanes <= cmd_lanes;
      pass_offset <= cmd_offset;
    end
  end

  // Step counter
  assign last_step = pass_level ? 10'd255 : 10'd1023;
  assign step_next = step + 1'b1;
  assign step_first = step == 10'd0;
  assign step_last = step == last_step;
  assign step_row_start = pass_level ? step[3:0] == 4'd0 : step[4:0] == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= 10'd0;
      read_en <= 1'b0;
      read_sums <= 1'b0;
    end else if (cmd_start) begin
      step_valid <= 1'b1;
      step <= 10'd0;
      read_en <= 1'b1;
      read_sums <= 1'b0;
    end else if (step_valid) begin
      step_valid <= !step_last;
      step <= step_next;
      read_en <= !step_last && (step_next[2:0] == 3'd0 || step_next == last_step);
      read_sums <= !step_last && step_next == last_step;
    end
  end

  // Template addresses
  // Half-resolution words start at 768 + 32 l, full-resolution ones at
  // 128 l, and the sums words at 960 + 2 l + level.
  always_ff @(posedge clk) begin
    if (cmd_start) begin
      read_addr <= cmd_level ? {2'b11, cmd_angle, 5'd0} : {cmd_angle, 7'd0};
    end else if (step_valid && step_next == last_step) begin
      read_addr <= {6'b111100, pass_angle, pass_level};
    end else if (step_valid && step_next[2:0] == 3'd0) begin
      read_addr <= read_addr + 1'b1;
    end
  end

  assign pixel_bank = pass_level | pass_angle[2];
  assign pixel_byte = step[2:0];

  // Step flags down the pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[4:1], step_first};
    last_pipe <= {last_pipe[4:1], step_last};
    row_start_pipe <= {row_start_pipe[2:1], step_row_start};
  end

  // Lane mask of the pass at the pixel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mask <= '0;
    end else if (valid_pipe[2] && first_pipe[2]) begin
      lane_mask <= pass_lanes;
    end
  end

  // Window and lanes
  assign window_load = valid_pipe[3] & row_start_pipe[3];
  assign window_shift = valid_pipe[3] & ~row_start_pipe[3];
  assign offset_load = valid_pipe[3] & first_pipe[3];
  assign offset = pass_offset;
  assign lane_enable = valid_pipe[3] ? lane_mask : '0;
  assign acc_first = first_pipe[5];
  assign acc_last = last_pipe[5];

  // Unload beats: 0 is the sums word, j + 1 is lane j
  assign beat_valid = cmd_unload | unloading;
  assign beat = cmd_unload ? '0 : beat_count;
  assign beat_last = beat_valid & (32'(beat) == LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unloading <= 1'b0;
      beat_count <= '0;
    end else if (beat_valid) begin
      unloading <= !beat_last;
      beat_count <= beat + 1'b1;
    end
  end

  assign busy = step_valid | (|valid_pipe) | beat_valid;

endmodule
