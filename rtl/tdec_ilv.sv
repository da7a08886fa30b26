//////////////////////////////////////////////////////////////////////////////
// tdec_ilv.sv    Natural and permuted address streams of the decoder
//////////////////////////////////////////////////////////////////////////////

module tdec_ilv #(
  parameter int WINDOW = 12
) (
  input  logic        clk,
  // rst_n also qualifies the assertions, which sample it at the clock.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic [11:0] blk_p0,
  input  logic [11:0] blk_q0,
  input  logic [11:0] blk_q1,
  input  logic [11:0] blk_q2,
  input  logic [11:0] blk_q3,
  input  logic        ilv_flush,
  input  logic        nx_perm,
  input  logic        nx_zero,
  input  logic        hi_start,

  output logic        rd_ready,
  output logic        rd_run,
  output logic [9:0]  rd_pos,
  output logic [1:0]  rd_sub,
  output logic [9:0]  rd_off,
  output logic        rd_swap,
  output logic        rd_step3,
  output logic        rd_perm,
  output logic        rd_zero,
  output logic [6:0]  rd_par_row,
  output logic [2:0]  rd_par_sel,

  input  logic        bwd_valid,
  input  logic        bwd_first,
  input  logic [9:0]  bwd_pos,

  output logic        wr_valid,
  output logic [9:0]  wr_pos,
  output logic [1:0]  wr_sub,
  output logic [9:0]  wr_off,
  output logic        wr_swap,
  output logic        wr_step3,
  output logic        wr_zero
);

  // ===========================================================================
  // Arithmetic modulo N
  // ===========================================================================

  localparam int SUB = 520;
  localparam int N   = 2080;

  function automatic logic [11:0] add_mod(logic [11:0] x, logic [11:0] y);
    logic [12:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    return (sum >= 13'(N)) ? 12'(sum - 13'(N)) : sum[11:0];
  endfunction

  function automatic logic [11:0] sub_mod(logic [11:0] x, logic [11:0] y);
    return (x >= y) ? x - y : x + 12'(N) - y;
  endfunction

  function automatic logic [11:0] pick_q(logic [1:0] r, logic [11:0] q0, logic [11:0] q1,
                                         logic [11:0] q2, logic [11:0] q3);
    case (r)
      2'd0:    return q0;
      2'd1:    return q1;
      2'd2:    return q2;
      default: return q3;
    endcase
  endfunction

  // sub-block and offset of a symbol index
  function automatic logic [11:0] split(logic [11:0] index);
    if (index >= 12'(3 * SUB))
      return {2'd3, 10'(index - 12'(3 * SUB))};
    if (index >= 12'(2 * SUB))
      return {2'd2, 10'(index - 12'(2 * SUB))};
    if (index >= 12'(SUB))
      return {2'd1, 10'(index - 12'(SUB))};
    return {2'd0, index[9:0]};
  endfunction

  // ===========================================================================
  // Read stream settings
  // ===========================================================================

  logic perm;
  logic zero;
  logic step3;
  logic restart;
  logic take;
  logic last_taken;

  assign take       = rd_ready && (hi_start || rd_run);
  assign last_taken = take && rd_pos == 10'(SUB - 1);
  assign restart    = ilv_flush || last_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      perm   <= 1'b0;
      zero   <= 1'b1;
      step3  <= 1'b0;
      rd_run <= 1'b0;
    end else begin
      if (restart) begin
        perm  <= nx_perm;
        zero  <= nx_zero;
        step3 <= nx_perm && blk_p0[1];
      end
      if (restart)
        rd_run <= 1'b0;
      else if (take)
        rd_run <= 1'b1;
    end

  // ===========================================================================
  // Read stream: position counters and P0 j mod N
  // ===========================================================================

  logic [9:0]  next_pos;
  logic [11:0] next_product;
  logic [6:0]  next_fifth;
  logic [2:0]  next_rest;
  logic [4:0]  next_in_window;
  logic        index_valid;
  logic [9:0]  index_pos;
  logic [11:0] index;
  logic [6:0]  index_fifth;
  logic [2:0]  index_rest;
  logic        advance_out;
  logic        advance_index;
  logic        window_end;

  assign advance_out   = !rd_ready || take;
  assign advance_index = !index_valid || advance_out;
  assign window_end    = next_in_window == 5'(WINDOW - 1) || next_pos == 10'(SUB - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_pos       <= 10'd0;
      next_product   <= 12'd0;
      next_fifth     <= 7'd0;
      next_rest      <= 3'd0;
      next_in_window <= 5'd0;
      index_valid    <= 1'b0;
      index_pos      <= 10'd0;
      index          <= 12'd0;
      index_fifth    <= 7'd0;
      index_rest     <= 3'd0;
    end else if (restart) begin
      next_pos       <= 10'd0;
      next_product   <= 12'd0;
      next_fifth     <= 7'd0;
      next_rest      <= 3'd0;
      next_in_window <= 5'd0;
      index_valid    <= 1'b0;
    end else if (advance_index) begin
      index_valid <= next_pos != 10'(SUB);
      index_pos   <= next_pos;
      index       <= perm ? add_mod(next_product, pick_q(next_pos[1:0], blk_q0, blk_q1, blk_q2, blk_q3))
                          : {2'd0, next_pos};
      index_fifth <= next_fifth;
      index_rest  <= next_rest;
      if (next_pos != 10'(SUB)) begin
        next_pos       <= next_pos + 10'd1;
        next_product   <= add_mod(next_product, blk_p0);
        next_in_window <= window_end ? 5'd0 : next_in_window + 5'd1;
        if (next_rest == 3'd4) begin
          next_rest  <= 3'd0;
          next_fifth <= next_fifth + 7'd1;
        end else begin
          next_rest <= next_rest + 3'd1;
        end
      end
    end

  // ===========================================================================
  // Read stream output
  // ===========================================================================

  logic [11:0] index_split;

  assign index_split = split(index);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ready   <= 1'b0;
      rd_pos     <= 10'd0;
      rd_sub     <= 2'd0;
      rd_off     <= 10'd0;
      rd_swap    <= 1'b0;
      rd_step3   <= 1'b0;
      rd_perm    <= 1'b0;
      rd_zero    <= 1'b0;
      rd_par_row <= 7'd0;
      rd_par_sel <= 3'd0;
    end else if (restart) begin
      rd_ready <= 1'b0;
    end else if (advance_out) begin
      rd_ready   <= index_valid;
      rd_pos     <= index_pos;
      rd_sub     <= index_split[11:10];
      rd_off     <= index_split[9:0];
      rd_swap    <= perm && index_pos[0];
      rd_step3   <= step3;
      rd_perm    <= perm;
      rd_zero    <= zero;
      rd_par_row <= index_fifth;
      rd_par_sel <= index_rest;
    end

  // ===========================================================================
  // Window ends for the write stream
  // ===========================================================================

  // The backward pass writes each window from its end downwards, so P0 j mod N
  // at every window end is kept for the write stream, which counts down from it.
  logic [11:0]      end_product [2];
  logic [1:0]       end_count;
  logic             end_rd_ptr;
  logic             end_wr_ptr;
  logic             end_push;
  logic             end_pop;

  assign end_push = advance_index && !restart && next_pos != 10'(SUB) && window_end;
  assign end_pop  = bwd_valid && bwd_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end_count  <= 2'd0;
      end_rd_ptr <= 1'b0;
      end_wr_ptr <= 1'b0;
    end else if (ilv_flush) begin
      end_count  <= 2'd0;
      end_rd_ptr <= 1'b0;
      end_wr_ptr <= 1'b0;
    end else begin
      end_count <= end_count + 2'(end_push) - 2'(end_pop);
      if (end_push)
        end_wr_ptr <= !end_wr_ptr;
      if (end_pop)
        end_rd_ptr <= !end_rd_ptr;
    end

  always_ff @(posedge clk)
    if (end_push)
      end_product[end_wr_ptr] <= next_product;

  always @(posedge clk) begin
    if (rst_n && end_push && !end_pop)
      assert (end_count != 2'd2) else $error("tdec_ilv: window end queue overflow");
    if (rst_n && end_pop)
      assert (end_count != 2'd0) else $error("tdec_ilv: window end queue empty");
  end

  // ===========================================================================
  // Write stream
  // ===========================================================================

  // The write stream takes the settings of the read stream at the top of
  // window 0, long before the read stream restarts for the next half-iteration.
  logic        wr_perm;
  logic        wr_zero_set;
  logic        wr_step3_set;
  logic        back_valid;
  logic [9:0]  back_pos;
  logic [11:0] back_product;
  logic        back_index_valid;
  logic [9:0]  back_index_pos;
  logic [11:0] back_index;
  logic [11:0] back_split;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_perm      <= 1'b0;
      wr_zero_set  <= 1'b0;
      wr_step3_set <= 1'b0;
    end else if (bwd_valid && bwd_first && bwd_pos == 10'(WINDOW - 1)) begin
      wr_perm      <= perm;
      wr_zero_set  <= zero;
      wr_step3_set <= step3;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      back_valid       <= 1'b0;
      back_pos         <= 10'd0;
      back_product     <= 12'd0;
      back_index_valid <= 1'b0;
      back_index_pos   <= 10'd0;
      back_index       <= 12'd0;
    end else begin
      back_valid <= bwd_valid;
      if (bwd_valid) begin
        back_pos     <= bwd_pos;
        back_product <= bwd_first ? end_product[end_rd_ptr] : sub_mod(back_product, blk_p0);
      end
      back_index_valid <= back_valid;
      if (back_valid) begin
        back_index_pos <= back_pos;
        back_index     <= wr_perm ? add_mod(back_product, pick_q(back_pos[1:0], blk_q0, blk_q1, blk_q2, blk_q3))
                                  : {2'd0, back_pos};
      end
    end

  assign back_split = split(back_index);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_pos   <= 10'd0;
      wr_sub   <= 2'd0;
      wr_off   <= 10'd0;
      wr_swap  <= 1'b0;
      wr_step3 <= 1'b0;
      wr_zero  <= 1'b0;
    end else begin
      wr_valid <= back_index_valid;
      if (back_index_valid) begin
        wr_pos   <= back_index_pos;
        wr_sub   <= back_split[11:10];
        wr_off   <= back_split[9:0];
        wr_swap  <= wr_perm && back_index_pos[0];
        wr_step3 <= wr_step3_set;
        wr_zero  <= wr_zero_set;
      end
    end

endmodule
