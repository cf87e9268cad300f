module dce_scheduler
  import dce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [VIEWS-1:0]          view_en,

  input  logic [VIEWS-1:0]          head_valid,
  input  logic [VIEWS-1:0][4:0]     head_tile_x,
  input  logic [VIEWS-1:0][5:0]     head_tile_y,
  input  logic [VIEWS-1:0][15:0]    head_deadline,
  input  logic [VIEWS-1:0]          queued,

  input  logic [VIEWS-1:0][5:0]     held_lo,
  input  logic [VIEWS-1:0][5:0]     held_hi,
  input  logic [VIEWS-1:0]          win_fresh,

  input  logic                      take,
  input  logic                      preload_done,

  output logic                      pick_valid,
  output logic [2:0]                pick_view,
  output logic [4:0]                pick_tile_x,
  output logic [5:0]                pick_tile_y,
  output logic                      pick_frame_start,

  output logic [15:0]               tile_clock,

  output logic [VIEWS-1:0][5:0]     need_row,
  output logic [VIEWS-1:0]          need_valid,
  output logic [VIEWS-1:0]          restart
);

  logic [VIEWS-1:0] enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= view_en;
    end
  end

  // tile clock
  logic [7:0] tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 8'd0;
      tile_clock <= 16'd0;
    end else begin
      tick_count <= tick_count + 8'd1;
      if (tick_count == 8'(TICK_CYCLES - 1)) begin
        tile_clock <= tile_clock + 16'd1;
      end
    end
  end

  // head state
  logic [VIEWS-1:0] frame_start;
  logic             pending;
  logic             settled;

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      frame_start[v] = head_tile_x[v] == 5'd0 && head_tile_y[v] == 6'd0;
    end
  end

  // A head that is still being read may be more urgent than every head
  // on show, so no pick is offered until every queued view shows its head.
  assign pending = |(enabled & queued & ~head_valid);
  assign settled = !take && !pending;

  // edf sweep, views 2 phase and 2 phase + 1 in each cycle
  logic [1:0]  phase;
  logic [15:0] circle_start;

  assign circle_start = tile_clock ^ 16'h8000;

  // The signed key deadline - tile_clock orders deadlines around the circle
  // that starts at tile_clock - 32768, so the key is replaced by the deadline
  // with a seventeenth bit set where it lies below that start.
  function automatic logic [16:0] circle_key(input logic [15:0] deadline, input logic [15:0] start);
    return {deadline < start, deadline};
  endfunction

  function automatic logic second_wins(input logic valid_a, input logic [16:0] key_a,
                                       input logic valid_b, input logic [16:0] key_b);
    return valid_b && (!valid_a || key_b < key_a);
  endfunction

  logic [1:0]       pair_eligible;
  logic [1:0][16:0] pair_key;
  logic             pair_second;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [2:0] v;
      logic       rows_held;

      v = {phase, 1'(i)};
      rows_held = head_tile_y[v] >= held_lo[v] && 7'(head_tile_y[v]) + 7'd2 <= 7'(held_hi[v]);
      pair_eligible[i] = enabled[v] && head_valid[v] && rows_held && (!frame_start[v] || win_fresh[v]);
      pair_key[i] = circle_key(head_deadline[v], circle_start);
    end
    pair_second = second_wins(pair_eligible[0], pair_key[0], pair_eligible[1], pair_key[1]);
  end

  // pair winner register
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [2:0]  pair_view;
  logic [16:0] pair_winner_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      pair_valid <= |pair_eligible;
      pair_first <= phase == 2'd0;
      pair_last <= phase == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    pair_view <= {phase, pair_second};
    pair_winner_key <= pair_second ? pair_key[1] : pair_key[0];
  end

  // running best of the sweep
  logic        best_replace;
  logic        best_valid;
  logic        best_done;
  logic [2:0]  best_view;
  logic [16:0] best_key;

  assign best_replace = pair_first || second_wins(best_valid, best_key, pair_valid, pair_winner_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_done <= 1'b0;
    end else begin
      if (best_replace) begin
        best_valid <= pair_valid;
      end
      best_done <= pair_last;
    end
  end

  logic best_clk;

  dce_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_replace),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_view <= pair_view;
    best_key <= pair_winner_key;
  end

  // The best of a sweep is shown only if nothing was taken or pending in
  // the five cycles from its first pair to the result.
  logic [2:0] quiet_cycles;
  logic       best_shown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 3'd0;
    end else if (!settled) begin
      quiet_cycles <= 3'd0;
    end else if (quiet_cycles != 3'd7) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  assign best_shown = best_valid && quiet_cycles >= 3'd6 && enabled[best_view] && head_valid[best_view];

  // pick registers, refreshed at the end of each sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!settled) begin
      pick_valid <= 1'b0;
    end else if (best_done) begin
      pick_valid <= best_shown;
    end else begin
      pick_valid <= pick_valid && enabled[pick_view] && head_valid[pick_view];
    end
  end

  logic pick_clk;

  dce_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (best_done),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_view <= best_view;
    pick_tile_x <= head_tile_x[best_view];
    pick_tile_y <= head_tile_y[best_view];
    pick_frame_start <= frame_start[best_view];
  end

  // Tiles taken and not yet preloaded, oldest in slot 0. The interpolator
  // preloads a tile before it takes the next, so a take into a full list,
  // which drops the oldest entry, is not expected.
  logic [1:0]      preload_valid;
  logic [1:0][2:0] preload_view;
  logic [1:0][5:0] preload_row;
  logic [1:0]      kept_valid;
  logic [1:0][2:0] kept_view;
  logic [1:0][5:0] kept_row;

  always_comb begin
    kept_valid = preload_valid;
    kept_view = preload_view;
    kept_row = preload_row;
    if (preload_done || (take && preload_valid == 2'b11)) begin
      kept_valid = {1'b0, preload_valid[1]};
      kept_view[0] = preload_view[1];
      kept_row[0] = preload_row[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_valid <= '0;
    end else begin
      preload_valid <= kept_valid;
      if (take) begin
        preload_valid[kept_valid[0] ? 1 : 0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    preload_view <= kept_view;
    preload_row <= kept_row;
    if (take) begin
      preload_view[kept_valid[0] ? 1 : 0] <= pick_view;
      preload_row[kept_valid[0] ? 1 : 0] <= pick_tile_y;
    end
  end

  // mesh rows still needed and frame restarts
  logic [VIEWS-1:0][5:0] last_row;
  logic [VIEWS-1:0]      preload_first;
  logic [VIEWS-1:0]      preload_second;

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      preload_first[v] = preload_valid[0] && preload_view[0] == 3'(v);
      preload_second[v] = preload_valid[1] && preload_view[1] == 3'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row <= '0;
      need_row <= '0;
      need_valid <= '0;
      restart <= '0;
    end else begin
      if (take) begin
        last_row[pick_view] <= pick_tile_y;
      end
      for (int v = 0; v < VIEWS; v++) begin
        if (preload_first[v]) begin
          need_row[v] <= preload_row[0];
        end else if (preload_second[v]) begin
          need_row[v] <= preload_row[1];
        end else if (head_valid[v]) begin
          need_row[v] <= head_tile_y[v];
        end else begin
          need_row[v] <= last_row[v];
        end
        need_valid[v] <= preload_first[v] || preload_second[v] || head_valid[v];
        restart[v] <= head_valid[v] && frame_start[v] && !preload_first[v] && !preload_second[v] &&
                      !(take && pick_view == 3'(v));
      end
    end
  end

endmodule
