module dce_tags
  import dce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  grp_valid,
  input  logic [2:0]            grp_view,
  input  logic                  grp_first,
  input  logic                  grp_last,
  input  logic                  grp_frame_start,
  input  logic                  grp_swap,
  input  logic [LANES-1:0]      grp_mask,
  input  logic [LANES*16-1:0]   grp_x,
  input  logic [LANES*16-1:0]   grp_y,
  output logic [LANES:0]        stall,

  output logic                  push,
  output logic [2:0]            push_view,
  output logic                  push_first,
  output logic                  push_last,
  output logic                  push_frame_start,
  output logic [LANES-1:0]      push_mask,
  output logic [LANES*16-1:0]   push_x,
  output logic [LANES*16-1:0]   push_y,
  output logic [LANES*7-1:0]    push_line,
  input  logic                  out_space,
  input  logic [LINES-1:0]      wait_mask,

  output logic                  miss_req,
  output logic [2:0]            miss_req_view,
  output logic [15:0]           miss_req_block,
  output logic [6:0]            miss_req_line,
  input  logic                  credit_valid,
  input  logic [6:0]            credit_line,

  output logic                  swap_req,
  output logic [2:0]            swap_view,
  output logic [47:0]           chain_out,
  input  logic                  chain_shift,
  input  logic [47:0]           chain_in,
  input  logic                  swap_done,

  output logic [3:0]            credits,
  output logic                  ev_miss,
  output logic                  ev_link_err
);

  localparam int ROWS = BANKS * SETS;
  localparam int OWNER_ROWS = 4;
  localparam int PLRU_ROWS = SETS;

  // L1: source block, one-hot row select and pairwise flags of each lane
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic [LANES-1:0][7:0]       l1_bx;
  logic [LANES-1:0][7:0]       l1_by;
  logic [LANES-1:0][4:0]       l1_row;
  logic [LANES-1:0][ROWS-1:0]  l1_row_sel;
  logic [PAIRS-1:0]            l1_pair_block;
  logic [PAIRS-1:0]            l1_pair_set;

  always_comb begin
    int p;
    for (int l = 0; l < LANES; l++) begin
      l1_bx[l] = grp_x[16*l+7 +: 8];
      l1_by[l] = grp_y[16*l+7 +: 8];
      l1_row[l] = {l1_by[l][0], l1_bx[l][0], l1_by[l][1], l1_bx[l][2:1]};
      l1_row_sel[l] = ROWS'(1) << l1_row[l];
    end
    p = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = l + 1; m < LANES; m++) begin
        l1_pair_block[p] = (l1_bx[l] == l1_bx[m]) && (l1_by[l] == l1_by[m]);
        l1_pair_set[p] = (l1_row[l] == l1_row[m]);
        p++;
      end
    end
  end

  // L2 stage registers, held by the stall
  logic                        l2_valid;
  logic [LANES-1:0]            l2_mask;
  logic                        l2_first;
  logic                        swap_wait;
  logic                        clear_wait;
  logic                        l2_stall;
  logic [2:0]                  l2_view;
  logic                        l2_last;
  logic                        l2_frame_start;
  logic [LANES-1:0][15:0]      l2_x;
  logic [LANES-1:0][15:0]      l2_y;
  logic [LANES-1:0][WAYS-1:0][ROWS-1:0] l2_row_sel;
  logic [PAIRS-1:0]            l2_pair_block;
  logic [PAIRS-1:0]            l2_pair_set;
  logic [LANES-1:0][LANES-1:0] l2_same_block;
  logic [LANES-1:0][LANES-1:0] l2_same_set;

  logic lane_clk [LANES];
  logic flags_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_stage
    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (~l2_stall),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[l])
    );

    // One copy of the row select for each way, each driving one way's tag read. The copies are marked keep
    // because synthesis would merge equal flip-flops back into one.
    logic [15:0] x;
    logic [15:0] y;
    (* keep *) logic [WAYS-1:0][ROWS-1:0] row_sel;

    always_ff @(posedge lane_clk[l]) begin
      x <= grp_x[16*l +: 16];
      y <= grp_y[16*l +: 16];
      row_sel <= {WAYS{l1_row_sel[l]}};
    end

    assign l2_x[l] = x;
    assign l2_y[l] = y;
    assign l2_row_sel[l] = row_sel;
  end

  dce_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (~l2_stall),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    l2_view <= grp_view;
    l2_last <= grp_last;
    l2_frame_start <= grp_frame_start;
    l2_pair_block <= l1_pair_block;
    l2_pair_set <= l1_pair_set;
  end

  // every lane is on its own block and set, and a pair is registered once
  always_comb begin
    int p;
    p = 0;
    l2_same_block = '0;
    l2_same_set = '0;
    for (int l = 0; l < LANES; l++) begin
      l2_same_block[l][l] = 1'b1;
      l2_same_set[l][l] = 1'b1;
      for (int m = l + 1; m < LANES; m++) begin
        l2_same_block[l][m] = l2_pair_block[p];
        l2_same_block[m][l] = l2_pair_block[p];
        l2_same_set[l][m] = l2_pair_set[p];
        l2_same_set[m][l] = l2_pair_set[p];
        p++;
      end
    end
  end

  // tag array, one row per bank and set
  logic [ROWS-1:0][WAYS-1:0]                valid_q;
  logic [ROWS-1:0][WAYS-1:0][TAG_BITS-1:0]  tag_q;
  logic [ROWS-1:0][WAYS-1:0][2:0]           owner_q;
  logic [ROWS-1:0][2:0]                     plru_q;
  logic [LINES-1:0]                         busy_q;

  // lookup: AND-OR read of each lane's row, then compare
  logic [LANES-1:0][WAYS-1:0][ROWS-1:0]     row_sel;
  logic [LANES-1:0][4:0]                    lane_row;
  logic [LANES-1:0][TAG_BITS-1:0]           lane_tag;
  logic [LANES-1:0][WAYS-1:0]               read_valid;
  logic [LANES-1:0][WAYS-1:0][TAG_BITS-1:0] read_tag;
  logic [LANES-1:0][WAYS-1:0]               hit_way;
  logic [LANES-1:0]                         hit;
  logic [LANES-1:0]                         miss;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_row[l] = {l2_y[l][7], l2_x[l][7], l2_y[l][8], l2_x[l][9:8]};
      lane_tag[l] = {l2_y[l][14:9], l2_x[l][14:10]};
      row_sel[l] = l2_row_sel[l];
      read_valid[l] = '0;
      read_tag[l] = '0;
      for (int k = 0; k < ROWS; k++) begin
        for (int w = 0; w < WAYS; w++) begin
          read_valid[l][w] = read_valid[l][w] | (valid_q[k][w] & row_sel[l][w][k]);
          read_tag[l][w] = read_tag[l][w] | (tag_q[k][w] & {TAG_BITS{row_sel[l][w][k]}});
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        hit_way[l][w] = l2_mask[l] && read_valid[l][w] && (read_tag[l][w] == lane_tag[l]);
      end
      hit[l] = |hit_way[l];
      miss[l] = l2_mask[l] && !hit[l];
    end
  end

  // allocation for the request of the previous lookup
  logic                     req_valid;
  logic [ROWS-1:0]          req_row_sel;
  logic [15:0]              req_block;
  logic [LANES-1:0]         req_cover;
  logic [WAYS-1:0]          req_hit;
  logic [WAYS-1:0]          req_wait;
  logic [4:0]               req_row;
  logic [WAYS-1:0]          req_free;
  logic [2:0]               req_plru;
  logic [WAYS-1:0]          candidate;
  logic [LINES-1:0]         free_line;
  logic                     has_credit;
  logic                     allocate;
  logic [1:0]               alloc_way;
  logic [LANES-1:0]         covered;

  function automatic logic [1:0] plru_victim(input logic [3:0] free, input logic [2:0] tree);
    logic right;
    if (tree[0]) begin
      right = free[2] || free[3];
    end else begin
      right = !(free[0] || free[1]);
    end
    if (right) begin
      plru_victim = (tree[2] ? !free[3] : free[2]) ? 2'd2 : 2'd3;
    end else begin
      plru_victim = (tree[1] ? !free[1] : free[0]) ? 2'd0 : 2'd1;
    end
  endfunction

  function automatic logic [2:0] plru_update(input logic [2:0] tree, input logic [1:0] way);
    plru_update = tree;
    plru_update[0] = !way[1];
    if (way[1]) begin
      plru_update[2] = !way[0];
    end else begin
      plru_update[1] = !way[0];
    end
  endfunction

  // the waiting groups of the lookup cycle name a superset of those of the
  // allocation cycle, since nothing is pushed while the group stalls, so
  // their lines are taken from a register
  assign free_line = ~busy_q;
  assign has_credit = (credits != 4'd0);
  assign req_row = {req_block[8], req_block[0], req_block[9], req_block[2:1]};

  always_comb begin
    req_free = '0;
    req_plru = '0;
    for (int k = 0; k < ROWS; k++) begin
      req_free = req_free | (free_line[k*WAYS +: WAYS] & {WAYS{req_row_sel[k]}});
      req_plru = req_plru | (plru_q[k] & {3{req_row_sel[k]}});
    end
    candidate = req_free & ~req_hit & ~req_wait;
  end

  assign allocate = req_valid && has_credit && |candidate;
  assign alloc_way = plru_victim(candidate, req_plru);
  assign covered = req_cover & {LANES{allocate}};

  // write select of each line
  logic [LINES-1:0] alloc_line_sel;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        alloc_line_sel[k*WAYS+w] = allocate && req_row_sel[k] && (alloc_way == 2'(w));
      end
    end
  end

  // lanes still without a line, and the lowest of them
  logic [LANES-1:0]            need;
  logic [LANES-1:0]            first_need;
  logic [LANES-1:0][WAYS-1:0]  group_hit;
  logic                        lookup;
  logic                        clear_cycle;
  logic                        all_lines;
  logic                        leave;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      need[l] = miss[l] && !covered[l];
    end
    for (int l = 0; l < LANES; l++) begin
      first_need[l] = need[l];
      for (int m = 0; m < l; m++) begin
        if (need[m]) begin
          first_need[l] = 1'b0;
        end
      end
      group_hit[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        group_hit[l] = group_hit[l] | (hit_way[m] & {WAYS{l2_same_set[l][m]}});
      end
    end
  end

  assign lookup = l2_valid && !swap_wait && !clear_wait;
  assign clear_cycle = l2_valid && !swap_wait && clear_wait;
  assign all_lines = !(|need);
  assign leave = lookup && out_space && all_lines;

  // stall copies: this stage, each interpolator lane, the interpolator control
  // Each copy has its own valid and wait flip-flops and drives only the clock gates of its group. They are marked
  // keep and written in separate blocks, because synthesis merges equal flip-flops and equal bits of one register.
  localparam int COPIES = LANES + 2;

  logic [COPIES-1:0] valid_copy;
  logic [COPIES-1:0] swap_wait_copy;
  logic [COPIES-1:0] clear_wait_copy;
  logic [COPIES-1:0] stall_copy;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic valid;
    (* keep *) logic swap_wait;
    (* keep *) logic clear_wait;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        swap_wait <= 1'b0;
        clear_wait <= 1'b0;
      end else if (!l2_stall) begin
        valid <= grp_valid;
        swap_wait <= grp_valid && grp_first && grp_swap;
        clear_wait <= grp_valid && grp_first && grp_frame_start;
      end else begin
        if (swap_done) begin
          swap_wait <= 1'b0;
        end
        if (clear_cycle) begin
          clear_wait <= 1'b0;
        end
      end
    end

    assign valid_copy[c] = valid;
    assign swap_wait_copy[c] = swap_wait;
    assign clear_wait_copy[c] = clear_wait;
    assign stall_copy[c] = valid && (swap_wait || clear_wait || !out_space || !all_lines);
  end

  assign l2_valid = valid_copy[0];
  assign swap_wait = swap_wait_copy[0];
  assign clear_wait = clear_wait_copy[0];
  assign l2_stall = stall_copy[0];
  assign stall = stall_copy[COPIES-1:1];

  // request for the lowest lane still without a line
  logic [ROWS-1:0]  next_row_sel;
  logic [15:0]      next_block;
  logic [LANES-1:0] next_cover;
  logic [WAYS-1:0]  next_hit;
  logic [WAYS-1:0]  next_wait;
  logic [WAYS-1:0]  lane_wait [LANES];

  // waiting lines of each lane's row, read early from the one-hot select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_wait[l] = '0;
      for (int k = 0; k < ROWS; k++) begin
        for (int w = 0; w < WAYS; w++) begin
          lane_wait[l][w] = lane_wait[l][w] | (wait_mask[k*WAYS+w] & row_sel[l][w][k]);
        end
      end
    end
  end

  always_comb begin
    next_row_sel = '0;
    next_block = '0;
    next_hit = '0;
    next_wait = '0;
    for (int l = 0; l < LANES; l++) begin
      next_row_sel = next_row_sel | (row_sel[l][0] & {ROWS{first_need[l]}});
      next_block = next_block | ({l2_y[l][14:7], l2_x[l][14:7]} & {16{first_need[l]}});
      next_hit = next_hit | (group_hit[l] & {WAYS{first_need[l]}});
      next_wait = next_wait | (lane_wait[l] & {WAYS{first_need[l]}});
    end
    for (int l = 0; l < LANES; l++) begin
      next_cover[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        next_cover[l] = next_cover[l] | (first_need[m] && l2_same_block[l][m]);
      end
      next_cover[l] = next_cover[l] && need[l];
    end
  end

  // group split, generated only above WAYS lanes
  logic             piece;
  logic [LANES-1:0] piece_mask;

  if (LANES > WAYS) begin : g_split
    logic             req_full;
    logic [LANES-1:0] req_served;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_full <= 1'b0;
        req_served <= '0;
      end else if (lookup) begin
        req_full <= &next_hit;
        req_served <= l2_mask & ~need;
      end
    end

    assign piece = lookup && out_space && req_valid && req_full;
    assign piece_mask = req_served;
    assign push_mask = piece ? req_served : l2_mask;
  end else begin : g_whole
    assign piece = 1'b0;
    assign piece_mask = '0;
    assign push_mask = l2_mask;
  end

  // request registers, loaded at every lookup
  logic req_clk;

  dce_clock_gate u_req_gate (
    .clk       (clk),
    .enable    (lookup),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_row_sel <= next_row_sel;
    req_block <= next_block;
    req_cover <= next_cover;
    req_hit <= next_hit;
    req_wait <= next_wait;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= lookup && !all_lines && !piece;
    end
  end

  // coordinates to the skid buffer
  assign push = leave || piece;
  assign push_view = l2_view;
  assign push_first = l2_first;
  assign push_frame_start = l2_frame_start && l2_first;
  assign push_last = l2_last && !piece;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] way;
      way[0] = hit_way[l][1] || hit_way[l][3];
      way[1] = hit_way[l][2] || hit_way[l][3];
      if (covered[l]) begin
        way = way | alloc_way;
      end
      push_x[16*l +: 16] = push_mask[l] ? l2_x[l] : 16'd0;
      push_y[16*l +: 16] = push_mask[l] ? l2_y[l] : 16'd0;
      push_line[7*l +: 7] = push_mask[l] ? {lane_row[l], way} : 7'd0;
    end
  end

  // L2 control, reloaded when the stall is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_mask <= '0;
      l2_first <= 1'b0;
    end else if (!l2_stall) begin
      l2_mask <= grp_valid ? grp_mask : '0;
      l2_first <= grp_first;
    end else begin
      if (piece) begin
        l2_mask <= l2_mask & ~piece_mask;
        l2_first <= 1'b0;
      end
    end
  end

  assign swap_req = l2_valid && swap_wait;
  assign swap_view = l2_view;

  // tag rows: chain shift, allocation, frame-start clear, owner check after a swap
  logic [ROWS-1:0][WAYS-1:0] owner_match;
  logic                      owner_clear;
  logic                      row_clk [ROWS];

  assign owner_clear = swap_done && swap_req;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        owner_match[k][w] = (owner_q[k][w] == swap_view);
      end
    end
  end

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic [WAYS-1:0]               valid;
    logic [WAYS-1:0][TAG_BITS-1:0] tag;
    logic                          write;
    logic [WAYS-1:0]               valid_next;
    logic [WAYS-1:0][TAG_BITS-1:0] tag_next;
    logic [47:0]                   source;

    if (k == ROWS - 1) begin : g_last
      assign source = chain_in;
    end else begin : g_inner
      for (genvar w = 0; w < WAYS; w++) begin : g_way
        assign source[12*w +: 12] = {valid_q[k+1][w], tag_q[k+1][w]};
      end
    end

    assign write = allocate && req_row_sel[k];

    always_comb begin
      valid_next = valid_q[k];
      tag_next = tag_q[k];
      if (chain_shift) begin
        for (int w = 0; w < WAYS; w++) begin
          valid_next[w] = source[12*w+11];
          tag_next[w] = source[12*w +: TAG_BITS];
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (alloc_line_sel[k*WAYS+w]) begin
          valid_next[w] = 1'b1;
          tag_next[w] = {req_block[15:10], req_block[7:3]};
        end
      end
      if (clear_cycle) begin
        valid_next = '0;
      end
      if (owner_clear) begin
        valid_next = valid_next & owner_match[k];
      end
    end

    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write || chain_shift || clear_cycle || owner_clear || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk[k])
    );

    always_ff @(posedge row_clk[k]) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= valid_next;
      end
      tag <= tag_next;
    end

    assign valid_q[k] = valid;
    assign tag_q[k] = tag;
  end

  assign chain_out = {valid_q[0][3], tag_q[0][3], valid_q[0][2], tag_q[0][2],
                      valid_q[0][1], tag_q[0][1], valid_q[0][0], tag_q[0][0]};

  // owners, four rows a gate
  logic owner_clk [ROWS/OWNER_ROWS];

  for (genvar g = 0; g < ROWS / OWNER_ROWS; g++) begin : g_owner
    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (|req_row_sel[OWNER_ROWS*g +: OWNER_ROWS] && allocate || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (owner_clk[g])
    );

    logic [OWNER_ROWS-1:0][WAYS-1:0][2:0] owner;

    always_ff @(posedge owner_clk[g]) begin
      for (int r = 0; r < OWNER_ROWS; r++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (!rst_n) begin
            owner[r][w] <= 3'd0;
          end else if (alloc_line_sel[(OWNER_ROWS*g+r)*WAYS+w]) begin
            owner[r][w] <= l2_view;
          end
        end
      end
    end

    assign owner_q[OWNER_ROWS*g +: OWNER_ROWS] = owner;
  end

  // pseudo-LRU trees and busy bits, one bank a gate
  logic [LINES-1:0] credit_clear;
  logic             credit_taken;
  logic             plru_clk [BANKS];
  logic             busy_clk [BANKS];

  always_comb begin
    credit_clear = '0;
    credit_clear[credit_line] = credit_valid;
  end

  assign credit_taken = credit_valid && busy_q[credit_line];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dce_clock_gate u_plru_gate (
      .clk       (clk),
      .enable    (allocate && req_row[4:3] == 2'(b) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (plru_clk[b])
    );

    logic [PLRU_ROWS-1:0][2:0]  plru;
    logic [SETS*WAYS-1:0]       busy;

    always_ff @(posedge plru_clk[b]) begin
      for (int s = 0; s < PLRU_ROWS; s++) begin
        if (!rst_n) begin
          plru[s] <= 3'd0;
        end else if (req_row_sel[PLRU_ROWS*b+s]) begin
          plru[s] <= plru_update(plru[s], alloc_way);
        end
      end
    end

    assign plru_q[PLRU_ROWS*b +: PLRU_ROWS] = plru;

    dce_clock_gate u_busy_gate (
      .clk       (clk),
      .enable    (allocate && req_row[4:3] == 2'(b) || credit_valid && credit_line[6:5] == 2'(b) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (busy_clk[b])
    );

    always_ff @(posedge busy_clk[b]) begin
      if (!rst_n) begin
        busy <= '0;
      end else begin
        busy <= (busy & ~credit_clear[SETS*WAYS*b +: SETS*WAYS]) | alloc_line_sel[SETS*WAYS*b +: SETS*WAYS];
      end
    end

    assign busy_q[SETS*WAYS*b +: SETS*WAYS] = busy;
  end

  // credits and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
      ev_miss <= 1'b0;
      ev_link_err <= 1'b0;
    end else begin
      credits <= credits + {3'd0, credit_taken} - {3'd0, allocate};
      ev_miss <= allocate;
      ev_link_err <= credit_valid && !busy_q[credit_line];
    end
  end

  assign miss_req = allocate;
  assign miss_req_view = l2_view;
  assign miss_req_block = req_block;
  assign miss_req_line = {req_row, alloc_way};

endmodule
