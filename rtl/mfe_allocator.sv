// Multicast allocator: one request per input, one round-robin arbiter per output.
// Requests are registered a cycle ahead from availability predicted for the grant
// cycle. In the grant cycle each output grants one input, masked by exact
// availability (output free, credit above zero, input stream idle), and the grant,
// credit decrement and availability flags close in that one cycle. Grants keep to
// a common cell-time frame, so that inputs and outputs free up together at full
// load. An output out of credits is reserved for one input whose oldest descriptor
// needs it, and then grants only that input.
module mfe_allocator #(
  parameter int DESC_DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            reset_n,

  // descriptor queues
  input  logic [16*(DESC_DEPTH+1)-1:0]    entry_valid,
  input  logic [16*3*(DESC_DEPTH+1)-1:0]  entry_slot,
  input  logic [16*16*(DESC_DEPTH+1)-1:0] entry_residual,

  // output credits
  input  logic [15:0]                     credit_return,
  output logic [16*4-1:0]                 credit_count,

  // credit status registers
  input  logic [3:0]                      status_select,
  input  logic                            status_write,
  output logic [7:0]                      status_data,

  // grants by input
  output logic [15:0]                     input_grant,
  output logic [16*3-1:0]                 input_grant_slot,
  output logic [16*3-1:0]                 input_grant_entry,
  output logic [16*16-1:0]                input_grant_outputs,

  // grants by output
  output logic [15:0]                     output_start,
  output logic [16*16-1:0]                output_select
);

  localparam int ENTRIES = DESC_DEPTH + 1;
  localparam logic [3:0] OUT_CREDITS = 4'd8;
  localparam logic [3:0] CELL_LAST = 4'd15;

  // state by output
  logic [3:0]  output_count [16];
  logic [15:0] output_free;
  logic [15:0] output_free_predicted;
  logic [3:0]  credit [16];
  logic [15:0] output_credit;
  logic [15:0] output_grant;
  logic [15:0] select [16];
  logic [15:0] reserve_valid;
  logic [15:0] reserve_input [16];
  logic [15:0] output_fresh;
  logic [15:0] output_fresh_predicted;

  // state by input
  logic [3:0]  input_count [16];
  logic [15:0] input_idle;
  logic [15:0] input_idle_predicted;
  logic [15:0] input_fresh;
  logic [15:0] request_outputs [16];
  logic [2:0]  request_slot [16];
  logic [2:0]  request_entry [16];
  logic [2:0]  grant_slot [16];
  logic [2:0]  grant_entry [16];
  logic [15:0] head_needs [16];
  logic [15:0] input_needs [16];
  logic [15:0] output_shared;
  logic [15:0] output_alone;
  logic signed [3:0] service [16];
  logic [1:0]  head_wait [16];
  logic [1:0]  absent [16];
  logic [13:0] weight [16];
  logic [15:0] candidate_outputs [16];
  logic [15:0] behind_other [16];
  logic [13:0] output_weight [16];

  // cell-time frame
  logic [3:0]  frame;
  logic        boundary;
  logic        boundary_predicted;
  logic        anchored;
  logic [4:0]  settling;
  logic        tile_quiet;

  // grant cycle
  logic [15:0] arbiter_request [16];
  logic [15:0] arbiter_grant [16];
  logic [15:0] grant_any;
  logic [15:0] input_granted;

  // first set bit, lowest index first
  function automatic logic [15:0] first_set(input logic [15:0] value);
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      first_set[k] = value[k] & !seen;
      seen = seen | value[k];
    end
  endfunction

  // request stage
  for (genvar i = 0; i < 16; i++) begin : g_input
    logic [15:0] next_outputs;
    logic [2:0]  next_slot;
    logic [2:0]  next_entry;
    logic [15:0] credit_view;
    logic [15:0] free_view;
    logic [15:0] holder;

    // an output reserved for another input counts as out of credits
    for (genvar o = 0; o < 16; o++) begin : g_view
      assign credit_view[o] = output_credit[o] & (!reserve_valid[o] | reserve_input[o][i]);
    end

    // Outputs that the frame lets this input take in the grant cycle. An output
    // that ends a cell is offered to every input, so that a waiting input with
    // a lower count holds back a pair that would keep it, and takes it at the
    // boundary.
    for (genvar o = 0; o < 16; o++) begin : g_holder
      assign holder[o] = reserve_valid[o] & reserve_input[o][i];
    end

    assign free_view = output_free_predicted
                       & ({16{boundary_predicted}} | holder | output_fresh_predicted | ~output_shared);

    assign candidate_outputs[i] = next_outputs;

    // an output that a lower-count input also asks for is left to it
    for (genvar o = 0; o < 16; o++) begin : g_yield
      assign behind_other[i][o] = |(output_weight[o] & ~weight[i]);
    end

    mfe_request_select #(
      .DESC_DEPTH (DESC_DEPTH)
    ) u_select (
      .entry_valid     (entry_valid[ENTRIES*i +: ENTRIES]),
      .entry_slot      (entry_slot[3*ENTRIES*i +: 3*ENTRIES]),
      .entry_residual  (entry_residual[16*ENTRIES*i +: 16*ENTRIES]),
      .output_free     (free_view),
      .output_credit   (credit_view),
      .input_idle      (input_idle_predicted[i]),
      .request_outputs (next_outputs),
      .request_slot    (next_slot),
      .request_entry   (next_entry)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_outputs[i] <= '0;
      end else begin
        request_outputs[i] <= next_outputs & ~behind_other[i];
      end
    end

    always_ff @(posedge clk) begin
      request_slot[i] <= next_slot;
      request_entry[i] <= next_entry;
    end
  end

  // Frame. Off the boundary an output and an input may only start a cell
  // together when no other input needs the output, or when both ended a cell
  // in the cycle before, so that a pair keeps its step only as long as both
  // sides run back to back. Anything else waits for the boundary, so whatever
  // came out of step falls back into the frame within one cell time and stays
  // there. A reserved output takes its holder at once, to keep the
  // reservation's bound.
  assign tile_quiet = (&output_free) & (&input_idle);

  // A quiet cycle is followed by a boundary unless it grants, so the request
  // stage offers contended outputs in every quiet cycle. Without that, cells
  // that wait for an output that frees up just as the tile falls quiet would
  // never be requested again. Where a grant moves the boundary, the offer
  // only costs that cycle.
  assign boundary_predicted = (frame == 4'd15) | tile_quiet;

  for (genvar o = 0; o < 16; o++) begin : g_frame_view
    assign output_fresh_predicted[o] = (output_count[o] == 4'd1);
  end

  // For two cell times after a quiet spell, or until a grant falls on a
  // boundary, each grant moves the boundary to 16 cycles after it, so that a
  // burst of first cells lines up behind its last. The limit keeps a steady
  // trickle of grants from holding the boundary off for good.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame <= '0;
      boundary <= 1'b1;
      anchored <= 1'b0;
      settling <= '0;
    end else if (tile_quiet & !(|grant_any)) begin
      frame <= '0;
      boundary <= 1'b1;
      anchored <= 1'b0;
      settling <= '0;
    end else if (!anchored) begin
      settling <= settling + 5'd1;
      anchored <= (boundary & !tile_quiet & (|grant_any)) | (settling == 5'd31);
      if (|grant_any) begin
        frame <= 4'd1;
        boundary <= 1'b0;
      end else begin
        frame <= frame + 4'd1;
        boundary <= (frame == 4'd15);
      end
    end else begin
      frame <= frame + 4'd1;
      boundary <= (frame == 4'd15);
    end
  end

  // output arbiters
  for (genvar o = 0; o < 16; o++) begin : g_output
    logic enable;
    logic enable_any;
    logic enable_fresh;

    assign enable_any = output_free[o] & output_credit[o];
    assign enable = enable_any & boundary;
    assign enable_fresh = output_fresh[o] & output_credit[o];

    for (genvar i = 0; i < 16; i++) begin : g_request
      logic allowed;
      logic in_frame;

      assign allowed = !reserve_valid[o] | reserve_input[o][i];
      assign in_frame = (enable & input_idle[i]) | (enable_fresh & input_fresh[i]);
      assign arbiter_request[o][i] = request_outputs[i][o] & allowed
                                     & (in_frame | ((reserve_valid[o] | output_alone[o]) & input_idle[i] & enable_any));
    end

    mfe_round_robin #(
      .WIDTH (16)
    ) u_arbiter (
      .clk       (clk),
      .reset_n   (reset_n),
      .request   (arbiter_request[o]),
      .grant     (arbiter_grant[o]),
      .grant_any (grant_any[o])
    );
  end

  always_comb begin
    input_granted = '0;
    for (int o = 0; o < 16; o++) begin
      input_granted = input_granted | arbiter_grant[o];
    end
  end

  // Output busy and credit state. Each flag is the next cycle's value, computed
  // from this cycle's grant, so the arbiters see it straight from a flop.
  for (genvar o = 0; o < 16; o++) begin : g_output_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        output_count[o] <= '0;
        output_free[o] <= 1'b1;
        output_free_predicted[o] <= 1'b1;
        output_fresh[o] <= 1'b0;
        credit[o] <= OUT_CREDITS;
        output_credit[o] <= 1'b1;
        output_grant[o] <= 1'b0;
        output_start[o] <= 1'b0;
        select[o] <= '0;
      end else begin
        if (grant_any[o]) begin
          output_count[o] <= CELL_LAST;
        end else if (output_count[o] != '0) begin
          output_count[o] <= output_count[o] - 4'd1;
        end
        output_free[o] <= !grant_any[o] & (output_count[o] <= 4'd1);
        output_free_predicted[o] <= !grant_any[o] & (output_count[o] <= 4'd2);
        output_fresh[o] <= !grant_any[o] & (output_count[o] == 4'd1);

        // a grant and a returned credit in one cycle cancel
        credit[o] <= credit[o] - {3'd0, grant_any[o]} + {3'd0, credit_return[o]};
        output_credit[o] <= credit_return[o] | (credit[o] > 4'd1) | ((credit[o] == 4'd1) & !grant_any[o]);

        output_grant[o] <= grant_any[o];
        if (grant_any[o]) begin
          select[o] <= arbiter_grant[o];
        end

        // crossbar takes the new select three cycles after the grant
        output_start[o] <= (output_count[o] == 4'd13);
      end
    end

    assign credit_count[4*o +: 4] = credit[o];
    assign output_select[16*o +: 16] = select[o];
  end

  // Credit status. Each mark follows the counter itself, which resets to 8, and
  // takes the lower of itself and the count at every edge. A write sets it to
  // the count instead. A read takes the lower of the mark and the count, so
  // that it includes the count it returns. The marks and the read multiplexer
  // only load the counters, so the credit loop keeps its one cycle.
  logic [3:0] credit_mark [16];
  logic [3:0] status_count;
  logic [3:0] status_mark;

  for (genvar o = 0; o < 16; o++) begin : g_credit_mark
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_mark[o] <= OUT_CREDITS;
      end else if (status_write && (status_select == 4'(o))) begin
        credit_mark[o] <= credit[o];
      end else if (credit[o] < credit_mark[o]) begin
        credit_mark[o] <= credit[o];
      end
    end
  end

  assign status_count = credit[status_select];
  assign status_mark = (status_count < credit_mark[status_select]) ? status_count : credit_mark[status_select];
  assign status_data = {status_mark, status_count};

  // oldest descriptor's outputs
  for (genvar i = 0; i < 16; i++) begin : g_head
    assign head_needs[i] = entry_residual[16*ENTRIES*i +: 16] & {16{entry_valid[ENTRIES*i]}};
  end

  // Outputs that descriptors of two or more inputs need. An output that at
  // most one input needs meets no contention, so that input may take it off
  // the boundary and keeps its latency.
  for (genvar i = 0; i < 16; i++) begin : g_needs
    always_comb begin
      input_needs[i] = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        input_needs[i] = input_needs[i]
                         | (entry_residual[16*ENTRIES*i + 16*k +: 16] & {16{entry_valid[ENTRIES*i + k]}});
      end
    end
  end

  // pairwise tree of (needed, needed twice)
  always_comb begin
    logic [15:0] needed [16];
    logic [15:0] twice [16];
    for (int i = 0; i < 16; i++) begin
      needed[i] = input_needs[i];
      twice[i] = '0;
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        twice[i] = twice[2*i] | twice[2*i+1] | (needed[2*i] & needed[2*i+1]);
        needed[i] = needed[2*i] | needed[2*i+1];
      end
    end
    output_shared = twice[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_alone <= '0;
    end else begin
      output_alone <= ~output_shared;
    end
  end

  // Service priority. Each input counts the cells it has started since the
  // tile was last quiet (-7 to 7). Whenever every input that sends is above
  // zero, or any count is at 7, all counts drop by one, so that they keep
  // their differences up to a spread of 14. Of the inputs that request one
  // output, those with the lowest count keep their request, so that the
  // others give way to an input that fell behind at full load.
  logic [15:0] served_some;
  logic        all_served;
  logic        at_ceiling;

  for (genvar i = 0; i < 16; i++) begin : g_served
    assign served_some[i] = (service[i] > 4'sd0) | (absent[i] == 2'd2);
  end

  assign all_served = &served_some;

  always_comb begin
    at_ceiling = 1'b0;
    for (int i = 0; i < 16; i++) begin
      at_ceiling = at_ceiling | (service[i] == 4'sd7);
    end
  end

  // An input that has held no descriptor and streamed nothing through two
  // boundaries of a busy tile is left out of the rule, so that an idle link
  // cannot hold the drops off. Its count still drops with the others, so the
  // cells it missed rank it behind them when it sends again.
  for (genvar i = 0; i < 16; i++) begin : g_absent
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        absent[i] <= '0;
      end else if ((tile_quiet & !(|grant_any)) || !input_idle[i] || entry_valid[ENTRIES*i]) begin
        absent[i] <= '0;
      end else if (boundary && absent[i] != 2'd2) begin
        absent[i] <= absent[i] + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_weight
    logic lower;

    assign lower = (all_served | at_ceiling) & (service[i] != -4'sd7);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        service[i] <= '0;
      end else if (tile_quiet & !(|grant_any)) begin
        service[i] <= '0;
      end else begin
        service[i] <= service[i] + $signed({3'b0, input_granted[i] && (service[i] != 4'sd7 || lower)})
                                 - $signed({3'b0, lower});
      end
    end

    // A head that has waited through two boundaries ranks as a count of 0, or
    // by its own count where that is lower. It cannot be starved, because each
    // input that keeps ranking ahead of it raises its own count by every cell
    // it starts, and the drops lower every count alike.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_wait[i] <= '0;
      end else if (!entry_valid[ENTRIES*i] || (input_grant[i] && grant_entry[i] == '0)) begin
        head_wait[i] <= '0;
      end else if (boundary && head_wait[i] != 2'd2) begin
        head_wait[i] <= head_wait[i] + 2'd1;
      end
    end

    // one level for each count from 6 down to -7; a count of 7 has none
    for (genvar level = 0; level < 14; level++) begin : g_level
      localparam logic signed [3:0] LIMIT = 4'(6 - level);
      assign weight[i][level] = (service[i] <= LIMIT) | ((head_wait[i] == 2'd2) & (LIMIT >= 4'sd0));
    end
  end

  for (genvar o = 0; o < 16; o++) begin : g_output_weight
    always_comb begin
      output_weight[o] = '0;
      for (int i = 0; i < 16; i++) begin
        output_weight[o] = output_weight[o] | (weight[i] & {14{candidate_outputs[i][o]}});
      end
    end
  end

  // Credit reservation. It is set only while the output has no credit, and the
  // arbiter clears it by granting the holder. The last holder stays in
  // reserve_input as the round-robin pointer for the next reservation.
  for (genvar o = 0; o < 16; o++) begin : g_reserve
    logic [15:0] waiting;
    logic [15:0] after_holder;
    logic [15:0] waiting_after;
    logic [15:0] pick;
    logic        holder_waits;

    // The queue clears a granted output a cycle after the grant, so an input
    // granted this output in the last cycle is not counted as waiting for it.
    for (genvar i = 0; i < 16; i++) begin : g_waiting
      assign waiting[i] = head_needs[i][o] & !input_grant_outputs[16*i + o];
    end

    // round robin after the last holder
    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int k = 0; k < 16; k++) begin
        after_holder[k] = seen;
        seen = seen | reserve_input[o][k];
      end
    end

    assign waiting_after = waiting & after_holder;
    assign pick = (|waiting_after) ? first_set(waiting_after) : first_set(waiting);
    assign holder_waits = |(waiting & reserve_input[o]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reserve_valid[o] <= 1'b0;
        reserve_input[o] <= '0;
      end else if (reserve_valid[o]) begin
        reserve_valid[o] <= holder_waits & !grant_any[o];
      end else if (!output_credit[o] & (|waiting)) begin
        reserve_valid[o] <= 1'b1;
        reserve_input[o] <= pick;
      end
    end
  end

  // input stream state
  for (genvar i = 0; i < 16; i++) begin : g_input_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        input_count[i] <= '0;
        input_idle[i] <= 1'b1;
        input_idle_predicted[i] <= 1'b1;
        input_fresh[i] <= 1'b0;
        input_grant[i] <= 1'b0;
      end else begin
        if (input_granted[i]) begin
          input_count[i] <= CELL_LAST;
        end else if (input_count[i] != '0) begin
          input_count[i] <= input_count[i] - 4'd1;
        end
        input_idle[i] <= !input_granted[i] & (input_count[i] <= 4'd1);
        input_idle_predicted[i] <= !input_granted[i] & (input_count[i] <= 4'd2);
        input_fresh[i] <= !input_granted[i] & (input_count[i] == 4'd1);
        input_grant[i] <= input_granted[i];
      end
    end

    always_ff @(posedge clk) begin
      grant_slot[i] <= request_slot[i];
      grant_entry[i] <= request_entry[i];
    end

    assign input_grant_slot[3*i +: 3] = grant_slot[i];
    assign input_grant_entry[3*i +: 3] = grant_entry[i];

    for (genvar o = 0; o < 16; o++) begin : g_row
      assign input_grant_outputs[16*i + o] = output_grant[o] & select[o][i];
    end
  end

endmodule
