// Descriptor queue of one input link: {slot, residual output bitmap} in arrival order.
// A new descriptor lands in the incoming register and joins the queue behind the
// valid entries one cycle later. Grants clear outputs from one entry, and an entry
// whose bitmap empties leaves the queue while the younger ones move down.
module mfe_desc_queue #(
  parameter int DESC_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         reset_n,

  // new descriptor
  input  logic                         append_valid,
  input  logic [2:0]                   append_slot,
  input  logic [15:0]                  append_outputs,

  // granted outputs
  input  logic                         update_valid,
  input  logic [2:0]                   update_entry,
  input  logic [15:0]                  update_clear,
  output logic                         update_last,

  // entries, incoming register last
  output logic [DESC_DEPTH:0]          entry_valid,
  output logic [3*(DESC_DEPTH+1)-1:0]  entry_slot,
  output logic [16*(DESC_DEPTH+1)-1:0] entry_residual,
  output logic                         release_pulse
);

  logic                  incoming_valid;
  logic [2:0]            incoming_slot;
  logic [15:0]           incoming_residual;
  logic [DESC_DEPTH-1:0] valid;
  logic [2:0]            slot [DESC_DEPTH];
  logic [15:0]           residual [DESC_DEPTH];

  logic [15:0]           cleared [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] remove;
  logic [DESC_DEPTH-1:0] shift;
  logic [DESC_DEPTH-1:0] kept_valid;
  logic [2:0]            kept_slot [DESC_DEPTH];
  logic [15:0]           kept_residual [DESC_DEPTH];
  logic [DESC_DEPTH-1:0] append_here;

  // clear granted outputs
  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_clear
    logic selected;
    assign selected = update_valid & (update_entry == 3'(k));
    assign cleared[k] = residual[k] & ~(update_clear & {16{selected}});
    assign remove[k] = selected & valid[k] & (cleared[k] == '0);
  end

  assign update_last = |remove;

  // close the gap
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < DESC_DEPTH; k++) begin
      seen = seen | remove[k];
      shift[k] = seen;
    end
  end

  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_shift
    if (k == DESC_DEPTH - 1) begin : g_top
      assign kept_valid[k] = valid[k] & !shift[k];
      assign kept_slot[k] = slot[k];
      assign kept_residual[k] = cleared[k];
    end else begin : g_inner
      assign kept_valid[k] = shift[k] ? valid[k+1] : valid[k];
      assign kept_slot[k] = shift[k] ? slot[k+1] : slot[k];
      assign kept_residual[k] = shift[k] ? cleared[k+1] : cleared[k];
    end
  end

  // append behind the last kept entry
  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_append
    if (k == 0) begin : g_first
      assign append_here[k] = incoming_valid & !kept_valid[k];
    end else begin : g_next
      assign append_here[k] = incoming_valid & !kept_valid[k] & kept_valid[k-1];
    end
  end

  // incoming register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= append_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      incoming_slot <= append_slot;
      incoming_residual <= append_outputs;
    end
  end

  // queue entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      release_pulse <= 1'b0;
    end else begin
      valid <= kept_valid | append_here;
      release_pulse <= update_last;
    end
  end

  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (append_here[k]) begin
        slot[k] <= incoming_slot;
        residual[k] <= incoming_residual;
      end else begin
        slot[k] <= kept_slot[k];
        residual[k] <= kept_residual[k];
      end
    end
  end

  // entry view
  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_view
    assign entry_valid[k] = valid[k];
    assign entry_slot[3*k +: 3] = slot[k];
    assign entry_residual[16*k +: 16] = residual[k];
  end

  assign entry_valid[DESC_DEPTH] = incoming_valid;
  assign entry_slot[3*DESC_DEPTH +: 3] = incoming_slot;
  assign entry_residual[16*DESC_DEPTH +: 16] = incoming_residual;

endmodule
