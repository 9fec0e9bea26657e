// Multicast allocator: one request per input, one round-robin arbiter per output.
// Requests are registered a cycle ahead from availability predicted for the grant
// cycle. In the grant cycle each output grants one input, masked by exact
// availability (output free, credit above zero, input stream idle), and the grant,
// credit decrement and availability flags close in that one cycle. An output out of
// credits is reserved for one input whose oldest descriptor needs it, and then
// grants only that input, so a returned credit cannot go to an idle bystander.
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

  // state by input
  logic [3:0]  input_count [16];
  logic [15:0] input_idle;
  logic [15:0] input_idle_predicted;
  logic [15:0] pass_used;
  logic [15:0] request_outputs [16];
  logic [2:0]  request_slot [16];
  logic [2:0]  request_entry [16];
  logic [15:0] request_passing;
  logic [2:0]  grant_slot [16];
  logic [2:0]  grant_entry [16];
  logic [15:0] grant_passing;
  logic [15:0] head_needs [16];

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
    logic        next_passing;
    logic [15:0] credit_view;

    // an output reserved for another input counts as out of credits
    for (genvar o = 0; o < 16; o++) begin : g_view
      assign credit_view[o] = output_credit[o] & (!reserve_valid[o] | reserve_input[o][i]);
    end

    mfe_request_select #(
      .DESC_DEPTH (DESC_DEPTH)
    ) u_select (
      .entry_valid     (entry_valid[ENTRIES*i +: ENTRIES]),
      .entry_slot      (entry_slot[3*ENTRIES*i +: 3*ENTRIES]),
      .entry_residual  (entry_residual[16*ENTRIES*i +: 16*ENTRIES]),
      .output_free     (output_free_predicted),
      .output_credit   (credit_view),
      .input_idle      (input_idle_predicted[i]),
      .pass_used       (pass_used[i]),
      .request_outputs (next_outputs),
      .request_slot    (next_slot),
      .request_entry   (next_entry),
      .request_passing (next_passing)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_outputs[i] <= '0;
      end else begin
        request_outputs[i] <= next_outputs;
      end
    end

    always_ff @(posedge clk) begin
      request_slot[i] <= next_slot;
      request_entry[i] <= next_entry;
      request_passing[i] <= next_passing;
    end
  end

  // output arbiters
  for (genvar o = 0; o < 16; o++) begin : g_output
    logic enable;

    assign enable = output_free[o] & output_credit[o];

    for (genvar i = 0; i < 16; i++) begin : g_request
      logic allowed;

      assign allowed = !reserve_valid[o] | reserve_input[o][i];
      assign arbiter_request[o][i] = request_outputs[i][o] & input_idle[i] & enable & allowed;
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

  // input stream state and pass-over flag
  for (genvar i = 0; i < 16; i++) begin : g_input_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        input_count[i] <= '0;
        input_idle[i] <= 1'b1;
        input_idle_predicted[i] <= 1'b1;
        input_grant[i] <= 1'b0;
        pass_used[i] <= 1'b0;
      end else begin
        if (input_granted[i]) begin
          input_count[i] <= CELL_LAST;
        end else if (input_count[i] != '0) begin
          input_count[i] <= input_count[i] - 4'd1;
        end
        input_idle[i] <= !input_granted[i] & (input_count[i] <= 4'd1);
        input_idle_predicted[i] <= !input_granted[i] & (input_count[i] <= 4'd2);
        input_grant[i] <= input_granted[i];

        // head granted: passing allowed again
        if (input_grant[i]) begin
          if (grant_entry[i] == '0) begin
            pass_used[i] <= 1'b0;
          end else if (grant_passing[i]) begin
            pass_used[i] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      grant_slot[i] <= request_slot[i];
      grant_entry[i] <= request_entry[i];
      grant_passing[i] <= request_passing[i];
    end

    assign input_grant_slot[3*i +: 3] = grant_slot[i];
    assign input_grant_entry[3*i +: 3] = grant_entry[i];

    for (genvar o = 0; o < 16; o++) begin : g_row
      assign input_grant_outputs[16*i + o] = output_grant[o] & select[o][i];
    end
  end

endmodule
