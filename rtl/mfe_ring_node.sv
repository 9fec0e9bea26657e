// Register ring node. Every frame is registered in and out, so frames for other
// tiles pass in one ring cycle. A request for this tile is taken off the ring, held,
// and raised to the register block through a four-phase handshake once the
// synchronized acknowledge is low. The answer goes out in the first cycle with no
// frame to forward. While the core is in reset, a request is answered CORE_RESET.
module mfe_ring_node (
  input  logic        clk,
  input  logic        reset_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [2:0]  tile_id,

  // core crossing
  input  logic        core_reset_n,
  output logic        ring_request,
  output logic [63:0] ring_request_frame,
  input  logic        core_ack,
  input  logic [2:0]  core_response_status,
  input  logic [15:0] core_response_data,
  input  logic        core_response_credit_hit,
  input  logic [7:0]  core_response_credit
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    HELD,
    ANSWER
  } state_t;

  // core levels
  logic ack_sync;
  logic core_running;
  logic core_in_reset;

  mfe_sync u_ack_sync (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  mfe_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  assign core_in_reset = !core_running;

  // input register
  logic        in_valid;
  logic [63:0] in_frame;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_frame <= ring_in_data;
  end

  // frame decode
  state_t state;
  logic   take;
  logic   forward;
  logic   accept;
  logic   send;

  assign take = in_valid && !in_frame[63] && (in_frame[62:60] == tile_id);
  assign forward = in_valid && !take;
  assign accept = take && (state == IDLE);
  assign send = (state == ANSWER) && !forward;

  // held request
  always_ff @(posedge clk) begin
    if (accept) begin
      ring_request_frame <= in_frame;
    end
  end

  // handshake
  logic answer_ready;

  assign answer_ready = ring_request ? ack_sync : core_in_reset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ring_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= HELD;
          end
        end

        HELD: begin
          if (answer_ready) begin
            state <= ANSWER;
            ring_request <= 1'b0;
          end else if (!ack_sync) begin
            ring_request <= 1'b1;
          end
        end

        default: begin
          if (send) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // answer
  logic [2:0]  response_status;
  logic [15:0] response_data;
  logic [63:0] response_frame;
  logic [2:0]  core_status;
  logic [15:0] core_data;

  // A CREDIT access answers OK, with its count and mark for a read.
  assign core_status = core_response_credit_hit ? STATUS_OK : core_response_status;
  assign core_data = core_response_data | {4'h0, core_response_credit[7:4], 4'h0, core_response_credit[3:0]};

  always_ff @(posedge clk) begin
    if ((state == HELD) && answer_ready) begin
      response_status <= ring_request ? core_status : STATUS_CORE_RESET;
      response_data <= ring_request ? core_data : 16'h0000;
    end
  end

  assign response_frame = {
    1'b1,
    tile_id,
    ring_request_frame[59],
    response_status,
    ring_request_frame[55:32],
    16'h0000,
    response_data
  };

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || send;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= forward ? in_frame : response_frame;
  end

endmodule
