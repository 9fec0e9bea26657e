// Pending-header FIFO against a reference queue: every waiting entry holds
// the header that was pushed in its turn, so the head is always the oldest.
// Sign-off mutant 31 sends the push of a pop-and-push at seven entries to
// the eighth entry, and this proof fails on it (formal-mutant-31-fails).
module header_fifo_order #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop
);

  logic             not_empty;
  logic [WIDTH-1:0] head;

  mfe_header_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .not_empty (not_empty),
    .head      (head)
  );

  // reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // reference queue: a ring of DEPTH entries with read and write pointers
  logic [WIDTH-1:0] queue [DEPTH];
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [3:0]       used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= 3'd0;
      write_index <= 3'd0;
      used <= 4'd0;
    end else begin
      if (push) begin
        queue[write_index] <= push_data;
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      used <= used + 4'(push) - 4'(pop);
    end
  end

  // The link receiver pops only a waiting header and never pushes a full
  // FIFO (assertions full_push and full_push_pop of formal-mutant-12).
  always_comb begin
    if (first_cycle) begin
      assume (!reset_n);
    end
    if (reset_n) begin
      assume (!(pop && used == 4'd0));
      assume (!(push && used == 4'(DEPTH)));
    end
  end

  always_comb begin
    depth_eight: assert (DEPTH == 8);
    if (!first_cycle) begin
      used_range: assert (used <= 4'(DEPTH));
      pointers: assert (write_index == read_index + used[2:0]);
      count_equal: assert (4'(dut.count) == used);
      not_empty_equal: assert (not_empty == (used != 4'd0));
      if (used != 4'd0) begin
        head_equal: assert (head == queue[read_index]);
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_comb begin
      if (!first_cycle && k < used) begin
        entry_equal: assert (dut.entries[k] == queue[3'(read_index + 3'(k))]);
      end
    end
  end

endmodule
