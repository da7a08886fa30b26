//////////////////////////////////////////////////////////////////////////////
// tdec_tonemap.sv    Tone-map port of the demapper and register file
//////////////////////////////////////////////////////////////////////////////

module tdec_tonemap (
  input  logic        clk,
  // rst_n also acts as a synchronous reset on the SRAM controls
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // demapper lookups
  input  logic        lk_req,
  input  logic [8:0]  lk_row,
  output logic [31:0] lk_rdata,

  // register file access
  input  logic        tm_req,
  input  logic        tm_we,
  input  logic [8:0]  tm_row,
  input  logic [31:0] tm_wdata,
  output logic        tm_ack,
  output logic        tm_refused,
  output logic [31:0] tm_rdata,

  // frame in use, from the demapper
  input  logic        frame_open,
  input  logic [1:0]  frame_map,

  // u_tone port 0
  output logic        tone_p0_en,
  output logic        tone_p0_we,
  output logic [3:0]  tone_p0_wmask,
  output logic [8:0]  tone_p0_addr,
  output logic [31:0] tone_p0_wdata,
  input  logic [31:0] tone_p0_rdata,

  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        grant;
  logic [1:0]  tm_map;
  logic        in_use;
  logic        pending_q;
  logic        read_q;
  logic [2:0]  stage_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  logic        en_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // lookups first, register access in a free cycle
  always_comb begin
    if (tm_row >= 9'd290)
      tm_map = 2'd2;
    else if (tm_row >= 9'd145)
      tm_map = 2'd1;
    else
      tm_map = 2'd0;
  end

  // The register file checks the map at request time. A frame that opens on
  // the same map before the grant refuses the write at once, so a frame never
  // sees a row change and the access never waits for a frame.
  assign in_use     = tm_we & frame_open & (tm_map == frame_map);
  assign grant      = tm_req & ~pending_q & ~lk_req & ~in_use;
  assign tm_refused = tm_req & ~pending_q & in_use;

  // SRAM controls, synchronous reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q   <= 1'b0;
      we_q   <= 1'b0;
      addr_q <= 9'd0;
    end else begin
      en_q   <= lk_req | grant;
      we_q   <= grant & tm_we;
      if (lk_req | grant) begin
        addr_q <= lk_req ? lk_row : tm_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      wdata_q <= tm_wdata;
    end
  end

  assign tone_p0_en    = en_q;
  assign tone_p0_we    = we_q;
  assign tone_p0_wmask = 4'b1111;
  assign tone_p0_addr  = addr_q;
  assign tone_p0_wdata = wdata_q;

  assign lk_rdata = tone_p0_rdata;

  // ---------------------------------------------------------------------------
  // Register file access
  // ---------------------------------------------------------------------------

  // A write is acknowledged once it is at the macro, a read once its row is
  // held in rdata_q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      read_q    <= 1'b0;
      stage_q   <= 3'd0;
      ack_q     <= 1'b0;
    end else begin
      if (grant) begin
        pending_q <= 1'b1;
        read_q    <= ~tm_we;
      end else if (ack_q) begin
        pending_q <= 1'b0;
      end
      stage_q <= {stage_q[1:0], grant};
      ack_q   <= (stage_q[0] & ~read_q) | (stage_q[2] & read_q);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_q[2] & read_q) begin
      rdata_q <= tone_p0_rdata;
    end
  end

  assign tm_ack   = ack_q;
  assign tm_rdata = rdata_q;

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  // The clock runs through a reset so that the SRAM controls clear.
  assign busy = ~rst_n | tm_req | lk_req | en_q | pending_q | ack_q;

endmodule
