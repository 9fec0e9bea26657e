// Register block on the core clock. It takes a ring request over the four-phase
// handshake, captures the held frame, executes it (group table through the update
// engine, reachability map, error counters, INFO) and raises the acknowledge with
// held status and data. The six error counters saturate and are cleared by a write.
module mfe_regs #(
  parameter int DESC_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // ring crossing
  input  logic         ring_request,
  // Tile, status and tag stay in the ring node, which builds the response.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ring_request_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         core_ack,
  output logic [2:0]   core_response_status,
  output logic [15:0]  core_response_data,
  output logic         core_response_credit_hit,
  output logic [7:0]   core_response_credit,

  // group table
  output logic         table_request,
  output logic         table_write,
  output logic [10:0]  table_group,
  output logic         table_epoch,
  output logic [15:0]  table_mask,
  output logic [15:0]  table_data,
  input  logic         table_done,
  input  logic [15:0]  table_read_data,

  // reachability map
  output logic         reach_write,
  output logic [3:0]   reach_destination,
  output logic [15:0]  reach_mask,
  output logic [15:0]  reach_data,
  input  logic [255:0] reach_map,

  // credit status, read and marked at the allocator
  output logic [3:0]   credit_select,
  output logic         credit_write,
  input  logic [7:0]   credit_status,

  // error events
  input  logic         event_header_error,
  input  logic         event_bad_destination,
  input  logic         event_empty_cell,
  input  logic         event_unreachable,
  input  logic [15:0]  event_overrun,
  input  logic [15:0]  event_framing
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd1;
  localparam int COUNTERS = 6;

  // The ring node may still read the response registers for up to three ring
  // cycles after a core reset drops an acknowledge that it was about to see. We
  // hold off new requests for 32 core cycles after reset so that a repeated
  // request cannot rewrite them during that read.
  localparam int SETTLE_CYCLES = 32;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];

    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end

    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end

    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end

    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // request synchronizer
  logic request_sync;

  mfe_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // settle after reset
  logic [5:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 6'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // control
  logic executing;
  logic request_dropped;
  logic capture;
  logic finish;

  assign capture = settled && request_sync && !core_ack && !executing && !table_request;

  // captured request
  logic        capture_clk;
  logic        access_write;
  logic [15:0] access_address;

  mfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= ring_request_frame[59];
    access_address <= ring_request_frame[47:32];
    table_mask <= ring_request_frame[31:16];
    table_data <= ring_request_frame[15:0];
  end

  assign table_write = access_write;
  assign table_group = access_address[11:1];
  assign table_epoch = access_address[0];
  assign reach_destination = access_address[3:0];
  assign reach_mask = table_mask;
  assign reach_data = table_data;

  // address decode
  logic is_group;
  logic is_reach;
  logic is_counter;
  logic is_info;
  logic is_credit;
  logic bad_address;

  assign is_group = (access_address[15:12] == 4'h0);
  assign is_reach = (access_address[15:4] == 12'h100);
  assign is_counter = (access_address[15:3] == 13'h0220) && (access_address[2:0] < 3'(COUNTERS));
  assign is_info = (access_address == 16'h1200);
  assign is_credit = (access_address[15:4] == 12'h130);
  assign bad_address = !(is_group || is_reach || is_counter || (is_info && !access_write));

  assign reach_write = executing && is_reach && access_write;
  assign credit_select = access_address[3:0];
  assign credit_write = executing && is_credit && access_write;
  assign finish = (executing && !is_group) || (table_request && table_done);

  // handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      executing <= 1'b0;
      table_request <= 1'b0;
      core_ack <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      executing <= capture;

      if (executing && is_group) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end

      // A ring reset withdraws the request. The access still completes, but
      // without an acknowledge, so that it cannot answer the next request.
      if (capture) begin
        request_dropped <= 1'b0;
      end else if (!request_sync) begin
        request_dropped <= 1'b1;
      end

      if (finish) begin
        core_ack <= request_sync && !request_dropped;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // error counters
  logic [15:0] error_count [COUNTERS];
  logic [4:0]  event_count [COUNTERS];
  logic [15:0] count_next [COUNTERS];
  logic [COUNTERS-1:0] clear;
  logic        counter_enable;
  logic        counter_clk;

  assign event_count[0] = {4'b0000, event_header_error};
  assign event_count[1] = {4'b0000, event_bad_destination};
  assign event_count[2] = {4'b0000, event_empty_cell};
  assign event_count[3] = {4'b0000, event_unreachable};
  assign event_count[4] = count_ones(event_overrun);
  assign event_count[5] = count_ones(event_framing);

  // A write and events in the same cycle leave that cycle's events in the counter.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] base;
    logic [16:0] sum;

    assign clear[index] = executing && is_counter && access_write && (access_address[2:0] == 3'(index));
    assign base = clear[index] ? 16'h0000 : error_count[index];
    assign sum = {1'b0, base} + {12'h000, event_count[index]};
    assign count_next[index] = sum[16] ? 16'hFFFF : sum[15:0];
  end

  assign counter_enable = event_header_error
                       || event_bad_destination
                       || event_empty_cell
                       || event_unreachable
                       || (|event_overrun)
                       || (|event_framing)
                       || (|clear);

  mfe_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n) begin
        error_count[index] <= 16'h0000;
      end else begin
        error_count[index] <= count_next[index];
      end
    end
  end

  // read data
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'h0000;

    if (table_request) begin
      read_data = table_read_data;
    end else if (is_reach) begin
      read_data = reach_map[16*reach_destination +: 16];
    end else if (is_counter) begin
      read_data = error_count[access_address[2:0]];
    end else if (is_info) begin
      read_data = {12'h000, 4'(DESC_DEPTH)};
    end
  end

  // These stay off the clock gates, whose opening in reset would rewrite them
  // while the ring node may still be reading an acknowledged response.
  always_ff @(posedge clk) begin
    if (finish) begin
      core_response_status <= bad_address ? STATUS_BAD_ADDRESS : STATUS_OK;
      core_response_data <= (access_write || bad_address) ? 16'h0000 : read_data;
    end
  end

  // CREDIT has a response of its own. The response above answers it
  // BAD_ADDRESS with data 0, and the ring node replaces that with these.
  always_ff @(posedge clk) begin
    if (finish) begin
      core_response_credit_hit <= is_credit;
      core_response_credit <= (is_credit && !access_write) ? credit_status : 8'h00;
    end
  end

endmodule
