//////////////////////////////////////////////////////////////////////////////
// tdec_clkrst.sv    Reset synchronizers and unit clock gates
//////////////////////////////////////////////////////////////////////////////

module tdec_clkrst (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       scan_mode,
  input  logic       scan_en,

  input  logic       front_enable,
  input  logic       chbuf_enable,
  input  logic [3:0] worker_enable,
  input  logic       xbar_enable,
  input  logic       out_enable,

  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       core_rst_pclk_n,
  output logic       apb_rst_clk_n,

  output logic       front_clk,
  output logic       chbuf_clk,
  output logic [3:0] worker_clk,
  output logic       xbar_clk,
  output logic       out_clk
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  tdec_rstsync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  tdec_rstsync u_apb_rst (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  tdec_rstsync u_core_rst_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_pclk_n)
  );

  // The APB reset reaches the core as a level for the register clear. Its
  // source is the synchronized APB reset rather than the pin, which in
  // functional mode stays low for more than a clk period after any pulse.
  tdec_sync u_apb_rst_clk (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_rst_clk_n)
  );

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  // Every gate stays open during a core reset, because the flops that drive
  // macro controls are reset synchronously and need clock edges.
  logic in_reset;

  assign in_reset = !core_rst_n;

  tdec_clkgate u_front_gate (
    .clk         (clk),
    .enable      (front_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  tdec_clkgate u_chbuf_gate (
    .clk         (clk),
    .enable      (chbuf_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (chbuf_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_worker
    tdec_clkgate u_worker_gate (
      .clk         (clk),
      .enable      (worker_enable[k] || in_reset),
      .test_enable (scan_en),
      .gated_clk   (worker_clk[k])
    );
  end

  tdec_clkgate u_xbar_gate (
    .clk         (clk),
    .enable      (xbar_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  tdec_clkgate u_out_gate (
    .clk         (clk),
    .enable      (out_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

endmodule
