module malekula_dce
  import dce_pkg::*;
(
  // clocks, resets and test
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 lite_clk,
  input  logic                 lite_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // tile descriptors
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [63:0]          desc_data,

  // mesh read master
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [31:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic [3:0]           axi_arid,
  output logic [3:0]           axi_arcache,
  output logic [2:0]           axi_arprot,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [63:0]          axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic [3:0]           axi_rid,

  // coordinates to the resampler
  output logic                 coord_valid,
  input  logic                 coord_ready,
  output logic [2:0]           coord_view,
  output logic                 coord_first,
  output logic                 coord_last,
  output logic [LANES-1:0]     coord_mask,
  output logic [11:0]          coord_lbptr,
  output logic [16*LANES-1:0]  coord_x,
  output logic [16*LANES-1:0]  coord_y,
  output logic [7*LANES-1:0]   coord_line,

  // miss credit link
  output logic                 miss_valid,
  output logic [2:0]           miss_view,
  output logic [15:0]          miss_block,
  output logic [6:0]           miss_line,
  input  logic                 miss_credit,
  input  logic [6:0]           miss_credit_line,

  // register slave
  input  logic                 lite_awvalid,
  output logic                 lite_awready,
  input  logic [11:0]          lite_awaddr,
  input  logic                 lite_wvalid,
  output logic                 lite_wready,
  input  logic [31:0]          lite_wdata,
  input  logic [3:0]           lite_wstrb,
  output logic                 lite_bvalid,
  input  logic                 lite_bready,
  output logic [1:0]           lite_bresp,
  input  logic                 lite_arvalid,
  output logic                 lite_arready,
  input  logic [11:0]          lite_araddr,
  output logic                 lite_rvalid,
  input  logic                 lite_rready,
  output logic [31:0]          lite_rdata,
  output logic [1:0]           lite_rresp,
  output logic                 lite_irq
);

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  dce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dce_reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_in_n  (lite_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // register interface
  logic [7:0]  view_en;
  logic [22:0] mesh_base [VIEWS];
  logic [VIEWS-1:0][22:0] mesh_base_packed;
  logic        inject_armed;
  logic [1:0]  inject_target;
  logic [63:0] inject_flip;
  logic        inject_used_q;
  logic        inject_used_c;

  // status and events
  logic [7:0]  saved;
  logic [7:0]  queued;
  logic [15:0] tile_clock;
  logic [3:0]  credits;
  logic        running;
  logic [2:0]  running_view;
  logic        ev_desc_err;
  logic        ev_desc_drop;
  logic        ev_ecc_corr_q;
  logic        ev_ecc_uncorr_q;
  logic        ev_ecc_corr_c;
  logic        ev_ecc_uncorr_c;
  logic        ev_axi_err;
  logic        ev_link_err;
  logic        ev_miss;
  logic        ev_swap;
  logic        ev_tile;

  // ingress to scheduler, scheduler to mesh fetch
  logic [VIEWS-1:0]       head_valid;
  logic [VIEWS-1:0][4:0]  head_tile_x;
  logic [VIEWS-1:0][5:0]  head_tile_y;
  logic [VIEWS-1:0][15:0] head_deadline;
  logic [VIEWS-1:0][5:0]  held_lo;
  logic [VIEWS-1:0][5:0]  held_hi;
  logic [VIEWS-1:0]       win_fresh;
  logic [VIEWS-1:0][5:0]  need_row;
  logic [VIEWS-1:0]       need_valid;
  logic [VIEWS-1:0]       restart;

  // scheduler to interpolator and context
  logic        pick_valid;
  logic [2:0]  pick_view;
  logic [4:0]  pick_tile_x;
  logic [5:0]  pick_tile_y;
  logic        pick_frame_start;
  logic        take;
  logic        preload_done;

  // mesh memories
  logic [3:0]  mesh_wr_en;
  logic [8:0]  mesh_wr_addr;
  logic [63:0] mesh_wr_data;
  logic [3:0]  mesh_rd_en;
  logic [3:0][8:0]  mesh_rd_addr;
  logic [3:0][31:0] mesh_rd_data;

  // state memories
  logic        state_wr_en;
  logic [7:0]  state_wr_addr;
  logic [63:0] state_wr_data;
  logic        state_rd_en;
  logic [7:0]  state_rd_addr;
  logic [63:0] state_rd_data;
  logic        ctx_state_wr;
  logic [7:0]  ctx_state_wr_addr;
  logic [63:0] ctx_state_wr_data;
  logic        ctx_state_rd;
  logic [7:0]  ctx_state_rd_addr;

  // tag snapshot memories
  logic        snap_wr_en;
  logic [8:0]  snap_wr_addr;
  logic [63:0] snap_wr_data;
  logic        snap_rd_en;
  logic [8:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;

  // interpolator to tag unit
  logic [LANES:0]        stall;
  logic                  grp_valid;
  logic [2:0]            grp_view;
  logic                  grp_first;
  logic                  grp_last;
  logic                  grp_frame_start;
  logic                  grp_swap;
  logic [LANES-1:0]      grp_mask;
  logic [16*LANES-1:0]   grp_x;
  logic [16*LANES-1:0]   grp_y;

  // tag unit to coordinate port
  logic                  push;
  logic [2:0]            push_view;
  logic                  push_first;
  logic                  push_last;
  logic                  push_frame_start;
  logic [LANES-1:0]      push_mask;
  logic [16*LANES-1:0]   push_x;
  logic [16*LANES-1:0]   push_y;
  logic [7*LANES-1:0]    push_line;
  logic                  out_space;
  logic [LINES-1:0]      wait_mask;

  // miss link
  logic        miss_req;
  logic [2:0]  miss_req_view;
  logic [15:0] miss_req_block;
  logic [6:0]  miss_req_line;
  logic        credit_valid;
  logic [6:0]  credit_line;

  // swap chain
  logic        swap_req;
  logic [2:0]  swap_view;
  logic        swap_done;
  logic        chain_shift;
  logic [47:0] chain_out;
  logic [47:0] chain_in;
  logic [11:0] lbptr_cur;
  logic        lbptr_load;
  logic [11:0] lbptr_value;

  // units
  dce_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (reg_rst_n),
    .scan_en         (scan_en),
    .lite_awvalid    (lite_awvalid),
    .lite_awready    (lite_awready),
    .lite_awaddr     (lite_awaddr),
    .lite_wvalid     (lite_wvalid),
    .lite_wready     (lite_wready),
    .lite_wdata      (lite_wdata),
    .lite_wstrb      (lite_wstrb),
    .lite_bvalid     (lite_bvalid),
    .lite_bready     (lite_bready),
    .lite_bresp      (lite_bresp),
    .lite_arvalid    (lite_arvalid),
    .lite_arready    (lite_arready),
    .lite_araddr     (lite_araddr),
    .lite_rvalid     (lite_rvalid),
    .lite_rready     (lite_rready),
    .lite_rdata      (lite_rdata),
    .lite_rresp      (lite_rresp),
    .lite_irq        (lite_irq),
    .view_en         (view_en),
    .mesh_base       (mesh_base),
    .inject_armed    (inject_armed),
    .inject_target   (inject_target),
    .inject_flip     (inject_flip),
    .inject_used_c   (inject_used_c),
    .inject_used_q   (inject_used_q),
    .saved           (saved),
    .queued          (queued),
    .running         (running),
    .running_view    (running_view),
    .credits         (credits),
    .tile_clock      (tile_clock),
    .ev_ecc_corr_q   (ev_ecc_corr_q),
    .ev_ecc_corr_c   (ev_ecc_corr_c),
    .ev_ecc_uncorr_q (ev_ecc_uncorr_q),
    .ev_ecc_uncorr_c (ev_ecc_uncorr_c),
    .ev_axi_err      (ev_axi_err),
    .ev_link_err     (ev_link_err),
    .ev_desc_err     (ev_desc_err),
    .ev_desc_drop    (ev_desc_drop),
    .ev_miss         (ev_miss),
    .ev_swap         (ev_swap),
    .ev_tile         (ev_tile)
  );

  for (genvar v = 0; v < VIEWS; v++) begin : g_mesh_base
    assign mesh_base_packed[v] = mesh_base[v];
  end

  dce_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .view_en           (view_en),
    .take              (take),
    .pick_view         (pick_view),
    .head_valid        (head_valid),
    .head_tile_x       (head_tile_x),
    .head_tile_y       (head_tile_y),
    .head_deadline     (head_deadline),
    .queued            (queued),
    .ctx_state_wr      (ctx_state_wr),
    .ctx_state_wr_addr (ctx_state_wr_addr),
    .ctx_state_wr_data (ctx_state_wr_data),
    .ctx_state_rd      (ctx_state_rd),
    .ctx_state_rd_addr (ctx_state_rd_addr),
    .state_wr_en       (state_wr_en),
    .state_wr_addr     (state_wr_addr),
    .state_wr_data     (state_wr_data),
    .state_rd_en       (state_rd_en),
    .state_rd_addr     (state_rd_addr),
    .state_rd_data     (state_rd_data),
    .inject_armed      (inject_armed),
    .inject_target     (inject_target),
    .inject_flip       (inject_flip),
    .inject_used_q     (inject_used_q),
    .ev_desc_err       (ev_desc_err),
    .ev_desc_drop      (ev_desc_drop),
    .ev_ecc_corr_q     (ev_ecc_corr_q),
    .ev_ecc_uncorr_q   (ev_ecc_uncorr_q)
  );

  dce_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .view_en          (view_en),
    .head_valid       (head_valid),
    .head_tile_x      (head_tile_x),
    .head_tile_y      (head_tile_y),
    .head_deadline    (head_deadline),
    .queued           (queued),
    .held_lo          (held_lo),
    .held_hi          (held_hi),
    .win_fresh        (win_fresh),
    .take             (take),
    .preload_done     (preload_done),
    .pick_valid       (pick_valid),
    .pick_view        (pick_view),
    .pick_tile_x      (pick_tile_x),
    .pick_tile_y      (pick_tile_y),
    .pick_frame_start (pick_frame_start),
    .tile_clock       (tile_clock),
    .need_row         (need_row),
    .need_valid       (need_valid),
    .restart          (restart)
  );

  dce_mesh_fetch u_mesh_fetch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .view_en      (view_en),
    .mesh_base    (mesh_base_packed),
    .take         (take),
    .pick_view    (pick_view),
    .need_row     (need_row),
    .need_valid   (need_valid),
    .restart      (restart),
    .held_lo      (held_lo),
    .held_hi      (held_hi),
    .win_fresh    (win_fresh),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arid     (axi_arid),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .mesh_wr_en   (mesh_wr_en),
    .mesh_wr_addr (mesh_wr_addr),
    .mesh_wr_data (mesh_wr_data),
    .ev_axi_err   (ev_axi_err)
  );

  dce_interp u_interp (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .pick_valid       (pick_valid),
    .pick_view        (pick_view),
    .pick_tile_x      (pick_tile_x),
    .pick_tile_y      (pick_tile_y),
    .pick_frame_start (pick_frame_start),
    .take             (take),
    .preload_done     (preload_done),
    .mesh_rd_en       (mesh_rd_en),
    .mesh_rd_addr     (mesh_rd_addr),
    .mesh_rd_data     (mesh_rd_data),
    .grp_valid        (grp_valid),
    .grp_view         (grp_view),
    .grp_first        (grp_first),
    .grp_last         (grp_last),
    .grp_frame_start  (grp_frame_start),
    .grp_swap         (grp_swap),
    .grp_mask         (grp_mask),
    .grp_x            (grp_x),
    .grp_y            (grp_y),
    .running          (running),
    .running_view     (running_view),
    .ev_tile          (ev_tile)
  );

  dce_tags u_tags (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grp_valid        (grp_valid),
    .grp_view         (grp_view),
    .grp_first        (grp_first),
    .grp_last         (grp_last),
    .grp_frame_start  (grp_frame_start),
    .grp_swap         (grp_swap),
    .grp_mask         (grp_mask),
    .grp_x            (grp_x),
    .grp_y            (grp_y),
    .stall            (stall),
    .push             (push),
    .push_view        (push_view),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_frame_start (push_frame_start),
    .push_mask        (push_mask),
    .push_x           (push_x),
    .push_y           (push_y),
    .push_line        (push_line),
    .out_space        (out_space),
    .wait_mask        (wait_mask),
    .miss_req         (miss_req),
    .miss_req_view    (miss_req_view),
    .miss_req_block   (miss_req_block),
    .miss_req_line    (miss_req_line),
    .credit_valid     (credit_valid),
    .credit_line      (credit_line),
    .swap_req         (swap_req),
    .swap_view        (swap_view),
    .chain_out        (chain_out),
    .chain_shift      (chain_shift),
    .chain_in         (chain_in),
    .swap_done        (swap_done),
    .credits          (credits),
    .ev_miss          (ev_miss),
    .ev_link_err      (ev_link_err)
  );

  dce_miss_link u_miss_link (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .miss_req         (miss_req),
    .miss_req_view    (miss_req_view),
    .miss_req_block   (miss_req_block),
    .miss_req_line    (miss_req_line),
    .miss_valid       (miss_valid),
    .miss_view        (miss_view),
    .miss_block       (miss_block),
    .miss_line        (miss_line),
    .miss_credit      (miss_credit),
    .miss_credit_line (miss_credit_line),
    .credit_valid     (credit_valid),
    .credit_line      (credit_line)
  );

  dce_coord_out u_coord_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (push),
    .push_view        (push_view),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_frame_start (push_frame_start),
    .push_mask        (push_mask),
    .push_x           (push_x),
    .push_y           (push_y),
    .push_line        (push_line),
    .out_space        (out_space),
    .wait_mask        (wait_mask),
    .lbptr_cur        (lbptr_cur),
    .lbptr_load       (lbptr_load),
    .lbptr_value      (lbptr_value),
    .coord_valid      (coord_valid),
    .coord_ready      (coord_ready),
    .coord_view       (coord_view),
    .coord_first      (coord_first),
    .coord_last       (coord_last),
    .coord_mask       (coord_mask),
    .coord_lbptr      (coord_lbptr),
    .coord_x          (coord_x),
    .coord_y          (coord_y),
    .coord_line       (coord_line)
  );

  dce_context u_context (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .take              (take),
    .pick_view         (pick_view),
    .pick_frame_start  (pick_frame_start),
    .swap_req          (swap_req),
    .swap_view         (swap_view),
    .chain_out         (chain_out),
    .chain_shift       (chain_shift),
    .chain_in          (chain_in),
    .swap_done         (swap_done),
    .lbptr_cur         (lbptr_cur),
    .lbptr_load        (lbptr_load),
    .lbptr_value       (lbptr_value),
    .ctx_state_wr      (ctx_state_wr),
    .ctx_state_wr_addr (ctx_state_wr_addr),
    .ctx_state_wr_data (ctx_state_wr_data),
    .ctx_state_rd      (ctx_state_rd),
    .ctx_state_rd_addr (ctx_state_rd_addr),
    .state_rd_data     (state_rd_data),
    .snap_wr_en        (snap_wr_en),
    .snap_wr_addr      (snap_wr_addr),
    .snap_wr_data      (snap_wr_data),
    .snap_rd_en        (snap_rd_en),
    .snap_rd_addr      (snap_rd_addr),
    .snap_rd_data      (snap_rd_data),
    .inject_armed      (inject_armed),
    .inject_target     (inject_target),
    .inject_flip       (inject_flip),
    .inject_used_c     (inject_used_c),
    .saved             (saved),
    .ev_ecc_corr_c     (ev_ecc_corr_c),
    .ev_ecc_uncorr_c   (ev_ecc_uncorr_c),
    .ev_swap           (ev_swap)
  );

  // memories
  dce_sram_512x32 u_mesh0 (
    .clk     (clk),
    .wr_en   (mesh_wr_en[0]),
    .wr_addr (mesh_wr_addr),
    .wr_data (mesh_wr_data[31:0]),
    .rd_en   (mesh_rd_en[0]),
    .rd_addr (mesh_rd_addr[0]),
    .rd_data (mesh_rd_data[0])
  );

  dce_sram_512x32 u_mesh1 (
    .clk     (clk),
    .wr_en   (mesh_wr_en[1]),
    .wr_addr (mesh_wr_addr),
    .wr_data (mesh_wr_data[63:32]),
    .rd_en   (mesh_rd_en[1]),
    .rd_addr (mesh_rd_addr[1]),
    .rd_data (mesh_rd_data[1])
  );

  dce_sram_512x32 u_mesh2 (
    .clk     (clk),
    .wr_en   (mesh_wr_en[2]),
    .wr_addr (mesh_wr_addr),
    .wr_data (mesh_wr_data[31:0]),
    .rd_en   (mesh_rd_en[2]),
    .rd_addr (mesh_rd_addr[2]),
    .rd_data (mesh_rd_data[2])
  );

  dce_sram_512x32 u_mesh3 (
    .clk     (clk),
    .wr_en   (mesh_wr_en[3]),
    .wr_addr (mesh_wr_addr),
    .wr_data (mesh_wr_data[63:32]),
    .rd_en   (mesh_rd_en[3]),
    .rd_addr (mesh_rd_addr[3]),
    .rd_data (mesh_rd_data[3])
  );

  dce_sram_512x32 u_tagsnap0 (
    .clk     (clk),
    .wr_en   (snap_wr_en),
    .wr_addr (snap_wr_addr),
    .wr_data (snap_wr_data[31:0]),
    .rd_en   (snap_rd_en),
    .rd_addr (snap_rd_addr),
    .rd_data (snap_rd_data[31:0])
  );

  dce_sram_512x32 u_tagsnap1 (
    .clk     (clk),
    .wr_en   (snap_wr_en),
    .wr_addr (snap_wr_addr),
    .wr_data (snap_wr_data[63:32]),
    .rd_en   (snap_rd_en),
    .rd_addr (snap_rd_addr),
    .rd_data (snap_rd_data[63:32])
  );

  dce_sram_256x32 u_state0 (
    .clk     (clk),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data[31:0]),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data[31:0])
  );

  dce_sram_256x32 u_state1 (
    .clk     (clk),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data[63:32]),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data[63:32])
  );

endmodule
