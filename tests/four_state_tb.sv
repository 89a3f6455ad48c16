module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_PORTS = ncg_pkg::TOP_SCAN_PORTS;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic req_valid = 1'b0;
  logic [47:0] req_data = 'x;
  logic page_valid = 1'b0;
  logic [2:0] page_slice = 'x;
  logic [2:0] page_region = 'x;
  logic [7:0] page_addr = 'x;
  logic [255:0] page_data = 'x;
  logic page_last = 'x;
  logic out_credit = 1'b0;
  logic [511:0] ft_in_data = 'x;
  logic [15:0] ft_in_ctrl = 'x;
  logic [SCAN_PORTS-1:0] scan_in = '0;

  wire reg_ack;
  wire [31:0] reg_rdata;
  wire req_ready;
  wire page_ready;
  wire out_valid;
  wire [511:0] out_data;
  wire [63:0] out_lane;
  wire [7:0] out_tag;
  wire [511:0] ft_out_data;
  wire [15:0] ft_out_ctrl;
  wire [SCAN_PORTS-1:0] scan_out;

  ncg dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .req_valid(req_valid), .req_data(req_data), .req_ready(req_ready),
    .page_valid(page_valid), .page_slice(page_slice), .page_region(page_region), .page_addr(page_addr),
    .page_data(page_data), .page_last(page_last), .page_ready(page_ready),
    .out_valid(out_valid), .out_data(out_data), .out_lane(out_lane), .out_tag(out_tag), .out_credit(out_credit),
    .ft_in_data(ft_in_data), .ft_in_ctrl(ft_in_ctrl), .ft_out_data(ft_out_data), .ft_out_ctrl(ft_out_ctrl),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #5.1 reg_clk = ~reg_clk;

  int errors = 0;
  bit checking = 1'b0;

  // control outputs must be known at every edge once reset has acted
  always @(posedge clk) begin
    if (checking && ($isunknown(req_ready) || $isunknown(page_ready) || $isunknown(out_valid))) begin
      errors++;
      if (errors < 10)
        $display("unknown control output at %0t: req_ready %b page_ready %b out_valid %b", $time, req_ready, page_ready, out_valid);
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      errors++;
      if (errors < 10)
        $display("unknown reg_ack at %0t", $time);
    end
  end

  initial begin
    // reset held for both clocks, data inputs left unknown
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;

    // a request of zero rows, then one to columns without pages
    @(negedge clk);
    out_credit = 1'b1;
    req_valid = 1'b1;
    req_data = {8'h11, 8'h00, 12'd0, 20'd5};
    @(negedge clk);
    req_data = {8'h12, 8'h03, 12'd4, 20'd7};
    @(negedge clk);
    req_valid = 1'b0;
    req_data = 'x;
    out_credit = 1'b0;
    repeat (100) @(posedge clk);

    // a register read
    @(negedge reg_clk);
    reg_addr = 8'h01;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    repeat (20) @(posedge clk);

    if (out_valid === 1'b0 && errors == 0)
      $display("FOUR-STATE PASS: no control output unknown after reset");
    else
      $error("FOUR-STATE FAIL: %0d unknown control outputs", errors);
    $finish;
  end
endmodule
