// Allocator and descriptor queues behind modelled links, lookup and credits
module mfe_allocator_bench;
`ifndef DEPTH
`define DEPTH 4
`endif
  localparam int DESC_DEPTH = `DEPTH;
  localparam int ENTRIES = DESC_DEPTH + 1;

  logic clk = 0;
  logic reset_n = 0;
  always #1 clk = ~clk;

  logic [16*ENTRIES-1:0]    entry_valid;
  logic [16*3*ENTRIES-1:0]  entry_slot;
  logic [16*16*ENTRIES-1:0] entry_residual;
  logic [15:0] credit_return;
  logic [16*4-1:0] credit_count;
  logic [7:0] status_data;
  logic [15:0] input_grant;
  logic [16*3-1:0] input_grant_slot;
  logic [16*3-1:0] input_grant_entry;
  logic [16*16-1:0] input_grant_outputs;
  logic [15:0] output_start;
  logic [16*16-1:0] output_select;
  logic [15:0] update_last;
  logic [15:0] desc_release;

  logic        append_valid [16];
  logic [2:0]  append_slot [16];
  logic [15:0] append_outputs [16];

  mfe_allocator #(.DESC_DEPTH(DESC_DEPTH)) u_alloc (
    .clk(clk), .reset_n(reset_n),
    .entry_valid(entry_valid), .entry_slot(entry_slot), .entry_residual(entry_residual),
    .credit_return(credit_return), .credit_count(credit_count),
    .status_select(4'd0), .status_write(1'b0), .status_data(status_data),
    .input_grant(input_grant), .input_grant_slot(input_grant_slot),
    .input_grant_entry(input_grant_entry), .input_grant_outputs(input_grant_outputs),
    .output_start(output_start), .output_select(output_select));

  for (genvar i = 0; i < 16; i++) begin : g_q
    mfe_desc_queue #(.DESC_DEPTH(DESC_DEPTH)) u_q (
      .clk(clk), .reset_n(reset_n),
      .append_valid(append_valid[i]), .append_slot(append_slot[i]), .append_outputs(append_outputs[i]),
      .update_valid(input_grant[i]), .update_entry(input_grant_entry[3*i +: 3]),
      .update_clear(input_grant_outputs[16*i +: 16]), .update_last(update_last[i]),
      .entry_valid(entry_valid[ENTRIES*i +: ENTRIES]),
      .entry_slot(entry_slot[3*ENTRIES*i +: 3*ENTRIES]),
      .entry_residual(entry_residual[16*ENTRIES*i +: 16*ENTRIES]),
      .release_pulse(desc_release[i]));
  end

  // scenario
  int cycle = 0;
  int pattern = 1;        // 0 rotation, 1 random permutations, 2 repeating list
  int list_length = 8;
  int start_at [16];
  int pause_from [16];
  int pause_to [16];
  int pause2_from_a [16];
  int pause2_to_a [16];
  bit idle [16];
  int gap [16];           // minimum cycles between link starts (16 = full rate)
  int gap_from [16];      // sparse sending only inside [gap_from, gap_to)
  int gap_to [16];
  int fanout2 [16];       // every fanout2-th cell also goes to the next output
  int credit_spread = 1;
  int run_cycles = 9000;
  int settle = 3000;
  int trace = 0;
  int seed = 1;
  int perm [$];

  function automatic void extend(int upto);
    int order [16];
    int pick, held;
    while (perm.size() < 16 * (upto + 1)) begin
      foreach (order[k]) order[k] = k;
      for (int k = 15; k > 0; k--) begin
        pick = $urandom % (k + 1);
        held = order[k]; order[k] = order[pick]; order[pick] = held;
      end
      foreach (order[k]) perm.push_back(order[k]);
    end
  endfunction

  function automatic int destination(int i, int n);
    if (pattern == 0) return (i + n) % 16;
    if (pattern == 2) begin
      extend(list_length);
      return perm[16 * (n % list_length) + i];
    end
    extend(n);
    return perm[16 * n + i];
  endfunction

  // link state
  int sent [16];
  int next_ok [16];
  bit [7:0] slot_busy [16];
  int hdr_time [16][$];
  int hdr_slot [16][$];
  int hdr_outputs [16][$];
  int reserved [16];
  int slot_free_at [16][8];
  int lookup_rr = 0;
  int pipe_link [3];
  int pipe_slot [3];
  int pipe_out [3];
  bit pipe_valid [3];
  int credit_at [16][$];
  int done_cells [16];
  int win_cells [16];
  int win_out [16];
  int grants_total;
  int head_age [16];
  int head_prev_slot [16];
  int head_prev_res [16];
  int max_age = 0;
  int max_age_input = -1;
  int max_age_cycle = 0;

  initial begin
    foreach (start_at[i]) begin
      start_at[i] = 40; pause_from[i] = 0; pause_to[i] = 0; pause2_from_a[i] = 0; pause2_to_a[i] = 0; idle[i] = 0; gap[i] = 16;
      gap_from[i] = 0; gap_to[i] = 0; fanout2[i] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("list=%d", list_length));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("spread=%d", credit_spread));
    begin
      int base, late, late_input, p_in, p_from, p_len, jitter, nidle, v;
      string s;
      base = 40;
      jitter = 0;
      void'($value$plusargs("jitter=%d", jitter));
      foreach (start_at[i]) start_at[i] = base + ((jitter > 0) ? $urandom % jitter : 0);
      if ($value$plusargs("late_input=%d", late_input)) begin
        late = 32;
        void'($value$plusargs("late=%d", late));
        start_at[late_input] = base + late;
      end
      if ($value$plusargs("late2_input=%d", late_input)) begin
        void'($value$plusargs("late2=%d", late));
        start_at[late_input] = base + late;
      end
      if ($value$plusargs("pause_input=%d", p_in)) begin
        void'($value$plusargs("pause_from=%d", p_from));
        void'($value$plusargs("pause_len=%d", p_len));
        pause_from[p_in] = p_from; pause_to[p_in] = p_from + p_len;
      end
      if ($value$plusargs("pause2_input=%d", p_in)) begin
        void'($value$plusargs("pause2_from=%d", p_from));
        void'($value$plusargs("pause2_len=%d", p_len));
        pause2_from_a[p_in] = p_from; pause2_to_a[p_in] = p_from + p_len;
      end
      if ($value$plusargs("idle_mask=%h", v)) foreach (idle[i]) idle[i] = v[i];
      if ($value$plusargs("sparse_input=%d", p_in)) begin
        gap[p_in] = 32;
        void'($value$plusargs("sparse_gap=%d", gap[p_in]));
        gap_to[p_in] = 1 << 30;
        void'($value$plusargs("sparse_from=%d", gap_from[p_in]));
        void'($value$plusargs("sparse_to=%d", gap_to[p_in]));
      end
      if ($value$plusargs("fanout2_input=%d", p_in)) begin
        fanout2[p_in] = 1;
        void'($value$plusargs("fanout2_every=%d", fanout2[p_in]));
      end
    end
    begin
      string line;
      line = "";
      foreach (start_at[i]) line = {line, $sformatf(" %0d", start_at[i])};
      $display("START first arrivals at cycle:%s", line);
    end
    foreach (sent[i]) begin
      sent[i] = 0; next_ok[i] = 0; slot_busy[i] = '0; reserved[i] = 0;
      done_cells[i] = 0; win_cells[i] = 0; win_out[i] = 0;
      foreach (slot_free_at[i][s]) slot_free_at[i][s] = -1;
    end
    foreach (pipe_valid[k]) pipe_valid[k] = 0;
    grants_total = 0;
    foreach (append_valid[i]) begin append_valid[i] = 0; append_slot[i] = 0; append_outputs[i] = 0; end
    credit_return = '0;
    repeat (4) @(negedge clk);
    reset_n = 1;
  end

  // behavioural tile edge, at each negedge
  always @(negedge clk) if (reset_n) begin
    int found, k, link, dest, outs;
    cycle++;

    // slots freed by finished streams
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (slot_free_at[i][s] == cycle) begin
          slot_busy[i][s] = 0;
          slot_free_at[i][s] = -1;
        end
      end
    end

    // link arrivals
    for (int i = 0; i < 16; i++) begin
      int min_gap;
      bit paused;
      min_gap = (cycle >= gap_from[i] && cycle < gap_to[i]) ? gap[i] : 16;
      paused = (cycle >= pause_from[i] && cycle < pause_to[i]) || (cycle >= pause2_from_a[i] && cycle < pause2_to_a[i]);
      if (!idle[i] && !paused && cycle >= start_at[i] && cycle >= next_ok[i] && slot_busy[i] != 8'hff) begin
        found = 0;
        for (int s = 0; s < 8; s++) if (!found && !slot_busy[i][s]) begin found = 1; k = s; end
        slot_busy[i][k] = 1;
        dest = destination(i, sent[i]);
        outs = 1 << dest;
        if (fanout2[i] != 0 && sent[i] % fanout2[i] == 0) outs = outs | (1 << ((dest + 1) % 16));
        hdr_time[i].push_back(cycle + 3);
        hdr_slot[i].push_back(k);
        hdr_outputs[i].push_back(outs);
        sent[i]++;
        next_ok[i] = cycle + min_gap;
      end
    end

    // lookup pipeline to the queues
    foreach (append_valid[i]) append_valid[i] = 0;
    if (pipe_valid[2]) begin
      append_valid[pipe_link[2]] = 1;
      append_slot[pipe_link[2]] = 3'(pipe_slot[2]);
      append_outputs[pipe_link[2]] = 16'(pipe_out[2]);
    end
    pipe_valid[2] = pipe_valid[1]; pipe_link[2] = pipe_link[1]; pipe_slot[2] = pipe_slot[1]; pipe_out[2] = pipe_out[1];
    pipe_valid[1] = pipe_valid[0]; pipe_link[1] = pipe_link[0]; pipe_slot[1] = pipe_slot[0]; pipe_out[1] = pipe_out[0];
    pipe_valid[0] = 0;
    for (int step = 1; step <= 16; step++) begin
      link = (lookup_rr + step) % 16;
      if (!pipe_valid[0] && hdr_time[link].size() != 0 && hdr_time[link][0] <= cycle && reserved[link] < DESC_DEPTH) begin
        pipe_valid[0] = 1; pipe_link[0] = link;
        pipe_slot[0] = hdr_slot[link].pop_front();
        pipe_out[0] = hdr_outputs[link].pop_front();
        void'(hdr_time[link].pop_front());
        reserved[link]++;
        lookup_rr = link;
      end
    end

    // grants seen this cycle: slot release, window counts
    for (int i = 0; i < 16; i++) begin
      if (desc_release[i]) reserved[i]--;
      if (input_grant[i]) begin
        grants_total++;
        if (update_last[i]) begin
          slot_free_at[i][input_grant_slot[3*i +: 3]] = cycle + 18;
          done_cells[i]++;
          if (cycle >= settle && cycle < run_cycles) win_cells[i]++;
        end
      end
    end

    // oldest descriptor age
    for (int i = 0; i < 16; i++) begin
      if (entry_valid[ENTRIES*i] && int'(entry_slot[3*ENTRIES*i +: 3]) == head_prev_slot[i]) begin
        head_age[i]++;
      end else begin
        head_age[i] = 0;
      end
      head_prev_slot[i] = entry_valid[ENTRIES*i] ? int'(entry_slot[3*ENTRIES*i +: 3]) : -1;
      if (head_age[i] > max_age) begin max_age = head_age[i]; max_age_input = i; max_age_cycle = cycle; end
    end

    // output credits, prompt
    credit_return = '0;
    for (int o = 0; o < 16; o++) begin
      if (output_start[o]) begin
        credit_at[o].push_back(cycle + 17 + ((credit_spread > 1) ? $urandom % credit_spread : 0));
        if (cycle >= settle && cycle < run_cycles) win_out[o]++;
      end
      if (credit_at[o].size() != 0 && credit_at[o][0] == cycle) begin
        credit_return[o] = 1;
        void'(credit_at[o].pop_front());
      end
    end

    if (trace != 0 && (cycle % 16 == 0) && cycle < trace) begin
      string line;
      line = $sformatf("c%0d f%0d svc:", cycle, u_alloc.frame);
      for (int i = 0; i < 16; i++) line = {line, $sformatf(" %0d", u_alloc.service[i])};
      line = {line, " done:"};
      for (int i = 0; i < 16; i++) line = {line, $sformatf(" %0d", done_cells[i])};
      line = {line, " abs:"};
      for (int i = 0; i < 16; i++) line = {line, $sformatf("%0d", u_alloc.absent[i])};
      line = {line, " hw:"};
      for (int i = 0; i < 16; i++) line = {line, $sformatf("%0d", u_alloc.head_wait[i])};
      $display("%s", line);
    end

    if (cycle == run_cycles) begin
      string line;
      int total, fewest, expected, sending;
      total = 0; fewest = 1 << 30; sending = 0;
      expected = (run_cycles - settle) / 16;
      line = "";
      for (int i = 0; i < 16; i++) begin
        line = {line, $sformatf(" %0d", win_cells[i])};
        if (!idle[i] && gap[i] == 16) begin
          sending++;
          if (win_cells[i] < fewest) fewest = win_cells[i];
        end
      end
      foreach (win_out[o]) total += win_out[o];
      $display("RESULT depth=%0d window %0d..%0d expected %0d per input, cells per input:%s", DESC_DEPTH, settle, run_cycles, expected, line);
      $display("RESULT output starts %0d of %0d (%0.1f%%), worst input %0.1f%%", total, sending * expected,
               100.0 * real'(total) / real'(sending * expected), 100.0 * real'(fewest) / real'(expected));
      $display("RESULT oldest descriptor longest wait %0d cycles (input %0d, cycle %0d)", max_age, max_age_input, max_age_cycle);
      $finish;
    end
  end


  // detailed trace of one window
  int dtrace_from = 0;
  int dtrace_to = 0;
  initial begin
    void'($value$plusargs("dfrom=%d", dtrace_from));
    void'($value$plusargs("dto=%d", dtrace_to));
  end
  function automatic int low_bit(logic [15:0] v);
    for (int k = 0; k < 16; k++) if (v[k]) return k;
    return -1;
  endfunction
  always @(posedge clk) if (reset_n && cycle >= dtrace_from && cycle < dtrace_to) begin
    string line;
    if (u_alloc.boundary || (|u_alloc.grant_any)) begin
      line = $sformatf("%0d %s grant_any=%h:", cycle, u_alloc.boundary ? "B" : " ", u_alloc.grant_any);
      for (int i = 0; i < 16; i++) begin
        line = {line, $sformatf(" [%0d d%0d s%0d w%0d h%0d r%0d%s]", i, done_cells[i], u_alloc.service[i], u_alloc.head_wait[i],
                 entry_valid[ENTRIES*i] ? low_bit(entry_residual[16*ENTRIES*i +: 16]) : -1,
                 low_bit(u_alloc.request_outputs[i]), u_alloc.input_granted[i] ? "G" : "")};
      end
      $display("%s", line);
    end
  end

endmodule
