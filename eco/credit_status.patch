diff -ruN a/rtl/mfe_allocator.sv b/rtl/mfe_allocator.sv
--- a/rtl/mfe_allocator.sv
+++ b/rtl/mfe_allocator.sv
@@ -20,6 +20,11 @@
   input  logic [15:0]                     credit_return,
   output logic [16*4-1:0]                 credit_count,
 
+  // credit status registers
+  input  logic [3:0]                      status_select,
+  input  logic                            status_write,
+  output logic [7:0]                      status_data,
+
   // grants by input
   output logic [15:0]                     input_grant,
   output logic [16*3-1:0]                 input_grant_slot,
@@ -191,6 +196,31 @@
     assign output_select[16*o +: 16] = select[o];
   end
 
+  // Credit status. Each mark follows the counter itself, which resets to 8, and
+  // takes the lower of itself and the count at every edge. A write sets it to
+  // the count instead. A read takes the lower of the mark and the count, so
+  // that it includes the count it returns. The marks and the read multiplexer
+  // only load the counters, so the credit loop keeps its one cycle.
+  logic [3:0] credit_mark [16];
+  logic [3:0] status_count;
+  logic [3:0] status_mark;
+
+  for (genvar o = 0; o < 16; o++) begin : g_credit_mark
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        credit_mark[o] <= OUT_CREDITS;
+      end else if (status_write && (status_select == 4'(o))) begin
+        credit_mark[o] <= credit[o];
+      end else if (credit[o] < credit_mark[o]) begin
+        credit_mark[o] <= credit[o];
+      end
+    end
+  end
+
+  assign status_count = credit[status_select];
+  assign status_mark = (status_count < credit_mark[status_select]) ? status_count : credit_mark[status_select];
+  assign status_data = {status_mark, status_count};
+
   // oldest descriptor's outputs
   for (genvar i = 0; i < 16; i++) begin : g_head
     assign head_needs[i] = entry_residual[16*ENTRIES*i +: 16] & {16{entry_valid[ENTRIES*i]}};
diff -ruN a/rtl/mfe_egress.sv b/rtl/mfe_egress.sv
--- a/rtl/mfe_egress.sv
+++ b/rtl/mfe_egress.sv
@@ -24,6 +24,11 @@
   // output credits for link choice
   output logic [16*4-1:0]     credit_count,
 
+  // credit status registers
+  input  logic [3:0]          credit_select,
+  input  logic                credit_write,
+  output logic [7:0]          credit_status,
+
   // buffer read ports
   output logic [7:0]          buf_read_enable,
   output logic [8*7-1:0]      buf_read_address,
@@ -101,6 +106,9 @@
     .entry_residual      (entry_residual),
     .credit_return       (credit_return),
     .credit_count        (credit_count),
+    .status_select       (credit_select),
+    .status_write        (credit_write),
+    .status_data         (credit_status),
     .input_grant         (input_grant),
     .input_grant_slot    (input_grant_slot),
     .input_grant_entry   (input_grant_entry),
diff -ruN a/rtl/mfe_regs.sv b/rtl/mfe_regs.sv
--- a/rtl/mfe_regs.sv
+++ b/rtl/mfe_regs.sv
@@ -18,6 +18,8 @@
   output logic         core_ack,
   output logic [2:0]   core_response_status,
   output logic [15:0]  core_response_data,
+  output logic         core_response_credit_hit,
+  output logic [7:0]   core_response_credit,
 
   // group table
   output logic         table_request,
@@ -36,6 +38,11 @@
   output logic [15:0]  reach_data,
   input  logic [255:0] reach_map,
 
+  // credit status, read and marked at the allocator
+  output logic [3:0]   credit_select,
+  output logic         credit_write,
+  input  logic [7:0]   credit_status,
+
   // error events
   input  logic         event_header_error,
   input  logic         event_bad_destination,
@@ -137,15 +144,19 @@
   logic is_reach;
   logic is_counter;
   logic is_info;
+  logic is_credit;
   logic bad_address;
 
   assign is_group = (access_address[15:12] == 4'h0);
   assign is_reach = (access_address[15:4] == 12'h100);
   assign is_counter = (access_address[15:3] == 13'h0220) && (access_address[2:0] < 3'(COUNTERS));
   assign is_info = (access_address == 16'h1200);
+  assign is_credit = (access_address[15:4] == 12'h130);
   assign bad_address = !(is_group || is_reach || is_counter || (is_info && !access_write));
 
   assign reach_write = executing && is_reach && access_write;
+  assign credit_select = access_address[3:0];
+  assign credit_write = executing && is_credit && access_write;
   assign finish = (executing && !is_group) || (table_request && table_done);
 
   // handshake
@@ -257,4 +268,14 @@
     end
   end
 
+  // CREDIT came as an ECO. The response above answers it BAD_ADDRESS with
+  // data 0, and the ring node replaces that with these, so that the logic
+  // above stays as it was.
+  always_ff @(posedge clk) begin
+    if (finish) begin
+      core_response_credit_hit <= is_credit;
+      core_response_credit <= (is_credit && !access_write) ? credit_status : 8'h00;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mfe_ring_node.sv b/rtl/mfe_ring_node.sv
--- a/rtl/mfe_ring_node.sv
+++ b/rtl/mfe_ring_node.sv
@@ -20,9 +20,12 @@
   output logic [63:0] ring_request_frame,
   input  logic        core_ack,
   input  logic [2:0]  core_response_status,
-  input  logic [15:0] core_response_data
+  input  logic [15:0] core_response_data,
+  input  logic        core_response_credit_hit,
+  input  logic [7:0]  core_response_credit
 );
 
+  localparam logic [2:0] STATUS_OK = 3'd0;
   localparam logic [2:0] STATUS_CORE_RESET = 3'd2;
 
   typedef enum logic [1:0] {
@@ -124,11 +127,17 @@
   logic [2:0]  response_status;
   logic [15:0] response_data;
   logic [63:0] response_frame;
+  logic [2:0]  core_status;
+  logic [15:0] core_data;
+
+  // A CREDIT access answers OK, with its count and mark for a read.
+  assign core_status = core_response_credit_hit ? STATUS_OK : core_response_status;
+  assign core_data = core_response_data | {4'h0, core_response_credit[7:4], 4'h0, core_response_credit[3:0]};
 
   always_ff @(posedge clk) begin
     if ((state == HELD) && answer_ready) begin
-      response_status <= ring_request ? core_response_status : STATUS_CORE_RESET;
-      response_data <= ring_request ? core_response_data : 16'h0000;
+      response_status <= ring_request ? core_status : STATUS_CORE_RESET;
+      response_data <= ring_request ? core_data : 16'h0000;
     end
   end
 
diff -ruN a/rtl/mfe_tile.sv b/rtl/mfe_tile.sv
--- a/rtl/mfe_tile.sv
+++ b/rtl/mfe_tile.sv
@@ -76,6 +76,13 @@
   logic [16*3-1:0]  slot_free_index;
   logic [16*4-1:0]  credit_count;
 
+  // register block to the allocator's credit status
+  logic [3:0]       credit_select;
+  logic             credit_write;
+  logic [7:0]       credit_status;
+  logic             core_response_credit_hit;
+  logic [7:0]       core_response_credit;
+
   // register block to ingress
   logic             table_request;
   logic             table_write;
@@ -178,6 +185,9 @@
     .slot_free_index  (slot_free_index),
     .slot_word_count  (slot_word_count),
     .credit_count     (credit_count),
+    .credit_select    (credit_select),
+    .credit_write     (credit_write),
+    .credit_status    (credit_status),
     .buf_read_enable  (buf_read_enable),
     .buf_read_address (buf_read_address),
     .buf_read_data    (buf_read_data),
@@ -198,6 +208,8 @@
     .core_ack              (core_ack),
     .core_response_status  (core_response_status),
     .core_response_data    (core_response_data),
+    .core_response_credit_hit (core_response_credit_hit),
+    .core_response_credit  (core_response_credit),
     .table_request         (table_request),
     .table_write           (table_write),
     .table_group           (table_group),
@@ -211,6 +223,9 @@
     .reach_mask            (reach_mask),
     .reach_data            (reach_data),
     .reach_map             (reach_map),
+    .credit_select         (credit_select),
+    .credit_write          (credit_write),
+    .credit_status         (credit_status),
     .event_header_error    (event_header_error),
     .event_bad_destination (event_bad_destination),
     .event_empty_cell      (event_empty_cell),
@@ -232,7 +247,9 @@
     .ring_request_frame   (ring_request_frame),
     .core_ack             (core_ack),
     .core_response_status (core_response_status),
-    .core_response_data   (core_response_data)
+    .core_response_data   (core_response_data),
+    .core_response_credit_hit (core_response_credit_hit),
+    .core_response_credit (core_response_credit)
   );
 
   // Scan chains are stitched in the layout; the RTL holds the ports only.
diff -ruN a/tb/mfe_ref_model.sv b/tb/mfe_ref_model.sv
--- a/tb/mfe_ref_model.sv
+++ b/tb/mfe_ref_model.sv
@@ -79,6 +79,16 @@
     logic [15:0] reach [LINKS];
     int unsigned counter [COUNTERS];
 
+    // Output credit counters and the mark registers beside them, one edge at
+    // a time; history holds each output's CREDIT value after each edge
+    int credit_count [LINKS];
+    int credit_low [LINKS];
+    longint credit_loads [LINKS][$];
+    longint credit_origin;
+    longint credit_settled;
+    logic [15:0] credit_history [LINKS][1024];
+    longint history_edge [1024];
+
     // Cells due at each output, per input, in order
     cell_t expected [LINKS][LINKS][$];
     int cells_in;
@@ -99,6 +109,7 @@
         group_known[g][e] = 0;
       end
       core_reset();
+      credit_restart(0);
     endfunction
 
     // Core reset clears everything but the group table
@@ -112,6 +123,64 @@
       flush_cells();
     endfunction
 
+    // Counters back at eight and a fresh history from this edge on; the
+    // edges before it are ignored
+    function void credit_restart(longint origin);
+      for (int o = 0; o < LINKS; o++) begin
+        credit_count[o] = OUT_CREDITS;
+        credit_low[o] = OUT_CREDITS;
+        credit_loads[o].delete();
+      end
+      foreach (history_edge[k]) begin
+        history_edge[k] = -1;
+      end
+      credit_origin = origin;
+      credit_settled = origin - 1;
+    endfunction
+
+    // A CREDIT write captured at edge C loads the mark at edge C + 1
+    function void credit_write(int output_link, longint capture);
+      credit_loads[output_link].push_back(capture + 1);
+    endfunction
+
+    // One edge: cells granted in the cycle that ends at it and tx_credit
+    // pulses counted at it. Returns the outputs whose count left 0 to 8.
+    function logic [15:0] credit_edge(longint edge_label, logic [15:0] granted, logic [15:0] returned);
+      logic [15:0] out_of_range;
+      bit load;
+      int mark;
+      out_of_range = '0;
+      if (edge_label < credit_origin) begin
+        return '0;
+      end
+      for (int o = 0; o < LINKS; o++) begin
+        load = 0;
+        while (credit_loads[o].size() != 0 && credit_loads[o][0] <= edge_label) begin
+          load |= credit_loads[o][0] == edge_label;
+          void'(credit_loads[o].pop_front());
+        end
+        if (load || credit_count[o] < credit_low[o]) begin
+          credit_low[o] = credit_count[o];
+        end
+        credit_count[o] += int'(returned[o]) - int'(granted[o]);
+        if (credit_count[o] < 0 || credit_count[o] > OUT_CREDITS) begin
+          out_of_range[o] = 1'b1;
+        end
+        mark = (credit_count[o] < credit_low[o]) ? credit_count[o] : credit_low[o];
+        credit_history[o][edge_label % 1024] = {4'h0, 4'(mark), 4'h0, 4'(credit_count[o])};
+      end
+      history_edge[edge_label % 1024] = edge_label;
+      credit_settled = edge_label;
+      return out_of_range;
+    endfunction
+
+    // CREDIT of an output as a request captured at this edge reads it
+    function logic [15:0] credit_value(int output_link, longint edge_label, output bit known);
+      known = edge_label >= credit_origin && edge_label <= credit_settled
+              && history_edge[edge_label % 1024] == edge_label;
+      return credit_history[output_link][edge_label % 1024];
+    endfunction
+
     function void flush_cells();
       chosen_cells.delete();
       chosen_links.delete();
@@ -329,6 +398,10 @@
         end
       end else if (address == 16'h1200 && !write) begin
         read_data = 16'(desc_depth);
+      end else if (address >= 16'h1300 && address <= 16'h130F) begin
+
+        // the value and the restart depend on the capture edge, see credit_value
+        known = write;
       end else begin
         status = STATUS_BAD_ADDRESS;
       end
diff -ruN a/tb/mfe_tile_tb.sv b/tb/mfe_tile_tb.sv
--- a/tb/mfe_tile_tb.sv
+++ b/tb/mfe_tile_tb.sv
@@ -15,6 +15,19 @@
   // the request, so the next node samples it at most 11 edges after that edge
   localparam int RESPONSE_BOUND = 11;
 
+  // Capture edge of a request: the ring node raises it two ring edges after
+  // the edge that took it, and the register block captures it at the third
+  // core edge after that
+  localparam int RAISE_EDGES = 2;
+  localparam int CAPTURE_EDGES = 3;
+  localparam longint RING_PERIOD_PS = 10000;
+
+  // An uncontended cell is granted at the fifth edge after the cycle of its
+  // beat 0 at the pins, and its beat 0 leaves in the sixth cycle after that edge
+  localparam int GRANT_EDGE = 5;
+  localparam int SOP_AFTER_GRANT = 6;
+  localparam int NO_EVENT = 1000;
+
   localparam int LATENCY_LIMIT = 12;
   localparam int SLOTS = 8;
   localparam int RUN_LIMIT_NS = 400000;
@@ -465,6 +478,7 @@
   } ring_item_t;
 
   ring_item_t ring_queue [$];
+  logic [63:0] request_frame = '0;
   logic [63:0] pass_frame [$];
   longint pass_label [$];
   bit request_open = 0;
@@ -501,6 +515,10 @@
         pass_label.push_back(ring_cycle + RING_PASS_EDGES);
       end else begin
         request_label = ring_cycle;
+        request_frame = item.frame;
+        raise_ps = NEVER;
+        capture_label = NEVER;
+        capture_tie = 0;
       end
     end else if (ring_cycle == ring_ready_label - 1) begin
 
@@ -548,6 +566,106 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Capture edges and the output credit counters
+
+  longint raise_ps = NEVER;
+  longint take_ps = NEVER;
+  longint capture_label = NEVER;
+  int edges_after_raise = 0;
+  bit capture_tie = 0;
+  longint last_core_ps = 0;
+  longint last_core_label = 0;
+  longint last_ring_ps = 0;
+  longint last_ring_label = 0;
+  longint core_fall_ps = NEVER;
+  longint core_rise_ps = NEVER;
+  logic [15:0] credit_counted [8];
+  int credit_reads = 0;
+
+  // $realtime is copied before it is scaled, because in a product it
+  // comes in whole nanoseconds under Verilator
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'($floor(now_ns * 1000.0 + 0.5));
+  endfunction
+
+  always @(posedge ring_clk) begin
+    last_ring_ps = now_ps();
+    last_ring_label = ring_cycle;
+    if (request_label != NEVER && ring_cycle == request_label) begin
+      take_ps = now_ps();
+    end
+    if (request_label != NEVER && ring_cycle == request_label + RAISE_EDGES) begin
+      raise_ps = now_ps();
+      edges_after_raise = 0;
+      capture_tie = last_core_ps == raise_ps;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    logic [15:0] granted;
+    logic [15:0] out_of_range;
+    last_core_ps = now_ps();
+    last_core_label = cycle;
+
+    // capture edge of the outstanding request, and the mark load of a CREDIT write
+    if (raise_ps != NEVER && capture_label == NEVER) begin
+      if (last_core_ps == raise_ps) begin
+        capture_tie = 1;
+      end else if (last_core_ps > raise_ps) begin
+        edges_after_raise++;
+        if (edges_after_raise == CAPTURE_EDGES) begin
+          capture_label = cycle;
+          if (!core_in_reset && request_frame[59] && credit_address(request_frame[47:32])) begin
+            model.credit_write(int'(request_frame[35:32]), cycle);
+          end
+        end
+      end
+    end
+
+    // A tx_credit pulse taken at this edge is counted at the next. Beat 0
+    // at the pins in this cycle was granted at edge cycle - 6.
+    credit_counted[(cycle + 1) % 8] = (core_in_reset || cycle < core_ready_label) ? '0 : tx_credit;
+    if (cycle >= SOP_AFTER_GRANT) begin
+      for (int o = 0; o < LINKS; o++) begin
+        granted[o] = tx_valid[o] === 1'b1 && tx_sop[o] === 1'b1;
+      end
+      out_of_range = model.credit_edge(cycle - SOP_AFTER_GRANT, granted,
+                                       credit_counted[(cycle - SOP_AFTER_GRANT) % 8]);
+      if (out_of_range != 0) begin
+        fail($sformatf("credit counts of outputs %04x out of 0 to 8 in the model", out_of_range));
+      end
+    end
+  end
+
+  // Next ring edge, at least three ahead, whose request has a capture edge
+  // that no ring edge shares; and that capture edge
+  task automatic plan_capture(output longint ring_edge, output longint capture);
+    longint period;
+    longint raise;
+    longint since;
+    period = longint'(core_low_ps + core_high_ps);
+    ring_edge = ring_cycle + 3;
+    forever begin
+      raise = last_ring_ps + (ring_edge + RAISE_EDGES - last_ring_label) * RING_PERIOD_PS;
+      since = raise - last_core_ps;
+      if (since % period != 0) begin
+        break;
+      end
+      ring_edge++;
+    end
+    capture = last_core_label + since / period + CAPTURE_EDGES;
+  endtask
+
+  // n-th rising ring edge after a time
+  function automatic longint ring_edge_after(longint time_ps, int n);
+    longint phase;
+    phase = last_ring_ps % RING_PERIOD_PS;
+    return phase + ((time_ps - phase) / RING_PERIOD_PS + n) * RING_PERIOD_PS;
+  endfunction
+
   // One request; answered is 0 when no response came within the timeout
   task automatic ring_access(input bit write, input logic [15:0] address,
                              input logic [15:0] mask, input logic [15:0] data,
@@ -586,17 +704,45 @@
     end
   endtask
 
-  // Access checked against the model
+  function automatic bit credit_address(logic [15:0] address);
+    return address >= 16'h1300 && address <= 16'h130F;
+  endfunction
+
+  // Access checked against the model. A CREDIT access is taken at a ring edge
+  // whose capture edge no ring edge shares, and is checked at that edge.
   task automatic register_access(input bit write, input logic [15:0] address,
                                  input logic [15:0] mask, input logic [15:0] data,
-                                 output logic [15:0] read_data);
+                                 output logic [15:0] read_data, input longint not_before = 0);
     logic [2:0] status;
     logic [2:0] expected_status;
     logic [15:0] expected_data;
+    logic [15:0] other_data;
+    longint capture;
     bit known;
+    bit other_known;
     bit answered;
-    ring_access(write, address, mask, data, status, read_data, answered);
+    if (credit_address(address) && not_before == 0) begin
+      plan_capture(not_before, capture);
+    end
+    ring_access(write, address, mask, data, status, read_data, answered, 100, not_before);
     model.register_access(write, address, mask, data, expected_status, expected_data, known);
+    if (credit_address(address) && !write && answered && status === STATUS_OK) begin
+      expected_data = model.credit_value(address[3:0], capture_label, known);
+      other_data = model.credit_value(address[3:0], capture_label + 1, other_known);
+      if (capture_label == NEVER || !known) begin
+        fail($sformatf("CREDIT %0d: no model value at the capture edge", address[3:0]));
+      end else if (read_data !== expected_data
+                   && !(capture_tie && other_known && read_data === other_data)) begin
+        fail($sformatf("CREDIT %0d read %04x at edge %0d, expected %04x", address[3:0], read_data,
+                       capture_label, expected_data));
+      end
+      if (read_data[11:8] > read_data[3:0] || (read_data & 16'hF0F0) != 0) begin
+        fail($sformatf("CREDIT %0d read %04x: mark above count or stray bits", address[3:0],
+                       read_data));
+      end
+      credit_reads++;
+      known = 0;
+    end
     if (!answered) begin
       fail($sformatf("ring: no response to %s of %04x", write ? "write" : "read", address));
     end else if (status !== expected_status) begin
@@ -710,11 +856,14 @@
     core_in_reset = 1;
     core_reset_edges = 0;
     core_rst_n = 1'b0;
+    core_fall_ps = now_ps();
     model.core_reset();
+    model.credit_restart(cycle + 2);
   endtask
 
   task automatic core_reset_release();
     core_rst_n = 1'b1;
+    core_rise_ps = now_ps();
     core_in_reset = 0;
     core_ready_label = cycle + RESET_TAKE_EDGE - 1;
   endtask
@@ -757,6 +906,27 @@
   // ------------------------------------------------------------------
   // Runs
 
+  // CREDIT of a few outputs at full rate, with an occasional write
+  bit workload_done = 0;
+
+  task automatic credit_polling();
+    logic [15:0] value;
+    int output_link;
+    for (int k = 0; !workload_done; k++) begin
+      output_link = (5 * k) % LINKS;
+      if (k % 6 == 5) begin
+        credit_write(output_link, 16'($urandom), 16'($urandom));
+      end else begin
+        credit_read(output_link, value);
+      end
+      repeat ($urandom % 8) @(negedge ring_clk);
+    end
+    $display("workload: %0d CREDIT reads checked", credit_reads);
+    if (credit_reads < 20) begin
+      fail($sformatf("workload: only %0d CREDIT reads", credit_reads));
+    end
+  endtask
+
   task automatic run_workload();
     longint origin;
     int phase [LINKS];
@@ -770,7 +940,13 @@
         send_unicast(i, (i + n) % LINKS, (n == 0) ? origin + phase[i] : 0);
       end
     end
-    wait_quiet(40000);
+    fork
+      begin
+        wait_quiet(40000);
+        workload_done = 1;
+      end
+      credit_polling();
+    join
     throughput = 100.0 * real'(tx_count_in_window) / real'(336 * 16);
     $display("FIGURE throughput_pct %0.2f", throughput);
     if (tx_count_in_window != 336 * 16) begin
@@ -1096,7 +1272,7 @@
     wait_quiet(20000);
 
     pulses = 0;
-    foreach (credit_log[0][k]) begin
+    for (int k = 0; k < credit_log[0].size(); k++) begin
       if (credit_log[0][k] >= base && credit_log[0][k] < finish + PERIOD) begin
         pulses++;
       end
@@ -1117,7 +1293,7 @@
       left = first_copy_label[oldest[t]];
       found = 0;
       second = NEVER;
-      foreach (credit_log[0][k]) begin
+      for (int k = 0; k < credit_log[0].size(); k++) begin
         if (credit_log[0][k] >= rx_label[oldest[t]] + 2) begin
           found++;
           if (found == 2) begin
@@ -1254,7 +1430,7 @@
           for (int g = 0; g < 3; g++) begin
             since = (g == 0) ? 3 : position[i][g - 1];
             count = 0;
-            foreach (position[j][k]) begin
+            for (int k = 0; k < position[j].size(); k++) begin
               if (position[j][k] > since && position[j][k] < position[i][g]) begin
                 count++;
               end
@@ -1383,7 +1559,7 @@
     // the cell waits from its descriptor, four edges after beat 0
     waiting = rx_label[contended] + 4;
     reference = NEVER;
-    foreach (credit_log[0][k]) begin
+    for (int k = 0; k < credit_log[0].size(); k++) begin
       if (credit_log[0][k] >= waiting && reference == NEVER) begin
         reference = credit_log[0][k];
       end
@@ -1887,9 +2063,70 @@
       register_read(group_address(g, 0));
     end
 
+    credit_across_reset();
+
     handshake_cases();
   endtask
 
+  // CREDIT writes with a core reset at each point of the request's life. A
+  // request raised to the core before the pin falls is answered OK, and one
+  // taken from the fourth ring edge after the fall until the rise is answered
+  // CORE_RESET. Whether it ran cannot be seen, since the reset restarts the
+  // history at the count.
+  task automatic credit_across_reset();
+    logic [2:0] status;
+    logic [15:0] data;
+    bit answered;
+    int reset_lengths [5] = '{120, 3, 9, 30, 70};
+    int outcome [string];
+    string expected;
+    int output_link;
+    int offset;
+    for (int trial = 0; trial < 20; trial++) begin
+      output_link = trial % LINKS;
+      offset = 8 * trial - 64;
+      credit_dip(output_link, (output_link + 3) % LINKS);
+      core_fall_ps = NEVER;
+      core_rise_ps = NEVER;
+      fork
+        begin
+          wait_cycles(offset < 0 ? -offset : 0);
+          ring_access(1'b1, 16'h1300 + 16'(output_link), 16'($urandom), 16'($urandom), status,
+                      data, answered, 60);
+        end
+        begin
+          wait_cycles(offset > 0 ? offset : 0);
+          core_reset_pulse(reset_lengths[trial % 5]);
+        end
+      join
+      expected = "either";
+      if (raise_ps < core_fall_ps) begin
+        expected = "OK";
+      end else if (take_ps >= ring_edge_after(core_fall_ps, 4) && take_ps < core_rise_ps) begin
+        expected = "CORE_RESET";
+      end
+      if (!answered) begin
+        fail($sformatf("CREDIT write across core reset, trial %0d: no response", trial));
+      end else if (status !== STATUS_OK && status !== STATUS_CORE_RESET) begin
+        fail($sformatf("CREDIT write across core reset, trial %0d: status %0d", trial, status));
+      end else if ((expected == "OK" && status !== STATUS_OK)
+                   || (expected == "CORE_RESET" && status !== STATUS_CORE_RESET)) begin
+        fail($sformatf("CREDIT write across core reset, trial %0d: status %0d, expected %s",
+                       trial, status, expected));
+      end
+      outcome[$sformatf("%s allowed, %s", expected,
+                        !answered ? "no response" : status === STATUS_OK ? "OK" : "CORE_RESET")]++;
+
+      // a second response would be one to no outstanding request
+      repeat (12) @(negedge ring_clk);
+      wait_cycles(40);
+      expect_reset_credits($sformatf("after CREDIT write across core reset, trial %0d", trial));
+    end
+    foreach (outcome[name]) begin
+      $display("CREDIT write across core reset: %s: %0d trials", name, outcome[name]);
+    end
+  endtask
+
   // Protocol model cases 1 to 3 of the ring-to-core handshake
   task automatic handshake_cases();
     logic [2:0] status;
@@ -2013,6 +2250,219 @@
     wait_quiet();
   endtask
 
+  // ------------------------------------------------------------------
+  // Credit status
+
+  task automatic credit_read(int output_link, output logic [15:0] value);
+    register_access(1'b0, 16'h1300 + 16'(output_link), 16'h0, 16'h0, value);
+  endtask
+
+  task automatic credit_write(int output_link, logic [15:0] mask, logic [15:0] data,
+                              longint not_before = 0);
+    logic [15:0] ignored;
+    register_access(1'b1, 16'h1300 + 16'(output_link), mask, data, ignored, not_before);
+  endtask
+
+  // Every CREDIT against counts and marks given by the caller
+  task automatic expect_credits(string what, int count [LINKS], int mark [LINKS]);
+    logic [15:0] value;
+    for (int o = 0; o < LINKS; o++) begin
+      credit_read(o, value);
+      if (value !== {4'h0, 4'(mark[o]), 4'h0, 4'(count[o])}) begin
+        fail($sformatf("%s: CREDIT %0d reads %04x, expected count %0d and mark %0d", what, o,
+                       value, count[o], mark[o]));
+      end
+    end
+  endtask
+
+  task automatic expect_reset_credits(string what);
+    int eight [LINKS] = '{default: OUT_CREDITS};
+    expect_credits(what, eight, eight);
+  endtask
+
+  // One cell out and its credit back, so that the mark lies below the count.
+  // A starved output with a credit schedule gets the credit two cycles after
+  // the cell ends, any other one from the egress device.
+  task automatic credit_dip(int output_link, int input_link);
+    int completed;
+    completed = cells_completed[output_link];
+    send_unicast(input_link, output_link);
+    for (int t = 0; t < 200 && cells_completed[output_link] == completed; t++) begin
+      wait_cycles(1);
+    end
+    if (cells_completed[output_link] == completed) begin
+      fail($sformatf("credit dip: no cell out on output %0d", output_link));
+    end
+    if (credit_scheduled[output_link]) begin
+      credit_schedule[output_link].push_back(cycle + 2);
+      starve_allow[output_link] = 1;
+    end
+    wait_cycles(8);
+  endtask
+
+  // A CREDIT access with a grant and a tx_credit pulse on its output placed
+  // at edges C + offset of its capture edge C, then a read of the register.
+  // Output and input must be idle and the output must hold credits and
+  // completed cells without credit.
+  task automatic credit_trial(bit write, int output_link, int input_link, int grant_offset,
+                              int credit_offset, logic [15:0] mask = 16'hFFFF,
+                              logic [15:0] data = 16'h0);
+    longint ring_edge;
+    longint capture;
+    logic [15:0] value;
+    int sent;
+    int returned;
+    plan_capture(ring_edge, capture);
+    sent = sop_log[output_link].size();
+    returned = credit_log[output_link].size();
+    if (grant_offset != NO_EVENT) begin
+      send_unicast(input_link, output_link, capture + grant_offset - GRANT_EDGE);
+    end
+    if (credit_offset != NO_EVENT) begin
+      credit_schedule[output_link].push_back(capture + credit_offset - 1);
+      starve_allow[output_link] = 1;
+    end
+    register_access(write, 16'h1300 + 16'(output_link), mask, data, value, ring_edge);
+    if (request_label != ring_edge || capture_label != capture || capture_tie) begin
+      fail($sformatf("credit trial: request taken at ring edge %0d, captured at %0d, planned %0d and %0d",
+                     request_label, capture_label, ring_edge, capture));
+    end
+    wait_cycles(40);
+    if (grant_offset != NO_EVENT
+        && (sop_log[output_link].size() != sent + 1
+            || sop_log[output_link][sent] - SOP_AFTER_GRANT != capture + grant_offset)) begin
+      fail($sformatf("credit trial: output %0d not granted at edge C + (%0d)", output_link, grant_offset));
+    end
+    if (credit_offset != NO_EVENT
+        && (credit_log[output_link].size() != returned + 1
+            || credit_log[output_link][returned] + 1 != capture + credit_offset)) begin
+      fail($sformatf("credit trial: output %0d credit not counted at edge C + (%0d)", output_link,
+                     credit_offset));
+    end
+    credit_read(output_link, value);
+    if (write && grant_offset == NO_EVENT && credit_offset == NO_EVENT && value[11:8] != value[3:0]) begin
+      fail($sformatf("CREDIT %0d write with mask %04x data %04x left mark %0d, count %0d",
+                     output_link, mask, data, value[11:8], value[3:0]));
+    end
+  endtask
+
+  task automatic run_credit();
+    localparam int TRIAL_OUTPUT = 6;
+    localparam int TRIAL_INPUT = 11;
+    int count [LINKS];
+    int mark [LINKS];
+    logic [15:0] value;
+    logic [15:0] masks [6] = '{16'h0000, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0F0F, 16'h0};
+    logic [15:0] datas [6] = '{16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF, 16'h0, 16'h0};
+    logic [15:0] bad_addresses [5] = '{16'h1310, 16'h1311, 16'h131F, 16'h1380, 16'h13FF};
+
+    // after the power-up reset
+    expect_reset_credits("after power-up");
+
+    // output o receives o + 1 cells with its credits withheld
+    for (int o = 0; o < 8; o++) begin
+      starve_output(o);
+      for (int n = 0; n <= o; n++) begin
+        send_unicast(8 + o, o);
+      end
+    end
+    wait_senders();
+    wait_cycles(100);
+    foreach (count[o]) begin
+      count[o] = (o < 8) ? OUT_CREDITS - 1 - o : OUT_CREDITS;
+      mark[o] = count[o];
+    end
+    expect_credits("credits withheld", count, mark);
+
+    // credits back: count 8, mark stays low
+    for (int o = 0; o < 8; o++) begin
+      feed_output(o);
+    end
+    wait_quiet();
+    foreach (count[o]) begin
+      count[o] = OUT_CREDITS;
+    end
+    expect_credits("credits returned", count, mark);
+
+    // unmapped neighbours answer BAD_ADDRESS and change nothing
+    foreach (bad_addresses[k]) begin
+      register_write(bad_addresses[k], 16'hFFFF, 16'($urandom));
+      register_write(bad_addresses[k], 16'h0000, 16'h0000);
+      register_read(bad_addresses[k]);
+    end
+    expect_credits("after unmapped writes", count, mark);
+    check_counters();
+    for (int d = 0; d < LINKS; d++) begin
+      register_read(16'h1000 + 16'(d));
+    end
+
+    // writes to other registers whose low address bits name these outputs
+    for (int o = 0; o < 8; o++) begin
+      register_write(16'h1000 + 16'(o), 16'hFFFF, 16'(1 << o));
+      register_write(group_address(o, 0), 16'hFFFF, 16'($urandom));
+      if (o < COUNTERS) begin
+        register_write(16'h1100 + 16'(o), 16'hFFFF, 16'h0);
+      end
+    end
+    register_write(16'h1200, 16'hFFFF, 16'h0);
+    expect_credits("after writes to other registers", count, mark);
+
+    // a write of any mask and data restarts the mark at the count
+    for (int o = 0; o < 6; o++) begin
+      masks[4] = 16'($urandom);
+      datas[4] = 16'($urandom);
+      datas[5] = 16'($urandom);
+      credit_write(o, masks[o], datas[o]);
+      mark[o] = OUT_CREDITS;
+    end
+    expect_credits("after writes", count, mark);
+
+    // a core reset clears outputs 6 and 7 as well
+    core_reset_pulse(10);
+    wait_cycles(60);
+    expect_reset_credits("after a core reset");
+
+    // capture edge against grants and tx_credit pulses on one output
+    starve_output(TRIAL_OUTPUT);
+    credit_scheduled[TRIAL_OUTPUT] = 1;
+    for (int n = 0; n < 4; n++) begin
+      send_unicast(TRIAL_INPUT, TRIAL_OUTPUT);
+    end
+    wait_senders();
+    wait_cycles(100);
+    // reads, each grant taking the count to a new low
+    for (int offset = -2; offset <= 2; offset++) begin
+      credit_trial(1'b1, TRIAL_OUTPUT, TRIAL_INPUT, NO_EVENT, NO_EVENT);
+      credit_trial(1'b0, TRIAL_OUTPUT, TRIAL_INPUT, offset, NO_EVENT);
+      credit_trial(1'b0, TRIAL_OUTPUT, TRIAL_INPUT, NO_EVENT, offset);
+    end
+
+    // writes
+    for (int offset = -2; offset <= 2; offset++) begin
+      credit_dip(TRIAL_OUTPUT, TRIAL_INPUT);
+      credit_trial(1'b1, TRIAL_OUTPUT, TRIAL_INPUT, offset, NO_EVENT);
+      credit_dip(TRIAL_OUTPUT, TRIAL_INPUT);
+      credit_trial(1'b1, TRIAL_OUTPUT, TRIAL_INPUT, NO_EVENT, offset);
+    end
+    for (int offset = -2; offset <= 2; offset++) begin
+      credit_dip(TRIAL_OUTPUT, TRIAL_INPUT);
+      credit_trial(1'b1, TRIAL_OUTPUT, TRIAL_INPUT, offset, offset + 1);
+      credit_dip(TRIAL_OUTPUT, TRIAL_INPUT);
+      credit_trial(1'b1, TRIAL_OUTPUT, TRIAL_INPUT, offset + 1, offset);
+    end
+
+    // writes of several masks and data on a dipped output
+    for (int k = 0; k < 6; k++) begin
+      credit_dip(TRIAL_OUTPUT, TRIAL_INPUT);
+      credit_trial(1'b1, TRIAL_OUTPUT, TRIAL_INPUT, NO_EVENT, NO_EVENT, 16'($urandom),
+                   16'($urandom));
+    end
+    credit_scheduled[TRIAL_OUTPUT] = 0;
+    feed_output(TRIAL_OUTPUT);
+    wait_quiet();
+    $display("credit run: %0d CREDIT reads checked at their capture edge", credit_reads);
+  endtask
+
   task automatic run_errors();
     int cut_beats [8] = '{1, 2, 9, 1, 2, 9, 9, 3};
 
@@ -2133,6 +2583,10 @@
       seed = seed * 31 + test_name[k];
     end
     void'($urandom(seed));
+
+    // A netlist from a random start can show any grant and credit before the
+    // reset has acted, so the credit history starts where the reset holds.
+    model.credit_restart(RESET_QUIET_EDGE);
     start_up();
     register_read(16'h1200);
 
@@ -2144,6 +2598,7 @@
       "ring": run_ring();
       "resets": run_resets();
       "errors": run_errors();
+      "credit": run_credit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=multicast",
       "+test=ring",
       "+test=resets",
-      "+test=errors"
+      "+test=errors",
+      "+test=credit"
     ]
   },
   "spec": "doc/specification.rst",
