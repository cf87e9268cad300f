module dce_ingress
  import dce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [63:0]               desc_data,

  input  logic [VIEWS-1:0]          view_en,
  input  logic                      take,
  input  logic [2:0]                pick_view,

  output logic [VIEWS-1:0]          head_valid,
  output logic [VIEWS-1:0][4:0]     head_tile_x,
  output logic [VIEWS-1:0][5:0]     head_tile_y,
  output logic [VIEWS-1:0][15:0]    head_deadline,
  output logic [VIEWS-1:0]          queued,

  input  logic                      ctx_state_wr,
  input  logic [7:0]                ctx_state_wr_addr,
  input  logic [63:0]               ctx_state_wr_data,
  input  logic                      ctx_state_rd,
  input  logic [7:0]                ctx_state_rd_addr,

  output logic                      state_wr_en,
  output logic [7:0]                state_wr_addr,
  output logic [63:0]               state_wr_data,
  output logic                      state_rd_en,
  output logic [7:0]                state_rd_addr,
  input  logic [63:0]               state_rd_data,

  input  logic                      inject_armed,
  input  logic [1:0]                inject_target,
  input  logic [63:0]               inject_flip,
  output logic                      inject_used_q,

  output logic                      ev_desc_err,
  output logic                      ev_desc_drop,
  output logic                      ev_ecc_corr_q,
  output logic                      ev_ecc_uncorr_q
);

  localparam int FIFO_DEPTH = 3;

  // descriptor bits 29:3, which are also the queue payload
  typedef struct packed {
    logic        err;
    logic [2:0]  view;
    logic [26:0] fields;
  } entry_t;

  logic [VIEWS-1:0] enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= view_en;
    end
  end

  // port capture
  logic        capture_valid;
  logic        capture_ready;
  logic [63:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= desc_valid;
      capture_ready <= desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= desc_data;
  end

  logic   arrival;
  entry_t arrival_entry;

  assign arrival = capture_valid & capture_ready;
  assign arrival_entry.err = (|capture_data[63:30]) | (capture_data[7:3] > 5'd19) | (capture_data[13:8] > 6'd44);
  assign arrival_entry.view = capture_data[2:0];
  assign arrival_entry.fields = capture_data[29:3];

  // input buffer
  entry_t     fifo [FIFO_DEPTH];
  logic [1:0] fifo_wr_ptr;
  logic [1:0] fifo_rd_ptr;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic       fifo_pop;
  entry_t     front;
  logic       front_valid;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic   entry_clk;
    entry_t stored;

    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival && fifo_wr_ptr == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrival_entry;
    end

    assign fifo[i] = stored;
  end

  assign front = fifo[fifo_rd_ptr];
  assign front_valid = fifo_count != 2'd0;
  assign fifo_count_next = fifo_count + 2'(arrival) - 2'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 2'd0;
      fifo_rd_ptr <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (arrival) begin
        fifo_wr_ptr <= (fifo_wr_ptr == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_wr_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= (fifo_rd_ptr == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_rd_ptr + 2'd1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Ready is decided a cycle ahead without looking at desc_valid, so it
  // reserves room for a transfer in this cycle and one in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= 3'(fifo_count_next) + 3'(desc_ready) < 3'(FIFO_DEPTH);
    end
  end

  // per-view queues
  logic [VIEWS-1:0][4:0] wr_ptr;
  logic [VIEWS-1:0][4:0] rd_ptr;
  logic [VIEWS-1:0]      full;

  // front of the fifo
  logic       front_enabled;
  logic       front_full;
  logic       drop_err;
  logic       drop_view;
  logic       write;

  assign front_enabled = enabled[front.view];
  assign front_full = full[front.view];
  assign drop_err = front_valid && front.err;
  assign drop_view = front_valid && !front.err && !front_enabled;
  assign write = front_valid && !front.err && front_enabled && !front_full && !ctx_state_wr;
  assign fifo_pop = drop_err || drop_view || write;

  // queue write with injection
  logic      inject_now;
  payload_t  write_payload;
  codeword_t write_codeword;

  assign inject_now = inject_armed && inject_target == 2'd2 && !inject_used_q;
  assign write_payload = {30'd0, front.fields};

  dce_secded_enc u_enc (
    .payload  (write_payload),
    .codeword (write_codeword)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used_q <= 1'b0;
    end else if (!inject_armed) begin
      inject_used_q <= 1'b0;
    end else if (write && inject_now) begin
      inject_used_q <= 1'b1;
    end
  end

  // state memory write port, context first
  always_comb begin
    state_wr_en = ctx_state_wr || write;
    if (ctx_state_wr) begin
      state_wr_addr = ctx_state_wr_addr;
      state_wr_data = ctx_state_wr_data;
    end else begin
      state_wr_addr = {front.view, wr_ptr[front.view]};
      state_wr_data = write_codeword ^ (inject_now ? inject_flip : 64'd0);
    end
  end

  // head reads
  logic             read1_valid;
  logic [2:0]       read1_view;
  logic             read2_valid;
  logic [2:0]       read2_view;
  logic [VIEWS-1:0] in_flight;
  logic [VIEWS-1:0] read_wanted;
  logic             read_request;
  logic [2:0]       read_view;
  logic             read_grant;

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      in_flight[v] = (read1_valid && read1_view == 3'(v)) || (read2_valid && read2_view == 3'(v));
    end
  end

  assign read_wanted = enabled & queued & ~head_valid & ~in_flight;
  assign read_request = |read_wanted;

  always_comb begin
    read_view = 3'd0;
    for (int v = VIEWS - 1; v >= 0; v--) begin
      if (read_wanted[v]) begin
        read_view = 3'(v);
      end
    end
  end

  assign read_grant = read_request && !ctx_state_rd;

  // state memory read port, context first
  assign state_rd_en = ctx_state_rd || read_request;
  assign state_rd_addr = ctx_state_rd ? ctx_state_rd_addr : {read_view, rd_ptr[read_view]};

  // a disabled view drops its reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_grant;
      read2_valid <= read1_valid && enabled[read1_view];
    end
  end

  always_ff @(posedge clk) begin
    read1_view <= read_view;
    read2_view <= read1_view;
  end

  // head decode
  payload_t read_payload;
  logic     read_corrected;
  logic     read_uncorrectable;
  logic     read_used;
  logic     unused_payload;

  dce_secded_dec u_dec (
    .codeword      (state_rd_data),
    .payload       (read_payload),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  assign unused_payload = ^read_payload[56:27];
  assign read_used = read2_valid && enabled[read2_view];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ecc_corr_q <= 1'b0;
      ev_ecc_uncorr_q <= 1'b0;
      ev_desc_err <= 1'b0;
      ev_desc_drop <= 1'b0;
    end else begin
      ev_ecc_corr_q <= read_used && read_corrected;
      ev_ecc_uncorr_q <= read_used && read_uncorrectable;
      ev_desc_err <= drop_err;
      ev_desc_drop <= drop_view;
    end
  end

  // head registers
  logic [VIEWS-1:0]       head_load;
  logic [VIEWS-1:0]       head_discard;
  logic [VIEWS-1:0]       head_pop;
  logic [VIEWS-1:0][26:0] head_fields;

  for (genvar v = 0; v < VIEWS; v++) begin : g_head
    logic        head_clk;
    logic [26:0] stored;

    assign head_load[v] = read_used && read2_view == 3'(v) && !read_uncorrectable;
    assign head_discard[v] = read_used && read2_view == 3'(v) && read_uncorrectable;
    assign head_pop[v] = take && pick_view == 3'(v) && head_valid[v];

    dce_clock_gate u_gate (
      .clk       (clk),
      .enable    (head_load[v]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      stored <= read_payload[26:0];
    end

    assign head_fields[v] = stored;
    assign head_tile_x[v] = head_fields[v][4:0];
    assign head_tile_y[v] = head_fields[v][10:5];
    assign head_deadline[v] = head_fields[v][26:11];
  end

  // queue pointers, flushed while the view is disabled
  logic [VIEWS-1:0]      queue_push;
  logic [VIEWS-1:0]      queue_advance;
  logic [VIEWS-1:0][4:0] wr_ptr_next;
  logic [VIEWS-1:0][4:0] rd_ptr_next;
  logic [VIEWS-1:0]      full_next;

  function automatic logic [4:0] queue_step(input logic [4:0] pointer);
    return (pointer == 5'(QUEUE_DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      queue_push[v] = write && front.view == 3'(v);
      queue_advance[v] = head_pop[v] || head_discard[v];
      wr_ptr_next[v] = queue_push[v] ? queue_step(wr_ptr[v]) : wr_ptr[v];
      rd_ptr_next[v] = queue_advance[v] ? queue_step(rd_ptr[v]) : rd_ptr[v];
      if (queue_push[v] && !queue_advance[v]) begin
        full_next[v] = wr_ptr_next[v] == rd_ptr[v];
      end else if (queue_advance[v] && !queue_push[v]) begin
        full_next[v] = 1'b0;
      end else begin
        full_next[v] = full[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      full <= '0;
      head_valid <= '0;
      queued <= '0;
    end else begin
      for (int v = 0; v < VIEWS; v++) begin
        if (!enabled[v]) begin
          wr_ptr[v] <= 5'd0;
          rd_ptr[v] <= 5'd0;
          full[v] <= 1'b0;
          head_valid[v] <= 1'b0;
          queued[v] <= 1'b0;
        end else begin
          wr_ptr[v] <= wr_ptr_next[v];
          rd_ptr[v] <= rd_ptr_next[v];
          full[v] <= full_next[v];
          queued[v] <= wr_ptr_next[v] != rd_ptr_next[v] || full_next[v];
          if (head_load[v]) begin
            head_valid[v] <= 1'b1;
          end else if (head_pop[v]) begin
            head_valid[v] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
