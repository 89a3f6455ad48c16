module ncg_beat_mirror #(
  parameter int DEPTH = ncg_pkg::FIFO_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic announce,
  input  logic announce_end,
  input  logic pull,
  output logic nonempty,
  output logic head_end
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0]     end_flags;
  logic [DEPTH-1:0]     end_flags_next;
  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH:0]   count;
  logic [PTR_WIDTH:0]   count_after_announce;
  logic                 head_if_hold;
  logic                 head_if_pull;

  always_comb begin
    end_flags_next = end_flags;
    if (announce) begin
      end_flags_next[write_ptr] = announce_end;
    end
  end

  assign count_after_announce = count + {{PTR_WIDTH{1'b0}}, announce};

  // both candidates ahead of the late pull decision
  assign head_if_hold = end_flags_next[read_ptr];
  assign head_if_pull = end_flags_next[read_ptr + 1'b1];

  always_ff @(posedge clk) begin
    end_flags <= end_flags_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      nonempty  <= 1'b0;
      head_end  <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {{(PTR_WIDTH-1){1'b0}}, announce};
      read_ptr  <= read_ptr + {{(PTR_WIDTH-1){1'b0}}, pull};
      count     <= count_after_announce - {{PTR_WIDTH{1'b0}}, pull};
      if (pull) begin
        nonempty <= count_after_announce > 1;
        head_end <= head_if_pull;
      end else begin
        nonempty <= count_after_announce != 0;
        head_end <= head_if_hold;
      end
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && pull) begin
      assert (nonempty) else $error("beat pulled that was not announced");
    end
    if (checks_armed && rst_n && announce) begin
      assert (count_after_announce <= (PTR_WIDTH+1)'(DEPTH)) else $error("more beats announced than the slice holds");
    end
  end

endmodule
