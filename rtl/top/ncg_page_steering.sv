module ncg_page_steering (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         page_valid,
  input  logic [2:0]   page_slice,
  input  logic [2:0]   page_region,
  input  logic [7:0]   page_addr,
  input  logic [255:0] page_data,
  input  logic         page_last,
  output logic         page_ready,

  output logic [7:0]   load_valid,
  output logic [2:0]   load_region,
  output logic [7:0]   load_addr,
  output logic [255:0] load_data,
  output logic         load_last,
  input  logic [7:0]   load_credit,

  input  logic         request_accept,
  input  logic [7:0]   request_active,
  input  logic [7:0]   request_end,
  output logic         load_start,
  output logic [2:0]   load_start_slice,
  output logic [7:0]   load_done
);

  import ncg_pkg::*;

  localparam int BEAT_WIDTH = 1 + 3 + 3 + 8 + 256 + 1;
  localparam int TARGET_DEPTH = 4;
  localparam int OUTSTANDING_WIDTH = $clog2(LOAD_CREDITS + 1);
  localparam int LAST_INDEX_WIDTH = $clog2(LOAD_CREDITS);

  // load boundaries on the link
  logic       in_load;
  logic       load_accepted;
  logic       discarding;
  logic [2:0] load_slice;
  logic       at_boundary;
  logic       drop;
  logic       first;
  logic       accept;
  logic       push;
  logic [2:0] beat_slice;
  logic       page_ready_q;

  assign page_ready = page_ready_q && port_rst_n;
  assign accept = page_valid && page_ready;
  assign at_boundary = !in_load;

  // after a core reset every beat up to the next descriptor belongs to an interrupted load
  assign drop = at_boundary && discarding && page_region != REGION_DESCRIPTOR;
  assign first = page_valid && at_boundary && !drop;
  assign push = accept && !drop;
  assign beat_slice = in_load ? load_slice : page_slice;

  always_ff @(posedge clk) begin
    if (first) begin
      load_slice <= page_slice;
    end
  end

  // the first beat of a load can be presented several times before it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_load          <= 1'b0;
      load_accepted    <= 1'b0;
      discarding       <= 1'b1;
      load_start       <= 1'b0;
      load_start_slice <= '0;
    end else begin
      in_load          <= (in_load || first) && !(push && page_last);
      load_accepted    <= (load_accepted || push) && !(push && page_last);
      load_start       <= first;
      load_start_slice <= page_slice;
      if (first) begin
        discarding <= 1'b0;
      end
    end
  end

  // skid register
  logic [BEAT_WIDTH-1:0] skid [2];
  logic                  skid_gated_clk [2];
  logic                  write_ptr;
  logic                  read_ptr;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  send;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    ncg_clock_gate skid_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == i) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_gated_clk[i])
    );

    logic [BEAT_WIDTH-1:0] beat_q;

    always_ff @(posedge skid_gated_clk[i]) begin
      beat_q <= {!load_accepted, beat_slice, page_region, page_addr, page_data, page_last};
    end

    assign skid[i] = beat_q;
  end

  assign count_next = count + {1'b0, push} - {1'b0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= 1'b0;
      read_ptr     <= 1'b0;
      count        <= '0;
      page_ready_q <= 1'b1;
    end else begin
      write_ptr    <= write_ptr ^ push;
      read_ptr     <= read_ptr ^ send;
      count        <= count_next;
      page_ready_q <= count_next < 2;
    end
  end

  logic         head_first;
  logic [2:0]   head_slice;
  logic [2:0]   head_region;
  logic [7:0]   head_addr;
  logic [255:0] head_data;
  logic         head_last;

  assign {head_first, head_slice, head_region, head_addr, head_data, head_last} = skid[read_ptr];

  // requests ordered before each load, per slice
  logic [3:0] requests_accepted [8];
  logic [3:0] requests_finished [8];
  logic [3:0] target [TARGET_DEPTH];
  logic [3:0] target_next;
  logic [1:0] target_write_ptr;
  logic [1:0] target_read_ptr;
  logic [2:0] target_count;
  logic       target_pop;

  for (genvar s = 0; s < 8; s++) begin : g_requests
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        requests_accepted[s] <= '0;
        requests_finished[s] <= '0;
      end else begin
        if (request_accept && request_active[s]) begin
          requests_accepted[s] <= requests_accepted[s] + 4'd1;
        end
        if (request_end[s]) begin
          requests_finished[s] <= requests_finished[s] + 4'd1;
        end
      end
    end
  end

  // a request accepted in the cycle of first presentation is the older one
  assign target_next = requests_accepted[load_start_slice]
                     + {3'b0, request_accept && request_active[load_start_slice]};

  always_ff @(posedge clk) begin
    if (load_start) begin
      target[target_write_ptr] <= target_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_write_ptr <= '0;
      target_read_ptr  <= '0;
      target_count     <= '0;
    end else begin
      target_write_ptr <= target_write_ptr + {1'b0, load_start};
      target_read_ptr  <= target_read_ptr + {1'b0, target_pop};
      target_count     <= target_count + {2'b0, load_start} - {2'b0, target_pop};
    end
  end

  // beats in each slice's load buffer, with their last flags
  logic [7:0]                   credit_in_q;
  logic [OUTSTANDING_WIDTH-1:0] outstanding [8];
  logic [LOAD_CREDITS-1:0]      outstanding_last [8];
  logic [7:0]                   credit_free;
  logic [7:0]                   send_to;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      load_done   <= '0;
    end else begin
      credit_in_q <= load_credit;
      for (int s = 0; s < 8; s++) begin
        load_done[s] <= credit_in_q[s] && outstanding_last[s][0];
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_outstanding
    logic [OUTSTANDING_WIDTH-1:0] remaining;

    assign credit_free[s] = outstanding[s] != OUTSTANDING_WIDTH'(LOAD_CREDITS);
    assign remaining = outstanding[s] - OUTSTANDING_WIDTH'(credit_in_q[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= remaining + OUTSTANDING_WIDTH'(send_to[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (credit_in_q[s]) begin
        for (int i = 0; i < LOAD_CREDITS - 1; i++) begin
          outstanding_last[s][i] <= outstanding_last[s][i+1];
        end
      end
      if (send_to[s]) begin
        outstanding_last[s][remaining[LAST_INDEX_WIDTH-1:0]] <= head_last;
      end
    end
  end

  // send the head beat when its slice has credit and the requests before its load are done there
  logic order_clear;

  assign order_clear = !head_first
                    || (target_count != 0 && requests_finished[head_slice] == target[target_read_ptr]);
  assign send = count != 0 && order_clear && credit_free[head_slice];
  assign target_pop = send && head_first;

  always_comb begin
    send_to = '0;
    send_to[head_slice] = send;
  end

  logic load_gated_clk;

  ncg_clock_gate load_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_gated_clk)
  );

  always_ff @(posedge load_gated_clk) begin
    load_region <= head_region;
    load_addr   <= head_addr;
    load_data   <= head_data;
    load_last   <= head_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= send_to;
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

  // ordering rule at the first beat of every load
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && send && head_first) begin
      assert (target_count != 0 && requests_finished[head_slice] == target[target_read_ptr])
        else $error("load to slice %0d sent ahead of an older request", head_slice);
    end
    if (checks_armed && rst_n && send) begin
      assert (outstanding[head_slice] < OUTSTANDING_WIDTH'(LOAD_CREDITS))
        else $error("load beat sent to slice %0d without credit", head_slice);
    end
  end

endmodule
