module dce_secded_dec
  import dce_pkg::*;
(
  input  logic [63:0] codeword,
  output logic [56:0] payload,
  output logic        corrected,
  output logic        uncorrectable
);

  // hamming positions whose number has bit k set
  function automatic logic [63:0] check_span(int k);
    logic [63:0] mask;
    for (int position = 0; position < 64; position++) begin
      mask[position] = ((position >> k) & 1) == 1;
    end
    return mask;
  endfunction

  // hamming position of a payload bit, counting positions that are not powers of two
  function automatic int data_position(int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  logic [5:0]  syndrome;
  logic        parity;

  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    assign syndrome[k] = ^(codeword & check_span(k));
  end

  assign parity = ^codeword;

  // odd parity is one error, at the syndrome position or in bit 0
  for (genvar i = 0; i < 57; i++) begin : g_payload
    localparam int POSITION = data_position(i);
    assign payload[i] = codeword[POSITION] ^ (parity && syndrome == 6'(POSITION));
  end

  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
