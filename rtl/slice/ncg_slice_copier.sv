module ncg_slice_copier
  import ncg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              job_pending,
  input  logic              job_error,
  input  logic [19:0]       job_first_row,
  input  logic [11:0]       job_row_count,
  input  logic [7:0]        job_tag,
  input  logic [1:0]        job_depth,
  input  logic [10:0]       job_start_entry,
  input  logic [12:0]       job_start_byte,
  input  logic [2:0][19:0]  job_start_offset,
  output logic              job_take,

  input  logic              record_valid,
  input  logic [127:0]      record_data,
  input  logic              record_row_end,
  input  logic              record_last,
  input  logic [3:0]        record_values,
  input  logic [3:0]        record_partial,
  output logic              record_take,

  output logic              fetch_start,
  output logic [8:0]        fetch_line,
  output logic              fetch_read,
  input  logic [255:0]      window,

  output logic              beat_write,
  output logic [127:0]      beat_write_data,
  output logic [1:0]        beat_write_kind,
  output logic [4:0]        beat_write_count,
  output logic              beat_write_row_end,
  output logic              beat_write_request_end,
  output logic              beat_write_error,
  input  logic              beat_pop,

  output logic              busy
);

  localparam int WINDOW_BYTES = 19;

  logic       active;
  logic [3:0] values_left;
  logic       last_taken;
  logic       partial_pending;
  logic [3:0] partial_count;
  logic [3:0] shift;
  logic [3:0] space;

  logic       awaiting_record;
  logic       sending_values;
  logic       closing;
  logic       space_free;
  logic       active_next;
  logic [3:0] values_next;
  logic       last_next;
  logic       partial_next;
  logic [3:0] space_next;

  logic       emit_header;
  logic       emit_level;
  logic       emit_value;
  logic       emit_partial;
  logic       emit;
  logic       request_end;
  logic [127:0] header;

  // beat choice
  // the phase flags are registered copies of the state compares, which keeps the record take and the
  // decoder stalls behind it short

  assign emit_header = !active & job_pending & space_free;
  assign emit_level = awaiting_record & record_valid & space_free;
  assign emit_value = sending_values & space_free;
  assign emit_partial = closing & space_free;
  assign emit = emit_header | emit_level | emit_value | emit_partial;

  always_comb begin
    request_end = 1'b0;
    if (emit_header) begin
      request_end = job_error;
    end else if (emit_level) begin
      request_end = record_last & (record_values == 4'd0) & (record_partial == 4'd0);
    end else if (emit_value) begin
      request_end = (values_left == 4'd1) & last_taken & !partial_pending;
    end else if (emit_partial) begin
      request_end = 1'b1;
    end
  end

  assign job_take = emit_header;
  assign record_take = emit_level;

  assign fetch_start = emit_header;
  assign fetch_line = job_start_byte[12:4];
  assign fetch_read = emit_value | emit_partial;

  // sequence state

  always_comb begin
    active_next = active;
    values_next = values_left;
    last_next = last_taken;
    partial_next = partial_pending;
    if (emit_header) begin
      active_next = !job_error;
      last_next = 1'b0;
    end
    if (emit_level) begin
      values_next = record_values;
      last_next = record_last;
      partial_next = record_partial != 4'd0;
    end
    if (emit_value) begin
      values_next = values_left - 4'd1;
    end
    if (emit & request_end) begin
      active_next = 1'b0;
    end
  end

  assign space_next = space - 4'(emit) + 4'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      values_left <= 4'd0;
      last_taken <= 1'b0;
      partial_pending <= 1'b0;
      awaiting_record <= 1'b0;
      sending_values <= 1'b0;
      closing <= 1'b0;
      space <= 4'(FIFO_DEPTH);
      space_free <= 1'b1;
    end else begin
      active <= active_next;
      values_left <= values_next;
      last_taken <= last_next;
      partial_pending <= partial_next;
      awaiting_record <= active_next & (values_next == 4'd0) & !last_next;
      sending_values <= active_next & (values_next != 4'd0);
      closing <= active_next & (values_next == 4'd0) & last_next;
      space <= space_next;
      space_free <= space_next != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_header) begin
      shift <= job_start_byte[3:0];
    end
    if (emit_level) begin
      partial_count <= record_partial;
    end
  end

  assign busy = active | (space != 4'(FIFO_DEPTH));

  // header beat
  // an error stream reports no offsets, first value byte or first entry

  always_comb begin
    header = 128'd0;
    header[HEAD_FIRST_ROW_LSB +: 20] = job_first_row;
    header[HEAD_ROW_COUNT_LSB +: 12] = job_row_count;
    header[HEAD_DEPTH_LSB +: 2] = job_depth;
    header[HEAD_TAG_LSB +: 8] = job_tag;
    header[HEAD_ERROR] = job_error;
    if (!job_error) begin
      header[HEAD_OFFSET0_LSB +: OFFSET_WIDTH] = job_start_offset[0];
      header[HEAD_OFFSET1_LSB +: OFFSET_WIDTH] = job_start_offset[1];
      header[HEAD_OFFSET2_LSB +: OFFSET_WIDTH] = job_start_offset[2];
      header[HEAD_BYTE_LSB +: OFFSET_BYTE_WIDTH] = job_start_byte;
      header[HEAD_ENTRY_LSB +: OFFSET_ENTRY_WIDTH] = job_start_entry;
    end
  end

  // issue stage
  // header and level beats wait here one cycle, so that every kind of beat reaches the queue in order
  // with the same latency as a value read

  logic         issue_valid;
  logic         issue_value;
  logic [1:0]   issue_kind;
  logic [4:0]   issue_count;
  logic         issue_row_end;
  logic         issue_request_end;
  logic         issue_error;
  logic [3:0]   issue_shift;
  logic [127:0] issue_payload;
  logic         payload_clk;

  ncg_clock_gate payload_gate (
    .clk         (clk),
    .enable      (emit_header | emit_level | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    issue_payload <= emit_header ? header : record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      issue_value <= emit_value | emit_partial;
      issue_row_end <= emit_level & record_row_end;
      issue_request_end <= request_end;
      issue_error <= emit_header & job_error;
      issue_shift <= (emit_value | emit_partial) ? shift : 4'd0;
      if (emit_header) begin
        issue_kind <= KIND_HEADER;
      end else if (emit_level) begin
        issue_kind <= KIND_LEVEL;
      end else begin
        issue_kind <= KIND_VALUE;
      end
      if (emit_partial) begin
        issue_count <= {1'b0, partial_count};
      end else begin
        issue_count <= 5'd16;
      end
    end
  end

  // crossbar stage 1: word rotation

  logic                        align_valid;
  logic [1:0]                  align_kind;
  logic [4:0]                  align_count;
  logic                        align_row_end;
  logic                        align_request_end;
  logic                        align_error;
  logic [1:0]                  align_shift;
  logic [8*WINDOW_BYTES-1:0]   align_data;
  logic [8*WINDOW_BYTES-1:0]   rotated;
  logic                        align_clk;

  always_comb begin
    for (int m = 0; m < WINDOW_BYTES; m++) begin
      rotated[8*m +: 8] = window[8*(m + 4*int'(issue_shift[3:2])) +: 8];
    end
  end

  ncg_clock_gate align_gate (
    .clk         (clk),
    .enable      (issue_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_data <= issue_value ? rotated : {24'd0, issue_payload};
    align_kind <= issue_kind;
    align_count <= issue_count;
    align_row_end <= issue_row_end;
    align_request_end <= issue_request_end;
    align_error <= issue_error;
    align_shift <= issue_shift[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= issue_valid;
    end
  end

  // crossbar stage 2: byte rotation and tail mask

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_write_data[8*i +: 8] = (5'(i) < align_count) ? align_data[8*(i + int'(align_shift)) +: 8] : 8'd0;
    end
  end

  assign beat_write = align_valid;
  assign beat_write_kind = align_kind;
  assign beat_write_count = align_count;
  assign beat_write_row_end = align_row_end;
  assign beat_write_request_end = align_request_end;
  assign beat_write_error = align_error;

endmodule
