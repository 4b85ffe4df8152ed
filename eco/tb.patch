--- a/tb/rmu_tb_pkg.sv
+++ b/tb/rmu_tb_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDR_MODULE_CYCLES_MAX = 12'h048;
   localparam logic [11:0] ADDR_LOG_DATA          = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h524D5501;
+  localparam logic [31:0] ID_VALUE = 32'h524D5502;
   localparam int TIMEOUT_RESET = 8192;
 
   // counter indices, in register order from EVENTS
@@ -56,6 +56,11 @@
   localparam int LOG_BEHIND = 3;
   localparam int LOG_TIMEOUT = 4;
 
+  // the only addresses that take a word write
+  function automatic bit writable(logic [11:0] address);
+    return address == ADDR_LINK_ENABLE || address == ADDR_ENGINE_ENABLE || address == ADDR_TIMEOUT;
+  endfunction
+
   typedef struct {
     int row_start;
     int row_end;
--- a/tb/segre_rmu_tb.sv
+++ b/tb/segre_rmu_tb.sv
@@ -138,6 +138,7 @@
     int wait_states;
     bit first_ready;
     bit first_response;
+    bit cancel_after_error;
   } ahb_transfer_t;
   ahb_transfer_t ahb_items[$];
   logic data_phase_ours;
@@ -327,11 +328,14 @@
       item.wait_states = 0;
       item.first_ready = 0;
       item.first_response = 0;
+      item.cancel_after_error = 0;
       return item;
     endfunction
 
     static function automatic bit erring(ahb_transfer_t item);
-      return item.select && item.trans[1] && !(item.size == 3'd2 && item.address[1:0] == 2'b00);
+      bit word;
+      word = item.size == 3'd2 && item.address[1:0] == 2'b00;
+      return item.select && item.trans[1] && (!word || (item.write && !writable(item.address)));
     endfunction
 
     static function automatic void check_response(ahb_transfer_t item);
@@ -786,6 +790,10 @@
       while (data_index >= 0 || address_index < ahb_items.size()) begin
         // address phase
         if (address_index < ahb_items.size()) begin
+          // a master may turn the address phase held through an ERROR's first cycle into IDLE in its second
+          if (ahb_items[address_index].cancel_after_error && data_index >= 0 && data_cycles == 1 &&
+              !ahb_items[data_index].first_ready && ahb_items[data_index].first_response)
+            ahb_items[address_index].trans = 2'b00;
           hsel = ahb_items[address_index].select;
           htrans = ahb_items[address_index].trans;
           hwrite = ahb_items[address_index].write;
@@ -988,6 +996,19 @@
     hresetn = 1'b1;
   endtask
 
+  // clk edges from the release of rst_n to linkN_ready
+  task automatic ready_after_release(output int edges);
+    core_reset_at(5.0 + $urandom_range(1000) / 100.0);
+    edges = -1;
+    repeat (20) begin
+      @(negedge clk);
+      if (link_ready !== '0) begin
+        edges = posedges_since_release;
+        break;
+      end
+    end
+  endtask
+
   task automatic startup();
     rst_n = 1'b1;
     hresetn = 1'b1;
@@ -1623,6 +1644,48 @@
       check_epoch_counters("counters after hresetn");
     end
 
+    // a counter moving while hresetn is low
+    begin
+      bit [31:0] drops_before;
+      bit arrived;
+      for (int i = 0; i < 4; i++)
+        link_queue[0].push_back('{roi_word(0, i, 800, 810, 10, 20), -1, 1'b0});
+      wait_quiet(50, 1000, "rois off the module");
+      settle_snapshot();
+      ahb_read(ADDR_CLIP_DROPS, drops_before);
+      @(negedge hclk);
+      hresetn = 1'b0;
+      for (int i = 0; i < 6; i++)
+        link_queue[1].push_back('{roi_word(0, i, 800, 810, 10, 20), -1, 1'b0});
+      wait_quiet(50, 1000, "rois off the module during hresetn");
+      wait_cycles(20);
+      @(negedge hclk);
+      hresetn = 1'b1;
+      ahb_items = '{};
+      for (int i = 0; i < 24; i++)
+        ahb_items.push_back(bench::transfer(0, ADDR_CLIP_DROPS));
+      ahb_execute(1);
+      arrived = 0;
+      foreach (ahb_items[i]) begin
+        if (ahb_items[i].read_data == drops_before + 6)
+          arrived = 1;
+        else if (arrived || ahb_items[i].read_data != 0)
+          bench::fail($sformatf("CLIP_DROPS read %0d after hresetn is %0d, expected 0 or %0d (%0d before the reset)",
+                                i, ahb_items[i].read_data, drops_before + 6, drops_before));
+      end
+      settle_snapshot();
+      expect_register(ADDR_CLIP_DROPS, drops_before + 6, "rois off the module during hresetn: ");
+    end
+
+    // rst_n is held longer than a snapshot may be old, so no read after it may show a count from before it
+    core_reset_at(5.0 + $urandom_range(1000) / 100.0, 1000.0);
+    ahb_items = '{};
+    for (int i = 0; i < 24; i++)
+      ahb_items.push_back(bench::transfer(0, ADDR_CLIP_DROPS));
+    ahb_execute();
+    foreach (ahb_items[i])
+      bench::expect_equal($sformatf("CLIP_DROPS read %0d after a 1000 ns rst_n", i), 0, ahb_items[i].read_data);
+
     // minimum-length resets from a random point in traffic
     for (int round = 0; round < 6; round++) begin
       int kind;
@@ -1665,9 +1728,19 @@
       check_applied_links(label);
     end
 
-    // scan_mode passes the reset straight through the synchronizers; the block must still work
-    scan_mode = 1'b1;
-    core_reset_at(5.0 + $urandom_range(1000) / 100.0);
+    // scan_mode passes rst_n straight through the synchronizers, so linkN_ready rises two clk cycles sooner
+    // than in functional use, and the block must still work
+    begin
+      int functional_edges;
+      int scan_edges;
+      ready_after_release(functional_edges);
+      #600;
+      scan_mode = 1'b1;
+      ready_after_release(scan_edges);
+      if (functional_edges < 3 || scan_edges != functional_edges - 2)
+        bench::fail($sformatf("linkN_ready rose %0d clk edges after rst_n with scan_mode high, %0d in functional use",
+                              scan_edges, functional_edges));
+    end
     #600;
     first_seen = seen_count();
     set_gaps(0);
@@ -1712,7 +1785,7 @@
       expect_register(ADDR_EVENTS + 12'(4 * i), 0, "reset value: ");
     expect_register(ADDR_LOG_DATA, 0, "reset value: ");
 
-    // unlisted addresses read 0 and ignore writes
+    // unlisted addresses read 0, and writes to them err
     unlisted = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h05C, 12'h064, 12'h100, 12'h404, 12'h804, 12'hFFC};
     foreach (unlisted[i]) begin
       ahb_write(unlisted[i], 32'hFFFF_FFFF);
@@ -1747,7 +1820,7 @@
       check_applied_links("links after the read and write checks");
     end
 
-    // read-only registers ignore writes
+    // writes to read-only registers err and change nothing
     begin
       bit [11:0] read_only [4];
       longint values [COUNTER_COUNT];
@@ -1792,7 +1865,7 @@
       ahb_read(ADDR_STATUS, status);
       bench::expect_equal("log entries waiting", 16, status[12:8]);
 
-      // errors, a write and idle transfers to LOG_DATA must not pop it
+      // errors, idle and busy transfers and an unselected read must not pop LOG_DATA
       ahb_items = '{};
       ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA, 0, 3'd0));
       ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA + 12'd1, 0, 3'd2));
@@ -1821,6 +1894,26 @@
       end
       bench::compare_log("log of behind words", expected, entries);
       expect_register(ADDR_STATUS, 0, "empty log: ");
+
+      // log count at every fill level
+      expected = '{};
+      entries = '{};
+      for (int i = 1; i <= 16; i++) begin
+        link_queue[i % 4].push_back('{roi_word(serial_tag[serial], i % 16, 5, 6, 7, 8), -1, 1'b0});
+        expected.push_back(log_entry(LOG_BEHIND, serial_tag[serial], 0, i % 4, serial_tag[serial]));
+        wait_quiet(3, 100, "log filling");
+        settle_snapshot();
+        ahb_read(ADDR_STATUS, status);
+        bench::expect_equal($sformatf("log entries waiting after %0d behind words", i), i, status[12:8]);
+      end
+      for (int i = 15; i >= 0; i--) begin
+        bit [31:0] data;
+        ahb_read(ADDR_LOG_DATA, data);
+        entries.push_back(int'(data));
+        ahb_read(ADDR_STATUS, status);
+        bench::expect_equal($sformatf("log entries waiting after a pop, %0d left", i), i, status[12:8]);
+      end
+      bench::compare_log("log filled one word at a time", expected, entries);
     end
 
     // log entries while LOG_DATA is popped back to back
@@ -2448,6 +2541,231 @@
     ahb_write(ADDR_ENGINE_ENABLE, (32'd1 << engines) - 1);
   endtask
 
+  // registers, STATUS and counters as errored writes must leave them
+  task automatic expect_unchanged(bit [3:0] link_enable, bit [31:0] engine_enable, bit [15:0] timeout,
+                                  bit [31:0] status, longint counters [COUNTER_COUNT], string label);
+    longint values [COUNTER_COUNT];
+    expect_registers(link_enable, engine_enable, timeout, label);
+    expect_register(ADDR_STATUS, status, label);
+    expect_register(ADDR_CONFIG, 32'h4, label);
+    settle_snapshot();
+    read_counters(values, label);
+    for (int i = 0; i < COUNTER_COUNT; i++)
+      bench::expect_equal({label, counter_name(i)}, counters[i], values[i]);
+  endtask
+
+  // errored writes between STATUS reads while the copy of one TIMEOUT write waits for the core. Once the
+  // copy is seen waiting, no read may show a write waiting for the next copy, and once it is seen
+  // acknowledged, none may show a new copy. Returns the errored writes right behind a read of a waiting copy.
+  task automatic errors_during_copy(int offset, output int met);
+    bit [11:0] targets [5];
+    string label;
+    bit copy_seen;
+    bit copy_done;
+
+    targets = '{ADDR_STATUS, ADDR_LOG_DATA, ADDR_ID, 12'h018, 12'h40C};
+    label = $sformatf("errored writes %0d cycles after a TIMEOUT write: ", offset);
+    #600;
+    expect_register(ADDR_STATUS, 0, {label, "before: "});
+    ahb_items = '{};
+    ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0200 + offset));
+    for (int i = 0; i < offset; i++)
+      ahb_items.push_back(bench::transfer(0, 12'h000, 0, 3'd2, 2'b00, 1'b0));
+    foreach (targets[i]) begin
+      ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
+      ahb_items.push_back(bench::transfer(1, targets[i], 32'hFFFF_FFFF));
+    end
+    ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
+    ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
+    ahb_execute();
+
+    met = 0;
+    copy_seen = 0;
+    copy_done = 0;
+    for (int i = 0; i <= 5; i++) begin
+      bit [31:0] status;
+      status = ahb_items[1 + offset + 2 * i].read_data;
+      if (status[31:2] != 0)
+        bench::fail($sformatf("%sSTATUS read %0d is 0x%08h, the log is empty", label, i, status));
+      if (copy_seen && status[1])
+        bench::fail($sformatf("%sSTATUS read %0d is 0x%08h, a write waits after its copy was made", label, i,
+                              status));
+      if (copy_done && status[0])
+        bench::fail($sformatf("%sSTATUS read %0d is 0x%08h, a new copy after the acknowledge", label, i, status));
+      if (status[0] && i < 5)
+        met++;
+      if (status[0])
+        copy_seen = 1;
+      else if (copy_seen)
+        copy_done = 1;
+    end
+    bench::expect_equal({label, "TIMEOUT"}, 32'h0200 + offset, ahb_items[ahb_items.size() - 1].read_data);
+    #600;
+    expect_register(ADDR_STATUS, 0, {label, "after: "});
+  endtask
+
+  // test: revision2
+  task automatic run_revision2();
+    bit [11:0] read_only [15];
+    bit [11:0] unlisted [30];
+    bit [31:0] status;
+    longint counters [COUNTER_COUNT];
+    int_queue_t expected;
+    int_queue_t entries;
+    ahb_transfer_t cancelled;
+    int first_seen;
+    int serial;
+    int met;
+
+    startup();
+    next_tag = 30;
+    output_ready_percent = 100;
+    set_gaps(0);
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_CONFIG, ADDR_EVENTS, ADDR_ROIS, ADDR_CLIP_DROPS, ADDR_OVERFLOW_DROPS,
+                  ADDR_TAG_AHEAD, ADDR_TAG_BEHIND, ADDR_DISABLED_DISCARDS, ADDR_TIMEOUTS, ADDR_RECTANGLES,
+                  ADDR_LOG_LOST, ADDR_MODULE_CYCLES_MAX, ADDR_LOG_DATA};
+    unlisted = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h064, 12'h068, 12'h07C,
+                 12'h080, 12'h0FC, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h204, 12'h400, 12'h404, 12'h408,
+                 12'h40C, 12'h460, 12'h804, 12'h808, 12'h80C, 12'hC04, 12'hC08, 12'hC0C, 12'hFF8, 12'hFFC};
+    expect_register(ADDR_ID, ID_VALUE, "revision 2 identifier: ");
+
+    // errored writes in the first hclk cycle after hresetn
+    fabric_reset();
+    ahb_items = '{};
+    ahb_items.push_back(bench::transfer(1, 12'h404, 32'h0));
+    ahb_items.push_back(bench::transfer(1, ADDR_STATUS, 32'hFFFF_FFFF));
+    ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
+    ahb_execute(1);
+    bench::expect_equal("LINK_ENABLE behind errored writes in the first hclk cycle after hresetn", 32'hF,
+                        ahb_items[2].read_data);
+    #600;
+    expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), "errored writes after hresetn: ");
+    expect_register(ADDR_STATUS, 0, "errored writes after hresetn: ");
+
+    // one event, then six words behind it for the log
+    first_seen = seen_count();
+    for (int link = 0; link < LINKS; link++)
+      bench::stage_sparse(link, 1);
+    serial = bench::commit_event();
+    wait_events(first_seen + 1, 4000, "event ahead of the log");
+    wait_quiet(50, 4000, "event ahead of the log");
+    bench::check_generated(first_seen, serial, serial, "event ahead of the log", 0);
+    for (int i = 0; i < 6; i++) begin
+      int tag;
+      tag = (serial_tag[serial] - i + 256) % 256;
+      link_queue[i % 4].push_back('{roi_word(tag, i, 5, 6, 7, 8), -1, 1'b0});
+      expected.push_back(log_entry(LOG_BEHIND, tag, 0, i % 4, serial_tag[serial]));
+      wait_quiet(3, 100, "behind words");
+    end
+
+    // registers away from their reset values
+    ahb_write(ADDR_LINK_ENABLE, 32'h5);
+    ahb_write(ADDR_ENGINE_ENABLE, 32'hA);
+    ahb_write(ADDR_TIMEOUT, 32'h1C3A);
+    #600;
+    settle_snapshot();
+    read_counters(counters, "before the errored writes");
+    ahb_read(ADDR_STATUS, status);
+    bench::expect_equal("STATUS before the errored writes", 32'h0600, status);
+
+    // every read-only register and unlisted addresses, one write at a time, then back to back
+    foreach (read_only[i])
+      ahb_write(read_only[i], 32'hFFFF_FFFF);
+    foreach (unlisted[i])
+      ahb_write(unlisted[i], 32'hFFFF_FFFF);
+    ahb_items = '{};
+    foreach (read_only[i])
+      ahb_items.push_back(bench::transfer(1, read_only[i], 32'h0));
+    foreach (unlisted[i])
+      ahb_items.push_back(bench::transfer(1, unlisted[i], 32'h0));
+    ahb_execute();
+    foreach (unlisted[i])
+      expect_register(unlisted[i], 0, "unlisted address after errored writes: ");
+    expect_unchanged(4'h5, 32'hA, 16'h1C3A, status, counters, "after errored writes: ");
+
+    // errored writes next to RW writes, reads and LOG_DATA pops
+    ahb_items = '{};
+    ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE, 32'h3));
+    ahb_items.push_back(bench::transfer(1, ADDR_ID, 32'h0));
+    ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
+    ahb_items.push_back(bench::transfer(1, ADDR_STATUS, 32'hFFFF_FFFF));
+    ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0123));
+    ahb_items.push_back(bench::transfer(1, 12'h404, 32'h0));
+    ahb_items.push_back(bench::transfer(1, 12'h808, 32'h0));
+    ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
+    ahb_items.push_back(bench::transfer(1, ADDR_ENGINE_ENABLE, 32'h6));
+    ahb_items.push_back(bench::transfer(1, 12'hC0C, 32'hFFFF_FFFF));
+    ahb_items.push_back(bench::transfer(0, ADDR_ENGINE_ENABLE));
+    ahb_items.push_back(bench::transfer(0, ADDR_ID));
+    ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'h0));
+    ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
+    ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'hFFFF_FFFF));
+    ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
+    ahb_items.push_back(bench::transfer(1, 12'h05C, 32'h0));
+    cancelled = bench::transfer(0, ADDR_LOG_DATA);
+    cancelled.cancel_after_error = 1;
+    ahb_items.push_back(cancelled);
+    ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
+    ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
+    ahb_execute();
+    bench::expect_equal("LINK_ENABLE read behind an errored write", 32'h3, ahb_items[2].read_data);
+    bench::expect_equal("TIMEOUT after an RW write and two errored writes", 32'h123, ahb_items[7].read_data);
+    bench::expect_equal("ENGINE_ENABLE read behind an errored write", 32'h6, ahb_items[10].read_data);
+    bench::expect_equal("ID read behind errored writes", ID_VALUE, ahb_items[11].read_data);
+    if (ahb_items[17].trans != 2'b00)
+      bench::fail("the LOG_DATA read held through an ERROR was not cancelled");
+    bench::expect_equal("log entries waiting after three pops", 3, ahb_items[19].read_data[12:8]);
+    entries.push_back(int'(ahb_items[13].read_data));
+    entries.push_back(int'(ahb_items[15].read_data));
+    entries.push_back(int'(ahb_items[18].read_data));
+    begin
+      int_queue_t rest;
+      read_log(rest);
+      foreach (rest[i])
+        entries.push_back(rest[i]);
+    end
+    bench::compare_log("log around errored writes", expected, entries);
+    expect_registers(4'h3, 32'h6, 16'h0123, "after errored writes next to RW writes: ");
+
+    // errored writes while a configuration copy waits
+    met = 0;
+    for (int offset = 0; offset < 6; offset++) begin
+      int count;
+      errors_during_copy(offset, count);
+      met += count;
+    end
+    if (met == 0)
+      bench::fail("no errored write came right behind a STATUS read of a waiting copy");
+
+    // errored writes in the first hclk cycle after rst_n
+    ahb_write(ADDR_LINK_ENABLE, 32'hF);
+    ahb_write(ADDR_ENGINE_ENABLE, 32'hF);
+    ahb_write(ADDR_TIMEOUT, 32'h0321);
+    #600;
+    @(negedge hclk);
+    #(bench::clear_time($realtime + 1.0, 0.0) - $realtime);
+    rst_n = 1'b0;
+    #(RESET_LENGTH);
+    @(posedge hclk);
+    #(bench::clear_time($realtime + 1.0, 0.0) - $realtime);
+    rst_n = 1'b1;
+    ahb_items = '{};
+    ahb_items.push_back(bench::transfer(1, 12'h40C, 32'h0));
+    ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
+    ahb_items.push_back(bench::transfer(1, ADDR_EVENTS, 32'hFFFF_FFFF));
+    ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'h0));
+    ahb_execute();
+    bench::expect_equal("TIMEOUT behind an errored write in the first hclk cycle after rst_n", 32'h321,
+                        ahb_items[1].read_data);
+    #600;
+    expect_registers(4'hF, 32'hF, 16'h0321, "errored writes after rst_n: ");
+    expect_register(ADDR_STATUS, 0, "errored writes after rst_n: ");
+    expect_register(ADDR_LOG_DATA, 0, "errored writes after rst_n: ");
+    check_epoch_counters("errored writes after rst_n");
+    set_link_states(4'hF);
+    check_applied_links("after errored writes");
+  endtask
+
   // run selection
   initial begin
     $timeformat(-9, 0, " ns", 0);
@@ -2511,6 +2829,7 @@
       "ahb": run_ahb();
       "review": run_review();
       "engines": run_engines();
+      "revision2": run_revision2();
       default: bench::fail($sformatf("unknown test %s", test_name));
     endcase
     final_module_cycles();
