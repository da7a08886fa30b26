//////////////////////////////////////////////////////////////////////////////
// tdec_demap.sv    Demapper of the turbo decoder
//////////////////////////////////////////////////////////////////////////////

module tdec_demap (
  input  logic        clk,
  input  logic        rst_n,

  // carrier stream
  input  logic        car_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] car_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        car_ready,

  // frame settings
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_map,
  input  logic [1:0]  cfg_rate,
  input  logic [1:0]  cfg_robo,
  input  logic [3:0]  cfg_fec_count,

  // tone lookup
  output logic        lk_req,
  output logic [8:0]  lk_row,
  input  logic [31:0] lk_rdata,

  // LLRs to the combiner
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [3:0]  dm_count,
  output logic [35:0] dm_llr,
  output logic        dm_mark,
  output logic [1:0]  dm_map,
  output logic [1:0]  dm_rate,
  output logic [1:0]  dm_robo,
  output logic [3:0]  dm_fec_count,

  // frame state
  input  logic        frame_done,
  output logic        frame_open,
  output logic [1:0]  frame_map,

  // events
  output logic        stat_drop,
  output logic        stat_refuse,
  output logic        stat_symbol,

  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam logic [10:0] CARRIERS = 11'd1155;
  localparam int          DEPTH    = 4;

  logic        ready_q;
  logic        take;
  logic        in_range;
  logic        ready_d;

  logic        in_valid_q;
  logic        in_valid_d;
  logic [11:0] in_i_q;
  logic [11:0] in_q_q;
  logic [7:0]  in_gain_q;
  logic [2:0]  in_sel_q;
  logic [7:0]  in_row_q;
  logic        in_mark_q;
  logic        in_mark_d;
  logic [1:0]  in_map_q;
  logic [1:0]  in_rate_q;
  logic [1:0]  in_robo_q;
  logic [3:0]  in_fec_q;

  logic        seen_q;
  logic        refused_q;
  logic [1:0]  map_q;
  logic        qpsk_q;

  logic [1:0]  eff_map;
  logic        eff_refused;
  logic        eff_seen;
  logic        eff_qpsk;
  logic        use_carrier;
  logic        issue;
  logic        enter;
  logic [8:0]  row_base;

  logic [11:0] fe_i    [DEPTH];
  logic [11:0] fe_q    [DEPTH];
  logic [7:0]  fe_gain [DEPTH];
  logic [2:0]  fe_sel  [DEPTH];
  logic        fe_qpsk [DEPTH];
  logic        fe_mark [DEPTH];
  logic [3:0]  fe_code [DEPTH];
  logic        fe_has  [DEPTH];
  logic [1:0]  fifo_wr_q;
  logic [1:0]  fifo_rd_q;
  logic [2:0]  fifo_count_q;
  logic [2:0]  fifo_count_d;

  logic [2:0]  lookup_q;
  logic [1:0]  lookup_idx_q [3];
  logic [1:0]  arrive_idx;
  logic [3:0]  arrive_code;
  logic        head_ready;
  logic [3:0]  head_code;
  logic        pop;

  logic [9:0]  sq_set_q [2];
  logic        sq_wr_q;
  logic        sq_rd_q;
  logic [1:0]  sq_count_q;
  logic [1:0]  sq_count_d;
  logic        sq_push;
  logic        sq_pop;

  logic        adv;
  logic [7:0]  p_valid_q;
  logic [2:0]  head_mi;
  logic [2:0]  head_mq;

  logic [11:0] head_i;
  logic [11:0] head_q;
  logic [11:0] mag_i_q;
  logic [11:0] mag_q_q;
  logic        neg_i_q [2];
  logic        neg_q_q [2];
  logic [15:0] lo_i_q;
  logic [15:0] hi_i_q;
  logic [15:0] lo_q_q;
  logic [15:0] hi_q_q;
  logic [2:0]  mi_q   [8];
  logic [2:0]  mq_q   [8];
  logic        mark_q [8];
  logic [7:0]  gain_q [7];
  logic [19:0] ti_q   [2:7];
  logic [19:0] tq_q   [2:7];
  logic [17:0] li_q   [3:7];
  logic [17:0] lq_q   [3:7];
  logic [14:0] levels_i_q [0:5];
  logic [14:0] levels_q_q [0:5];

  logic [17:0] li_last;
  logic [17:0] lq_last;
  logic [35:0] packed_llr;

  logic        ob_mark_q  [2];
  logic [3:0]  ob_count_q [2];
  logic [35:0] ob_llr_q   [2];
  logic        ob_wr_q;
  logic        ob_rd_q;
  logic [1:0]  ob_fill_q;
  logic        ob_push;
  logic        ob_pop;

  logic        frame_open_q;
  logic [1:0]  frame_map_q;
  logic        stat_drop_q;
  logic        stat_refuse_q;
  logic        stat_symbol_q;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Tk = 2^(11-k) g - |T(k-1)|, exact in 20 bits
  function automatic logic [19:0] next_metric(input logic [19:0] prev,
                                              input logic [7:0]  gain,
                                              input int          k);
    logic signed [20:0] scaled;
    logic signed [20:0] wide;
    scaled = $signed({13'd0, gain}) <<< (11 - k);
    wide   = $signed({prev[19], prev});
    if (prev[19])
      next_metric = 20'(scaled + wide);
    else
      next_metric = 20'(scaled - wide);
  endfunction

  // Level fields F0 to F4 of bits 0 to 4, packed from bit 0. Fk holds
  // bits 10-k to 6 of |y| folded k times, taken in one's complement, which
  // is one below the fold at most. Its top m-k-1 bits are the index j of the
  // nearest level on the side of y, exact except on a level boundary, where
  // both indices give the same metric.
  function automatic logic [14:0] level_fields(input logic [11:0] y);
    logic [10:0] folded;
    logic [14:0] fields;
    folded = y[11] ? ~y[10:0] : y[10:0];
    fields = '0;
    fields[4:0]   = folded[10:6];
    folded[9:0]   = folded[10] ? folded[9:0] : ~folded[9:0];
    fields[8:5]   = folded[9:6];
    folded[8:0]   = folded[9] ? folded[8:0] : ~folded[8:0];
    fields[11:9]  = folded[8:6];
    folded[7:0]   = folded[8] ? folded[7:0] : ~folded[7:0];
    fields[13:12] = folded[7:6];
    folded[6:0]   = folded[7] ? folded[6:0] : ~folded[6:0];
    fields[14]    = folded[6];
    level_fields  = fields;
  endfunction

  // (j + 1)(|Tk| - j g d), quantized as below
  function automatic logic [2:0] max_log(input logic [19:0] t,
                                         input logic [19:0] offset,
                                         input logic [5:0]  weight);
    logic [19:0] size;
    logic [19:0] over;
    logic [14:0] clipped;
    logic [20:0] value;
    logic [1:0]  level;
    size    = t[19] ? 20'(-t) : t;
    over    = size - offset;
    clipped = over >= 20'd24576 ? 15'd24576 : over[14:0];
    value   = weight * clipped;
    if (t[19])
      level = 2'(value > 21'd4096) + 2'(value > 21'd12288) + 2'(value > 21'd20480);
    else
      level = 2'(value >= 21'd4096) + 2'(value >= 21'd12288) + 2'(value >= 21'd20480);
    max_log = t[19] ? 3'(-{1'b0, level}) : {1'b0, level};
  endfunction

  // clamp(floor((T + 4096) / 8192), -3, +3)
  function automatic logic [2:0] quantize(input logic [19:0] t);
    logic signed [20:0] level;
    level = ($signed({t[19], t}) + 21'sd4096) >>> 13;
    if (level > 21'sd3)
      quantize = 3'd3;
    else if (level < -21'sd3)
      quantize = 3'b101;
    else
      quantize = level[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Carrier input
  // ---------------------------------------------------------------------------

  assign car_ready = ready_q & cfg_enable;
  assign take      = car_valid & car_ready;
  assign in_range  = car_data[42:32] < CARRIERS;

  // a carrier outside the tone map is dropped with its marks
  assign in_valid_d = (take & in_range) | (in_valid_q & ~issue);
  assign in_mark_d  = take ? car_data[45] : in_mark_q;

  // Raise ready only when the carrier held next cycle is sure to move on,
  // whatever the pipeline does then.
  assign ready_d = ~in_valid_d
                 | ((fifo_count_d != 3'(DEPTH)) & (~in_mark_d | (sq_count_d != 2'd2)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q    <= ready_d;
      in_valid_q <= in_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_i_q     <= car_data[11:0];
      in_q_q     <= car_data[23:12];
      in_gain_q  <= car_data[31:24];
      in_sel_q   <= car_data[34:32];
      in_row_q   <= car_data[42:35];
      in_mark_q  <= car_data[45];
      in_map_q   <= cfg_map;
      in_rate_q  <= cfg_rate;
      in_robo_q  <= cfg_robo;
      in_fec_q   <= cfg_fec_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state and lookup issue
  // ---------------------------------------------------------------------------

  assign eff_map     = in_mark_q ? in_map_q : map_q;
  assign eff_refused = in_mark_q ? (in_robo_q == 2'd3) : refused_q;
  assign eff_seen    = in_mark_q | seen_q;
  assign eff_qpsk    = in_mark_q ? (in_robo_q != 2'd0) : qpsk_q;
  assign use_carrier = eff_seen & ~eff_refused;

  assign issue = in_valid_q & (fifo_count_q != 3'(DEPTH)) & (~in_mark_q | (sq_count_q != 2'd2));

  // a dropped carrier with a block mark goes on as an empty token
  assign enter  = issue & (use_carrier | in_mark_q);
  assign lk_req = issue & use_carrier;

  always_comb begin
    case (eff_map)
      2'd1:    row_base = 9'd145;
      2'd2:    row_base = 9'd290;
      default: row_base = 9'd0;
    endcase
  end

  assign lk_row = row_base + {1'b0, in_row_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q    <= 1'b0;
      refused_q <= 1'b0;
      map_q     <= 2'd0;
      qpsk_q    <= 1'b0;
    end else if (issue & in_mark_q) begin
      seen_q    <= 1'b1;
      refused_q <= in_robo_q == 2'd3;
      map_q     <= in_map_q;
      qpsk_q    <= in_robo_q != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup queue
  // ---------------------------------------------------------------------------

  // tone row returns in the third cycle after issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q <= 3'd0;
    end else begin
      lookup_q <= {lookup_q[1:0], lk_req};
    end
  end

  always_ff @(posedge clk) begin
    lookup_idx_q[0] <= fifo_wr_q;
    lookup_idx_q[1] <= lookup_idx_q[0];
    lookup_idx_q[2] <= lookup_idx_q[1];
  end

  assign arrive_idx  = lookup_idx_q[2];
  assign arrive_code = lk_rdata[{fe_sel[arrive_idx], 2'b00} +: 4];

  assign head_ready = (fifo_count_q != 3'd0)
                    & (fe_has[fifo_rd_q] | (lookup_q[2] & (arrive_idx == fifo_rd_q)));
  assign head_code  = fe_has[fifo_rd_q] ? fe_code[fifo_rd_q] : arrive_code;
  assign pop        = head_ready & adv;

  assign fifo_count_d = fifo_count_q + 3'(enter) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_q    <= 2'd0;
      fifo_rd_q    <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      fifo_wr_q    <= fifo_wr_q + 2'(enter);
      fifo_rd_q    <= fifo_rd_q + 2'(pop);
      fifo_count_q <= fifo_count_d;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      fe_i[fifo_wr_q]    <= in_i_q;
      fe_q[fifo_wr_q]    <= in_q_q;
      fe_gain[fifo_wr_q] <= in_gain_q;
      fe_sel[fifo_wr_q]  <= in_sel_q;
      fe_qpsk[fifo_wr_q] <= eff_qpsk;
      fe_mark[fifo_wr_q] <= in_mark_q;
      fe_code[fifo_wr_q] <= 4'd0;
      fe_has[fifo_wr_q]  <= ~use_carrier;
    end
    if (lookup_q[2]) begin
      fe_code[arrive_idx] <= arrive_code;
      fe_has[arrive_idx]  <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame settings queue
  // ---------------------------------------------------------------------------

  assign sq_push    = issue & in_mark_q;
  assign sq_pop     = dm_valid & dm_ready & dm_mark;
  assign sq_count_d = sq_count_q + 2'(sq_push) - 2'(sq_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_wr_q    <= 1'b0;
      sq_rd_q    <= 1'b0;
      sq_count_q <= 2'd0;
    end else begin
      sq_wr_q    <= sq_wr_q ^ sq_push;
      sq_rd_q    <= sq_rd_q ^ sq_pop;
      sq_count_q <= sq_count_d;
    end
  end

  always_ff @(posedge clk) begin
    if (sq_push) begin
      sq_set_q[sq_wr_q] <= {in_fec_q, in_robo_q, in_rate_q, in_map_q};
    end
  end

  assign dm_map       = sq_set_q[sq_rd_q][1:0];
  assign dm_rate      = sq_set_q[sq_rd_q][3:2];
  assign dm_robo      = sq_set_q[sq_rd_q][5:4];
  assign dm_fec_count = sq_set_q[sq_rd_q][9:6];

  // ---------------------------------------------------------------------------
  // Bits per axis
  // ---------------------------------------------------------------------------

  always_comb begin
    case (head_code)
      4'd1:    {head_mi, head_mq} = {3'd1, 3'd0};
      4'd2:    {head_mi, head_mq} = {3'd1, 3'd1};
      4'd3:    {head_mi, head_mq} = {3'd2, 3'd1};
      4'd4:    {head_mi, head_mq} = {3'd2, 3'd2};
      4'd5:    {head_mi, head_mq} = {3'd3, 3'd3};
      4'd6:    {head_mi, head_mq} = {3'd4, 3'd4};
      4'd7:    {head_mi, head_mq} = {3'd5, 3'd5};
      4'd8:    {head_mi, head_mq} = {3'd6, 3'd6};
      default: {head_mi, head_mq} = {3'd0, 3'd0};
    endcase
    if (fe_qpsk[fifo_rd_q] && head_code != 4'd0) begin
      head_mi = 3'd1;
      head_mq = 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // LLR pipeline
  // ---------------------------------------------------------------------------

  // The whole pipeline moves while the output buffer has room at the start
  // of the cycle. Taking adv from a register keeps the combiner's ready off
  // the enable of every pipeline flop.
  assign adv = ob_fill_q != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid_q <= 8'd0;
    end else if (adv) begin
      p_valid_q <= {p_valid_q[6:0], pop};
    end
  end

  // stage 0: magnitudes and bit loading
  assign head_i = fe_i[fifo_rd_q];
  assign head_q = fe_q[fifo_rd_q];

  always_ff @(posedge clk) begin
    if (adv) begin
      mag_i_q    <= head_i[11] ? 12'(-head_i) : head_i;
      mag_q_q    <= head_q[11] ? 12'(-head_q) : head_q;
      levels_i_q[0] <= level_fields(head_i);
      levels_q_q[0] <= level_fields(head_q);
      neg_i_q[0] <= head_i[11];
      neg_q_q[0] <= head_q[11];
      gain_q[0]  <= fe_gain[fifo_rd_q];
      mi_q[0]    <= head_mi;
      mq_q[0]    <= head_mq;
      mark_q[0]  <= fe_mark[fifo_rd_q];
    end
  end

  // stage 1: |y| g in two halves of the gain, to keep the multiplier short
  always_ff @(posedge clk) begin
    if (adv) begin
      lo_i_q     <= 16'(mag_i_q * gain_q[0][3:0]);
      hi_i_q     <= 16'(mag_i_q * gain_q[0][7:4]);
      lo_q_q     <= 16'(mag_q_q * gain_q[0][3:0]);
      hi_q_q     <= 16'(mag_q_q * gain_q[0][7:4]);
      levels_i_q[1] <= levels_i_q[0];
      levels_q_q[1] <= levels_q_q[0];
      neg_i_q[1] <= neg_i_q[0];
      neg_q_q[1] <= neg_q_q[0];
      gain_q[1]  <= gain_q[0];
      mi_q[1]    <= mi_q[0];
      mq_q[1]    <= mq_q[0];
      mark_q[1]  <= mark_q[0];
    end
  end

  // stage 2: T0 = y g, negated as ~lo + ~hi + 2 to stay one adder deep
  always_ff @(posedge clk) begin
    if (adv) begin
      ti_q[2]   <= ({4'd0, lo_i_q} ^ {20{neg_i_q[1]}})
                 + ({hi_i_q, 4'd0} ^ {20{neg_i_q[1]}})
                 + {18'd0, neg_i_q[1], 1'b0};
      tq_q[2]   <= ({4'd0, lo_q_q} ^ {20{neg_q_q[1]}})
                 + ({hi_q_q, 4'd0} ^ {20{neg_q_q[1]}})
                 + {18'd0, neg_q_q[1], 1'b0};
      gain_q[2] <= gain_q[1];
      mi_q[2]   <= mi_q[1];
      mq_q[2]   <= mq_q[1];
      mark_q[2] <= mark_q[1];
    end
  end

  // Bit k's offset j d g and weight j + 1 run one stage ahead of its metric.
  // With d = 2^(11-m), j d = (Fk with its low 6-m bits cleared) << 5.
  for (genvar s = 2; s <= 6; s++) begin : g_level
    localparam int K          = s - 2;
    localparam int FIELD_BITS = 5 - K;
    localparam int FIELD_LOW  = 15 - (6 - K) * (5 - K) / 2;

    logic [FIELD_BITS-1:0]  field_i;
    logic [FIELD_BITS-1:0]  field_q;
    logic [FIELD_BITS-1:0]  upper_i;
    logic [FIELD_BITS-1:0]  upper_q;
    logic [FIELD_BITS+7:0]  offset_i;
    logic [FIELD_BITS+7:0]  offset_q;
    logic [FIELD_BITS:0]    weight_i;
    logic [FIELD_BITS:0]    weight_q;

    assign field_i = levels_i_q[s-1][FIELD_LOW +: FIELD_BITS];
    assign field_q = levels_q_q[s-1][FIELD_LOW +: FIELD_BITS];
    assign upper_i = field_i & ~FIELD_BITS'((6'd1 << (3'd6 - mi_q[s-1])) - 6'd1);
    assign upper_q = field_q & ~FIELD_BITS'((6'd1 << (3'd6 - mq_q[s-1])) - 6'd1);

    if (s <= 5) begin : g_carry
      always_ff @(posedge clk) begin
        if (adv) begin
          levels_i_q[s] <= levels_i_q[s-1];
          levels_q_q[s] <= levels_q_q[s-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (adv) begin
        offset_i <= gain_q[s-1] * upper_i;
        offset_q <= gain_q[s-1] * upper_q;
        weight_i <= (FIELD_BITS + 1)'(field_i >> (3'd6 - mi_q[s-1])) + 1'b1;
        weight_q <= (FIELD_BITS + 1)'(field_q >> (3'd6 - mq_q[s-1])) + 1'b1;
      end
    end
  end

  // stages 3 to 7: Tk from T(k-1), and L(k-1)
  for (genvar s = 3; s <= 7; s++) begin : g_metric
    logic [17:0] li_prev;
    logic [17:0] lq_prev;

    if (s == 3) begin : g_first
      assign li_prev = 18'd0;
      assign lq_prev = 18'd0;
    end else begin : g_next
      assign li_prev = li_q[s-1];
      assign lq_prev = lq_q[s-1];
    end

    if (s < 7) begin : g_gain
      always_ff @(posedge clk) begin
        if (adv) begin
          gain_q[s] <= gain_q[s-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (adv) begin
        ti_q[s]   <= next_metric(ti_q[s-1], gain_q[s-1], s - 2);
        tq_q[s]   <= next_metric(tq_q[s-1], gain_q[s-1], s - 2);
        mi_q[s]   <= mi_q[s-1];
        mq_q[s]   <= mq_q[s-1];
        mark_q[s] <= mark_q[s-1];

        li_q[s]               <= li_prev;
        lq_q[s]               <= lq_prev;
        li_q[s][3*(s-3) +: 3] <= max_log(ti_q[s-1], 20'({g_level[s-1].offset_i, 5'd0}),
                                         6'(g_level[s-1].weight_i));
        lq_q[s][3*(s-3) +: 3] <= max_log(tq_q[s-1], 20'({g_level[s-1].offset_q, 5'd0}),
                                         6'(g_level[s-1].weight_q));
      end
    end
  end

  // L5 is the last bit of a 4096-QAM axis, where j is always 0, then I bits
  // ahead of Q bits
  always_comb begin
    li_last        = li_q[7];
    lq_last        = lq_q[7];
    li_last[17:15] = quantize(ti_q[7]);
    lq_last[17:15] = quantize(tq_q[7]);
    li_last        = li_last & ((18'd1 << (3 * mi_q[7])) - 18'd1);
    lq_last        = lq_last & ((18'd1 << (3 * mq_q[7])) - 18'd1);
    packed_llr     = {18'd0, li_last} | ({18'd0, lq_last} << (3 * mi_q[7]));
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  assign ob_push = adv & p_valid_q[7];
  assign ob_pop  = dm_valid & dm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_wr_q   <= 1'b0;
      ob_rd_q   <= 1'b0;
      ob_fill_q <= 2'd0;
    end else begin
      ob_wr_q   <= ob_wr_q ^ ob_push;
      ob_rd_q   <= ob_rd_q ^ ob_pop;
      ob_fill_q <= ob_fill_q + 2'(ob_push) - 2'(ob_pop);
    end
  end

  // count and mark are reset so that the combiner's ready is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_count_q[0] <= 4'd0;
      ob_count_q[1] <= 4'd0;
      ob_mark_q[0]  <= 1'b0;
      ob_mark_q[1]  <= 1'b0;
    end else if (ob_push) begin
      ob_count_q[ob_wr_q] <= {1'b0, mi_q[7]} + {1'b0, mq_q[7]};
      ob_mark_q[ob_wr_q]  <= mark_q[7];
    end
  end

  always_ff @(posedge clk) begin
    if (ob_push) begin
      ob_llr_q[ob_wr_q] <= packed_llr;
    end
  end

  assign dm_valid = ob_fill_q != 2'd0;
  assign dm_count = ob_count_q[ob_rd_q];
  assign dm_llr   = ob_llr_q[ob_rd_q];
  assign dm_mark  = ob_mark_q[ob_rd_q];

  // ---------------------------------------------------------------------------
  // Frame in use
  // ---------------------------------------------------------------------------

  // A frame_done while a newer block mark is still on its way down belongs to
  // the older frame, so it is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      frame_map_q  <= 2'd0;
    end else if (issue & in_mark_q) begin
      frame_open_q <= in_robo_q != 2'd3;
      frame_map_q  <= in_map_q;
    end else if (frame_done & (sq_count_q == 2'd0)) begin
      frame_open_q <= 1'b0;
    end
  end

  assign frame_open = frame_open_q;
  assign frame_map  = frame_map_q;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_drop_q   <= 1'b0;
      stat_refuse_q <= 1'b0;
      stat_symbol_q <= 1'b0;
    end else begin
      stat_drop_q   <= take & ~in_range;
      stat_refuse_q <= take & in_range & car_data[45] & (cfg_robo == 2'd3);
      stat_symbol_q <= take & in_range & car_data[44];
    end
  end

  assign stat_drop   = stat_drop_q;
  assign stat_refuse = stat_refuse_q;
  assign stat_symbol = stat_symbol_q;

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  assign busy = car_valid
              | ~ready_q
              | in_valid_q
              | (fifo_count_q != 3'd0)
              | (|lookup_q)
              | (|p_valid_q)
              | dm_valid
              | frame_done
              | stat_drop_q
              | stat_refuse_q
              | stat_symbol_q;

endmodule
