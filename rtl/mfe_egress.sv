// Egress half of the tile: descriptor queues, allocator, read streams, crossbar
// and output links. A descriptor waits in its input's queue until the allocator
// grants it a set of outputs; the input's read stream then reads the cell once
// from the pair buffer and the crossbar sends every beat to each granted output.
module mfe_egress #(
  parameter int DESC_DEPTH = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // descriptors from the ingress
  input  logic                desc_valid,
  input  logic [3:0]          desc_link,
  input  logic [2:0]          desc_slot,
  input  logic [15:0]         desc_outputs,
  output logic [15:0]         desc_release,

  // slot return and fill level
  output logic [15:0]         slot_free_valid,
  output logic [16*3-1:0]     slot_free_index,
  input  logic [16*8*4-1:0]   slot_word_count,

  // output credits for link choice
  output logic [16*4-1:0]     credit_count,

  // credit status registers
  input  logic [3:0]          credit_select,
  input  logic                credit_write,
  output logic [7:0]          credit_status,

  // buffer read ports
  output logic [7:0]          buf_read_enable,
  output logic [8*7-1:0]      buf_read_address,
  input  logic [8*64-1:0]     buf_read_data,

  // output links
  output logic [15:0]         tx_valid,
  output logic [15:0]         tx_sop,
  output logic [511:0]        tx_data,
  input  logic [15:0]         tx_credit
);

  localparam int ENTRIES = DESC_DEPTH + 1;

  logic                            phase;

  logic [16*ENTRIES-1:0]           entry_valid;
  logic [16*3*ENTRIES-1:0]         entry_slot;
  logic [16*16*ENTRIES-1:0]        entry_residual;
  logic [15:0]                     update_last;

  logic [15:0]                     credit_return;
  logic [15:0]                     input_grant;
  logic [16*3-1:0]                 input_grant_slot;
  logic [16*3-1:0]                 input_grant_entry;
  logic [16*16-1:0]                input_grant_outputs;
  logic [15:0]                     output_start;
  logic [16*16-1:0]                output_select;

  logic [15:0]                     read_issue;
  logic [16*6-1:0]                 read_address;
  logic [511:0]                    stream_beat;

  logic [511:0]                    out_data;
  logic [15:0]                     out_valid;
  logic [15:0]                     out_first;

  // Read-port phase. Even links read in cycles with phase 0, odd links with phase 1.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // descriptor queues
  for (genvar i = 0; i < 16; i++) begin : g_queue
    mfe_desc_queue #(
      .DESC_DEPTH (DESC_DEPTH)
    ) u_queue (
      .clk            (clk),
      .reset_n        (reset_n),
      .append_valid   (desc_valid & (desc_link == 4'(i))),
      .append_slot    (desc_slot),
      .append_outputs (desc_outputs),
      .update_valid   (input_grant[i]),
      .update_entry   (input_grant_entry[3*i +: 3]),
      .update_clear   (input_grant_outputs[16*i +: 16]),
      .update_last    (update_last[i]),
      .entry_valid    (entry_valid[ENTRIES*i +: ENTRIES]),
      .entry_slot     (entry_slot[3*ENTRIES*i +: 3*ENTRIES]),
      .entry_residual (entry_residual[16*ENTRIES*i +: 16*ENTRIES]),
      .release_pulse  (desc_release[i])
    );
  end

  mfe_allocator #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_allocator (
    .clk                 (clk),
    .reset_n             (reset_n),
    .entry_valid         (entry_valid),
    .entry_slot          (entry_slot),
    .entry_residual      (entry_residual),
    .credit_return       (credit_return),
    .credit_count        (credit_count),
    .status_select       (credit_select),
    .status_write        (credit_write),
    .status_data         (credit_status),
    .input_grant         (input_grant),
    .input_grant_slot    (input_grant_slot),
    .input_grant_entry   (input_grant_entry),
    .input_grant_outputs (input_grant_outputs),
    .output_start        (output_start),
    .output_select       (output_select)
  );

  // read streams
  for (genvar i = 0; i < 16; i++) begin : g_stream
    mfe_read_stream #(
      .PARITY (1'(i % 2))
    ) u_stream (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .phase           (phase),
      .start           (input_grant[i]),
      .start_slot      (input_grant_slot[3*i +: 3]),
      .start_last      (update_last[i]),
      .word_count      (slot_word_count[32*i +: 32]),
      .read_issue      (read_issue[i]),
      .read_address    (read_address[6*i +: 6]),
      .read_data       (buf_read_data[64*(i/2) +: 64]),
      .slot_free_valid (slot_free_valid[i]),
      .slot_free_index (slot_free_index[3*i +: 3]),
      .beat            (stream_beat[32*i +: 32])
    );
  end

  // pair read ports, address = {link bit 0, slot, word}
  for (genvar p = 0; p < 8; p++) begin : g_read_port
    assign buf_read_enable[p] = read_issue[2*p] | read_issue[2*p+1];
    assign buf_read_address[7*p +: 7] = phase ? {1'b1, read_address[6*(2*p+1) +: 6]}
                                              : {1'b0, read_address[6*(2*p) +: 6]};
  end

  mfe_crossbar u_crossbar (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .stream_beat (stream_beat),
    .load        (output_start),
    .load_select (output_select),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_first   (out_first)
  );

  // output links
  for (genvar o = 0; o < 16; o++) begin : g_link
    mfe_link_tx u_link (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .out_data      (out_data[32*o +: 32]),
      .out_valid     (out_valid[o]),
      .out_first     (out_first[o]),
      .credit_return (credit_return[o]),
      .tx_valid      (tx_valid[o]),
      .tx_sop        (tx_sop[o]),
      .tx_data       (tx_data[32*o +: 32]),
      .tx_credit     (tx_credit[o])
    );
  end

endmodule
