module dce_regs
  import dce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lite_clk,
  input  logic               lite_rst_n,
  input  logic               scan_en,

  input  logic               lite_awvalid,
  output logic               lite_awready,
  input  logic [11:0]        lite_awaddr,
  input  logic               lite_wvalid,
  output logic               lite_wready,
  input  logic [31:0]        lite_wdata,
  input  logic [3:0]         lite_wstrb,
  output logic               lite_bvalid,
  input  logic               lite_bready,
  output logic [1:0]         lite_bresp,
  input  logic               lite_arvalid,
  output logic               lite_arready,
  input  logic [11:0]        lite_araddr,
  output logic               lite_rvalid,
  input  logic               lite_rready,
  output logic [31:0]        lite_rdata,
  output logic [1:0]         lite_rresp,
  output logic               lite_irq,

  output logic [VIEWS-1:0]   view_en,
  output logic [22:0]        mesh_base [VIEWS],
  output logic               inject_armed,
  output logic [1:0]         inject_target,
  output logic [63:0]        inject_flip,
  input  logic               inject_used_c,
  input  logic               inject_used_q,

  input  logic [VIEWS-1:0]   saved,
  input  logic [VIEWS-1:0]   queued,
  input  logic               running,
  input  logic [2:0]         running_view,
  input  logic [3:0]         credits,
  input  logic [15:0]        tile_clock,

  input  logic               ev_ecc_corr_q,
  input  logic               ev_ecc_corr_c,
  input  logic               ev_ecc_uncorr_q,
  input  logic               ev_ecc_uncorr_c,
  input  logic               ev_axi_err,
  input  logic               ev_link_err,
  input  logic               ev_desc_err,
  input  logic               ev_desc_drop,
  input  logic               ev_miss,
  input  logic               ev_swap,
  input  logic               ev_tile
);

  localparam int IRQS = 6;
  localparam int CHANNELS = 3;
  localparam int CH_AW = 0;
  localparam int CH_W = 1;
  localparam int CH_AR = 2;
  localparam int CH_BITS = 36;

  // core domain inputs and counters

  logic [10:0]        ev_q;
  logic               core_reset_q;
  logic [VIEWS-1:0]   saved_q;
  logic [VIEWS-1:0]   queued_q;
  logic               running_q;
  logic [2:0]         running_view_q;
  logic [3:0]         credits_q;
  logic [15:0]        tile_clock_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_q <= '0;
    end else begin
      ev_q <= {ev_tile, ev_swap, ev_miss, ev_desc_drop, ev_desc_err, ev_link_err, ev_axi_err,
               ev_ecc_uncorr_c, ev_ecc_uncorr_q, ev_ecc_corr_c, ev_ecc_corr_q};
    end
  end

  always_ff @(posedge clk) begin
    core_reset_q <= !rst_n;
    saved_q <= saved;
    queued_q <= queued;
    running_q <= running;
    running_view_q <= running_view;
    credits_q <= credits;
    tile_clock_q <= tile_clock;
  end

  // counters in address order from 0x020, the last three wrapping
  localparam int COUNTERS = 9;

  logic [1:0]  count_inc [COUNTERS];
  logic [31:0] count_value [COUNTERS];

  assign count_inc[0] = 2'(ev_q[0]) + 2'(ev_q[1]);
  assign count_inc[1] = 2'(ev_q[2]) + 2'(ev_q[3]);
  assign count_inc[2] = 2'(ev_q[5]);
  assign count_inc[3] = 2'(ev_q[6]);
  assign count_inc[4] = 2'(ev_q[7]);
  assign count_inc[5] = 2'(ev_q[4]);
  assign count_inc[6] = 2'(ev_q[8]);
  assign count_inc[7] = 2'(ev_q[9]);
  assign count_inc[8] = 2'(ev_q[10]);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic count_clk;

    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_inc[i] != 2'd0 || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    if (i < 6) begin : g_saturate
      logic [15:0] count_q;
      logic [16:0] sum;

      assign sum = {1'b0, count_q} + 17'(count_inc[i]);

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= sum[16] ? 16'hffff : sum[15:0];
        end
      end

      assign count_value[i] = 32'(count_q);
    end else begin : g_wrap
      logic [31:0] count_q;

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + 32'(count_inc[i]);
        end
      end

      assign count_value[i] = count_q;
    end
  end

  // An interrupt event is held for exactly two core cycles, so exactly one
  // register clock edge sees it. These two flops have no reset, so an event
  // just ahead of a core reset still arrives and the reset itself sets nothing.
  logic [IRQS-1:0] irq_event;
  logic [IRQS-1:0] irq_hold_q;
  logic [IRQS-1:0] irq_pulse_q;

  assign irq_event = {ev_q[7], ev_q[6], ev_q[5], ev_q[4], ev_q[2] | ev_q[3], ev_q[0] | ev_q[1]};

  always_ff @(posedge clk) begin
    irq_hold_q <= irq_event;
    irq_pulse_q <= irq_event | irq_hold_q;
  end

  // request channels

  logic [CHANNELS-1:0] in_valid;
  logic [CH_BITS-1:0]  in_data [CHANNELS];
  logic [CHANNELS-1:0] in_valid_q;
  logic [CH_BITS-1:0]  in_data_q [CHANNELS];
  logic [CHANNELS-1:0] ready_q;
  logic [CHANNELS-1:0] ready_was_q;
  logic [CHANNELS-1:0] arrive;
  logic [CHANNELS-1:0] avail;
  logic [CHANNELS-1:0] pop;
  logic [CH_BITS-1:0]  head [CHANNELS];
  logic [1:0]          pending [CHANNELS];

  assign in_valid = {lite_arvalid, lite_wvalid, lite_awvalid};
  assign in_data[CH_AW] = {24'd0, lite_awaddr};
  assign in_data[CH_W] = {lite_wstrb, lite_wdata};
  assign in_data[CH_AR] = {24'd0, lite_araddr};

  // Each channel takes its pins into a register every cycle and keeps up to
  // two requests behind it. Ready is raised only when both the request in
  // the input register and one more can still be stored.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0]         held_q;
    logic [CH_BITS-1:0] held_data_q [2];
    logic [1:0]         count_next;

    always_ff @(posedge lite_clk) begin
      in_valid_q[c] <= in_valid[c];
      in_data_q[c] <= in_data[c];
    end

    assign arrive[c] = in_valid_q[c] && ready_was_q[c];
    assign avail[c] = held_q[0] || arrive[c];
    assign head[c] = held_q[0] ? held_data_q[0] : in_data_q[c];
    assign pending[c] = 2'(held_q[0]) + 2'(held_q[1]) + 2'(arrive[c]);
    assign count_next = pending[c] - 2'(pop[c]);

    always_ff @(posedge lite_clk) begin
      if (!lite_rst_n) begin
        ready_q[c] <= 1'b0;
        ready_was_q[c] <= 1'b0;
        held_q <= 2'b00;
      end else begin
        ready_q[c] <= (2'(count_next) + 2'(ready_q[c])) <= 2'd1;
        ready_was_q[c] <= ready_q[c];
        if (pop[c] && held_q[0]) begin
          held_q[0] <= held_q[1] || arrive[c];
          held_q[1] <= held_q[1] && arrive[c];
        end else if (!pop[c] && arrive[c]) begin
          held_q[0] <= 1'b1;
          held_q[1] <= held_q[0];
        end
      end
    end

    always_ff @(posedge lite_clk) begin
      if (pop[c] && held_q[0]) begin
        held_data_q[0] <= held_q[1] ? held_data_q[1] : in_data_q[c];
        held_data_q[1] <= in_data_q[c];
      end else if (!pop[c] && arrive[c]) begin
        if (held_q[0]) begin
          held_data_q[1] <= in_data_q[c];
        end else begin
          held_data_q[0] <= in_data_q[c];
        end
      end
    end
  end

  // response channels
  logic        b_valid_q;
  logic        b_skid_q;
  logic        b_load;
  logic        r_valid_q;
  logic        r_skid_q;
  logic        r_load;
  logic [31:0] r_data_q;
  logic [31:0] r_skid_data_q;
  logic [31:0] read_value;
  logic        do_write;
  logic        do_read;
  logic        reads_clear;

  // A write never passes a read that arrived in the same cycle or earlier,
  // so that such a read returns the value before the write.
  assign do_read = avail[CH_AR] && !r_skid_q;
  assign reads_clear = pending[CH_AR] == 2'd0 || (pending[CH_AR] == 2'd1 && do_read);
  assign do_write = avail[CH_AW] && avail[CH_W] && !b_skid_q && reads_clear;

  assign pop[CH_AW] = do_write;
  assign pop[CH_W] = do_write;
  assign pop[CH_AR] = do_read;

  // ready of the master loads the output register, backed by the skid register
  assign b_load = !b_valid_q || lite_bready;
  assign r_load = !r_valid_q || lite_rready;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      b_valid_q <= 1'b0;
      b_skid_q <= 1'b0;
      r_valid_q <= 1'b0;
      r_skid_q <= 1'b0;
    end else begin
      if (b_load) begin
        b_valid_q <= b_skid_q || do_write;
        b_skid_q <= b_skid_q && do_write;
      end else if (do_write) begin
        b_skid_q <= 1'b1;
      end
      if (r_load) begin
        r_valid_q <= r_skid_q || do_read;
        r_skid_q <= r_skid_q && do_read;
      end else if (do_read) begin
        r_skid_q <= 1'b1;
      end
    end
  end

  logic r_data_clk;
  logic r_skid_clk;

  dce_clock_gate u_r_data_gate (
    .clk       (lite_clk),
    .enable    (r_load && (r_skid_q || do_read)),
    .scan_en   (scan_en),
    .gated_clk (r_data_clk)
  );

  dce_clock_gate u_r_skid_gate (
    .clk       (lite_clk),
    .enable    (do_read && (r_skid_q || !r_load)),
    .scan_en   (scan_en),
    .gated_clk (r_skid_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data_q <= r_skid_q ? r_skid_data_q : read_value;
  end

  always_ff @(posedge r_skid_clk) begin
    r_skid_data_q <= read_value;
  end

  // registers
  logic [VIEWS-1:0] view_en_q;
  logic [IRQS-1:0]  irq_status_q;
  logic [IRQS-1:0]  irq_enable_q;
  logic [5:0]       bit_a_q;
  logic [5:0]       bit_b_q;
  logic             flip_a_q;
  logic             flip_b_q;
  logic [1:0]       target_q;
  logic             armed_q;
  logic             arm_out_q;
  logic             used_c_q;
  logic             used_q_q;
  logic [63:0]      flip_q;
  logic [22:0]      mesh_base_q [VIEWS];
  logic             irq_q;

  logic [9:0]       write_word;
  logic [31:0]      write_data;
  logic [3:0]       write_strobe;
  logic [31:9]      base_mask;
  logic [9:0]       read_word;
  logic             write_ctrl;
  logic             write_irq_status;
  logic             write_irq_enable;
  logic             write_inject;
  logic [IRQS-1:0]  irq_clear;
  logic             used;
  logic             consume;
  logic             armed_next;
  logic [5:0]       bit_a_next;
  logic [5:0]       bit_b_next;
  logic             flip_a_next;
  logic             flip_b_next;
  logic [1:0]       target_next;

  assign write_word = head[CH_AW][11:2];
  assign write_data = head[CH_W][31:0];
  assign write_strobe = head[CH_W][35:32];
  assign base_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {7{write_strobe[1]}}};
  assign read_word = head[CH_AR][11:2];

  assign write_ctrl = do_write && write_word == 10'h000;
  assign write_irq_status = do_write && write_word == 10'h002;
  assign write_irq_enable = do_write && write_word == 10'h003;
  assign write_inject = do_write && write_word == 10'h004;

  assign irq_clear = write_irq_status && write_strobe[0] ? write_data[IRQS-1:0] : '0;

  // injection handshake with the core units
  assign used = used_c_q || used_q_q;
  assign consume = arm_out_q && used;

  always_comb begin
    armed_next = armed_q;
    if (write_inject && write_strobe[3]) begin
      armed_next = write_data[31];
    end else if (consume) begin
      armed_next = 1'b0;
    end
  end

  // injection pattern
  always_comb begin
    bit_a_next = bit_a_q;
    bit_b_next = bit_b_q;
    flip_a_next = flip_a_q;
    flip_b_next = flip_b_q;
    target_next = target_q;
    if (!lite_rst_n) begin
      bit_a_next = '0;
      bit_b_next = '0;
      flip_a_next = 1'b0;
      flip_b_next = 1'b0;
      target_next = '0;
    end else begin
      if (write_inject && write_strobe[0]) begin
        bit_a_next = write_data[5:0];
      end
      if (write_inject && write_strobe[1]) begin
        bit_b_next = write_data[13:8];
      end
      if (write_inject && write_strobe[2]) begin
        flip_a_next = write_data[16];
        flip_b_next = write_data[17];
        target_next = write_data[21:20];
      end
    end
  end

  // The decoded flips load on the same edge as the fields and the arm, so
  // the core never sees a new arm with the previous pattern.
  always_ff @(posedge lite_clk) begin
    bit_a_q <= bit_a_next;
    bit_b_q <= bit_b_next;
    flip_a_q <= flip_a_next;
    flip_b_q <= flip_b_next;
    target_q <= target_next;
    flip_q <= (64'(flip_a_next) << bit_a_next) | (64'(flip_b_next) << bit_b_next);
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      view_en_q <= '0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      armed_q <= 1'b0;
      arm_out_q <= 1'b0;
      used_c_q <= 1'b0;
      used_q_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        view_en_q <= write_data[VIEWS-1:0];
      end
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_pulse_q;
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable_q <= write_data[IRQS-1:0];
      end
      armed_q <= armed_next;
      // the core sees a new arm only after it has dropped the last one
      arm_out_q <= armed_next && !used;
      used_c_q <= inject_used_c;
      used_q_q <= inject_used_q;
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  for (genvar v = 0; v < VIEWS; v++) begin : g_mesh_base
    logic base_clk;
    logic write_base;

    assign write_base = do_write && write_word == 10'h040 + 10'(v);

    dce_clock_gate u_gate (
      .clk       (lite_clk),
      .enable    (write_base || !lite_rst_n),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!lite_rst_n) begin
        mesh_base_q[v] <= '0;
      end else begin
        mesh_base_q[v] <= (mesh_base_q[v] & ~base_mask) | (write_data[31:9] & base_mask);
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (read_word)
      10'h000: read_value = 32'(view_en_q);
      10'h001: read_value = {7'd0, core_reset_q, credits_q, running_q, running_view_q, queued_q, saved_q};
      10'h002: read_value = 32'(irq_status_q);
      10'h003: read_value = 32'(irq_enable_q);
      10'h004: read_value = {armed_q, 9'd0, target_q, 2'd0, flip_b_q, flip_a_q, 2'd0, bit_b_q, 2'd0, bit_a_q};
      10'h005: read_value = 32'(tile_clock_q);
      10'h008: read_value = count_value[0];
      10'h009: read_value = count_value[1];
      10'h00a: read_value = count_value[2];
      10'h00b: read_value = count_value[3];
      10'h00c: read_value = count_value[4];
      10'h00d: read_value = count_value[5];
      10'h00e: read_value = count_value[6];
      10'h00f: read_value = count_value[7];
      10'h010: read_value = count_value[8];
      default: begin
        if (read_word[9:3] == 7'h08) begin
          read_value = {mesh_base_q[read_word[2:0]], 9'd0};
        end
      end
    endcase
  end

  // outputs
  assign lite_awready = ready_q[CH_AW];
  assign lite_wready = ready_q[CH_W];
  assign lite_arready = ready_q[CH_AR];
  assign lite_bvalid = b_valid_q;
  assign lite_bresp = 2'b00;
  assign lite_rvalid = r_valid_q;
  assign lite_rdata = r_data_q;
  assign lite_rresp = 2'b00;
  assign lite_irq = irq_q;
  assign view_en = view_en_q;
  assign mesh_base = mesh_base_q;
  assign inject_armed = arm_out_q;
  assign inject_target = target_q;
  assign inject_flip = flip_q;

endmodule
