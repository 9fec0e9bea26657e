// Group table updates from the register block. A read or a masked write is
// done as a read of the table word, a merge of the group's bitmap, and a write
// back, each on a cycle in which the lookup leaves the bank idle. After 16
// cycles of waiting in a phase, the bank is reserved for one cycle through a
// registered mask that the lookup arbiter obeys a cycle ahead.
module mfe_table_update (
  input  logic         clk,
  input  logic         reset_n,

  // register block
  input  logic         table_request,
  input  logic         table_write,
  input  logic [10:0]  table_group,
  input  logic         table_epoch,
  input  logic [15:0]  table_mask,
  input  logic [15:0]  table_data,
  output logic         table_done,
  output logic [15:0]  table_read_data,

  // lookup
  input  logic [3:0]   lookup_enable,
  input  logic [7:0]   lookup_address,
  output logic [3:0]   reserve_banks,

  // table macros
  output logic [3:0]   memory_enable,
  output logic [3:0]   memory_write_enable,
  output logic [31:0]  memory_address,
  output logic [63:0]  memory_write_data,
  input  logic [255:0] memory_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    MERGE,
    WRITE,
    DONE
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [63:0] word;

  logic [1:0] bank;
  logic [7:0] address;
  logic [1:0] field;
  logic       bank_idle;
  logic       issue;

  assign bank = table_group[2:1];
  assign address = table_group[10:3];
  // Table word: bits [16*(2*half + epoch) +: 16] hold the bitmap of the group
  // with group bit 0 = half, bit d of a bitmap being destination d.
  assign field = {table_group[0], table_epoch};
  assign bank_idle = !lookup_enable[bank];
  assign issue = (state == READ || state == WRITE) && bank_idle;

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (table_request) begin
            state <= READ;
          end
        end
        READ: begin
          if (issue) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (table_write) begin
            state <= WRITE;
          end else begin
            state <= DONE;
          end
        end
        WRITE: begin
          if (issue) begin
            state <= DONE;
          end
        end
        // The register block drops its request on the edge that ends done;
        // a request still high in the next cycle is taken as a new one.
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // waiting and bank reservation
  logic reserve;

  assign reserve = (state == READ || state == WRITE) && !issue && wait_count == 5'd15;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= 5'd0;
      reserve_banks <= 4'b0000;
    end else begin
      if (issue || state == IDLE || state == MERGE) begin
        wait_count <= 5'd0;
      end else if (wait_count != 5'd31) begin
        wait_count <= wait_count + 5'd1;
      end
      reserve_banks <= reserve ? 4'(1 << bank) : 4'b0000;
    end
  end

  // read and merge
  logic [63:0] old_word;
  logic [15:0] old_bitmap;
  logic [15:0] new_bitmap;

  assign old_word = memory_read_data[64*bank +: 64];
  assign old_bitmap = old_word[16*field +: 16];
  assign new_bitmap = table_write ? (old_bitmap & ~table_mask) | (table_data & table_mask) : old_bitmap;

  logic [63:0] merged_word;

  for (genvar index = 0; index < 4; index++) begin : g_field
    assign merged_word[16*index +: 16] = field == 2'(index) ? new_bitmap : old_word[16*index +: 16];
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      word <= merged_word;
    end
  end

  assign table_done = state == DONE;
  assign table_read_data = word[16*field +: 16];

  // macro ports, shared with the lookup
  for (genvar index = 0; index < 4; index++) begin : g_port
    logic engine;

    assign engine = issue && bank == 2'(index);
    assign memory_enable[index] = lookup_enable[index] || engine;
    assign memory_write_enable[index] = engine && state == WRITE;
    assign memory_address[8*index +: 8] = engine ? address : lookup_address;
  end

  assign memory_write_data = word;

endmodule
