//////////////////////////////////////////////////////////////////////////////
// tdec_acs.sv    Radix-4 add-compare-select over eight states
//////////////////////////////////////////////////////////////////////////////

// The metric loop of both recursions runs through this module alone, so that
// synthesis can map it for delay and the rest of the worker for area.
module tdec_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [7:0][10:0] metric,
  input  logic [7:0][8:0]  gamma,
  output logic [7:0][10:0] update
);

  // ===========================================================================
  // Trellis
  // ===========================================================================

  function automatic int next_state(int state, int a, int b);
    int s1;
    int s2;
    int s3;
    int u;
    s1 = (state >> 2) & 1;
    s2 = (state >> 1) & 1;
    s3 = state & 1;
    u  = a ^ b ^ s1 ^ s3;
    return 4 * u + 2 * (s1 ^ b) + (s2 ^ b);
  endfunction

  function automatic int prev_state(int state, int a, int b);
    int s1;
    int s2;
    int s3;
    int u;
    u  = (state >> 2) & 1;
    s1 = ((state >> 1) & 1) ^ b;
    s2 = (state & 1) ^ b;
    s3 = u ^ a ^ b ^ s1;
    return 4 * s1 + 2 * s2 + s3;
  endfunction

  function automatic int parity(int state, int a, int b);
    return a ^ b ^ ((state >> 2) & 1) ^ ((state >> 1) & 1);
  endfunction

  // ===========================================================================
  // Metric arithmetic
  // ===========================================================================

  // Metrics wrap modulo 2048 and their spread stays below 1024.
  function automatic logic not_below(logic [10:0] x, logic [10:0] y);
    return 11'(x - y) < 11'd1024;
  endfunction

  // Six comparisons in parallel, then a one-hot select.
  function automatic logic [10:0] max4(logic [10:0] v0, logic [10:0] v1,
                                       logic [10:0] v2, logic [10:0] v3);
    logic        ge01;
    logic        ge02;
    logic        ge03;
    logic        ge12;
    logic        ge13;
    logic        ge23;
    logic [10:0] result;
    ge01   = not_below(v0, v1);
    ge02   = not_below(v0, v2);
    ge03   = not_below(v0, v3);
    ge12   = not_below(v1, v2);
    ge13   = not_below(v1, v3);
    ge23   = not_below(v2, v3);
    result = ({11{ge01 & ge02 & ge03}} & v0)
           | ({11{!ge01 & ge12 & ge13}} & v1)
           | ({11{!ge02 & !ge12 & ge23}} & v2)
           | ({11{!ge03 & !ge13 & !ge23}} & v3);
    return result;
  endfunction

  function automatic logic [10:0] widen(logic [8:0] value);
    return {{2{value[8]}}, value};
  endfunction

  // ===========================================================================
  // Update of each state
  // ===========================================================================

  // The forward recursion gathers from the previous states of t, the backward
  // recursion from the next states of t.
  for (genvar t = 0; t < 8; t++) begin : g_state
    localparam int S00 = BACKWARD ? next_state(t, 0, 0) : prev_state(t, 0, 0);
    localparam int S01 = BACKWARD ? next_state(t, 0, 1) : prev_state(t, 0, 1);
    localparam int S10 = BACKWARD ? next_state(t, 1, 0) : prev_state(t, 1, 0);
    localparam int S11 = BACKWARD ? next_state(t, 1, 1) : prev_state(t, 1, 1);
    localparam int P00 = BACKWARD ? parity(t, 0, 0) : parity(S00, 0, 0);
    localparam int P01 = BACKWARD ? parity(t, 0, 1) : parity(S01, 0, 1);
    localparam int P10 = BACKWARD ? parity(t, 1, 0) : parity(S10, 1, 0);
    localparam int P11 = BACKWARD ? parity(t, 1, 1) : parity(S11, 1, 1);

    assign update[t] = max4(metric[S00] + widen(gamma[P00]),
                            metric[S01] + widen(gamma[2 + P01]),
                            metric[S10] + widen(gamma[4 + P10]),
                            metric[S11] + widen(gamma[6 + P11]));
  end

endmodule
