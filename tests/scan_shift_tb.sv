// ------------------------------------------------------------------------------
// scan_shift_tb.sv    Shift through all scan chains of the netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_BITS = 40;

  logic       tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int chain_length [CHAINS];
  int pattern_bits;
  int cycles;

  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];

  // In shift both clocks come from the tester clock and both resets are held
  // inactive. Functional inputs stay low.
  tdec dut (
    .clk         (tester_clock),
    .pclk        (tester_clock),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .car_valid   (1'b0),
    .car_data    (46'd0),
    .car_ready   (),
    .dec_valid   (),
    .dec_data    (),
    .dec_last    (),
    .dec_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // scan_out is read and scan_in driven at the falling edge, half a period
  // away from the rising edge that shifts.
  logic [31:0] state [CHAINS];
  int          longest;
  int          failures;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length)) begin
        $display("SCAN FAIL  no length for chain %0d", k);
        $finish;
      end
      chain_length[k] = length;
      if (chain_length[k] > longest) longest = chain_length[k];
      state[k] = 32'h1234_5678 + 32'h9E37_79B9 * (k + 1);
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles       = pattern_bits + longest + 1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL  chains of %0d flops exceed the bench", longest);
      $finish;
    end

    for (int t = 0; t < cycles; t++) begin
      #20;
      tester_clock = 1'b0;
      #10;
      received[t] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = xorshift(state[k]);
        sent[t][k] = t < pattern_bits ? state[k][0] : 1'b0;
      end
      scan_in = sent[t];
      #10;
      tester_clock = 1'b1;
    end

    // ----------------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------------

    // A bit sent in cycle t must appear at scan_out after exactly as many
    // rising edges as the chain has flops. On a mismatch the delay that would
    // explain the whole output is searched, to tell a lost or added flop from
    // a broken chain.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int errors;
      int unknown;
      int first;
      int measured;
      errors  = 0;
      unknown = 0;
      first   = -1;
      for (int t = chain_length[k]; t < cycles; t++) begin
        if ($isunknown(received[t][k])) begin
          unknown++;
        end
        if (received[t][k] !== sent[t - chain_length[k]][k]) begin
          errors++;
          if (first < 0) first = t - chain_length[k];
        end
      end
      if (errors == 0) begin
        $display("SCAN PASS  chain %0d  %0d flops  %0d bits out unchanged", k, chain_length[k],
                 cycles - chain_length[k]);
        continue;
      end
      failures++;
      measured = -1;
      for (int delay = 1; delay < cycles - EXTRA_BITS && measured < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int t = delay; t < cycles && same; t++) begin
          if (received[t][k] !== sent[t - delay][k]) same = 1'b0;
        end
        if (same) measured = delay;
      end
      if (measured >= 0) begin
        $display("SCAN FAIL  chain %0d  shifts through %0d flops, description has %0d", k, measured,
                 chain_length[k]);
      end else begin
        $display("SCAN FAIL  chain %0d  %0d of %0d bits wrong, %0d unknown, first wrong bit %0d", k,
                 errors, cycles - chain_length[k], unknown, first);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS  all %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL  %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
