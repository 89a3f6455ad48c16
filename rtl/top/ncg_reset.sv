module ncg_reset (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       scan_mode,
  output logic [7:0] slice_rst_n,
  output logic       dispatcher_rst_n,
  output logic       steering_rst_n,
  output logic       assembler_rst_n,
  output logic       register_rst_n,
  output logic       request_port_rst_n,
  output logic       page_port_rst_n,
  output logic       output_port_rst_n,
  output logic       reg_port_rst_n,
  output logic       reg_core_rst_n
);

  logic core_sync_q;
  logic core_released;
  logic root_rst_n_q;
  logic port_sync_q;
  logic core_on_reg_sync_q;

  // core reset on clk
  ncg_sync core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_q)
  );

  assign core_released = core_sync_q | scan_mode;

  always_ff @(posedge clk) begin
    root_rst_n_q <= core_released;
  end

  // band registers, one per slice, per unit group and per port mask
  always_ff @(posedge clk) begin
    slice_rst_n        <= {8{root_rst_n_q}};
    dispatcher_rst_n   <= root_rst_n_q;
    steering_rst_n     <= root_rst_n_q;
    assembler_rst_n    <= root_rst_n_q;
    register_rst_n     <= root_rst_n_q;
    request_port_rst_n <= root_rst_n_q;
    page_port_rst_n    <= root_rst_n_q;
    output_port_rst_n  <= root_rst_n_q;
  end

  // register port reset and core reset on reg_clk
  ncg_sync port_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_sync_q)
  );

  ncg_sync core_on_reg_sync (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_on_reg_sync_q)
  );

  assign reg_port_rst_n = port_sync_q | scan_mode;
  assign reg_core_rst_n = core_on_reg_sync_q | scan_mode;

endmodule
