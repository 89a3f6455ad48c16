module ncg_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ncg_model_pkg::*;

  localparam int SCAN_CHAINS = ncg_pkg::SLICE_SCAN_CHAINS;
  localparam int LOAD_CREDITS = 2;
  localparam int COMMAND_CREDITS = 2;
  localparam int FIFO_BEATS = 8;
  localparam int ERROR_CLASS = 4;

  // edges from the one that samples cmd_valid to the first that samples beat_avail, without contention
  localparam int FIRST_BEAT_CYCLES [4] = '{9, 9, 10, 12};
  localparam int ERROR_HEADER_CYCLES = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic [2:0] load_region = '0;
  logic [7:0] load_addr = '0;
  logic [255:0] load_data = '0;
  logic load_last = 1'b0;
  wire load_credit;
  logic cmd_valid = 1'b0;
  logic [19:0] cmd_first_row = '0;
  logic [11:0] cmd_row_count = '0;
  logic [7:0] cmd_tag = '0;
  wire cmd_credit;
  wire beat_avail;
  wire [1:0] beat_avail_end;
  logic beat_pull = 1'b0;
  wire [127:0] beat_data;
  wire [15:0] beat_info;
  wire stat_busy;
  wire stat_page_valid;
  wire stat_error;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  ncg_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_region(load_region),
    .load_addr(load_addr),
    .load_data(load_data),
    .load_last(load_last),
    .load_credit(load_credit),
    .cmd_valid(cmd_valid),
    .cmd_first_row(cmd_first_row),
    .cmd_row_count(cmd_row_count),
    .cmd_tag(cmd_tag),
    .cmd_credit(cmd_credit),
    .beat_avail(beat_avail),
    .beat_avail_end(beat_avail_end),
    .beat_pull(beat_pull),
    .beat_data(beat_data),
    .beat_info(beat_info),
    .stat_busy(stat_busy),
    .stat_page_valid(stat_page_valid),
    .stat_error(stat_error),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  int seed = 1;
  real period_ns = 1.0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  bit failed = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (seed %0d, cycle %0d, %0.3f ns)", reason, seed, cycle, $realtime);
    end
    $finish;
  endtask

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // state shared by the drivers, the monitor and the scenario

  typedef struct {
    logic [7:0] tag;
    int depth;
    bit error;
    longint sampled;
    bit clear;
    bit announced;
  } command_t;

  ncg_page model_page;
  bit model_error = 0;
  int reset_cycles_left = 0;
  int low_edges = 0;
  bit reset_done = 0;
  int resets_done = 0;

  load_beat_t load_queue[$];
  int load_credits = LOAD_CREDITS;
  int load_gap_pct = 0;

  request_t command_queue[$];
  int command_credits = COMMAND_CREDITS;
  int command_gap_pct = 0;
  bit command_after_end = 0;
  command_t in_flight[$];

  lane_beat_t announce_queue[$];
  lane_beat_t pull_queue[$];
  longint announced = 0;
  longint pulled = 0;
  int pull_pct = 100;
  bit pull_hold = 0;
  bit [1:0] pull_history = '0;

  int next_tag = 0;
  longint loads_sent = 0;
  longint load_beats_sent = 0;
  longint commands_sent = 0;
  longint error_commands = 0;
  longint beats_checked = 0;
  longint kinds_checked [4] = '{default: 0};
  longint row_ends_checked = 0;
  longint fifo_full_cycles = 0;
  longint latency_checked [ERROR_CLASS + 1] = '{default: 0};
  longint latency_queued [ERROR_CLASS + 1] = '{default: 0};
  longint clear_behind_beats = 0;
  longint clear_at_end = 0;
  longint last_end_cycle = -1;
  int clear_most_beats = 0;

  // drivers, all on the falling edge

  always @(negedge clk) begin : drivers
    load_beat_t beat;
    request_t request;

    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end

    load_valid = 1'b0;
    load_region = 3'($urandom);
    load_addr = 8'($urandom);
    load_data = {8{$urandom}};
    load_last = 1'($urandom);
    if (rst_n && reset_done && load_queue.size() > 0 && load_credits > 0 &&
        int'($urandom_range(99)) >= load_gap_pct) begin
      beat = load_queue.pop_front();
      load_valid = 1'b1;
      load_region = beat.region;
      load_addr = beat.addr;
      load_data = beat.data;
      load_last = beat.last;
      load_credits--;
      load_beats_sent++;
    end

    cmd_valid = 1'b0;
    cmd_first_row = 20'($urandom);
    cmd_row_count = 12'($urandom);
    cmd_tag = 8'($urandom);
    if (rst_n && reset_done && command_queue.size() > 0 && command_credits > 0 &&
        !(command_after_end && in_flight.size() > 0) && int'($urandom_range(99)) >= command_gap_pct) begin
      request = command_queue.pop_front();
      cmd_valid = 1'b1;
      cmd_first_row = request.first_row;
      cmd_row_count = request.row_count;
      cmd_tag = request.tag;
      command_credits--;
    end

    beat_pull = 1'b0;
    if (rst_n && reset_done && !pull_hold && pulled < announced && int'($urandom_range(99)) < pull_pct) begin
      beat_pull = 1'b1;
      pulled++;
    end
  end

  // port monitor

  function automatic int latency_class(command_t command);
    return command.error ? ERROR_CLASS : command.depth;
  endfunction

  function automatic void flush();
    foreach (in_flight[i])
      if (in_flight[i].clear && !in_flight[i].announced)
        latency_queued[latency_class(in_flight[i])]--;
    load_queue.delete();
    command_queue.delete();
    in_flight.delete();
    announce_queue.delete();
    pull_queue.delete();
    load_credits = LOAD_CREDITS;
    command_credits = COMMAND_CREDITS;
    announced = 0;
    pulled = 0;
    pull_history = '0;
    model_page = null;
    model_error = 0;
  endfunction

  // a command is without contention when, at the edge that samples its cmd_valid, every earlier command has
  // announced its request end, the FIFO holds fewer than eight beats not yet pulled and every load beat is
  // written. a load beat sampled before its header is announced takes it out of the check.
  function automatic bit without_contention();
    return in_flight.size() == 0 && announced - pulled < FIFO_BEATS && load_credits == LOAD_CREDITS;
  endfunction

  function automatic void take_command();
    request_t request;
    command_t command;
    lane_beat_t stream[$];

    request = '0;
    request.first_row = cmd_first_row;
    request.row_count = cmd_row_count;
    request.tag = cmd_tag;
    request.column_mask = 8'h01;
    column_stream(model_page, 0, request, stream);
    foreach (stream[i]) begin
      announce_queue.push_back(stream[i]);
      pull_queue.push_back(stream[i]);
    end

    command.tag = cmd_tag;
    command.depth = model_page == null ? 0 : model_page.depth;
    command.error = stream[0].info[12];
    command.sampled = cycle;
    command.clear = without_contention();
    command.announced = 0;
    in_flight.push_back(command);
    commands_sent++;
    if (command.error)
      error_commands++;
    if (command.clear) begin
      latency_queued[latency_class(command)]++;
      if (announced > pulled)
        clear_behind_beats++;
      if (last_end_cycle == cycle)
        clear_at_end++;
      if (announced - pulled > clear_most_beats)
        clear_most_beats = int'(announced - pulled);
    end
  endfunction

  task automatic check_latency(command_t command);
    int latency;
    int expected;
    string kind;

    latency = int'(cycle - command.sampled);
    expected = command.error ? ERROR_HEADER_CYCLES : FIRST_BEAT_CYCLES[command.depth];
    kind = command.error ? "header with error" : $sformatf("depth %0d", command.depth);
    latency_checked[latency_class(command)]++;
    if (latency != expected)
      fail($sformatf("latency of command tag %0d (%s): first beat %0d cycles after cmd_valid, expected %0d",
                     command.tag, kind, latency, expected));
  endtask

  task automatic take_announcement();
    lane_beat_t want;

    if (in_flight.size() == 0 || announce_queue.size() == 0)
      fail("beat_avail with no command outstanding");
    want = announce_queue.pop_front();
    if (beat_avail_end !== {want.info[11], want.info[10]})
      fail($sformatf("beat_avail_end %b for command tag %0d, expected %b", beat_avail_end, in_flight[0].tag,
                     {want.info[11], want.info[10]}));
    announced++;
    if (announced - pulled > FIFO_BEATS)
      fail("more beats announced than the output FIFO holds");

    if (!in_flight[0].announced) begin
      in_flight[0].announced = 1;
      if (in_flight[0].clear)
        check_latency(in_flight[0]);
    end
    if (beat_avail_end[1]) begin
      void'(in_flight.pop_front());
      last_end_cycle = cycle;
    end
  endtask

  task automatic check_pulled_beat();
    lane_beat_t want;
    if (pull_queue.size() == 0)
      fail("beat pulled with no beat expected");
    want = pull_queue.pop_front();
    if (beat_data !== want.data || beat_info !== want.info) begin
      $display("pulled beat %0d differs, kind %0d", beats_checked, want.info[4:3]);
      if (beat_info !== want.info)
        $display("  beat_info %h, expected %h", beat_info, want.info);
      if (beat_data !== want.data)
        $display("  beat_data %h, expected %h", beat_data, want.data);
      fail("pulled beat differs from the model");
    end
    beats_checked++;
    kinds_checked[want.info[4:3]]++;
    if (want.info[10])
      row_ends_checked++;
  endtask

  always @(posedge clk) begin : monitor
    cycle++;
    if (cycle > cycle_limit)
      fail("watchdog: cycle limit reached");

    if (rst_n !== 1'b1) begin
      low_edges++;
      if (low_edges == 1) begin
        flush();
        if (reset_done)
          resets_done++;
      end
      if (low_edges >= 2 && (beat_avail !== 1'b0 || load_credit !== 1'b0 || cmd_credit !== 1'b0 ||
                             stat_busy !== 1'b0 || stat_page_valid !== 1'b0 || stat_error !== 1'b0))
        fail($sformatf("outputs not cleared in reset (beat_avail %b load_credit %b cmd_credit %b stat %b%b%b)",
                       beat_avail, load_credit, cmd_credit, stat_busy, stat_page_valid, stat_error));
      if (low_edges >= 2)
        reset_done = 1;
    end else if (reset_done) begin
      low_edges = 0;
      if ($isunknown({beat_avail, beat_avail_end, load_credit, cmd_credit, stat_busy, stat_page_valid, stat_error}))
        fail("unknown on a control output");

      if (load_credit) begin
        load_credits++;
        if (load_credits > LOAD_CREDITS)
          fail("load_credit with every load credit held");
      end
      if (cmd_credit) begin
        command_credits++;
        if (command_credits > COMMAND_CREDITS)
          fail("cmd_credit with every command credit held");
      end

      if (beat_avail)
        take_announcement();
      if (announced - pulled == FIFO_BEATS)
        fifo_full_cycles++;

      // beat data is valid in the second cycle after the pull
      if (pull_history[1])
        check_pulled_beat();
      pull_history = {pull_history[0], beat_pull};

      if (load_valid)
        foreach (in_flight[i])
          if (!in_flight[i].announced && in_flight[i].clear) begin
            in_flight[i].clear = 0;
            latency_queued[latency_class(in_flight[i])]--;
          end

      if (cmd_valid)
        take_command();
    end
  end

  // scenario helpers

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic reset(int cycles);
    reset_cycles_left = cycles;
    wait_cycles(cycles + 2);
  endtask

  function automatic request_t make_command(logic [19:0] first_row, int count);
    request_t request;
    request = '0;
    request.first_row = first_row;
    request.row_count = 12'(count);
    request.column_mask = 8'h01;
    request.tag = 8'(next_tag);
    next_tag++;
    return request;
  endfunction

  // rows inside the page, and at error_pct rows below it, past its end or longer than it
  function automatic request_t random_command(ncg_page page, int error_pct = 15);
    int rows;
    int r0;
    int count;
    int pick;
    logic [19:0] base;

    base = page == null ? 20'h0_4000 : page.first_row;
    rows = page == null ? 255 : page.rows;
    r0 = int'($urandom_range(rows - 1));
    pick = int'($urandom_range(99));
    if (pick < error_pct / 3)
      return make_command(base - 20'($urandom_range(300, 1)), 1 + int'($urandom_range(300)));
    if (pick < 2 * error_pct / 3)
      return make_command(base + 20'(r0), rows - r0 + 1 + int'($urandom_range(4095 - (rows - r0) - 1)));
    if (pick < error_pct)
      return make_command(base + 20'(rows + int'($urandom_range(600))), 1 + int'($urandom_range(20)));
    pick = int'($urandom_range(99));
    if (pick < 45)
      count = 1 + int'($urandom_range(rows - r0 < 8 ? rows - r0 - 1 : 7));
    else if (pick < 85)
      count = 1 + int'($urandom_range(rows - r0 - 1));
    else begin
      r0 = 0;
      count = rows;
    end
    return make_command(base + 20'(r0), count);
  endfunction

  function automatic ncg_page new_page(int depth, int width, int rows);
    ncg_page page;
    page = new(depth, width, 20'($urandom_range(20'hF_0000, 20'h0_1000)));
    page.max_length = 1 + int'($urandom_range(3));
    page.fill(rows);
    return page;
  endfunction

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || in_flight.size() > 0 || pulled < announced || pull_queue.size() > 0) begin
      wait_cycles(1);
      if (++waited > 40000)
        fail($sformatf("slice did not drain (%0d commands outstanding, %0d beats to pull)", in_flight.size(),
                       pull_queue.size()));
    end
    wait_cycles(4);
    if (stat_busy !== 1'b0)
      fail("stat_busy high with no command or beat left");
    pull_pct = 100;
    pull_hold = 0;
    command_gap_pct = 0;
    command_after_end = 0;
  endtask

  int last_load_kind = 0;

  task automatic wait_loaded();
    int waited;
    waited = 0;
    while (load_queue.size() > 0 || load_credits != LOAD_CREDITS) begin
      wait_cycles(1);
      if (++waited > 20000)
        fail("load did not finish");
    end
    wait_cycles(2);
    if (stat_page_valid !== (model_page != null) || stat_error !== model_error)
      fail($sformatf("after a load (%s) stat_page_valid %b stat_error %b, expected %b %b", load_kind_name(last_load_kind),
                     stat_page_valid, stat_error, model_page != null, model_error));
  endtask

  // loads never overlap commands, as at the top
  task automatic load(ncg_page page, int kind = 0, bit descriptor_last = 0);
    ncg_load item;
    wait_quiet();
    item = new(page, 0);
    item.build(kind, descriptor_last);
    last_load_kind = kind;
    foreach (item.beats[i])
      load_queue.push_back(item.beats[i]);
    model_page = item.leaves_page() ? page : null;
    model_error = item.sets_error();
    loads_sent++;
    load_gap_pct = int'($urandom_range(30));
    wait_loaded();
  endtask

  // one command on an idle slice
  task automatic single(request_t request);
    wait_quiet();
    wait_cycles(int'($urandom_range(3)));
    command_queue.push_back(request);
  endtask

  // each command sampled in the cycle after the earlier one's request end is announced
  task automatic chained(ncg_page page, int count);
    wait_quiet();
    command_after_end = 1;
    pull_pct = 60 + int'($urandom_range(40));
    for (int i = 0; i < count; i++)
      command_queue.push_back(random_command(page, 20));
    wait_quiet();
  endtask

  task automatic back_to_back(ncg_page page, int count);
    wait_quiet();
    for (int i = 0; i < count; i++)
      command_queue.push_back(random_command(page, 30));
  endtask

  // pulls withheld until the FIFO is full and the slice stalls
  task automatic held_output(ncg_page page, int count);
    wait_quiet();
    pull_hold = 1;
    for (int i = 0; i < count; i++)
      command_queue.push_back(random_command(page, 20));
    wait_cycles(80);
    if (stat_busy !== 1'b1)
      fail("stat_busy low with beats held in the FIFO");
    pull_hold = 0;
  endtask

  // one-row commands, each after the earlier one's request end, with the beats left in the FIFO until it fills
  task automatic partly_full(ncg_page page);
    int waited;
    wait_quiet();
    pull_hold = 1;
    command_after_end = 1;
    for (int i = 0; i < 4; i++)
      command_queue.push_back(i == 3 ? random_command(page, 30)
                                     : make_command(page.first_row + 20'($urandom_range(page.rows - 1)), 1));
    waited = 0;
    while ((command_queue.size() > 0 || in_flight.size() > 0) && announced - pulled < FIFO_BEATS &&
           waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    pull_hold = 0;
  endtask

  // a second command sent a few cycles after the first one's header, near its request end
  task automatic close_behind(ncg_page page);
    int waited;
    wait_quiet();
    command_queue.push_back(make_command(page.first_row + 20'($urandom_range(page.rows - 1)), 1));
    waited = 0;
    while (in_flight.size() == 0 || !in_flight[0].announced) begin
      wait_cycles(1);
      if (++waited > 100)
        fail("no header for a one-row command");
    end
    wait_cycles(int'($urandom_range(5)));
    command_queue.push_back(random_command(page, 30));
  endtask

  task automatic slow_receiver(ncg_page page, int count);
    wait_quiet();
    pull_pct = 30 + int'($urandom_range(50));
    command_gap_pct = 40;
    for (int i = 0; i < count; i++)
      command_queue.push_back(random_command(page, 20));
    wait_quiet();
  endtask

  task automatic exercise(ncg_page page);
    for (int i = 0; i < 3; i++)
      single(random_command(page, 0));
    single(random_command(page, 100));
    chained(page, 4);
    back_to_back(page, 6);
    held_output(page, 4);
    partly_full(page);
    partly_full(page);
    for (int i = 0; i < 3; i++)
      close_behind(page);
    slow_receiver(page, 6);
    wait_quiet();
  endtask

  function automatic void shuffle(ref int items[$]);
    int position;
    int item;
    for (int i = items.size() - 1; i > 0; i--) begin
      position = int'($urandom_range(i));
      item = items[i];
      items[i] = items[position];
      items[position] = item;
    end
  endfunction

  initial begin : main
    int depths[$];
    int widths[$];
    ncg_page page;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (model_self_check() != 0)
      fail("reference model self-check");

    reset(5 + int'($urandom_range(5)));

    // no page after reset
    for (int i = 0; i < 2; i++)
      single(random_command(null, 0));
    back_to_back(null, 3);

    // every depth twice, every width code
    depths = '{0, 1, 2, 3, 0, 1, 2, 3};
    widths = '{0, 1, 2, 3, 4};
    shuffle(depths);
    shuffle(widths);
    for (int i = 0; i < 3; i++)
      widths.push_back($urandom_range(4));
    foreach (depths[i]) begin
      page = new_page(depths[i], widths[i], 16 + int'($urandom_range(239)));
      load(page);
      exercise(page);
    end

    // a malformed load leaves the page invalid
    load(new_page($urandom_range(3), $urandom_range(4), 40), 1 + int'($urandom_range(2)));
    single(random_command(page, 0));
    chained(page, 3);
    back_to_back(page, 3);

    // reset with commands and beats in the slice
    page = new_page($urandom_range(3), $urandom_range(4), 255);
    load(page);
    pull_pct = 50;
    for (int i = 0; i < 6; i++)
      command_queue.push_back(random_command(page, 10));
    wait_cycles(40 + int'($urandom_range(60)));
    reset(4 + int'($urandom_range(4)));
    single(random_command(page, 0));
    load(page);
    exercise(page);
    wait_quiet();

    // a malformed beat followed by a legal descriptor beat and the last beat of the same load, on a valid page: the
    // page stays invalid with stat_error set and a command inside its rows gets the error header alone. The page's
    // beats follow that descriptor, or it is the load's last beat. A good load then makes the page valid again.
    for (int kind = KIND_REOPEN_FIRST; kind <= KIND_REOPEN_LAST; kind++)
      for (int last = 0; last < 2; last++) begin
        page = new_page($urandom_range(3), $urandom_range(4), 16 + int'($urandom_range(60)));
        load(page);
        load(page, kind, last);
        if (model_page != null || !model_error)
          fail($sformatf("model: a load (%s) leaves a valid page or no error", load_kind_name(kind)));
        single(random_command(page, 0));
        load(page);
        single(random_command(page, 0));
      end
    wait_quiet();

    $display("%0d beats checked (%0d headers, %0d level, %0d value, %0d with row end), %0d commands (%0d in error)",
             beats_checked, kinds_checked[0], kinds_checked[1], kinds_checked[2], row_ends_checked, commands_sent,
             error_commands);
    $display("%0d loads of %0d beats, %0d resets, %0d cycles with the output FIFO full", loads_sent, load_beats_sent,
             resets_done, fifo_full_cycles);
    for (int depth = 0; depth < 4; depth++)
      $display("latency depth %0d: %0d commands checked at %0d cycles", depth, latency_checked[depth],
               FIRST_BEAT_CYCLES[depth]);
    $display("latency header with error: %0d commands checked at %0d cycles", latency_checked[ERROR_CLASS],
             ERROR_HEADER_CYCLES);
    $display("latency: %0d of the commands checked found beats not yet pulled, up to %0d", clear_behind_beats,
             clear_most_beats);
    $display("latency: %0d of the commands checked were sampled with the earlier request end", clear_at_end);
    for (int kind = 0; kind <= ERROR_CLASS; kind++) begin
      if (latency_checked[kind] != latency_queued[kind])
        fail($sformatf("latency: %0d commands met the definition of without contention, %0d were checked",
                       latency_queued[kind], latency_checked[kind]));
      if (latency_checked[kind] == 0)
        fail(kind < ERROR_CLASS ? $sformatf("latency: no command of depth %0d was checked", kind)
                                : "latency: no header with error was checked");
    end
    if (fifo_full_cycles == 0)
      fail("the output FIFO was never full");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
