// Multicast cell-switch tile: 16 input links, 16 output links, 64-byte cells.
// Cells are stored once in the pair buffers, looked up in the group table,
// queued as descriptors per input, granted to a set of outputs at once and
// read out a single time through the crossbar to every granted output.
module mfe_tile #(
  parameter int DESC_DEPTH = 3
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // input links
  input  logic [15:0]  rx_valid,
  input  logic [15:0]  rx_sop,
  input  logic [511:0] rx_data,
  output logic [15:0]  rx_credit,

  // output links
  output logic [15:0]  tx_valid,
  output logic [15:0]  tx_sop,
  output logic [511:0] tx_data,
  input  logic [15:0]  tx_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [2:0]   tile_id,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  mfe_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  mfe_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .test_mode     (test_mode),
    .reset_n       (ring_reset_n)
  );

  // cell buffer ports
  logic [7:0]       buf_write_enable;
  logic [8*7-1:0]   buf_write_address;
  logic [8*64-1:0]  buf_write_data;
  logic [7:0]       buf_read_enable;
  logic [8*7-1:0]   buf_read_address;
  logic [8*64-1:0]  buf_read_data;

  // ingress to egress
  logic             desc_valid;
  logic [3:0]       desc_link;
  logic [2:0]       desc_slot;
  logic [15:0]      desc_outputs;
  logic [16*8*4-1:0] slot_word_count;

  // egress to ingress
  logic [15:0]      desc_release;
  logic [15:0]      slot_free_valid;
  logic [16*3-1:0]  slot_free_index;
  logic [16*4-1:0]  credit_count;

  // register block to the allocator's credit status
  logic [3:0]       credit_select;
  logic             credit_write;
  logic [7:0]       credit_status;
  logic             core_response_credit_hit;
  logic [7:0]       core_response_credit;

  // register block to ingress
  logic             table_request;
  logic             table_write;
  logic [10:0]      table_group;
  logic             table_epoch;
  logic [15:0]      table_mask;
  logic [15:0]      table_data;
  logic             table_done;
  logic [15:0]      table_read_data;
  logic             reach_write;
  logic [3:0]       reach_destination;
  logic [15:0]      reach_mask;
  logic [15:0]      reach_data;
  logic [255:0]     reach_map;

  // error events
  logic             event_header_error;
  logic             event_bad_destination;
  logic             event_empty_cell;
  logic             event_unreachable;
  logic [15:0]      event_overrun;
  logic [15:0]      event_framing;

  // ring crossing
  logic             ring_request;
  logic [63:0]      ring_request_frame;
  logic             core_ack;
  logic [2:0]       core_response_status;
  logic [15:0]      core_response_data;

  mfe_ingress #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_ingress (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .rx_valid              (rx_valid),
    .rx_sop                (rx_sop),
    .rx_data               (rx_data),
    .rx_credit             (rx_credit),
    .buf_write_enable      (buf_write_enable),
    .buf_write_address     (buf_write_address),
    .buf_write_data        (buf_write_data),
    .desc_valid            (desc_valid),
    .desc_link             (desc_link),
    .desc_slot             (desc_slot),
    .desc_outputs          (desc_outputs),
    .desc_release          (desc_release),
    .slot_free_valid       (slot_free_valid),
    .slot_free_index       (slot_free_index),
    .slot_word_count       (slot_word_count),
    .credit_count          (credit_count),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_group           (table_group),
    .table_epoch           (table_epoch),
    .table_mask            (table_mask),
    .table_data            (table_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .reach_write           (reach_write),
    .reach_destination     (reach_destination),
    .reach_mask            (reach_mask),
    .reach_data            (reach_data),
    .reach_map             (reach_map),
    .event_header_error    (event_header_error),
    .event_bad_destination (event_bad_destination),
    .event_empty_cell      (event_empty_cell),
    .event_unreachable     (event_unreachable),
    .event_overrun         (event_overrun),
    .event_framing         (event_framing)
  );

  // cell buffer, one macro per link pair
  for (genvar pair = 0; pair < 8; pair++) begin : g_buffer
    mfe_sram_1r1w_128x64 u_buffer (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .write_enable  (buf_write_enable[pair]),
      .write_address (buf_write_address[7*pair +: 7]),
      .write_data    (buf_write_data[64*pair +: 64]),
      .read_enable   (buf_read_enable[pair]),
      .read_address  (buf_read_address[7*pair +: 7]),
      .read_data     (buf_read_data[64*pair +: 64])
    );
  end

  mfe_egress #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_egress (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_link        (desc_link),
    .desc_slot        (desc_slot),
    .desc_outputs     (desc_outputs),
    .desc_release     (desc_release),
    .slot_free_valid  (slot_free_valid),
    .slot_free_index  (slot_free_index),
    .slot_word_count  (slot_word_count),
    .credit_count     (credit_count),
    .credit_select    (credit_select),
    .credit_write     (credit_write),
    .credit_status    (credit_status),
    .buf_read_enable  (buf_read_enable),
    .buf_read_address (buf_read_address),
    .buf_read_data    (buf_read_data),
    .tx_valid         (tx_valid),
    .tx_sop           (tx_sop),
    .tx_data          (tx_data),
    .tx_credit        (tx_credit)
  );

  mfe_regs #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_regs (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .ring_request          (ring_request),
    .ring_request_frame    (ring_request_frame),
    .core_ack              (core_ack),
    .core_response_status  (core_response_status),
    .core_response_data    (core_response_data),
    .core_response_credit_hit (core_response_credit_hit),
    .core_response_credit  (core_response_credit),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_group           (table_group),
    .table_epoch           (table_epoch),
    .table_mask            (table_mask),
    .table_data            (table_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .reach_write           (reach_write),
    .reach_destination     (reach_destination),
    .reach_mask            (reach_mask),
    .reach_data            (reach_data),
    .reach_map             (reach_map),
    .credit_select         (credit_select),
    .credit_write          (credit_write),
    .credit_status         (credit_status),
    .event_header_error    (event_header_error),
    .event_bad_destination (event_bad_destination),
    .event_empty_cell      (event_empty_cell),
    .event_unreachable     (event_unreachable),
    .event_overrun         (event_overrun),
    .event_framing         (event_framing)
  );

  mfe_ring_node u_ring_node (
    .clk                  (ring_clk),
    .reset_n              (ring_reset_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .tile_id              (tile_id),
    .core_reset_n         (core_reset_n),
    .ring_request         (ring_request),
    .ring_request_frame   (ring_request_frame),
    .core_ack             (core_ack),
    .core_response_status (core_response_status),
    .core_response_data   (core_response_data),
    .core_response_credit_hit (core_response_credit_hit),
    .core_response_credit (core_response_credit)
  );

  // Scan chains are stitched in the layout; the RTL holds the ports only.
  assign scan_out = '0;

endmodule
