//////////////////////////////////////////////////////////////////////////////
// tdec_sram.sv    512x32 macro with read capture registers
//////////////////////////////////////////////////////////////////////////////

module tdec_sram #(
  parameter bit PORT1 = 1'b1
) (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // unused when PORT1 is 0
  // verilator lint_off UNUSEDSIGNAL
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  input  logic [3:0]  p1_need,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] p1_dout;
  // verilator lint_on UNUSEDSIGNAL
  logic        p1_clk;
  logic        p1_csb;
  logic [8:0]  p1_macro_addr;
  logic        p0_read;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!p0_en),
    .web0   (!p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (p1_csb),
    .addr1  (p1_macro_addr),
    .dout1  (p1_dout)
  );

  // ---------------------------------------------------------------------------
  // Port 0 capture
  // ---------------------------------------------------------------------------

  // Read data is only driven after the falling edge of a read cycle, so the
  // capture register loads only in the cycle after a read.
  always_ff @(posedge clk) begin
    p0_read <= p0_en && !p0_we;
  end

  always_ff @(posedge clk) begin
    if (p0_read) begin
      p0_rdata <= p0_dout;
    end
  end

  // ---------------------------------------------------------------------------
  // Port 1 capture or tie-off
  // ---------------------------------------------------------------------------

  if (PORT1) begin : g_port1

    logic p1_read;

    assign p1_clk        = clk;
    assign p1_csb        = !p1_en;
    assign p1_macro_addr = p1_addr;

    always_ff @(posedge clk) begin
      p1_read <= p1_en;
    end

    always_ff @(posedge clk) begin
      if (p1_read) begin
        p1_rdata <= p1_dout;
      end
    end

    // same row written and read in one cycle
    // The controls come out of a synchronous reset, so the check waits for
    // two edges, until random start values have been replaced.
    int unsigned check_edges = 0;

    always @(posedge clk) begin
      if (check_edges < 2)
        check_edges <= check_edges + 1;
      else if (p0_en && p0_we && p1_en && p0_addr == p1_addr) begin
        assert ((p0_wmask & p1_need) == 4'b0000)
          else $error("%m: row %0d written and read with overlapping bytes (wmask %b, need %b)",
                      p0_addr, p0_wmask, p1_need);
      end
    end

  end else begin : g_port1_off

    assign p1_clk        = 1'b0;
    assign p1_csb        = 1'b1;
    assign p1_macro_addr = '0;
    assign p1_rdata      = '0;

  end

endmodule
