// Input side of the allocator for one input link: picks the descriptor to request.
// Entries 0 to DESC_DEPTH-1 are the queue in arrival order and entry DESC_DEPTH is
// the descriptor written this cycle, always the youngest. The oldest descriptor with
// an available output wins, and a younger one is only picked while the oldest waits
// on outputs that all lack credits, so cells to one output keep their order.
module mfe_request_select #(
  parameter int DESC_DEPTH = 4
) (
  input  logic [DESC_DEPTH:0]          entry_valid,
  input  logic [3*(DESC_DEPTH+1)-1:0]  entry_slot,
  input  logic [16*(DESC_DEPTH+1)-1:0] entry_residual,
  input  logic [15:0]                  output_free,
  input  logic [15:0]                  output_credit,
  input  logic                         input_idle,
  output logic [15:0]                  request_outputs,
  output logic [2:0]                   request_slot,
  output logic [2:0]                   request_entry
);

  localparam int ENTRIES = DESC_DEPTH + 1;

  logic [15:0]        available;
  logic [15:0]        candidate [ENTRIES];
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;
  logic               head_busy;
  logic [2:0]         queue_count;

  assign available = output_free & output_credit;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_candidate
    assign candidate[k] = entry_residual[16*k +: 16] & available & {16{entry_valid[k]}};
    assign hit[k] = |candidate[k];
  end

  // Pass-over rule. A head whose outputs all lack credits may be passed without
  // limit, and one that still needs an output with a credit is never passed.
  assign head_busy = entry_valid[0] & !hit[0] & (|(entry_residual[15:0] & output_credit));
  assign eligible = {hit[ENTRIES-1:1] & {(ENTRIES-1){!head_busy}}, hit[0]};

  // oldest eligible descriptor
  always_comb begin
    logic [ENTRIES-1:0] prefix;
    prefix = eligible;
    for (int distance = 1; distance < ENTRIES; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    pick = eligible & ~(prefix << 1);
  end

  // The new descriptor joins the queue behind the valid entries next cycle,
  // so its entry number is the current count.
  always_comb begin
    queue_count = '0;
    for (int k = 0; k < DESC_DEPTH; k++) begin
      if (entry_valid[k]) begin
        queue_count = 3'(k + 1);
      end
    end
  end

  // request of the picked descriptor
  always_comb begin
    request_outputs = '0;
    request_slot = '0;
    request_entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (pick[k]) begin
        request_outputs = request_outputs | candidate[k];
        request_slot = request_slot | entry_slot[3*k +: 3];
      end
    end
    for (int k = 0; k < DESC_DEPTH; k++) begin
      if (pick[k]) begin
        request_entry = request_entry | 3'(k);
      end
    end
    if (pick[ENTRIES-1]) begin
      request_entry = request_entry | queue_count;
    end
    request_outputs = request_outputs & {16{input_idle}};
  end

endmodule
