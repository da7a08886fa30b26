//////////////////////////////////////////////////////////////////////////////
// tdec_siso.sv    One SISO worker of the turbo decoder
//////////////////////////////////////////////////////////////////////////////

module tdec_siso #(
  parameter int WINDOW = 12
) (
  input  logic        clk,
  // rst_n also qualifies the assertions, which sample it at the clock.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        hi_start,
  input  logic        hi_perm,
  input  logic        hi_uniform,
  input  logic        hi_prefetch,

  input  logic        in_valid,
  input  logic [2:0]  in_la,
  input  logic [2:0]  in_lb,
  input  logic [2:0]  in_ly,
  input  logic [6:0]  in_ea,
  input  logic [6:0]  in_eb,
  input  logic        in_ha,
  input  logic        in_hb,

  output logic        bwd_req,
  output logic [5:0]  bwd_entry,
  output logic        bwd_c,
  input  logic        bwd_ack,
  output logic        fwd_req,
  output logic        fwd_c,
  input  logic        fwd_ack,
  output logic        wr_req,
  output logic [5:0]  wr_entry,
  output logic        wr_c,
  output logic [31:0] wr_data,
  input  logic        wr_ack,
  input  logic        rd_valid,
  input  logic        rd_fwd,
  input  logic [31:0] rd_data,

  output logic        bwd_valid,
  output logic        bwd_first,
  output logic [9:0]  bwd_pos,

  output logic        hd_valid,
  output logic        hd_last,
  output logic        hd_same,

  output logic        out_valid,
  output logic        out_last,
  output logic [9:0]  out_pos,
  output logic [6:0]  out_ea,
  output logic        out_ha,
  output logic [6:0]  out_eb,
  output logic        out_hb,

  output logic        busy
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int SUB        = 520;
  localparam int NW         = (SUB + WINDOW - 1) / WINDOW;
  localparam int LAST       = SUB - (NW - 1) * WINDOW;
  localparam int AW         = 5;
  localparam int STACK_BITS = 88 + 8 + 8 + 3 + 2;
  localparam int FETCH_POS  = 255;

  typedef logic [10:0]      metric_t;
  typedef logic [7:0][10:0] metrics_t;
  typedef logic [7:0][8:0]  branches_t;

  // ===========================================================================
  // Trellis
  // ===========================================================================

  function automatic int next_state(int state, int a, int b);
    int s1;
    int s2;
    int s3;
    int u;
    s1 = (state >> 2) & 1;
    s2 = (state >> 1) & 1;
    s3 = state & 1;
    u  = a ^ b ^ s1 ^ s3;
    return 4 * u + 2 * (s1 ^ b) + (s2 ^ b);
  endfunction

  // i-th state of the four whose parity on branch (a, b) is y
  function automatic int group_state(int a, int b, int y, int i);
    if ((a ^ b ^ y) == 0)
      return (i < 2) ? i : i + 4;
    return i + 2;
  endfunction

  // ===========================================================================
  // Metric arithmetic
  // ===========================================================================

  // Metrics wrap modulo 2048 and their spread stays below 1024.
  function automatic logic not_below(metric_t x, metric_t y);
    return metric_t'(x - y) < 11'd1024;
  endfunction

  function automatic metric_t larger(metric_t x, metric_t y);
    return not_below(x, y) ? x : y;
  endfunction

  function automatic branches_t branch_metrics(logic [7:0] sa, logic [7:0] sb, logic [2:0] ly);
    branches_t result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ((i & 4) != 0 ? {sa[7], sa} : 9'd0)
                + ((i & 2) != 0 ? {sb[7], sb} : 9'd0)
                + ((i & 1) != 0 ? {{6{ly[2]}}, ly} : 9'd0);
    end
    return result;
  endfunction

  // boundary row to metrics
  function automatic metrics_t expand(logic [31:0] row);
    metrics_t result;
    for (int s = 0; s < 8; s++)
      result[s] = 11'd0 - {6'd0, row[4 * s +: 4], 1'b0};
    return result;
  endfunction

  // ===========================================================================
  // Half-iteration settings
  // ===========================================================================

  logic perm;
  logic uniform;
  logic prefetch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      perm     <= 1'b0;
      uniform  <= 1'b1;
      prefetch <= 1'b0;
    end else if (hi_start) begin
      perm     <= hi_perm;
      uniform  <= hi_uniform;
      prefetch <= hi_prefetch;
    end

  // ===========================================================================
  // Input stage
  // ===========================================================================

  logic [9:0]  in_pos;
  logic        alpha_load;
  logic [7:0]  in_sa;
  logic [7:0]  in_sb;

  logic        fwd_valid;
  logic [9:0]  fwd_pos;
  branches_t   fwd_gamma;
  logic [7:0]  fwd_sa;
  logic [7:0]  fwd_sb;
  logic [2:0]  fwd_ly;
  logic [1:0]  fwd_hd;

  assign in_sa      = {{5{in_la[2]}}, in_la} + {in_ea[6], in_ea};
  assign in_sb      = {{5{in_lb[2]}}, in_lb} + {in_eb[6], in_eb};
  assign alpha_load = in_valid && in_pos == 10'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_pos    <= 10'd0;
      fwd_valid <= 1'b0;
      fwd_pos   <= 10'd0;
    end else begin
      if (hi_start)
        in_pos <= 10'd0;
      else if (in_valid)
        in_pos <= in_pos + 10'd1;
      fwd_valid <= in_valid;
      fwd_pos   <= in_pos;
    end

  always_ff @(posedge clk)
    if (in_valid) begin
      fwd_gamma <= branch_metrics(in_sa, in_sb, in_ly);
      fwd_sa    <= in_sa;
      fwd_sb    <= in_sb;
      fwd_ly    <= in_ly;
      fwd_hd    <= {in_hb, in_ha};
    end

  // ===========================================================================
  // Forward recursion
  // ===========================================================================

  metrics_t        alpha;
  wire [7:0][10:0] alpha_max;
  metrics_t        alpha_start;
  logic            fwd_fetch_valid;
  logic [31:0]     fwd_fetch_row;

  assign alpha_start = uniform ? '0 : expand(fwd_fetch_row);

  tdec_acs #(
    .BACKWARD (1'b0)
  ) u_alpha_acs (
    .metric (alpha),
    .gamma  (fwd_gamma),
    .update (alpha_max)
  );

  always_ff @(posedge clk)
    if (alpha_load)
      alpha <= alpha_start;
    else if (fwd_valid)
      alpha <= alpha_max;

  // ===========================================================================
  // Alpha stack and input LIFO
  // ===========================================================================

  // Each window is written in the opposite direction of the one before, so the
  // backward pass of window w reads every entry in the same cycle in which the
  // forward pass of window w + 1 overwrites it.
  logic [WINDOW-1:0][STACK_BITS-1:0] stack;

  logic [AW-1:0] fwd_offset;
  logic          fwd_down;
  logic [AW-1:0] fwd_addr;
  logic          fwd_window_end;
  logic          fwd_busy;

  assign fwd_addr       = fwd_down ? AW'(WINDOW - 1) - fwd_offset : fwd_offset;
  assign fwd_window_end = fwd_valid && (fwd_offset == AW'(WINDOW - 1) || fwd_pos == 10'(SUB - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fwd_offset <= '0;
      fwd_down   <= 1'b0;
      fwd_busy   <= 1'b0;
    end else if (hi_start) begin
      fwd_offset <= '0;
      fwd_down   <= 1'b0;
      fwd_busy   <= 1'b1;
    end else if (fwd_valid) begin
      if (fwd_window_end) begin
        fwd_offset <= '0;
        fwd_down   <= !fwd_down;
      end else begin
        fwd_offset <= fwd_offset + AW'(1);
      end
      if (fwd_pos == 10'(SUB - 1))
        fwd_busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (fwd_valid)
      stack[fwd_addr] <= {alpha, fwd_sa, fwd_sb, fwd_ly, fwd_hd};

  // ===========================================================================
  // Backward read
  // ===========================================================================

  logic [1:0]            windows_ready;
  logic [5:0]            read_window;
  logic [9:0]            read_base;
  logic                  read_busy;
  logic [AW-1:0]         read_addr_q;
  logic [AW-1:0]         read_offset_q;
  logic [9:0]            read_pos_q;
  logic                  bwd_busy;

  logic                  read_start;
  logic                  read_go;
  logic                  read_tail;
  logic [AW-1:0]         read_length;
  logic [AW-1:0]         read_addr;
  logic [AW-1:0]         read_offset;
  logic [9:0]            read_pos;
  logic [STACK_BITS-1:0] read_entry;

  assign read_start  = !read_busy && windows_ready != 2'd0;
  assign read_go     = read_busy || read_start;
  assign read_tail   = read_window == 6'(NW - 1);
  assign read_length = read_tail ? AW'(LAST) : AW'(WINDOW);
  assign read_entry  = stack[read_addr];

  // a new window starts from its last position
  assign read_addr   = read_busy ? read_addr_q
                     : read_window[0] ? AW'(WINDOW) - read_length : read_length - AW'(1);
  assign read_offset = read_busy ? read_offset_q : read_length - AW'(1);
  assign read_pos    = read_busy ? read_pos_q : read_base + 10'(read_length) - 10'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      windows_ready <= 2'd0;
      read_window   <= 6'd0;
      read_base     <= 10'd0;
      read_busy     <= 1'b0;
      read_addr_q   <= '0;
      read_offset_q <= '0;
      read_pos_q    <= 10'd0;
      bwd_busy      <= 1'b0;
    end else if (hi_start) begin
      windows_ready <= 2'd0;
      read_window   <= 6'd0;
      read_base     <= 10'd0;
      read_busy     <= 1'b0;
      bwd_busy      <= 1'b1;
    end else begin
      windows_ready <= windows_ready + 2'(fwd_window_end) - 2'(read_start);
      if (read_go) begin
        if (read_offset == '0) begin
          read_busy   <= 1'b0;
          read_window <= read_window + 6'd1;
          read_base   <= read_base + 10'(WINDOW);
          if (read_tail)
            bwd_busy <= 1'b0;
        end else begin
          read_busy     <= 1'b1;
          read_offset_q <= read_offset - AW'(1);
          read_pos_q    <= read_pos - 10'd1;
          read_addr_q   <= read_window[0] ? read_addr + AW'(1) : read_addr - AW'(1);
        end
      end
    end

  // ===========================================================================
  // Backward step stage
  // ===========================================================================

  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic        step_tail;
  logic [5:0]  step_window;
  logic [9:0]  step_pos;
  branches_t   step_gamma;
  metrics_t    step_alpha;
  logic [7:0]  step_sa;
  logic [7:0]  step_sb;
  logic [2:0]  step_ly;
  logic [1:0]  step_hd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_first  <= 1'b0;
      step_last   <= 1'b0;
      step_tail   <= 1'b0;
      step_window <= 6'd0;
      step_pos    <= 10'd0;
    end else begin
      step_valid  <= read_go;
      step_first  <= read_start;
      step_last   <= read_offset == '0;
      step_tail   <= read_tail;
      step_window <= read_window;
      step_pos    <= read_pos;
    end

  always_ff @(posedge clk)
    if (read_go) begin
      step_gamma <= branch_metrics(read_entry[20:13], read_entry[12:5], read_entry[4:2]);
      step_alpha <= read_entry[STACK_BITS-1:21];
      step_sa    <= read_entry[20:13];
      step_sb    <= read_entry[12:5];
      step_ly    <= read_entry[4:2];
      step_hd    <= read_entry[1:0];
    end

  assign bwd_valid = step_valid;
  assign bwd_first = step_first;
  assign bwd_pos   = step_pos;

  // ===========================================================================
  // Backward recursion
  // ===========================================================================

  metrics_t        beta;
  wire [7:0][10:0] beta_max;
  metrics_t        beta_start;
  logic            bwd_fetch_valid;
  logic [31:0]     bwd_fetch_row;

  // The last window starts from the head of the next worker, loaded in every
  // half-iteration, the others from the previous iteration or uniform.
  assign beta_start = (uniform && !read_tail) ? '0 : expand(bwd_fetch_row);

  tdec_acs #(
    .BACKWARD (1'b1)
  ) u_beta_acs (
    .metric (beta),
    .gamma  (step_gamma),
    .update (beta_max)
  );

  always_ff @(posedge clk)
    if (read_start)
      beta <= beta_start;
    else if (step_valid)
      beta <= beta_max;

  // ===========================================================================
  // Boundary rows
  // ===========================================================================

  logic        alpha_pending;
  logic        capture_valid;
  logic [5:0]  capture_entry;
  logic        capture_c;
  metrics_t    capture_metric;
  logic        form_valid;
  logic [5:0]  form_entry;
  logic        form_c;
  metric_t     form_max;
  metrics_t    form_metric;
  wire [31:0]  form_row;
  logic        beta_capture;

  // The last step of every window leaves a boundary beta, and the end of the
  // forward pass leaves alpha, which waits for a cycle without a beta.
  assign beta_capture = step_valid && step_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alpha_pending <= 1'b0;
      capture_valid <= 1'b0;
      capture_entry <= 6'd0;
      capture_c     <= 1'b0;
      form_valid    <= 1'b0;
      form_entry    <= 6'd0;
      form_c        <= 1'b0;
    end else begin
      if (fwd_valid && fwd_pos == 10'(SUB - 1))
        alpha_pending <= 1'b1;
      else if (!beta_capture)
        alpha_pending <= 1'b0;
      capture_valid <= beta_capture || alpha_pending;
      capture_c     <= perm;
      if (beta_capture)
        capture_entry <= (step_window == 6'd0) ? 6'(NW - 1) : step_window - 6'd1;
      else
        capture_entry <= 6'(NW);
      form_valid <= capture_valid;
      form_entry <= capture_entry;
      form_c     <= capture_c;
    end

  always_ff @(posedge clk) begin
    if (beta_capture)
      capture_metric <= beta_max;
    else if (alpha_pending)
      capture_metric <= alpha;
    if (capture_valid) begin
      form_max    <= larger(larger(larger(capture_metric[0], capture_metric[1]),
                                   larger(capture_metric[2], capture_metric[3])),
                            larger(larger(capture_metric[4], capture_metric[5]),
                                   larger(capture_metric[6], capture_metric[7])));
      form_metric <= capture_metric;
    end
  end

  // d(s) = min(15, (max - m(s)) div 2)
  function automatic logic [3:0] distance(metric_t top, metric_t value);
    metric_t steps;
    steps = metric_t'(top - value) >> 1;
    return (steps > 11'd15) ? 4'd15 : steps[3:0];
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_form
    assign form_row[4 * s +: 4] = distance(form_max, form_metric[s]);
  end

  // write queue
  logic [38:0] queue [2];
  logic [38:0] queue_head;
  logic [1:0]  queue_count;
  logic        queue_rd_ptr;
  logic        queue_wr_ptr;
  logic        queue_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count  <= 2'd0;
      queue_rd_ptr <= 1'b0;
      queue_wr_ptr <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(form_valid) - 2'(queue_pop);
      if (form_valid)
        queue_wr_ptr <= !queue_wr_ptr;
      if (queue_pop)
        queue_rd_ptr <= !queue_rd_ptr;
    end

  always_ff @(posedge clk)
    if (form_valid)
      queue[queue_wr_ptr] <= {form_c, form_entry, form_row};

  assign queue_head = queue[queue_rd_ptr];

  always @(posedge clk)
    if (rst_n && form_valid && !queue_pop)
      assert (queue_count != 2'd2) else $error("tdec_siso: boundary write queue overflow");

  // ===========================================================================
  // Boundary store requests
  // ===========================================================================

  // Window starts, forward starts and writes use separate request lines, so
  // the arbiter can serve window starts first and bound their latency.
  assign queue_pop = queue_count != 2'd0 && (!wr_req || wr_ack);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_req   <= 1'b0;
      wr_entry <= 6'd0;
      wr_c     <= 1'b0;
    end else if (queue_pop) begin
      wr_req   <= 1'b1;
      wr_entry <= queue_head[37:32];
      wr_c     <= queue_head[38];
    end else if (wr_ack) begin
      wr_req <= 1'b0;
    end

  always_ff @(posedge clk)
    if (queue_pop)
      wr_data <= queue_head[31:0];

  // forward start of the next half-iteration, fetched halfway through
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fwd_req         <= 1'b0;
      fwd_c           <= 1'b0;
      fwd_fetch_valid <= 1'b0;
    end else begin
      if (fwd_valid && fwd_pos == 10'(FETCH_POS) && prefetch) begin
        fwd_req <= 1'b1;
        fwd_c   <= !perm;
      end else if (fwd_ack) begin
        fwd_req <= 1'b0;
      end
      if (alpha_load || fwd_ack)
        fwd_fetch_valid <= 1'b0;
      else if (rd_valid && rd_fwd)
        fwd_fetch_valid <= 1'b1;
    end

  // start of the window after the one being loaded
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bwd_req         <= 1'b0;
      bwd_entry       <= 6'd0;
      bwd_c           <= 1'b0;
      bwd_fetch_valid <= 1'b0;
    end else begin
      if (read_start) begin
        if (read_tail) begin
          bwd_req   <= prefetch;
          bwd_entry <= 6'd0;
          bwd_c     <= !perm;
        end else begin
          bwd_req   <= !uniform || read_window == 6'(NW - 2);
          bwd_entry <= read_window + 6'd1;
          bwd_c     <= perm;
        end
      end else if (bwd_ack) begin
        bwd_req <= 1'b0;
      end
      if (read_start)
        bwd_fetch_valid <= 1'b0;
      else if (rd_valid && !rd_fwd)
        bwd_fetch_valid <= 1'b1;
    end

  // reads granted but not yet returned
  logic fwd_wait;
  logic bwd_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fwd_wait <= 1'b0;
      bwd_wait <= 1'b0;
    end else begin
      if (fwd_ack)
        fwd_wait <= 1'b1;
      else if (rd_valid && rd_fwd)
        fwd_wait <= 1'b0;
      if (bwd_ack)
        bwd_wait <= 1'b1;
      else if (rd_valid && !rd_fwd)
        bwd_wait <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_fwd)
      fwd_fetch_row <= rd_data;
    if (rd_valid && !rd_fwd)
      bwd_fetch_row <= rd_data;
  end

  always @(posedge clk) begin
    if (rst_n && alpha_load && !uniform)
      assert (fwd_fetch_valid) else $error("tdec_siso: forward start metric not fetched in time");
    if (rst_n && read_start && (read_tail || !uniform))
      assert (bwd_fetch_valid) else $error("tdec_siso: window start metric not fetched in time");
    if (rst_n && read_start)
      assert (!bwd_req) else $error("tdec_siso: window start request still pending");
    if (rst_n && fwd_busy && in_pos != 10'd0 && in_pos != 10'(SUB))
      assert (in_valid) else $error("tdec_siso: gap in the input stream");
  end

  // first pass of a constituent: only the last window loads from the store
  always @(posedge clk) begin
    if (rst_n && alpha_load && uniform)
      assert (alpha_start == '0) else $error("tdec_siso: forward start metric taken from the boundary store in a uniform half-iteration");
    if (rst_n && read_start && uniform && !read_tail)
      assert (beta_start == '0) else $error("tdec_siso: start metric of window %0d taken from the boundary store in a uniform half-iteration", read_window);
  end

  // ===========================================================================
  // Output pipeline
  // ===========================================================================

  // stage 1: alpha + beta, first level of the maximum within each parity group
  logic                       llr1_valid;
  logic                       llr1_last;
  logic [9:0]                 llr1_pos;
  logic [3:0][1:0][1:0][10:0] llr1_pair;
  logic [7:0]                 llr1_sa;
  logic [7:0]                 llr1_sb;
  logic [2:0]                 llr1_ly;
  logic [1:0]                 llr1_hd;
  wire  [3:0][1:0][1:0][10:0] pair_max;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      llr1_valid <= 1'b0;
      llr1_last  <= 1'b0;
      llr1_pos   <= 10'd0;
    end else begin
      llr1_valid <= step_valid;
      llr1_last  <= step_valid && step_tail && step_last;
      llr1_pos   <= step_pos;
    end

  for (genvar a = 0; a < 2; a++) begin : g_bit_a
    for (genvar b = 0; b < 2; b++) begin : g_bit_b
      for (genvar y = 0; y < 2; y++) begin : g_parity
        for (genvar i = 0; i < 2; i++) begin : g_pair
          assign pair_max[2 * a + b][y][i] = larger(
            step_alpha[group_state(a, b, y, 2 * i)] + beta[next_state(group_state(a, b, y, 2 * i), a, b)],
            step_alpha[group_state(a, b, y, 2 * i + 1)] + beta[next_state(group_state(a, b, y, 2 * i + 1), a, b)]);
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (step_valid) begin
      llr1_pair <= pair_max;
      llr1_sa   <= step_sa;
      llr1_sb   <= step_sb;
      llr1_ly   <= step_ly;
      llr1_hd   <= step_hd;
    end

  // stage 2: maximum per parity group, parity LLR added to the odd group
  logic             llr2_valid;
  logic             llr2_last;
  logic [9:0]       llr2_pos;
  logic [3:0][10:0] llr2_even;
  logic [3:0][10:0] llr2_odd;
  logic [7:0]       llr2_sa;
  logic [7:0]       llr2_sb;
  logic [1:0]       llr2_hd;
  wire  [3:0][10:0] group_even;
  wire  [3:0][10:0] group_odd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      llr2_valid <= 1'b0;
      llr2_last  <= 1'b0;
      llr2_pos   <= 10'd0;
    end else begin
      llr2_valid <= llr1_valid;
      llr2_last  <= llr1_last;
      llr2_pos   <= llr1_pos;
    end

  for (genvar ab = 0; ab < 4; ab++) begin : g_group
    assign group_even[ab] = larger(llr1_pair[ab][0][0], llr1_pair[ab][0][1]);
    assign group_odd[ab]  = larger(llr1_pair[ab][1][0], llr1_pair[ab][1][1]) + {{8{llr1_ly[2]}}, llr1_ly};
  end

  always_ff @(posedge clk)
    if (llr1_valid) begin
      llr2_even <= group_even;
      llr2_odd  <= group_odd;
      llr2_sa   <= llr1_sa;
      llr2_sb   <= llr1_sb;
      llr2_hd   <= llr1_hd;
    end

  // stage 3: K(a, b) without the systematic terms
  logic        llr3_valid;
  logic        llr3_last;
  logic [9:0]  llr3_pos;
  metric_t     llr3_k00;
  metric_t     llr3_k01;
  metric_t     llr3_k10;
  metric_t     llr3_sb_k11;
  metric_t     llr3_sb_k01;
  metric_t     llr3_sa_k11;
  metric_t     llr3_sa_k10;
  logic [7:0]  llr3_sa;
  logic [7:0]  llr3_sb;
  logic [1:0]  llr3_hd;
  metric_t     k00;
  metric_t     k01;
  metric_t     k10;
  metric_t     k11;

  assign k00 = larger(llr2_even[0], llr2_odd[0]);
  assign k01 = larger(llr2_even[1], llr2_odd[1]);
  assign k10 = larger(llr2_even[2], llr2_odd[2]);
  assign k11 = larger(llr2_even[3], llr2_odd[3]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      llr3_valid <= 1'b0;
      llr3_last  <= 1'b0;
      llr3_pos   <= 10'd0;
    end else begin
      llr3_valid <= llr2_valid;
      llr3_last  <= llr2_last;
      llr3_pos   <= llr2_pos;
    end

  always_ff @(posedge clk)
    if (llr2_valid) begin
      llr3_k00    <= k00;
      llr3_k01    <= k01;
      llr3_k10    <= k10;
      llr3_sb_k11 <= k11 + {{3{llr2_sb[7]}}, llr2_sb};
      llr3_sb_k01 <= k01 + {{3{llr2_sb[7]}}, llr2_sb};
      llr3_sa_k11 <= k11 + {{3{llr2_sa[7]}}, llr2_sa};
      llr3_sa_k10 <= k10 + {{3{llr2_sa[7]}}, llr2_sa};
      llr3_sa     <= llr2_sa;
      llr3_sb     <= llr2_sb;
      llr3_hd     <= llr2_hd;
    end

  // stage 4: maxima of the two hypotheses per bit, hard decisions
  logic        llr4_valid;
  logic        llr4_last;
  logic [9:0]  llr4_pos;
  metric_t     llr4_a1;
  metric_t     llr4_a0;
  metric_t     llr4_b1;
  metric_t     llr4_b0;
  logic        llr4_ha;
  logic        llr4_hb;
  logic        llr4_same;
  metric_t     a1;
  metric_t     a0;
  metric_t     b1;
  metric_t     b0;
  metric_t     pa;
  metric_t     pb;
  logic        ha;
  logic        hb;

  assign a1 = larger(llr3_k10, llr3_sb_k11);
  assign a0 = larger(llr3_k00, llr3_sb_k01);
  assign b1 = larger(llr3_k01, llr3_sa_k11);
  assign b0 = larger(llr3_k00, llr3_sa_k10);
  assign pa = a1 - a0 + {{3{llr3_sa[7]}}, llr3_sa};
  assign pb = b1 - b0 + {{3{llr3_sb[7]}}, llr3_sb};
  assign ha = !pa[10] && pa != 11'd0;
  assign hb = !pb[10] && pb != 11'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      llr4_valid <= 1'b0;
      llr4_last  <= 1'b0;
      llr4_pos   <= 10'd0;
      llr4_ha    <= 1'b0;
      llr4_hb    <= 1'b0;
      llr4_same  <= 1'b0;
    end else begin
      llr4_valid <= llr3_valid;
      llr4_last  <= llr3_last;
      llr4_pos   <= llr3_pos;
      llr4_ha    <= ha;
      llr4_hb    <= hb;
      llr4_same  <= ha == llr3_hd[0] && hb == llr3_hd[1];
    end

  always_ff @(posedge clk)
    if (llr3_valid) begin
      llr4_a1 <= a1;
      llr4_a0 <= a0;
      llr4_b1 <= b1;
      llr4_b0 <= b0;
    end

  assign hd_valid = llr4_valid;
  assign hd_last  = llr4_last;
  assign hd_same  = llr4_same;

  // stage 5: extrinsic, clamp(floor(3 X / 4), -63, 63)
  function automatic logic [6:0] extrinsic(metric_t x);
    logic signed [12:0] scaled;
    scaled = (signed'({x[10], x[10], x}) + signed'({x[10], x, 1'b0})) >>> 2;
    if (scaled > 13'sd63)
      return 7'd63;
    if (scaled < -13'sd63)
      return 7'h41;
    return scaled[6:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_pos   <= 10'd0;
      out_ha    <= 1'b0;
      out_hb    <= 1'b0;
    end else begin
      out_valid <= llr4_valid;
      out_last  <= llr4_last;
      out_pos   <= llr4_pos;
      out_ha    <= llr4_ha;
      out_hb    <= llr4_hb;
    end

  always_ff @(posedge clk)
    if (llr4_valid) begin
      out_ea <= extrinsic(llr4_a1 - llr4_a0);
      out_eb <= extrinsic(llr4_b1 - llr4_b0);
    end

  // ===========================================================================
  // Activity
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= hi_start || fwd_busy || bwd_busy || step_valid
           || llr1_valid || llr2_valid || llr3_valid || llr4_valid || out_valid
           || alpha_pending || capture_valid || form_valid || queue_count != 2'd0
           || wr_req || fwd_req || bwd_req || fwd_wait || bwd_wait;

endmodule
