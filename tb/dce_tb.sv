module dce_tb;

  import dce_pkg::*;
  import dce_ref_pkg::*;

  // ports of the block

  logic clk;
  logic rst_n;
  logic lite_clk;
  logic lite_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;

  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arid;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic [3:0] axi_rid;

  logic coord_valid;
  logic coord_ready;
  logic [2:0] coord_view;
  logic coord_first;
  logic coord_last;
  logic [LANES-1:0] coord_mask;
  logic [11:0] coord_lbptr;
  logic [16*LANES-1:0] coord_x;
  logic [16*LANES-1:0] coord_y;
  logic [7*LANES-1:0] coord_line;

  logic miss_valid;
  logic [2:0] miss_view;
  logic [15:0] miss_block;
  logic [6:0] miss_line;
  logic miss_credit;
  logic [6:0] miss_credit_line;

  logic lite_awvalid;
  logic lite_awready;
  logic [11:0] lite_awaddr;
  logic lite_wvalid;
  logic lite_wready;
  logic [31:0] lite_wdata;
  logic [3:0] lite_wstrb;
  logic lite_bvalid;
  logic lite_bready;
  logic [1:0] lite_bresp;
  logic lite_arvalid;
  logic lite_arready;
  logic [11:0] lite_araddr;
  logic lite_rvalid;
  logic lite_rready;
  logic [31:0] lite_rdata;
  logic [1:0] lite_rresp;
  logic lite_irq;

  malekula_dce dut (.*);

  // register map

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h010;
  localparam logic [11:0] REG_TILE_CLOCK = 12'h014;
  localparam logic [11:0] REG_ECC_CORR = 12'h020;
  localparam logic [11:0] REG_ECC_UNCORR = 12'h024;
  localparam logic [11:0] REG_LINK_ERR = 12'h028;
  localparam logic [11:0] REG_DESC_ERR = 12'h02C;
  localparam logic [11:0] REG_DESC_DROP = 12'h030;
  localparam logic [11:0] REG_AXI_ERR = 12'h034;
  localparam logic [11:0] REG_MISS_COUNT = 12'h038;
  localparam logic [11:0] REG_SWAP_COUNT = 12'h03C;
  localparam logic [11:0] REG_TILE_COUNT = 12'h040;
  localparam logic [11:0] REG_MESH_BASE = 12'h100;

  localparam int IRQ_ECC_CORR = 0;
  localparam int IRQ_ECC_UNCORR = 1;
  localparam int IRQ_AXI_ERR = 2;
  localparam int IRQ_LINK_ERR = 3;
  localparam int IRQ_DESC_ERR = 4;
  localparam int IRQ_DESC_DROP = 5;

  // warps

  localparam int WARP_UNIT = 0;
  localparam int WARP_FOLD = 1;
  localparam int WARP_AFFINE = 2;
  localparam int WARP_ROWS = 3;
  localparam int WARP_SPREAD = 4;

  // coord_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SKID = 3;
  localparam int READY_TAIL = 4;

  // refill latency rules
  localparam int LATENCY_FIXED = 0;
  localparam int LATENCY_RANDOM = 1;
  localparam int LATENCY_SLOW_VIEW = 3;

  // run state

  string test_name;
  int seed;
  int errors;
  bit trace;
  longint cycle;
  longint lite_cycle;
  longint watchdog_cycles;
  real period_ns;

  // clocks: lite_clk rises with every second rise of clk

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors >= 25) begin
      $display("BENCH FAIL [%s] too many errors", test_name);
      $finish;
    end
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  // mesh of every view, served by the AXI model and read by the reference

  int warp_kind [VIEWS];
  int warp_x0 [VIEWS];
  int warp_y0 [VIEWS];
  int warp_xx [VIEWS];
  int warp_xy [VIEWS];
  int warp_yx [VIEWS];
  int warp_yy [VIEWS];
  int warp_jitter [VIEWS];
  int warp_seed;
  int version_shift;
  int base_shift;
  int mesh_epoch;

  function automatic int mix(int a, int b, int c, int d);
    int unsigned h;
    h = 32'h9e3779b9 ^ warp_seed;
    h = (h ^ a) * 32'h85ebca6b;
    h ^= h >> 13;
    h = (h ^ b) * 32'hc2b2ae35;
    h ^= h >> 16;
    h = (h ^ c) * 32'h27d4eb2f;
    h ^= h >> 15;
    h = (h ^ d) * 32'h165667b1;
    h ^= h >> 13;
    return int'(h & 32'h7fffffff);
  endfunction

  function automatic int saturate(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Meshes at different bases, or one rewritten in place, differ by a small x offset. It stays under a
  // pixel, so a unit warp on whole pixels keeps every coordinate in its block when the wrong mesh is read.
  function automatic int mesh_mark(logic [31:0] base, int epoch);
    return base_shift * (int'(base[28:25]) + epoch);
  endfunction

  function automatic logic [31:0] mesh_point(int view, int version, int mark, int column, int row);
    int x;
    int y;
    int jx;
    int jy;
    int zig;
    jx = 0;
    jy = 0;
    if (warp_jitter[view] > 0) begin
      jx = mix(view, version, column, row) % (warp_jitter[view] + 1);
      jy = mix(view + 16, version, column, row) % (warp_jitter[view] + 1);
    end
    case (warp_kind[view])
      WARP_UNIT: begin
        x = warp_x0[view] + 256 * column + jx;
        y = warp_y0[view] + 256 * row + jy / 2;
      end
      WARP_FOLD: begin
        zig = column % 8;
        if (zig > 4)
          zig = 8 - zig;
        x = warp_x0[view] + 16 + 240 * zig + jx;
        y = warp_y0[view] + 16 + 96 * (row % 2) + jy;
      end
      WARP_AFFINE: begin
        x = warp_x0[view] + warp_xx[view] * column + warp_xy[view] * row + jx;
        y = warp_y0[view] + warp_yx[view] * column + warp_yy[view] * row + jy;
      end
      WARP_ROWS: begin
        if (column % 4 == 2)
          x = warp_xx[view];
        else if (column % 8 == 7)
          x = warp_xy[view];
        else
          x = warp_x0[view];
        y = warp_y0[view] + 8192 * (row % 2);
      end
      default: begin
        x = (column == 0) ? warp_x0[view] : warp_x0[view] + 16384;
        y = warp_y0[view] + 256 * row;
      end
    endcase
    x = x + version_shift * version + mark;
    return make_point(saturate(x), saturate(y));
  endfunction

  function automatic void expected_group(int view, int version, int mark, int tile_x, int tile_y, int group,
                                         output logic [15:0] xs [LANES], output logic [15:0] ys [LANES],
                                         output logic [LANES-1:0] mask);
    for (int l = 0; l < LANES; l++) begin
      int n;
      int px;
      int py;
      int cx;
      int cy;
      n = group * LANES + l;
      xs[l] = '0;
      ys[l] = '0;
      mask[l] = 1'b0;
      if (n < TILE_PIXELS) begin
        pixel_of(tile_x, tile_y, n, px, py);
        cx = px / 16;
        cy = py / 16;
        coordinate_of(mesh_point(view, version, mark, cx, cy), mesh_point(view, version, mark, cx + 1, cy),
                      mesh_point(view, version, mark, cx, cy + 1), mesh_point(view, version, mark, cx + 1, cy + 1),
                      px % 16, py % 16, xs[l], ys[l]);
        mask[l] = 1'b1;
      end
    end
  endfunction

  // register model of the lite_clk domain

  logic [7:0] model_ctrl;
  logic [5:0] model_irq_enable;
  logic [31:0] model_inject;
  logic [31:0] model_base [VIEWS];
  logic [5:0] expect_irq;
  logic [7:0] view_en;

  function automatic logic [31:0] base_of(int view);
    return 32'h8000_0000 - 32'(view) * 32'h0012_3400;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    if (addr == REG_CTRL) begin
      value = merge({24'd0, model_ctrl}, data, strb);
      model_ctrl = value[7:0];
      // an enabled view ends the watch that lite_rst_n started
      if (model_ctrl != '0)
        lite_watch = 1'b0;
    end else if (addr == REG_IRQ_STATUS) begin
      if (strb[0])
        expect_irq &= ~data[5:0];
    end else if (addr == REG_IRQ_ENABLE) begin
      value = merge({26'd0, model_irq_enable}, data, strb);
      model_irq_enable = value[5:0];
    end else if (addr == REG_ECC_INJECT) begin
      model_inject = merge(model_inject, data, strb) & 32'h8033_3F3F;
    end else if (addr >= REG_MESH_BASE && addr < REG_MESH_BASE + 12'h020 && addr[1:0] == 2'b00) begin
      value = merge(model_base[(addr - REG_MESH_BASE) >> 2], data, strb);
      model_base[(addr - REG_MESH_BASE) >> 2] = value & 32'hFFFF_FE00;
    end
  endfunction

  function automatic void model_lite_reset();
    model_ctrl = '0;
    model_irq_enable = '0;
    model_inject = '0;
    for (int v = 0; v < VIEWS; v++)
      model_base[v] = '0;
    expect_irq = '0;
  endfunction

  // descriptor source and the queues it fills

  typedef struct {
    logic [63:0] data;
    int frame;
    int error;
    longint frame_cycle;
    logic [31:0] base;
    int mark;
  } entry_t;

  entry_t queue_model [VIEWS][$];
  int frame_count [VIEWS];
  longint frame_cycle [VIEWS];
  logic [31:0] frame_base [VIEWS];
  int frame_mark [VIEWS];
  logic [63:0] desc_out [$];
  bit desc_pause;
  int desc_valid_percent;
  int desc_armed;
  longint desc_accepted;
  longint desc_last_accept;
  logic [63:0] desc_last_data;
  int recent_views [$];
  int desc_ready_low_run;
  int desc_ready_low_longest;
  int desc_corrected;
  int desc_uncorrectable;
  int expect_desc_err;
  int expect_desc_drop;

  function automatic void accept_descriptor(logic [63:0] data, longint now);
    descriptor_t d;
    entry_t entry;
    d = data;
    desc_accepted++;
    desc_last_accept = now;
    desc_last_data = data;
    recent_views.push_back(int'(d.view));
    if (recent_views.size() > 3)
      void'(recent_views.pop_front());
    if (trace)
      $display("cycle %0d: descriptor %h taken, view %0d tile (%0d,%0d)", now, data, d.view, d.tile_x, d.tile_y);
    if (descriptor_malformed(data)) begin
      expect_desc_err++;
      expect_irq[IRQ_DESC_ERR] = 1'b1;
    end else if (!view_en[d.view]) begin
      expect_desc_drop++;
      expect_irq[IRQ_DESC_DROP] = 1'b1;
    end else begin
      if (d.tile_x == 0 && d.tile_y == 0 || frame_count[d.view] < 0) begin
        frame_cycle[d.view] = (d.tile_x == 0 && d.tile_y == 0) ? now : -1;
        frame_base[d.view] = model_base[d.view];
        frame_mark[d.view] = mesh_mark(model_base[d.view], mesh_epoch);
      end
      if (d.tile_x == 0 && d.tile_y == 0)
        frame_count[d.view]++;
      else if (frame_count[d.view] < 0)
        frame_count[d.view] = 0;
      entry.data = data;
      entry.frame = frame_count[d.view];
      entry.error = desc_armed;
      entry.frame_cycle = frame_cycle[d.view];
      entry.base = frame_base[d.view];
      entry.mark = frame_mark[d.view];
      desc_armed = 0;
      queue_model[d.view].push_back(entry);
    end
  endfunction

  // a descriptor with a double error leaves its queue when it is read
  function automatic void drop_bad_heads(int view);
    while (queue_model[view].size() > 0 && queue_model[view][0].error == 2) begin
      void'(queue_model[view].pop_front());
      desc_uncorrectable++;
    end
  endfunction

  function automatic int queued_tiles();
    int count;
    count = 0;
    for (int v = 0; v < VIEWS; v++) begin
      drop_bad_heads(v);
      count += queue_model[v].size();
    end
    return count;
  endfunction

  // source cache, fetch unit and resampler models

  cache_model cache;

  typedef struct {
    longint request;
    longint due;
    int view;
    logic [15:0] block;
    logic [6:0] line;
  } refill_t;

  typedef struct {
    longint request;
    int view;
    logic [15:0] block;
    bit written;
    longint credit;
  } fill_t;

  typedef struct {
    longint transfer;
    int view;
    logic [15:0] block [LANES];
    logic [6:0] line [LANES];
    logic [LANES-1:0] mask;
  } read_t;

  refill_t refills [$];
  lru_model lru [32];
  read_t recent_groups [$];
  int lru_checked;
  fill_t line_fills [LINES][$];
  read_t reads [$];
  bit busy [LINES];
  int outstanding;
  longint misses_seen;
  int latency_mode;
  int latency_fixed;
  int latency_min;
  int latency_max;
  int latency_slow;
  bit latency_slow_armed;
  bit credits_hold;
  int bogus_credit_line;
  int bogus_credit_repeat;
  int expect_link_err;

  function automatic int refill_latency(int view, logic [15:0] block);
    case (latency_mode)
      LATENCY_RANDOM:
        return int'($urandom_range(latency_max, latency_min));
      LATENCY_SLOW_VIEW:
        return (view == 4 && latency_slow_armed) ? latency_slow : latency_fixed;
      default:
        return latency_fixed;
    endcase
  endfunction

  function automatic void see_request(longint now);
    request_t request;
    refill_t refill;
    fill_t fill;
    if (outstanding >= CREDITS)
      fail($sformatf("request for line %0d sent with no credit held", miss_line));
    if (busy[miss_line])
      fail($sformatf("request for line %0d while its refill is in flight", miss_line));
    if (waiting_group)
      for (int l = 0; l < LANES; l++)
        if (waiting_line[l][6:2] == miss_line[6:2] && !busy[waiting_line[l]] && waiting_line[l] != miss_line) begin
          skid_witness++;
          break;
        end
    if (miss_line[6:2] != row_of(miss_block))
      fail($sformatf("request for block %04h names line %0d of another set", miss_block, miss_line));
    if (trace)
      $display("cycle %0d: request view %0d block %04h line %0d, %0d in flight", now, miss_view, miss_block, miss_line,
               outstanding + 1);
    request.view = int'(miss_view);
    request.block = miss_block;
    request.line = miss_line;
    request.cycle = now;
    cache.requests.push_back(request);
    refill.request = now;
    refill.due = now + refill_latency(int'(miss_view), miss_block);
    refill.view = int'(miss_view);
    refill.block = miss_block;
    refill.line = miss_line;
    refills.push_back(refill);
    fill.request = now;
    fill.view = int'(miss_view);
    fill.block = miss_block;
    fill.written = 1'b0;
    fill.credit = 0;
    line_fills[miss_line].push_back(fill);
    if (line_fills[miss_line].size() > 6)
      void'(line_fills[miss_line].pop_front());
    busy[miss_line] = 1'b1;
    outstanding++;
    misses_seen++;
  endfunction

  // the fill that a coordinate transferred in cycle 'transfer' must find in its line
  function automatic int fill_for(logic [6:0] line, longint transfer);
    for (int i = line_fills[line].size() - 1; i >= 0; i--)
      if (line_fills[line][i].request <= transfer)
        return i;
    return -1;
  endfunction

  // a way is surely free for an allocation seen in cycle 'request' when no refill of it was in
  // flight at that time or credited within the last four cycles before it
  function automatic bit surely_free(logic [6:0] line, longint request);
    foreach (line_fills[line][i])
      if (line_fills[line][i].request < request
          && (!line_fills[line][i].written || line_fills[line][i].credit > request - 5))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit maybe_waiting(logic [6:0] line, longint request);
    foreach (recent_groups[g])
      if (recent_groups[g].transfer >= request - 6)
        for (int l = 0; l < LANES; l++)
          if (recent_groups[g].mask[l] && recent_groups[g].line[l] == line)
            return 1'b1;
    return 1'b0;
  endfunction

  // with every way of the set free, the tree alone chooses the victim
  function automatic void check_victims();
    while (cache.allocations_made.size() > 0) begin
      allocation_t made;
      int expected;
      bit all_free;
      made = cache.allocations_made.pop_front();
      expected = lru[made.line[6:2]].victim();
      all_free = (made.held == '0);
      for (int w = 0; w < WAYS; w++) begin
        logic [6:0] line;
        line = {made.line[6:2], 2'(w)};
        if (!surely_free(line, made.cycle) || maybe_waiting(line, made.cycle))
          all_free = 1'b0;
      end
      if (all_free && expected >= 0) begin
        lru_checked++;
        if (int'(made.line[1:0]) != expected)
          fail($sformatf("line %0d allocated with every way of its set free, the pseudo-LRU tree points at way %0d",
                         made.line, expected));
      end
      lru[made.line[6:2]].update(int'(made.line[1:0]));
    end
  endfunction

  function automatic void resampler_read();
    while (reads.size() > 0) begin
      bit ready;
      ready = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (reads[0].mask[l]) begin
          int i;
          i = fill_for(reads[0].line[l], reads[0].transfer);
          if (i >= 0 && !line_fills[reads[0].line[l]][i].written)
            ready = 1'b0;
        end
      end
      if (!ready)
        break;
      for (int l = 0; l < LANES; l++) begin
        if (reads[0].mask[l]) begin
          int i;
          i = fill_for(reads[0].line[l], reads[0].transfer);
          if (i < 0)
            fail($sformatf("lane %0d reads line %0d, which no refill has written", l, reads[0].line[l]));
          else if (line_fills[reads[0].line[l]][i].view != reads[0].view
                   || line_fills[reads[0].line[l]][i].block != reads[0].block[l])
            fail($sformatf("lane %0d of view %0d reads line %0d for block %04h, the line holds view %0d block %04h",
                           l, reads[0].view, reads[0].line[l], reads[0].block[l],
                           line_fills[reads[0].line[l]][i].view, line_fills[reads[0].line[l]][i].block));
        end
      end
      void'(reads.pop_front());
    end
  endfunction

  // one credit a cycle, for a refill that is due and that the ordering rule allows
  function automatic void fetch_write(longint now);
    miss_credit <= 1'b0;
    miss_credit_line <= '0;
    if (bogus_credit_line >= 0) begin
      if (busy[bogus_credit_line])
        fail("bench: bogus credit aimed at a busy line");
      miss_credit <= 1'b1;
      miss_credit_line <= 7'(bogus_credit_line);
      expect_link_err++;
      expect_irq[IRQ_LINK_ERR] = 1'b1;
      if (bogus_credit_repeat > 0)
        bogus_credit_repeat--;
      else
        bogus_credit_line = -1;
      return;
    end
    if (credits_hold)
      return;
    for (int r = 0; r < refills.size(); r++) begin
      if (now >= refills[r].due && (reads.size() == 0 || reads[0].transfer >= refills[r].request)) begin
        for (int i = 0; i < line_fills[refills[r].line].size(); i++)
          if (line_fills[refills[r].line][i].request == refills[r].request)
          begin
            line_fills[refills[r].line][i].written = 1'b1;
            line_fills[refills[r].line][i].credit = now;
          end
        busy[refills[r].line] = 1'b0;
        outstanding--;
        miss_credit <= 1'b1;
        miss_credit_line <= refills[r].line;
        refills.delete(r);
        return;
      end
    end
  endfunction

  // coordinate port and tile tracking

  int ready_mode;
  int ready_percent;
  bit in_tile;
  int tile_view;
  int tile_x;
  int tile_y;
  int tile_frame;
  int tile_mark;
  int tile_wrong;
  int group_index;
  longint tile_first;
  int tile_allocations;
  int tiles_since_reset;
  int swaps_since_reset;
  int view_tiles [VIEWS];
  bit edf_arm;
  bit edf_strict;
  int last_view;
  longint last_transfer;
  bit last_refills_in_flight;
  bit hold_valid;
  bit tail_hold;
  bit tail_watch;
  longint tail_release;
  bit waiting_group;
  logic [6:0] waiting_line [LANES];
  int skid_witness;
  logic [2:0] held_view;
  logic held_first;
  logic held_last;
  logic [LANES-1:0] held_mask;
  logic [11:0] held_lbptr;
  logic [16*LANES-1:0] held_x;
  logic [16*LANES-1:0] held_y;
  logic [7*LANES-1:0] held_line;

  // throughput figures
  bit measure;
  longint measure_first;
  longint measure_last;
  longint measure_coords;
  int measure_tiles;
  int measure_miss_tiles;
  real best_tile_rate;
  int worst_swap_gap;
  int measured_swaps;
  int unswapped_boundaries;

  // descriptor errors armed while descriptors stream, where the codeword that takes one is not known
  bit stream_errors;
  int stream_doubles;
  string stream_what;
  int stream_views [4];
  int stream_next [VIEWS];

  // views whose tiles must use rows of their own frame
  bit frame_watch [VIEWS];

  function automatic bit starts_with(int view, entry_t entry);
    descriptor_t d;
    logic [15:0] xs [LANES];
    logic [15:0] ys [LANES];
    logic [LANES-1:0] mask;
    d = entry.data;
    expected_group(view, entry.frame, entry.mark, int'(d.tile_x), int'(d.tile_y), 0, xs, ys, mask);
    for (int l = 0; l < LANES; l++)
      if (mask[l] && (coord_x[16*l +: 16] != xs[l] || coord_y[16*l +: 16] != ys[l]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void note_discard(int view, entry_t entry);
    descriptor_t d;
    d = entry.data;
    if (trace)
      $display("cycle %0d: tile (%0d,%0d) of view %0d discarded", cycle, d.tile_x, d.tile_y, view);
    if (stream_doubles > 0)
      stream_doubles--;
    else
      fail($sformatf("tile (%0d,%0d) of view %0d never ran, its descriptor was discarded as a double error; %s",
                     d.tile_x, d.tile_y, view, stream_what));
  endfunction

  // a head whose tile is not the one on the port, while the next entry's is, was discarded
  function automatic void find_discard(int view);
    if (queue_model[view].size() < 2 || starts_with(view, queue_model[view][0])
        || !starts_with(view, queue_model[view][1]))
      return;
    note_discard(view, queue_model[view].pop_front());
  endfunction

  // rows of a tile come from its own frame, read after its tile (0,0) arrived, from the base written then
  function automatic void check_frame_rows(int view, entry_t entry);
    for (int r = tile_y; r <= tile_y + 1; r++) begin
      logic [31:0] due;
      due = entry.base + 32'(512 * r);
      if (row_read_cycle[view][r] < 0) begin
        fail($sformatf("tile (%0d,%0d) of view %0d starts and mesh row %0d was never read", tile_x, tile_y, view, r));
        return;
      end
      if (row_read_cycle[view][r] < entry.frame_cycle || row_read_addr[view][r] != due) begin
        fail({$sformatf("tile (%0d,%0d) of view %0d uses mesh row %0d read from %h in cycle %0d, ", tile_x, tile_y,
                        view, r, row_read_addr[view][r], row_read_cycle[view][r]),
              $sformatf("expected it read from %h after its frame's tile (0,0) came in cycle %0d", due,
                        entry.frame_cycle)});
        return;
      end
    end
  endfunction

  function automatic logic [15:0] tile_clock_now();
    return 16'((cycle - core_rise - 2) / TICK_CYCLES);
  endfunction

  function automatic void start_tile(longint now, int view);
    entry_t entry;
    descriptor_t d;
    bit swapped;
    drop_bad_heads(view);
    if (edf_strict) begin
      logic [VIEWS-1:0] eligible;
      logic [15:0] deadline [VIEWS];
      int expected;
      for (int v = 0; v < VIEWS; v++) begin
        drop_bad_heads(v);
        eligible[v] = view_en[v] && queue_model[v].size() > 0;
        deadline[v] = '0;
        if (eligible[v]) begin
          d = queue_model[v][0].data;
          deadline[v] = d.deadline;
        end
      end
      expected = pick_view(eligible, deadline, tile_clock_now());
      if (expected != view)
        fail($sformatf("earliest deadline picks view %0d, the block started view %0d", expected, view));
    end
    if (edf_arm) begin
      edf_arm = 1'b0;
      edf_strict = 1'b1;
    end
    if (stream_errors)
      find_discard(view);
    if (queue_model[view].size() == 0) begin
      fail($sformatf("a tile of view %0d starts with no descriptor queued for it", view));
      tile_x = 0;
      tile_y = 0;
      tile_frame = 0;
      tile_mark = 0;
    end else begin
      entry = queue_model[view].pop_front();
      d = entry.data;
      tile_x = int'(d.tile_x);
      tile_y = int'(d.tile_y);
      tile_frame = entry.frame;
      tile_mark = entry.mark;
      if (entry.error == 1)
        desc_corrected++;
      if (frame_watch[view] && entry.frame_cycle >= 0)
        check_frame_rows(view, entry);
    end
    if (tile_frame > rows_done_version[view]
        || (tile_frame == rows_done_version[view] && rows_done[view] < tile_y + 1))
      fail($sformatf("tile (%0d,%0d) of view %0d starts before mesh row %0d of its frame has arrived", tile_x, tile_y,
                     view, tile_y + 1));
    swapped = cache.begin_tile(view, tile_x == 0 && tile_y == 0);
    if (swapped)
      swaps_since_reset++;
    if (last_view >= 0) begin
      if (swapped) begin
        // the gap counts the cycles with no transfer between the two tiles
        if (measure && !last_refills_in_flight) begin
          int gap;
          gap = int'(now - last_transfer - 1);
          measured_swaps++;
          if (gap > worst_swap_gap)
            worst_swap_gap = gap;
        end
      end else if (measure) begin
        unswapped_boundaries++;
      end
    end
    if (trace)
      $display("cycle %0d: tile (%0d,%0d) of view %0d starts, swap %0d", now, tile_x, tile_y, view, swapped);
    in_tile = 1'b1;
    tile_view = view;
    tile_wrong = 0;
    group_index = 0;
    tile_first = now;
    tile_allocations = 0;
    tiles_since_reset++;
    view_tiles[view]++;
  endfunction

  function automatic void end_tile(longint now);
    if (tile_wrong > 1)
      fail($sformatf("%0d of %0d coordinates of view %0d tile (%0d,%0d) differ from the reference", tile_wrong,
                     TILE_PIXELS, tile_view, tile_x, tile_y));
    in_tile = 1'b0;
    last_view = tile_view;
    last_transfer = now;
    last_refills_in_flight = 1'b0;
    foreach (refills[r])
      if (refills[r].view == tile_view)
        last_refills_in_flight = 1'b1;
    if (measure) begin
      measure_tiles++;
      if (tile_allocations == 0) begin
        real rate;
        // first and last transfer both count, so a tile without a stall gives exactly LANES
        rate = real'(TILE_PIXELS) / real'(now - tile_first + 1);
        if (rate < best_tile_rate)
          best_tile_rate = rate;
      end else begin
        measure_miss_tiles++;
      end
    end
  endfunction

  function automatic void take_group(longint now);
    logic [15:0] xs [LANES];
    logic [15:0] ys [LANES];
    logic [LANES-1:0] mask;
    logic [15:0] blocks [LANES];
    logic [6:0] lines [LANES];
    int allocations;
    string error;
    read_t read;

    if (!in_tile) begin
      if (!coord_first)
        fail("group without coord_first opens a tile");
      start_tile(now, int'(coord_view));
    end else begin
      if (coord_first)
        fail($sformatf("coord_first on group %0d of a tile", group_index));
      if (int'(coord_view) != tile_view)
        fail($sformatf("coord_view %0d inside a tile of view %0d", coord_view, tile_view));
    end

    expected_group(tile_view, tile_frame, tile_mark, tile_x, tile_y, group_index, xs, ys, mask);
    if (coord_last != (group_index == GROUPS - 1))
      fail($sformatf("coord_last %0d on group %0d", coord_last, group_index));
    if (coord_mask != mask)
      fail($sformatf("coord_mask %b, expected %b", coord_mask, mask));
    if (coord_lbptr != cache.pointer)
      fail($sformatf("coord_lbptr %0d on group %0d of view %0d tile (%0d,%0d), expected %0d",
                     coord_lbptr, group_index, tile_view, tile_x, tile_y, cache.pointer));
    for (int l = 0; l < LANES; l++) begin
      blocks[l] = block_of(xs[l], ys[l]);
      // the first wrong coordinate of a tile is shown, the rest are counted at its end
      if (coord_x[16*l +: 16] != xs[l] || coord_y[16*l +: 16] != ys[l]) begin
        if (tile_wrong == 0)
          fail($sformatf("lane %0d of group %0d, view %0d tile (%0d,%0d): (%0d,%0d), expected (%0d,%0d)",
                         l, group_index, tile_view, tile_x, tile_y, coord_x[16*l +: 16], coord_y[16*l +: 16],
                         xs[l], ys[l]));
        tile_wrong++;
      end
    end

    error = cache.lookup(tile_view, blocks, mask, lines, allocations);
    if (error != "")
      fail(error);
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] expected_line;
      expected_line = mask[l] ? lines[l] : 7'd0;
      if (coord_line[7*l +: 7] != expected_line)
        fail($sformatf("lane %0d of group %0d, view %0d block %04h: line %0d, expected %0d",
                       l, group_index, tile_view, blocks[l], coord_line[7*l +: 7], expected_line));
    end
    check_victims();
    cache.pointer = cache.pointer + 12'd1;

    read.transfer = now;
    read.view = tile_view;
    read.mask = mask;
    for (int l = 0; l < LANES; l++) begin
      read.block[l] = blocks[l];
      read.line[l] = coord_line[7*l +: 7];
    end
    reads.push_back(read);
    recent_groups.push_back(read);
    if (recent_groups.size() > 6)
      void'(recent_groups.pop_front());

    tile_allocations += allocations;
    if (measure) begin
      if (measure_coords == 0)
        measure_first = now;
      measure_last = now;
      measure_coords += $countones(mask);
    end
    group_index++;
    if (group_index == GROUPS)
      end_tile(now);
  endfunction

  function automatic void watch_coord(longint now);
    if (hold_valid) begin
      if (!coord_valid || coord_view != held_view || coord_first != held_first || coord_last != held_last
          || coord_mask != held_mask || coord_lbptr != held_lbptr || coord_x != held_x || coord_y != held_y
          || coord_line != held_line)
        fail("an offered group changed or left before coord_ready took it");
    end
    hold_valid = coord_valid && !coord_ready;
    waiting_group = hold_valid;
    if (tail_watch && coord_valid && coord_ready && tail_release < 0)
      tail_release = now;
    for (int l = 0; l < LANES; l++)
      waiting_line[l] = coord_line[7*l +: 7];
    held_view = coord_view;
    held_first = coord_first;
    held_last = coord_last;
    held_mask = coord_mask;
    held_lbptr = coord_lbptr;
    held_x = coord_x;
    held_y = coord_y;
    held_line = coord_line;
    if (coord_valid && coord_ready)
      take_group(now);
  endfunction

  // around each row end of a tile, where the last group of a row waits on the port
  function automatic bit skid_window();
    return in_tile && (group_index % 16 >= 12 || group_index % 16 <= 1);
  endfunction

  function automatic logic next_ready(longint now);
    case (ready_mode)
      READY_RANDOM:
        return chance(ready_percent) == 1;
      READY_LOW:
        return 1'b0;
      READY_SKID:
        return skid_window() ? (now % 12 == 0) : 1'b1;
      READY_TAIL:
        return !(tail_hold && in_tile && group_index >= GROUPS - 2);
      default:
        return 1'b1;
    endcase
  endfunction

  // AXI read slave

  typedef struct {
    int view;
    int row;
    int version;
    int mark;
    longint start;
    int beat;
    int plan;
    bit error;
    logic [3:0] id;
  } burst_t;

  burst_t bursts [$];
  int mesh_last_row [VIEWS];
  int mesh_version [VIEWS];
  int rows_fetched [VIEWS];
  int rows_done [VIEWS];
  int rows_done_version [VIEWS];
  longint row_read_cycle [VIEWS][MESH_ROWS];
  logic [31:0] row_read_addr [VIEWS][MESH_ROWS];
  int bursts_since_reset;
  int axi_error_plan [int];
  bit axi_block;
  bit axi_random;
  int axi_gap_percent;
  int axi_latency_min;
  int axi_latency_max;
  bit axi_stall_next;
  int expect_axi_err;
  bit ar_hold;
  logic [31:0] held_araddr;
  logic [3:0] held_arid;

  // bases as they stood when lite_rst_n fell, for the one burst that may have been decided before it
  bit lite_watch;
  int lite_bursts;
  longint lite_fall_cycle;
  logic [31:0] base_kept [VIEWS];

  function automatic void accept_burst(longint now);
    burst_t burst;
    int view;
    longint offset;
    view = int'(axi_arid[2:0]);
    if (axi_arid[3])
      fail($sformatf("axi_arid %h has bit 3 set", axi_arid));
    if (axi_arlen != 8'd40 || axi_arsize != 3'd3 || axi_arburst != 2'd1 || axi_arcache != 4'b0011
        || axi_arprot != 3'b000)
      fail($sformatf("AR fields len %0d size %0d burst %0d cache %b prot %b", axi_arlen, axi_arsize, axi_arburst,
                     axi_arcache, axi_arprot));
    if (lite_watch) begin
      lite_bursts++;
      offset = longint'(axi_araddr) - longint'(base_kept[view]);
      if (lite_bursts > 1)
        fail($sformatf("axi_araddr %h of view %0d, %0d cycles after lite_rst_n fell: a second burst since the reset",
                       axi_araddr, view, now - lite_fall_cycle));
      else if (offset < 0 || offset % 512 != 0 || offset / 512 >= MESH_ROWS)
        fail({$sformatf("axi_araddr %h of view %0d, %0d cycles after lite_rst_n fell: expected no new burst, ",
                        axi_araddr, view, now - lite_fall_cycle),
              $sformatf("or the one decided before it from MESH_BASE%0d %h as written", view, base_kept[view])});
      // a stray burst keeps the model's row order
      if (offset < 0 || offset % 512 != 0 || offset / 512 >= MESH_ROWS)
        offset = 512 * (mesh_last_row[view] + 1);
    end else begin
      offset = longint'(axi_araddr) - longint'(model_base[view]);
      if (offset < 0 || offset % 512 != 0 || offset / 512 >= MESH_ROWS) begin
        fail($sformatf("axi_araddr %h is no mesh row of view %0d (base %h)", axi_araddr, view, model_base[view]));
        offset = 0;
      end
    end
    burst.view = view;
    burst.row = int'(offset / 512);
    burst.mark = mesh_mark(axi_araddr - 32'(offset), mesh_epoch);
    row_read_cycle[view][burst.row] = now;
    row_read_addr[view][burst.row] = axi_araddr;
    if (mesh_last_row[view] < 0) begin
      if (burst.row != 0)
        fail($sformatf("first row fetched for view %0d is %0d", view, burst.row));
    end else if (burst.row == 0) begin
      mesh_version[view]++;
    end else if (burst.row != mesh_last_row[view] + 1) begin
      fail($sformatf("view %0d fetches row %0d after row %0d", view, burst.row, mesh_last_row[view]));
    end
    mesh_last_row[view] = burst.row;
    burst.version = mesh_version[view];
    burst.start = now + (axi_stall_next ? 64'd1000000 : longint'($urandom_range(axi_latency_max, axi_latency_min)));
    axi_stall_next = 1'b0;
    burst.beat = 0;
    burst.plan = axi_error_plan.exists(bursts_since_reset) ? axi_error_plan[bursts_since_reset] : 0;
    burst.error = 1'b0;
    burst.id = axi_arid;
    bursts_since_reset++;
    bursts.push_back(burst);
  endfunction

  function automatic logic [1:0] beat_response(int plan, int beat);
    if (plan == 1 && beat == 5)
      return 2'b10;
    if (plan == 2 && beat == 0)
      return 2'b11;
    if (plan == 2 && beat >= 10 && beat <= 12)
      return 2'b10;
    return 2'b00;
  endfunction

  function automatic void axi_slave(longint now);
    bit last_now;
    last_now = axi_rvalid && axi_rready && axi_rlast;

    // address channel
    if (ar_hold && (!axi_arvalid || axi_araddr != held_araddr || axi_arid != held_arid))
      fail("AR request changed or withdrawn before axi_arready");
    if (axi_arvalid && bursts.size() > 0 && !last_now)
      fail("axi_arvalid while a burst is outstanding");
    ar_hold = axi_arvalid && !axi_arready;
    held_araddr = axi_araddr;
    held_arid = axi_arid;
    if (axi_arvalid && axi_arready)
      accept_burst(now);
    axi_arready <= !axi_block && (!axi_random || chance(60) == 1);

    // data channel
    if (axi_rvalid && axi_rready) begin
      if (axi_rresp != 2'b00)
        bursts[0].error = 1'b1;
      bursts[0].beat++;
      if (axi_rlast) begin
        if (bursts[0].error) begin
          expect_axi_err++;
          expect_irq[IRQ_AXI_ERR] = 1'b1;
        end
        rows_fetched[bursts[0].view]++;
        rows_done[bursts[0].view] = bursts[0].row;
        rows_done_version[bursts[0].view] = bursts[0].version;
        void'(bursts.pop_front());
      end
    end
    if (axi_rvalid && !axi_rready) begin
      // hold the beat
    end else if (bursts.size() > 0 && now >= bursts[0].start && !(axi_gap_percent > 0 && chance(axi_gap_percent) == 1)) begin
      int k;
      k = bursts[0].beat;
      axi_rvalid <= 1'b1;
      axi_rdata[31:0] <= mesh_point(bursts[0].view, bursts[0].version, bursts[0].mark, 2 * k, bursts[0].row);
      axi_rdata[63:32] <= (k < MESH_BEATS - 1)
                          ? mesh_point(bursts[0].view, bursts[0].version, bursts[0].mark, 2 * k + 1, bursts[0].row)
                          : $urandom();
      axi_rlast <= (k == MESH_BEATS - 1);
      axi_rresp <= beat_response(bursts[0].plan, k);
      axi_rid <= bursts[0].id;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end
  endfunction

  // core reset pin, driven from the clk process

  int core_reset_request;
  int core_hold;
  bit core_pin;
  longint core_fall;
  longint core_rise;

  function automatic bit core_reset_strict(longint now);
    return now >= core_fall + 5 && (core_rise < core_fall || now <= core_rise + 2);
  endfunction

  function automatic bit core_running(longint now);
    return core_rise > core_fall && now >= core_rise + 5;
  endfunction

  function automatic void reset_core_models();
    cache.reset();
    for (int i = 0; i < 32; i++)
      lru[i].forget();
    recent_groups.delete();
    refills.delete();
    reads.delete();
    for (int l = 0; l < LINES; l++) begin
      line_fills[l].delete();
      busy[l] = 1'b0;
    end
    outstanding = 0;
    misses_seen = 0;
    for (int v = 0; v < VIEWS; v++) begin
      queue_model[v].delete();
      frame_count[v] = -1;
      mesh_last_row[v] = -1;
      mesh_version[v] = 0;
      rows_fetched[v] = 0;
      rows_done[v] = -1;
      rows_done_version[v] = 0;
      view_tiles[v] = 0;
      for (int r = 0; r < MESH_ROWS; r++) begin
        row_read_cycle[v][r] = -1;
        row_read_addr[v][r] = '0;
      end
    end
    desc_out.delete();
    desc_armed = 0;
    desc_corrected = 0;
    desc_uncorrectable = 0;
    expect_desc_err = 0;
    expect_desc_drop = 0;
    expect_axi_err = 0;
    expect_link_err = 0;
    bursts.delete();
    bursts_since_reset = 0;
    axi_error_plan.delete();
    axi_stall_next = 1'b0;
    in_tile = 1'b0;
    tiles_since_reset = 0;
    swaps_since_reset = 0;
    last_view = -1;
    hold_valid = 1'b0;
    tail_hold = 1'b0;
    tail_watch = 1'b0;
    ar_hold = 1'b0;
    edf_strict = 1'b0;
    edf_arm = 1'b0;
    bogus_credit_line = -1;
    bogus_credit_repeat = 0;
    desc_ready_low_run = 0;
    recent_views.delete();
  endfunction

  // clk domain: pins, link and port models in a fixed order

  always @(posedge clk) begin
    longint now;
    now = cycle;
    cycle <= cycle + 1;

    if (now > watchdog_cycles) begin
      $display("BENCH FAIL [%s] watchdog: run exceeded %0d cycles", test_name, watchdog_cycles);
      $finish;
    end

    // reset pin
    if (core_reset_request > 0 && core_pin) begin
      rst_n <= 1'b0;
      core_pin = 1'b0;
      core_fall = now;
      core_hold = core_reset_request;
      core_reset_request = 0;
      reset_core_models();
    end else if (!core_pin && now == core_fall + core_hold) begin
      rst_n <= 1'b1;
      core_pin = 1'b1;
      core_rise = now;
    end

    // outputs held while the domain is in reset
    if (core_reset_strict(now)) begin
      if (desc_ready || axi_rready || axi_arvalid || coord_valid || miss_valid)
        fail($sformatf("clk domain in reset: desc_ready %b axi_rready %b axi_arvalid %b coord_valid %b miss_valid %b",
                       desc_ready, axi_rready, axi_arvalid, coord_valid, miss_valid));
    end
    if (core_running(now) && axi_rready !== 1'b1)
      fail("axi_rready low while the clk domain is out of reset");

    if (core_pin) begin
      if (core_running(now)) begin
        if (miss_valid)
          see_request(now);
        watch_coord(now);
        if (!desc_ready) begin
          desc_ready_low_run++;
          if (desc_ready_low_run > desc_ready_low_longest)
            desc_ready_low_longest = desc_ready_low_run;
        end else begin
          desc_ready_low_run = 0;
        end
        // a save holds the input buffer for two cycles at most, so a longer wait needs one of
        // the three buffered descriptors to belong to an enabled view with a full queue
        if (desc_ready_low_run > 3) begin
          bit blocked;
          blocked = 1'b0;
          foreach (recent_views[i]) begin
            drop_bad_heads(recent_views[i]);
            if (view_en[recent_views[i]] && queue_model[recent_views[i]].size() > QUEUE_DEPTH)
              blocked = 1'b1;
          end
          if (!blocked)
            fail($sformatf("desc_ready low for %0d cycles with no full queue behind the input buffer",
                           desc_ready_low_run));
        end
      end
      resampler_read();
      fetch_write(now);
      axi_slave(now);

      // descriptor source
      if (desc_valid && desc_ready)
        accept_descriptor(desc_data, now);
      if (desc_valid && !desc_ready) begin
        // offered descriptor stays
      end else if (desc_out.size() > 0 && !desc_pause && chance(desc_valid_percent) == 1) begin
        desc_valid <= 1'b1;
        desc_data <= desc_out.pop_front();
      end else begin
        desc_valid <= 1'b0;
      end

      coord_ready <= next_ready(now);
      scan_in <= (test_name == "random") ? 8'($urandom()) : 8'd0;
    end else begin
      desc_valid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b0;
      miss_credit <= 1'b0;
      coord_ready <= 1'b1;
    end
  end

  // AXI4-Lite master on lite_clk

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } lite_write_t;

  lite_write_t aw_queue [$];
  lite_write_t w_queue [$];
  logic [11:0] ar_queue [$];
  logic [31:0] read_data [int];
  int writes_issued;
  int reads_issued;
  int aw_done;
  int w_done;
  int b_done;
  int ar_done;
  int r_done;
  longint aw_edge;
  longint ar_edge;
  longint aw_first_edge;
  longint ar_first_edge;
  int ar_log [$];
  int aw_log [$];
  bit background_stop;
  bit background_done;
  bit lite_random;
  bit bready_low;
  bit aw_hold;
  bit w_hold;
  bit rready_low;
  bit b_hold;
  bit r_hold;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;

  int lite_reset_request;
  int lite_hold;
  bit lite_pin;
  longint lite_fall;
  longint lite_rise;

  function automatic bit lite_reset_strict(longint now);
    return now >= lite_fall + 5 && (lite_rise < lite_fall || now <= lite_rise + 2);
  endfunction

  always @(posedge lite_clk) begin
    longint now;
    now = lite_cycle;
    lite_cycle <= lite_cycle + 1;

    if (lite_reset_request > 0 && lite_pin) begin
      lite_rst_n <= 1'b0;
      lite_pin = 1'b0;
      lite_fall = now;
      lite_hold = lite_reset_request;
      lite_reset_request = 0;
      base_kept = model_base;
      lite_watch = 1'b1;
      lite_bursts = 0;
      lite_fall_cycle = cycle;
      model_lite_reset();
      view_en = '0;
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      writes_issued = 0;
      reads_issued = 0;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      ar_done = 0;
      r_done = 0;
      read_data.delete();
      b_hold = 1'b0;
      r_hold = 1'b0;
    end else if (!lite_pin && now == lite_fall + lite_hold) begin
      lite_rst_n <= 1'b1;
      lite_pin = 1'b1;
      lite_rise = now;
    end

    if (lite_reset_strict(now)) begin
      if (lite_awready || lite_wready || lite_arready || lite_bvalid || lite_rvalid || lite_irq)
        fail($sformatf("lite_clk domain in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid, lite_irq));
    end

    if (lite_pin) begin
      // responses
      if (b_hold && (!lite_bvalid || lite_bresp != held_bresp))
        fail("write response changed or withdrawn before lite_bready");
      if (r_hold && (!lite_rvalid || lite_rdata != held_rdata))
        fail("read data changed or withdrawn before lite_rready");
      b_hold = lite_bvalid && !lite_bready;
      r_hold = lite_rvalid && !lite_rready;
      held_bresp = lite_bresp;
      held_rdata = lite_rdata;
      if (lite_bvalid && lite_bready) begin
        if (lite_bresp != 2'b00)
          fail($sformatf("lite_bresp %b", lite_bresp));
        if (b_done >= aw_done || b_done >= w_done)
          fail("write response with no write accepted");
        b_done++;
      end
      if (lite_rvalid && lite_rready) begin
        if (lite_rresp != 2'b00)
          fail($sformatf("lite_rresp %b", lite_rresp));
        if (r_done >= ar_done)
          fail("read data with no read accepted");
        read_data[r_done] = lite_rdata;
        r_done++;
      end

      // requests
      if (lite_awvalid && lite_awready) begin
        if (aw_done == 0 || aw_edge < lite_rise)
          aw_first_edge = now;
        aw_done++;
        aw_edge = now;
        aw_log.push_back(int'(now));
      end
      if (lite_wvalid && lite_wready)
        w_done++;
      if (lite_arvalid && lite_arready) begin
        if (ar_done == 0 || ar_edge < lite_rise)
          ar_first_edge = now;
        ar_done++;
        ar_edge = now;
        ar_log.push_back(int'(now));
      end
      if (lite_awvalid && !lite_awready) begin
      end else if (aw_queue.size() > 0 && !aw_hold && (!lite_random || chance(50) == 1)) begin
        lite_awvalid <= 1'b1;
        lite_awaddr <= aw_queue[0].addr;
        void'(aw_queue.pop_front());
      end else begin
        lite_awvalid <= 1'b0;
      end
      if (lite_wvalid && !lite_wready) begin
      end else if (w_queue.size() > 0 && !w_hold && (!lite_random || chance(50) == 1)) begin
        lite_wvalid <= 1'b1;
        lite_wdata <= w_queue[0].data;
        lite_wstrb <= w_queue[0].strb;
        void'(w_queue.pop_front());
      end else begin
        lite_wvalid <= 1'b0;
      end
      if (lite_arvalid && !lite_arready) begin
      end else if (ar_queue.size() > 0 && (!lite_random || chance(50) == 1)) begin
        lite_arvalid <= 1'b1;
        lite_araddr <= ar_queue[0];
        void'(ar_queue.pop_front());
      end else begin
        lite_arvalid <= 1'b0;
      end
      lite_bready <= !bready_low && (!lite_random || chance(60) == 1);
      lite_rready <= !rready_low && (!lite_random || chance(60) == 1);
    end else begin
      lite_awvalid <= 1'b0;
      lite_wvalid <= 1'b0;
      lite_arvalid <= 1'b0;
      lite_bready <= 1'b1;
      lite_rready <= 1'b1;
    end
  end

  // register access

  function automatic int post_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    lite_write_t item;
    item.addr = addr;
    item.data = data;
    item.strb = strb;
    aw_queue.push_back(item);
    w_queue.push_back(item);
    model_write(addr, data, strb);
    writes_issued++;
    return writes_issued;
  endfunction

  function automatic int post_read(logic [11:0] addr);
    ar_queue.push_back(addr);
    reads_issued++;
    return reads_issued - 1;
  endfunction

  task automatic wait_writes(int count);
    while (b_done < count)
      @(posedge lite_clk);
  endtask

  task automatic wait_read(int id, output logic [31:0] data);
    while (r_done <= id)
      @(posedge lite_clk);
    data = read_data[id];
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int count;
    @(posedge lite_clk);
    count = post_write(addr, data, strb);
    wait_writes(count);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    view_en = model_ctrl;
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    int id;
    @(posedge lite_clk);
    id = post_read(addr);
    wait_read(id, data);
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_lite(int count);
    repeat (count)
      @(posedge lite_clk);
  endtask

  // tasks shared by the runs

  task automatic send(int view, int tile_x, int tile_y, int deadline);
    desc_out.push_back(make_descriptor(view, tile_x, tile_y, deadline));
  endtask

  task automatic wait_sent();
    while (desc_out.size() > 0 || desc_valid)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic set_enable(logic [7:0] enable);
    write_reg(REG_CTRL, {24'd0, enable});
    wait_cycles(4);
  endtask

  task automatic program_bases();
    for (int v = 0; v < VIEWS; v++)
      write_reg(REG_MESH_BASE + 12'(4 * v), base_of(v));
  endtask

  task automatic wait_tile(int count, int group = 0);
    while (tiles_since_reset < count || (tiles_since_reset == count && in_tile && group_index < group))
      @(posedge clk);
  endtask

  task automatic wait_idle(int quiet = 40);
    int calm;
    calm = 0;
    while (calm < quiet) begin
      @(posedge clk);
      if (desc_out.size() == 0 && !desc_valid && queued_tiles() == 0 && !in_tile && reads.size() == 0
          && refills.size() == 0 && !coord_valid && bursts.size() == 0)
        calm++;
      else
        calm = 0;
    end
  endtask

  // ecc events found since the last look set their interrupt bits
  int corr_seen;
  int uncorr_seen;
  int swap_rule;

  function automatic void arm_expectations();
    if (cache.corrected + desc_corrected > corr_seen)
      expect_irq[IRQ_ECC_CORR] = 1'b1;
    if (cache.uncorrectable + desc_uncorrectable > uncorr_seen)
      expect_irq[IRQ_ECC_UNCORR] = 1'b1;
    corr_seen = cache.corrected + desc_corrected;
    uncorr_seen = cache.uncorrectable + desc_uncorrectable;
  endfunction

  task automatic check_irq(string what);
    logic expected_line;
    arm_expectations();
    check_reg(REG_IRQ_STATUS, {26'd0, expect_irq}, 32'h0000_003F, what);
    wait_lite(3);
    expected_line = |(expect_irq & model_irq_enable);
    if (lite_irq !== expected_line)
      fail($sformatf("%s: lite_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, lite_irq, expect_irq,
                     model_irq_enable));
  endtask

  task automatic clear_irq(logic [5:0] bits);
    arm_expectations();
    write_reg(REG_IRQ_STATUS, {26'd0, bits});
  endtask

  function automatic logic [31:0] saturated(int count);
    return (count > 65535) ? 32'd65535 : 32'(count);
  endfunction

  task automatic check_counters(string what);
    logic [31:0] data;
    logic [31:0] swaps;
    arm_expectations();
    check_reg(REG_ECC_CORR, saturated(cache.corrected + desc_corrected), 32'h0000_FFFF, {what, ", ECC_CORR_COUNT"});
    check_reg(REG_ECC_UNCORR, saturated(cache.uncorrectable + desc_uncorrectable), 32'h0000_FFFF,
              {what, ", ECC_UNCORR_COUNT"});
    check_reg(REG_LINK_ERR, saturated(expect_link_err), 32'h0000_FFFF, {what, ", LINK_ERR_COUNT"});
    check_reg(REG_DESC_ERR, saturated(expect_desc_err), 32'h0000_FFFF, {what, ", DESC_ERR_COUNT"});
    check_reg(REG_DESC_DROP, saturated(expect_desc_drop), 32'h0000_FFFF, {what, ", DESC_DROP_COUNT"});
    check_reg(REG_AXI_ERR, saturated(expect_axi_err), 32'h0000_FFFF, {what, ", AXI_ERR_COUNT"});
    check_reg(REG_MISS_COUNT, 32'(misses_seen), 32'hFFFF_FFFF, {what, ", MISS_COUNT"});
    check_reg(REG_TILE_COUNT, 32'(tiles_since_reset), 32'hFFFF_FFFF, {what, ", TILE_COUNT"});
    // whether the first restore after rst_n counts is open, but it must not change within a run
    read_reg(REG_SWAP_COUNT, swaps);
    if (swaps != 32'(cache.saves) && swaps != 32'(swaps_since_reset))
      fail($sformatf("%s: SWAP_COUNT %0d, expected %0d view changes (%0d counting the first restore)", what, swaps,
                     cache.saves, swaps_since_reset));
    else if (cache.saves != swaps_since_reset) begin
      int rule;
      rule = (swaps == 32'(cache.saves)) ? 1 : 2;
      if (swap_rule != 0 && swap_rule != rule)
        fail($sformatf("%s: SWAP_COUNT %0d counts the first restore in one check and not in another", what, swaps));
      swap_rule = rule;
    end
    check_tile_clock(what);
  endtask

  // one tick every 256 cycles from the end of rst_n, two to four cycles after the pin rises
  task automatic check_tile_clock(string what);
    logic [31:0] data;
    longint first;
    longint low;
    longint high;
    first = cycle;
    read_reg(REG_TILE_CLOCK, data);
    low = (first - core_rise - 4) / TICK_CYCLES;
    high = (cycle - core_rise - 2) / TICK_CYCLES;
    if (longint'(data[15:0]) < low || longint'(data[15:0]) > high)
      fail($sformatf("%s: TILE_CLOCK %0d, expected %0d to %0d", what, data[15:0], low, high));
  endtask

  task automatic check_status_idle(string what);
    logic [7:0] saved;
    for (int v = 0; v < VIEWS; v++)
      saved[v] = cache.saved[v];
    check_reg(REG_STATUS, {7'd0, 1'b0, 4'(CREDITS), 1'b0, 3'd0, 8'd0, saved}, 32'h01F8_FFFF, what);
  endtask

  task automatic final_checks(string what);
    wait_idle();
    check_status_idle(what);
    check_counters(what);
    check_irq(what);
  endtask

  task automatic start_up(logic [7:0] enable, logic [5:0] irq_enable = 6'h3F);
    wait_lite(8);
    program_bases();
    write_reg(REG_IRQ_ENABLE, {26'd0, irq_enable});
    set_enable(enable);
  endtask

  task automatic wait_rows(int count, int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int v = 0; v < VIEWS; v++)
        if (view_en[v] && rows_fetched[v] < count)
          done = 1'b0;
    end
  endtask

  task automatic place_unit(int view, int x_pixels, int y_pixels, int jitter);
    warp_kind[view] = WARP_UNIT;
    warp_x0[view] = 16 * x_pixels;
    warp_y0[view] = 16 * y_pixels;
    warp_jitter[view] = jitter;
  endtask

  task automatic place_fold(int view, int x_pixels, int y_pixels, int jitter);
    warp_kind[view] = WARP_FOLD;
    warp_x0[view] = 16 * x_pixels;
    warp_y0[view] = 16 * y_pixels;
    warp_jitter[view] = jitter;
  endtask

  // model self-check of the code

  function automatic void check_code();
    for (int trial = 0; trial < 4; trial++) begin
      payload_t payload;
      payload_t decoded;
      codeword_t word;
      bit corrected;
      bit uncorrectable;
      payload = {$urandom(), $urandom()};
      word = secded_encode(payload);
      secded_decode(word, decoded, corrected, uncorrectable);
      if (decoded != payload || corrected || uncorrectable)
        fail("reference code: a clean codeword decodes with an error");
      for (int b = 0; b < 64; b++) begin
        secded_decode(word ^ (64'd1 << b), decoded, corrected, uncorrectable);
        if (decoded != payload || !corrected || uncorrectable)
          fail($sformatf("reference code: bit %0d flipped is not corrected", b));
        secded_decode(word ^ (64'd1 << b) ^ (64'd1 << ((b + 1 + trial) % 64)), decoded, corrected, uncorrectable);
        if (corrected || !uncorrectable)
          fail($sformatf("reference code: two bits flipped from %0d are not detected", b));
      end
    end
  endfunction

  task automatic wait_view_tile(int view, int count, int group = 0);
    while (view_tiles[view] < count || (view_tiles[view] == count && in_tile && tile_view == view && group_index < group))
      @(posedge clk);
  endtask

  task automatic wait_outstanding(int count, int limit);
    int waited;
    waited = 0;
    while (outstanding < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding < count)
      fail($sformatf("only %0d refills in flight, expected %0d", outstanding, count));
  endtask

  // armed error: kind 1 single, 2 double
  function automatic int flip_kind(int bit_a, int bit_b, bit flip_a, bit flip_b);
    payload_t payload;
    payload_t decoded;
    codeword_t word;
    bit corrected;
    bit uncorrectable;
    payload = {$urandom(), $urandom()};
    word = secded_encode(payload);
    if (flip_a)
      word[bit_a] = ~word[bit_a];
    if (flip_b)
      word[bit_b] = ~word[bit_b];
    secded_decode(word, decoded, corrected, uncorrectable);
    return uncorrectable ? 2 : (corrected ? 1 : 0);
  endfunction

  function automatic logic [31:0] inject_value(int target, int bit_a, int bit_b, bit flip_a, bit flip_b);
    return 32'h8000_0000 | (32'(target) << 20) | (32'(flip_b) << 17) | (32'(flip_a) << 16) | (32'(bit_b) << 8)
           | 32'(bit_a);
  endfunction

  task automatic arm(int target, int bit_a, int bit_b, bit flip_a, bit flip_b);
    logic [31:0] value;
    int kind;
    kind = flip_kind(bit_a, bit_b, flip_a, flip_b);
    value = inject_value(target, bit_a, bit_b, flip_a, flip_b);
    write_reg(REG_ECC_INJECT, value);
    check_reg(REG_ECC_INJECT, value, 32'h8033_3F3F, "armed injection");
    if (target == 0)
      cache.tag_armed = kind;
    else if (target == 1)
      cache.state_armed = kind;
    else
      desc_armed = kind;
  endtask

  task automatic report_figures();
    $display("workload: %0d tiles, %0d with misses, %0d misses, %0d swaps measured, %0d boundaries without a swap",
             measure_tiles, measure_miss_tiles, misses_seen, measured_swaps, unswapped_boundaries);
    if (best_tile_rate > 1.0e8) begin
      fail("no tile without a miss to measure coords_per_cycle");
      best_tile_rate = 0.0;
    end
    if (unswapped_boundaries != 0 || measured_swaps == 0)
      fail("the workload did not swap at every tile boundary");
    if (worst_swap_gap > 56)
      fail($sformatf("swap gap of %0d cycles at the coordinate port, at most 56 allowed", worst_swap_gap));
    $display("FIGURE coords_per_cycle %0.6f", best_tile_rate);
    $display("FIGURE swap_cycles %0d", worst_swap_gap);
    $display("FIGURE workload_coords_per_cycle %0.6f", real'(measure_coords) / real'(measure_last - measure_first + 1));
  endtask

  // eight views, a swap at every tile boundary, refills after 40 cycles

  task automatic run_workload();
    watchdog_cycles = 30000;
    for (int v = 0; v < 4; v++)
      place_unit(v, 3 + 256 * v, 0, 6);
    place_fold(4, 512, 16, 8);
    place_fold(5, 640, 48, 8);
    place_fold(6, 768, 24, 8);
    place_fold(7, 896, 56, 8);
    latency_mode = LATENCY_FIXED;
    latency_fixed = 40;
    ready_mode = READY_LOW;
    start_up(8'hFF);
    for (int i = 0; i < 48; i++)
      send(i % 8, i / 8, 0, 20 + 2 * i);
    wait_sent();
    wait_rows(2, 4000);
    edf_arm = 1'b1;
    measure = 1'b1;
    ready_mode = READY_HIGH;
    wait_idle();
    measure = 1'b0;
    report_figures();
    final_checks("workload");
  endtask

  // random ready and valid on every channel

  task automatic lite_background();
    while (!background_stop) begin
      logic [31:0] data;
      case ($urandom_range(5))
        0: check_reg(REG_CTRL, {24'd0, model_ctrl}, 32'h0000_00FF, "CTRL under traffic");
        1: check_reg(REG_MESH_BASE + 12'd4, model_base[1], 32'hFFFF_FFFF, "MESH_BASE1 under traffic");
        2: read_reg(REG_STATUS, data);
        3: read_reg(REG_TILE_CLOCK, data);
        4: read_reg(REG_MISS_COUNT, data);
        default: write_reg(REG_IRQ_ENABLE, 32'($urandom_range(63)));
      endcase
      wait_lite($urandom_range(6));
    end
    background_done = 1'b1;
  endtask

  task automatic run_random();
    int views [4];
    int count [VIEWS];
    int tx [VIEWS];
    int ty [VIEWS];
    int total;
    logic [15:0] now_tick;
    views = '{1, 2, 5, 6};
    watchdog_cycles = 45000;
    foreach (views[i]) begin
      int v;
      v = views[i];
      warp_kind[v] = WARP_AFFINE;
      warp_x0[v] = 16 * (int'($urandom_range(1100)) - 100);
      warp_y0[v] = 16 * (int'($urandom_range(620)) - 60);
      warp_xx[v] = 256 + int'($urandom_range(256)) - 128;
      warp_xy[v] = int'($urandom_range(128)) - 64;
      warp_yx[v] = int'($urandom_range(128)) - 64;
      warp_yy[v] = 256 + int'($urandom_range(192)) - 96;
      warp_jitter[v] = int'($urandom_range(31));
      count[v] = 0;
      tx[v] = 0;
      ty[v] = 0;
    end
    ready_mode = READY_RANDOM;
    ready_percent = (seed % 2 == 1) ? 70 : 45;
    axi_random = 1'b1;
    axi_gap_percent = 25;
    axi_latency_min = 0;
    axi_latency_max = 12;
    latency_mode = LATENCY_RANDOM;
    latency_min = 1;
    latency_max = 80;
    desc_valid_percent = 50;
    lite_random = 1'b1;
    start_up(8'h66);
    background_stop = 1'b0;
    background_done = 1'b0;
    fork
      lite_background();
    join_none

    now_tick = tile_clock_now();
    total = 0;
    while (total < 20) begin
      int v;
      v = views[$urandom_range(3)];
      if (count[v] < 5) begin
        if (count[v] == 3 && chance(30) == 1) begin
          tx[v] = 0;
          ty[v] = 0;
        end
        send(v, tx[v], ty[v], int'(now_tick) + 40 + int'($urandom_range(400)));
        count[v]++;
        total++;
        tx[v] += 1 + int'($urandom_range(5));
        if (tx[v] >= TILES_X) begin
          tx[v] -= TILES_X;
          ty[v]++;
          if (ty[v] > 2)
            count[v] = 5;
        end
      end
      if (chance(10) == 1) begin
        case ($urandom_range(3))
          0: desc_out.push_back(make_descriptor(0, 1, 0, 7));
          1: desc_out.push_back(make_descriptor(views[$urandom_range(3)], 20 + int'($urandom_range(11)), 0, 7));
          2: desc_out.push_back(make_descriptor(views[$urandom_range(3)], 0, 45 + int'($urandom_range(18)), 7));
          default: desc_out.push_back(make_descriptor(1, 0, 0, 7) | (64'd1 << (30 + $urandom_range(33))));
        endcase
      end
    end
    wait_sent();
    wait_idle();
    background_stop = 1'b1;
    while (!background_done)
      @(posedge lite_clk);
    lite_random = 1'b0;
    final_checks("random");
  endtask

  // a victim named by a waiting group, four lanes on four blocks of one set, and an empty L2 behind a full skid buffer

  task automatic run_sets();
    watchdog_cycles = 30000;
    warp_kind[2] = WARP_ROWS;
    warp_x0[2] = 16 * 98;
    warp_xx[2] = 16 * 306;
    warp_xy[2] = 16 * 138;
    warp_y0[2] = 16 * 4;
    warp_kind[3] = WARP_SPREAD;
    warp_x0[3] = 16 * 40;
    warp_y0[3] = 16 * 100;
    latency_mode = LATENCY_FIXED;
    latency_fixed = 3;
    ready_mode = READY_SKID;
    start_up(8'h0C);
    send(2, 0, 0, 10);
    send(2, 1, 0, 11);
    wait_sent();
    wait_idle();
    $display("sets: %0d requests with a waiting group naming another free line of the set", skid_witness);
    if (skid_witness < 8)
      fail("the waiting-group case of the victim rule was not reached");
    ready_mode = READY_HIGH;

    // view 3 without a descriptor
    send(2, 2, 44, 12);
    wait_sent();
    wait_idle();
    if (rows_fetched[3] != 0)
      fail($sformatf("view 3 fetched %0d rows with no descriptor sent: expected none", rows_fetched[3]));

    latency_mode = LATENCY_RANDOM;
    latency_min = 2;
    latency_max = 30;
    send(3, 0, 0, 40);
    wait_sent();
    final_checks("sets");

    // L2 empty behind a full skid buffer, once within a view and once across a swap
    place_fold(4, 512, 16, 8);
    place_fold(5, 640, 48, 8);
    set_enable(8'h3C);
    send(5, 0, 0, 50);
    wait_sent();
    wait_idle();
    ready_mode = READY_TAIL;
    hold_tail(4, 0, 4, 1);
    hold_tail(4, 2, 5, 1);
    ready_mode = READY_HIGH;
    final_checks("empty L2 behind a full skid buffer");
  endtask

  // The port holds the last two groups of tile_a, so out_space stays low while tile_b is taken and walked into an
  // empty L2. Every lane must start tile_b together, and once ready rises the held groups and tile_b, which hits
  // throughout, leave in consecutive cycles.
  task automatic hold_tail(int view_a, int tile_a, int view_b, int tile_b);
    int tiles;
    tiles = tiles_since_reset;
    tail_hold = 1'b1;
    send(view_a, tile_a, 0, 60);
    wait_sent();
    while (!(tiles_since_reset == tiles + 1 && in_tile && group_index == GROUPS - 2))
      @(posedge clk);
    wait_cycles(20);
    send(view_b, tile_b, 0, 61);
    wait_sent();
    wait_cycles(400);
    if (tiles_since_reset != tiles + 1 || group_index != GROUPS - 2 || !coord_valid)
      fail("bench: the port did not hold the last two groups of the first tile");
    tail_release = -1;
    tail_watch = 1'b1;
    tail_hold = 1'b0;
    while (tiles_since_reset < tiles + 2 || in_tile)
      @(posedge clk);
    tail_watch = 1'b0;
    if (tile_allocations != 0)
      fail($sformatf("bench: tile (%0d,0) of view %0d missed %0d times after the bubble", tile_b, view_b,
                     tile_allocations));
    else if (last_transfer - tail_release + 1 != GROUPS + 2)
      fail($sformatf("%0d groups left in %0d cycles after coord_ready rose behind a bubble in L2", GROUPS + 2,
                     last_transfer - tail_release + 1));
  endtask

  // first restores after reset, then rst_n with eight refills and a burst outstanding

  task automatic run_reset_core();
    logic [31:0] data;
    watchdog_cycles = 40000;
    for (int v = 0; v < 4; v++)
      place_unit(v, 3 + 256 * v, 0, 6);
    place_fold(4, 512, 16, 8);
    place_fold(5, 640, 48, 8);
    place_fold(6, 768, 24, 8);
    place_fold(7, 896, 56, 8);
    start_up(8'hFF, 6'h10);
    for (int v = 0; v < VIEWS; v++)
      send(v, 0, 0, 10 + v);
    for (int v = 0; v < VIEWS; v++)
      send(v, 1, 0, 30 + v);
    send(3, 21, 0, 40);
    wait_sent();
    final_checks("first restore of every view");

    credits_hold = 1'b1;
    axi_stall_next = 1'b1;
    send(0, 0, 0, 200);
    send(2, 2, 0, 100);
    wait_sent();
    wait_outstanding(CREDITS, 3000);
    if (bursts.size() == 0)
      fail("no mesh burst outstanding before the reset");
    wait_cycles(30);
    check_reg(REG_STATUS, 32'd0, 32'h00F0_0000, "credits used up");

    core_reset_request = 40;
    while (core_pin)
      @(posedge clk);
    credits_hold = 1'b0;
    wait_cycles(12);
    check_reg(REG_STATUS, 32'h0100_0000, 32'h0108_FFFF, "clk domain in reset");
    check_reg(REG_MISS_COUNT, 32'd0, 32'hFFFF_FFFF, "clk domain in reset");
    send(3, 3, 0, 20);
    while (!core_pin)
      @(posedge clk);
    wait_cycles(8);
    if (desc_accepted == 0 || desc_last_accept < core_rise || desc_last_accept > core_rise + 4)
      fail($sformatf("first descriptor after rst_n taken in cycle %0d, reset ended in cycle %0d", desc_last_accept,
                     core_rise));
    check_reg(REG_STATUS, {7'd0, 1'b0, 4'(CREDITS), 12'd0, 8'd0}, 32'h01F0_00FF, "after rst_n");
    check_irq("after rst_n");
    check_counters("after rst_n");

    for (int v = 0; v < VIEWS; v++)
      if (v != 3)
        send(v, 3, 0, 30 + v);
    for (int v = 0; v < VIEWS; v++)
      send(v, 4, 0, 60 + v);
    wait_sent();
    final_checks("after rst_n");

    // rst_n while the next tile, of another view, has just been taken
    send(0, 5, 0, 100);
    send(1, 5, 0, 101);
    wait_sent();
    wait_view_tile(0, view_tiles[0] + 1, 240);
    ready_mode = READY_LOW;
    wait_cycles(40);
    core_reset_request = 6;
    while (core_pin)
      @(posedge clk);
    ready_mode = READY_HIGH;
    send(1, 6, 0, 20);
    send(0, 6, 0, 21);
    send(1, 7, 0, 22);
    wait_sent();
    final_checks("rst_n as a tile is taken");
  endtask

  // lite_rst_n alone while a tile runs, and while a mesh row streams

  task automatic run_reset_lite();
    logic [31:0] data;
    int read_id;
    int write_count;
    int kept;
    longint since;
    watchdog_cycles = 40000;
    place_unit(1, 35, 0, 6);
    place_fold(3, 512, 16, 8);
    start_up(8'h0A);
    send(1, 0, 0, 10);
    send(1, 1, 0, 20);
    send(1, 2, 0, 30);
    send(1, 3, 0, 40);
    wait_sent();
    wait_view_tile(1, 2, 20);

    lite_reset_request = 5;
    while (lite_pin)
      @(posedge lite_clk);
    queue_model[1].delete();
    read_id = post_read(REG_CTRL);
    write_count = post_write(REG_IRQ_ENABLE, 32'h0000_003F, 4'hF);
    while (!lite_pin)
      @(posedge lite_clk);
    wait_read(read_id, data);
    wait_writes(write_count);
    if (data[7:0] != 8'd0)
      fail($sformatf("CTRL reads %h after lite_rst_n", data));
    if (aw_first_edge > lite_rise + 4 || ar_first_edge > lite_rise + 4)
      fail($sformatf("first lite accesses taken in lite cycles %0d and %0d, reset ended in %0d", aw_first_edge,
                     ar_first_edge, lite_rise));
    for (int v = 0; v < VIEWS; v++)
      check_reg(REG_MESH_BASE + 12'(4 * v), 32'd0, 32'hFFFF_FFFF, "after lite_rst_n");
    check_reg(REG_ECC_INJECT, 32'd0, 32'h8033_3F3F, "after lite_rst_n");
    check_reg(REG_IRQ_ENABLE, 32'h3F, 32'h3F, "after lite_rst_n");
    check_irq("after lite_rst_n");

    send(1, 5, 0, 50);
    send(3, 0, 0, 60);
    send(1, 6, 0, 70);
    wait_sent();
    while (in_tile)
      @(posedge clk);
    wait_cycles(600);
    if (tiles_since_reset != 2)
      fail($sformatf("%0d tiles ran, a tile started while every view was disabled", tiles_since_reset));
    check_reg(REG_STATUS, 32'd0, 32'h0008_FF00, "views disabled by lite_rst_n");

    program_bases();
    set_enable(8'h0A);
    send(1, 0, 0, 100);
    send(3, 0, 0, 105);
    send(1, 1, 0, 110);
    wait_sent();
    final_checks("after lite_rst_n");

    // lite_rst_n while row 0 streams, swept across the start of the burst of row 1
    axi_latency_min = 2;
    axi_latency_max = 2;
    kept = 0;
    set_enable(8'h00);
    for (int delay = 30; delay <= 60; delay += 2) begin
      core_reset_request = 8;
      while (core_pin)
        @(posedge clk);
      while (!core_pin)
        @(posedge clk);
      wait_cycles(8);
      write_reg(REG_MESH_BASE + 12'h4, 32'h1010_FC00);
      since = cycle;
      set_enable(8'h02);
      send(1, 0, 0, 10);
      send(1, 1, 0, 11);
      while (row_read_cycle[1][0] < since)
        @(posedge clk);
      wait_cycles(delay);
      lite_reset_request = 6;
      while (lite_pin)
        @(posedge lite_clk);
      queue_model[1].delete();
      while (!lite_pin)
        @(posedge lite_clk);
      wait_cycles(100);
      while (bursts.size() > 0)
        @(posedge clk);
      kept += lite_bursts;
    end
    $display("reset_lite: %0d of 16 resets met a burst decided before them", kept);
    final_checks("after lite_rst_n in a burst");
  endtask

  // errors injected in queued descriptors, the tag snapshot and the view state, also while they are written

  task automatic run_ecc();
    int deadline;
    watchdog_cycles = 60000;
    place_unit(0, 3, 0, 6);
    place_fold(1, 512, 16, 8);
    place_fold(5, 768, 24, 8);
    start_up(8'h23, 6'h01);

    axi_block = 1'b1;
    send(5, 0, 0, 100);
    send(5, 1, 0, 101);
    wait_sent();
    wait_cycles(10);
    arm(2, 9, 0, 1'b1, 1'b0);
    send(5, 2, 0, 102);
    wait_sent();
    wait_cycles(10);
    check_reg(REG_ECC_INJECT, 32'd0, 32'h8000_0000, "ARMED after a descriptor write");
    arm(2, 4, 33, 1'b1, 1'b1);
    send(5, 3, 0, 103);
    send(5, 4, 0, 104);
    wait_sent();
    wait_cycles(10);
    axi_block = 1'b0;
    wait_idle();
    check_counters("descriptor errors");
    check_irq("descriptor errors");
    clear_irq(6'h01);
    check_irq("ECC_CORR cleared");
    write_reg(REG_IRQ_ENABLE, 32'h02);
    check_irq("ECC_UNCORR enabled");
    clear_irq(6'h02);
    check_irq("ECC_UNCORR cleared");
    write_reg(REG_IRQ_ENABLE, 32'h03);

    deadline = int'(tile_clock_now()) + 100;
    send(0, 0, 0, deadline);
    wait_view_tile(0, 1);
    arm(0, 0, 0, 1'b1, 1'b0);
    send(1, 0, 0, deadline + 1);
    wait_view_tile(1, 1);
    send(0, 1, 0, deadline + 2);
    wait_view_tile(0, 2);
    arm(0, 3, 40, 1'b1, 1'b1);
    send(1, 1, 0, deadline + 3);
    wait_view_tile(1, 2);
    send(0, 2, 0, deadline + 4);
    wait_view_tile(0, 3);
    arm(1, 6, 0, 1'b1, 1'b0);
    send(1, 2, 0, deadline + 5);
    wait_view_tile(1, 3);
    send(0, 3, 0, deadline + 6);
    wait_view_tile(0, 4);
    arm(1, 1, 2, 1'b1, 1'b1);
    send(1, 3, 0, deadline + 7);
    wait_view_tile(1, 4);
    send(0, 4, 0, deadline + 8);
    wait_sent();
    final_checks("snapshot errors");
    $display("ecc: %0d corrected and %0d uncorrectable expected, %0d snapshot rows of the running view unresolved",
             cache.corrected + desc_corrected, cache.uncorrectable + desc_uncorrectable, $countones(cache.suspect));

    // a frame start reads neither memory, so an error saved with the view raises no event
    wait_view_tile(0, 5);
    arm(0, 7, 0, 1'b1, 1'b0);
    send(1, 4, 0, deadline + 9);
    wait_view_tile(1, 5);
    arm(1, 12, 0, 1'b1, 1'b0);
    send(0, 0, 0, deadline + 10);
    wait_view_tile(0, 6);
    send(1, 0, 0, deadline + 11);
    wait_sent();
    final_checks("frame start after saved errors");

    // arms that land while the codewords of their target are being written, each pattern unlike the last
    stream_views = '{2, 3, 4, 6};
    foreach (stream_views[i]) begin
      place_unit(stream_views[i], 0, 24 * i, 0);
      stream_next[stream_views[i]] = 1;
    end
    set_enable(8'h5C);
    foreach (stream_views[i])
      send(stream_views[i], 0, 0, int'(tile_clock_now()) + 10 + i);
    wait_sent();
    final_checks("stream views loaded");

    // the first arm follows a cleared pattern, as after reset
    write_reg(REG_ECC_INJECT, 32'd0);
    stream_errors = 1'b1;
    inject_in_stream(10, 0, 1'b1, 1'b0);
    inject_in_stream(61, 62, 1'b1, 1'b1);
    inject_in_stream(24, 0, 1'b1, 1'b0);
    inject_in_stream(5, 40, 1'b1, 1'b1);
    inject_in_stream(33, 0, 1'b1, 1'b0);
    stream_errors = 1'b0;
    inject_at_save(2, 3, 7, 51, 1'b1, 1'b1);
    for (int k = 3; k <= 8; k++)
      inject_at_state_save(4, 6, 20 + k, k);
    final_checks("arms landing while codewords are written");
  endtask

  task automatic read_ecc_counts(output logic [31:0] corr, output logic [31:0] uncorr);
    read_reg(REG_ECC_CORR, corr);
    read_reg(REG_ECC_UNCORR, uncorr);
  endtask

  task automatic check_ecc_rise(string what, logic [31:0] corr, logic [31:0] uncorr, int kind);
    logic [31:0] corr_now;
    logic [31:0] uncorr_now;
    check_reg(REG_ECC_INJECT, 32'd0, 32'h8000_0000, {what, ", ARMED"});
    read_ecc_counts(corr_now, uncorr_now);
    if (corr_now - corr != 32'(kind == 1) || uncorr_now - uncorr != 32'(kind == 2))
      fail($sformatf("%s: ECC_CORR_COUNT rose by %0d and ECC_UNCORR_COUNT by %0d, expected %0d and %0d", what,
                     corr_now - corr, uncorr_now - uncorr, kind == 1, kind == 2));
  endtask

  // 16 descriptors, four a view in raster order, one taken a cycle, with the arm landing among them;
  // which of them takes the error is not known, so a double error shows as a tile that never runs
  task automatic inject_in_stream(int bit_a, int bit_b, bit flip_a, bit flip_b);
    logic [31:0] value;
    logic [31:0] corr;
    logic [31:0] uncorr;
    longint accepted;
    int kind;
    int deadline;
    int count;
    int quiet;
    kind = flip_kind(bit_a, bit_b, flip_a, flip_b);
    value = inject_value(2, bit_a, bit_b, flip_a, flip_b);
    stream_what = $sformatf("ECC_INJECT %h written while descriptors streamed", value);
    read_ecc_counts(corr, uncorr);
    stream_doubles = 0;

    deadline = int'(tile_clock_now()) + 20;
    for (int i = 0; i < 4; i++)
      foreach (stream_views[j]) begin
        int v;
        v = stream_views[j];
        send(v, stream_next[v] % TILES_X, stream_next[v] / TILES_X, deadline + 4 * i + j);
        stream_next[v]++;
      end
    accepted = desc_accepted;
    while (desc_accepted < accepted + 4)
      @(posedge clk);
    count = post_write(REG_ECC_INJECT, value, 4'hF);
    if (kind == 1)
      desc_corrected++;
    if (kind == 2) begin
      desc_uncorrectable++;
      stream_doubles = 1;
    end
    wait_writes(count);
    wait_sent();

    // a discarded last descriptor of a view leaves its entry behind, so wait on the ports alone
    quiet = 0;
    while (quiet < 300) begin
      @(posedge clk);
      if (desc_out.size() == 0 && !desc_valid && !in_tile && !coord_valid && bursts.size() == 0 && reads.size() == 0
          && refills.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
    foreach (stream_views[j])
      while (queue_model[stream_views[j]].size() > 0)
        note_discard(stream_views[j], queue_model[stream_views[j]].pop_front());

    check_ecc_rise(stream_what, corr, uncorr, kind);
    if (stream_doubles > 0)
      fail($sformatf("%s: every tile of the stream ran, expected one of them discarded", stream_what));
  endtask

  // a single error in the view state after a cleared pattern, armed k groups before the end of a tile of view_out;
  // it may land after that save and go to the next, so both views are restored before the counts are read
  task automatic inject_at_state_save(int view_out, int view_in, int bit_a, int k);
    logic [31:0] value;
    logic [31:0] corr;
    logic [31:0] uncorr;
    int deadline;
    int count;
    int tiles_out;
    int tiles_in;
    write_reg(REG_ECC_INJECT, 32'd0);
    value = inject_value(1, bit_a, 0, 1'b1, 1'b0);
    read_ecc_counts(corr, uncorr);

    tiles_out = view_tiles[view_out];
    tiles_in = view_tiles[view_in];
    deadline = int'(tile_clock_now()) + 20;
    send(view_out, stream_next[view_out] % TILES_X, stream_next[view_out] / TILES_X, deadline);
    send(view_in, stream_next[view_in] % TILES_X, stream_next[view_in] / TILES_X, deadline + 1);
    stream_next[view_out]++;
    stream_next[view_in]++;
    wait_view_tile(view_out, tiles_out + 1, GROUPS - k);
    count = post_write(REG_ECC_INJECT, value, 4'hF);
    cache.state_armed = 1;
    wait_writes(count);
    wait_view_tile(view_in, tiles_in + 1);
    send(view_out, stream_next[view_out] % TILES_X, stream_next[view_out] / TILES_X, deadline + 2);
    send(view_in, stream_next[view_in] % TILES_X, stream_next[view_in] / TILES_X, deadline + 3);
    stream_next[view_out]++;
    stream_next[view_in]++;
    wait_sent();
    wait_idle();
    check_ecc_rise($sformatf("ECC_INJECT %h written %0d groups before the end of a tile of view %0d", value, k,
                             view_out), corr, uncorr, 1);
  endtask

  // the arm lands in the chain shifts of the save of view_out, which the next tile of view_out restores
  task automatic inject_at_save(int view_out, int view_in, int bit_a, int bit_b, bit flip_a, bit flip_b);
    logic [31:0] value;
    logic [31:0] corr;
    logic [31:0] uncorr;
    int kind;
    int deadline;
    int count;
    int tiles_out;
    int tiles_in;
    kind = flip_kind(bit_a, bit_b, flip_a, flip_b);
    value = inject_value(0, bit_a, bit_b, flip_a, flip_b);
    read_ecc_counts(corr, uncorr);

    tiles_out = view_tiles[view_out];
    tiles_in = view_tiles[view_in];
    deadline = int'(tile_clock_now()) + 20;
    send(view_out, stream_next[view_out] % TILES_X, stream_next[view_out] / TILES_X, deadline);
    send(view_in, stream_next[view_in] % TILES_X, stream_next[view_in] / TILES_X, deadline + 1);
    stream_next[view_out]++;
    stream_next[view_in]++;
    wait_view_tile(view_out, tiles_out + 1);
    while (in_tile && tile_view == view_out)
      @(posedge clk);
    count = post_write(REG_ECC_INJECT, value, 4'hF);
    cache.tag_armed = kind;
    wait_writes(count);
    wait_view_tile(view_in, tiles_in + 1);
    send(view_out, stream_next[view_out] % TILES_X, stream_next[view_out] / TILES_X, deadline + 2);
    stream_next[view_out]++;
    wait_sent();
    wait_idle();
    check_ecc_rise($sformatf("ECC_INJECT %h written at the end of a tile of view %0d", value, view_out), corr, uncorr,
                   kind);
  endtask

  // full queue, disabled views, bad descriptors, AXI errors, credits, the link and saturated counters

  task automatic run_errors();
    longint accepted;
    watchdog_cycles = 30000;
    place_unit(1, 35, 0, 6);
    place_unit(2, 600, 100, 6);
    start_up(8'h06);

    axi_block = 1'b1;
    accepted = desc_accepted;
    for (int i = 0; i < QUEUE_DEPTH + 1; i++)
      send(1, i % TILES_X, i / TILES_X, 100 + i);
    send(2, 0, 0, 50);
    send(2, 1, 0, 51);
    send(2, 2, 0, 52);
    wait_cycles(250);
    if (desc_accepted - accepted != QUEUE_DEPTH + 3)
      fail($sformatf("%0d descriptors taken, expected a full queue of %0d and three in the input buffer",
                     desc_accepted - accepted, QUEUE_DEPTH));
    if (desc_ready_low_run < 100)
      fail("desc_ready did not stay low behind a full queue");
    check_reg(REG_STATUS, 32'h0000_0200, 32'h0000_FF00, "full queue");
    axi_block = 1'b0;
    wait_view_tile(1, 1, 30);
    if (desc_out.size() != 0 || desc_valid)
      fail("descriptors of view 2 still held back after the queue of view 1 moved");

    set_enable(8'h04);
    queue_model[1].delete();
    send(1, 12, 1, 5);
    send(1, 13, 1, 6);
    desc_out.push_back(make_descriptor(2, 1, 0, 60) | (64'd1 << 40));
    send(2, 20, 0, 61);
    send(2, 0, 45, 62);
    wait_sent();
    wait_idle();

    axi_error_plan[bursts_since_reset] = 1;
    axi_error_plan[bursts_since_reset + 1] = 2;
    set_enable(8'h06);
    send(1, 0, 0, 300);
    send(1, 1, 0, 301);
    wait_sent();
    wait_idle();
    if (expect_axi_err != 2)
      fail($sformatf("bench: %0d bursts answered with errors, planned 2", expect_axi_err));

    credits_hold = 1'b1;
    send(2, 5, 0, 400);
    wait_sent();
    wait_outstanding(CREDITS, 3000);
    wait_cycles(150);
    check_reg(REG_STATUS, 32'd0, 32'h00F0_0000, "no credit held");
    credits_hold = 1'b0;
    wait_idle();

    bogus_credit_line = 9;
    wait_cycles(20);
    check_status_idle("credit for an idle line");
    final_checks("errors");

    // link and descriptor errors in every cycle, past the 16-bit range
    watchdog_cycles = cycle + 90000;
    clear_irq(6'h3F);
    for (int i = 0; i < 65600; i++)
      send(2, 20, 0, 7);
    bogus_credit_line = 9;
    bogus_credit_repeat = 65599;
    wait_sent();
    while (bogus_credit_line >= 0)
      @(posedge clk);
    wait_cycles(8);
    if (expect_desc_err < 65600 || expect_link_err < 65600)
      fail($sformatf("bench: %0d descriptor and %0d link errors sent, planned 65600 each", expect_desc_err,
                     expect_link_err));
    final_checks("counters saturated");
  endtask

  // earliest deadline first, wrapped and overdue deadlines, a view disabled while it runs

  task automatic run_edf();
    int t0;
    watchdog_cycles = 60000;
    for (int v = 0; v < VIEWS; v++)
      place_fold(v, 128 * v, 16 + 8 * (v % 4), 8);
    start_up(8'hFF);
    for (int v = 0; v < VIEWS; v++)
      send(v, 0, 0, 10 + v);
    wait_sent();
    wait_idle();

    t0 = int'(tile_clock_now());
    ready_mode = READY_LOW;
    send(0, 1, 0, t0 + 500);
    wait_sent();
    wait_cycles(60);
    send(3, 1, 0, t0 + 33000);
    send(3, 2, 0, t0 + 33010);
    send(2, 1, 0, t0 - 20);
    send(5, 1, 0, t0 + 150);
    send(4, 1, 0, t0 + 150);
    send(6, 1, 0, t0 + 200);
    send(6, 2, 0, t0 + 205);
    send(7, 1, 0, t0 + 250);
    send(1, 1, 0, t0 + 300);
    send(1, 2, 0, t0 + 310);
    send(2, 2, 0, t0 + 400);
    wait_sent();
    edf_arm = 1'b1;
    ready_mode = READY_HIGH;

    wait_view_tile(6, 2, 20);
    check_reg(REG_STATUS, 32'h000E_0000, 32'h000F_0000, "view 6 running");
    set_enable(8'hBF);
    queue_model[6].delete();
    while (in_tile && tile_view == 6)
      @(posedge clk);
    set_enable(8'hFF);
    send(6, 3, 0, t0 + 260);
    wait_sent();
    final_checks("edf");
    if (view_tiles[6] != 3 || view_tiles[3] != 3)
      fail($sformatf("view 6 ran %0d tiles and view 3 ran %0d, expected 3 each", view_tiles[6], view_tiles[3]));
    check_take_delays();
  endtask

  // Take delays (Specification, Pipeline; Interface, Scheduling). View 1 runs tile after tile, two tiles queued behind
  // the running one, on a mesh whose every point is the same source pixel, so that its tiles after the first have no
  // miss. Within a row, a descriptor enters the empty queue of another enabled view m groups before the running tile's
  // last group at the port, for each m from TAKE_M_FIRST to TAKE_M_FIRST + 23 and each of the four cycles of the
  // scheduler's sweep (counted from the end of rst_n) in which that group can fall, set by holding coord_ready low for
  // 0 to 3 cycles earlier in the tile. With one such descriptor the next tile may follow at most 6 cycles later than
  // it would have; a boundary within a row without one has no bubble. Every eighth tile, early on, a disable empties
  // the other views' queues; view 1 stays enabled.
  localparam int TAKE_M_FIRST = 16;

  task automatic check_take_delays();
    int t0;
    int sent;
    int worst;
    int delayed;
    int events;
    int used;
    bit trace_takes;
    trace_takes = $test$plusargs("trace_takes");
    set_enable(8'h00);
    for (int v = 0; v < VIEWS; v++)
      queue_model[v].delete();
    warp_kind[1] = WARP_AFFINE;
    warp_x0[1] = 16 * 200;
    warp_y0[1] = 16 * 100;
    warp_xx[1] = 0;
    warp_xy[1] = 0;
    warp_yx[1] = 0;
    warp_yy[1] = 0;
    warp_jitter[1] = 0;
    set_enable(8'hFF);
    t0 = int'(tile_clock_now());
    for (sent = 0; sent < 3; sent++)
      send(1, sent % TILES_X, sent / TILES_X, t0 + 100 + sent);
    // the first two tiles fill the source cache
    wait_view_tile(1, view_tiles[1] + 2);
    worst = 0;
    delayed = 0;
    events = 0;
    used = 0;
    // the running tile is tile sent - 2 of the sequence, and the next one starts a row where sent - 1 is a multiple
    // of TILES_X
    while (events < 96) begin
      int started;
      int m;
      int stall;
      bit event_sent;
      bit new_row;
      longint last_end;
      int idle;
      started = view_tiles[1];
      new_row = (sent - 1) % TILES_X == 0;
      send(1, sent % TILES_X, sent / TILES_X, t0 + 100 + sent);
      sent++;
      event_sent = 1'b0;
      m = 0;
      if (used == 7) begin
        set_enable(8'h02);
        for (int v = 0; v < VIEWS; v++)
          if (v != 1)
            queue_model[v].delete();
        set_enable(8'hFF);
        used = 0;
      end else if (!new_row) begin
        m = TAKE_M_FIRST + events / 4;
        wait_cycles(40);
        // the last group falls in cycle now + GROUPS - group_index; its phase is moved to events % 4
        stall = int'((longint'(events % 4) - (cycle + GROUPS - group_index - core_rise)) % 4 + 4) % 4;
        if (stall > 0) begin
          ready_mode = READY_LOW;
          wait_cycles(stall);
          ready_mode = READY_HIGH;
        end
        while (in_tile && view_tiles[1] == started && group_index < GROUPS - m)
          @(posedge clk);
        if (!(in_tile && view_tiles[1] == started))
          fail($sformatf("take delays: tile %0d of view 1 ended before its descriptor %0d groups ahead of its end", started,
                         m));
        send((used == 0) ? 0 : used + 1, 0, 0, t0 + 30000);
        used++;
        events++;
        event_sent = 1'b1;
      end
      while (in_tile && view_tiles[1] == started)
        @(posedge clk);
      last_end = last_transfer;
      while (!in_tile)
        @(posedge clk);
      if (tile_view != 1 || view_tiles[1] != started + 1) begin
        fail($sformatf("take delays: view %0d followed tile %0d of view 1, expected its next tile", tile_view,
                       started));
        break;
      end
      idle = int'(tile_first - last_end - 1);
      if (trace_takes && event_sent)
        $display("take delays: m %0d phase %0d idle %0d", m, (events - 1) % 4, idle);
      if (event_sent) begin
        if (idle > 0)
          delayed++;
        if (idle > worst)
          worst = idle;
        if (idle > 6)
          fail($sformatf("take delays: a descriptor %0d groups before the end of tile %0d of view 1 delayed the next by %0d cycles, at most 6 allowed",
                         m, started, idle));
      end else if (idle != 0 && !new_row)
        fail($sformatf("take delays: %0d cycles without coord_valid after tile %0d of view 1, with no descriptor near the take",
                       idle, started));
    end
    $display("take delays: %0d descriptors near a take, %0d of them delayed the next tile, longest %0d cycles", events,
             delayed, worst);
    set_enable(8'h02);
    for (int v = 0; v < VIEWS; v++)
      if (v != 1)
        queue_model[v].delete();
    final_checks("take delays");
  endtask

  // register slave

  task automatic run_regs();
    logic [31:0] data;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [12];
    int ids [8];
    int first_ar;
    int first_aw;
    int count;
    int previous;
    watchdog_cycles = 30000;
    unmapped = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h0FC, 12'h120, 12'h124, 12'h200, 12'h800, 12'hFFC};
    read_only = '{REG_STATUS, REG_TILE_CLOCK, REG_ECC_CORR, REG_ECC_UNCORR, REG_LINK_ERR, REG_DESC_ERR,
                  REG_DESC_DROP, REG_AXI_ERR, REG_MISS_COUNT, REG_SWAP_COUNT, REG_TILE_COUNT, REG_TILE_COUNT};
    wait_lite(8);

    // values after reset
    check_reg(REG_CTRL, 32'd0, 32'h0000_00FF, "reset value");
    check_reg(REG_IRQ_ENABLE, 32'd0, 32'h0000_003F, "reset value");
    check_reg(REG_ECC_INJECT, 32'd0, 32'h8033_3F3F, "reset value");
    for (int v = 0; v < VIEWS; v++)
      check_reg(REG_MESH_BASE + 12'(4 * v), 32'd0, 32'hFFFF_FFFF, "reset value");
    check_status_idle("reset value");
    check_irq("reset value");
    check_counters("reset value");

    // unmapped addresses and read-only registers
    foreach (unmapped[i])
      write_reg(unmapped[i], 32'hFFFF_FFFF);
    foreach (read_only[i])
      write_reg(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      check_reg(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address");
    check_reg(REG_CTRL, 32'd0, 32'h0000_00FF, "after unmapped writes");
    check_reg(REG_IRQ_ENABLE, 32'd0, 32'h0000_003F, "after unmapped writes");
    for (int v = 0; v < VIEWS; v++)
      check_reg(REG_MESH_BASE + 12'(4 * v), 32'd0, 32'hFFFF_FFFF, "after unmapped writes");
    check_status_idle("read-only written");
    check_counters("read-only written");

    // byte strobes, with every view disabled while the bases move
    write_reg(REG_MESH_BASE + 12'hC, 32'h1234_5678, 4'b0101);
    check_reg(REG_MESH_BASE + 12'hC, model_base[3], 32'hFFFF_FFFF, "MESH_BASE3 bytes 0 and 2");
    write_reg(REG_MESH_BASE + 12'hC, 32'hABCD_EF01, 4'b1010);
    check_reg(REG_MESH_BASE + 12'hC, model_base[3], 32'hFFFF_FFFF, "MESH_BASE3 bytes 1 and 3");
    write_reg(REG_MESH_BASE + 12'h1C, 32'hFFFF_FFFF, 4'b1111);
    check_reg(REG_MESH_BASE + 12'h1C, 32'hFFFF_FE00, 32'hFFFF_FFFF, "MESH_BASE7 low bits");
    write_reg(REG_IRQ_ENABLE, 32'h0000_0015, 4'b0001);
    write_reg(REG_IRQ_ENABLE, 32'h0000_003F, 4'b0010);
    check_reg(REG_IRQ_ENABLE, {26'd0, model_irq_enable}, 32'h0000_003F, "IRQ_ENABLE strobes");
    write_reg(REG_ECC_INJECT, 32'h0023_0A05, 4'b1011);
    check_reg(REG_ECC_INJECT, model_inject, 32'h8033_3F3F, "ECC_INJECT strobes");
    write_reg(REG_ECC_INJECT, 32'h0031_2B07, 4'b0111);
    check_reg(REG_ECC_INJECT, model_inject, 32'h8033_3F3F, "ECC_INJECT fields");
    write_reg(REG_ECC_INJECT, 32'd0, 4'b1111);

    // back to back
    ar_log.delete();
    aw_log.delete();
    @(posedge lite_clk);
    for (int i = 0; i < 8; i++)
      ids[i] = post_read(REG_MESH_BASE + 12'(4 * i));
    wait_read(ids[7], data);
    for (int i = 1; i < 8; i++)
      if (ar_log[i] != ar_log[i - 1] + 1)
        fail($sformatf("back-to-back reads accepted in lite cycles %0d and %0d", ar_log[i - 1], ar_log[i]));
    for (int i = 0; i < 8; i++)
      if (read_data[ids[i]] != model_base[i])
        fail($sformatf("back-to-back read %0d returns %h, expected %h", i, read_data[ids[i]], model_base[i]));
    @(posedge lite_clk);
    for (int v = 0; v < VIEWS; v++)
      count = post_write(REG_MESH_BASE + 12'(4 * v), base_of(v), 4'hF);
    wait_writes(count);
    for (int i = 1; i < 8; i++)
      if (aw_log[i] != aw_log[i - 1] + 1)
        fail($sformatf("back-to-back writes accepted in lite cycles %0d and %0d", aw_log[i - 1], aw_log[i]));
    for (int v = 0; v < VIEWS; v++)
      check_reg(REG_MESH_BASE + 12'(4 * v), base_of(v), 32'hFFFF_FFFF, "back-to-back writes");

    write_reg(REG_CTRL, 32'hFFFF_FFA5, 4'b0001);
    check_reg(REG_CTRL, {24'd0, model_ctrl}, 32'h0000_00FF, "CTRL byte 0");
    write_reg(REG_CTRL, 32'h0000_0000, 4'b1110);
    check_reg(REG_CTRL, {24'd0, model_ctrl}, 32'h0000_00FF, "CTRL bytes 1 to 3");

    // a write and a read of one register in one cycle
    @(posedge lite_clk);
    ids[0] = post_read(REG_CTRL);
    count = post_write(REG_CTRL, 32'h0000_005A, 4'hF);
    wait_read(ids[0], data);
    wait_writes(count);
    if (data[7:0] != 8'hA5)
      fail($sformatf("read in the cycle of a write returns %h, expected the old value a5", data[7:0]));
    check_reg(REG_CTRL, 32'h0000_005A, 32'h0000_00FF, "after the same-cycle write");
    write_reg(REG_CTRL, 32'd0);

    // transfers accepted while a response waits
    bready_low = 1'b1;
    previous = aw_done;
    @(posedge lite_clk);
    count = post_write(REG_MESH_BASE + 12'h14, 32'h1234_0000, 4'hF);
    count = post_write(REG_MESH_BASE + 12'h18, 32'h5678_0200, 4'hF);
    count = post_write(REG_MESH_BASE + 12'h1C, 32'h9ABC_0400, 4'hF);
    wait_lite(12);
    if (aw_done - previous < 2 || b_done != count - 3)
      fail($sformatf("%0d writes accepted and %0d answered while lite_bready is low", aw_done - previous,
                     b_done - (count - 3)));
    bready_low = 1'b0;
    wait_writes(count);
    rready_low = 1'b1;
    previous = ar_done;
    @(posedge lite_clk);
    ids[0] = post_read(REG_MESH_BASE + 12'h14);
    ids[1] = post_read(REG_MESH_BASE + 12'h18);
    ids[2] = post_read(REG_MESH_BASE + 12'h1C);
    wait_lite(12);
    if (ar_done - previous < 2 || r_done != ids[0])
      fail($sformatf("%0d reads accepted and %0d answered while lite_rready is low", ar_done - previous,
                     r_done - ids[0]));
    rready_low = 1'b0;
    wait_read(ids[2], data);
    for (int i = 0; i < 3; i++)
      if (read_data[ids[i]] != model_base[5 + i])
        fail($sformatf("write or read held behind a waiting response: MESH_BASE%0d reads %h, expected %h", 5 + i,
                       read_data[ids[i]], model_base[5 + i]));
    for (int v = 5; v < VIEWS; v++)
      write_reg(REG_MESH_BASE + 12'(4 * v), base_of(v));

    // addresses well ahead of their data, and data ahead of addresses
    for (int order = 0; order < 2; order++) begin
      w_hold = (order == 0);
      aw_hold = (order == 1);
      @(posedge lite_clk);
      for (int v = 0; v < 4; v++)
        count = post_write(REG_MESH_BASE + 12'(4 * v), 32'h4000_0000 * (order + 1) + 32'(v) * 32'h0010_1200, 4'hF);
      wait_lite(10);
      if (b_done != count - 4)
        fail("write answered before its address and data were both taken");
      w_hold = 1'b0;
      aw_hold = 1'b0;
      wait_writes(count);
      for (int v = 0; v < 4; v++)
        check_reg(REG_MESH_BASE + 12'(4 * v), model_base[v], 32'hFFFF_FFFF, "address and data apart");
    end
    for (int v = 0; v < 4; v++)
      write_reg(REG_MESH_BASE + 12'(4 * v), base_of(v));

    // interrupt status and the interrupt line
    place_fold(3, 512, 16, 8);
    set_enable(8'h08);
    write_reg(REG_IRQ_ENABLE, 32'h08);
    send(3, 25, 0, 10);
    send(4, 0, 0, 10);
    wait_sent();
    bogus_credit_line = 17;
    wait_cycles(20);
    check_irq("three events");
    clear_irq(6'h10);
    check_irq("DESC_ERR cleared");
    clear_irq(6'h00);
    check_irq("nothing cleared");
    clear_irq(6'h07);
    check_irq("clear bits that are not set");
    clear_irq(6'h08);
    check_irq("LINK_ERR cleared");
    write_reg(REG_IRQ_ENABLE, 32'h20);
    check_irq("DESC_DROP enabled");
    clear_irq(6'h3F);
    check_irq("all cleared");

    // tile clock
    for (int i = 0; i < 6; i++) begin
      check_tile_clock("tile clock");
      wait_cycles(TICK_CYCLES / 3);
    end

    send(3, 0, 0, 20);
    send(3, 1, 0, 21);
    wait_sent();
    final_checks("regs");
  endtask

  // frame start, and a swap back to a view with refills in flight

  task automatic run_frames();
    watchdog_cycles = 30000;
    place_fold(4, 256, 16, 8);
    place_fold(5, 384, 48, 8);
    latency_mode = LATENCY_SLOW_VIEW;
    latency_fixed = 20;
    latency_slow = 1200;
    latency_slow_armed = 1'b0;
    version_shift = 5;
    start_up(8'h30);
    send(4, 0, 0, 10);
    send(4, 1, 0, 11);
    send(4, 0, 0, 12);
    wait_sent();
    final_checks("frame start with the context kept");

    send(5, 0, 0, 20);
    send(4, 1, 0, 21);
    wait_sent();
    wait_view_tile(4, 4);
    latency_slow_armed = 1'b1;
    send(4, 0, 0, 22);
    send(5, 1, 0, 23);
    send(4, 1, 0, 24);
    send(5, 0, 0, 25);
    send(4, 2, 0, 26);
    wait_sent();
    final_checks("frames");
    if (cache.saves < 4)
      fail($sformatf("only %0d swaps in the frame run", cache.saves));

    // every mesh row of a frame, clamps on all four edges, and the line-buffer pointer past 4095
    warp_kind[6] = WARP_AFFINE;
    warp_x0[6] = 16 * -10;
    warp_y0[6] = 16 * -8;
    warp_xx[6] = 264;
    warp_xy[6] = 0;
    warp_yx[6] = 0;
    warp_yy[6] = 264;
    warp_jitter[6] = 6;
    set_enable(8'h70);
    send(6, 0, 0, 100);
    for (int i = 1; i < 17; i++)
      send(6, (i < 16) ? i : 19, (i < 16) ? 3 * i - 1 : 44, 100 + i);
    wait_sent();
    final_checks("every mesh row");
    if (view_tiles[6] != 17)
      fail($sformatf("view 6 ran %0d tiles, expected 17", view_tiles[6]));
  endtask

  // a frame start held back by the view's own burst, kept through a disable of the view, and first frames
  // on rows read before their descriptors

  task automatic hold_next_burst(int view);
    axi_latency_min = 1500;
    axi_latency_max = 1500;
    while (bursts.size() == 0 || bursts[$].view != view)
      @(posedge clk);
    axi_latency_min = 1;
    axi_latency_max = 6;
  endtask

  function automatic bit burst_out(int view, int row, int version);
    return bursts.size() > 0 && bursts[0].view == view && bursts[0].row == row && bursts[0].version == version;
  endfunction

  task automatic run_restart();
    int deadline;
    longint since;
    watchdog_cycles = 30000;

    // view 0 enabled while MESH_BASE0 still holds its reset value, the base written after
    place_unit(0, 64, 0, 0);
    base_shift = 1;
    frame_watch[0] = 1'b1;
    wait_lite(8);
    write_reg(REG_CTRL, 32'h01);
    wait_cycles(400);
    write_reg(REG_MESH_BASE, 32'h1000_0000);
    send(0, 0, 0, 10);
    send(0, 1, 0, 11);
    wait_sent();
    final_checks("first frame, CTRL written before MESH_BASE");
    frame_watch[0] = 1'b0;
    base_shift = 0;

    place_fold(7, 896, 56, 8);
    version_shift = 5;
    start_up(8'h80);
    send(7, 0, 0, 10);
    send(7, 0, 2, 11);
    wait_sent();
    wait_idle();

    // enabled again while the burst of row 5 is still out, with rows 3 and 4 of the old frame held
    send(7, 0, 3, 12);
    hold_next_burst(7);
    wait_view_tile(7, 3);
    send(7, 0, 0, 13);
    wait_sent();
    wait_cycles(10);
    if (!burst_out(7, 5, 0))
      fail("bench: the burst of row 5 ended before the disable");
    set_enable(8'h00);
    queue_model[7].delete();
    set_enable(8'h80);
    send(7, 6, 3, 14);
    wait_sent();
    if (!burst_out(7, 5, 0))
      fail("bench: the burst of row 5 ended before tile (6,3) was sent");
    final_checks("restart, enabled during the burst");

    // enabled again after the burst of row 6 ends, with row 3 of the old frame no longer held
    send(7, 7, 4, 15);
    hold_next_burst(7);
    wait_view_tile(7, 5);
    send(7, 0, 0, 16);
    wait_sent();
    wait_cycles(10);
    if (!burst_out(7, 6, 1))
      fail("bench: the burst of row 6 ended before the disable");
    set_enable(8'h00);
    queue_model[7].delete();
    while (bursts.size() > 0)
      @(posedge clk);
    wait_cycles(20);
    set_enable(8'h80);
    send(7, 6, 3, 17);
    wait_sent();
    final_checks("restart, enabled after the burst");

    if (view_tiles[7] != 6 || mesh_version[7] != 2)
      fail($sformatf("view 7 ran %0d tiles on mesh version %0d, expected 6 tiles and version 2", view_tiles[7],
                     mesh_version[7]));

    // view 1 enabled on its base, and its mesh rewritten in memory before the first descriptor
    version_shift = 0;
    base_shift = 1;
    place_unit(1, 320, 0, 0);
    frame_watch[1] = 1'b1;
    write_reg(REG_MESH_BASE + 12'h4, 32'h1000_0000);
    set_enable(8'h02);
    wait_cycles(1000);
    mesh_epoch++;
    deadline = int'(tile_clock_now()) + 20;
    send(1, 0, 0, deadline);
    send(1, 1, 0, deadline + 1);
    wait_sent();
    final_checks("first frame after the mesh was rewritten");

    // view 2 disabled while its next row waits on the address channel, moved and enabled again
    place_unit(2, 576, 0, 0);
    frame_watch[2] = 1'b1;
    write_reg(REG_MESH_BASE + 12'h8, 32'h1000_0000);
    since = cycle;
    set_enable(8'h04);
    deadline = int'(tile_clock_now()) + 20;
    send(2, 0, 0, deadline);
    send(2, 3, 0, deadline + 1);
    while (row_read_cycle[2][0] < since)
      @(posedge clk);
    axi_block = 1'b1;
    wait_cycles(60);
    set_enable(8'h00);
    if (!ar_hold)
      fail("bench: no row address of view 2 waited on axi_arready when the view was disabled");
    queue_model[2].delete();
    axi_block = 1'b0;
    for (int i = 0; i < 6; i++)
      send(2, 5 + i, 0, deadline + 2 + i);
    wait_sent();
    while (bursts.size() > 0)
      @(posedge clk);
    write_reg(REG_MESH_BASE + 12'h8, 32'h1800_0000);
    set_enable(8'h04);
    wait_cycles(40);
    send(2, 0, 0, deadline + 10);
    send(2, 4, 0, deadline + 11);
    wait_sent();
    final_checks("first frame after a disable, a new MESH_BASE and an enable");
    if (view_tiles[2] != 2)
      fail($sformatf("view 2 ran %0d tiles, expected 2", view_tiles[2]));
  endtask

  // run selection

  initial begin
    cache = new();
    for (int i = 0; i < 32; i++)
      lru[i] = new();
    lru_checked = 0;
    errors = 0;
    cycle = 0;
    lite_cycle = 0;
    watchdog_cycles = 40000;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    core_pin = 1'b0;
    lite_pin = 1'b0;
    core_fall = 0;
    core_rise = -1;
    core_hold = 8;
    core_reset_request = 0;
    lite_fall = 0;
    lite_rise = -1;
    lite_hold = 6;
    lite_reset_request = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_rid = '0;
    coord_ready = 1'b1;
    miss_credit = 1'b0;
    miss_credit_line = '0;
    lite_awvalid = 1'b0;
    lite_awaddr = '0;
    lite_wvalid = 1'b0;
    lite_wdata = '0;
    lite_wstrb = '0;
    lite_bready = 1'b1;
    lite_arvalid = 1'b0;
    lite_araddr = '0;
    lite_rready = 1'b1;
    model_lite_reset();
    view_en = '0;
    desc_pause = 1'b0;
    desc_valid_percent = 100;
    desc_accepted = 0;
    desc_ready_low_longest = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    latency_mode = LATENCY_FIXED;
    latency_fixed = 40;
    latency_min = 1;
    latency_max = 40;
    latency_slow = 1000;
    credits_hold = 1'b0;
    axi_block = 1'b0;
    axi_random = 1'b0;
    axi_gap_percent = 0;
    axi_latency_min = 1;
    axi_latency_max = 6;
    lite_random = 1'b0;
    bready_low = 1'b0;
    rready_low = 1'b0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    measure = 1'b0;
    measure_coords = 0;
    measure_tiles = 0;
    measure_miss_tiles = 0;
    best_tile_rate = 1.0e9;
    skid_witness = 0;
    worst_swap_gap = 0;
    measured_swaps = 0;
    unswapped_boundaries = 0;
    corr_seen = 0;
    uncorr_seen = 0;
    swap_rule = 0;
    writes_issued = 0;
    reads_issued = 0;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    aw_edge = -1;
    ar_edge = -1;
    b_hold = 1'b0;
    r_hold = 1'b0;
    lite_watch = 1'b0;
    lite_bursts = 0;
    stream_errors = 1'b0;
    stream_doubles = 0;
    for (int v = 0; v < VIEWS; v++) begin
      frame_watch[v] = 1'b0;
      warp_kind[v] = WARP_UNIT;
      warp_x0[v] = 0;
      warp_y0[v] = 0;
      warp_xx[v] = 256;
      warp_xy[v] = 0;
      warp_yx[v] = 0;
      warp_yy[v] = 256;
      warp_jitter[v] = 0;
    end
    reset_core_models();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    warp_seed = seed * 7919;
    version_shift = 0;
    base_shift = 0;
    mesh_epoch = 0;
    check_code();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "sets": run_sets();
      "reset_core": run_reset_core();
      "reset_lite": run_reset_lite();
      "ecc": run_ecc();
      "errors": run_errors();
      "edf": run_edf();
      "regs": run_regs();
      "frames": run_frames();
      "restart": run_restart();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    if (queued_tiles() != 0 || in_tile)
      fail("tiles left unfinished at the end of the run");
    $display("%s: %0d tiles, %0d refill requests, %0d victims checked against the pseudo-LRU tree", test_name,
             tiles_since_reset, misses_seen, lru_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
