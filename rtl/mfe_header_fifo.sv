// Pending-header FIFO; the head is always entry 0
module mfe_header_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH-1:0]       entries [DEPTH];

  assign not_empty = count != '0;
  assign head = entries[0];

  // occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // entries shift towards the head on a pop
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] behind;

    if (entry < DEPTH - 1) begin : g_inner
      assign behind = entries[entry + 1];
    end else begin : g_last
      assign behind = entries[entry];
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && count == COUNT_WIDTH'(entry + 1)) begin
          entries[entry] <= push_data;
        end else begin
          entries[entry] <= behind;
        end
      end else if (push && count == COUNT_WIDTH'(entry)) begin
        entries[entry] <= push_data;
      end
    end
  end

endmodule
