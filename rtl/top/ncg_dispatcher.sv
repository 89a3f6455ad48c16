module ncg_dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [47:0] req_data,
  output logic        req_ready,
  input  logic [7:0]  column_enable,

  input  logic        load_start,
  input  logic [2:0]  load_start_slice,
  input  logic [7:0]  load_done,
  output logic        request_accept,
  output logic [7:0]  request_active,

  output logic [7:0]  cmd_valid,
  output logic [19:0] cmd_first_row,
  output logic [11:0] cmd_row_count,
  output logic [7:0]  cmd_tag,
  input  logic [7:0]  cmd_credit,

  output logic        assembly_push,
  input  logic        assembly_pop,
  output logic        queue_empty
);

  import ncg_pkg::*;

  localparam int DEPTH = 4;
  localparam int ASSEMBLY_DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(CMD_CREDITS + 1);

  // acceptance
  logic       accept;
  logic [7:0] accept_active;
  logic       req_ready_q;

  assign req_ready = req_ready_q && port_rst_n;
  assign accept = req_valid && req_ready;

  // a zero row count makes the active set empty, so no slice takes part
  assign accept_active = (req_data[31:20] == 12'd0) ? 8'd0 : (req_data[39:32] & column_enable);

  // request queue
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  accept_slot;
  logic [DEPTH-1:0] entry_ready;
  logic        issue;

  logic [19:0] entry_first_row [DEPTH];
  logic [11:0] entry_row_count [DEPTH];
  logic [7:0]  entry_tag [DEPTH];
  logic [7:0]  entry_active [DEPTH];
  logic [3:0]  entry_target [DEPTH][8];
  logic        entry_gated_clk [DEPTH];
  logic        target_gated_clk [DEPTH];

  // loads on each slice, started and finished
  logic [3:0] loads_started [8];
  logic [3:0] loads_finished [8];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ncg_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((accept && write_ptr == i) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk[i])
    );

    logic [19:0] first_row_q;
    logic [11:0] row_count_q;
    logic [7:0]  tag_q;
    logic [7:0]  active_q;
    logic [3:0]  target_q [8];

    always_ff @(posedge entry_gated_clk[i]) begin
      first_row_q <= req_data[19:0];
      row_count_q <= req_data[31:20];
      tag_q       <= req_data[47:40];
      active_q    <= accept_active;
    end

    // the loads in progress are recorded one cycle after acceptance
    ncg_clock_gate target_gate (
      .clk         (clk),
      .enable      ((request_accept && accept_slot == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (target_gated_clk[i])
    );

    always_ff @(posedge target_gated_clk[i]) begin
      target_q <= loads_started;
    end

    assign entry_first_row[i] = first_row_q;
    assign entry_row_count[i] = row_count_q;
    assign entry_tag[i] = tag_q;
    assign entry_active[i] = active_q;
    assign entry_target[i] = target_q;
  end

  assign count_next = count + {2'b0, accept} - {2'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      count          <= '0;
      req_ready_q    <= 1'b1;
      request_accept <= 1'b0;
      request_active <= '0;
      accept_slot    <= '0;
      entry_ready    <= '0;
    end else begin
      write_ptr      <= write_ptr + {1'b0, accept};
      read_ptr       <= read_ptr + {1'b0, issue};
      count          <= count_next;
      req_ready_q    <= count_next < 3'(DEPTH);
      request_accept <= accept;
      request_active <= accept ? accept_active : 8'd0;
      accept_slot    <= write_ptr;
      for (int i = 0; i < DEPTH; i++) begin
        if (request_accept && accept_slot == 2'(i)) begin
          entry_ready[i] <= 1'b1;
        end else if (issue && read_ptr == 2'(i)) begin
          entry_ready[i] <= 1'b0;
        end
      end
    end
  end

  assign queue_empty = count == 0;

  // load counters
  for (genvar s = 0; s < 8; s++) begin : g_loads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loads_started[s]  <= '0;
        loads_finished[s] <= '0;
      end else begin
        if (load_start && load_start_slice == s) begin
          loads_started[s] <= loads_started[s] + 4'd1;
        end
        if (load_done[s]) begin
          loads_finished[s] <= loads_finished[s] + 4'd1;
        end
      end
    end
  end

  // command credits
  logic [7:0]              credit_in_q;
  logic [CREDIT_WIDTH-1:0] credits [8];
  logic [7:0]              credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
    end else begin
      credit_in_q <= cmd_credit;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic taken;

    assign taken = issue && entry_active[read_ptr][s];
    assign credit_available[s] = credits[s] != 0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s] <= CREDIT_WIDTH'(CMD_CREDITS);
      end else begin
        credits[s] <= credits[s] + CREDIT_WIDTH'(credit_in_q[s]) - CREDIT_WIDTH'(taken);
      end
    end
  end

  // issue the head request to every active slice at once
  logic [7:0] head_active;
  logic [7:0] loads_clear;
  logic [2:0] assembly_count;

  assign head_active = entry_active[read_ptr];

  for (genvar s = 0; s < 8; s++) begin : g_clear
    assign loads_clear[s] = entry_target[read_ptr][s] == loads_finished[s];
  end

  assign issue = entry_ready[read_ptr]
              && (&(~head_active | (loads_clear & credit_available)))
              && assembly_count < 3'(ASSEMBLY_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_count <= '0;
    end else begin
      assembly_count <= assembly_count + {2'b0, issue} - {2'b0, assembly_pop};
    end
  end

  // command registers, also read by the assembler
  logic cmd_gated_clk;

  ncg_clock_gate cmd_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cmd_gated_clk)
  );

  always_ff @(posedge cmd_gated_clk) begin
    cmd_first_row <= entry_first_row[read_ptr];
    cmd_row_count <= entry_row_count[read_ptr];
    cmd_tag       <= entry_tag[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid     <= '0;
      assembly_push <= 1'b0;
    end else begin
      cmd_valid     <= issue ? head_active : 8'd0;
      assembly_push <= issue;
    end
  end

  // checks start at a reset edge after the first, because before it the units' state is arbitrary
  logic first_edge_done = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    first_edge_done <= 1'b1;
    if (first_edge_done && !rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // a load never finishes on a slice more often than it started
  for (genvar s = 0; s < 8; s++) begin : g_check
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n && load_done[s]) begin
        assert (loads_finished[s] != loads_started[s]) else $error("load finished on slice %0d with none in progress", s);
      end
    end
  end

endmodule
