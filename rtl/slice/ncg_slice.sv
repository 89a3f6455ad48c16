module ncg_slice
  import ncg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         load_valid,
  input  logic [2:0]                   load_region,
  input  logic [7:0]                   load_addr,
  input  logic [255:0]                 load_data,
  input  logic                         load_last,
  output logic                         load_credit,

  input  logic                         cmd_valid,
  input  logic [19:0]                  cmd_first_row,
  input  logic [11:0]                  cmd_row_count,
  input  logic [7:0]                   cmd_tag,
  output logic                         cmd_credit,

  output logic                         beat_avail,
  output logic [1:0]                   beat_avail_end,
  input  logic                         beat_pull,
  output logic [127:0]                 beat_data,
  output logic [15:0]                  beat_info,

  output logic                         stat_busy,
  output logic                         stat_page_valid,
  output logic                         stat_error,

  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // page

  logic              page_valid;
  logic [19:0]       page_first_row;
  logic [7:0]        page_row_count;
  logic [1:0]        page_depth;
  logic [2:0][3:0]   page_list_def;
  logic [3:0]        page_leaf_def;
  logic [2:0]        page_width;
  logic [2:0][19:0]  page_base;

  // memory ports

  logic [2:0]        offset_write;
  logic [7:0]        offset_write_address;
  logic [31:0]       offset_write_data;
  logic [2:0]        offset_read;
  logic [7:0]        offset_read_address;
  logic [2:0][31:0]  offset_read_data;

  logic              level_write;
  logic [7:0]        level_write_address;
  logic [63:0]       level_write_data;
  logic              level_read;
  logic [7:0]        level_read_address;
  logic [63:0]       level_read_data;

  logic              value_write;
  logic [7:0]        value_write_address;
  logic [255:0]      value_write_data;
  logic              bank0_read;
  logic [7:0]        bank0_read_address;
  logic [127:0]      bank0_read_data;
  logic              bank1_read;
  logic [7:0]        bank1_read_address;
  logic [127:0]      bank1_read_data;

  // jobs and records

  logic              issue_pending;
  logic              issue_error;
  logic [10:0]       issue_start_entry;
  logic [11:0]       issue_entry_count;
  logic              issue_slot;
  logic              issue_take;
  logic              loop_slot;
  logic              loop_take;
  logic [2:0][19:0]  loop_start_offset;

  logic              job_pending;
  logic              job_error;
  logic [19:0]       job_first_row;
  logic [11:0]       job_row_count;
  logic [7:0]        job_tag;
  logic [1:0]        job_depth;
  logic [10:0]       job_start_entry;
  logic [12:0]       job_start_byte;
  logic [2:0][19:0]  job_start_offset;
  logic              job_take;

  logic              record_valid;
  logic [127:0]      record_data;
  logic              record_row_end;
  logic              record_last;
  logic [3:0]        record_values;
  logic [3:0]        record_partial;
  logic              record_take;

  logic              fetch_start;
  logic [8:0]        fetch_line;
  logic              fetch_read;
  logic [255:0]      window;

  logic              beat_write;
  logic [127:0]      beat_write_data;
  logic [1:0]        beat_write_kind;
  logic [4:0]        beat_write_count;
  logic              beat_write_row_end;
  logic              beat_write_request_end;
  logic              beat_write_error;
  logic              beat_pop;

  logic              mapper_busy;
  logic              copier_busy;

  // units

  ncg_slice_load_port load_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_region    (load_region),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_last      (load_last),
    .load_credit    (load_credit),
    .offset_write   (offset_write),
    .offset_address (offset_write_address),
    .offset_data    (offset_write_data),
    .level_write    (level_write),
    .level_address  (level_write_address),
    .level_data     (level_write_data),
    .value_write    (value_write),
    .value_address  (value_write_address),
    .value_data     (value_write_data),
    .page_valid     (page_valid),
    .page_error     (stat_error),
    .page_first_row (page_first_row),
    .page_row_count (page_row_count),
    .page_depth     (page_depth),
    .page_list_def  (page_list_def),
    .page_leaf_def  (page_leaf_def),
    .page_width     (page_width),
    .page_base      (page_base)
  );

  ncg_slice_range_mapper range_mapper (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_first_row     (cmd_first_row),
    .cmd_row_count     (cmd_row_count),
    .cmd_tag           (cmd_tag),
    .cmd_credit        (cmd_credit),
    .page_valid        (page_valid),
    .page_first_row    (page_first_row),
    .page_row_count    (page_row_count),
    .page_depth        (page_depth),
    .page_base         (page_base),
    .offset_read       (offset_read),
    .offset_address    (offset_read_address),
    .offset_read_data  (offset_read_data),
    .issue_pending     (issue_pending),
    .issue_error       (issue_error),
    .issue_start_entry (issue_start_entry),
    .issue_entry_count (issue_entry_count),
    .issue_slot        (issue_slot),
    .issue_take        (issue_take),
    .loop_slot         (loop_slot),
    .loop_take         (loop_take),
    .loop_start_offset (loop_start_offset),
    .job_pending       (job_pending),
    .job_error         (job_error),
    .job_first_row     (job_first_row),
    .job_row_count     (job_row_count),
    .job_tag           (job_tag),
    .job_depth         (job_depth),
    .job_start_entry   (job_start_entry),
    .job_start_byte    (job_start_byte),
    .job_start_offset  (job_start_offset),
    .job_take          (job_take),
    .busy              (mapper_busy)
  );

  ncg_slice_level_decoder level_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .page_depth        (page_depth),
    .page_list_def     (page_list_def),
    .page_leaf_def     (page_leaf_def),
    .page_width        (page_width),
    .issue_pending     (issue_pending),
    .issue_error       (issue_error),
    .issue_start_entry (issue_start_entry),
    .issue_entry_count (issue_entry_count),
    .issue_slot        (issue_slot),
    .issue_take        (issue_take),
    .loop_slot         (loop_slot),
    .loop_take         (loop_take),
    .loop_start_offset (loop_start_offset),
    .level_read        (level_read),
    .level_address     (level_read_address),
    .level_read_data   (level_read_data),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_row_end    (record_row_end),
    .record_last       (record_last),
    .record_values     (record_values),
    .record_partial    (record_partial),
    .record_take       (record_take)
  );

  ncg_slice_value_fetch value_fetch (
    .clk             (clk),
    .fetch_start     (fetch_start),
    .fetch_line      (fetch_line),
    .fetch_read      (fetch_read),
    .bank0_read      (bank0_read),
    .bank0_address   (bank0_read_address),
    .bank0_read_data (bank0_read_data),
    .bank1_read      (bank1_read),
    .bank1_address   (bank1_read_address),
    .bank1_read_data (bank1_read_data),
    .window          (window)
  );

  ncg_slice_copier copier (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .job_pending            (job_pending),
    .job_error              (job_error),
    .job_first_row          (job_first_row),
    .job_row_count          (job_row_count),
    .job_tag                (job_tag),
    .job_depth              (job_depth),
    .job_start_entry        (job_start_entry),
    .job_start_byte         (job_start_byte),
    .job_start_offset       (job_start_offset),
    .job_take               (job_take),
    .record_valid           (record_valid),
    .record_data            (record_data),
    .record_row_end         (record_row_end),
    .record_last            (record_last),
    .record_values          (record_values),
    .record_partial         (record_partial),
    .record_take            (record_take),
    .fetch_start            (fetch_start),
    .fetch_line             (fetch_line),
    .fetch_read             (fetch_read),
    .window                 (window),
    .beat_write             (beat_write),
    .beat_write_data        (beat_write_data),
    .beat_write_kind        (beat_write_kind),
    .beat_write_count       (beat_write_count),
    .beat_write_row_end     (beat_write_row_end),
    .beat_write_request_end (beat_write_request_end),
    .beat_write_error       (beat_write_error),
    .beat_pop               (beat_pop),
    .busy                   (copier_busy)
  );

  ncg_slice_output_fifo output_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write             (beat_write),
    .write_data        (beat_write_data),
    .write_kind        (beat_write_kind),
    .write_count       (beat_write_count),
    .write_row_end     (beat_write_row_end),
    .write_request_end (beat_write_request_end),
    .write_error       (beat_write_error),
    .beat_avail        (beat_avail),
    .beat_avail_end    (beat_avail_end),
    .beat_pull         (beat_pull),
    .beat_data         (beat_data),
    .beat_info         (beat_info),
    .pop               (beat_pop)
  );

  // memories
  // the top never overlaps a load with a command on one slice, but a write still wins the port

  for (genvar level = 0; level < 3; level++) begin : g_offset
    ncg_sram_256x32 offset_memory (
      .clk        (clk),
      .enable     (offset_write[level] | offset_read[level]),
      .write      (offset_write[level]),
      .address    (offset_write[level] ? offset_write_address : offset_read_address),
      .write_data (offset_write_data),
      .read_data  (offset_read_data[level])
    );
  end

  ncg_sram_256x64 level_memory (
    .clk        (clk),
    .enable     (level_write | level_read),
    .write      (level_write),
    .address    (level_write ? level_write_address : level_read_address),
    .write_data (level_write_data),
    .read_data  (level_read_data)
  );

  ncg_sram_256x128 value_bank0 (
    .clk        (clk),
    .enable     (value_write | bank0_read),
    .write      (value_write),
    .address    (value_write ? value_write_address : bank0_read_address),
    .write_data (value_write_data[127:0]),
    .read_data  (bank0_read_data)
  );

  ncg_sram_256x128 value_bank1 (
    .clk        (clk),
    .enable     (value_write | bank1_read),
    .write      (value_write),
    .address    (value_write ? value_write_address : bank1_read_address),
    .write_data (value_write_data[255:128]),
    .read_data  (bank1_read_data)
  );

  // status

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= mapper_busy | copier_busy;
    end
  end

  assign stat_page_valid = page_valid;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
