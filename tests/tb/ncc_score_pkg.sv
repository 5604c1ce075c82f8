// Scoreboard of the matcher bench: score arithmetic and a packet-level reference

package ncc_score_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ANGLES = 24;
  localparam int TEMPLATE_WORDS = 128;
  localparam int REGION_WORDS = 512;
  localparam int COARSE_OFFSETS = 16;
  localparam int FINE_STEPS = 3;
  localparam int TOP_ENTRIES = 4;

  localparam logic [3:0] KIND_TEMPLATE = 4'd1;
  localparam logic [3:0] KIND_REGION = 4'd2;

  localparam logic [5:0] NODE_ADDRESS = 6'h21;
  localparam logic [15:0] ID_VALUE = 16'h4E43;
  localparam logic [15:0] THRESHOLD_RESET = 16'h4000;

  typedef enum logic [3:0] {
    REG_ID = 4'd0,
    REG_THRESHOLD = 4'd1,
    REG_STATUS = 4'd2,
    REG_RESULTS = 4'd3,
    REG_ERRORS = 4'd4,
    REG_VALID_LO = 4'd5,
    REG_VALID_HI = 4'd6
  } register_t;

  typedef struct {
    int score;
    int angle;
    int cx;
    int cy;
  } entry_t;

  // One expected result, with presence left to the threshold in force
  typedef struct {
    logic [15:0] tag;
    bit length_error;
    bit template_error;
    int score;
    int x;
    int y;
    int angle;
    entry_t top[TOP_ENTRIES];
  } expected_t;

  // Ring frames: one sent, and what came back for it
  typedef struct {
    logic [31:0] frame;
    int id;
    longint cycle;
    bit may_drop;
  } sent_t;

  typedef struct {
    bit answered;
    logic [31:0] frame;
    realtime at;
  } answer_t;

  // Receiver's m_axis_tready: always high, random phases, or held low
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_NEVER
  } ready_mode_t;

  // Mismatches of the whole run
  int mismatches = 0;

  function automatic void mismatch(input string text);
    mismatches++;
    $display("[%0.3f ns] mismatch: %s", $realtime, text);
  endfunction

  // Score rule

  function automatic void norm(input longint unsigned v, output longint unsigned m, output int e);
    int bits;
    bits = 0;
    while (bits < 64 && (v >> bits) != 0)
      bits++;
    e = bits - 18;
    if (e >= 0)
      m = v >> e;
    else
      m = v << (-e);
  endfunction

  function automatic int score(input longint n, input longint swt, input longint sw, input longint sww,
                               input longint st, input longint stt);
    longint num;
    longint var_w;
    longint var_t;
    longint unsigned magnitude;
    longint unsigned mn, mw, mt, mp, mq, q0, q;
    int en, ew, et, ep, eq, d;

    num = n * swt - sw * st;
    var_w = n * sww - sw * sw;
    var_t = n * stt - st * st;
    if (num == 0 || var_w <= 0 || var_t <= 0)
      return 0;

    magnitude = (num < 0) ? longint'(-num) : longint'(num);
    norm(magnitude, mn, en);
    norm(longint'(var_w), mw, ew);
    norm(longint'(var_t), mt, et);
    norm(mn * mn, mp, ep);
    norm(mw * mt, mq, eq);
    d = (2 * en + ep) - (ew + et + eq);
    q0 = (mp << 16) / mq;

    if (d >= 2)
      q = 64'd1 << 17;
    else if (d <= -16)
      q = 0;
    else
      q = q0 >> (1 - d);

    if (num > 0)
      return (q > 32767) ? 32767 : int'(q);
    return (q > 32768) ? -32768 : -int'(q);
  endfunction

  function automatic logic [63:0] result_word(input expected_t e, input logic [15:0] threshold);
    logic [63:0] word;
    word = '0;
    word[15:0] = e.tag;
    word[56] = e.length_error;
    word[57] = e.template_error;
    if (!e.length_error && !e.template_error) begin
      word[31:16] = e.score[15:0];
      word[39:32] = 8'(e.x - 16);
      word[47:40] = 8'(e.y - 16);
      word[51:48] = 4'(e.angle % 12);
      word[52] = (e.angle >= 12);
      word[53] = ($signed(e.score[15:0]) >= $signed(threshold));
    end
    return word;
  endfunction

  function automatic string describe(input logic [63:0] word);
    if (word[57:56] != 0)
      return $sformatf("tag %04h error %b", word[15:0], word[57:56]);
    return $sformatf("tag %04h score %04h x %0d y %0d angle %0d polarity %0d presence %0d",
                     word[15:0], word[31:16], $signed(word[39:32]), $signed(word[47:40]),
                     word[51:48], word[52], word[53]);
  endfunction

  // Packet-level reference of the image path. It takes the stream words in
  // stream order, keeps the templates and valid bits, and hands back one
  // expected result for each region.
  class ncc_reference;

    int template_pixels[ANGLES][1024];
    int template_half[ANGLES][256];
    longint full_sum[ANGLES];
    longint full_squares[ANGLES];
    longint half_sum[ANGLES];
    longint half_squares[ANGLES];
    bit valid[ANGLES];

    int region_pixels[4096];
    int region_half[1024];

    bit in_packet;
    logic [3:0] kind;
    int angle;
    logic [15:0] tag;
    bit all_valid;
    int words;

    int errors;
    expected_t results[$];

    entry_t list[TOP_ENTRIES];
    int filled;

    // The scoring loops take their bounds from variables, because a compiler
    // that unrolls constant loops turns them into megabytes of code.
    int offsets;
    int partitions;
    int local_angles;
    int half_side;
    int full_side;
    int steps;

    function new();
      offsets = COARSE_OFFSETS;
      partitions = 4;
      local_angles = ANGLES / 4;
      half_side = 16;
      full_side = 32;
      steps = FINE_STEPS;
      clk_reset();
    endfunction

    function void clk_reset();
      foreach (valid[a])
        valid[a] = 0;
      in_packet = 0;
      words = 0;
      errors = 0;
      results.delete();
    endfunction

    function logic [23:0] valid_bits();
      logic [23:0] bits;
      foreach (valid[a])
        bits[a] = valid[a];
      return bits;
    endfunction

    // Stream words

    function void take_word(input bit last, input logic [63:0] data);
      if (!in_packet) begin
        in_packet = 1;
        words = 0;
        kind = data[3:0];
        angle = int'(data[12:8]);
        tag = data[31:16];
        if (kind == KIND_TEMPLATE && angle < ANGLES)
          valid[angle] = 0;
        if (kind == KIND_REGION)
          all_valid = (valid_bits() == '1);
      end else begin
        if (kind == KIND_TEMPLATE && angle < ANGLES && words < TEMPLATE_WORDS)
          for (int k = 0; k < 8; k++)
            template_pixels[angle][(words / 4) * 32 + (words % 4) * 8 + k] = int'(data[8 * k +: 8]);
        if (kind == KIND_REGION && words < REGION_WORDS)
          for (int k = 0; k < 8; k++)
            region_pixels[(words / 8) * 64 + (words % 8) * 8 + k] = int'(data[8 * k +: 8]);
        words++;
      end
      if (last) begin
        end_packet();
        in_packet = 0;
      end
    endfunction

    function void end_packet();
      expected_t e;
      case (kind)
        KIND_TEMPLATE: begin
          if (angle < ANGLES && words == TEMPLATE_WORDS) begin
            prepare_template(angle);
            valid[angle] = 1;
          end else
            errors++;
        end
        KIND_REGION: begin
          e.tag = tag;
          e.length_error = (words != REGION_WORDS);
          e.template_error = !all_valid;
          if (e.length_error || e.template_error) begin
            e.score = 0;
            e.x = 16;
            e.y = 16;
            e.angle = 0;
            errors++;
          end else
            match(e);
          results.push_back(e);
        end
        default:
          errors++;
      endcase
    endfunction

    // Decimation and template sums

    function void prepare_template(input int a);
      full_sum[a] = 0;
      full_squares[a] = 0;
      half_sum[a] = 0;
      half_squares[a] = 0;
      for (int i = 0; i < 1024; i++) begin
        full_sum[a] += template_pixels[a][i];
        full_squares[a] += template_pixels[a][i] * template_pixels[a][i];
      end
      for (int y = 0; y < half_side; y++)
        for (int x = 0; x < half_side; x++) begin
          int h;
          h = (template_pixels[a][64 * y + 2 * x] + template_pixels[a][64 * y + 2 * x + 1] +
               template_pixels[a][64 * y + 32 + 2 * x] + template_pixels[a][64 * y + 33 + 2 * x] + 2) >> 2;
          template_half[a][16 * y + x] = h;
          half_sum[a] += h;
          half_squares[a] += h * h;
        end
    endfunction

    // Top-4 insertion: on a tie the earlier score keeps its place
    function void offer(input entry_t candidate);
      int place;
      place = TOP_ENTRIES;
      for (int k = 0; k < TOP_ENTRIES; k++) begin
        if (k >= filled || candidate.score > list[k].score) begin
          place = k;
          break;
        end
      end
      if (place == TOP_ENTRIES)
        return;
      for (int k = TOP_ENTRIES - 1; k > place; k--)
        list[k] = list[k - 1];
      list[place] = candidate;
      if (filled < TOP_ENTRIES)
        filled++;
    endfunction

    // Coarse pass, top-4 list and refinement

    function void match(inout expected_t e);
      int window_sum[16][16];
      int window_squares[16][16];
      bit found;

      for (int y = 0; y < full_side; y++)
        for (int x = 0; x < full_side; x++)
          region_half[32 * y + x] = (region_pixels[128 * y + 2 * x] + region_pixels[128 * y + 2 * x + 1] +
                                     region_pixels[128 * y + 64 + 2 * x] + region_pixels[128 * y + 65 + 2 * x] + 2) >> 2;

      for (int cy = 0; cy < offsets; cy++)
        for (int cx = 0; cx < offsets; cx++) begin
          int sum, squares;
          sum = 0;
          squares = 0;
          for (int r = 0; r < half_side; r++)
            for (int c = 0; c < half_side; c++) begin
              int h;
              h = region_half[32 * (cy + r) + cx + c];
              sum += h;
              squares += h * h;
            end
          window_sum[cy][cx] = sum;
          window_squares[cy][cx] = squares;
        end

      filled = 0;
      for (int l = 0; l < local_angles; l++)
        for (int cy = 0; cy < offsets; cy++)
          for (int p = 0; p < partitions; p++) begin
            int a;
            a = local_angles * p + l;
            for (int cx = 0; cx < offsets; cx++) begin
              int product;
              entry_t candidate;
              product = 0;
              for (int r = 0; r < half_side; r++) begin
                int row;
                row = 32 * (cy + r) + cx;
                for (int c = 0; c < half_side; c++)
                  product += region_half[row + c] * template_half[a][16 * r + c];
              end
              candidate.score = score(256, product, window_sum[cy][cx], window_squares[cy][cx],
                                      half_sum[a], half_squares[a]);
              candidate.angle = a;
              candidate.cx = cx;
              candidate.cy = cy;
              offer(candidate);
            end
          end
      e.top = list;

      found = 0;
      for (int k = 0; k < TOP_ENTRIES; k++) begin
        int bx, by, a;
        a = list[k].angle;
        bx = (2 * list[k].cx - 1 > 0) ? 2 * list[k].cx - 1 : 0;
        by = (2 * list[k].cy - 1 > 0) ? 2 * list[k].cy - 1 : 0;
        for (int r = 0; r < steps; r++)
          for (int j = 0; j < steps; j++) begin
            longint sum, squares, product;
            int s;
            sum = 0;
            squares = 0;
            product = 0;
            for (int rr = 0; rr < full_side; rr++) begin
              int row;
              row = 64 * (by + r + rr) + bx + j;
              for (int cc = 0; cc < full_side; cc++) begin
                int p;
                p = region_pixels[row + cc];
                sum += p;
                squares += p * p;
                product += p * template_pixels[a][32 * rr + cc];
              end
            end
            s = score(1024, product, sum, squares, full_sum[a], full_squares[a]);
            if (!found || s > e.score) begin
              found = 1;
              e.score = s;
              e.x = bx + j;
              e.y = by + r;
              e.angle = a;
            end
          end
      end
    endfunction

  endclass

  // A committed case: its stream words, its threshold and the model's results
  class ncc_case;

    string name;
    logic [15:0] threshold;
    logic [64:0] stream[$];
    logic [63:0] expected[$];
    bit has_totals;
    logic [23:0] valid_total;
    int errors_total;

    function new(input string case_name);
      name = case_name;
      threshold = THRESHOLD_RESET;
      has_totals = 0;
    endfunction

    // Reads one hex file: comment lines, a count, then the words
    function bit read_words(input string path, input bit is_stream);
      int fd;
      int count;
      bit counted;
      string line;
      logic [64:0] word;
      logic [63:0] value;
      int results;

      fd = $fopen(path, "r");
      if (fd == 0)
        return 0;
      counted = 0;
      count = 0;
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        if (line.len() >= 2 && line.substr(0, 1) == "//") begin
          if ($sscanf(line, "// threshold 0x%h", value) == 1)
            threshold = value[15:0];
          if ($sscanf(line, "// valid %h errors %d results %d", value, errors_total, results) == 3) begin
            valid_total = value[23:0];
            has_totals = 1;
          end
          continue;
        end
        if ($sscanf(line, "%h", word) != 1)
          continue;
        if (!counted) begin
          count = int'(word);
          counted = 1;
        end else if (is_stream)
          stream.push_back(word);
        else
          expected.push_back(word[63:0]);
      end
      $fclose(fd);
      return counted && count == (is_stream ? stream.size() : expected.size());
    endfunction

    function bit load(input string folder);
      stream.delete();
      expected.delete();
      return read_words({folder, "/", name, ".stream.hex"}, 1) && read_words({folder, "/", name, ".expect.hex"}, 0);
    endfunction

  endclass

endpackage
