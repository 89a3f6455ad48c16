module ncg_slice_range_mapper
  import ncg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  input  logic [19:0]       cmd_first_row,
  input  logic [11:0]       cmd_row_count,
  input  logic [7:0]        cmd_tag,
  output logic              cmd_credit,

  input  logic              page_valid,
  input  logic [19:0]       page_first_row,
  input  logic [7:0]        page_row_count,
  input  logic [1:0]        page_depth,
  input  logic [2:0][19:0]  page_base,

  output logic [2:0]        offset_read,
  output logic [7:0]        offset_address,
  input  logic [2:0][31:0]  offset_read_data,

  output logic              issue_pending,
  output logic              issue_error,
  output logic [10:0]       issue_start_entry,
  output logic [11:0]       issue_entry_count,
  output logic              issue_slot,
  input  logic              issue_take,

  input  logic              loop_slot,
  input  logic              loop_take,
  output logic [2:0][19:0]  loop_start_offset,

  output logic              job_pending,
  output logic              job_error,
  output logic [19:0]       job_first_row,
  output logic [11:0]       job_row_count,
  output logic [7:0]        job_tag,
  output logic [1:0]        job_depth,
  output logic [10:0]       job_start_entry,
  output logic [12:0]       job_start_byte,
  output logic [2:0][19:0]  job_start_offset,
  input  logic              job_take,

  output logic              busy
);

  localparam int LAST_STEP = 7;

  // command entries

  logic [19:0] command_first_row [2];
  logic [11:0] command_row_count [2];
  logic [7:0]  command_tag [2];
  logic        command_write_index;
  logic [1:0]  command_count;

  // mapping state

  logic        mapping;
  logic [2:0]  step;
  logic        take;
  logic        finish;
  logic        request_error;
  logic [7:0]  row_low;
  logic [19:0] row_offset;
  logic [12:0] range_end;
  logic        below_page;
  logic        past_page;
  logic [7:0]  child;
  logic [10:0] start_entry;
  logic [10:0] end_entry;
  logic [10:0] entry_span;
  logic [31:0] level0_word;
  logic [7:0]  level1_child;
  logic [7:0]  level2_child;

  // job queue

  logic        job_write_slot;
  logic        job_read_slot;
  logic [1:0]  issue_waiting;
  logic [1:0]  loop_waiting;
  logic [1:0]  job_waiting;
  logic        job_free;

  logic [19:0] slot_first_row [2];
  logic [11:0] slot_row_count [2];
  logic [7:0]  slot_tag [2];
  logic        slot_error [2];
  logic [1:0]  slot_depth [2];
  logic [10:0] slot_start_entry [2];
  logic [12:0] slot_start_byte [2];
  logic [11:0] slot_entry_count [2];
  logic [19:0] slot_offset [2][3];

  // command queue
  // entry 0 is always the oldest command, so the take reads it without a select

  assign command_write_index = command_count[0] & !take;

  always_ff @(posedge clk) begin
    if (cmd_valid & !command_write_index) begin
      command_first_row[0] <= cmd_first_row;
      command_row_count[0] <= cmd_row_count;
      command_tag[0] <= cmd_tag;
    end else if (take) begin
      command_first_row[0] <= command_first_row[1];
      command_row_count[0] <= command_row_count[1];
      command_tag[0] <= command_tag[1];
    end
    if (cmd_valid & command_write_index) begin
      command_first_row[1] <= cmd_first_row;
      command_row_count[1] <= cmd_row_count;
      command_tag[1] <= cmd_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= 2'd0;
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= take;
      command_count <= command_count + 2'(cmd_valid) - 2'(take);
    end
  end

  // step sequence
  // every step is fixed in time once the command is taken, because the job slot is reserved at the take

  assign job_free = !issue_waiting[job_write_slot] & !loop_waiting[job_write_slot] & !job_waiting[job_write_slot];
  assign take = !mapping & (command_count != 2'd0) & job_free;

  assign level0_word = offset_read_data[0];
  assign level1_child = offset_read_data[1][OFFSET_CHILD_LSB +: OFFSET_CHILD_WIDTH];
  assign level2_child = offset_read_data[2][OFFSET_CHILD_LSB +: OFFSET_CHILD_WIDTH];

  assign row_offset = slot_first_row[job_write_slot] - page_first_row;
  assign request_error = !page_valid | below_page | past_page | (range_end > {5'd0, page_row_count});
  assign entry_span = end_entry - start_entry;

  always_comb begin
    finish = 1'b0;
    case (step)
      3'd2: finish = request_error;
      3'd4: finish = page_depth < 2'd2;
      3'd5: finish = page_depth != 2'd3;
      3'(LAST_STEP): finish = 1'b1;
      default: finish = 1'b0;
    endcase
    finish = finish & mapping;
  end

  always_comb begin
    offset_read = 3'b000;
    offset_address = child;
    case (step)
      3'd1: begin
        offset_read[0] = page_valid;
        offset_address = row_low;
      end
      3'd2: begin
        offset_read[0] = !request_error;
        offset_address = range_end[7:0];
      end
      3'd3: offset_read[1] = page_depth >= 2'd2;
      3'd5: offset_read[2] = page_depth == 2'd3;
      default: offset_read = 3'b000;
    endcase
    offset_read = offset_read & {3{mapping}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapping <= 1'b0;
      step <= 3'd0;
    end else begin
      if (take) begin
        mapping <= 1'b1;
        step <= 3'd1;
      end else if (finish) begin
        mapping <= 1'b0;
        step <= 3'd0;
      end else if (mapping) begin
        step <= step + 3'd1;
      end
    end
  end

  // walk registers

  always_ff @(posedge clk) begin
    if (take) begin
      row_low <= command_first_row[0][7:0] - page_first_row[7:0];
    end
    if (step == 3'd1) begin
      range_end <= {5'd0, row_low} + {1'b0, slot_row_count[job_write_slot]};
      below_page <= slot_first_row[job_write_slot] < page_first_row;
      past_page <= row_offset > 20'd255;
    end
    if (step == 3'd2) begin
      child <= level0_word[OFFSET_CHILD_LSB +: OFFSET_CHILD_WIDTH];
      start_entry <= level0_word[OFFSET_ENTRY_LSB +: OFFSET_ENTRY_WIDTH];
    end
    if (step == 3'd3) begin
      end_entry <= level0_word[OFFSET_ENTRY_LSB +: OFFSET_ENTRY_WIDTH];
    end
    if (step == 3'd4) begin
      child <= level1_child;
    end
    if (step == 3'd6) begin
      child <= level2_child;
    end
  end

  // job slot fields

  always_ff @(posedge clk) begin
    if (take) begin
      slot_first_row[job_write_slot] <= command_first_row[0];
      slot_row_count[job_write_slot] <= command_row_count[0];
      slot_tag[job_write_slot] <= command_tag[0];
      slot_offset[job_write_slot][0] <= 20'd0;
      slot_offset[job_write_slot][1] <= 20'd0;
      slot_offset[job_write_slot][2] <= 20'd0;
    end
    if (mapping & (step == 3'd2)) begin
      slot_error[job_write_slot] <= request_error;
      slot_depth[job_write_slot] <= page_valid ? page_depth : 2'd0;
      slot_start_entry[job_write_slot] <= level0_word[OFFSET_ENTRY_LSB +: OFFSET_ENTRY_WIDTH];
      slot_start_byte[job_write_slot] <= level0_word[OFFSET_BYTE_LSB +: OFFSET_BYTE_WIDTH];
    end
    if (mapping & (step == 3'd3) & (page_depth != 2'd0)) begin
      slot_offset[job_write_slot][0] <= page_base[0] + {12'd0, child};
    end
    if (mapping & (step == 3'd4)) begin
      slot_entry_count[job_write_slot] <= {entry_span == 11'd0, entry_span};
    end
    if (mapping & (step == 3'd5)) begin
      slot_offset[job_write_slot][1] <= page_base[1] + {12'd0, child};
    end
    if (mapping & (step == 3'd7)) begin
      slot_offset[job_write_slot][2] <= page_base[2] + {12'd0, child};
    end
  end

  // job slot state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_slot <= 1'b0;
      job_read_slot <= 1'b0;
      issue_slot <= 1'b0;
      issue_waiting <= 2'b00;
      loop_waiting <= 2'b00;
      job_waiting <= 2'b00;
    end else begin
      if (finish) begin
        job_write_slot <= !job_write_slot;
        issue_waiting[job_write_slot] <= 1'b1;
        loop_waiting[job_write_slot] <= !request_error;
        job_waiting[job_write_slot] <= 1'b1;
      end
      if (issue_take) begin
        issue_slot <= !issue_slot;
        issue_waiting[issue_slot] <= 1'b0;
      end
      if (loop_take) begin
        loop_waiting[loop_slot] <= 1'b0;
      end
      if (job_take) begin
        job_read_slot <= !job_read_slot;
        job_waiting[job_read_slot] <= 1'b0;
      end
    end
  end

  // consumer views

  assign issue_pending = issue_waiting[issue_slot];
  assign issue_error = slot_error[issue_slot];
  assign issue_start_entry = slot_start_entry[issue_slot];
  assign issue_entry_count = slot_entry_count[issue_slot];

  assign loop_start_offset[0] = slot_offset[loop_slot][0];
  assign loop_start_offset[1] = slot_offset[loop_slot][1];
  assign loop_start_offset[2] = slot_offset[loop_slot][2];

  assign job_pending = job_waiting[job_read_slot];
  assign job_error = slot_error[job_read_slot];
  assign job_first_row = slot_first_row[job_read_slot];
  assign job_row_count = slot_row_count[job_read_slot];
  assign job_tag = slot_tag[job_read_slot];
  assign job_depth = slot_depth[job_read_slot];
  assign job_start_entry = slot_start_entry[job_read_slot];
  assign job_start_byte = slot_start_byte[job_read_slot];
  assign job_start_offset[0] = slot_offset[job_read_slot][0];
  assign job_start_offset[1] = slot_offset[job_read_slot][1];
  assign job_start_offset[2] = slot_offset[job_read_slot][2];

  assign busy = (command_count != 2'd0) | mapping | (issue_waiting != 2'b00) | (loop_waiting != 2'b00) | (job_waiting != 2'b00);

  // checks start at a reset edge after the first, because before it the units' state is arbitrary
  logic first_edge_done = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    first_edge_done <= 1'b1;
    if (first_edge_done && !rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the step count is the number of cycles since the take, so this bounds the walk at eight cycles
  // and leaves the leaf range and every start value ready within nine
  property walk_latency;
    @(posedge clk) disable iff (!rst_n || !checks_armed) mapping & (step == 3'(LAST_STEP)) |-> finish;
  endproperty
  assert property (walk_latency);

endmodule
