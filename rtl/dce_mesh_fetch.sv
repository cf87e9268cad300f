module dce_mesh_fetch
  import dce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [VIEWS-1:0]          view_en,
  input  logic [VIEWS-1:0][22:0]    mesh_base,

  input  logic                      take,
  input  logic [2:0]                pick_view,
  input  logic [VIEWS-1:0][5:0]     need_row,
  input  logic [VIEWS-1:0]          need_valid,
  input  logic [VIEWS-1:0]          restart,

  output logic [VIEWS-1:0][5:0]     held_lo,
  output logic [VIEWS-1:0][5:0]     held_hi,
  output logic [VIEWS-1:0]          win_fresh,

  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [31:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [3:0]                axi_arid,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [63:0]               axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  output logic [3:0]                mesh_wr_en,
  output logic [8:0]                mesh_wr_addr,
  output logic [63:0]               mesh_wr_data,

  output logic                      ev_axi_err
);

  localparam logic [8:0] VIEW_WORDS = 9'(3 * MESH_BEATS);
  localparam logic [8:0] ROW_WORDS = 9'(MESH_BEATS);

  assign axi_arlen = 8'(MESH_BEATS - 1);
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  logic [VIEWS-1:0] enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= view_en;
    end
  end

  // rows of each view's window, issued[v] rows requested in this frame
  logic [VIEWS-1:0][5:0] issued;
  logic                  busy;
  logic [2:0]            busy_view;
  logic [VIEWS-1:0]      fetch_ok;
  logic [VIEWS-1:0]      fetch_wanted;
  logic [VIEWS-1:0]      fetch_ready;
  logic [VIEWS-1:0]      restart_wait;
  logic [VIEWS-1:0]      restart_now;
  logic [VIEWS-1:0]      restart_held;

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      restart_wait[v] = (restart[v] || restart_held[v]) && !win_fresh[v];
      restart_now[v] = restart_wait[v] && !(busy && busy_view == 3'(v));
      fetch_wanted[v] = enabled[v] && need_valid[v] && issued[v] < 6'(MESH_ROWS) &&
                        7'(issued[v]) < 7'(need_row[v]) + 7'd3;
    end
  end

  // A fetch may start on a decision a cycle old. Its row bound can only
  // widen in that cycle. The live view_en still gates the start, because
  // lite_rst_n clears it together with the base. A view waiting for its
  // restart never starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ok <= '0;
    end else begin
      fetch_ok <= fetch_wanted;
    end
  end

  // A restart held back by the view's own burst is kept here until the
  // burst ends, because the request falls when the view is disabled and
  // its queue emptied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_held <= '0;
    end else begin
      restart_held <= restart_wait & ~restart_now;
    end
  end

  // round robin from the view after the last one served
  logic [2:0]  last_view;
  logic [2:0]  first_view;
  logic [15:0] fetch_twice;
  logic [7:0]  fetch_turn;
  logic [2:0]  turn_offset;
  logic        start;
  logic [2:0]  start_view;

  assign first_view = last_view + 3'd1;
  assign fetch_ready = fetch_ok & view_en & ~restart_wait;
  assign fetch_twice = {fetch_ready, fetch_ready};
  assign fetch_turn = fetch_twice[{1'b0, first_view} +: 8];

  always_comb begin
    turn_offset = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (fetch_turn[i]) begin
        turn_offset = 3'(i);
      end
    end
  end

  assign start = !busy && (|fetch_ready);
  assign start_view = first_view + turn_offset;

  // burst control, the row is taken from the window a cycle after the start
  logic       launch;
  logic       address_due;
  logic [5:0] burst_row;
  logic       beat;
  logic [5:0] beat_count;
  logic       error_seen;
  logic       beat_valid;
  logic       beat_last;
  logic       beat_error;
  logic       rready_seen;

  assign beat = beat_valid && rready_seen && busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      launch <= 1'b0;
      address_due <= 1'b0;
      last_view <= 3'd7;
      issued <= '0;
      held_lo <= '0;
      held_hi <= '0;
      win_fresh <= '0;
      beat_count <= 6'd0;
      error_seen <= 1'b0;
      ev_axi_err <= 1'b0;
    end else begin
      launch <= start;
      address_due <= launch;
      ev_axi_err <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        last_view <= start_view;
      end

      if (launch) begin
        issued[busy_view] <= issued[busy_view] + 6'd1;
        held_lo[busy_view] <= (issued[busy_view] >= 6'd3) ? issued[busy_view] - 6'd2 : 6'd0;
        beat_count <= 6'd0;
        error_seen <= 1'b0;
      end

      if (beat) begin
        beat_count <= beat_count + 6'd1;
        error_seen <= error_seen || beat_error;
        if (beat_last) begin
          busy <= 1'b0;
          held_hi[busy_view] <= issued[busy_view];
          ev_axi_err <= error_seen || beat_error;
        end
      end

      // A view waiting for its restart holds no rows, even while its burst
      // ends, so a tile sent after the view is enabled again is not picked
      // on rows of the old frame. The row count is reset after the burst.
      for (int v = 0; v < VIEWS; v++) begin
        if (restart_wait[v]) begin
          held_lo[v] <= 6'd0;
          held_hi[v] <= 6'd0;
        end
        if (restart_now[v]) begin
          issued[v] <= 6'd0;
          win_fresh[v] <= 1'b1;
        end
        if (take && pick_view == 3'(v) || !enabled[v]) begin
          win_fresh[v] <= 1'b0;
        end
      end
    end
  end

  // The base is taken at the start, ahead of a reset that clears it.
  logic [22:0] burst_base;

  always_ff @(posedge clk) begin
    if (start) begin
      busy_view <= start_view;
      burst_base <= mesh_base[start_view];
    end
    if (launch) begin
      burst_row <= issued[busy_view];
    end
  end

  // address register, loaded with the base and then offset by the row, so
  // the base select and the add take a cycle each
  logic       address_add;
  logic [8:0] slot_offset;
  logic [8:0] view_offset;
  logic       address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_add <= 1'b0;
    end else begin
      address_add <= address_due;
    end
  end

  always_comb begin
    case (burst_row % 6'd3)
      6'd0: slot_offset = 9'd0;
      6'd1: slot_offset = ROW_WORDS;
      default: slot_offset = 2 * ROW_WORDS;
    endcase
    view_offset = 9'(busy_view[1:0]) * VIEW_WORDS;
  end

  dce_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_due || address_add),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_due) begin
      axi_araddr <= {burst_base, 9'd0};
      axi_arid <= {1'b0, busy_view};
    end else begin
      axi_araddr[31:9] <= axi_araddr[31:9] + 23'(burst_row);
    end
  end

  // With one burst outstanding, the next load comes only after the last
  // beat, so arready clearing the valid register is all the skid needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (address_add) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // read data capture
  logic [63:0] beat_data;
  logic        unused_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      rready_seen <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      rready_seen <= axi_rready;
      beat_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= axi_rlast;
    beat_error <= axi_rresp[1];
    beat_data <= axi_rdata;
  end

  assign unused_resp = axi_rresp[0];

  // mesh window write, beats past the row are dropped
  logic [8:0] write_addr;

  always_ff @(posedge clk) begin
    if (address_due) begin
      write_addr <= view_offset + slot_offset;
    end else if (beat) begin
      write_addr <= write_addr + 9'd1;
    end
  end

  assign mesh_wr_en = {4{beat && beat_count < 6'(MESH_BEATS)}} & (busy_view[2] ? 4'b1100 : 4'b0011);
  assign mesh_wr_addr = write_addr;
  assign mesh_wr_data = beat_data;

endmodule
