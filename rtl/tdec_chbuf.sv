//////////////////////////////////////////////////////////////////////////////
// tdec_chbuf.sv    Channel buffer slots and macro ports
//////////////////////////////////////////////////////////////////////////////

module tdec_chbuf (
  input  logic        clk,
  // rst_n also acts as a synchronous reset on the SRAM controls
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // fill side
  input  logic        fill_wr,
  input  logic        fill_add,
  input  logic [8:0]  fill_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        fill_ready,
  output logic        fill_slot_free,
  input  logic        fill_done,
  input  logic [3:0]  fill_info,

  // decode side
  output logic        slot_full,
  output logic [3:0]  slot_info,
  input  logic        dec_release,
  input  logic        sys_rd,
  input  logic [8:0]  sys_row,
  input  logic        par_rd,
  input  logic [8:0]  par_row,
  output logic [63:0] sys_data,
  output logic [63:0] par_data,

  // u_chan0
  output logic        chan0_p0_en,
  output logic        chan0_p0_we,
  output logic [3:0]  chan0_p0_wmask,
  output logic [8:0]  chan0_p0_addr,
  output logic [31:0] chan0_p0_wdata,
  input  logic [31:0] chan0_p0_rdata,
  output logic        chan0_p1_en,
  output logic [8:0]  chan0_p1_addr,
  output logic [3:0]  chan0_p1_need,
  input  logic [31:0] chan0_p1_rdata,

  // u_chan1
  output logic        chan1_p0_en,
  output logic        chan1_p0_we,
  output logic [3:0]  chan1_p0_wmask,
  output logic [8:0]  chan1_p0_addr,
  output logic [31:0] chan1_p0_wdata,
  input  logic [31:0] chan1_p0_rdata,
  output logic        chan1_p1_en,
  output logic [8:0]  chan1_p1_addr,
  output logic [3:0]  chan1_p1_need,
  input  logic [31:0] chan1_p1_rdata,

  // u_chan2
  output logic        chan2_p0_en,
  output logic        chan2_p0_we,
  output logic [3:0]  chan2_p0_wmask,
  output logic [8:0]  chan2_p0_addr,
  output logic [31:0] chan2_p0_wdata,
  input  logic [31:0] chan2_p0_rdata,
  output logic        chan2_p1_en,
  output logic [8:0]  chan2_p1_addr,
  output logic [3:0]  chan2_p1_need,
  input  logic [31:0] chan2_p1_rdata,

  // u_chan3
  output logic        chan3_p0_en,
  output logic        chan3_p0_we,
  output logic [3:0]  chan3_p0_wmask,
  output logic [8:0]  chan3_p0_addr,
  output logic [31:0] chan3_p0_wdata,
  input  logic [31:0] chan3_p0_rdata,
  output logic        chan3_p1_en,
  output logic [8:0]  chan3_p1_addr,
  output logic [3:0]  chan3_p1_need,
  input  logic [31:0] chan3_p1_rdata,

  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        fill_slot_q;
  logic        dec_slot_q;
  logic [1:0]  full_q;
  logic [3:0]  info_q [2];
  logic        done_pending_q;
  logic [3:0]  done_info_q;
  logic        commit;
  logic        take;

  logic        wr_en_q;
  logic        rd_en_q;
  logic [8:0]  row_q;
  logic [59:0] data_q;
  logic [2:0]  add_q;

  logic [1:0]  sel_q;
  logic        read_q;

  logic [31:0] p0_rdata [4];
  logic [31:0] p1_rdata [4];
  logic        p0_en    [4];
  logic        p0_we    [4];
  logic [8:0]  p0_addr  [4];
  logic [31:0] p0_wdata [4];
  logic        p1_en    [4];
  logic [8:0]  p1_addr  [4];

  logic [63:0] stored;
  logic [59:0] sum;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] add_llr(input logic [2:0] a, input logic [2:0] b);
    logic signed [3:0] total;
    total = $signed({a[2], a}) + $signed({b[2], b});
    if (total > 4'sd3)
      add_llr = 3'd3;
    else if (total < -4'sd3)
      add_llr = 3'b101;
    else
      add_llr = total[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Slot ownership
  // ---------------------------------------------------------------------------

  // A finished fill is committed only after its last write has reached the
  // macro, so decoding never reads a row still in flight.
  assign commit = done_pending_q & ~wr_en_q & ~(|add_q);

  assign fill_slot_free = ~full_q[fill_slot_q] & ~done_pending_q & ~fill_done;
  assign slot_full      = full_q[dec_slot_q];
  assign slot_info      = info_q[dec_slot_q];

  // slot pointers select SRAM controls, so they take a synchronous reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot_q <= 1'b0;
      dec_slot_q  <= 1'b0;
    end else begin
      if (commit) begin
        fill_slot_q <= ~fill_slot_q;
      end
      if (dec_release) begin
        dec_slot_q <= ~dec_slot_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q         <= 2'b00;
      done_pending_q <= 1'b0;
    end else begin
      if (fill_done) begin
        done_pending_q <= 1'b1;
      end else if (commit) begin
        done_pending_q <= 1'b0;
      end
      for (int x = 0; x < 2; x++) begin
        if (commit && fill_slot_q == 1'(x)) begin
          full_q[x] <= 1'b1;
        end else if (dec_release && dec_slot_q == 1'(x)) begin
          full_q[x] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      done_info_q <= fill_info;
    end
    if (commit) begin
      info_q[fill_slot_q] <= done_info_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill writes
  // ---------------------------------------------------------------------------

  // A ROBO copy after the first reads the row on port 1, adds in the third
  // cycle and writes on port 0 in the fourth. Rows arrive at most every four
  // cycles, so one data register serves both steps.
  assign fill_ready = ~(|add_q);
  assign take       = fill_wr & fill_ready;

  assign stored = fill_slot_q ? {p1_rdata[3], p1_rdata[1]} : {p1_rdata[2], p1_rdata[0]};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int l = 0; l < 10; l++) begin
        sum[30*m + 3*l +: 3] = add_llr(data_q[30*m + 3*l +: 3], stored[32*m + 3*l +: 3]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_q <= 3'd0;
    end else begin
      add_q <= {add_q[1:0], take & fill_add};
    end
  end

  // SRAM controls, synchronous reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
      row_q   <= 9'd0;
    end else begin
      wr_en_q <= (take & ~fill_add) | add_q[2];
      rd_en_q <= take & fill_add;
      if (take) begin
        row_q <= fill_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data_q <= {fill_data[61:32], fill_data[29:0]};
    end else if (add_q[2]) begin
      data_q <= sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  // Macro m belongs to slot m mod 2 and holds sub-blocks 0 and 1 when m is
  // below 2. Decode reads come from the iteration unit's registers and pass
  // straight to the macros of the decoding slot.
  assign p0_rdata[0] = chan0_p0_rdata;
  assign p0_rdata[1] = chan1_p0_rdata;
  assign p0_rdata[2] = chan2_p0_rdata;
  assign p0_rdata[3] = chan3_p0_rdata;
  assign p1_rdata[0] = chan0_p1_rdata;
  assign p1_rdata[1] = chan1_p1_rdata;
  assign p1_rdata[2] = chan2_p1_rdata;
  assign p1_rdata[3] = chan3_p1_rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic filling;
      logic decoding;
      filling     = fill_slot_q == 1'(m % 2);
      decoding    = dec_slot_q == 1'(m % 2);
      p0_we[m]    = wr_en_q & filling;
      p0_en[m]    = p0_we[m] | (par_rd & decoding);
      p0_addr[m]  = p0_we[m] ? row_q : par_row;
      p0_wdata[m] = {2'b00, data_q[30*(m/2) +: 30]};
      p1_en[m]    = (rd_en_q & filling) | (sys_rd & decoding);
      p1_addr[m]  = (rd_en_q & filling) ? row_q : sys_row;
    end
  end

  assign chan0_p0_en    = p0_en[0];
  assign chan0_p0_we    = p0_we[0];
  assign chan0_p0_wmask = 4'b1111;
  assign chan0_p0_addr  = p0_addr[0];
  assign chan0_p0_wdata = p0_wdata[0];
  assign chan0_p1_en    = p1_en[0];
  assign chan0_p1_addr  = p1_addr[0];
  assign chan0_p1_need  = 4'b1111;

  assign chan1_p0_en    = p0_en[1];
  assign chan1_p0_we    = p0_we[1];
  assign chan1_p0_wmask = 4'b1111;
  assign chan1_p0_addr  = p0_addr[1];
  assign chan1_p0_wdata = p0_wdata[1];
  assign chan1_p1_en    = p1_en[1];
  assign chan1_p1_addr  = p1_addr[1];
  assign chan1_p1_need  = 4'b1111;

  assign chan2_p0_en    = p0_en[2];
  assign chan2_p0_we    = p0_we[2];
  assign chan2_p0_wmask = 4'b1111;
  assign chan2_p0_addr  = p0_addr[2];
  assign chan2_p0_wdata = p0_wdata[2];
  assign chan2_p1_en    = p1_en[2];
  assign chan2_p1_addr  = p1_addr[2];
  assign chan2_p1_need  = 4'b1111;

  assign chan3_p0_en    = p0_en[3];
  assign chan3_p0_we    = p0_we[3];
  assign chan3_p0_wmask = 4'b1111;
  assign chan3_p0_addr  = p0_addr[3];
  assign chan3_p0_wdata = p0_wdata[3];
  assign chan3_p1_en    = p1_en[3];
  assign chan3_p1_addr  = p1_addr[3];
  assign chan3_p1_need  = 4'b1111;

  // ---------------------------------------------------------------------------
  // Decode read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q  <= 2'b00;
      read_q <= 1'b0;
    end else begin
      sel_q  <= {sel_q[0], dec_slot_q};
      read_q <= sys_rd | par_rd;
    end
  end

  assign sys_data = sel_q[1] ? {p1_rdata[3], p1_rdata[1]} : {p1_rdata[2], p1_rdata[0]};
  assign par_data = sel_q[1] ? {p0_rdata[3], p0_rdata[1]} : {p0_rdata[2], p0_rdata[0]};

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  // The clock runs through a reset so that the synchronous resets of the
  // slot pointers and SRAM controls take effect.
  assign busy = ~rst_n
              | fill_wr
              | fill_done
              | done_pending_q
              | wr_en_q
              | rd_en_q
              | (|add_q)
              | dec_release
              | sys_rd
              | par_rd
              | read_q;

endmodule
