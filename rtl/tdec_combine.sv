//////////////////////////////////////////////////////////////////////////////
// tdec_combine.sv    ROBO combiner and channel deinterleaver
//////////////////////////////////////////////////////////////////////////////

module tdec_combine (
  input  logic        clk,
  input  logic        rst_n,

  // LLRs from the demapper
  input  logic        dm_valid,
  output logic        dm_ready,
  input  logic [3:0]  dm_count,
  input  logic [35:0] dm_llr,
  input  logic        dm_mark,
  input  logic [1:0]  dm_map,
  input  logic [1:0]  dm_rate,
  input  logic [1:0]  dm_robo,
  input  logic [3:0]  dm_fec_count,
  output logic        frame_done,

  // channel buffer fill side
  output logic        fill_wr,
  output logic        fill_add,
  output logic [8:0]  fill_row,
  output logic [63:0] fill_data,
  input  logic        fill_ready,
  input  logic        fill_slot_free,
  output logic        fill_done,
  output logic [3:0]  fill_info,

  output logic        stat_abandon,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam logic [8:0] INFO_ROWS   = 9'd260;
  localparam logic [8:0] INFO_LAST   = 9'd259;
  localparam logic [8:0] INFO_STEP   = 9'd97;
  localparam logic [6:0] PARITY_ROWS = 7'd104;
  localparam logic [8:0] PARITY_LAST = 9'd207;
  localparam logic [6:0] PARITY_STEP = 7'd37;
  localparam logic [8:0] Y1_BASE     = 9'd260;
  localparam logic [8:0] Y2_BASE     = 9'd364;

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    WAIT_SLOT = 2'd1,
    FILL      = 2'd2,
    CLOSE     = 2'd3
  } state_t;

  state_t      state_q;

  logic [1:0]  rate_q;
  logic [1:0]  robo_q;
  logic [1:0]  map_q;
  logic [1:0]  copy_last_q;
  logic [3:0]  fec_left_q;

  logic        parity_q;
  logic [8:0]  row_count_q;
  logic [8:0]  info_row_q;
  logic [6:0]  parity_row_q;
  logic [2:0]  group_q;
  logic [1:0]  copy_q;
  logic        started_q;

  logic [2:0]  stage_q [16];
  logic [3:0]  head_q;
  logic [4:0]  count_q;
  logic [3:0]  tail;
  logic [3:0]  offset [16];

  logic        fill_wr_q;
  logic        fill_add_q;
  logic [8:0]  fill_row_q;
  logic [2:0]  lane_q [2][10];
  logic        fill_done_q;
  logic [3:0]  fill_info_q;
  logic        frame_done_q;
  logic        abandon_q;

  logic [2:0]  phase;
  logic        keep;
  logic        have;
  logic        write_stall;
  logic        go;
  logic        consume;
  logic        last_group;
  logic        row_end;
  logic        copy_end;
  logic        block_end;
  logic        starved;
  logic        room;
  logic        accept;
  logic        take_mark;
  logic        enqueue;
  logic        close;
  logic        frame_end;
  logic [8:0]  row_addr;
  logic [8:0]  info_next;
  logic [6:0]  parity_next;
  logic [2:0]  value [4];

  // ---------------------------------------------------------------------------
  // Puncturing
  // ---------------------------------------------------------------------------

  // offsets 5R + g of all four sub-blocks share j mod 8
  assign phase = 3'(parity_row_q[2:0] * 3'd5) + group_q;

  always_comb begin
    case (rate_q)
      2'd1:    keep = row_count_q[0] ? (phase == 3'd1 || phase == 3'd5)
                                     : (phase == 3'd0 || phase == 3'd3 || phase == 3'd6);
      2'd2:    keep = row_count_q[0] ? (phase == 3'd4) : (phase == 3'd0);
      default: keep = 1'b1;
    endcase
    if (!parity_q) begin
      keep = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group step
  // ---------------------------------------------------------------------------

  assign have        = count_q >= 5'd4;
  assign write_stall = fill_wr_q & ~fill_ready;
  assign go          = (state_q == FILL) & ~write_stall & (~keep | have);
  assign consume     = go & keep;
  assign last_group  = parity_q ? (group_q == 3'd4) : (group_q == 3'd3);
  assign row_end     = go & last_group;
  assign copy_end    = row_end & parity_q & (row_count_q == PARITY_LAST);
  assign block_end   = copy_end & (copy_q == copy_last_q);

  assign row_addr    = parity_q ? ((row_count_q[0] ? Y2_BASE : Y1_BASE) + {2'd0, parity_row_q})
                                : info_row_q;
  assign info_next   = (info_row_q >= INFO_ROWS - INFO_STEP)
                     ? info_row_q - (INFO_ROWS - INFO_STEP)
                     : info_row_q + INFO_STEP;
  assign parity_next = (parity_row_q >= PARITY_ROWS - PARITY_STEP)
                     ? parity_row_q - (PARITY_ROWS - PARITY_STEP)
                     : parity_row_q + PARITY_STEP;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      value[s] = keep ? stage_q[4'(head_q + 4'(s))] : 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Input and block marks
  // ---------------------------------------------------------------------------

  // A block mark waits until the LLRs before it are used or can no longer
  // be, so that it abandons a FEC block only when the block is incomplete.
  assign starved   = (state_q == IDLE)
                   | (state_q == WAIT_SLOT)
                   | ((state_q == FILL) & keep & ~have);
  assign room      = (5'd16 - count_q) >= {1'b0, dm_count};
  assign dm_ready  = dm_mark ? starved : ((state_q == IDLE) | room);
  assign accept    = dm_valid & dm_ready;
  assign take_mark = accept & dm_mark;
  assign enqueue   = accept & (dm_mark ? (dm_robo != 2'd3) : (state_q != IDLE));
  assign close     = (state_q == CLOSE) & (~fill_wr_q | fill_ready);
  assign frame_end = close & (fec_left_q == 4'd1);

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------

  // entry e takes LLR e - tail of the incoming carrier
  assign tail = head_q + count_q[3:0];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      offset[e] = 4'(e) - tail;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (enqueue && offset[e] < dm_count) begin
        stage_q[e] <= dm_llr[3*offset[e] +: 3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= 4'd0;
      count_q <= 5'd0;
    end else if (take_mark) begin
      head_q  <= tail;
      count_q <= enqueue ? {1'b0, dm_count} : 5'd0;
    end else if (frame_end) begin
      head_q  <= tail;
      count_q <= 5'd0;
    end else begin
      head_q  <= head_q + (consume ? 4'd4 : 4'd0);
      count_q <= count_q - (consume ? 5'd4 : 5'd0) + (enqueue ? {1'b0, dm_count} : 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      rate_q       <= 2'd0;
      robo_q       <= 2'd0;
      map_q        <= 2'd0;
      copy_last_q  <= 2'd0;
      fec_left_q   <= 4'd0;
      parity_q     <= 1'b0;
      row_count_q  <= 9'd0;
      info_row_q   <= 9'd0;
      parity_row_q <= 7'd0;
      group_q      <= 3'd0;
      copy_q       <= 2'd0;
      started_q    <= 1'b0;
    end else if (take_mark) begin
      if (dm_robo == 2'd3) begin
        state_q    <= IDLE;
      end else begin
        state_q    <= WAIT_SLOT;
      end
      rate_q       <= (dm_robo == 2'd0) ? dm_rate : 2'd0;
      robo_q       <= dm_robo;
      map_q        <= dm_map;
      copy_last_q  <= (dm_robo == 2'd1) ? 2'd1 : (dm_robo == 2'd2) ? 2'd3 : 2'd0;
      fec_left_q   <= dm_fec_count;
      parity_q     <= 1'b0;
      row_count_q  <= 9'd0;
      info_row_q   <= 9'd0;
      parity_row_q <= 7'd0;
      group_q      <= 3'd0;
      copy_q       <= 2'd0;
      started_q    <= 1'b0;
    end else begin
      // state
      case (state_q)
        WAIT_SLOT: begin
          if (fill_slot_free) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (block_end) begin
            state_q <= CLOSE;
          end
        end
        CLOSE: begin
          if (close && fec_left_q == 4'd1) begin
            state_q    <= IDLE;
            fec_left_q <= 4'd0;
          end else if (close) begin
            state_q    <= WAIT_SLOT;
            fec_left_q <= fec_left_q - 4'd1;
          end
        end
        default: begin
        end
      endcase

      // block progress
      if (block_end) begin
        started_q <= 1'b0;
      end else if (consume) begin
        started_q <= 1'b1;
      end

      // row pair and group
      if (go) begin
        group_q <= last_group ? 3'd0 : group_q + 3'd1;
      end

      if (row_end && !parity_q) begin
        if (row_count_q == INFO_LAST) begin
          parity_q     <= 1'b1;
          row_count_q  <= 9'd0;
          parity_row_q <= 7'd0;
        end else begin
          row_count_q  <= row_count_q + 9'd1;
          info_row_q   <= info_next;
        end
      end

      if (row_end && parity_q) begin
        if (row_count_q == PARITY_LAST) begin
          parity_q     <= 1'b0;
          row_count_q  <= 9'd0;
          info_row_q   <= 9'd0;
          copy_q       <= block_end ? 2'd0 : copy_q + 2'd1;
        end else begin
          row_count_q  <= row_count_q + 9'd1;
          if (row_count_q[0]) begin
            parity_row_q <= parity_next;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row pair
  // ---------------------------------------------------------------------------

  // Lane l of a macro holds bits 3l + 2 to 3l. Information rows use lanes 0
  // to 7 and clear 8 and 9 in their first group.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    for (genvar l = 0; l < 10; l++) begin : g_lane
      localparam logic [2:0] INFO_GROUP    = 3'(2 * (l / 4) + (l % 2));
      localparam int         INFO_SOURCE   = 2 * m + (l / 2) % 2;
      localparam logic [2:0] PARITY_GROUP  = 3'(l / 2);
      localparam int         PARITY_SOURCE = 2 * m + l % 2;

      always_ff @(posedge clk) begin
        if (go) begin
          if (parity_q) begin
            if (group_q == PARITY_GROUP) begin
              lane_q[m][l] <= value[PARITY_SOURCE];
            end
          end else if (l >= 8) begin
            if (group_q == 3'd0) begin
              lane_q[m][l] <= 3'd0;
            end
          end else if (group_q == INFO_GROUP) begin
            lane_q[m][l] <= value[INFO_SOURCE];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wr_q <= 1'b0;
    end else if (row_end) begin
      fill_wr_q <= 1'b1;
    end else if (fill_ready || take_mark) begin
      fill_wr_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      fill_add_q <= copy_q != 2'd0;
      fill_row_q <= row_addr;
    end
  end

  assign fill_wr   = fill_wr_q;
  assign fill_add  = fill_add_q;
  assign fill_row  = fill_row_q;

  always_comb begin
    fill_data = 64'd0;
    for (int m = 0; m < 2; m++) begin
      for (int l = 0; l < 10; l++) begin
        fill_data[32*m + 3*l +: 3] = lane_q[m][l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block and frame events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done_q  <= 1'b0;
      fill_info_q  <= 4'd0;
      frame_done_q <= 1'b0;
      abandon_q    <= 1'b0;
    end else begin
      fill_done_q  <= close;
      frame_done_q <= frame_end;
      abandon_q    <= take_mark & ((state_q == WAIT_SLOT) | (state_q == FILL))
                    & (started_q | (count_q != 5'd0));
      if (close) begin
        fill_info_q <= {fec_left_q == 4'd1, robo_q != 2'd0, map_q};
      end
    end
  end

  assign fill_done    = fill_done_q;
  assign fill_info    = fill_info_q;
  assign frame_done   = frame_done_q;
  assign stat_abandon = abandon_q;

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  assign busy = accept
              | go
              | (state_q == CLOSE)
              | ((state_q == WAIT_SLOT) & fill_slot_free)
              | fill_wr_q
              | fill_done_q
              | frame_done_q
              | abandon_q;

endmodule
