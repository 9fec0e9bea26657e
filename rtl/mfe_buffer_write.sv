// Write port of one buffer macro, shared by the links 2p and 2p+1
module mfe_buffer_write (
  input  logic         clk,
  input  logic         reset_n,

  // words from the two links, element k for link 2p+k
  input  logic [1:0]   word_valid,
  input  logic [5:0]   word_slot,
  input  logic [5:0]   word_index,
  input  logic [127:0] word_data,
  output logic [1:0]   written,
  output logic [5:0]   written_slot,

  // macro write port
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data
);

  // one-word skid per link
  logic [1:0]   skid_valid;
  logic [5:0]   skid_slot;
  logic [5:0]   skid_index;
  logic [127:0] skid_data;

  logic [1:0]   waiting;
  logic [5:0]   waiting_slot;
  logic [5:0]   waiting_index;
  logic [127:0] waiting_data;

  for (genvar link = 0; link < 2; link++) begin : g_waiting
    assign waiting[link] = skid_valid[link] || word_valid[link];
    assign waiting_slot[3*link +: 3] = skid_valid[link] ? skid_slot[3*link +: 3] : word_slot[3*link +: 3];
    assign waiting_index[3*link +: 3] = skid_valid[link] ? skid_index[3*link +: 3] : word_index[3*link +: 3];
    assign waiting_data[64*link +: 64] = skid_valid[link] ? skid_data[64*link +: 64] : word_data[64*link +: 64];
  end

  // link to serve: a skid first, then the links in turn
  logic favor;
  logic serve;

  always_comb begin
    if (skid_valid[0]) begin
      serve = 1'b0;
    end else if (skid_valid[1]) begin
      serve = 1'b1;
    end else if (waiting == 2'b11) begin
      serve = favor;
    end else begin
      serve = waiting[1];
    end
  end

  assign written[0] = waiting[0] && !serve;
  assign written[1] = waiting[1] && serve;
  assign written_slot = waiting_slot;

  assign write_enable = waiting != 2'b00;
  assign write_address = serve ? {1'b1, waiting_slot[5:3], waiting_index[5:3]} : {1'b0, waiting_slot[2:0], waiting_index[2:0]};
  assign write_data = serve ? waiting_data[127:64] : waiting_data[63:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 2'b00;
      favor <= 1'b0;
    end else begin
      skid_valid <= waiting & ~written;
      if (waiting == 2'b11) begin
        favor <= !favor;
      end
    end
  end

  // A link makes at most one word every two cycles, so a skidded word is
  // always written before the next word of its link arrives.
  for (genvar link = 0; link < 2; link++) begin : g_skid
    always_ff @(posedge clk) begin
      if (waiting[link] && !written[link]) begin
        skid_slot[3*link +: 3] <= waiting_slot[3*link +: 3];
        skid_index[3*link +: 3] <= waiting_index[3*link +: 3];
        skid_data[64*link +: 64] <= waiting_data[64*link +: 64];
      end
    end
  end

endmodule
