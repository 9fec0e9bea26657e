// Lookup of waiting headers, one a cycle. A round-robin arbiter picks a link
// with a waiting header and a free descriptor entry, and the winner is
// registered at the table macros (stage 2). The macro reads the group word,
// and in stage 3 the bitmap of the cell's epoch and half (or the decoded
// unicast destination) goes through the best-link table to form the
// descriptor that the egress writes at the end of that cycle.
module mfe_lookup #(
  parameter int DESC_DEPTH = 4
) (
  input  logic          clk,
  input  logic          reset_n,

  // waiting headers
  input  logic [15:0]   head_valid,
  input  logic [15:0]   head_multicast,
  input  logic [15:0]   head_epoch,
  input  logic [175:0]  head_group,
  input  logic [47:0]   head_slot,
  input  logic [15:0]   head_check_ok,
  output logic [15:0]   head_grant,
  input  logic [127:0]  dead_slots,

  // group table
  input  logic [3:0]    reserve_banks,
  output logic [3:0]    table_enable,
  output logic [7:0]    table_address,
  input  logic [255:0]  table_read_data,

  // link choice
  input  logic [255:0]  best_links,
  input  logic [15:0]   reachable,

  // descriptors
  output logic          desc_valid,
  output logic [3:0]    desc_link,
  output logic [2:0]    desc_slot,
  output logic [15:0]   desc_outputs,
  input  logic [15:0]   desc_release,
  output logic          drop_valid,
  output logic [3:0]    drop_link,
  output logic [2:0]    drop_slot,

  // events
  output logic          event_header_error,
  output logic          event_bad_destination,
  output logic          event_empty_cell,
  output logic          event_unreachable
);

  localparam int RESERVE_WIDTH = $clog2(DESC_DEPTH + 1);

  // descriptor entries reserved per link
  logic [15:0] entry_free;
  logic [15:0] drop_return;

  assign drop_return = drop_valid ? 16'(1 << drop_link) : 16'h0000;

  for (genvar link = 0; link < 16; link++) begin : g_reserve
    logic [RESERVE_WIDTH-1:0] reserved;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + RESERVE_WIDTH'(head_grant[link]) - RESERVE_WIDTH'(desc_release[link]) - RESERVE_WIDTH'(drop_return[link]);
      end
    end

    assign entry_free[link] = reserved < RESERVE_WIDTH'(DESC_DEPTH);
  end

  // arbitration
  logic [15:0] blocked;
  logic [15:0] request;
  logic [15:0] above_last;
  logic [15:0] request_above;
  logic [15:0] grant_above;
  logic [15:0] grant_any;

  for (genvar link = 0; link < 16; link++) begin : g_blocked
    assign blocked[link] = head_multicast[link] && reserve_banks[head_group[11*link+1 +: 2]];
  end

  assign request = head_valid & entry_free & ~blocked;
  assign request_above = request & above_last;
  assign grant_above = request_above & (~request_above + 16'd1);
  assign grant_any = request & (~request + 16'd1);
  assign head_grant = request_above != 16'h0000 ? grant_above : grant_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= 16'hffff;
    end else if (request != 16'h0000) begin
      above_last <= ~((head_grant << 1) - 16'd1);
    end
  end

  // winner
  logic [3:0]  winner_link;
  logic [2:0]  winner_slot;
  logic        winner_multicast;
  logic        winner_epoch;
  logic [10:0] winner_group;
  logic        winner_check_ok;

  always_comb begin
    winner_link = 4'd0;
    winner_slot = 3'd0;
    winner_multicast = 1'b0;
    winner_epoch = 1'b0;
    winner_group = 11'd0;
    winner_check_ok = 1'b0;
    for (int link = 0; link < 16; link++) begin
      winner_link = winner_link | (head_grant[link] ? 4'(link) : 4'd0);
      winner_slot = winner_slot | (head_grant[link] ? head_slot[3*link +: 3] : 3'd0);
      winner_multicast = winner_multicast | (head_grant[link] & head_multicast[link]);
      winner_epoch = winner_epoch | (head_grant[link] & head_epoch[link]);
      winner_group = winner_group | (head_grant[link] ? head_group[11*link +: 11] : 11'd0);
      winner_check_ok = winner_check_ok | (head_grant[link] & head_check_ok[link]);
    end
  end

  // stage 2, at the table macros
  logic        stage2_valid;
  logic [3:0]  stage2_link;
  logic [2:0]  stage2_slot;
  logic        stage2_multicast;
  logic        stage2_epoch;
  logic [10:0] stage2_group;
  logic        stage2_check_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= head_grant != 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    stage2_link <= winner_link;
    stage2_slot <= winner_slot;
    stage2_multicast <= winner_multicast;
    stage2_epoch <= winner_epoch;
    stage2_group <= winner_group;
    stage2_check_ok <= winner_check_ok;
  end

  // table access, multicast only
  logic [3:0]  field_select;
  logic [15:0] select_next;
  logic [15:0] unicast_next;

  assign table_enable = (stage2_valid && stage2_multicast) ? 4'(1 << stage2_group[2:1]) : 4'b0000;
  assign table_address = stage2_group[10:3];

  // bank, half and epoch select one of 16 bitmaps across the four macros;
  // bitmap {half, epoch} of a word sits at bits [16*(2*half + epoch) +: 16]
  assign field_select = {stage2_group[2:1], stage2_group[0], stage2_epoch};
  assign select_next = stage2_multicast ? 16'(1 << field_select) : 16'h0000;
  assign unicast_next = stage2_multicast ? 16'h0000 : 16'(1 << stage2_group[3:0]);

  // stage 3, table read
  logic        stage3_valid;
  logic [3:0]  stage3_link;
  logic [2:0]  stage3_slot;
  logic        stage3_header_good;
  logic        stage3_check_ok;
  logic [15:0] stage3_select;
  logic [15:0] stage3_unicast;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_link <= stage2_link;
    stage3_slot <= stage2_slot;
    stage3_check_ok <= stage2_check_ok;
    stage3_header_good <= stage2_check_ok && (stage2_multicast || stage2_group[10:4] == 7'd0);
    stage3_select <= select_next;
    stage3_unicast <= unicast_next;
  end

  // destinations to links
  logic [15:0] bitmap;
  logic [15:0] outputs;
  logic        dead;
  logic        live;

  always_comb begin
    bitmap = stage3_unicast;
    for (int field = 0; field < 16; field++) begin
      bitmap = bitmap | (stage3_select[field] ? table_read_data[16*field +: 16] : 16'h0000);
    end
  end

  always_comb begin
    outputs = 16'h0000;
    for (int destination = 0; destination < 16; destination++) begin
      outputs = outputs | (bitmap[destination] ? best_links[16*destination +: 16] : 16'h0000);
    end
  end

  assign dead = dead_slots[8*stage3_link + 32'(stage3_slot)];
  assign live = stage3_valid && stage3_header_good && !dead;

  // A best-link row is empty exactly when its destination is unreachable, so
  // the link set is tested beside the link select rather than after it.
  logic any_output;

  assign any_output = (bitmap & reachable) != 16'h0000;
  assign desc_valid = live && any_output;
  assign desc_link = stage3_link;
  assign desc_slot = stage3_slot;
  assign desc_outputs = outputs;

  assign drop_valid = stage3_valid && !desc_valid;
  assign drop_link = stage3_link;
  assign drop_slot = stage3_slot;

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_header_error <= 1'b0;
      event_bad_destination <= 1'b0;
      event_empty_cell <= 1'b0;
      event_unreachable <= 1'b0;
    end else begin
      event_header_error <= stage3_valid && !stage3_check_ok;
      event_bad_destination <= stage3_valid && stage3_check_ok && !stage3_header_good;
      event_empty_cell <= live && !any_output;
      event_unreachable <= live && (bitmap & ~reachable) != 16'h0000;
    end
  end

endmodule
