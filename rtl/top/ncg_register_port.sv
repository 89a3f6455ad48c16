module ncg_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_port_rst_n,
  input  logic        reg_core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [7:0]  slice_page_valid,
  input  logic [7:0]  slice_busy,
  input  logic [7:0]  slice_error,
  input  logic        queue_empty,
  input  logic        beat_sent,
  input  logic        request_sent,
  input  logic [2:0]  error_headers,
  output logic [7:0]  column_enable
);

  import ncg_pkg::*;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_REQUESTS      = 8'h02;
  localparam logic [7:0] ADDR_BEATS         = 8'h03;
  localparam logic [7:0] ADDR_ERRORS        = 8'h04;
  localparam logic [7:0] ADDR_COLUMN_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_CLEAR         = 8'h06;

  // request into the core clock
  logic request_seen;
  logic acknowledge;
  logic start;

  ncg_sync request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request_seen)
  );

  // address and data are stable while the request is high, so they are used directly
  assign start = rst_n && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // status inputs
  logic [24:0] status;

  always_ff @(posedge clk) begin
    status <= {queue_empty, slice_error, slice_busy, slice_page_valid};
  end

  // counters
  logic [31:0] requests;
  logic [31:0] beats;
  logic [31:0] errors;
  logic        clear;

  assign clear = start && reg_write && reg_addr == ADDR_CLEAR && reg_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      requests <= '0;
      beats    <= '0;
      errors   <= '0;
    end else begin
      requests <= requests + {31'b0, request_sent};
      beats    <= beats + {31'b0, beat_sent};
      errors   <= errors + {29'b0, error_headers};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_enable <= 8'hFF;
    end else if (start && reg_write && reg_addr == ADDR_COLUMN_ENABLE) begin
      column_enable <= reg_wdata[7:0];
    end
  end

  // read data, held without reset
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {7'b0, status};
      ADDR_REQUESTS:      read_value = requests;
      ADDR_BEATS:         read_value = beats;
      ADDR_ERRORS:        read_value = errors;
      ADDR_COLUMN_ENABLE: read_value = {24'b0, column_enable};
      default:            read_value = '0;
    endcase
  end

  // no clock gate here: a gate is forced open in reset and would change the data under a high acknowledge
  always_ff @(posedge clk) begin
    if (start && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

  // acknowledge back to reg_clk, cleared while either reset is asserted
  logic acknowledge_seen;

  ncg_sync acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_port_rst_n || !reg_core_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_seen;
    end
  end

endmodule
