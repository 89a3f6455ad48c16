module ncg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         req_valid,
  input  logic [47:0]  req_data,
  output logic         req_ready,
  input  logic         page_valid,
  input  logic [2:0]   page_slice,
  input  logic [2:0]   page_region,
  input  logic [7:0]   page_addr,
  input  logic [255:0] page_data,
  input  logic         page_last,
  output logic         page_ready,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_lane,
  output logic [7:0]   out_tag,
  input  logic         out_credit,
  input  logic [511:0] ft_in_data,
  input  logic [15:0]  ft_in_ctrl,
  output logic [511:0] ft_out_data,
  output logic [15:0]  ft_out_ctrl,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [ncg_pkg::TOP_SCAN_PORTS-1:0] scan_in,
  output logic [ncg_pkg::TOP_SCAN_PORTS-1:0] scan_out
);

  import ncg_pkg::*;

  localparam int SLICE_SCAN_PORTS = 8 * SLICE_SCAN_CHAINS;

  // resets
  logic [7:0] slice_rst_n;
  logic       dispatcher_rst_n;
  logic       steering_rst_n;
  logic       assembler_rst_n;
  logic       register_rst_n;
  logic       request_port_rst_n;
  logic       page_port_rst_n;
  logic       output_port_rst_n;
  logic       reg_port_rst_n;
  logic       reg_core_rst_n;

  ncg_reset reset (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .rst_n              (rst_n),
    .reg_rst_n          (reg_rst_n),
    .scan_mode          (scan_mode),
    .slice_rst_n        (slice_rst_n),
    .dispatcher_rst_n   (dispatcher_rst_n),
    .steering_rst_n     (steering_rst_n),
    .assembler_rst_n    (assembler_rst_n),
    .register_rst_n     (register_rst_n),
    .request_port_rst_n (request_port_rst_n),
    .page_port_rst_n    (page_port_rst_n),
    .output_port_rst_n  (output_port_rst_n),
    .reg_port_rst_n     (reg_port_rst_n),
    .reg_core_rst_n     (reg_core_rst_n)
  );

  // slice links
  logic [7:0]         load_valid;
  logic [2:0]         load_region;
  logic [7:0]         load_addr;
  logic [255:0]       load_data;
  logic               load_last;
  logic [7:0]         load_credit;
  logic [7:0]         cmd_valid;
  logic [19:0]        cmd_first_row;
  logic [11:0]        cmd_row_count;
  logic [7:0]         cmd_tag;
  logic [7:0]         cmd_credit;
  logic [7:0]         beat_avail;
  logic [7:0]         beat_avail_row_end;
  logic [7:0]         beat_avail_request_end;
  logic [7:0]         beat_pull;
  logic [8*128-1:0]   beat_data;
  logic [8*16-1:0]    beat_info;
  logic [7:0]         stat_busy;
  logic [7:0]         stat_page_valid;
  logic [7:0]         stat_error;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    ncg_slice slice (
      .clk             (clk),
      .rst_n           (slice_rst_n[s]),
      .load_valid      (load_valid[s]),
      .load_region     (load_region),
      .load_addr       (load_addr),
      .load_data       (load_data),
      .load_last       (load_last),
      .load_credit     (load_credit[s]),
      .cmd_valid       (cmd_valid[s]),
      .cmd_first_row   (cmd_first_row),
      .cmd_row_count   (cmd_row_count),
      .cmd_tag         (cmd_tag),
      .cmd_credit      (cmd_credit[s]),
      .beat_avail      (beat_avail[s]),
      .beat_avail_end  ({beat_avail_request_end[s], beat_avail_row_end[s]}),
      .beat_pull       (beat_pull[s]),
      .beat_data       (beat_data[128*s +: 128]),
      .beat_info       (beat_info[16*s +: 16]),
      .stat_busy       (stat_busy[s]),
      .stat_page_valid (stat_page_valid[s]),
      .stat_error      (stat_error[s]),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (scan_in[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS]),
      .scan_out        (scan_out[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS])
    );
  end

  // the top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_PORTS-1:SLICE_SCAN_PORTS] = '0;

  // unit links
  logic       request_accept;
  logic [7:0] request_active;
  logic       load_start;
  logic [2:0] load_start_slice;
  logic [7:0] load_done;
  logic [7:0] request_end;
  logic       assembly_push;
  logic       assembly_pop;
  logic       queue_empty;
  logic [7:0] column_enable;
  logic       beat_sent;
  logic       request_sent;
  logic [2:0] error_headers;

  ncg_dispatcher dispatcher (
    .clk              (clk),
    .rst_n            (dispatcher_rst_n),
    .port_rst_n       (request_port_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_ready        (req_ready),
    .column_enable    (column_enable),
    .load_start       (load_start),
    .load_start_slice (load_start_slice),
    .load_done        (load_done),
    .request_accept   (request_accept),
    .request_active   (request_active),
    .cmd_valid        (cmd_valid),
    .cmd_first_row    (cmd_first_row),
    .cmd_row_count    (cmd_row_count),
    .cmd_tag          (cmd_tag),
    .cmd_credit       (cmd_credit),
    .assembly_push    (assembly_push),
    .assembly_pop     (assembly_pop),
    .queue_empty      (queue_empty)
  );

  ncg_page_steering steering (
    .clk              (clk),
    .rst_n            (steering_rst_n),
    .port_rst_n       (page_port_rst_n),
    .scan_en          (scan_en),
    .page_valid       (page_valid),
    .page_slice       (page_slice),
    .page_region      (page_region),
    .page_addr        (page_addr),
    .page_data        (page_data),
    .page_last        (page_last),
    .page_ready       (page_ready),
    .load_valid       (load_valid),
    .load_region      (load_region),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .load_last        (load_last),
    .load_credit      (load_credit),
    .request_accept   (request_accept),
    .request_active   (request_active),
    .request_end      (request_end),
    .load_start       (load_start),
    .load_start_slice (load_start_slice),
    .load_done        (load_done)
  );

  // the command registers carry the active set and tag to the assembler
  ncg_row_assembler assembler (
    .clk                    (clk),
    .rst_n                  (assembler_rst_n),
    .port_rst_n             (output_port_rst_n),
    .scan_en                (scan_en),
    .request_push           (assembly_push),
    .request_active         (cmd_valid),
    .request_tag            (cmd_tag),
    .request_pop            (assembly_pop),
    .beat_avail             (beat_avail),
    .beat_avail_request_end (beat_avail_request_end),
    .beat_pull              (beat_pull),
    .beat_data              (beat_data),
    .beat_info              (beat_info),
    .out_valid              (out_valid),
    .out_data               (out_data),
    .out_lane               (out_lane),
    .out_tag                (out_tag),
    .out_credit             (out_credit),
    .request_end            (request_end),
    .beat_sent              (beat_sent),
    .request_sent           (request_sent),
    .error_headers          (error_headers)
  );

  ncg_register_port register_port (
    .clk              (clk),
    .rst_n            (register_rst_n),
    .reg_clk          (reg_clk),
    .reg_port_rst_n   (reg_port_rst_n),
    .reg_core_rst_n   (reg_core_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .slice_page_valid (stat_page_valid),
    .slice_busy       (stat_busy),
    .slice_error      (stat_error),
    .queue_empty      (queue_empty),
    .beat_sent        (beat_sent),
    .request_sent     (request_sent),
    .error_headers    (error_headers),
    .column_enable    (column_enable)
  );

  // feed-through, one stage per band
  logic [527:0] feed_west_q;
  logic [527:0] feed_centre_q;

  ncg_feed_stage feed_west (
    .clk (clk),
    .d   ({ft_in_ctrl, ft_in_data}),
    .q   (feed_west_q)
  );

  ncg_feed_stage feed_centre (
    .clk (clk),
    .d   (feed_west_q),
    .q   (feed_centre_q)
  );

  ncg_feed_stage feed_east (
    .clk (clk),
    .d   (feed_centre_q),
    .q   ({ft_out_ctrl, ft_out_data})
  );

endmodule
