module ncg_slice_output_fifo
  import ncg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic [1:0]   write_kind,
  input  logic [4:0]   write_count,
  input  logic         write_row_end,
  input  logic         write_request_end,
  input  logic         write_error,

  output logic         beat_avail,
  output logic [1:0]   beat_avail_end,
  input  logic         beat_pull,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_info,
  output logic         pop
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic [127:0]            entry_data [FIFO_DEPTH];
  logic [1:0]              entry_kind [FIFO_DEPTH];
  logic [4:0]              entry_count [FIFO_DEPTH];
  logic                    entry_row_end [FIFO_DEPTH];
  logic                    entry_request_end [FIFO_DEPTH];
  logic                    entry_error [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    pull;
  logic                    output_clk;
  logic [15:0]             head_info;

  // storage

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [1:0]   kind;
    logic [4:0]   count;
    logic         row_end;
    logic         request_end;
    logic         error;

    ncg_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == POINTER_BITS'(i))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
      kind <= write_kind;
      count <= write_count;
      row_end <= write_row_end;
      request_end <= write_request_end;
      error <= write_error;
    end

    assign entry_data[i] = data;
    assign entry_kind[i] = kind;
    assign entry_count[i] = count;
    assign entry_row_end[i] = row_end;
    assign entry_request_end[i] = request_end;
    assign entry_error[i] = error;
  end

  // pointers and announcements

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pull <= 1'b0;
      beat_avail <= 1'b0;
      beat_avail_end <= 2'b00;
    end else begin
      pull <= beat_pull;
      beat_avail <= write;
      beat_avail_end <= {write & write_request_end, write & write_row_end};
      if (write) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pull) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
    end
  end

  assign pop = pull;

  // output register

  ncg_clock_gate output_gate (
    .clk         (clk),
    .enable      (pull | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    beat_data <= entry_data[read_pointer];
  end

  always_comb begin
    head_info = 16'd0;
    head_info[INFO_KIND_LSB +: INFO_KIND_WIDTH] = entry_kind[read_pointer];
    head_info[INFO_BYTES_LSB +: INFO_BYTES_WIDTH] = entry_count[read_pointer];
    head_info[INFO_ROW_END] = entry_row_end[read_pointer];
    head_info[INFO_REQUEST_END] = entry_request_end[read_pointer];
    head_info[INFO_ERROR] = entry_error[read_pointer];
    head_info[INFO_FILLED] = 1'b1;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      beat_info <= 16'd0;
    end else begin
      beat_info <= head_info;
    end
  end

endmodule
