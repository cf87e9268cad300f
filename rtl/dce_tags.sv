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
  output logic                  stall,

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

  // L1: source block, one-hot selects and pairwise flags of each lane
  logic [LANES-1:0][7:0]       l1_bx;
  logic [LANES-1:0][7:0]       l1_by;
  logic [LANES-1:0][3:0]       l1_bank_sel;
  logic [LANES-1:0][7:0]       l1_set_sel;
  logic [LANES-1:0][LANES-1:0] l1_same_block;
  logic [LANES-1:0][LANES-1:0] l1_same_set;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      l1_bx[l] = grp_x[16*l+7 +: 8];
      l1_by[l] = grp_y[16*l+7 +: 8];
      l1_bank_sel[l] = 4'b0001 << {l1_by[l][0], l1_bx[l][0]};
      l1_set_sel[l] = 8'b0000_0001 << {l1_by[l][1], l1_bx[l][2:1]};
    end
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        l1_same_block[l][m] = (l1_bx[l] == l1_bx[m]) && (l1_by[l] == l1_by[m]);
        l1_same_set[l][m] = (l1_bank_sel[l] == l1_bank_sel[m]) && (l1_set_sel[l] == l1_set_sel[m]);
      end
    end
  end

  // L2 stage registers, held by the stall
  logic                        l2_valid;
  logic [LANES-1:0]            l2_mask;
  logic                        l2_first;
  logic                        swap_wait;
  logic                        clear_wait;
  logic [2:0]                  l2_view;
  logic                        l2_last;
  logic                        l2_frame_start;
  logic [LANES-1:0][15:0]      l2_x;
  logic [LANES-1:0][15:0]      l2_y;
  logic [LANES-1:0][3:0]       l2_bank_sel;
  logic [LANES-1:0][7:0]       l2_set_sel;
  logic [LANES-1:0][LANES-1:0] l2_same_block;
  logic [LANES-1:0][LANES-1:0] l2_same_set;

  logic lane_clk [LANES];
  logic flags_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_stage
    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (~stall),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[l])
    );

    logic [15:0] x;
    logic [15:0] y;
    logic [3:0]  bank_sel;
    logic [7:0]  set_sel;

    always_ff @(posedge lane_clk[l]) begin
      x <= grp_x[16*l +: 16];
      y <= grp_y[16*l +: 16];
      bank_sel <= l1_bank_sel[l];
      set_sel <= l1_set_sel[l];
    end

    assign l2_x[l] = x;
    assign l2_y[l] = y;
    assign l2_bank_sel[l] = bank_sel;
    assign l2_set_sel[l] = set_sel;
  end

  dce_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    l2_view <= grp_view;
    l2_last <= grp_last;
    l2_frame_start <= grp_frame_start;
    l2_same_block <= l1_same_block;
    l2_same_set <= l1_same_set;
  end

  // tag array, one row per bank and set
  logic [ROWS-1:0][WAYS-1:0]                valid_q;
  logic [ROWS-1:0][WAYS-1:0][TAG_BITS-1:0]  tag_q;
  logic [ROWS-1:0][WAYS-1:0][2:0]           owner_q;
  logic [ROWS-1:0][2:0]                     plru_q;
  logic [LINES-1:0]                         busy_q;

  // lookup: AND-OR read of each lane's row, then compare
  logic [LANES-1:0][ROWS-1:0]               row_sel;
  logic [LANES-1:0][TAG_BITS-1:0]           lane_tag;
  logic [LANES-1:0][WAYS-1:0]               read_valid;
  logic [LANES-1:0][WAYS-1:0][TAG_BITS-1:0] read_tag;
  logic [LANES-1:0][WAYS-1:0]               read_free;
  logic [LANES-1:0][2:0]                    read_plru;
  logic [LINES-1:0]                         free_line;
  logic [LANES-1:0][WAYS-1:0]               hit_way;
  logic [LANES-1:0]                         hit;
  logic [LANES-1:0]                         miss;

  assign free_line = ~busy_q & ~wait_mask;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_tag[l] = {l2_y[l][14:9], l2_x[l][14:10]};
      for (int k = 0; k < ROWS; k++) begin
        row_sel[l][k] = l2_bank_sel[l][k / SETS] & l2_set_sel[l][k % SETS];
      end
      read_valid[l] = '0;
      read_tag[l] = '0;
      read_free[l] = '0;
      read_plru[l] = '0;
      for (int k = 0; k < ROWS; k++) begin
        read_valid[l] = read_valid[l] | (valid_q[k] & {WAYS{row_sel[l][k]}});
        read_tag[l] = read_tag[l] | (tag_q[k] & {WAYS*TAG_BITS{row_sel[l][k]}});
        read_free[l] = read_free[l] | (free_line[k*WAYS +: WAYS] & {WAYS{row_sel[l][k]}});
        read_plru[l] = read_plru[l] | (plru_q[k] & {3{row_sel[l][k]}});
      end
      for (int w = 0; w < WAYS; w++) begin
        hit_way[l][w] = l2_mask[l] && read_valid[l][w] && (read_tag[l][w] == lane_tag[l]);
      end
      hit[l] = |hit_way[l];
      miss[l] = l2_mask[l] && !hit[l];
    end
  end

  // victims: ways of the lane's set that are free and hit by no lane of the group
  logic [LANES-1:0][WAYS-1:0] group_hit;
  logic [LANES-1:0][WAYS-1:0] candidate;
  logic [LANES-1:0]           has_candidate;
  logic [LANES-1:0]           set_full;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      group_hit[l] = hit_way[l];
      for (int m = 0; m < LANES; m++) begin
        group_hit[l] = group_hit[l] | (hit_way[m] & {WAYS{l2_same_set[l][m]}});
      end
      candidate[l] = read_free[l] & ~group_hit[l];
      has_candidate[l] = |candidate[l];
      set_full[l] = &group_hit[l];
    end
  end

  // stall, kept flat: no priority chain over the lanes
  logic lookup;
  logic has_credit;
  logic any_miss;
  logic one_block;
  logic miss_served;
  logic all_served;
  logic clear_cycle;

  assign lookup = l2_valid && !swap_wait && !clear_wait;
  assign clear_cycle = l2_valid && !swap_wait && clear_wait;
  assign has_credit = (credits != 4'd0);
  assign any_miss = |miss;
  assign miss_served = has_credit && |(miss & has_candidate);

  always_comb begin
    one_block = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      for (int m = l + 1; m < LANES; m++) begin
        if (miss[l] && miss[m] && !l2_same_block[l][m]) begin
          one_block = 1'b0;
        end
      end
    end
  end

  assign all_served = !any_miss || (one_block && miss_served);
  assign stall = l2_valid && (swap_wait || clear_wait || !out_space || !all_served);

  // allocation for the lowest lane that misses
  logic [LANES-1:0]         alloc_lane;
  logic                     allocate;
  logic [LANES-1:0]         served;
  logic [LANES-1:0][1:0]    victim;
  logic [1:0]               alloc_way;
  logic [4:0]               alloc_row;
  logic [TAG_BITS-1:0]      alloc_tag;
  logic [15:0]              alloc_block;
  logic [ROWS-1:0]          alloc_row_sel;
  logic                     piece;
  logic                     leave;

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

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      alloc_lane[l] = miss[l];
      for (int m = 0; m < l; m++) begin
        if (miss[m]) begin
          alloc_lane[l] = 1'b0;
        end
      end
      victim[l] = plru_victim(candidate[l], read_plru[l]);
    end

    allocate = 1'b0;
    alloc_way = '0;
    alloc_row = '0;
    alloc_tag = '0;
    alloc_block = '0;
    alloc_row_sel = '0;
    for (int l = 0; l < LANES; l++) begin
      if (alloc_lane[l]) begin
        allocate = lookup && has_credit && has_candidate[l];
        alloc_way = victim[l];
        alloc_row = {l2_y[l][7], l2_x[l][7], l2_y[l][8], l2_x[l][9:8]};
        alloc_tag = lane_tag[l];
        alloc_block = {l2_y[l][14:7], l2_x[l][14:7]};
        alloc_row_sel = row_sel[l];
      end
    end

    for (int l = 0; l < LANES; l++) begin
      served[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (alloc_lane[m] && l2_same_block[l][m]) begin
          served[l] = allocate && miss[l];
        end
      end
    end
  end

  assign leave = lookup && out_space && all_served;
  assign piece = lookup && out_space && !all_served && |(alloc_lane & set_full);

  // coordinates to the skid buffer
  assign push = leave || piece;
  assign push_view = l2_view;
  assign push_first = l2_first;
  assign push_frame_start = l2_frame_start && l2_first;
  assign push_last = l2_last && leave;
  assign push_mask = piece ? hit : l2_mask;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] way;
      way = alloc_way;
      for (int w = 0; w < WAYS; w++) begin
        if (hit_way[l][w]) begin
          way = 2'(w);
        end
      end
      push_x[16*l +: 16] = push_mask[l] ? l2_x[l] : 16'd0;
      push_y[16*l +: 16] = push_mask[l] ? l2_y[l] : 16'd0;
      if (hit[l] || (served[l] && !piece)) begin
        push_line[7*l +: 7] = {l2_y[l][7], l2_x[l][7], l2_y[l][8], l2_x[l][9:8], way};
      end else begin
        push_line[7*l +: 7] = 7'd0;
      end
    end
  end

  // L2 control, reloaded when the stall is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_mask <= '0;
      l2_first <= 1'b0;
      swap_wait <= 1'b0;
      clear_wait <= 1'b0;
    end else if (!stall) begin
      l2_valid <= grp_valid;
      l2_mask <= grp_valid ? grp_mask : '0;
      l2_first <= grp_first;
      swap_wait <= grp_valid && grp_first && grp_swap;
      clear_wait <= grp_valid && grp_first && grp_frame_start;
    end else begin
      if (swap_done) begin
        swap_wait <= 1'b0;
      end
      if (clear_cycle) begin
        clear_wait <= 1'b0;
      end
      if (piece) begin
        l2_mask <= l2_mask & ~hit;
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

    assign write = allocate && alloc_row_sel[k];

    always_comb begin
      valid_next = valid_q[k];
      tag_next = tag_q[k];
      if (chain_shift) begin
        for (int w = 0; w < WAYS; w++) begin
          valid_next[w] = source[12*w+11];
          tag_next[w] = source[12*w +: TAG_BITS];
        end
      end
      if (write) begin
        valid_next[alloc_way] = 1'b1;
        tag_next[alloc_way] = alloc_tag;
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
      .enable    (|alloc_row_sel[OWNER_ROWS*g +: OWNER_ROWS] && allocate || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (owner_clk[g])
    );

    logic [OWNER_ROWS-1:0][WAYS-1:0][2:0] owner;

    always_ff @(posedge owner_clk[g]) begin
      for (int r = 0; r < OWNER_ROWS; r++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (!rst_n) begin
            owner[r][w] <= 3'd0;
          end else if (alloc_row_sel[OWNER_ROWS*g+r] && alloc_way == 2'(w)) begin
            owner[r][w] <= l2_view;
          end
        end
      end
    end

    assign owner_q[OWNER_ROWS*g +: OWNER_ROWS] = owner;
  end

  // pseudo-LRU trees and busy bits, one bank a gate
  logic [LINES-1:0] credit_clear;
  logic [LINES-1:0] alloc_line_sel;
  logic             credit_taken;
  logic             plru_clk [BANKS];
  logic             busy_clk [BANKS];

  always_comb begin
    credit_clear = '0;
    credit_clear[credit_line] = credit_valid;
    alloc_line_sel = '0;
    for (int k = 0; k < ROWS; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        alloc_line_sel[k*WAYS+w] = allocate && alloc_row_sel[k] && (alloc_way == 2'(w));
      end
    end
  end

  assign credit_taken = credit_valid && busy_q[credit_line];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dce_clock_gate u_plru_gate (
      .clk       (clk),
      .enable    (allocate && alloc_row[4:3] == 2'(b) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (plru_clk[b])
    );

    logic [PLRU_ROWS-1:0][2:0]  plru;
    logic [SETS*WAYS-1:0]       busy;

    always_ff @(posedge plru_clk[b]) begin
      for (int s = 0; s < PLRU_ROWS; s++) begin
        if (!rst_n) begin
          plru[s] <= 3'd0;
        end else if (alloc_row_sel[PLRU_ROWS*b+s]) begin
          plru[s] <= plru_update(plru[s], alloc_way);
        end
      end
    end

    assign plru_q[PLRU_ROWS*b +: PLRU_ROWS] = plru;

    dce_clock_gate u_busy_gate (
      .clk       (clk),
      .enable    (allocate && alloc_row[4:3] == 2'(b) || credit_valid && credit_line[6:5] == 2'(b) || !rst_n),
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
  assign miss_req_block = alloc_block;
  assign miss_req_line = {alloc_row, alloc_way};

endmodule
