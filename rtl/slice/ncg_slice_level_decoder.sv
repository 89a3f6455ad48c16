module ncg_slice_level_decoder
  import ncg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        page_depth,
  input  logic [2:0][3:0]   page_list_def,
  input  logic [3:0]        page_leaf_def,
  input  logic [2:0]        page_width,

  input  logic              issue_pending,
  input  logic              issue_error,
  input  logic [10:0]       issue_start_entry,
  input  logic [11:0]       issue_entry_count,
  input  logic              issue_slot,
  output logic              issue_take,

  output logic              loop_slot,
  output logic              loop_take,
  input  logic [2:0][19:0]  loop_start_offset,

  output logic              level_read,
  output logic [7:0]        level_address,
  input  logic [63:0]       level_read_data,

  output logic              record_valid,
  output logic [127:0]      record_data,
  output logic              record_row_end,
  output logic              record_last,
  output logic [3:0]        record_values,
  output logic [3:0]        record_partial,
  input  logic              record_take
);

  localparam int LANES = LEVEL_LANES;
  localparam int PARTS = 8 / LANES;
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1;
  localparam int RAW_DEPTH = 3;

  function automatic logic [3:0] popcount(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // word walk

  logic        walking;
  logic [7:0]  walk_word;
  logic [2:0]  walk_offset;
  logic [11:0] walk_remaining;
  logic        walk_first;
  logic        walk_slot;
  logic [3:0]  walk_room;
  logic        walk_last;
  logic [3:0]  walk_count;
  logic [3:0]  walk_end;
  logic [7:0]  walk_mask;

  logic        arrive;
  logic [7:0]  side_mask;
  logic [7:0]  side_word;
  logic        side_first;
  logic        side_last;
  logic        side_slot;

  assign issue_take = !walking & issue_pending;

  assign walk_room = 4'd8 - {1'b0, walk_offset};
  assign walk_last = (walk_remaining[11:4] == 8'd0) & (walk_remaining[3:0] <= walk_room);
  assign walk_count = walk_last ? walk_remaining[3:0] : walk_room;
  assign walk_end = {1'b0, walk_offset} + walk_count;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      walk_mask[j] = (3'(j) >= walk_offset) & (4'(j) < walk_end);
    end
  end

  logic [1:0] raw_claimed;
  logic [1:0] raw_count;
  logic       pop;

  assign level_read = walking & (raw_claimed != 2'(RAW_DEPTH));
  assign level_address = walk_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (issue_take) begin
      walking <= !issue_error;
    end else if (level_read & walk_last) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      walk_word <= issue_start_entry[10:3];
      walk_offset <= issue_start_entry[2:0];
      walk_remaining <= issue_entry_count;
      walk_first <= 1'b1;
      walk_slot <= issue_slot;
    end else if (level_read) begin
      walk_word <= walk_word + 8'd1;
      walk_offset <= 3'd0;
      walk_remaining <= walk_remaining - {8'd0, walk_count};
      walk_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (level_read) begin
      side_mask <= walk_mask;
      side_word <= walk_word;
      side_first <= walk_first;
      side_last <= walk_last;
      side_slot <= walk_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= level_read;
    end
  end

  // raw word queue
  // entry 0 is always the head, so decode reads it without a select

  logic [63:0] raw_data [RAW_DEPTH];
  logic [7:0]  raw_mask [RAW_DEPTH];
  logic [7:0]  raw_word [RAW_DEPTH];
  logic        raw_first [RAW_DEPTH];
  logic        raw_last [RAW_DEPTH];
  logic        raw_slot [RAW_DEPTH];
  logic [1:0]  raw_write_index;
  logic        raw_head_valid;

  assign raw_write_index = raw_count - 2'(pop);
  assign raw_head_valid = raw_count != 2'd0;

  for (genvar i = 0; i < RAW_DEPTH; i++) begin : g_raw
    logic        raw_clk;
    logic        fill;
    logic [63:0] data;
    logic [7:0]  mask;
    logic [7:0]  word;
    logic        first;
    logic        last;
    logic        slot;

    assign fill = arrive & (raw_write_index == 2'(i));

    ncg_clock_gate raw_gate (
      .clk         (clk),
      .enable      (fill | pop | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    if (i < RAW_DEPTH - 1) begin : g_shift
      always_ff @(posedge raw_clk) begin
        if (fill) begin
          data <= level_read_data;
          mask <= side_mask;
          word <= side_word;
          first <= side_first;
          last <= side_last;
          slot <= side_slot;
        end else begin
          data <= raw_data[i+1];
          mask <= raw_mask[i+1];
          word <= raw_word[i+1];
          first <= raw_first[i+1];
          last <= raw_last[i+1];
          slot <= raw_slot[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge raw_clk) begin
        if (fill) begin
          data <= level_read_data;
          mask <= side_mask;
          word <= side_word;
          first <= side_first;
          last <= side_last;
          slot <= side_slot;
        end
      end
    end

    assign raw_data[i] = data;
    assign raw_mask[i] = mask;
    assign raw_word[i] = word;
    assign raw_first[i] = first;
    assign raw_last[i] = last;
    assign raw_slot[i] = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_claimed <= 2'd0;
      raw_count <= 2'd0;
    end else begin
      raw_claimed <= raw_claimed + 2'(level_read) - 2'(pop);
      raw_count <= raw_count + 2'(arrive) - 2'(pop);
    end
  end

  // entry decode

  logic [PART_BITS-1:0] part;
  logic                 part_last;
  logic [7:0]           word_row_start;
  logic [7:0]           word_row_end;
  logic [2:0][LANES-1:0] lane_start;
  logic [LANES-1:0]     lane_present;
  logic [LANES-1:0]     lane_row_start;
  logic [LANES-1:0]     lane_row_end;
  logic [8*LANES-1:0]   part_entries;
  logic [LANES-1:0]     part_mask;
  logic [3:0]           present_count;

  assign part_last = part == PART_BITS'(PARTS - 1);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      word_row_start[g] = raw_data[0][8*g + ENTRY_REP_LSB +: ENTRY_REP_WIDTH] == 2'd0;
    end
    for (int g = 0; g < 7; g++) begin
      word_row_end[g] = raw_mask[0][g] & raw_mask[0][g+1] & word_row_start[g+1];
    end
    word_row_end[7] = 1'b0;
  end

  always_comb begin
    part_entries = raw_data[0][8*LANES-1:0];
    part_mask = raw_mask[0][LANES-1:0];
    lane_row_end = word_row_end[LANES-1:0];
    for (int p = 1; p < PARTS; p++) begin
      if (int'(part) == p) begin
        part_entries = raw_data[0][8*LANES*p +: 8*LANES];
        part_mask = raw_mask[0][LANES*p +: LANES];
        lane_row_end = word_row_end[LANES*p +: LANES];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] definition;
      logic [1:0] repetition;
      definition = part_entries[8*j + ENTRY_DEF_LSB +: ENTRY_DEF_WIDTH];
      repetition = part_entries[8*j + ENTRY_REP_LSB +: ENTRY_REP_WIDTH];
      lane_start[0][j] = part_mask[j] & (page_depth >= 2'd1) & (repetition <= 2'd1) & (definition >= page_list_def[0]);
      lane_start[1][j] = part_mask[j] & (page_depth >= 2'd2) & (repetition <= 2'd2) & (definition >= page_list_def[1]);
      lane_start[2][j] = part_mask[j] & (page_depth == 2'd3) & (definition >= page_list_def[2]);
      lane_present[j] = part_mask[j] & (definition >= page_leaf_def);
      lane_row_start[j] = part_mask[j] & (repetition == 2'd0);
    end
  end

  assign present_count = popcount(lane_present);

  // decoded stage
  // the last part of a word waits here until the next word is at the queue head, which gives its row end

  logic                  decoded_valid;
  logic                  decoded_load;
  logic                  decoded_clk;
  logic [2:0][LANES-1:0] decoded_start;
  logic [LANES-1:0]      decoded_present;
  logic [LANES-1:0]      decoded_row_start;
  logic [LANES-1:0]      decoded_mask;
  logic [2:0][3:0]       decoded_start_count;
  logic [7:0]            decoded_bytes;
  logic                  decoded_row_end;
  logic                  decoded_needs_next;
  logic [PART_BITS-1:0]  decoded_part;
  logic                  decoded_first_word;
  logic                  decoded_last_word;
  logic                  decoded_slot;
  logic [7:0]            decoded_word;
  logic                  loop_advance;

  assign decoded_load = raw_head_valid & (!decoded_valid | loop_advance);
  assign pop = decoded_load & part_last;

  ncg_clock_gate decoded_gate (
    .clk         (clk),
    .enable      (decoded_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_start <= lane_start;
    decoded_present <= lane_present;
    decoded_row_start <= lane_row_start;
    decoded_mask <= part_mask;
    decoded_start_count[0] <= popcount(lane_start[0]);
    decoded_start_count[1] <= popcount(lane_start[1]);
    decoded_start_count[2] <= popcount(lane_start[2]);
    decoded_bytes <= {4'd0, present_count} << page_width;
    decoded_row_end <= (|lane_row_end) | (part_last & raw_last[0]);
    decoded_needs_next <= part_last & raw_mask[0][7] & !raw_last[0];
    decoded_part <= part;
    decoded_first_word <= raw_first[0];
    decoded_last_word <= raw_last[0];
    decoded_slot <= raw_slot[0];
    decoded_word <= raw_word[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      part <= '0;
    end else begin
      decoded_valid <= decoded_load | (decoded_valid & !loop_advance);
      if (decoded_load) begin
        part <= part_last ? '0 : part + PART_BITS'(1);
      end
    end
  end

  // running offsets
  // both loops close in one cycle because the counts are summed a stage earlier and only the add remains

  logic                  decoded_part_first;
  logic                  decoded_part_last;
  logic                  job_start;
  logic                  lookahead_ready;
  logic                  record_free;
  logic                  row_end_now;
  logic [2:0][19:0]      running_offset;
  logic [2:0][19:0]      base_offset;
  logic [2:0][19:0]      offset_next;
  logic [3:0]            byte_low;
  logic [3:0]            base_byte_low;
  logic [7:0]            byte_sum;
  logic                  record_clk;

  logic [2:0][19:0]      record_offset;
  logic [2:0][7:0]       record_start;
  logic [7:0]            record_present;
  logic [7:0]            record_row_start;
  logic [7:0]            record_mask;
  logic [7:0]            record_word;

  assign decoded_part_first = decoded_part == '0;
  assign decoded_part_last = decoded_part == PART_BITS'(PARTS - 1);
  assign job_start = decoded_first_word & decoded_part_first;
  assign lookahead_ready = !decoded_needs_next | raw_head_valid;
  assign record_free = !decoded_part_first | !record_valid | record_take;
  assign loop_advance = decoded_valid & lookahead_ready & record_free;

  assign loop_slot = decoded_slot;
  assign loop_take = loop_advance & job_start;

  assign row_end_now = decoded_row_end | (decoded_needs_next & word_row_start[0]);

  // the running offset adds at most 8, so only its low four bits pass through an adder and the carry
  // selects an upper part that was incremented in parallel

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      logic [15:0] upper_next;
      logic [4:0]  low_sum;
      if (job_start) begin
        base_offset[level] = loop_start_offset[level];
        upper_next = loop_start_offset[level][19:4] + 16'd1;
      end else begin
        base_offset[level] = running_offset[level];
        upper_next = running_offset[level][19:4] + 16'd1;
      end
      low_sum = {1'b0, base_offset[level][3:0]} + {1'b0, decoded_start_count[level]};
      offset_next[level] = {low_sum[4] ? upper_next : base_offset[level][19:4], low_sum[3:0]};
    end
  end

  assign base_byte_low = job_start ? 4'd0 : byte_low;
  assign byte_sum = {4'd0, base_byte_low} + decoded_bytes;

  ncg_clock_gate record_gate (
    .clk         (clk),
    .enable      (loop_advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int level = 0; level < 3; level++) begin
      running_offset[level] <= offset_next[level];
    end
    for (int p = 0; p < PARTS; p++) begin
      if (int'(decoded_part) == p) begin
        record_start[0][LANES*p +: LANES] <= decoded_start[0];
        record_start[1][LANES*p +: LANES] <= decoded_start[1];
        record_start[2][LANES*p +: LANES] <= decoded_start[2];
        record_present[LANES*p +: LANES] <= decoded_present;
        record_row_start[LANES*p +: LANES] <= decoded_row_start;
        record_mask[LANES*p +: LANES] <= decoded_mask;
      end
    end
    byte_low <= byte_sum[3:0];
    record_word <= decoded_word;
    record_last <= decoded_last_word;
    record_partial <= byte_sum[3:0];
    if (decoded_part_first) begin
      record_offset <= base_offset;
      record_values <= byte_sum[7:4];
      record_row_end <= row_end_now;
    end else begin
      record_values <= record_values + byte_sum[7:4];
      record_row_end <= record_row_end | row_end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= (loop_advance & decoded_part_last) | (record_valid & !record_take);
    end
  end

  always_comb begin
    record_data = 128'd0;
    record_data[LEVEL_OFFSET0_LSB +: OFFSET_WIDTH] = record_offset[0];
    record_data[LEVEL_OFFSET1_LSB +: OFFSET_WIDTH] = record_offset[1];
    record_data[LEVEL_OFFSET2_LSB +: OFFSET_WIDTH] = record_offset[2];
    record_data[LEVEL_START0_LSB +: 8] = record_start[0];
    record_data[LEVEL_START1_LSB +: 8] = record_start[1];
    record_data[LEVEL_START2_LSB +: 8] = record_start[2];
    record_data[LEVEL_VALID_LSB +: 8] = record_present;
    record_data[LEVEL_ROW_START_LSB +: 8] = record_row_start;
    record_data[LEVEL_ENTRY_MASK_LSB +: 8] = record_mask;
    record_data[LEVEL_INDEX_LSB +: LEVEL_INDEX_WIDTH] = {record_word, 3'd0};
  end

endmodule
