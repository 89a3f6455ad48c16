module ncg_row_assembler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  input  logic              request_push,
  input  logic [7:0]        request_active,
  input  logic [7:0]        request_tag,
  output logic              request_pop,

  input  logic [7:0]        beat_avail,
  input  logic [7:0]        beat_avail_request_end,
  output logic [7:0]        beat_pull,
  input  logic [8*128-1:0]  beat_data,
  input  logic [8*16-1:0]   beat_info,

  output logic              out_valid,
  output logic [511:0]      out_data,
  output logic [63:0]       out_lane,
  output logic [7:0]        out_tag,
  input  logic              out_credit,

  output logic [7:0]        request_end,
  output logic              beat_sent,
  output logic              request_sent,
  output logic [2:0]        error_headers
);

  import ncg_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int INFO_KEEP = INFO_FILLED - INFO_KIND_LSB;
  localparam int CAPTURE_WIDTH = 128 + INFO_KEEP;

  // announcements from the slices
  logic [7:0] announce_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_q  <= '0;
      request_end <= '0;
    end else begin
      announce_q  <= beat_avail;
      request_end <= beat_avail & beat_avail_request_end;
    end
  end

  // request queue
  logic [7:0] queue_active [QUEUE_DEPTH];
  logic [7:0] queue_tag [QUEUE_DEPTH];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic       queue_gated_clk [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    ncg_clock_gate queue_gate (
      .clk         (clk),
      .enable      ((request_push && queue_write_ptr == i) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_gated_clk[i])
    );

    logic [7:0] active_q;
    logic [7:0] tag_q;

    always_ff @(posedge queue_gated_clk[i]) begin
      active_q <= request_active;
      tag_q    <= request_tag;
    end

    assign queue_active[i] = active_q;
    assign queue_tag[i] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      request_pop     <= 1'b0;
    end else begin
      queue_write_ptr <= queue_write_ptr + {1'b0, request_push};
      queue_read_ptr  <= queue_read_ptr + {1'b0, queue_pop};
      queue_count     <= queue_count + {2'b0, request_push} - {2'b0, queue_pop};
      request_pop     <= queue_pop;
    end
  end

  // per-slice view of the output fifo
  logic [7:0] nonempty;
  logic [7:0] head_end;
  logic [7:0] pull;

  for (genvar s = 0; s < 8; s++) begin : g_mirror
    ncg_beat_mirror mirror (
      .clk          (clk),
      .rst_n        (rst_n),
      .announce     (announce_q[s]),
      .announce_end (request_end[s]),
      .pull         (pull[s]),
      .nonempty     (nonempty[s]),
      .head_end     (head_end[s])
    );
  end

  // output credits, reserved when a beat is decided
  logic       credit_in_q;
  logic [5:0] credit_count;
  logic       credit_nonzero;
  logic [5:0] credit_after_return;
  logic       decide;

  assign credit_after_return = credit_count + {5'b0, credit_in_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q    <= 1'b0;
      credit_count   <= '0;
      credit_nonzero <= 1'b0;
    end else begin
      credit_in_q  <= out_credit;
      credit_count <= credit_after_return - {5'b0, decide};
      if (decide) begin
        credit_nonzero <= credit_after_return > 1;
      end else begin
        credit_nonzero <= credit_after_return != 0;
      end
    end
  end

  // pull decision, one output beat per cycle
  logic       current_valid;
  logic [7:0] current_tag;
  logic [7:0] live;
  logic [7:0] pending;
  logic [7:0] select;
  logic [7:0] live_next;
  logic [7:0] pending_rest;
  logic       slices_ready;
  logic       request_done;
  logic       take_next;

  // lowest four columns still owed to this group
  always_comb begin
    logic [2:0] taken;
    select = '0;
    taken = '0;
    for (int s = 0; s < 8; s++) begin
      if (pending[s] && taken != 3'd4) begin
        select[s] = 1'b1;
        taken = taken + 3'd1;
      end
    end
  end

  assign slices_ready = &(~select | nonempty);
  assign decide = current_valid && credit_nonzero && slices_ready;
  assign pull = decide ? select : 8'b0;
  assign live_next = live & ~(select & head_end);
  assign pending_rest = pending & ~select;
  assign request_done = live_next == 0;

  // the next request is read from the queue beside the decision, not behind it
  assign take_next = !current_valid || (decide && request_done);
  assign queue_pop = take_next && queue_count != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      live          <= '0;
      pending       <= '0;
    end else if (queue_pop) begin
      current_valid <= 1'b1;
      live          <= queue_active[queue_read_ptr];
      pending       <= queue_active[queue_read_ptr];
    end else if (take_next) begin
      current_valid <= 1'b0;
    end else if (decide) begin
      live <= live_next;
      if (pending_rest == 0) begin
        pending <= live_next;
      end else begin
        pending <= pending_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_tag <= queue_tag[queue_read_ptr];
    end
  end

  // beat pipeline: pull, two cycles of slice latency, lane select
  logic [7:0] stage_select [3];
  logic [2:0] stage_valid;
  logic [2:0] stage_empty;
  logic [2:0] stage_last;
  logic [7:0] stage_tag [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pull   <= '0;
      stage_valid <= '0;
    end else begin
      beat_pull   <= pull;
      stage_valid <= {stage_valid[1:0], decide};
    end
  end

  always_ff @(posedge clk) begin
    stage_select[0] <= select;
    stage_empty[0]  <= live == 0;
    stage_last[0]   <= request_done;
    stage_tag[0]    <= current_tag;
    for (int i = 1; i < 3; i++) begin
      stage_select[i] <= stage_select[i-1];
      stage_empty[i]  <= stage_empty[i-1];
      stage_last[i]   <= stage_last[i-1];
      stage_tag[i]    <= stage_tag[i-1];
    end
  end

  // slice beats captured at the band
  logic [CAPTURE_WIDTH-1:0] capture [8];
  logic                     capture_gated_clk [8];

  for (genvar s = 0; s < 8; s++) begin : g_capture
    ncg_clock_gate capture_gate (
      .clk         (clk),
      .enable      ((stage_valid[2] && stage_select[2][s]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_gated_clk[s])
    );

    logic [CAPTURE_WIDTH-1:0] beat_q;

    always_ff @(posedge capture_gated_clk[s]) begin
      beat_q <= {beat_info[16*s+INFO_KIND_LSB +: INFO_KEEP], beat_data[128*s +: 128]};
    end

    assign capture[s] = beat_q;
  end

  // lane selects, lane i takes the i-th selected column
  logic [7:0] lane_select [4];
  logic [7:0] lane_select_next [4];
  logic [2:0] lane_column [4];
  logic [2:0] lane_column_next [4];
  logic [3:0] lane_filled;
  logic [3:0] lane_filled_next;
  logic       lane_valid;
  logic       lane_empty;
  logic       lane_last;
  logic [7:0] lane_tag;

  always_comb begin
    logic [2:0] lane;
    for (int i = 0; i < 4; i++) begin
      lane_select_next[i] = '0;
      lane_column_next[i] = '0;
    end
    lane_filled_next = '0;
    lane = '0;
    for (int s = 0; s < 8; s++) begin
      if (stage_select[2][s]) begin
        lane_select_next[lane[1:0]][s] = 1'b1;
        lane_column_next[lane[1:0]] = 3'(s);
        lane_filled_next[lane[1:0]] = 1'b1;
        lane = lane + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= stage_valid[2];
    end
  end

  // lane i can only take slices i and above
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [7-i:0] select_q;

    always_ff @(posedge clk) begin
      select_q <= lane_select_next[i][7:i];
    end

    assign lane_select[i] = 8'(select_q) << i;
  end

  always_ff @(posedge clk) begin
    lane_column <= lane_column_next;
    lane_filled <= lane_filled_next;
    lane_empty  <= stage_empty[2];
    lane_last   <= stage_last[2];
    lane_tag    <= stage_tag[2];
  end

  // lane multiplexer
  logic [511:0] beat_data_next;
  logic [13:0]  beat_lane_next [4];
  logic [2:0]   error_count_next;

  always_comb begin
    logic [CAPTURE_WIDTH-1:0] lane_bits;
    beat_data_next = '0;
    for (int i = 0; i < 4; i++) begin
      beat_lane_next[i] = '0;
    end
    error_count_next = '0;
    for (int i = 0; i < 4; i++) begin
      lane_bits = '0;
      for (int s = i; s < 8; s++) begin
        lane_bits = lane_bits | ({CAPTURE_WIDTH{lane_select[i][s]}} & capture[s]);
      end
      beat_data_next[128*i +: 128] = lane_bits[127:0];
      if (lane_filled[i]) begin
        beat_lane_next[i] = {1'b1, lane_bits[128 +: INFO_KEEP], lane_column[i]};
        if (lane_bits[128 +: INFO_KIND_WIDTH] == KIND_HEADER && lane_bits[128 + INFO_ERROR - INFO_KIND_LSB]) begin
          error_count_next = error_count_next + 3'd1;
        end
      end
    end
    if (lane_empty) begin
      beat_lane_next[0][INFO_REQUEST_END] = 1'b1;
    end
  end

  // output registers
  logic out_gated_clk;
  logic out_valid_q;

  ncg_clock_gate out_gate (
    .clk         (clk),
    .enable      (lane_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  logic [13:0] out_lane_q [4];

  always_ff @(posedge out_gated_clk) begin
    out_data   <= beat_data_next;
    out_lane_q <= beat_lane_next;
    out_tag    <= lane_tag;
  end

  for (genvar i = 0; i < 4; i++) begin : g_out_lane
    assign out_lane[16*i +: 16] = {2'b00, out_lane_q[i]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      request_sent  <= 1'b0;
      error_headers <= '0;
    end else begin
      out_valid_q   <= lane_valid;
      request_sent  <= lane_valid && lane_last;
      error_headers <= lane_valid ? error_count_next : 3'd0;
    end
  end

  assign out_valid = out_valid_q && port_rst_n;
  assign beat_sent = out_valid_q;

  // checks start at a reset edge after the first, because before it the units' state is arbitrary
  logic first_edge_done = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    first_edge_done <= 1'b1;
    if (first_edge_done && !rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // lanes filled from lane 0 in ascending column order
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && out_valid_q) begin
      for (int i = 1; i < 4; i++) begin
        if (out_lane[16*i + INFO_FILLED]) begin
          assert (out_lane[16*(i-1) + INFO_FILLED]) else $error("lane %0d filled after an empty lane", i);
          assert (out_lane[16*i +: 3] > out_lane[16*(i-1) +: 3]) else $error("lane %0d out of column order", i);
        end
      end
    end
  end

endmodule
