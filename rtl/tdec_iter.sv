//////////////////////////////////////////////////////////////////////////////
// tdec_iter.sv    Block and half-iteration sequencing of the decoder
//////////////////////////////////////////////////////////////////////////////

module tdec_iter (
  input  logic        clk,
  // rst_n also qualifies the assertions, which sample it at the clock.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        slot_full,
  input  logic [3:0]  slot_info,
  output logic        dec_release,

  input  logic        copy_waiting,
  input  logic        copy_busy,

  input  logic [3:0]  cfg_cap,
  input  logic        cfg_early,
  input  logic [11:0] cfg_p0,
  input  logic [11:0] cfg_q0,
  input  logic [11:0] cfg_q1,
  input  logic [11:0] cfg_q2,
  input  logic [11:0] cfg_q3,

  output logic [11:0] blk_p0,
  output logic [11:0] blk_q0,
  output logic [11:0] blk_q1,
  output logic [11:0] blk_q2,
  output logic [11:0] blk_q3,
  output logic        ilv_flush,
  output logic        nx_perm,
  output logic        nx_zero,
  input  logic        rd_ready,

  output logic        hi_start,
  output logic        hi_perm,
  output logic        hi_uniform,
  output logic        hi_prefetch,

  input  logic        last_next,
  input  logic        agree,

  output logic        blk_done,
  output logic [19:0] blk_status,

  input  logic [3:0]  worker_busy,
  input  logic        nii_busy,
  output logic        decoding,
  output logic        xbar_busy
);

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic [3:0]  cap;
  logic        early;
  logic [3:0]  info;
  logic [4:0]  half;
  logic [9:0]  cycles;
  logic [9:0]  cycles_max;
  logic [9:0]  length;
  logic        stop;
  logic        may_start;
  logic        next_ready;

  // The half-iteration runs from the first channel read, one cycle after
  // hi_start, to the last extrinsic write, one cycle after last_next.
  assign length     = (cycles == 10'h3FF) ? cycles : cycles + 10'd1;
  assign stop       = half + 5'd1 == {cap, 1'b0} || (early && half != 5'd0 && agree);
  assign may_start  = slot_full && !copy_waiting;
  assign next_ready = rd_ready && (half != 5'd1 || !copy_busy);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      cap         <= 4'd1;
      early       <= 1'b0;
      info        <= 4'd0;
      blk_p0      <= 12'd0;
      blk_q0      <= 12'd0;
      blk_q1      <= 12'd0;
      blk_q2      <= 12'd0;
      blk_q3      <= 12'd0;
      ilv_flush   <= 1'b0;
      nx_perm     <= 1'b0;
      nx_zero     <= 1'b1;
      hi_start    <= 1'b0;
      hi_perm     <= 1'b0;
      hi_uniform  <= 1'b1;
      hi_prefetch <= 1'b0;
      half        <= 5'd0;
      cycles      <= 10'd0;
      cycles_max  <= 10'd0;
      blk_done    <= 1'b0;
      dec_release <= 1'b0;
      blk_status  <= 20'd0;
    end else begin
      ilv_flush   <= 1'b0;
      hi_start    <= 1'b0;
      blk_done    <= 1'b0;
      dec_release <= 1'b0;
      if (cycles != 10'h3FF)
        cycles <= cycles + 10'd1;

      case (state)
        IDLE:
          if (may_start) begin
            cap        <= cfg_cap;
            early      <= cfg_early;
            info       <= slot_info;
            blk_p0     <= cfg_p0;
            blk_q0     <= cfg_q0;
            blk_q1     <= cfg_q1;
            blk_q2     <= cfg_q2;
            blk_q3     <= cfg_q3;
            ilv_flush  <= 1'b1;
            nx_perm    <= 1'b0;
            nx_zero    <= 1'b1;
            half       <= 5'd0;
            cycles_max <= 10'd0;
            state      <= WAIT;
          end

        // ilv_flush clears rd_ready at the end of its cycle
        WAIT:
          if (!ilv_flush && next_ready) begin
            hi_start    <= 1'b1;
            hi_perm     <= half[0];
            hi_uniform  <= half < 5'd2;
            hi_prefetch <= half != 5'd0;
            nx_perm     <= !half[0];
            nx_zero     <= 1'b0;
            cycles      <= 10'd0;
            state       <= RUN;
          end

        RUN:
          if (last_next) begin
            if (length > cycles_max)
              cycles_max <= length;
            if (stop) begin
              state <= DONE;
            end else begin
              half  <= half + 5'd1;
              state <= WAIT;
              if (rd_ready && (half != 5'd0 || !copy_busy)) begin
                hi_start    <= 1'b1;
                hi_perm     <= !half[0];
                hi_uniform  <= half == 5'd0;
                hi_prefetch <= 1'b1;
                nx_perm     <= half[0];
                nx_zero     <= 1'b0;
                cycles      <= 10'd0;
                state       <= RUN;
              end
            end
          end

        // the last write lands at the end of this cycle
        DONE: begin
          blk_done    <= 1'b1;
          dec_release <= 1'b1;
          blk_status  <= {half + 5'd1, early && half != 5'd0 && agree, info, cycles_max};
          state       <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

  // first pass of each constituent, copy before half-iteration 1
  always @(posedge clk) begin
    if (rst_n && hi_start && half < 5'd2)
      assert (hi_uniform) else $error("tdec_iter: half-iteration %0d loads boundary metrics from the store", half);
    if (rst_n && hi_start && half == 5'd1)
      assert (!copy_busy) else $error("tdec_iter: half-iteration 1 starts while the output copy runs");
  end

  // ===========================================================================
  // Clock enables
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decoding  <= 1'b0;
      xbar_busy <= 1'b0;
    end else begin
      decoding  <= state != IDLE || may_start || worker_busy != 4'd0;
      xbar_busy <= state != IDLE || may_start || worker_busy != 4'd0 || nii_busy || copy_waiting || copy_busy;
    end

endmodule
