Status acknowledge ECO: reset value 1, and the testbench run fab_reset_status

diff --git a/rtl/rdu_config_cdc.sv b/rtl/rdu_config_cdc.sv
index a9b6aef..c8412dc 100644
--- a/rtl/rdu_config_cdc.sv
+++ b/rtl/rdu_config_cdc.sv
@@ -202,11 +202,12 @@ module rdu_config_cdc
     end
   end
 
-  // The fab side holds its acknowledge at 0 in reset, so a status request
-  // that a fab reset cuts short is taken again after the reset.
+  // The fab side holds its acknowledge at 1 in reset. The core side then
+  // drops a request that the reset cuts short, and the fab side takes only
+  // a request that rises after the release, whose snapshot is new.
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
-      status_ack <= 1'b0;
+      status_ack <= 1'b1;
     end else if (status_req_fab && !status_ack) begin
       status_ack <= 1'b1;
     end else if (!status_req_fab && status_ack) begin
diff --git a/tb/tincal_rdu_tb.sv b/tb/tincal_rdu_tb.sv
index 2ff86f0..da863d2 100644
--- a/tb/tincal_rdu_tb.sv
+++ b/tb/tincal_rdu_tb.sv
@@ -173,6 +173,9 @@ module tincal_rdu_tb;
   int sb_misaligned = 0;
   int sb_element_adds = 0;
 
+  // Transfer times of reserved beats
+  realtime reserved_at [$];
+
   function automatic logic signed [SUM_BITS-1:0] element_fixed(input logic [31:0] bits);
     logic [23:0] significand;
     int position;
@@ -315,7 +318,10 @@ module tincal_rdu_tb;
         for (int e = 0; e < 8; e++) sb_add(base + e, beat.data[32*e +: 32]);
       end
       OP_READOUT: sb_readout();
-      default: sb_reserved++;
+      default: begin
+        sb_reserved++;
+        reserved_at.push_back($realtime);
+      end
     endcase
   endfunction
 
@@ -503,6 +509,7 @@ module tincal_rdu_tb;
     logic [11:0] address;
     logic [31:0] wdata;
     logic [31:0] rdata;
+    realtime sampled;
     bit taken;
   } ahb_t;
 
@@ -567,7 +574,10 @@ module tincal_rdu_tb;
 
       // Sample read data in the middle of its data phase
       @(negedge fab_clk);
-      if (c >= 1 && !ahb_list[c-1].write) ahb_list[c-1].rdata = ahb_hrdata;
+      if (c >= 1 && !ahb_list[c-1].write) begin
+        ahb_list[c-1].rdata = ahb_hrdata;
+        ahb_list[c-1].sampled = $realtime;
+      end
     end
   endtask
 
@@ -577,6 +587,7 @@ module tincal_rdu_tb;
     item.address = address;
     item.wdata = wdata;
     item.rdata = 'x;
+    item.sampled = 0.0;
     item.taken = 0;
     ahb_list.push_back(item);
   endfunction
@@ -795,6 +806,7 @@ module tincal_rdu_tb;
     sb_reserved = 0;
     sb_misaligned = 0;
     sb_element_adds = 0;
+    reserved_at.delete();
   endtask
 
   // Assert core_rst_n between edges, as the reset pin does
@@ -1445,6 +1457,153 @@ module tincal_rdu_tb;
     check_counters(0, 0, "fab reset");
   endtask
 
+  // Reserved beats transferred up to and including a moment
+  function automatic int reserved_count_at(input realtime at);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = reserved_at.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (reserved_at[middle] <= at) low = middle + 1;
+      else high = middle;
+    end
+    return low;
+  endfunction
+
+  localparam int COPY_READS = 32;
+  localparam int COPY_LAG_FAB_CYCLES = 12;
+
+  // The core side counts a beat two core_clk cycles after its transfer, when the beat passes to the partitions
+  localparam int COUNT_LATENCY_CYCLES = 2;
+
+  // Read ERRORS in every fab_clk cycle and check each copy's age
+  // After a fab reset a read may give the reset value 0 until the first copy. first_copy counts fab_clk edges from the
+  // release to the data phase of the first copy.
+  task automatic read_error_copies(input bit after_reset, input string what, output int first_copy, output realtime oldest);
+    logic [31:0] value;
+    int count;
+    int newest_count;
+    int oldest_count;
+    realtime counted;
+    realtime age;
+    ahb_list.delete();
+    for (int c = 0; c < COPY_READS; c++) ahb_queue(0, REG_ERRORS, '0);
+    ahb_run();
+    first_copy = -1;
+    oldest = 0.0;
+    foreach (ahb_list[c]) begin
+      value = ahb_list[c].rdata;
+      if ($isunknown(value)) begin
+        fail($sformatf("%s: ERRORS read %h in fab cycle %0d", what, value, c + 1));
+        continue;
+      end
+      if (value[31:16] !== 16'(sb_misaligned)) begin
+        fail($sformatf("%s: ERRORS[31:16] read %0d in fab cycle %0d, expected %0d", what, value[31:16], c + 1, sb_misaligned));
+      end
+      count = int'(value[15:0]);
+      if (after_reset && first_copy < 0 && count == 0) continue;
+      if (first_copy < 0) first_copy = c + 1;
+
+      // The core-side count at the read bounds the copy from above, the count 12 fab_clk cycles before from below
+      counted = ahb_list[c].sampled - real'(COUNT_LATENCY_CYCLES) * core_period;
+      newest_count = reserved_count_at(counted);
+      oldest_count = reserved_count_at(counted - real'(COPY_LAG_FAB_CYCLES) * fab_period);
+      if (count < oldest_count || count > newest_count) begin
+        fail($sformatf("%s: ERRORS[15:0] read %0d in fab cycle %0d, the core side counted %0d 12 fab cycles before and %0d at the read",
+                       what, count, c + 1, oldest_count, newest_count));
+      end
+      if (count < newest_count) begin
+        age = counted - reserved_at[count];
+        if (age > oldest) oldest = age;
+      end
+    end
+    if (first_copy < 0) fail($sformatf("%s: no copy of ERRORS in %0d reads", what, COPY_READS));
+  endtask
+
+  // fab_rst_n alone while ERRORS counts: no copy older than 12 fab_clk cycles, and no BUSY from before the reset
+  task automatic test_fab_reset_status();
+    int lengths [7] = '{1, 2, 3, 5, 57, 100, 201};
+    int offsets [5] = '{0, 3, 7, 11, 16};
+    logic [31:0] value;
+    string what;
+    int first_copy;
+    int first_copy_most;
+    realtime oldest;
+    realtime oldest_most;
+    int busy_reads;
+    start_block();
+    wait_core(200);
+
+    // Transfer a reserved beat in every core cycle, so ERRORS[15:0] counts once per cycle
+    for (int b = 0; b < 200; b++) send(OP_RESERVED, rnd_range(0, 511), rnd256(), 0, 1);
+    wait_core(100);
+    read_error_copies(0, "no fab reset", first_copy, oldest);
+    $display("[core cycle %0d] no fab reset: oldest ERRORS copy %0.3f ns", core_cycle, oldest);
+    oldest_most = oldest;
+    first_copy_most = 0;
+
+    // Reset the fab side alone for 1 to 201 fab cycles, from several core cycle offsets, and read from the first cycle
+    foreach (lengths[k]) begin
+      foreach (offsets[o]) begin
+        while (send_q.size() < 3 * (lengths[k] + 60)) send(OP_RESERVED, rnd_range(0, 511), rnd256(), 0, 1);
+        wait_core(offsets[o]);
+        fab_reset_assert();
+        wait_fab(lengths[k] - 1);
+        fab_reset_release();
+        what = $sformatf("fab reset of %0d fab cycles at core offset %0d", lengths[k], offsets[o]);
+        read_error_copies(1, what, first_copy, oldest);
+        $display("[core cycle %0d] %s: first copy %0d fab cycles after the release, oldest copy %0.3f ns", core_cycle, what,
+                 first_copy, oldest);
+        if (first_copy > first_copy_most) first_copy_most = first_copy;
+        if (oldest > oldest_most) oldest_most = oldest;
+      end
+    end
+    $display("fab reset: first copy %0d fab cycles after the release", first_copy_most);
+    $display("fab reset: oldest ERRORS copy %0.3f ns, %0.2f fab cycles", oldest_most, oldest_most / fab_period);
+    wait_sent();
+    if (tag_beats[1] != tag_last[1] - tag_first[1] + 1) begin
+      fail($sformatf("%0d reserved beats in cycles %0d to %0d, not one in every cycle", tag_beats[1], tag_first[1], tag_last[1]));
+    end
+    if (sb_reserved > 65535) fail($sformatf("%0d reserved beats wrap ERRORS[15:0]", sb_reserved));
+    $display("[core cycle %0d] %0d reserved beats in cycles %0d to %0d", core_cycle, tag_beats[1], tag_first[1], tag_last[1]);
+    check_counters(0, 0, "reserved beats under fab resets");
+
+    // Hold a readout with BUSY 1, then end it inside a fab reset
+    ready_block = 1;
+    send(OP_READOUT, 0, '0, 0, 2);
+    wait_sent();
+    wait_core(300);
+    ahb_read(REG_STATUS, value);
+    if (value !== 32'h3) fail($sformatf("STATUS during a held readout is %h, expected 3", value));
+    wait_fab(2);
+    fab_reset_assert();
+    wait_fab(3);
+    ready_block = 0;
+    wait_core(400);
+    $display("[core cycle %0d] held readout released in a fab reset: %0d result beats pending", core_cycle, expect_q.size());
+    if (expect_q.size() != 0) fail("the readout did not end inside the fab reset");
+    fab_reset_release();
+
+    // STATUS[1] must read 0 from the first cycle; CONFIG_PENDING may read 1
+    ahb_list.delete();
+    for (int c = 0; c < 30; c++) ahb_queue(0, REG_STATUS, '0);
+    ahb_run();
+    busy_reads = 0;
+    foreach (ahb_list[c]) begin
+      if (ahb_list[c].rdata[1] !== 1'b0) busy_reads++;
+      if (ahb_list[c].rdata[1] !== 1'b0 || ahb_list[c].rdata[0] !== 1'b1 || ahb_list[c].rdata[31:3] !== '0) begin
+        fail($sformatf("STATUS read %h in fab cycle %0d after a fab reset in which the readout ended", ahb_list[c].rdata, c + 1));
+      end
+    end
+    $display("[core cycle %0d] STATUS after a fab reset in which the readout ended: BUSY in %0d of %0d reads", core_cycle,
+             busy_reads, ahb_list.size());
+    wait_results();
+    wait_config();
+    check_counters(0, 0, "fab reset status");
+  endtask
+
   // Register map, read behind write, ignored transfers and counters
   task automatic test_registers();
     logic [31:0] value;
@@ -1778,6 +1937,7 @@ module tincal_rdu_tb;
       "core_reset": watchdog_cycles = 20000;
       "sweep_limits": watchdog_cycles = 60000;
       "readout_reset": watchdog_cycles = 30000;
+      "fab_reset_status": watchdog_cycles = 20000;
       default: watchdog_cycles = 10000;
     endcase
     $display("[core cycle 0] test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period, fab_period);
@@ -1792,6 +1952,7 @@ module tincal_rdu_tb;
       "ordering": test_ordering();
       "core_reset": test_core_reset();
       "fab_reset": test_fab_reset();
+      "fab_reset_status": test_fab_reset_status();
       "registers": test_registers();
       "readout_rate": test_readout_rate();
       "readout_reset": test_readout_reset();
