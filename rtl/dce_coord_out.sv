module dce_coord_out
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [2:0]             push_view,
  input  logic                   push_first,
  input  logic                   push_last,
  input  logic                   push_frame_start,
  input  logic [LANES-1:0]       push_mask,
  input  logic [LANES*16-1:0]    push_x,
  input  logic [LANES*16-1:0]    push_y,
  input  logic [LANES*7-1:0]     push_line,
  output logic                   out_space,
  output logic [LINES-1:0]       wait_mask,

  output logic [11:0]            lbptr_cur,
  input  logic                   lbptr_load,
  input  logic [11:0]            lbptr_value,

  output logic                   coord_valid,
  input  logic                   coord_ready,
  output logic [2:0]             coord_view,
  output logic                   coord_first,
  output logic                   coord_last,
  output logic [LANES-1:0]       coord_mask,
  output logic [11:0]            coord_lbptr,
  output logic [LANES*16-1:0]    coord_x,
  output logic [LANES*16-1:0]    coord_y,
  output logic [LANES*7-1:0]     coord_line
);

  // line-buffer pointer, clocked only on a push or a load
  logic [11:0] lbptr_q;
  logic [11:0] group_lbptr;
  logic        lbptr_clk;

  assign group_lbptr = (push_first && push_frame_start) ? 12'd0 : lbptr_q;
  assign lbptr_cur = lbptr_q;

  dce_clock_gate u_gate_lbptr (
    .clk       (clk),
    .enable    (push || lbptr_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lbptr_clk)
  );

  always_ff @(posedge lbptr_clk) begin
    if (!rst_n) begin
      lbptr_q <= '0;
    end else if (lbptr_load) begin
      lbptr_q <= lbptr_value;
    end else begin
      lbptr_q <= group_lbptr + 12'd1;
    end
  end

  // occupancy, the skid entry is held only behind a full port
  logic skid_valid;
  logic port_load;

  assign port_load = coord_ready || !coord_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_space <= 1'b1;
    end else begin
      coord_valid <= !port_load || skid_valid || push;
      skid_valid <= !port_load && (skid_valid || push);
      out_space <= port_load || !(skid_valid || push);
    end
  end

  // skid entry, written by every push and used only behind a full port
  logic [2:0]          skid_view;
  logic                skid_first;
  logic                skid_last;
  logic [LANES-1:0]    skid_mask;
  logic [11:0]         skid_lbptr;
  logic [LANES*7-1:0]  skid_line;
  logic                skid_clk;
  logic                port_clk;

  dce_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  dce_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_view <= push_view;
    skid_first <= push_first;
    skid_last <= push_last;
    skid_mask <= push_mask;
    skid_lbptr <= group_lbptr;
  end

  always_ff @(posedge port_clk) begin
    if (skid_valid) begin
      coord_view <= skid_view;
      coord_first <= skid_first;
      coord_last <= skid_last;
      coord_mask <= skid_mask;
      coord_lbptr <= skid_lbptr;
    end else begin
      coord_view <= push_view;
      coord_first <= push_first;
      coord_last <= push_last;
      coord_mask <= push_mask;
      coord_lbptr <= group_lbptr;
    end
  end

  // lane data, one gate a lane and entry
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_skid_clk;
    logic lane_port_clk;

    dce_clock_gate u_gate_skid (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (lane_skid_clk)
    );

    dce_clock_gate u_gate_port (
      .clk       (clk),
      .enable    (port_load),
      .scan_en   (scan_en),
      .gated_clk (lane_port_clk)
    );

    logic [15:0] skid_lane_x;
    logic [15:0] skid_lane_y;
    logic [6:0]  skid_lane_line;
    logic [15:0] port_x;
    logic [15:0] port_y;
    logic [6:0]  port_line;

    always_ff @(posedge lane_skid_clk) begin
      skid_lane_x <= push_x[16*l +: 16];
      skid_lane_y <= push_y[16*l +: 16];
      skid_lane_line <= push_line[7*l +: 7];
    end

    always_ff @(posedge lane_port_clk) begin
      if (skid_valid) begin
        port_x <= skid_lane_x;
        port_y <= skid_lane_y;
        port_line <= skid_lane_line;
      end else begin
        port_x <= push_x[16*l +: 16];
        port_y <= push_y[16*l +: 16];
        port_line <= push_line[7*l +: 7];
      end
    end

    assign skid_line[7*l +: 7] = skid_lane_line;
    assign coord_x[16*l +: 16] = port_x;
    assign coord_y[16*l +: 16] = port_y;
    assign coord_line[7*l +: 7] = port_line;
  end

  // lines still to be read by the resampler
  always_comb begin
    wait_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      if (coord_valid && coord_mask[l]) begin
        wait_mask[coord_line[7*l +: 7]] = 1'b1;
      end
      if (skid_valid && skid_mask[l]) begin
        wait_mask[skid_line[7*l +: 7]] = 1'b1;
      end
    end
  end

endmodule
