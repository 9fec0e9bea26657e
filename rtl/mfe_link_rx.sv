// One input link. Each beat is registered, a header takes the lowest free slot
// of eight and waits for the lookup in a pending-header FIFO, and beat pairs
// leave as 64-bit words for the buffer write port. Freed slots (a dropped cell
// after its last beat, or a slot released by the egress) return to the free
// mask and come back to the sender through a pending-credit counter.
module mfe_link_rx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // link pins
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic [31:0] rx_data,
  output logic        rx_credit,

  // waiting header to the lookup
  output logic        head_valid,
  output logic        head_multicast,
  output logic        head_epoch,
  output logic [10:0] head_group,
  output logic [2:0]  head_slot,
  output logic        head_check_ok,
  input  logic        head_grant,

  // lookup outcome
  input  logic        drop_valid,
  input  logic [2:0]  drop_slot,
  output logic [7:0]  dead_slots,

  // words to the buffer write port
  output logic        word_valid,
  output logic [2:0]  word_slot,
  output logic [2:0]  word_index,
  output logic [63:0] word_data,
  input  logic        word_written,
  input  logic [2:0]  word_written_slot,
  output logic [31:0] slot_word_count,

  // slot release from the egress
  input  logic        slot_free_valid,
  input  logic [2:0]  slot_free_index,

  // events
  output logic        event_overrun,
  output logic        event_framing
);

  // input register
  logic        input_valid;
  logic        input_sop;
  logic [31:0] input_data;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_sop <= 1'b0;
    end else begin
      input_valid <= rx_valid;
      input_sop <= rx_sop;
    end
  end

  mfe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rx_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= rx_data;
  end

  // cell framing
  logic       in_cell;
  logic [3:0] beat;
  logic [2:0] current_slot;
  logic       start;
  logic       cut;
  logic       payload;
  logic       cell_end;

  assign start = input_valid && input_sop;
  assign cut = in_cell && (!input_valid || input_sop);
  assign payload = in_cell && input_valid && !input_sop;
  assign cell_end = cut || (payload && beat == 4'd15);

  // slot allocation
  logic [7:0] free_slots;
  logic [2:0] new_slot;
  logic       accept;

  always_comb begin
    new_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (free_slots[slot]) begin
        new_slot = 3'(slot);
      end
    end
  end

  assign accept = start && free_slots != 8'h00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cell <= 1'b0;
      beat <= 4'd0;
      current_slot <= 3'd0;
    end else if (accept) begin
      in_cell <= 1'b1;
      beat <= 4'd1;
      current_slot <= new_slot;
    end else if (cell_end || start) begin
      in_cell <= 1'b0;
    end else if (payload) begin
      beat <= beat + 4'd1;
    end
  end

  // gearbox
  logic        low_enable;
  logic        gearbox_clk;
  logic [31:0] low_half;

  assign low_enable = accept || (payload && !beat[0]);

  mfe_clock_gate u_gearbox_gate (
    .clk         (clk),
    .enable      (low_enable | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gearbox_clk)
  );

  always_ff @(posedge gearbox_clk) begin
    low_half <= input_data;
  end

  assign word_valid = payload && beat[0];
  assign word_slot = current_slot;
  assign word_index = beat[3:1];
  assign word_data = {input_data, low_half};

  // header check and pending headers
  logic        check_ok;
  logic [16:0] arriving;
  logic [16:0] fifo_head;
  logic        fifo_not_empty;
  logic        push;
  logic        pop;

  mfe_header_crc u_header_crc (
    .header   (input_data),
    .check_ok (check_ok)
  );

  assign arriving = {check_ok, new_slot, input_data[29:19], input_data[30], input_data[31]};
  assign pop = head_grant && fifo_not_empty;
  assign push = accept && !(head_grant && !fifo_not_empty);

  // Every waiting header holds a slot, so eight entries never overflow. Fewer
  // would not do: when update reservations take lookup cycles at full load,
  // headers queue even on links with free descriptor entries.
  mfe_header_fifo #(
    .DEPTH (8),
    .WIDTH (17)
  ) u_pending (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (push),
    .push_data (arriving),
    .pop       (pop),
    .not_empty (fifo_not_empty),
    .head      (fifo_head)
  );

  logic [16:0] head;

  assign head = fifo_not_empty ? fifo_head : arriving;
  assign head_valid = fifo_not_empty || accept;
  assign head_multicast = head[0];
  assign head_epoch = head[1];
  assign head_group = head[12:2];
  assign head_slot = head[15:13];
  assign head_check_ok = head[16];

  // slot state
  logic [7:0] allocate;
  logic [7:0] ended_slots;
  logic [7:0] dropped_slots;
  logic [7:0] cut_slots;
  logic [7:0] release_slots;
  logic [7:0] egress_free;
  logic [7:0] current_onehot;
  logic [7:0] drop_onehot;

  assign allocate = accept ? 8'(1 << new_slot) : 8'h00;
  assign current_onehot = 8'(1 << current_slot);
  assign drop_onehot = drop_valid ? 8'(1 << drop_slot) : 8'h00;
  assign egress_free = slot_free_valid ? 8'(1 << slot_free_index) : 8'h00;
  assign release_slots = ended_slots & dropped_slots;
  assign dead_slots = cut_slots | (cut ? current_onehot : 8'h00);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_slots <= 8'hff;
      ended_slots <= 8'h00;
      dropped_slots <= 8'h00;
      cut_slots <= 8'h00;
    end else begin
      free_slots <= (free_slots & ~allocate) | release_slots | egress_free;
      ended_slots <= (ended_slots & ~allocate & ~release_slots) | (cell_end ? current_onehot : 8'h00);
      dropped_slots <= (dropped_slots & ~allocate & ~release_slots) | drop_onehot;
      cut_slots <= (cut_slots & ~allocate) | (cut ? current_onehot : 8'h00);
    end
  end

  // words written per slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_count
    logic [3:0] count;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= 4'd0;
      end else if (allocate[slot]) begin
        count <= 4'd0;
      end else if (word_written && word_written_slot == 3'(slot)) begin
        count <= count + 4'd1;
      end
    end

    assign slot_word_count[4*slot +: 4] = count;
  end

  // credit return, one pulse a cycle
  logic [3:0] freed;
  logic [3:0] pending_credits;
  logic       credit_due;

  always_comb begin
    freed = {3'd0, slot_free_valid};
    for (int slot = 0; slot < 8; slot++) begin
      freed = freed + {3'd0, release_slots[slot]};
    end
  end

  assign credit_due = pending_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_credits <= 4'd0;
      rx_credit <= 1'b0;
    end else begin
      pending_credits <= pending_credits + freed - {3'd0, credit_due};
      rx_credit <= credit_due;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_overrun <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_overrun <= start && !accept;
      event_framing <= cut;
    end
  end

endmodule
