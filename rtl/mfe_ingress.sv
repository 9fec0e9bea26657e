// Ingress half of the tile: 16 link receivers, the eight buffer write ports,
// the lookup with its four group-table macros and update engine, and link
// choice. It hands each accepted cell to the egress as a descriptor and gets
// back descriptor and slot releases.
module mfe_ingress #(
  parameter int DESC_DEPTH = 4
) (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // input links
  input  logic [15:0]    rx_valid,
  input  logic [15:0]    rx_sop,
  input  logic [511:0]   rx_data,
  output logic [15:0]    rx_credit,

  // cell buffer write ports
  output logic [7:0]     buf_write_enable,
  output logic [8*7-1:0] buf_write_address,
  output logic [8*64-1:0] buf_write_data,

  // egress
  output logic           desc_valid,
  output logic [3:0]     desc_link,
  output logic [2:0]     desc_slot,
  output logic [15:0]    desc_outputs,
  input  logic [15:0]    desc_release,
  input  logic [15:0]    slot_free_valid,
  input  logic [16*3-1:0] slot_free_index,
  output logic [16*8*4-1:0] slot_word_count,
  input  logic [16*4-1:0] credit_count,

  // register block
  input  logic           table_request,
  input  logic           table_write,
  input  logic [10:0]    table_group,
  input  logic           table_epoch,
  input  logic [15:0]    table_mask,
  input  logic [15:0]    table_data,
  output logic           table_done,
  output logic [15:0]    table_read_data,
  input  logic           reach_write,
  input  logic [3:0]     reach_destination,
  input  logic [15:0]    reach_mask,
  input  logic [15:0]    reach_data,
  output logic [255:0]   reach_map,

  // error events
  output logic           event_header_error,
  output logic           event_bad_destination,
  output logic           event_empty_cell,
  output logic           event_unreachable,
  output logic [15:0]    event_overrun,
  output logic [15:0]    event_framing
);

  // link receivers
  logic [15:0]    head_valid;
  logic [15:0]    head_multicast;
  logic [15:0]    head_epoch;
  logic [175:0]   head_group;
  logic [47:0]    head_slot;
  logic [15:0]    head_check_ok;
  logic [15:0]    head_grant;
  logic [127:0]   dead_slots;
  logic           drop_valid;
  logic [3:0]     drop_link;
  logic [2:0]     drop_slot;
  logic [15:0]    word_valid;
  logic [47:0]    word_slot;
  logic [47:0]    word_index;
  logic [1023:0]  word_data;
  logic [15:0]    word_written;
  logic [47:0]    word_written_slot;

  for (genvar link = 0; link < 16; link++) begin : g_link
    mfe_link_rx u_link_rx (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .rx_valid          (rx_valid[link]),
      .rx_sop            (rx_sop[link]),
      .rx_data           (rx_data[32*link +: 32]),
      .rx_credit         (rx_credit[link]),
      .head_valid        (head_valid[link]),
      .head_multicast    (head_multicast[link]),
      .head_epoch        (head_epoch[link]),
      .head_group        (head_group[11*link +: 11]),
      .head_slot         (head_slot[3*link +: 3]),
      .head_check_ok     (head_check_ok[link]),
      .head_grant        (head_grant[link]),
      .drop_valid        (drop_valid && drop_link == 4'(link)),
      .drop_slot         (drop_slot),
      .dead_slots        (dead_slots[8*link +: 8]),
      .word_valid        (word_valid[link]),
      .word_slot         (word_slot[3*link +: 3]),
      .word_index        (word_index[3*link +: 3]),
      .word_data         (word_data[64*link +: 64]),
      .word_written      (word_written[link]),
      .word_written_slot (word_written_slot[3*link +: 3]),
      .slot_word_count   (slot_word_count[32*link +: 32]),
      .slot_free_valid   (slot_free_valid[link]),
      .slot_free_index   (slot_free_index[3*link +: 3]),
      .event_overrun     (event_overrun[link]),
      .event_framing     (event_framing[link])
    );
  end

  // buffer write ports
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    mfe_buffer_write u_buffer_write (
      .clk           (clk),
      .reset_n       (reset_n),
      .word_valid    (word_valid[2*pair +: 2]),
      .word_slot     (word_slot[6*pair +: 6]),
      .word_index    (word_index[6*pair +: 6]),
      .word_data     (word_data[128*pair +: 128]),
      .written       (word_written[2*pair +: 2]),
      .written_slot  (word_written_slot[6*pair +: 6]),
      .write_enable  (buf_write_enable[pair]),
      .write_address (buf_write_address[7*pair +: 7]),
      .write_data    (buf_write_data[64*pair +: 64])
    );
  end

  // link choice
  logic [255:0] best_links;
  logic [15:0]  reachable;

  mfe_link_choice u_link_choice (
    .clk               (clk),
    .reset_n           (reset_n),
    .reach_write       (reach_write),
    .reach_destination (reach_destination),
    .reach_mask        (reach_mask),
    .reach_data        (reach_data),
    .reach_map         (reach_map),
    .credit_count      (credit_count),
    .best_links        (best_links),
    .reachable         (reachable)
  );

  // lookup
  logic [3:0]   reserve_banks;
  logic [3:0]   lookup_enable;
  logic [7:0]   lookup_address;
  logic [255:0] table_word;

  mfe_lookup #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_lookup (
    .clk                   (clk),
    .reset_n               (reset_n),
    .head_valid            (head_valid),
    .head_multicast        (head_multicast),
    .head_epoch            (head_epoch),
    .head_group            (head_group),
    .head_slot             (head_slot),
    .head_check_ok         (head_check_ok),
    .head_grant            (head_grant),
    .dead_slots            (dead_slots),
    .reserve_banks         (reserve_banks),
    .table_enable          (lookup_enable),
    .table_address         (lookup_address),
    .table_read_data       (table_word),
    .best_links            (best_links),
    .reachable             (reachable),
    .desc_valid            (desc_valid),
    .desc_link             (desc_link),
    .desc_slot             (desc_slot),
    .desc_outputs          (desc_outputs),
    .desc_release          (desc_release),
    .drop_valid            (drop_valid),
    .drop_link             (drop_link),
    .drop_slot             (drop_slot),
    .event_header_error    (event_header_error),
    .event_bad_destination (event_bad_destination),
    .event_empty_cell      (event_empty_cell),
    .event_unreachable     (event_unreachable)
  );

  // table update engine
  logic [3:0]  memory_enable;
  logic [3:0]  memory_write_enable;
  logic [31:0] memory_address;
  logic [63:0] memory_write_data;

  mfe_table_update u_table_update (
    .clk                 (clk),
    .reset_n             (reset_n),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_group         (table_group),
    .table_epoch         (table_epoch),
    .table_mask          (table_mask),
    .table_data          (table_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .lookup_enable       (lookup_enable),
    .lookup_address      (lookup_address),
    .reserve_banks       (reserve_banks),
    .memory_enable       (memory_enable),
    .memory_write_enable (memory_write_enable),
    .memory_address      (memory_address),
    .memory_write_data   (memory_write_data),
    .memory_read_data    (table_word)
  );

  // group table, one macro per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_table
    mfe_sram_1p_256x64 u_table (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (memory_enable[bank]),
      .write_enable (memory_write_enable[bank]),
      .address      (memory_address[8*bank +: 8]),
      .write_data   (memory_write_data),
      .read_data    (table_word[64*bank +: 64])
    );
  end

endmodule
