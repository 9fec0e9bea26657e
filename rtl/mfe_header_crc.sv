// Header check: CRC-8 (x^8+x^2+x+1, initial value 0) over bits 31:8, MSB first
module mfe_header_crc (
  input  logic [31:0] header,
  output logic        check_ok
);

  logic [7:0] remainder;

  always_comb begin
    remainder = 8'h00;
    for (int bit_index = 31; bit_index >= 8; bit_index--) begin
      if (remainder[7] ^ header[bit_index]) begin
        remainder = {remainder[6:0], 1'b0} ^ 8'h07;
      end else begin
        remainder = {remainder[6:0], 1'b0};
      end
    end
  end

  assign check_ok = remainder == header[7:0];

endmodule
