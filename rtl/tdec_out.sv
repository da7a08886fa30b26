//////////////////////////////////////////////////////////////////////////////
// tdec_out.sv    Hard-decision copy and output stream
//////////////////////////////////////////////////////////////////////////////

module tdec_out (
  input  logic        clk,
  // Flops that drive macro controls take rst_n as a synchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic        clock_enable,

  // decoded block
  input  logic        blk_done,
  input  logic [19:0] blk_status,
  output logic        status_valid,
  output logic [31:0] status_word,

  // copy from the extrinsic banks
  output logic        copy_waiting,
  output logic        copy_busy,
  output logic        copy_rd,
  output logic [8:0]  copy_row,
  input  logic [15:0] copy_hd,

  // extrinsic writes, checked against the copy
  input  logic        ext_p0_en,
  input  logic        ext_p0_we,
  input  logic [8:0]  ext_p0_addr,

  // output buffer in u_bnd
  output logic        ob_req,
  output logic        ob_we,
  output logic [8:0]  ob_row,
  output logic [31:0] ob_wdata,
  output logic [3:0]  ob_wmask,
  input  logic        ob_gnt,
  input  logic [31:0] ob_rdata,

  // output stream
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready
);

  localparam int          ROWS        = 260;
  localparam int          WORDS       = 130;
  localparam logic [8:0]  BUFFER_BASE = 9'd360;
  localparam int          FIFO_DEPTH  = 2;
  localparam int          POINTER     = $clog2(FIFO_DEPTH);
  localparam int          COUNT       = $clog2(FIFO_DEPTH + 1);

  // first word of each sub-block (sub-block b starts at byte 130 b)
  localparam logic [31:0] BASE_WORDS  = {8'd97, 8'd65, 8'd32, 8'd0};

  // ===========================================================================
  // Status word
  // ===========================================================================

  // blk_status fields
  logic [7:0]  sequence_count;
  logic [4:0]  half_iterations;
  logic        early_stop;
  logic        phy_last;
  logic        robo;
  logic [1:0]  block_map;
  logic [9:0]  halfiter_max;

  assign half_iterations = blk_status[19:15];
  assign early_stop      = blk_status[14];
  assign phy_last        = blk_status[13];
  assign robo            = blk_status[12];
  assign block_map       = blk_status[11:10];
  assign halfiter_max    = blk_status[9:0];

  // The sequence number counts the block itself, so the first block after
  // a core reset carries 1, as BLOCKS does after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
      status_valid   <= 1'b0;
      status_word    <= '0;
    end else begin
      status_valid <= blk_done;
      if (blk_done) begin
        sequence_count <= sequence_count + 8'd1;
        status_word    <= {4'b0000, block_map, halfiter_max, sequence_count + 8'd1,
                           robo, phy_last, early_stop, half_iterations};
      end
    end
  end

  // ===========================================================================
  // Copy
  // ===========================================================================

  logic        waiting;
  logic        reading;
  logic        copy_start;
  logic        copy_done;
  logic [8:0]  read_row;
  logic        hd_stage1;
  logic        hd_stage2;
  logic [8:0]  arrive_row;
  logic        even_complete;
  logic        odd_complete;
  logic        even_room;
  logic        odd_room;
  logic        issue_row;

  logic [31:0] assembly   [4];
  logic [31:0] word_data  [4];
  logic [7:0]  word_index [4];
  logic [3:0]  word_valid;
  logic [3:0]  word_granted;
  logic        write_pending;

  // A finished block waits while the buffer still holds unread words.
  // copy_waiting already covers the blk_done cycle, so iteration control
  // never sees a cycle with neither flag.
  assign copy_start   = (waiting || blk_done) && !copy_busy && !reading;
  assign copy_waiting = waiting || blk_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting   <= 1'b0;
      copy_busy <= 1'b0;
    end else begin
      waiting <= (waiting || blk_done) && !copy_start;
      if (copy_start) begin
        copy_busy <= 1'b1;
      end else if (copy_done) begin
        copy_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------------

  // Even sub-blocks start on a word, odd ones on byte lane 2. A word of an
  // even bank is complete after rows 8 w + 7 and a word of an odd bank after
  // rows 8 w + 3, and row 259 ends all four. A row is read only when the
  // banks it completes have their word register free, so the arriving word
  // always has room.
  function automatic logic ends_even(input logic [8:0] row);
    return row[2:0] == 3'd7 || row == 9'(ROWS - 1);
  endfunction

  function automatic logic ends_odd(input logic [2:0] row_low);
    return row_low == 3'd3;
  endfunction

  assign even_room = !(word_valid[0] || word_valid[2]);
  assign odd_room  = !(word_valid[1] || word_valid[3]);
  assign issue_row = copy_busy && read_row != 9'(ROWS)
                     && (even_room || !ends_even(read_row))
                     && (odd_room || !ends_odd(read_row[2:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
    end else if (copy_start) begin
      read_row <= '0;
    end else if (issue_row) begin
      read_row <= read_row + 9'd1;
    end
  end

  // Row address and strobe reach the extrinsic macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_rd  <= 1'b0;
      copy_row <= '0;
    end else begin
      copy_rd  <= issue_row;
      copy_row <= read_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_stage1  <= 1'b0;
      hd_stage2  <= 1'b0;
      arrive_row <= '0;
    end else begin
      hd_stage1 <= copy_rd;
      hd_stage2 <= hd_stage1;
      if (copy_start) begin
        arrive_row <= '0;
      end else if (hd_stage2) begin
        arrive_row <= arrive_row + 9'd1;
      end
    end
  end

  assign even_complete = hd_stage2 && ends_even(arrive_row);
  assign odd_complete  = hd_stage2 && ends_odd(arrive_row[2:0]);

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic [31:0] shifted;
    logic        complete;
    logic        last_half;

    // nibbles enter at the top, so the earliest row ends in the lowest lane
    assign shifted   = {copy_hd[4*b+:4], assembly[b][31:4]};
    assign complete  = (b % 2 == 0) ? even_complete : odd_complete;
    assign last_half = (b % 2 == 0) && arrive_row == 9'(ROWS - 1);

    always_ff @(posedge clk) begin
      if (hd_stage2) begin
        assembly[b] <= shifted;
      end
    end

    // The last word of an even bank holds four rows in lanes 0 and 1.
    always_ff @(posedge clk) begin
      if (complete) begin
        word_data[b]  <= last_half ? {shifted[31:16], shifted[31:16]} : shifted;
        word_index[b] <= BASE_WORDS[8*b+:8] + 8'((arrive_row + 9'(4 * (b % 2))) >> 3);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[b] <= 1'b0;
      end else if (complete) begin
        word_valid[b] <= 1'b1;
      end else if (word_granted[b]) begin
        word_valid[b] <= 1'b0;
      end
    end

  end

  assign write_pending = ob_req && ob_we;
  assign copy_done     = copy_busy && read_row == 9'(ROWS) && !copy_rd && !hd_stage1 && !hd_stage2
                         && word_valid == 4'b0000 && !write_pending;

  // Rows below read_row have been read, the one on copy_rd only in this
  // cycle, so a write to it now would meet the read. A waiting copy has
  // read nothing.
  always @(posedge clk)
    if (rst_n && ext_p0_en && ext_p0_we && (copy_waiting || copy_busy))
      assert (!copy_waiting && ext_p0_addr < read_row && !(copy_rd && copy_row == ext_p0_addr))
        else $error("tdec_out: extrinsic row %0d written before the output copy read it", ext_p0_addr);

  // ===========================================================================
  // Output buffer port
  // ===========================================================================

  logic [1:0]       write_bank;
  logic [3:0]       write_candidates;
  logic             write_found;
  logic [1:0]       write_pick;
  logic [7:0]       pick_index;
  logic [3:0]       pick_mask;
  logic             ob_free;
  logic [7:0]       read_item;
  logic             read_load;
  logic             token_issue;
  logic [COUNT-1:0] credit;
  logic             credit_free;
  logic             fifo_pop;
  logic [31:0]      read_status;

  assign ob_free     = !ob_req || ob_gnt;
  assign credit_free = credit != COUNT'(FIFO_DEPTH);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_granted[b] = ob_req && ob_gnt && ob_we && write_bank == 2'(b);
    end
  end

  assign write_candidates = word_valid & ~word_granted;

  always_comb begin
    write_found = 1'b0;
    write_pick  = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (write_candidates[b]) begin
        write_found = 1'b1;
        write_pick  = 2'(b);
      end
    end
  end

  // Lanes 2 and 3 of words 32 and 97 belong to the odd bank, lanes 0 and 1
  // to the even one.
  assign pick_index = word_index[write_pick];
  assign pick_mask  = pick_index != 8'd32 && pick_index != 8'd97 ? 4'b1111
                    : write_pick[0] ? 4'b1100 : 4'b0011;

  assign read_load   = ob_free && !write_found && reading && read_item != 8'(WORDS) && credit_free;
  assign token_issue = reading && read_item == 8'(WORDS) && !ob_req && credit_free;

  // Strobe, write flag, row and mask reach the u_bnd macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_req     <= 1'b0;
      ob_we      <= 1'b0;
      ob_row     <= '0;
      ob_wmask   <= '0;
      write_bank <= '0;
    end else if (ob_free) begin
      if (write_found) begin
        ob_req     <= 1'b1;
        ob_we      <= 1'b1;
        ob_row     <= BUFFER_BASE + 9'(pick_index);
        ob_wmask   <= pick_mask;
        write_bank <= write_pick;
      end else if (read_load) begin
        ob_req   <= 1'b1;
        ob_we    <= 1'b0;
        ob_row   <= BUFFER_BASE + 9'(read_item);
        ob_wmask <= 4'b0000;
      end else begin
        ob_req <= 1'b0;
        ob_we  <= 1'b0;
      end
    end
  end

  assign ob_wdata = word_data[write_bank];

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------

  // Every word read, and the status word after word 129, holds a credit from
  // the cycle it is requested until it leaves the FIFO, so returning data
  // always has room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_item   <= '0;
      read_status <= '0;
      credit      <= '0;
    end else begin
      if (copy_done) begin
        reading     <= 1'b1;
        read_item   <= '0;
        read_status <= status_word;
      end else if (token_issue) begin
        reading <= 1'b0;
      end else if (read_load) begin
        read_item <= read_item + 8'd1;
      end
      credit <= credit + COUNT'(read_load || token_issue) - COUNT'(fifo_pop);
    end
  end

  logic        return_stage1;
  logic        return_stage2;
  logic        token_stage1;
  logic        token_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_stage1 <= 1'b0;
      return_stage2 <= 1'b0;
      token_stage1  <= 1'b0;
      token_stage2  <= 1'b0;
    end else begin
      return_stage1 <= (ob_req && ob_gnt && !ob_we) || token_issue;
      return_stage2 <= return_stage1;
      token_stage1  <= token_issue;
      token_stage2  <= token_stage1;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [32:0]        fifo_mem [FIFO_DEPTH];
  logic [POINTER-1:0] fifo_write;
  logic [POINTER-1:0] fifo_read;
  logic [COUNT-1:0]   fifo_count;
  logic               skid_valid;
  logic [31:0]        skid_data;
  logic               skid_last;

  always_ff @(posedge clk) begin
    if (return_stage2) begin
      fifo_mem[fifo_write] <= token_stage2 ? {1'b1, read_status} : {1'b0, ob_rdata};
    end
  end

  assign fifo_pop = fifo_count != '0 && !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (return_stage2) begin
        fifo_write <= fifo_write + POINTER'(1);
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + POINTER'(1);
      end
      fifo_count <= fifo_count + COUNT'(return_stage2) - COUNT'(fifo_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // dec_ready only enables registers, so no path runs from port to port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_data   <= '0;
      dec_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!dec_valid || dec_ready) begin
      if (skid_valid) begin
        dec_valid  <= 1'b1;
        dec_data   <= skid_data;
        dec_last   <= skid_last;
        skid_valid <= 1'b0;
      end else if (fifo_pop) begin
        dec_valid <= 1'b1;
        dec_data  <= fifo_mem[fifo_read][31:0];
        dec_last  <= fifo_mem[fifo_read][32];
      end else begin
        dec_valid <= 1'b0;
      end
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && dec_valid && !dec_ready) begin
      skid_data <= fifo_mem[fifo_read][31:0];
      skid_last <= fifo_mem[fifo_read][32];
    end
  end

  // ===========================================================================
  // Clock request
  // ===========================================================================

  assign clock_enable = blk_done || waiting || copy_busy || reading || copy_rd || hd_stage1 || hd_stage2
                        || ob_req || return_stage1 || return_stage2 || credit != '0
                        || dec_valid || skid_valid || status_valid;

endmodule
