diff -ruN a/tb/ncg_model_pkg.sv b/tb/ncg_model_pkg.sv
--- a/tb/ncg_model_pkg.sv	2026-12-22 05:32:45.750306074 +0000
+++ b/tb/ncg_model_pkg.sv	2026-12-22 05:32:46.734682446 +0000
@@ -1,7 +1,8 @@
 package ncg_model_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_4702;
   localparam logic [7:0] COLUMN_ENABLE_RESET = 8'hFF;
+  localparam int QUEUE_DEPTH = 4;
 
   localparam logic [1:0] KIND_HEADER = 2'd0;
   localparam logic [1:0] KIND_LEVEL = 2'd1;
diff -ruN a/tb/ncg_tb.sv b/tb/ncg_tb.sv
--- a/tb/ncg_tb.sv	2026-12-22 05:32:45.750438763 +0000
+++ b/tb/ncg_tb.sv	2026-12-22 05:32:52.200662041 +0000
@@ -155,6 +155,28 @@
   longint last_present_cycle = -1;
   longint last_beat_cycle = 0;
 
+  // request queue as the model knows it, with the least and most requests that it can hold after each edge
+  typedef struct {
+    longint first_beat;
+    int hold_load;
+  } queued_t;
+
+  localparam int HISTORY = 4096;
+
+  queued_t queue_model[$];
+  longint flush_cycle = 0;
+  int queue_low = 0;
+  int queue_high = 0;
+  int queue_low_at [HISTORY] = '{default: 0};
+  int queue_high_at [HISTORY] = '{default: 0};
+
+  // clk cycles that a register access may sample STATUS from
+  bit reg_req_seen = 0;
+  bit access_in_reset = 0;
+  longint status_first = 0;
+  longint status_last = 0;
+  longint reg_clk_cycle = 0;
+
   request_t req_pending[$];
   bit req_pause = 0;
   bit req_drop = 0;
@@ -258,6 +280,15 @@
     model_page[slice] = load.leaves_page() ? load.page : null;
   endfunction
 
+  // the load in progress on an active column that a request taken now waits for, while its last beat is still to come
+  function automatic int load_holding(logic [7:0] active);
+    for (int id = loads.size() - 1; id >= 0; id--)
+      if (load_first_cycle[id] > flush_cycle && load_first_cycle[id] < cycle && load_last_cycle[id] < 0 &&
+          loads[id].leaves_page() && active[loads[id].slice])
+        return id;
+    return -1;
+  endfunction
+
   // every load to an active column that began before now has been written into its slice
   function automatic bit loads_settled(logic [7:0] active);
     int id;
@@ -297,6 +328,8 @@
     count_requests = 0;
     count_beats = 0;
     count_errors = 0;
+    queue_model.delete();
+    flush_cycle = cycle;
     if (page_valid && page_now.first && !page_taken)
       page_presented = 0;
   endfunction
@@ -305,6 +338,7 @@
     bit flush_edge;
     out_beat_t want;
     request_t request;
+    queued_t queued;
     latency_t timing;
     logic [527:0] ft_now;
 
@@ -414,6 +448,9 @@
       if (!running)
         fail("request accepted in reset");
       request = req_data;
+      queued.first_beat = beats_total + expected.size();
+      queued.hold_load = request.row_count == 0 ? -1 : load_holding(request.column_mask & model_enable);
+      queue_model.push_back(queued);
       timing.accepted = cycle;
       timing.first_beat = beats_total + expected.size();
       timing.tag = request.tag;
@@ -453,6 +490,34 @@
       end
     end
 
+    // a request leaves the queue before its first output beat, and none leaves behind one that waits for a load
+    while (queue_model.size() > 0 && beats_total > queue_model[0].first_beat)
+      void'(queue_model.pop_front());
+    queue_low = 0;
+    for (int i = 0; i < queue_model.size(); i++)
+      if (queue_model[i].hold_load >= 0 && load_last_cycle[queue_model[i].hold_load] < 0) begin
+        queue_low = queue_model.size() - i;
+        break;
+      end
+    queue_high = queue_model.size() < QUEUE_DEPTH ? queue_model.size() : QUEUE_DEPTH;
+    if (queue_low > QUEUE_DEPTH)
+      fail($sformatf("request taken with %0d requests waiting for a load in the queue", queue_low - 1));
+    queue_low_at[cycle % HISTORY] = queue_low;
+    queue_high_at[cycle % HISTORY] = queue_high;
+
+    // the access follows the second synchronizer stage, and a request raised in reset waits for edge K
+    if (reg_req === 1'b1) begin
+      if (!reg_req_seen) begin
+        reg_req_seen = 1;
+        access_in_reset = !running;
+        status_first = cycle - 2;
+      end
+      if (access_in_reset && !running)
+        status_first = cycle - 1;
+    end else begin
+      reg_req_seen = 0;
+    end
+
     // feed-through delay of three cycles
     ft_now = {ft_out_ctrl, ft_out_data};
     if (cycle > 4 && ft_now !== ft_history[(cycle + 1) % 4]) begin
@@ -606,6 +671,9 @@
       if (reg_abort_edges > 8 && $isunknown(reg_ack))
         fail("reg_ack unknown");
     end
+    if (reg_ack === 1'b1 && !reg_ack_previous)
+      status_last = reg_clk_cycle - 1;
+    reg_clk_cycle = cycle;
     reg_ack_previous = reg_ack === 1'b1;
   end
 
@@ -805,8 +873,71 @@
     return valid;
   endfunction
 
+  int status_checked = 0;
+  int status_settled_full = 0;
+  int status_settled_room = 0;
+
+  // bits 25 and 24 as the queue bounds allow them in the cycles that the access may have sampled.
+  // settled is set where every such cycle gives the same bit 25.
+  task automatic check_queue_bits(logic [31:0] data, output bit settled);
+    longint first;
+    longint last;
+    int low_min;
+    int high_max;
+    bit full_seen;
+    bit room_seen;
+    bit empty_seen;
+    bit held_seen;
+
+    first = status_first < 0 ? 0 : status_first;
+    last = status_last;
+    if (last < first || cycle - first >= HISTORY)
+      fail($sformatf("STATUS access between cycles %0d and %0d is outside the queue history", first, last));
+    low_min = QUEUE_DEPTH;
+    high_max = 0;
+    full_seen = 0;
+    room_seen = 0;
+    empty_seen = 0;
+    held_seen = 0;
+    for (longint c = first; c <= last; c++) begin
+      if (queue_low_at[c % HISTORY] < low_min)
+        low_min = queue_low_at[c % HISTORY];
+      if (queue_high_at[c % HISTORY] > high_max)
+        high_max = queue_high_at[c % HISTORY];
+      full_seen |= queue_high_at[c % HISTORY] == QUEUE_DEPTH;
+      room_seen |= queue_low_at[c % HISTORY] < QUEUE_DEPTH;
+      empty_seen |= queue_low_at[c % HISTORY] == 0;
+      held_seen |= queue_high_at[c % HISTORY] > 0;
+    end
+
+    if ($isunknown(data[31:24]) || data[31:26] !== 6'd0)
+      fail($sformatf("STATUS reads %h, expected [31:26] zero", data));
+    if (data[25] ? !full_seen : !room_seen)
+      fail($sformatf("STATUS bit 25 (queue full) reads %b, the queue held %0d to %0d requests in cycles %0d to %0d",
+                     data[25], low_min, high_max, first, last));
+    if (data[24] ? !empty_seen : !held_seen)
+      fail($sformatf("STATUS bit 24 (queue empty) reads %b, the queue held %0d to %0d requests in cycles %0d to %0d",
+                     data[24], low_min, high_max, first, last));
+    settled = full_seen != room_seen;
+    status_checked++;
+    if (settled && data[25])
+      status_settled_full++;
+    if (settled && !data[25])
+      status_settled_room++;
+  endtask
+
+  task automatic read_status(output logic [31:0] data, output bit settled);
+    reg_read_word(ADDR_STATUS, data);
+    check_queue_bits(data, settled);
+  endtask
+
   task automatic check_status_idle();
-    reg_expect(ADDR_STATUS, {7'd0, 1'b1, model_error, 8'h00, model_pages_valid()}, "STATUS");
+    logic [31:0] data;
+    bit settled;
+    read_status(data, settled);
+    if (data !== {6'd0, 1'b0, 1'b1, model_error, 8'h00, model_pages_valid()})
+      fail($sformatf("register STATUS (01) reads %h, expected %h", data,
+                     {6'd0, 1'b0, 1'b1, model_error, 8'h00, model_pages_valid()}));
   endtask
 
   task automatic check_counters();
@@ -979,6 +1110,234 @@
       fail("second beat after the core reset missing");
   endtask
 
+  // queue held by a load to the slice paused after its descriptor, filled to four requests and a fifth offered.
+  // every request has the slice active, so the first waits for the load and the others wait behind it.
+  int hold_id = -1;
+
+  task automatic fill_queue(int slice, logic [19:0] base_row);
+    logic [31:0] data;
+    bit settled;
+    longint accepted_before;
+    int waited;
+
+    wait_quiet();
+    credits_on();
+    req_gap_pct = 0;
+    page_gap_pct = 0;
+    push_load(new_page(1 + int'($urandom_range(2)), $urandom_range(4), base_row, 255), slice);
+    hold_id = loads.size() - 1;
+    waited = 0;
+    while (load_first_cycle[hold_id] < 0) begin
+      wait_cycles(1);
+      if (++waited > 1000)
+        fail("load that holds the queue not presented");
+    end
+    page_pause = 1;
+    wait_cycles(10);
+
+    for (int n = 0; n <= QUEUE_DEPTH; n++) begin
+      read_status(data, settled);
+      if (!settled)
+        fail($sformatf("queue of %0d requests held by a paused load not settled across the STATUS read", n));
+      accepted_before = accepts_total;
+      push_request(base_row + 20'($urandom_range(100)), 1 + int'($urandom_range(40)), 8'(1 << slice) | 8'($urandom));
+      waited = 0;
+      while (n < QUEUE_DEPTH && accepts_total == accepted_before) begin
+        wait_cycles(1);
+        if (++waited > 1000)
+          fail($sformatf("request not taken with %0d requests in the queue", n));
+      end
+      wait_cycles(1 + int'($urandom_range(30)));
+    end
+
+    // the fifth request waits for room
+    wait_cycles(100);
+    if (req_ready !== 1'b0 || !req_valid)
+      fail($sformatf("req_ready %b with four requests in the queue", req_ready));
+    read_status(data, settled);
+    if (!settled)
+      fail("full queue not settled across the STATUS read");
+    if (load_last_cycle[hold_id] >= 0)
+      fail("load that holds the queue ended while paused");
+  endtask
+
+  // full while the load runs on slowly, then draining against slow credits until every request has left
+  task automatic queue_fill_drain(int slice, logic [19:0] base_row);
+    logic [31:0] data;
+    bit settled;
+    int waited;
+
+    fill_queue(slice, base_row);
+    credit_mode = 2;
+    credit_period = 6;
+    page_gap_pct = 90;
+    page_pause = 0;
+    wait_cycles(20);
+    read_status(data, settled);
+    waited = 0;
+    while (load_last_cycle[hold_id] < 0) begin
+      wait_cycles(1);
+      if (++waited > 20000)
+        fail("load that held the queue did not end");
+    end
+    page_gap_pct = 0;
+    waited = 0;
+    while (queue_high == QUEUE_DEPTH || req_valid || req_pending.size() > 0) begin
+      wait_cycles(1);
+      if (++waited > 20000)
+        fail("no request of the full queue sent an output beat");
+    end
+    read_status(data, settled);
+    if (!settled || data[25])
+      fail($sformatf("STATUS reads %h while the queue drains, expected bit 25 settled at 0", data));
+    credits_on();
+    wait_quiet();
+    check_status_idle();
+  endtask
+
+  // STATUS read in the background while traffic runs
+  bit status_reads_on = 0;
+  bit status_reader_busy = 0;
+  int status_reads = 0;
+
+  task automatic status_reader();
+    logic [31:0] data;
+    bit settled;
+    status_reader_busy = 1;
+    while (status_reads_on) begin
+      read_status(data, settled);
+      status_reads++;
+      repeat ($urandom_range(8))
+        @(posedge reg_clk);
+    end
+    status_reader_busy = 0;
+  endtask
+
+  // requests stream while slow loads hold them back, so that the queue fills and empties in traffic
+  task automatic queue_traffic(logic [19:0] base_row);
+    request_t request;
+    int slice;
+    int full_before;
+    int room_before;
+    int waited;
+
+    wait_quiet();
+    full_before = status_settled_full;
+    room_before = status_settled_room;
+    status_reads_on = 1;
+    fork
+      status_reader();
+    join_none
+    req_gap_pct = 10;
+    page_gap_pct = 75;
+    credit_mode = 3;
+    credit_pct = 60;
+    for (int i = 0; i < 6; i++) begin
+      slice = $urandom_range(7);
+      push_load(new_page($urandom_range(3), $urandom_range(4), base_row, 255), slice);
+      repeat (12) begin
+        request = random_request(base_row, 255);
+        if ($urandom_range(1) == 0)
+          request.column_mask |= 8'(1 << slice);
+        req_pending.push_back(request);
+      end
+      wait_cycles($urandom_range(700, 400));
+    end
+    credits_on();
+    req_gap_pct = 0;
+    page_gap_pct = 0;
+    wait_quiet();
+    status_reads_on = 0;
+    waited = 0;
+    while (status_reader_busy) begin
+      wait_cycles(1);
+      if (++waited > 2000)
+        fail("background STATUS reader did not stop");
+    end
+    check_status_idle();
+    $display("queue in traffic: %0d settled full and %0d settled with room of %0d STATUS reads",
+             status_settled_full - full_before, status_settled_room - room_before, status_reads);
+    if (status_settled_full == full_before || status_settled_room == room_before)
+      fail("traffic gave no STATUS read with the queue settled full and none settled with room");
+  endtask
+
+  // rst_n with the queue full. the STATUS read raised in the reset is the first access after it.
+  logic [31:0] status_background_data;
+  bit status_background_settled;
+  bit status_background_done = 0;
+
+  task automatic core_reset_queue_full(int slice, logic [19:0] base_row);
+    int done_before;
+    int waited;
+    realtime low_start;
+
+    fill_queue(slice, base_row);
+    done_before = resets_done;
+    settle();
+    #(clk_rise_ns + period_ns * 0.5 - $realtime);
+    rst_n = 1'b0;
+    low_start = $realtime;
+    while (resets_done == done_before)
+      @(posedge clk);
+    #(period_ns * 0.25);
+    req_drop = 1;
+    trim_page_queue();
+    page_pause = 0;
+    status_background_done = 0;
+    fork
+      begin
+        read_status(status_background_data, status_background_settled);
+        status_background_done = 1;
+      end
+    join_none
+    while (reg_req !== 1'b1)
+      #(period_ns * 0.25);
+    if (rst_n !== 1'b0)
+      fail("STATUS read not raised in the core reset");
+    while ($realtime - low_start < 65.0)
+      #(period_ns * 0.25);
+    @(negedge clk);
+    #(period_ns * 0.1);
+    rst_n = 1'b1;
+    waited = 0;
+    while (!status_background_done) begin
+      wait_cycles(1);
+      if (++waited > 3000)
+        fail("STATUS read raised in the core reset did not finish");
+    end
+    if (!status_background_settled || status_background_data !== 32'h0100_0000)
+      fail($sformatf("first STATUS read after a core reset with the queue full reads %h, expected 01000000",
+                     status_background_data));
+  endtask
+
+  // reg_rst_n alone with the queue full, then a STATUS read at once
+  task automatic reg_reset_queue_full(int slice, logic [19:0] base_row);
+    logic [31:0] data;
+    bit settled;
+
+    fill_queue(slice, base_row);
+    @(posedge reg_clk);
+    #(reg_period_ns * 0.5);
+    reg_rst_n = 1'b0;
+    #60;
+    @(posedge reg_clk);
+    #1;
+    reg_rst_n = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = ADDR_STATUS;
+    reg_req = 1'b1;
+    reg_open_write = 0;
+    reg_close(data);
+    check_queue_bits(data, settled);
+    if (!settled || data[25:24] !== 2'b10)
+      fail($sformatf("first STATUS read after reg_rst_n with the queue full reads %h, expected bits 25:24 settled at 10",
+                     data));
+    page_pause = 0;
+    credits_on();
+    wait_quiet();
+    check_status_idle();
+  endtask
+
   // tests
 
   task automatic load_all(ncg_page pages[8]);
@@ -1140,16 +1499,21 @@
 
   task automatic background_reader();
     logic [31:0] data;
+    bit settled;
     while (background_reads) begin
-      if ($urandom_range(1) == 0) begin
-        reg_read_word(ADDR_ID, data);
-        if (data !== ID_VALUE)
-          fail($sformatf("ID read during traffic gives %h", data));
-      end else begin
-        reg_read_word(ADDR_COLUMN_ENABLE, data);
-        if (data !== {24'd0, model_enable})
-          fail($sformatf("COLUMN_ENABLE read during traffic gives %h, expected %h", data, model_enable));
-      end
+      case ($urandom_range(2))
+        0: begin
+          reg_read_word(ADDR_ID, data);
+          if (data !== ID_VALUE)
+            fail($sformatf("ID read during traffic gives %h", data));
+        end
+        1: begin
+          reg_read_word(ADDR_COLUMN_ENABLE, data);
+          if (data !== {24'd0, model_enable})
+            fail($sformatf("COLUMN_ENABLE read during traffic gives %h, expected %h", data, model_enable));
+        end
+        default: read_status(data, settled);
+      endcase
       background_count++;
       repeat ($urandom_range(60))
         @(posedge reg_clk);
@@ -1394,6 +1758,11 @@
     wait_quiet();
     check_status_idle();
     check_counters();
+
+    // the queue filled behind a paused load and drained, then filled and emptied in traffic
+    queue_fill_drain(2, base_row);
+    queue_traffic(base_row);
+    check_counters();
   endtask
 
   task automatic test_fullpage();
@@ -1523,6 +1892,14 @@
     wait_quiet();
     check_status_idle();
     check_counters();
+
+    // reset 4: the queue full, a STATUS read raised in the reset
+    core_reset_queue_full(1, base_row);
+    load_all(pages);
+    start_traffic(base_row, 30);
+    wait_quiet();
+    check_status_idle();
+    check_counters();
   endtask
 
   task automatic test_registers();
@@ -1530,6 +1907,7 @@
     logic [19:0] base_row;
     logic [31:0] data;
     logic [7:0] busy_care;
+    bit settled;
     int waited;
 
     base_row = 20'($urandom_range(20'hF_0000, 20'h0_0100));
@@ -1592,7 +1970,7 @@
     credit_mode = 0;
     push_request(base_row, 255, 8'h08);
     wait_cycles(300);
-    reg_read_word(ADDR_STATUS, data);
+    read_status(data, settled);
     if (data[23:0] !== {model_error, 8'h08, model_pages_valid()})
       fail($sformatf("STATUS with slice 3 held reads %h, expected [23:0] %h", data,
                      {model_error, 8'h08, model_pages_valid()}));
@@ -1601,7 +1979,7 @@
     credit_mode = 0;
     push_request(base_row, 255, 8'hFF);
     wait_cycles(300);
-    reg_read_word(ADDR_STATUS, data);
+    read_status(data, settled);
     busy_care = ~(model_enable & ~model_pages_valid());
     if ((data[15:8] & busy_care) !== (model_enable & model_pages_valid() & busy_care) ||
         data[7:0] !== model_pages_valid() || data[23:16] !== model_error)
@@ -1687,6 +2065,9 @@
     check_status_idle();
     check_counters();
     reg_expect(ADDR_COLUMN_ENABLE, 32'h0000_007A, "COLUMN_ENABLE at the end");
+
+    reg_reset_queue_full(3, base_row);
+    check_counters();
   endtask
 
   // loads in which a malformed beat is followed by a legal descriptor beat and the load's last beat. A malformed
@@ -1699,12 +2080,13 @@
   // after its last load, then the whole word against the model
   task automatic check_load_status(logic [7:0] slices, logic [7:0] want_valid, int kind_of [8], string when);
     logic [31:0] data;
+    bit settled;
     string wrong;
     for (int s = 0; s < 8; s++)
       if (slices[s] && ((model_page[s] != null) != want_valid[s] || model_error[s] != !want_valid[s]))
         fail($sformatf("model: slice %0d after a load (%s) has page valid %b and stat_error %b, the specification %b and %b",
                        s, load_kind_name(kind_of[s]), model_page[s] != null, model_error[s], want_valid[s], !want_valid[s]));
-    reg_read_word(ADDR_STATUS, data);
+    read_status(data, settled);
     wrong = "";
     for (int s = 0; s < 8; s++)
       if (slices[s] && (data[s] !== want_valid[s] || data[16 + s] !== !want_valid[s]))
@@ -1713,9 +2095,9 @@
                                   !want_valid[s])};
     if (wrong != "")
       fail($sformatf("STATUS reads %h %s%s", data, when, wrong));
-    if (data !== {7'd0, 1'b1, model_error, 8'h00, model_pages_valid()})
+    if (data !== {6'd0, 1'b0, 1'b1, model_error, 8'h00, model_pages_valid()})
       fail($sformatf("register STATUS (01) reads %h %s, expected %h", data, when,
-                     {7'd0, 1'b1, model_error, 8'h00, model_pages_valid()}));
+                     {6'd0, 1'b0, 1'b1, model_error, 8'h00, model_pages_valid()}));
   endtask
 
   // a request inside the pages' rows to each slice alone, whose stream is the error header alone where the page is
@@ -1998,6 +2380,8 @@
              error_lanes, lanes_of_kind[1], lanes_of_kind[2], row_end_lanes);
     $display("valid pages by the region of the load's last beat: %0d offsets, %0d level entries, %0d values",
              loads_ending[1] + loads_ending[2] + loads_ending[3], loads_ending[REGION_LEVEL], loads_ending[REGION_VALUES]);
+    $display("STATUS reads: %0d, of which %0d with the queue settled full and %0d settled with room", status_checked,
+             status_settled_full, status_settled_room);
     $display("latency checked: %0d depth 0, %0d depth 1, %0d depth 2, %0d depth 3, %0d error header, %0d no slice command",
              latency_checked[0], latency_checked[1], latency_checked[2], latency_checked[3],
              latency_checked[LATENCY_ERROR], latency_checked[LATENCY_NO_COMMAND]);
