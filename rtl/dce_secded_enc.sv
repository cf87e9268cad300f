module dce_secded_enc
  import dce_pkg::*;
(
  input  logic [56:0] payload,
  output logic [63:0] codeword
);

  // hamming positions whose number has bit k set
  function automatic logic [63:0] check_span(int k);
    logic [63:0] mask;
    for (int position = 0; position < 64; position++) begin
      mask[position] = ((position >> k) & 1) == 1;
    end
    return mask;
  endfunction

  logic [63:0] spread;
  logic [5:0]  check;

  // payload in the positions that are not powers of two
  assign spread = {payload[56:26], 1'b0, payload[25:11], 1'b0, payload[10:4], 1'b0, payload[3:1], 1'b0, payload[0], 3'b000};

  for (genvar k = 0; k < 6; k++) begin : g_check
    assign check[k] = ^(spread & check_span(k));
  end

  assign codeword[63:1] = {spread[63:33], check[5], spread[31:17], check[4], spread[15:9], check[3], spread[7:5], check[2], spread[3], check[1], check[0]};
  assign codeword[0] = ^codeword[63:1];

endmodule
