module ncg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ncg_model_pkg::*;

  localparam int SCAN_PORTS = ncg_pkg::TOP_SCAN_PORTS;
  localparam int K = 4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_REQUESTS = 8'h02;
  localparam logic [7:0] ADDR_BEATS = 8'h03;
  localparam logic [7:0] ADDR_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_COLUMN_ENABLE = 8'h05;
  localparam logic [7:0] ADDR_CLEAR = 8'h06;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic req_valid = 1'b0;
  logic [47:0] req_data = '0;
  wire req_ready;
  logic page_valid = 1'b0;
  logic [2:0] page_slice = '0;
  logic [2:0] page_region = '0;
  logic [7:0] page_addr = '0;
  logic [255:0] page_data = '0;
  logic page_last = 1'b0;
  wire page_ready;
  wire out_valid;
  wire [511:0] out_data;
  wire [63:0] out_lane;
  wire [7:0] out_tag;
  logic out_credit = 1'b0;
  logic [511:0] ft_in_data = '0;
  logic [15:0] ft_in_ctrl = '0;
  wire [511:0] ft_out_data;
  wire [15:0] ft_out_ctrl;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;

  ncg dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .page_valid(page_valid),
    .page_slice(page_slice),
    .page_region(page_region),
    .page_addr(page_addr),
    .page_data(page_data),
    .page_last(page_last),
    .page_ready(page_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_lane(out_lane),
    .out_tag(out_tag),
    .out_credit(out_credit),
    .ft_in_data(ft_in_data),
    .ft_in_ctrl(ft_in_ctrl),
    .ft_out_data(ft_out_data),
    .ft_out_ctrl(ft_out_ctrl),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "levels";
  int seed = 1;
  real period_ns = 1.0;
  real reg_period_ns = 10.0;
  longint cycle = 0;
  longint cycle_limit = 100000;
  bit failed = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0.1f ns)", reason, test_name, cycle, $realtime);
    end
    $finish;
  endtask

  function automatic logic [511:0] random512();
    logic [511:0] bits;
    for (int i = 0; i < 16; i++)
      bits[32 * i +: 32] = $urandom;
    return bits;
  endfunction

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    reg_period_ns = 10.0 + 0.013 * (seed % 3);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.25 + 0.1 * (seed % 4));
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join
  end

  // state shared by the drivers, the monitor and the scenarios

  realtime clk_rise_ns = 0.0;
  realtime reg_clk_rise_ns = 0.0;
  bit rst_sampled_previous = 1'b1;
  int edges_low = 0;
  int edges_high = 0;
  bit running = 0;
  bit reset_seen = 0;
  int resets_done = 0;
  longint release_cycle = 0;
  longint first_accept_edge = -1;
  int beats_after_release = 0;

  ncg_page model_page [8];
  logic [7:0] model_error = '0;
  logic [7:0] model_enable = COLUMN_ENABLE_RESET;
  bit steer_discard = 1;
  out_beat_t expected[$];
  int design_credits = 0;
  int count_requests = 0;
  int count_beats = 0;
  int count_errors = 0;
  longint accepts_total = 0;
  longint beats_total = 0;
  longint lanes_of_kind [4] = '{default: 0};
  longint error_lanes = 0;
  longint row_end_lanes = 0;
  longint last_accept_cycle = -1;
  longint last_present_cycle = -1;
  longint last_beat_cycle = 0;

  request_t req_pending[$];
  bit req_pause = 0;
  bit req_drop = 0;
  int req_gap_pct = 0;
  bit req_taken = 0;
  int req_wait = 0;

  typedef struct {
    load_beat_t beat;
    int load_id;
    bit first;
  } page_item_t;

  page_item_t page_pending[$];
  page_item_t page_now;
  ncg_load loads[$];
  longint load_first_cycle[$];
  longint load_last_cycle[$];
  int loads_ending [8] = '{default: 0};
  bit page_pause = 0;
  int page_gap_pct = 0;
  bit page_taken = 0;
  bit page_presented = 0;
  bit page_in_load = 0;
  int page_wait = 0;

  int receiver_slots = 16;
  int buffered = 0;
  int drain_pct = 100;
  int credit_mode = 1;
  int credit_period = 4;
  int credit_pct = 50;
  int credit_phase = 0;
  bit dr6_armed = 0;

  logic [527:0] ft_history [4];

  // first output beat of each request, timed at the ports
  typedef struct {
    longint accepted;
    longint first_beat;
    longint credit_edge;
    logic [7:0] tag;
    int kind;
    bit timed;
  } latency_t;

  // a load's last beat is written within about 40 cycles once the page link has taken it and the requests
  // older than the load have finished (two skid entries and two load buffer entries of up to eight cycles each)
  localparam int LOAD_SETTLE = 64;

  latency_t latency_queue[$];
  int latency_checked [LATENCY_KINDS] = '{default: 0};
  int latency_contended = 0;
  int latest_load [8] = '{default: -1};
  longint load_older_beats [8] = '{default: 0};
  longint load_older_done [8] = '{default: -1};

  bit measure_on = 0;
  longint window_cycles = 0;
  longint window_beats = 0;
  longint window_lanes = 0;
  longint window_value_lanes = 0;
  longint window_first_beat = -1;
  longint window_last_beat = -1;

  // output check

  function automatic void report_mismatch(out_beat_t want);
    logic [15:0] got_info;
    logic [15:0] want_info;
    $display("output beat %0d since reset differs at cycle %0d (%0.1f ns), tag %h", count_beats, cycle, $realtime,
             want.tag);
    if (out_tag !== want.tag)
      $display("  out_tag %h, expected %h", out_tag, want.tag);
    for (int lane = 0; lane < 4; lane++) begin
      got_info = out_lane[16 * lane +: 16];
      want_info = want.lane[16 * lane +: 16];
      if (got_info !== want_info)
        $display("  lane %0d sideband %h, expected %h (column %0d kind %0d bytes %0d row end %0d request end %0d error %0d filled %0d)",
                 lane, got_info, want_info, want_info[2:0], want_info[4:3], want_info[9:5], want_info[10],
                 want_info[11], want_info[12], want_info[13]);
      if (out_data[128 * lane +: 128] !== want.data[128 * lane +: 128])
        $display("  lane %0d data %h, expected %h", lane, out_data[128 * lane +: 128], want.data[128 * lane +: 128]);
    end
  endfunction

  function automatic void present_load(int id);
    ncg_load load;
    int slice;
    load = loads[id];
    slice = load.slice;
    if (steer_discard) begin
      if (load.beats[0].region != 3'(REGION_DESCRIPTOR))
        return;
      steer_discard = 0;
    end
    // a malformed beat ends its load, so only a load without one leaves a valid page. a load that begins with a
    // beat of another region than 0 leaves the page invalid too, as does a descriptor beat later in it.
    model_error[slice] = load.sets_error();
    model_page[slice] = load.leaves_page() ? load.page : null;
  endfunction

  // every load to an active column that began before now has been written into its slice
  function automatic bit loads_settled(logic [7:0] active);
    int id;
    for (int s = 0; s < 8; s++) begin
      id = latest_load[s];
      if (!active[s] || id < 0 || load_first_cycle[id] < release_cycle)
        continue;
      if (load_last_cycle[id] < 0 || cycle - load_last_cycle[id] < LOAD_SETTLE || load_older_done[s] < 0 ||
          cycle - load_older_done[s] < LOAD_SETTLE)
        return 0;
    end
    return 1;
  endfunction

  task automatic time_first_beat(latency_t timing);
    longint measured;
    if (!timing.timed) begin
      latency_contended++;
      return;
    end
    measured = cycle - timing.accepted;
    if (measured != longint'(LATENCY_CYCLES[timing.kind]))
      fail($sformatf("latency of request tag %0d (%s): first output beat %0d cycles after acceptance, expected %0d",
                     timing.tag, latency_name(timing.kind), measured, LATENCY_CYCLES[timing.kind]));
    latency_checked[timing.kind]++;
  endtask

  function automatic void flush_model();
    expected.delete();
    latency_queue.delete();
    design_credits = 0;
    for (int s = 0; s < 8; s++)
      model_page[s] = null;
    model_error = '0;
    model_enable = COLUMN_ENABLE_RESET;
    steer_discard = 1;
    count_requests = 0;
    count_beats = 0;
    count_errors = 0;
    if (page_valid && page_now.first && !page_taken)
      page_presented = 0;
  endfunction

  always @(posedge clk) begin : monitor
    bit flush_edge;
    out_beat_t want;
    request_t request;
    latency_t timing;
    logic [527:0] ft_now;

    clk_rise_ns = $realtime;
    cycle++;
    if (cycle > cycle_limit)
      fail("watchdog: cycle limit reached");

    // reset pipeline as seen at the ports
    flush_edge = 0;
    if (rst_n === 1'b0) begin
      edges_low = rst_sampled_previous ? 0 : edges_low + 1;
      if (edges_low == K)
        flush_edge = 1;
    end else begin
      edges_high = rst_sampled_previous ? edges_high + 1 : 0;
      if (!rst_sampled_previous) begin
        release_cycle = cycle;
        first_accept_edge = -1;
        beats_after_release = 0;
      end
      if (edges_high == K && reset_seen)
        running = 1;
    end
    rst_sampled_previous = rst_n;

    // output link
    if (reset_seen && out_valid === 1'b1) begin
      if (!running)
        fail("out_valid high while the engine is in reset");
      if (design_credits <= 0)
        fail("output beat sent without an output credit");
      design_credits--;
      if (expected.size() == 0) begin
        $display("unexpected beat: tag %h lanes %h", out_tag, out_lane);
        fail("output beat with no request outstanding");
      end
      want = expected.pop_front();
      if (out_data !== want.data || out_lane !== want.lane || out_tag !== want.tag) begin
        report_mismatch(want);
        fail("output beat differs from the model");
      end
      if (latency_queue.size() > 0 && latency_queue[0].first_beat == beats_total)
        time_first_beat(latency_queue.pop_front());
      count_beats++;
      beats_total++;
      for (int s = 0; s < 8; s++)
        if (load_older_done[s] < 0 && beats_total >= load_older_beats[s])
          load_older_done[s] = cycle;
      beats_after_release++;
      if (want.request_end)
        count_requests++;
      count_errors += int'(want.error_headers);
      for (int lane = 0; lane < 4; lane++)
        if (out_lane[16 * lane + 13]) begin
          lanes_of_kind[out_lane[16 * lane + 3 +: 2]]++;
          if (out_lane[16 * lane + 12])
            error_lanes++;
          if (out_lane[16 * lane + 10])
            row_end_lanes++;
        end
      buffered++;
      last_beat_cycle = cycle;
      if (measure_on) begin
        window_beats++;
        if (window_first_beat < 0)
          window_first_beat = cycle;
        window_last_beat = cycle;
        for (int lane = 0; lane < 4; lane++) begin
          if (out_lane[16 * lane + 13])
            window_lanes++;
          if (out_lane[16 * lane + 13] && out_lane[16 * lane + 3 +: 2] == KIND_VALUE)
            window_value_lanes++;
        end
      end
    end else if (running && out_valid !== 1'b0) begin
      fail("out_valid unknown");
    end
    if (measure_on)
      window_cycles++;

    if (flush_edge) begin
      running = 0;
      reset_seen = 1;
      resets_done++;
      flush_model();
    end

    // ports stay closed from edge A+4 of an assertion to edge K-1 of the release
    if (reset_seen && !running && (req_ready !== 1'b0 || page_ready !== 1'b0))
      fail($sformatf("ready high in reset (req_ready %b page_ready %b)", req_ready, page_ready));
    if (reset_seen && running && rst_n === 1'b1 && edges_high == K && (req_ready !== 1'b1 || page_ready !== 1'b1))
      fail($sformatf("ports not open at edge K after reset (req_ready %b page_ready %b)", req_ready, page_ready));
    if (running && ($isunknown(req_ready) || $isunknown(page_ready)))
      fail("ready unknown");

    if (running && out_credit === 1'b1)
      design_credits++;

    // a reset, or no credit at the credit edge, leaves a request untimed
    foreach (latency_queue[i])
      if (rst_n !== 1'b1 || (latency_queue[i].credit_edge == cycle && design_credits <= 0))
        latency_queue[i].timed = 0;

    // request link
    if (req_valid && req_ready === 1'b1) begin
      if (!running)
        fail("request accepted in reset");
      request = req_data;
      timing.accepted = cycle;
      timing.first_beat = beats_total + expected.size();
      timing.tag = request.tag;
      timing.kind = latency_kind(model_page, model_enable, request);
      timing.credit_edge = cycle + LATENCY_CYCLES[timing.kind] - LATENCY_CREDIT_LEAD;
      timing.timed = expected.size() == 0 &&
                     loads_settled(request.row_count == 0 ? 8'd0 : request.column_mask & model_enable);
      latency_queue.push_back(timing);
      expect_request(model_page, model_enable, request, expected);
      req_taken = 1;
      accepts_total++;
      last_accept_cycle = cycle;
      if (first_accept_edge < 0 && rst_n === 1'b1)
        first_accept_edge = cycle - release_cycle;
    end

    // page link after the request link, since a request of this cycle is older than a load first presented in it
    if (page_valid) begin
      if (running && page_now.first && !page_presented) begin
        page_presented = 1;
        last_present_cycle = cycle;
        load_first_cycle[page_now.load_id] = cycle;
        present_load(page_now.load_id);
        latest_load[page_now.beat.slice] = page_now.load_id;
        load_older_beats[page_now.beat.slice] = beats_total + expected.size();
        load_older_done[page_now.beat.slice] = expected.size() == 0 ? cycle : -1;
      end
      if (page_ready === 1'b1) begin
        if (!running)
          fail("page beat accepted in reset");
        page_taken = 1;
        if (page_now.beat.last) begin
          load_last_cycle[page_now.load_id] = cycle;
          if (model_page[page_now.beat.slice] == loads[page_now.load_id].page)
            loads_ending[page_now.beat.region]++;
        end
      end
    end

    // feed-through delay of three cycles
    ft_now = {ft_out_ctrl, ft_out_data};
    if (cycle > 4 && ft_now !== ft_history[(cycle + 1) % 4]) begin
      $display("ft_out %h, expected %h", ft_now, ft_history[(cycle + 1) % 4]);
      fail("feed-through differs from its input three cycles earlier");
    end
    ft_history[cycle % 4] = {ft_in_ctrl, ft_in_data};
  end

  // port outputs change only at a rising edge of their own clock, also when a reset falls between edges
  task automatic check_edge(string port, bit register_clock);
    realtime since;
    string clock_name;
    if (register_clock) begin
      since = $realtime - reg_clk_rise_ns;
      clock_name = "reg_clk";
    end else begin
      since = $realtime - clk_rise_ns;
      clock_name = "clk";
    end
    if ($realtime > 0.0 && since != 0.0)
      fail($sformatf("%s changed %0.3f ns after the last rising edge of %s", port, since, clock_name));
  endtask

  always @(req_ready) check_edge("req_ready", 0);
  always @(page_ready) check_edge("page_ready", 0);
  always @(out_valid) check_edge("out_valid", 0);
  always @(out_data or out_lane or out_tag) check_edge("out_data, out_lane or out_tag", 0);
  always @(ft_out_data or ft_out_ctrl) check_edge("ft_out_data or ft_out_ctrl", 0);
  always @(reg_ack) check_edge("reg_ack", 1);

  // drivers, all on the falling edge

  always @(negedge clk) begin : feed_through_driver
    ft_in_data = random512();
    ft_in_ctrl = 16'($urandom);
  end

  always @(negedge clk) begin : request_driver
    if (req_drop) begin
      req_drop = 0;
      req_pending.delete();
      req_valid = 1'b0;
      req_taken = 0;
      req_wait = 0;
    end else if (req_valid && !req_taken) begin
      req_wait++;
      if (req_wait > 20000)
        fail("request not accepted for 20000 cycles");
    end else begin
      req_taken = 0;
      req_wait = 0;
      if (!req_pause && req_pending.size() > 0 && int'($urandom_range(99)) >= req_gap_pct) begin
        req_valid = 1'b1;
        req_data = req_pending.pop_front();
      end else begin
        req_valid = 1'b0;
        req_data = {$urandom, $urandom};
      end
    end
  end

  always @(negedge clk) begin : page_driver
    if (page_valid && !page_taken) begin
      page_wait++;
      if (page_wait > 20000)
        fail("page beat not accepted for 20000 cycles");
    end else begin
      if (page_valid && page_last)
        page_in_load = 0;
      page_taken = 0;
      page_wait = 0;
      if (!page_pause && page_pending.size() > 0 && int'($urandom_range(99)) >= page_gap_pct) begin
        page_now = page_pending.pop_front();
        page_presented = 0;
        if (page_now.first)
          page_in_load = 1;
        page_valid = 1'b1;
        page_slice = page_now.beat.slice;
        page_region = page_now.beat.region;
        page_addr = page_now.beat.addr;
        page_data = page_now.beat.data;
        page_last = page_now.beat.last;
      end else begin
        page_valid = 1'b0;
        if (!page_in_load)
          page_slice = 3'($urandom);
        page_region = 3'($urandom);
        page_addr = 8'($urandom);
        page_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        page_last = 1'($urandom);
      end
    end
  end

  always @(negedge clk) begin : receiver
    int free;
    if (buffered > 0 && int'($urandom_range(99)) < drain_pct)
      buffered--;
    out_credit = 1'b0;
    if (dr6_armed) begin
      if (rst_sampled_previous && !running && (edges_high == K - 2 || edges_high == K - 1))
        out_credit = 1'b1;
    end else if (running && credit_mode != 0) begin
      free = receiver_slots - buffered - design_credits;
      if (free > 0)
        case (credit_mode)
          1: out_credit = 1'b1;
          2: begin
            credit_phase++;
            if (credit_phase >= credit_period) begin
              credit_phase = 0;
              out_credit = 1'b1;
            end
          end
          default: out_credit = 1'($urandom_range(99) < credit_pct);
        endcase
    end
  end

  // register port

  bit reg_ack_sampled = 0;
  logic [31:0] reg_rdata_sampled = '0;
  bit reg_ack_previous = 0;
  bit reg_reset_seen = 0;
  int reg_core_low_edges = 0;
  int reg_port_low_edges = 0;
  int reg_abort_edges = 100;
  bit reg_open_write = 0;
  logic [31:0] reg_background_data;
  bit reg_background_done = 0;

  always @(posedge reg_clk) begin : register_monitor
    reg_clk_rise_ns = $realtime;
    reg_ack_sampled = reg_ack === 1'b1;
    reg_rdata_sampled = reg_rdata;
    reg_core_low_edges = rst_n === 1'b0 ? reg_core_low_edges + 1 : 0;
    reg_port_low_edges = reg_rst_n === 1'b0 ? reg_port_low_edges + 1 : 0;
    if (reg_port_low_edges >= 4)
      reg_reset_seen = 1;
    if (reg_core_low_edges > 0 || reg_port_low_edges > 0)
      reg_abort_edges = 0;
    else
      reg_abort_edges++;
    if (reg_reset_seen) begin
      if ((reg_core_low_edges >= 5 || reg_port_low_edges >= 5) && reg_ack !== 1'b0)
        fail("reg_ack high while a reset is asserted");
      if (reg_ack === 1'b1 && !reg_ack_previous && reg_req !== 1'b1 && reg_abort_edges > 8)
        fail("reg_ack rose with no register request open");
      if (reg_abort_edges > 8 && $isunknown(reg_ack))
        fail("reg_ack unknown");
    end
    reg_ack_previous = reg_ack === 1'b1;
  end

  // one handshake at a time between the scenario and the background reader
  bit reg_lock = 0;

  task automatic reg_open(bit write, logic [7:0] addr, logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge reg_clk);
    while (reg_lock)
      @(negedge reg_clk);
    reg_lock = 1;
    while (reg_ack_sampled) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100)
        fail("reg_ack still high before a new register request");
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_open_write = write;
  endtask

  task automatic reg_close(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
      if (waited > 500)
        fail($sformatf("no reg_ack for register %h", reg_addr));
    end while (!reg_ack_sampled);
    data = reg_rdata_sampled;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #1;
      if (!reg_ack_sampled)
        break;
      if (!reg_open_write && reg_rdata_sampled !== data)
        fail("reg_rdata changed while reg_ack was high");
      waited++;
      if (waited > 500)
        fail("reg_ack did not fall after reg_req fell");
    end
    reg_lock = 0;
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_open(1, addr, data);
    reg_close(ignored);
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] data);
    reg_open(0, addr, $urandom);
    reg_close(data);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, string name);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== want)
      fail($sformatf("register %s (%h) reads %h, expected %h", name, addr, data, want));
  endtask

  task automatic set_column_enable(logic [7:0] enable);
    reg_write_word(ADDR_COLUMN_ENABLE, {24'd0, enable});
    model_enable = enable;
  endtask

  // scenario helpers

  int next_tag = 0;
  logic [19:0] traffic_row = 20'h0_0200;

  task automatic settle();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  function automatic request_t make_request(logic [19:0] first_row, int count, logic [7:0] mask);
    request_t request;
    request.first_row = first_row;
    request.row_count = 12'(count);
    request.column_mask = mask;
    request.tag = 8'(next_tag);
    next_tag++;
    return request;
  endfunction

  task automatic push_request(logic [19:0] first_row, int count, logic [7:0] mask);
    req_pending.push_back(make_request(first_row, count, mask));
  endtask

  function automatic ncg_page new_page(int depth, int width, logic [19:0] first_row, int rows);
    ncg_page page;
    page = new(depth, width, first_row);
    page.fill(rows);
    return page;
  endfunction

  task automatic push_load(ncg_page page, int slice, int kind = 0, bit descriptor_last = 0);
    ncg_load load;
    page_item_t item;
    load = new(page, slice);
    load.build(kind, descriptor_last);
    loads.push_back(load);
    load_first_cycle.push_back(-1);
    load_last_cycle.push_back(-1);
    foreach (load.beats[i]) begin
      item.beat = load.beats[i];
      item.load_id = loads.size() - 1;
      item.first = i == 0;
      page_pending.push_back(item);
    end
  endtask

  // keep only the beats of the load on the link
  function automatic void trim_page_queue();
    page_item_t kept[$];
    foreach (page_pending[i])
      if (page_in_load && page_pending[i].load_id == page_now.load_id)
        kept.push_back(page_pending[i]);
    page_pending = kept;
  endfunction

  function automatic int load_beats_left();
    return page_pending.size() + ((page_valid && !page_taken) ? 1 : 0);
  endfunction

  function automatic bit page_link_idle();
    return page_pending.size() == 0 && !page_valid && !page_in_load;
  endfunction

  task automatic wait_page_idle();
    int waited;
    waited = 0;
    while (!page_link_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > 50000)
        fail("page link did not drain");
    end
    wait_cycles(100);
  endtask

  task automatic credits_on();
    credit_mode = 1;
    drain_pct = 100;
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (req_pending.size() > 0 || req_valid || !page_link_idle() || expected.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 60000)
        fail($sformatf("engine did not drain (%0d beats expected, %0d requests queued, %0d page beats left)",
                       expected.size(), req_pending.size(), load_beats_left()));
    end
    wait_cycles(100);
  endtask

  // one request into an empty engine, so that its first beat is timed
  task automatic push_alone(logic [19:0] first_row, int count, logic [7:0] mask);
    int waited;
    push_request(first_row, count, mask);
    waited = 0;
    while (req_pending.size() > 0 || req_valid || expected.size() > 0) begin
      wait_cycles(1);
      if (++waited > 20000)
        fail("request sent alone did not drain");
    end
    wait_cycles(int'($urandom_range(4)));
  endtask

  function automatic logic [7:0] model_pages_valid();
    logic [7:0] valid;
    for (int s = 0; s < 8; s++)
      valid[s] = model_page[s] != null;
    return valid;
  endfunction

  task automatic check_status_idle();
    reg_expect(ADDR_STATUS, {7'd0, 1'b1, model_error, 8'h00, model_pages_valid()}, "STATUS");
  endtask

  task automatic check_counters();
    reg_expect(ADDR_REQUESTS, 32'(count_requests), "REQUESTS");
    reg_expect(ADDR_BEATS, 32'(count_beats), "BEATS");
    reg_expect(ADDR_ERRORS, 32'(count_errors), "ERRORS");
  endtask

  function automatic request_t random_request(logic [19:0] base_row, int rows);
    int pick;
    int r0;
    int count;
    logic [7:0] mask;
    pick = int'($urandom_range(99));
    r0 = int'($urandom_range(rows - 1));
    if (pick < 4)
      count = 0;
    else if (pick < 8)
      count = int'($urandom_range(4095, 1));
    else if (pick < 12)
      r0 = int'($urandom_range(rows + 20));
    if (pick >= 8)
      count = int'($urandom_range(rows - r0 > 0 ? rows - r0 : 1, 1));
    pick = int'($urandom_range(99));
    if (pick < 4)
      mask = 8'h00;
    else if (pick < 30)
      mask = 8'(1 << $urandom_range(7));
    else if (pick < 45)
      mask = 8'hFF;
    else
      mask = 8'($urandom);
    return make_request(base_row + 20'(r0), count, mask);
  endfunction

  // a request waits through the release and out_credit pulses at edges K-1 and K, so one beat follows
  task automatic check_release();
    wait_cycles(K + 160);
    if (first_accept_edge != K)
      fail($sformatf("first request after the core reset accepted at edge %0d, expected edge %0d",
                     first_accept_edge, K));
    if (beats_after_release != 1)
      fail($sformatf("%0d output beats after credits at edges K-1 and K, expected 1", beats_after_release));
    dr6_armed = 0;
    credits_on();
  endtask

  // core reset in traffic. variant 0 reads and variant 1 writes a register across it, and variant 2
  // is a minimum pulse with a read raised just before it and a load first presented at edge K.
  // rst_n falls 0.3, 0.7 and 0.9 of a period after a rising edge of clk, in variant 0 in a cycle in
  // which a request is taken and in variant 1 in one with page_ready and out_valid high.
  task automatic core_reset(int variant);
    int waited;
    int done_before;
    int beats_wanted;
    longint beats_before;
    realtime low_start;

    beats_before = beats_total;
    if (variant != 2) begin
      credits_on();
      waited = 0;
      while (!(beats_total >= beats_before + 150 && page_in_load && !page_now.first && load_beats_left() >= 8 && expected.size() > 0 &&
               req_valid && (variant == 0 ? req_ready === 1'b1 : page_ready === 1'b1 && out_valid === 1'b1))) begin
        if (page_link_idle())
          push_load(new_page($urandom_range(3), $urandom_range(4), traffic_row, 255), $urandom_range(7));
        if (req_pending.size() < 2)
          repeat (4)
            req_pending.push_back(random_request(traffic_row, 255));
        wait_cycles(1);
        waited++;
        if (waited > 20000)
          fail("no point with every link busy for the core reset");
      end
    end else begin
      waited = 0;
      while (!(beats_total >= beats_before + 150 && page_link_idle() && expected.size() > 0)) begin
        if (req_pending.size() < 2)
          repeat (4)
            req_pending.push_back(random_request(traffic_row, 255));
        wait_cycles(1);
        waited++;
        if (waited > 20000)
          fail("no point for the short core reset");
      end
      reg_background_done = 0;
      fork
        begin
          reg_read_word(ADDR_COLUMN_ENABLE, reg_background_data);
          reg_background_done = 1;
        end
      join_none
      while (reg_req !== 1'b1)
        #(period_ns * 0.25);
      wait_cycles(2);
    end

    done_before = resets_done;
    #(clk_rise_ns + period_ns * (variant == 0 ? 0.3 : (variant == 1 ? 0.7 : 0.9)) - $realtime);
    rst_n = 1'b0;
    low_start = $realtime;
    while (resets_done == done_before)
      @(posedge clk);
    #(period_ns * 0.25);

    credit_mode = 0;
    dr6_armed = 1;
    req_drop = 1;
    trim_page_queue();
    wait_cycles(2);

    beats_wanted = 2;
    case (variant)
      0: begin
        push_request(20'($urandom), 1 + int'($urandom_range(40)), 8'hFF);
        push_load(new_page(1, 1, 20'h0_0200, 40), 2, 3);
        push_load(new_page(1, 2, 20'h0_0200, 80), 0);
        push_load(new_page(2, 1, 20'h0_0200, 80), 1, 3);
        reg_background_done = 0;
        fork
          begin
            reg_read_word(ADDR_COLUMN_ENABLE, reg_background_data);
            reg_background_done = 1;
          end
        join_none
      end
      1: begin
        push_request(20'($urandom), 1 + int'($urandom_range(40)), 8'h3C);
        push_request(20'($urandom), 1 + int'($urandom_range(40)), 8'h2C);
        reg_background_done = 0;
        fork
          begin
            reg_write_word(ADDR_COLUMN_ENABLE, 32'h0000_003C);
            reg_background_done = 1;
          end
        join_none
      end
      default: begin
        push_request(20'($urandom), 1 + int'($urandom_range(40)), 8'h0F);
        push_request(20'($urandom), 1 + int'($urandom_range(40)), 8'hF0);
        push_load(new_page(2, 1, 20'h0_0400, 60), 2);
      end
    endcase

    while ($realtime - low_start < (variant == 2 ? 42.0 : 65.0))
      #(period_ns * 0.25);
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    check_release();

    waited = 0;
    while (!reg_background_done) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000)
        fail("register transfer open across the core reset did not finish");
    end
    if (variant == 0 && reg_background_data !== 32'h0000_00FF)
      fail($sformatf("COLUMN_ENABLE read across the core reset gives %h, expected 000000ff", reg_background_data));
    if (variant == 2 && reg_background_data !== 32'h0000_00FF && reg_background_data !== 32'h0000_00F5)
      fail($sformatf("COLUMN_ENABLE read as the core reset began gives %h, expected 000000f5 or 000000ff",
                     reg_background_data));
    if (variant == 1) begin
      model_enable = 8'h3C;
      reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_003C, "COLUMN_ENABLE written across the core reset");
    end
    wait_quiet();
    if (beats_after_release < beats_wanted)
      fail("second beat after the core reset missing");
  endtask

  // tests

  task automatic load_all(ncg_page pages[8]);
    for (int s = 0; s < 8; s++)
      if (pages[s] != null)
        push_load(pages[s], s);
  endtask

  int starts_on_entry1 = 0;
  int ends_on_entry0 = 0;

  function automatic int row_entry(ncg_page page, int row);
    return int'(page.offset[0][row][18:8]);
  endfunction

  // a row on entry 1 of its word that runs past the word, and a row ending on entry 0 of a word
  // whose next row runs past that word
  task automatic long_row_requests(ncg_page page, int slice, logic [19:0] base_row);
    int first;
    int last;
    for (int r = 0; r < page.rows; r++) begin
      first = row_entry(page, r);
      last = row_entry(page, r + 1) - 1;
      if ((first & 7) == 1 && last > (first | 7)) begin
        push_request(base_row + 20'(r), 1 + int'($urandom_range(page.rows - r - 1)), 8'(1 << slice));
        starts_on_entry1++;
      end
      if ((last & 7) == 0 && r + 1 < page.rows && row_entry(page, r + 2) - 1 > (last | 7)) begin
        first = r - int'($urandom_range(r < 3 ? r : 3));
        push_request(base_row + 20'(first), r + 2 - first + int'($urandom_range(page.rows - r - 2)),
                     8'(1 << slice));
        ends_on_entry0++;
      end
    end
  endtask

  task automatic test_levels();
    ncg_page pages[8];
    logic [19:0] base_row;
    int depth_of [8];
    int width_of [8];

    depth_of = '{0, 1, 2, 3, 1, 0, 2, 3};
    width_of = '{1, 2, 0, 3, 4, 0, 1, 0};
    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
    req_gap_pct = 20;
    page_gap_pct = 10;
    credit_mode = 3;
    credit_pct = 70;

    for (int s = 0; s < 8; s++)
      if (s != 5)
        pages[s] = new_page(depth_of[s], width_of[s], s == 6 ? base_row + 20'd10 : base_row, s == 6 ? 150 : 255);
    load_all(pages);
    wait_page_idle();

    // one column, deep rows and page edges
    for (int s = 0; s < 8; s++) begin
      push_request(base_row + 20'd200, 1, 8'(1 << s));
      push_request(base_row + 20'd200, 55, 8'(1 << s));
      push_request(base_row, 255, 8'(1 << s));
      push_request(base_row + 20'd254, 1, 8'(1 << s));
      push_request(base_row + 20'($urandom_range(100)), 1 + int'($urandom_range(20)), 8'(1 << s));
    end

    // empty requests
    push_request(base_row, 0, 8'h01);
    push_request(base_row + 20'd100, 0, 8'hFF);
    push_request(base_row + 20'd255, 0, 8'h10);
    push_request(base_row + 20'd3000, 0, 8'h0F);
    push_request(base_row + 20'd5, 10, 8'h00);

    // rows outside the page, 21-bit end
    push_request(base_row + 20'd250, 10, 8'h01);
    push_request(base_row - 20'd1, 3, 8'h02);
    push_request(20'hF_FFFF, 5, 8'h04);
    push_request(base_row, 300, 8'h08);
    push_request(base_row, 4095, 8'h80);

    // four and eight columns, some in error
    push_request(base_row + 20'd20, 30, 8'h0F);
    push_request(base_row + 20'd20, 30, 8'hF0);
    push_request(base_row + 20'd5, 10, 8'hFF);
    push_request(base_row + 20'd140, 40, 8'hFF);
    push_request(base_row + 20'd200, 55, 8'hFF);
    push_request(base_row + 20'd12, 1, 8'h5A);
    for (int i = 0; i < 40; i++)
      req_pending.push_back(random_request(base_row, 255));
    wait_quiet();
    check_counters();

    // rows of up to eight elements, so that level words without a row end occur
    pages[5] = new(1, 0, base_row);
    pages[5].null_pct = 5;
    pages[5].empty_pct = 5;
    pages[5].min_length = 1;
    pages[5].max_length = 8;
    pages[5].fill(60);
    push_load(pages[5], 5);
    wait_page_idle();
    for (int i = 0; i < 30; i++)
      req_pending.push_back(random_request(base_row, 255));
    push_request(base_row, 255, 8'hFF);
    wait_quiet();
    check_status_idle();
    check_counters();

    // rows longer than a level word. requests start at a row on entry 1 of its word, or hold a word
    // whose only row end is at entry 0
    for (int s = 0; s < 8; s++) begin
      pages[s] = new(s < 6 ? 1 : s - 4, s % 5, base_row);
      pages[s].null_pct = 5;
      pages[s].empty_pct = 5;
      pages[s].min_length = s < 6 ? 8 : 2;
      pages[s].max_length = s < 6 ? 20 : 4;
      pages[s].fill(40);
    end
    load_all(pages);
    wait_page_idle();
    starts_on_entry1 = 0;
    ends_on_entry0 = 0;
    for (int s = 0; s < 8; s++)
      long_row_requests(pages[s], s, base_row);
    if (starts_on_entry1 == 0 || ends_on_entry0 == 0)
      fail($sformatf("long rows give %0d requests from entry 1 of a word and %0d words with a row end only at entry 0",
                     starts_on_entry1, ends_on_entry0));
    $display("long rows: %0d requests from entry 1 of a word, %0d with a row end only at entry 0 of a word",
             starts_on_entry1, ends_on_entry0);
    for (int i = 0; i < 20; i++)
      req_pending.push_back(random_request(base_row, 40));
    push_request(base_row, 40, 8'hFF);
    wait_quiet();
    check_status_idle();
    check_counters();

    // requests alone, one column at a time and then mixed, with depth 1 on columns 0 to 4, a page of
    // depth 0 and 20 rows on column 5, depth 2 on column 6 and depth 3 on column 7
    push_load(new_page(0, 1, base_row, 20), 5);
    wait_page_idle();
    credits_on();
    for (int s = 0; s < 8; s++)
      push_alone(base_row + 20'($urandom_range(15)), 1 + int'($urandom_range(4)), 8'(1 << s));
    push_alone(base_row + 20'd38, 5, 8'h0F);
    push_alone(base_row + 20'd12, 0, 8'h0F);
    push_alone(base_row + 20'd12, 4, 8'h00);
    push_alone(base_row + 20'd10, 2, 8'hE1);
    push_alone(base_row + 20'd10, 2, 8'h7C);
    push_alone(base_row + 20'd10, 2, 8'hA0);
    push_alone(base_row + 20'd10, 2, 8'h60);
    push_alone(base_row + 20'd30, 2, 8'h21);
    wait_quiet();
    check_status_idle();
    check_counters();
  endtask

  // reads of constant registers while traffic runs
  bit background_reads = 0;
  int background_count = 0;

  task automatic background_reader();
    logic [31:0] data;
    while (background_reads) begin
      if ($urandom_range(1) == 0) begin
        reg_read_word(ADDR_ID, data);
        if (data !== ID_VALUE)
          fail($sformatf("ID read during traffic gives %h", data));
      end else begin
        reg_read_word(ADDR_COLUMN_ENABLE, data);
        if (data !== {24'd0, model_enable})
          fail($sformatf("COLUMN_ENABLE read during traffic gives %h, expected %h", data, model_enable));
      end
      background_count++;
      repeat ($urandom_range(60))
        @(posedge reg_clk);
    end
  endtask

  task automatic test_stress();
    logic [19:0] base_row;
    int rows;
    int episode;
    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
    background_reads = 1;
    fork
      background_reader();
    join_none
    for (int s = 0; s < 8; s++)
      if ($urandom_range(3) != 0)
        push_load(new_page($urandom_range(3), $urandom_range(4), base_row, $urandom_range(255, 100)), s);
    episode = 0;
    while (cycle < 24000) begin
      episode++;
      case ($urandom_range(4))
        0: credit_mode = 1;
        1: begin
          credit_mode = 2;
          credit_period = 1 + int'($urandom_range(9));
        end
        2: credit_mode = 0;
        default: begin
          credit_mode = 3;
          credit_pct = int'($urandom_range(90, 10));
        end
      endcase
      drain_pct = $urandom_range(100, 20);
      receiver_slots = $urandom_range(32, 1);
      req_gap_pct = $urandom_range(80);
      page_gap_pct = $urandom_range(80);
      if ($urandom_range(2) == 0)
        push_load(new_page($urandom_range(3), $urandom_range(4), base_row,
                           $urandom_range(2) == 0 ? $urandom_range(255, 1) : 255),
                  $urandom_range(7), $urandom_range(9) == 0 ? 1 + int'($urandom_range(1)) : 0);
      rows = 255;
      repeat ($urandom_range(8, 1))
        req_pending.push_back(random_request(base_row, rows));
      wait_cycles($urandom_range(400, 20));
      if (episode % 10 == 0) begin
        credits_on();
        receiver_slots = 16;
        req_gap_pct = 0;
        page_gap_pct = 0;
        wait_quiet();
        check_status_idle();
        check_counters();
      end
    end
    background_reads = 0;
    credits_on();
    receiver_slots = 16;
    wait_quiet();
    check_status_idle();
    check_counters();
    $display("%0d register reads during traffic", background_count);
    if (loads_ending[1] + loads_ending[2] + loads_ending[3] == 0 || loads_ending[REGION_LEVEL] == 0 ||
        loads_ending[REGION_VALUES] == 0)
      fail("no valid page from a load ending on each of an offset, a level-entry and a value beat");
  endtask

  // a request accepted in the cycle a load is first presented is the older one. with the output held,
  // the request stalls in the middle of its reads and the load waits the whole time.
  task automatic same_cycle(int slice, logic [7:0] mask, logic [19:0] base_row, int offset, bit hold_output = 0);
    ncg_page page;
    page = new_page($urandom_range(3), $urandom_range(4), base_row, 255);
    wait_quiet();
    if (hold_output)
      credit_mode = 0;
    req_gap_pct = 0;
    page_gap_pct = 0;
    req_pause = 1;
    page_pause = 1;
    push_load(page, slice);
    push_request(base_row + 20'($urandom_range(150)), hold_output ? 100 : 1 + int'($urandom_range(60)), mask);
    settle();
    if (offset <= 0)
      req_pause = 0;
    if (offset >= 0)
      page_pause = 0;
    if (offset != 0) begin
      settle();
      req_pause = 0;
      page_pause = 0;
    end
    wait_cycles(4);
    if (offset == 0 && last_accept_cycle != last_present_cycle)
      fail($sformatf("request accepted at cycle %0d, load first presented at %0d; the same-cycle case was not reached",
                     last_accept_cycle, last_present_cycle));
    if (offset != 0 && last_accept_cycle - last_present_cycle != longint'(offset))
      fail($sformatf("request accepted at cycle %0d, load first presented at %0d, expected %0d apart",
                     last_accept_cycle, last_present_cycle, offset));
    if (hold_output) begin
      wait_cycles(1000);
      credits_on();
    end
    wait_quiet();
  endtask

  // load L1 to the older slice is in progress when request R for both slices is accepted, and L2's
  // first beat to the newer slice is presented in the cycle after L1's last beat enters the skid register.
  // R waits for L1 alone and sees its page, and L2 waits for R, which sees the newer slice's old page.
  task automatic between_loads(int older_slice, int newer_slice, bit hold_output, logic [19:0] base_row);
    int first_load;
    int waited;
    longint accepted_before;
    longint request_cycle;

    wait_quiet();
    req_gap_pct = 0;
    page_gap_pct = 0;
    req_pause = 1;
    if (hold_output)
      credit_mode = 0;
    push_request(base_row + 20'($urandom_range(100)), 100 + int'($urandom_range(55)),
                 8'((1 << older_slice) | (1 << newer_slice)));
    push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), older_slice);
    first_load = loads.size() - 1;
    push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), newer_slice);

    waited = 0;
    while (load_first_cycle[first_load] < 0) begin
      wait_cycles(1);
      if (++waited > 1000)
        fail("first load of the pair not presented");
    end
    accepted_before = accepts_total;
    req_pause = 0;
    waited = 0;
    while (accepts_total == accepted_before) begin
      wait_cycles(1);
      if (++waited > 1000)
        fail("request between two loads not accepted");
    end
    request_cycle = last_accept_cycle;
    waited = 0;
    while (load_first_cycle[first_load + 1] < 0) begin
      wait_cycles(1);
      if (++waited > 20000)
        fail("second load of the pair not presented");
    end
    if (!(load_first_cycle[first_load] < request_cycle && request_cycle < load_last_cycle[first_load]))
      fail($sformatf("request accepted at cycle %0d, outside the first load (cycles %0d to %0d)", request_cycle,
                     load_first_cycle[first_load], load_last_cycle[first_load]));
    if (load_first_cycle[first_load + 1] != load_last_cycle[first_load] + 1)
      fail($sformatf("second load presented at cycle %0d, first load's last beat taken at %0d", load_first_cycle[first_load + 1],
                     load_last_cycle[first_load]));
    if (hold_output)
      wait_cycles(2000);
    credits_on();
    wait_quiet();
  endtask

  task automatic test_order();
    ncg_page pages[8];
    logic [19:0] base_row;
    int accepted_before;
    int waited;

    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
    for (int s = 0; s < 8; s++)
      pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, 255);
    load_all(pages);
    wait_page_idle();

    // a load arriving while requests stream to its slice
    credit_mode = 2;
    credit_period = 3;
    for (int i = 0; i < 16; i++)
      push_request(base_row + 20'($urandom_range(100)), 1 + int'($urandom_range(150)), i % 3 == 0 ? 8'h06 : 8'h04);
    accepted_before = int'(accepts_total);
    waited = 0;
    while (accepts_total < accepted_before + 4) begin
      wait_cycles(1);
      if (++waited > 20000)
        fail("requests not accepted");
    end
    push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), 2);
    for (int i = 0; i < 8; i++)
      push_request(base_row + 20'($urandom_range(100)), 1 + int'($urandom_range(150)), 8'h04);
    waited = 0;
    while (!page_link_idle()) begin
      wait_cycles(1);
      if (++waited > 40000)
        fail("load starved by a stream of requests");
    end
    credits_on();
    wait_quiet();

    // same cycle, one cycle before and one after
    same_cycle(4, 8'h10, base_row, 0);
    same_cycle(0, 8'hFF, base_row, 0);
    same_cycle(5, 8'h60, base_row, 0, 1);
    same_cycle(7, 8'hC1, base_row, 0);
    same_cycle(3, 8'h0C, base_row, 1);
    same_cycle(3, 8'h08, base_row, -1);

    // a request caught between two loads, with the output held and running
    between_loads(0, 1, 1, base_row);
    between_loads(1, 0, 0, base_row);
    between_loads(6, 2, 1, base_row);

    // the same slice twice around one request
    page_gap_pct = 50;
    credit_mode = 0;
    push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), 3);
    waited = 0;
    while (!page_in_load) begin
      wait_cycles(1);
      if (++waited > 1000)
        fail("load did not start");
    end
    push_request(base_row, 255, 8'h0B);
    push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), 3);
    push_request(base_row, 255, 8'h0B);
    wait_cycles(2000);
    credit_mode = 2;
    credit_period = 5;
    wait_cycles(2000);
    credits_on();
    page_gap_pct = 0;
    wait_quiet();

    // loads and requests interleaved at random
    req_gap_pct = 30;
    page_gap_pct = 20;
    credit_mode = 3;
    credit_pct = 40;
    for (int i = 0; i < 12; i++) begin
      push_load(new_page($urandom_range(3), $urandom_range(4), base_row, $urandom_range(255, 30)), $urandom_range(7));
      repeat (4)
        req_pending.push_back(random_request(base_row, 255));
      wait_cycles($urandom_range(300, 50));
    end
    credits_on();
    wait_quiet();
    check_status_idle();
    check_counters();
  endtask

  task automatic test_fullpage();
    ncg_page exact;
    ncg_page nulls;
    ncg_page pages[8];
    logic [19:0] base_row;

    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));

    // 2,048 entries and 8,192 value bytes, both end offsets wrap to zero
    exact = new(1, 2, base_row);
    exact.null_pct = 0;
    exact.empty_pct = 0;
    exact.null_leaf_pct = 0;
    exact.min_length = 1;
    exact.max_length = 1;
    for (int r = 0; r < 254; r++)
      void'(exact.add_row());
    exact.add_wide_row(2048 - exact.entries);
    exact.finish();
    if (exact.entries != 2048 || exact.bytes != 8192)
      fail($sformatf("full page built with %0d entries and %0d bytes", exact.entries, exact.bytes));

    // 2,048 entries with nulls and empty lists
    nulls = new(1, 1, base_row);
    for (int r = 0; r < 254; r++)
      void'(nulls.add_row());
    nulls.add_wide_row(2048 - nulls.entries);
    nulls.finish();

    pages[0] = exact;
    pages[1] = nulls;
    pages[2] = new_page(3, 0, base_row, 255);
    pages[3] = new_page(0, 4, base_row, 255);
    pages[4] = new_page(2, 2, base_row, 255);
    load_all(pages);
    wait_page_idle();

    credit_mode = 3;
    credit_pct = 80;
    push_request(base_row, 255, 8'h01);
    push_request(base_row + 20'd254, 1, 8'h01);
    push_request(base_row, 1, 8'h01);
    push_request(base_row + 20'd253, 2, 8'h01);
    push_request(base_row, 255, 8'h02);
    push_request(base_row + 20'd254, 1, 8'h02);
    push_request(base_row + 20'd100, 155, 8'h02);
    push_request(base_row, 255, 8'h03);
    push_request(base_row, 255, 8'h1F);
    push_request(base_row + 20'd200, 55, 8'h1F);
    push_request(base_row + 20'd254, 1, 8'hFF);
    for (int i = 0; i < 10; i++)
      req_pending.push_back(random_request(base_row, 255));
    wait_quiet();
    check_status_idle();
    check_counters();
  endtask

  task automatic start_traffic(logic [19:0] base_row, int requests);
    traffic_row = base_row;
    req_gap_pct = 10;
    page_gap_pct = 20;
    credit_mode = 3;
    credit_pct = 60;
    for (int i = 0; i < requests; i++)
      req_pending.push_back(random_request(base_row, 255));
  endtask

  task automatic test_core_reset();
    ncg_page pages[8];
    logic [19:0] base_row;

    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
    set_column_enable(8'hF7);
    for (int s = 0; s < 8; s++)
      pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, 255);
    load_all(pages);
    wait_page_idle();

    // reset 1: every link busy, a read open across it
    start_traffic(base_row, 60);
    for (int s = 0; s < 3; s++)
      push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), $urandom_range(7));
    core_reset(0);

    // of the loads pushed in the reset, the first has no descriptor and is dropped at the page input.
    // the third has none either and reaches slice 1 after the second has ended the dropping.
    check_status_idle();
    reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_00FF, "COLUMN_ENABLE after the core reset");
    push_request(20'h0_0200, 40, 8'hFF);
    push_load(new_page(3, 0, 20'h0_0200, 200), 3);
    start_traffic(20'h0_0200, 40);
    wait_quiet();
    check_status_idle();
    check_counters();

    // reset 2: a write open across it
    for (int s = 0; s < 7; s++)
      pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, 255);
    pages[7] = null;
    load_all(pages);
    wait_page_idle();
    start_traffic(base_row, 40);
    for (int s = 0; s < 3; s++)
      push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), $urandom_range(7));
    core_reset(1);
    check_status_idle();
    check_counters();
    for (int s = 0; s < 4; s++)
      push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), 2 * s);
    start_traffic(base_row, 40);
    wait_quiet();
    check_status_idle();
    check_counters();

    // reset 3: shortest pulse, a read raised just before it
    set_column_enable(8'hF5);
    for (int s = 0; s < 8; s++)
      pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, 255);
    load_all(pages);
    wait_page_idle();
    start_traffic(base_row, 60);
    core_reset(2);
    push_request(20'h0_0400, 60, 8'h04);
    push_request(20'h0_0410, 20, 8'h07);
    wait_quiet();
    check_status_idle();
    check_counters();
  endtask

  task automatic test_registers();
    ncg_page pages[8];
    logic [19:0] base_row;
    logic [31:0] data;
    logic [7:0] busy_care;
    int waited;

    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_00FF, "COLUMN_ENABLE");
    check_status_idle();
    check_counters();
    reg_expect(ADDR_CLEAR, 32'd0, "CLEAR");
    reg_expect(8'h07, 32'd0, "unmapped 07");
    reg_expect(8'h80, 32'd0, "unmapped 80");
    reg_expect(8'hFF, 32'd0, "unmapped ff");

    // read-only and unmapped writes change nothing
    reg_write_word(ADDR_ID, 32'h0000_0000);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_REQUESTS, 32'h1234_5678);
    reg_write_word(ADDR_BEATS, 32'h0000_0055);
    reg_write_word(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_write_word(8'h07, 32'h0000_0001);
    reg_write_word(8'hFF, 32'h0000_0000);
    reg_write_word(8'h85, 32'h0000_0000);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_00FF, "COLUMN_ENABLE after unmapped writes");
    check_status_idle();
    check_counters();

    reg_write_word(ADDR_COLUMN_ENABLE, 32'hFFFF_FF5A);
    model_enable = 8'h5A;
    reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_005A, "COLUMN_ENABLE");

    // stat_error and page valid per slice
    for (int s = 0; s < 8; s++) begin
      pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, 255);
      push_load(pages[s], s, s == 5 ? 1 : (s == 6 ? 2 : 0));
    end
    wait_page_idle();
    check_status_idle();

    for (int i = 0; i < 30; i++)
      req_pending.push_back(random_request(base_row, 255));
    push_request(base_row, 20, 8'hFF);
    push_request(base_row, 20, 8'h25);
    push_request(base_row, 20, 8'hA5);
    wait_quiet();
    check_counters();
    if (count_errors == 0 || count_requests == 0)
      fail("register test produced no error headers or requests");

    // CLEAR acts on bit 0 alone
    reg_write_word(ADDR_CLEAR, 32'hFFFF_FFFE);
    check_counters();
    reg_write_word(ADDR_CLEAR, 32'h0000_0001);
    count_requests = 0;
    count_beats = 0;
    count_errors = 0;
    check_counters();

    // busy while the output is held, where a column in error may or may not still hold its header
    credit_mode = 0;
    push_request(base_row, 255, 8'h08);
    wait_cycles(300);
    reg_read_word(ADDR_STATUS, data);
    if (data[23:0] !== {model_error, 8'h08, model_pages_valid()})
      fail($sformatf("STATUS with slice 3 held reads %h, expected [23:0] %h", data,
                     {model_error, 8'h08, model_pages_valid()}));
    credits_on();
    wait_quiet();
    credit_mode = 0;
    push_request(base_row, 255, 8'hFF);
    wait_cycles(300);
    reg_read_word(ADDR_STATUS, data);
    busy_care = ~(model_enable & ~model_pages_valid());
    if ((data[15:8] & busy_care) !== (model_enable & model_pages_valid() & busy_care) ||
        data[7:0] !== model_pages_valid() || data[23:16] !== model_error)
      fail($sformatf("STATUS with every enabled column held reads %h, expected busy %h, pages %h, errors %h",
                     data, model_enable & model_pages_valid(), model_pages_valid(), model_error));
    credits_on();
    wait_quiet();

    // a descriptor clears the slice's error
    push_load(new_page(2, 3, base_row, 255), 6);
    wait_page_idle();
    check_status_idle();

    // reg_rst_n alone while traffic runs, where the write already taken by the core stands
    start_traffic(base_row, 200);
    for (int i = 0; i < req_pending.size(); i++)
      req_pending[i].column_mask = req_pending[i].column_mask & 8'hDF;
    push_load(new_page(1, 2, base_row, 255), 1);
    wait_cycles(300);
    reg_open(1, ADDR_COLUMN_ENABLE, 32'h0000_007A);
    @(posedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #80;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_COLUMN_ENABLE;
    reg_req = 1'b1;
    reg_open_write = 0;
    reg_close(data);
    if (data !== 32'h0000_007A)
      fail($sformatf("COLUMN_ENABLE after reg_rst_n reads %h, expected 0000007a", data));
    model_enable = 8'h7A;

    // another reg_rst_n with nothing open, then an access at once
    wait_cycles(200);
    @(posedge reg_clk);
    #(reg_period_ns * 0.7);
    reg_rst_n = 1'b0;
    #60;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    reg_open_write = 0;
    reg_close(data);
    if (data !== ID_VALUE)
      fail($sformatf("ID after reg_rst_n reads %h", data));

    // reg_rst_n while reg_ack is high, which then falls at the second or third edge of reg_clk.
    // reg_req stays high until then, so that only the reset can drop reg_ack.
    reg_open(0, ADDR_ID, 32'd0);
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      if (++waited > 500)
        fail("no reg_ack for the read before reg_rst_n");
    end while (!reg_ack_sampled);
    #(reg_clk_rise_ns + reg_period_ns * 0.3 - $realtime);
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(posedge reg_clk);
      #1;
      if (edge_count == 1 && reg_ack !== 1'b1)
        fail("reg_ack fell at the first edge of reg_clk after reg_rst_n fell");
      if (edge_count == 3) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack still high at the third edge of reg_clk after reg_rst_n fell");
        reg_req = 1'b0;
      end
    end
    reg_rst_n = 1'b1;
    reg_lock = 0;

    credits_on();
    wait_quiet();
    check_status_idle();
    check_counters();
    reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_007A, "COLUMN_ENABLE at the end");
  endtask

  // loads in which a malformed beat is followed by a legal descriptor beat and the load's last beat. A malformed
  // beat ends its load, so the descriptor beat is dropped like the rest: the page stays invalid with stat_error set,
  // the column answers with its error header alone, and the next good load to the slice makes the page valid again.
  // +kind=N (4 to 8, ncg_load::build) limits the malformed loads to one kind.
  int malformed_only = -1;

  // STATUS at idle: the page-valid bit s and the stat_error bit 16 + s of each slice as the specification gives them
  // after its last load, then the whole word against the model
  task automatic check_load_status(logic [7:0] slices, logic [7:0] want_valid, int kind_of [8], string when);
    logic [31:0] data;
    string wrong;
    for (int s = 0; s < 8; s++)
      if (slices[s] && ((model_page[s] != null) != want_valid[s] || model_error[s] != !want_valid[s]))
        fail($sformatf("model: slice %0d after a load (%s) has page valid %b and stat_error %b, the specification %b and %b",
                       s, load_kind_name(kind_of[s]), model_page[s] != null, model_error[s], want_valid[s], !want_valid[s]));
    reg_read_word(ADDR_STATUS, data);
    wrong = "";
    for (int s = 0; s < 8; s++)
      if (slices[s] && (data[s] !== want_valid[s] || data[16 + s] !== !want_valid[s]))
        wrong = {wrong, $sformatf("; slice %0d (%s): page valid (bit %0d) %b, stat_error (bit %0d) %b, expected %b and %b",
                                  s, load_kind_name(kind_of[s]), s, data[s], 16 + s, data[16 + s], want_valid[s],
                                  !want_valid[s])};
    if (wrong != "")
      fail($sformatf("STATUS reads %h %s%s", data, when, wrong));
    if (data !== {7'd0, 1'b1, model_error, 8'h00, model_pages_valid()})
      fail($sformatf("register STATUS (01) reads %h %s, expected %h", data, when,
                     {7'd0, 1'b1, model_error, 8'h00, model_pages_valid()}));
  endtask

  // a request inside the pages' rows to each slice alone, whose stream is the error header alone where the page is
  // invalid, then one to every column
  task automatic load_requests(logic [7:0] slices, logic [7:0] want_valid, int kind_of [8], logic [19:0] base_row,
                               int rows);
    request_t request;
    out_beat_t beats[$];
    logic [15:0] info;
    int r0;
    for (int s = 0; s < 8; s++)
      if (slices[s]) begin
        r0 = int'($urandom_range(rows - 1));
        request = make_request(base_row + 20'(r0), 1 + int'($urandom_range(rows - r0 - 1)), 8'(1 << s));
        beats.delete();
        expect_request(model_page, model_enable, request, beats);
        info = beats[0].lane[15:0];
        if (!want_valid[s] && (beats.size() != 1 || info[4:3] != KIND_HEADER || !info[12] || !info[11] ||
                               beats[0].lane[63:16] !== '0))
          fail($sformatf("model: column %0d after a load (%s) streams %0d beats, lane 0 sideband %h, not one header with error and request end",
                         s, load_kind_name(kind_of[s]), beats.size(), info));
        if (want_valid[s] && (beats.size() < 2 || info[12]))
          fail($sformatf("model: column %0d after a good load streams %0d beats, lane 0 sideband %h", s, beats.size(), info));
        req_pending.push_back(request);
      end
    r0 = int'($urandom_range(rows - 1));
    push_request(base_row + 20'(r0), 1 + int'($urandom_range(rows - r0 - 1)), 8'hFF);
    wait_quiet();
  endtask

  task automatic test_malformed();
    ncg_page pages[8];
    logic [19:0] base_row;
    logic [7:0] slices;
    int kind_of [8];
    int rows;
    int kind;
    int slice;

    void'($value$plusargs("kind=%d", malformed_only));
    if (malformed_only >= 0 && (malformed_only < KIND_REOPEN_FIRST || malformed_only > KIND_REOPEN_LAST))
      fail($sformatf("+kind=%0d is not a kind of %0d to %0d", malformed_only, KIND_REOPEN_FIRST, KIND_REOPEN_LAST));
    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
    rows = 24 + int'($urandom_range(40));
    wait_quiet();
    credits_on();
    receiver_slots = 16;
    req_gap_pct = 0;
    page_gap_pct = 0;

    // a valid page on every slice
    for (int s = 0; s < 8; s++) begin
      pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, rows);
      push_load(pages[s], s);
      kind_of[s] = 0;
    end
    wait_page_idle();
    check_status_idle();

    // each kind on a slice that holds a valid page, with the page's beats after the legal descriptor in the first
    // round and the legal descriptor as the load's last beat in the second
    for (int round = 0; round < 2; round++) begin
      slices = '0;
      for (kind = KIND_REOPEN_FIRST; kind <= KIND_REOPEN_LAST; kind++) begin
        if (malformed_only >= 0 && kind != malformed_only)
          continue;
        slice = (kind - KIND_REOPEN_FIRST + 3 * round) % 8;
        if (model_page[slice] == null)
          fail($sformatf("slice %0d holds no valid page before its malformed load", slice));
        push_load(new_page($urandom_range(3), $urandom_range(4), base_row, rows), slice, kind, round);
        kind_of[slice] = kind;
        slices[slice] = 1'b1;
      end
      wait_page_idle();
      check_load_status(slices, 8'h00, kind_of, "after malformed loads");
      load_requests(slices, 8'h00, kind_of, base_row, rows);

      // the slices are not locked: a good load to each makes its page valid again
      for (int s = 0; s < 8; s++)
        if (slices[s]) begin
          pages[s] = new_page($urandom_range(3), $urandom_range(4), base_row, rows);
          push_load(pages[s], s);
          kind_of[s] = 0;
        end
      wait_page_idle();
      check_load_status(slices, slices, kind_of, "after good loads that follow malformed ones");
      load_requests(slices, slices, kind_of, base_row, rows);
      check_counters();
    end

    // such loads among requests and good loads, some followed at once by a good load to the same slice
    req_gap_pct = 20;
    page_gap_pct = 10;
    credit_mode = 3;
    credit_pct = 60;
    for (int i = 0; i < 8; i++) begin
      slice = int'($urandom_range(7));
      kind = malformed_only >= 0 ? malformed_only : KIND_REOPEN_FIRST + int'($urandom_range(KIND_REOPEN_LAST - KIND_REOPEN_FIRST));
      push_load(new_page($urandom_range(3), $urandom_range(4), base_row, rows), slice, kind, $urandom_range(1));
      if ($urandom_range(1) == 0)
        push_load(new_page($urandom_range(3), $urandom_range(4), base_row, rows), slice);
      repeat (4)
        req_pending.push_back(random_request(base_row, rows));
      wait_cycles($urandom_range(200, 50));
    end
    credits_on();
    wait_quiet();
    check_status_idle();
    check_counters();
  endtask

  task automatic measure(string label, int window);
    window_cycles = 0;
    window_beats = 0;
    window_lanes = 0;
    window_value_lanes = 0;
    window_first_beat = -1;
    window_last_beat = -1;
    measure_on = 1;
    wait_cycles(window);
    measure_on = 0;
  endtask

  task automatic test_flat_rate();
    ncg_page page;
    logic [19:0] base_row;
    longint span;
    longint tenths;

    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
    page = new(0, 1, base_row);
    page.null_leaf_pct = 0;
    page.fill(255);
    push_load(page, 0);
    wait_page_idle();
    credits_on();
    receiver_slots = 16;

    window_cycles = 0;
    window_beats = 0;
    window_lanes = 0;
    window_value_lanes = 0;
    window_first_beat = -1;
    window_last_beat = -1;
    measure_on = 1;
    for (int i = 0; i < 12; i++)
      push_request(base_row, 255, 8'h01);
    wait_quiet();
    measure_on = 0;
    span = window_last_beat - window_first_beat + 1;
    tenths = (window_value_lanes * 1000 + span / 2) / span;
    $display("FIGURE flat_value_beats_per_100_cycles %0d.%0d", tenths / 10, tenths % 10);
    $display("flat column: %0d value beats, %0d beats in %0d cycles", window_value_lanes, window_beats, span);
    check_counters();
  endtask

  task automatic test_workload();
    ncg_page shape;
    ncg_page page;
    logic [19:0] base_row;
    int length;
    longint tenths;
    longint fill_tenths;
    real window_start_ns;

    base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));

    // depth 1 lists of 16-byte values, 255 rows and 255 list elements, same shape in every column
    shape = new(1, 4, base_row);
    shape.null_leaf_pct = 0;
    for (int r = 0; r < 255; r++) begin
      length = r % 3 == 0 ? 2 : (r % 3 == 1 ? 0 : 1);
      if (length == 0)
        shape.add_entry(0, 1);
      else
        shape.add_wide_row(length);
      if (length == 0)
        shape.rows++;
    end
    shape.finish();
    for (int s = 0; s < 8; s++) begin
      page = shape.copy_with_new_values();
      push_load(page, s);
    end
    wait_page_idle();

    credits_on();
    receiver_slots = 16;
    req_gap_pct = 0;
    for (int i = 0; i < 28; i++)
      push_request(base_row + 20'(i % 4 == 0 ? 0 : $urandom_range(120)), i % 4 == 0 ? 255 : 64 + int'($urandom_range(71)), 8'hFF);
    wait_cycles(300);
    window_start_ns = $realtime;
    measure("workload", 4000);
    tenths = (window_beats * 1000 + window_cycles / 2) / window_cycles;
    fill_tenths = (window_lanes * 1000 + window_beats * 2) / (window_beats * 4 > 0 ? window_beats * 4 : 1);
    $display("FIGURE output_beat_pct %0d.%0d", tenths / 10, tenths % 10);
    $display("FIGURE output_lane_fill_pct %0d.%0d", fill_tenths / 10, fill_tenths % 10);
    $display("FIGURE workload_window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
    if (req_pending.size() == 0 && !req_valid)
      fail("workload ran out of requests inside its window");
    wait_quiet();
    check_counters();
    if (tenths < 950)
      fail($sformatf("output_beat_pct %0d.%0d is below the target of 95", tenths / 10, tenths % 10));
  endtask

  // every run times a request that reads a page besides the power-up request, and the levels runs time every kind
  task automatic check_latency_counts();
    int page_reads;
    page_reads = 0;
    for (int kind = 0; kind < LATENCY_KINDS; kind++) begin
      if (kind < LATENCY_ERROR)
        page_reads += latency_checked[kind];
      if (test_name == "levels" && latency_checked[kind] == 0)
        fail($sformatf("latency: no request of %s timed", latency_name(kind)));
    end
    if (page_reads == 0)
      fail("latency: no request that reads a page timed");
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (model_self_check() != 0)
      fail("reference model self-check");

    case (test_name)
      "levels", "stress", "order", "fullpage", "core_reset", "registers", "flat_rate", "workload", "malformed": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "stress" || test_name == "malformed")
      cycle_limit = 60000;

    // power-up reset, with the release checks of a core reset and a request of eight error headers
    next_tag = int'($urandom_range(255));
    credit_mode = 0;
    dr6_armed = 1;
    while (!reset_seen)
      settle();
    push_request(20'($urandom), 1 + int'($urandom_range(40)), 8'hFF);
    #100;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    check_release();
    wait_quiet();
    if (beats_after_release != 2)
      fail($sformatf("%0d output beats after the power-up reset, expected 2", beats_after_release));

    case (test_name)
      "levels": test_levels();
      "stress": test_stress();
      "order": test_order();
      "fullpage": test_fullpage();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "flat_rate": test_flat_rate();
      "workload": test_workload();
      // the bench holds at most twelve runs, so this one is a stress run with the malformed loads after it
      "malformed": begin
        test_stress();
        test_malformed();
      end
      default: ;
    endcase

    credits_on();
    wait_quiet();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d output beats checked, %0d requests, %0d loads, %0d core resets", beats_total, accepts_total,
             loads.size(), resets_done);
    $display("lanes checked: %0d headers (%0d in error), %0d level, %0d value, %0d with row end", lanes_of_kind[0],
             error_lanes, lanes_of_kind[1], lanes_of_kind[2], row_end_lanes);
    $display("valid pages by the region of the load's last beat: %0d offsets, %0d level entries, %0d values",
             loads_ending[1] + loads_ending[2] + loads_ending[3], loads_ending[REGION_LEVEL], loads_ending[REGION_VALUES]);
    $display("latency checked: %0d depth 0, %0d depth 1, %0d depth 2, %0d depth 3, %0d error header, %0d no slice command",
             latency_checked[0], latency_checked[1], latency_checked[2], latency_checked[3],
             latency_checked[LATENCY_ERROR], latency_checked[LATENCY_NO_COMMAND]);
    $display("latency not checked: %0d requests with contention or close behind a load", latency_contended);
    check_latency_counts();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
