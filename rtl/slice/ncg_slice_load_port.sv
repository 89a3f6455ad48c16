module ncg_slice_load_port
  import ncg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load_valid,
  input  logic [2:0]        load_region,
  input  logic [7:0]        load_addr,
  input  logic [255:0]      load_data,
  input  logic              load_last,
  output logic              load_credit,

  output logic [2:0]        offset_write,
  output logic [7:0]        offset_address,
  output logic [31:0]       offset_data,
  output logic              level_write,
  output logic [7:0]        level_address,
  output logic [63:0]       level_data,
  output logic              value_write,
  output logic [7:0]        value_address,
  output logic [255:0]      value_data,

  output logic              page_valid,
  output logic              page_error,
  output logic [19:0]       page_first_row,
  output logic [7:0]        page_row_count,
  output logic [1:0]        page_depth,
  output logic [2:0][3:0]   page_list_def,
  output logic [3:0]        page_leaf_def,
  output logic [2:0]        page_width,
  output logic [2:0][19:0]  page_base
);

  logic         arrival_valid;
  logic [2:0]   arrival_region;
  logic [7:0]   arrival_addr;
  logic [255:0] arrival_data;
  logic         arrival_last;
  logic         arrival_clk;

  logic         held_valid;
  logic [2:0]   held_region;
  logic [7:0]   held_addr;
  logic [255:0] held_data;
  logic         held_last;
  logic [2:0]   held_word;
  logic         held_take;
  logic         held_done;
  logic         held_clk;

  logic         load_open;
  logic         load_dropped;
  logic         descriptor_beat;
  logic         offset_beat;
  logic         level_beat;
  logic         value_beat;
  logic         width_legal;
  logic         descriptor_clk;

  // arrival register

  ncg_clock_gate arrival_gate (
    .clk         (clk),
    .enable      (load_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_region <= load_region;
    arrival_addr <= load_addr;
    arrival_data <= load_data;
    arrival_last <= load_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= load_valid | (arrival_valid & !held_take);
    end
  end

  // held beat

  assign held_take = arrival_valid & (!held_valid | held_done);

  ncg_clock_gate held_gate (
    .clk         (clk),
    .enable      (held_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_region <= arrival_region;
    held_addr <= arrival_addr;
    held_data <= arrival_data;
    held_last <= arrival_last;
  end

  // beat classification
  // beats outside a load that began with a descriptor are dropped like malformed ones, and so is every beat of a
  // load after a malformed one, descriptor beats included, up to the load's last beat

  assign descriptor_beat = (held_region == REGION_DESCRIPTOR) & !load_dropped;
  assign offset_beat = load_open & (held_region >= REGION_OFFSET0) & (held_region <= REGION_OFFSET2) & (held_addr < 8'(OFFSET_ADDR_LIMIT));
  assign level_beat = load_open & (held_region == REGION_LEVEL) & (held_addr < 8'(LEVEL_ADDR_LIMIT));
  assign value_beat = load_open & (held_region == REGION_VALUE);
  assign width_legal = held_data[DESC_WIDTH_CODE_LSB +: DESC_WIDTH_CODE_WIDTH] <= 3'(MAX_WIDTH_CODE);

  always_comb begin
    held_done = held_valid;
    if (offset_beat) begin
      held_done = held_valid & (held_word == 3'd7);
    end else if (level_beat) begin
      held_done = held_valid & (held_word[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= 3'd0;
    end else begin
      held_valid <= held_take | (held_valid & !held_done);
      if (held_done) begin
        held_word <= 3'd0;
      end else if (held_valid) begin
        held_word <= held_word + 3'd1;
      end
    end
  end

  // memory writes

  assign offset_write[0] = held_valid & offset_beat & (held_region == REGION_OFFSET0);
  assign offset_write[1] = held_valid & offset_beat & (held_region == REGION_OFFSET1);
  assign offset_write[2] = held_valid & offset_beat & (held_region == REGION_OFFSET2);
  assign offset_address = {held_addr[4:0], held_word};
  assign offset_data = held_data[32*held_word +: 32];

  assign level_write = held_valid & level_beat;
  assign level_address = {held_addr[5:0], held_word[1:0]};
  assign level_data = held_data[64*held_word[1:0] +: 64];

  assign value_write = held_valid & value_beat;
  assign value_address = held_addr;
  assign value_data = held_data;

  // page state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_open <= 1'b0;
      load_dropped <= 1'b0;
      page_valid <= 1'b0;
      page_error <= 1'b0;
      load_credit <= 1'b0;
    end else begin
      load_credit <= held_done;
      if (held_done) begin
        if (descriptor_beat) begin
          load_open <= width_legal & !held_last;
          load_dropped <= !width_legal & !held_last;
          page_valid <= width_legal & held_last;
          page_error <= !width_legal;
        end else if (offset_beat | level_beat | value_beat) begin
          if (held_last) begin
            load_open <= 1'b0;
            page_valid <= 1'b1;
          end
        end else begin
          load_open <= 1'b0;
          load_dropped <= !held_last;
          page_valid <= 1'b0;
          page_error <= 1'b1;
        end
      end
    end
  end

  // descriptor register

  ncg_clock_gate descriptor_gate (
    .clk         (clk),
    .enable      ((held_valid & descriptor_beat) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    page_first_row <= held_data[DESC_FIRST_ROW_LSB +: DESC_FIRST_ROW_WIDTH];
    page_row_count <= held_data[DESC_ROW_COUNT_LSB +: DESC_ROW_COUNT_WIDTH];
    page_depth <= held_data[DESC_DEPTH_LSB +: DESC_DEPTH_WIDTH];
    page_list_def[0] <= held_data[DESC_LIST_DEF0_LSB +: DESC_DEF_WIDTH];
    page_list_def[1] <= held_data[DESC_LIST_DEF1_LSB +: DESC_DEF_WIDTH];
    page_list_def[2] <= held_data[DESC_LIST_DEF2_LSB +: DESC_DEF_WIDTH];
    page_leaf_def <= held_data[DESC_LEAF_DEF_LSB +: DESC_DEF_WIDTH];
    page_width <= held_data[DESC_WIDTH_CODE_LSB +: DESC_WIDTH_CODE_WIDTH];
    page_base[0] <= held_data[DESC_BASE0_LSB +: DESC_BASE_WIDTH];
    page_base[1] <= held_data[DESC_BASE1_LSB +: DESC_BASE_WIDTH];
    page_base[2] <= held_data[DESC_BASE2_LSB +: DESC_BASE_WIDTH];
  end

endmodule
