module dce_miss_link
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        miss_req,
  input  logic [2:0]  miss_req_view,
  input  logic [15:0] miss_req_block,
  input  logic [6:0]  miss_req_line,
  output logic        miss_valid,
  output logic [2:0]  miss_view,
  output logic [15:0] miss_block,
  output logic [6:0]  miss_line,

  input  logic        miss_credit,
  input  logic [6:0]  miss_credit_line,
  output logic        credit_valid,
  output logic [6:0]  credit_line
);

  logic request_clk;

  // request fields load only with a request
  dce_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (miss_req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    miss_view <= miss_req_view;
    miss_block <= miss_req_block;
    miss_line <= miss_req_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      miss_valid <= miss_req;
      credit_valid <= miss_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_line <= miss_credit_line;
  end

endmodule
