// Link choice. The reachability map says which output links reach each
// destination. Every cycle we pick, for each destination, the reachable link
// with the most credits, from a registered copy of the credit counts, and
// register the choice as a one-hot row. Ties go by a rank that changes every
// cycle, so equal links share the load.
module mfe_link_choice (
  input  logic         clk,
  input  logic         reset_n,

  // reachability writes
  input  logic         reach_write,
  input  logic [3:0]   reach_destination,
  input  logic [15:0]  reach_mask,
  input  logic [15:0]  reach_data,
  output logic [255:0] reach_map,

  // output credits
  input  logic [63:0]  credit_count,

  // best link per destination, one-hot
  output logic [255:0] best_links,
  output logic [15:0]  reachable
);

  // reachability map
  for (genvar destination = 0; destination < 16; destination++) begin : g_reach
    logic [15:0] row;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row <= 16'(1 << destination);
      end else if (reach_write && reach_destination == 4'(destination)) begin
        row <= (row & ~reach_mask) | (reach_data & reach_mask);
      end
    end

    assign reach_map[16*destination +: 16] = row;
  end

  // credit snapshot and tie rank
  logic [63:0] credits;
  logic [3:0]  rotation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
      rotation <= 4'd0;
    end else begin
      credits <= credit_count;
      rotation <= rotation + 4'd1;
    end
  end

  // The rank is the link number XOR a counter, so for any two links of equal
  // credit each one wins in half of the cycles.
  logic [7:0] key [16];

  for (genvar link = 0; link < 16; link++) begin : g_key
    assign key[link] = {credits[4*link +: 4], 4'(link) ^ rotation};
  end

  // pairwise order, shared by all destinations
  logic [15:0] wins [16];

  for (genvar link = 0; link < 16; link++) begin : g_wins
    for (genvar other = 0; other < 16; other++) begin : g_other
      if (other == link) begin : g_self
        assign wins[link][other] = 1'b1;
      end else if (other > link) begin : g_compare
        assign wins[link][other] = key[link] > key[other];
      end else begin : g_mirror
        assign wins[link][other] = !(key[other] > key[link]);
      end
    end
  end

  // best reachable link per destination
  for (genvar destination = 0; destination < 16; destination++) begin : g_best
    logic [15:0] row;
    logic [15:0] winner;
    logic [15:0] best;

    assign row = reach_map[16*destination +: 16];

    for (genvar link = 0; link < 16; link++) begin : g_link
      assign winner[link] = row[link] && ((wins[link] | ~row) == 16'hffff);
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        best <= 16'(1 << destination);
      end else begin
        best <= winner;
      end
    end

    assign best_links[16*destination +: 16] = best;
    assign reachable[destination] = best != 16'h0000;
  end

endmodule
