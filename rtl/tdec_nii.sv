//////////////////////////////////////////////////////////////////////////////
// tdec_nii.sv    Boundary store port for metrics and the output buffer
//////////////////////////////////////////////////////////////////////////////

module tdec_nii #(
  parameter int WINDOW = 12
) (
  input  logic             clk,
  // Flops that drive macro controls take rst_n as a synchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic [3:0]       bwd_req,
  input  logic [3:0][5:0]  bwd_entry,
  input  logic [3:0]       bwd_c,
  output logic [3:0]       bwd_ack,
  input  logic [3:0]       fwd_req,
  input  logic [3:0]       fwd_c,
  output logic [3:0]       fwd_ack,
  input  logic [3:0]       wr_req,
  input  logic [3:0][5:0]  wr_entry,
  input  logic [3:0]       wr_c,
  input  logic [3:0][31:0] wr_data,
  output logic [3:0]       wr_ack,
  output logic [3:0]       rd_valid,
  output logic             rd_fwd,
  output logic [31:0]      rd_data,

  input  logic             ob_req,
  input  logic             ob_we,
  input  logic [8:0]       ob_row,
  input  logic [31:0]      ob_wdata,
  input  logic [3:0]       ob_wmask,
  output logic             ob_gnt,
  output logic [31:0]      ob_rdata,

  output logic             p0_en,
  output logic             p0_we,
  output logic [3:0]       p0_wmask,
  output logic [8:0]       p0_addr,
  output logic [31:0]      p0_wdata,
  input  logic [31:0]      p0_rdata,

  output logic             busy
);

  localparam int SUB = 520;
  localparam int NW  = (SUB + WINDOW - 1) / WINDOW;

  // first row of constituent c, worker k
  function automatic logic [8:0] first_row(logic c, logic [1:0] k);
    return 9'((4 * int'(c) + int'(k)) * (NW + 1));
  endfunction

  // ===========================================================================
  // Metric arbitration
  // ===========================================================================

  // Window starts come first, then writes, then forward starts, each class in
  // fixed worker order. A request is masked in the cycle of its acknowledge.
  logic [3:0] bwd_open;
  logic [3:0] fwd_open;
  logic [3:0] wr_open;
  logic [3:0] bwd_grant;
  logic [3:0] fwd_grant;
  logic [3:0] wr_grant;
  logic       any_grant;
  logic       grant_we;
  logic       grant_fwd;
  logic [8:0] grant_row;
  logic [31:0] grant_data;

  assign bwd_open = bwd_req & ~bwd_ack;
  assign fwd_open = fwd_req & ~fwd_ack;
  assign wr_open  = wr_req & ~wr_ack;

  always_comb begin
    bwd_grant  = 4'd0;
    fwd_grant  = 4'd0;
    wr_grant   = 4'd0;
    grant_we   = 1'b0;
    grant_fwd  = 1'b0;
    grant_row  = 9'd0;
    grant_data = 32'd0;
    any_grant  = 1'b1;
    if (bwd_open != 4'd0) begin
      for (int k = 3; k >= 0; k--)
        if (bwd_open[k]) begin
          bwd_grant = 4'd1 << k;
          if (bwd_entry[k] == 6'(NW - 1))
            grant_row = first_row(bwd_c[k], 2'(k + 1)) + 9'(bwd_entry[k]);
          else
            grant_row = first_row(bwd_c[k], 2'(k)) + 9'(bwd_entry[k]);
        end
    end else if (wr_open != 4'd0) begin
      grant_we = 1'b1;
      for (int k = 3; k >= 0; k--)
        if (wr_open[k]) begin
          wr_grant   = 4'd1 << k;
          grant_row  = first_row(wr_c[k], 2'(k)) + 9'(wr_entry[k]);
          grant_data = wr_data[k];
        end
    end else if (fwd_open != 4'd0) begin
      grant_fwd = 1'b1;
      for (int k = 3; k >= 0; k--)
        if (fwd_open[k]) begin
          fwd_grant = 4'd1 << k;
          grant_row = first_row(fwd_c[k], 2'(k + 3)) + 9'(NW);
        end
    end else begin
      any_grant = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bwd_ack <= 4'd0;
      fwd_ack <= 4'd0;
      wr_ack  <= 4'd0;
    end else begin
      bwd_ack <= bwd_grant;
      fwd_ack <= fwd_grant;
      wr_ack  <= wr_grant;
    end

  // ===========================================================================
  // Port 0
  // ===========================================================================

  // Metric accesses are registered here. Output accesses are driven in the
  // cycle of their grant from the requester's registers, in cycles that carry
  // no metric access.
  logic        metric_en;
  logic        metric_we;
  logic [8:0]  metric_row;
  logic [31:0] metric_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      metric_en   <= 1'b0;
      metric_we   <= 1'b0;
      metric_row  <= 9'd0;
      metric_data <= 32'd0;
    end else begin
      metric_en <= any_grant;
      metric_we <= grant_we;
      if (any_grant) begin
        metric_row  <= grant_row;
        metric_data <= grant_data;
      end
    end

  assign ob_gnt   = ob_req && !metric_en;
  assign p0_en    = metric_en || ob_req;
  assign p0_we    = metric_en ? metric_we : ob_we;
  assign p0_wmask = metric_en ? 4'hF : ob_wmask;
  assign p0_addr  = metric_en ? metric_row : ob_row;
  assign p0_wdata = metric_en ? metric_data : ob_wdata;
  assign ob_rdata = p0_rdata;

  // ===========================================================================
  // Read return
  // ===========================================================================

  logic [1:0][3:0] return_worker;
  logic [1:0]      return_fwd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_worker <= '0;
      return_fwd    <= 2'd0;
      rd_valid      <= 4'd0;
      rd_fwd        <= 1'b0;
    end else begin
      return_worker <= {return_worker[0], bwd_grant | fwd_grant};
      return_fwd    <= {return_fwd[0], grant_fwd};
      rd_valid      <= return_worker[1];
      rd_fwd        <= return_fwd[1];
    end

  assign rd_data = p0_rdata;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= bwd_req != 4'd0 || fwd_req != 4'd0 || wr_req != 4'd0
           || metric_en || return_worker != '0 || rd_valid != 4'd0;

endmodule
