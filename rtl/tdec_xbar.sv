//////////////////////////////////////////////////////////////////////////////
// tdec_xbar.sv    Channel and extrinsic crossbar of the four workers
//////////////////////////////////////////////////////////////////////////////

module tdec_xbar (
  input  logic             clk,
  // Flops that drive macro controls take rst_n as a synchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic             hi_start,

  input  logic             rd_ready,
  input  logic             rd_run,
  input  logic [1:0]       rd_sub,
  input  logic [9:0]       rd_off,
  input  logic             rd_swap,
  input  logic             rd_step3,
  input  logic             rd_perm,
  input  logic             rd_zero,
  input  logic [6:0]       rd_par_row,
  input  logic [2:0]       rd_par_sel,

  output logic             sys_rd,
  output logic [8:0]       sys_row,
  output logic             par_rd,
  output logic [8:0]       par_row,
  input  logic [63:0]      sys_data,
  input  logic [63:0]      par_data,

  output logic             ext_p1_en,
  output logic [8:0]       ext_p1_addr,
  output logic [3:0]       ext_p1_need,
  input  logic [3:0][31:0] ext_p1_rdata,
  output logic             ext_p0_en,
  output logic             ext_p0_we,
  output logic [3:0]       ext_p0_wmask,
  output logic [8:0]       ext_p0_addr,
  output logic [3:0][31:0] ext_p0_wdata,

  input  logic             copy_rd,
  input  logic [8:0]       copy_row,
  output logic [15:0]      copy_hd,

  output logic             w_valid,
  output logic [3:0][2:0]  w_la,
  output logic [3:0][2:0]  w_lb,
  output logic [3:0][2:0]  w_ly,
  output logic [3:0][6:0]  w_ea,
  output logic [3:0][6:0]  w_eb,
  output logic [3:0]       w_ha,
  output logic [3:0]       w_hb,

  input  logic             wr_valid,
  input  logic [9:0]       wr_pos,
  input  logic [1:0]       wr_sub,
  input  logic [9:0]       wr_off,
  input  logic             wr_swap,
  input  logic             wr_step3,
  input  logic             wr_zero,

  input  logic             hd_valid,
  input  logic             hd_last,
  input  logic [3:0]       hd_same,
  input  logic             out_valid,
  input  logic [9:0]       out_pos,
  input  logic [3:0][6:0]  out_ea,
  input  logic [3:0]       out_ha,
  input  logic [3:0][6:0]  out_eb,
  input  logic [3:0]       out_hb,

  output logic             last_next,
  output logic             agree
);

  // sub-block of worker k: (s + P0 k) mod 4, and the worker of bank b
  function automatic logic [1:0] sub_of(logic [1:0] sub, logic step3, logic [1:0] k);
    return step3 ? sub - k : sub + k;
  endfunction

  function automatic logic [1:0] worker_of(logic [1:0] sub, logic step3, logic [1:0] b);
    return step3 ? sub - b : b - sub;
  endfunction

  // ===========================================================================
  // Read addresses
  // ===========================================================================

  // These registers drive macro controls, so they take a synchronous reset.
  logic       take;
  logic       ext_rd_q;
  logic [8:0] ext_row_q;
  logic [3:0] ext_need_q;

  assign take = rd_ready && (hi_start || rd_run);

  always_ff @(posedge clk)
    if (!rst_n) begin
      sys_rd     <= 1'b0;
      sys_row    <= 9'd0;
      par_rd     <= 1'b0;
      par_row    <= 9'd0;
      ext_rd_q   <= 1'b0;
      ext_row_q  <= 9'd0;
      ext_need_q <= 4'd0;
    end else begin
      sys_rd     <= take;
      par_rd     <= take;
      ext_rd_q   <= take && !rd_zero;
      if (take) begin
        sys_row    <= 9'(rd_off[9:1]);
        par_row    <= (rd_perm ? 9'd364 : 9'd260) + 9'(rd_par_row);
        ext_row_q  <= 9'(rd_off[9:1]);
        ext_need_q <= rd_off[0] ? 4'b1100 : 4'b0011;
      end
    end

  // The output copy owns port 1 while half-iteration 0 reads no extrinsic.
  assign ext_p1_en   = ext_rd_q || copy_rd;
  assign ext_p1_addr = copy_rd ? copy_row : ext_row_q;
  assign ext_p1_need = copy_rd ? 4'b1111 : ext_need_q;

  for (genvar b = 0; b < 4; b++) begin : g_copy
    assign copy_hd[4 * b +: 4] = {ext_p1_rdata[b][31], ext_p1_rdata[b][23], ext_p1_rdata[b][15], ext_p1_rdata[b][7]};
  end

  always @(posedge clk)
    if (rst_n && copy_rd)
      assert (!ext_rd_q) else $error("tdec_xbar: output copy meets an extrinsic read");

  // ===========================================================================
  // Read selection
  // ===========================================================================

  // Data of an access taken in cycle t arrives in cycle t + 3.
  logic [2:0]      sel_valid;
  logic [2:0][1:0] sel_sub;
  logic [2:0]      sel_odd;
  logic [2:0]      sel_swap;
  logic [2:0]      sel_step3;
  logic [2:0]      sel_zero;
  logic [2:0][2:0] sel_par;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sel_valid <= 3'd0;
    else
      sel_valid <= {sel_valid[1:0], take};

  always_ff @(posedge clk) begin
    if (take) begin
      sel_sub[0]   <= rd_sub;
      sel_odd[0]   <= rd_off[0];
      sel_swap[0]  <= rd_swap;
      sel_step3[0] <= rd_step3;
      sel_zero[0]  <= rd_zero;
      sel_par[0]   <= rd_par_sel;
    end
    for (int i = 1; i < 3; i++)
      if (sel_valid[i - 1]) begin
        sel_sub[i]   <= sel_sub[i - 1];
        sel_odd[i]   <= sel_odd[i - 1];
        sel_swap[i]  <= sel_swap[i - 1];
        sel_step3[i] <= sel_step3[i - 1];
        sel_zero[i]  <= sel_zero[i - 1];
        sel_par[i]   <= sel_par[i - 1];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      w_valid <= 1'b0;
    else
      w_valid <= sel_valid[2];

  for (genvar k = 0; k < 4; k++) begin : g_worker
    logic [1:0]  sub;
    logic [31:0] sys_word;
    logic [31:0] par_word;
    logic [31:0] ext_word;
    logic [4:0]  base;
    logic [2:0]  la;
    logic [2:0]  lb;
    logic [7:0]  byte_a;
    logic [7:0]  byte_b;

    assign sub      = sub_of(sel_sub[2], sel_step3[2], 2'(k));
    assign sys_word = sub[1] ? sys_data[63:32] : sys_data[31:0];
    assign par_word = (k >= 2) ? par_data[63:32] : par_data[31:0];
    assign ext_word = ext_p1_rdata[sub];
    assign base     = 5'(6 * (2 * sel_odd[2] + sub[0]));
    assign la       = sys_word[base +: 3];
    assign lb       = sys_word[base + 5'd3 +: 3];
    assign byte_a   = sel_zero[2] ? 8'd0 : sel_odd[2] ? ext_word[23:16] : ext_word[7:0];
    assign byte_b   = sel_zero[2] ? 8'd0 : sel_odd[2] ? ext_word[31:24] : ext_word[15:8];

    always_ff @(posedge clk)
      if (sel_valid[2]) begin
        w_ly[k] <= par_word[3 * (2 * sel_par[2] + k % 2) +: 3];
        if (sel_swap[2]) begin
          w_la[k] <= lb;
          w_lb[k] <= la;
          w_ea[k] <= byte_b[6:0];
          w_eb[k] <= byte_a[6:0];
          w_ha[k] <= byte_b[7];
          w_hb[k] <= byte_a[7];
        end else begin
          w_la[k] <= la;
          w_lb[k] <= lb;
          w_ea[k] <= byte_a[6:0];
          w_eb[k] <= byte_b[6:0];
          w_ha[k] <= byte_a[7];
          w_hb[k] <= byte_b[7];
        end
      end
  end

  // ===========================================================================
  // Write addresses
  // ===========================================================================

  // The write address of a position leaves the interleaver a few cycles before
  // the worker's extrinsic, so it waits here.
  logic [24:0]      addr_queue [4];
  logic [2:0]       addr_count;
  logic [1:0]       addr_rd_ptr;
  logic [1:0]       addr_wr_ptr;
  logic [24:0]      addr_head;

  assign addr_head = addr_queue[addr_rd_ptr];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      addr_count  <= 3'd0;
      addr_rd_ptr <= 2'd0;
      addr_wr_ptr <= 2'd0;
    end else begin
      addr_count <= addr_count + 3'(wr_valid) - 3'(out_valid);
      if (wr_valid)
        addr_wr_ptr <= addr_wr_ptr + 2'd1;
      if (out_valid)
        addr_rd_ptr <= addr_rd_ptr + 2'd1;
    end

  always_ff @(posedge clk)
    if (wr_valid)
      addr_queue[addr_wr_ptr] <= {wr_zero, wr_step3, wr_swap, wr_sub, wr_off, wr_pos};

  always @(posedge clk) begin
    if (rst_n && wr_valid && !out_valid)
      assert (addr_count != 3'd4) else $error("tdec_xbar: write address queue overflow");
    if (rst_n && out_valid)
      assert (addr_count != 3'd0 && addr_head[9:0] == out_pos) else $error("tdec_xbar: write address out of step");
  end

  // ===========================================================================
  // Extrinsic writes
  // ===========================================================================

  logic [9:0] head_off;
  logic [1:0] head_sub;
  logic       head_swap;
  logic       head_step3;
  logic       head_zero;

  assign head_off   = addr_head[19:10];
  assign head_sub   = addr_head[21:20];
  assign head_swap  = addr_head[22];
  assign head_step3 = addr_head[23];
  assign head_zero  = addr_head[24];

  always_ff @(posedge clk)
    if (!rst_n) begin
      ext_p0_en    <= 1'b0;
      ext_p0_we    <= 1'b0;
      ext_p0_wmask <= 4'd0;
      ext_p0_addr  <= 9'd0;
    end else begin
      ext_p0_en <= out_valid;
      ext_p0_we <= out_valid;
      if (out_valid) begin
        ext_p0_wmask <= head_off[0] ? 4'b1100 : 4'b0011;
        ext_p0_addr  <= 9'(head_off[9:1]);
      end
    end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] k;
    logic [7:0] byte_a;
    logic [7:0] byte_b;

    assign k      = worker_of(head_sub, head_step3, 2'(b));
    assign byte_a = {out_ha[k], out_ea[k]};
    assign byte_b = {out_hb[k], out_eb[k]};

    always_ff @(posedge clk)
      if (out_valid)
        ext_p0_wdata[b] <= head_swap ? {byte_a, byte_b, byte_a, byte_b} : {byte_b, byte_a, byte_b, byte_a};
  end

  // ===========================================================================
  // Hard-decision agreement
  // ===========================================================================

  logic agree_run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      agree_run <= 1'b1;
      agree     <= 1'b0;
      last_next <= 1'b0;
    end else begin
      if (hi_start)
        agree_run <= 1'b1;
      else if (hd_valid)
        agree_run <= agree_run && hd_same == 4'hF;
      last_next <= hd_valid && hd_last;
      if (hd_valid && hd_last)
        agree <= agree_run && hd_same == 4'hF;
    end

  // ===========================================================================
  // Copy ahead of half-iteration 0
  // ===========================================================================

  // The copy is expected to read rows 0 to 259 in order. A write of
  // half-iteration 0 must land on a row that the copy has already read.
  logic       copy_running;
  logic [8:0] copy_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      copy_running <= 1'b0;
      copy_next    <= 9'd0;
    end else if (copy_rd) begin
      copy_running <= copy_row != 9'd259;
      copy_next    <= (copy_row == 9'd259) ? 9'd0 : copy_row + 9'd1;
    end

  always @(posedge clk) begin
    if (rst_n && copy_rd)
      assert (copy_row == copy_next) else $error("tdec_xbar: output copy reads out of order");
    if (rst_n && out_valid && copy_running)
      assert (head_zero && 9'(head_off[9:1]) < copy_next) else $error("tdec_xbar: write overtakes the output copy");
  end

endmodule
