// ------------------------------------------------------------------------------
// xprop_tb.sv    Four-state run of the first block after reset
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // Block 0 of this case decodes at a cap of one iteration, so only the first
  // half-iteration of each constituent runs, over SRAMs unknown since power-up.
  localparam string       CASE_DIR     = "tests/cases/early_cap";
  localparam int          MAX_CARRIERS = 16384;
  localparam int          DATA_WORDS   = 130;
  localparam logic [31:0] STATUS_MASK  = 32'hFC00_00FF;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  bit          clocks_on = 1'b0;
  logic        car_valid = 1'b0;
  logic [45:0] car_data = '0;
  logic        car_ready;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        dec_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  logic [31:0] config_words [0:6];
  logic [31:0] tone_words [0:434];
  logic [47:0] carrier_words [0:MAX_CARRIERS];
  logic [31:0] expected_words [0:DATA_WORDS+1];

  int unsigned errors = 0;
  int unsigned words = 0;
  bit          checking = 1'b0;
  bit          block_seen = 1'b0;

  // Clocks start only once both resets are asserted, so that no edge can
  // give an unreset flop a value before the reset acts.
  always #6.25 clk = clocks_on ? ~clk : 1'b0;

  initial begin
    #3.1;
    forever #10 pclk = clocks_on ? ~pclk : 1'b0;
  end

  tdec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .car_valid   (car_valid),
    .car_data    (car_data),
    .car_ready   (car_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_last    (dec_last),
    .dec_ready   (dec_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Unknown outputs
  // ----------------------------------------------------------------------------

  // XOR reduction finds an unknown bit in a vector without $isunknown, which
  // this simulator evaluates wrongly on concatenations.
  always @(negedge clk) begin
    if (checking) begin
      if ((^{car_ready, dec_valid, scan_out}) === 1'bx) begin
        errors++;
        $display("XPROP FAIL at %0t ns: car_ready %b dec_valid %b scan_out %b", $time, car_ready, dec_valid, scan_out);
      end
      if (dec_valid === 1'b1 && (^{dec_data, dec_last}) === 1'bx) begin
        errors++;
        $display("XPROP FAIL at %0t ns: dec_data %h dec_last %b", $time, dec_data, dec_last);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && (^{apb_pready, apb_pslverr}) === 1'bx) begin
      errors++;
      $display("XPROP FAIL at %0t ns: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
    end
    if (checking && apb_pready === 1'b1 && (^apb_prdata) === 1'bx) begin
      errors++;
      $display("XPROP FAIL at %0t ns: apb_prdata %h", $time, apb_prdata);
    end
  end

  // Words of block 0 against the model, X included
  always @(posedge clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready && !block_seen) begin
      if (words < DATA_WORDS && dec_data !== expected_words[1 + words]) begin
        errors++;
        $display("XPROP FAIL at %0t ns: word %0d is %h, expected %h", $time, words, dec_data, expected_words[1 + words]);
      end
      if (words == DATA_WORDS && (dec_data & STATUS_MASK) !== (expected_words[1 + DATA_WORDS] & STATUS_MASK)) begin
        errors++;
        $display("XPROP FAIL at %0t ns: status %h, expected %h in bits 31:26 and 7:0", $time, dec_data,
                 expected_words[1 + DATA_WORDS]);
      end
      if (dec_last !== (words == DATA_WORDS)) begin
        errors++;
        $display("XPROP FAIL at %0t ns: dec_last %b on word %0d", $time, dec_last, words);
      end
      words++;
      if (dec_last === 1'b1) begin
        block_seen = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // APB writes
  // ----------------------------------------------------------------------------

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      errors++;
      $display("XPROP FAIL: write of %h to %h ended with %b", value, address, apb_pslverr);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    int carriers;
    int sent;

    $readmemh({CASE_DIR, "/config.hex"}, config_words);
    $readmemh({CASE_DIR, "/tonemap.hex"}, tone_words);
    $readmemh({CASE_DIR, "/carriers.hex"}, carrier_words);
    $readmemh({CASE_DIR, "/expected.hex"}, expected_words);
    carriers = int'(carrier_words[0]);
    if (carriers <= 0 || carriers > MAX_CARRIERS || (^expected_words[1 + DATA_WORDS]) === 1'bx) begin
      $display("XPROP FAIL: no carriers or expected words read from %s", CASE_DIR);
      $finish;
    end
    if (config_words[1][4:0] !== 5'h01) begin
      $display("XPROP FAIL: block 0 of %s does not decode at a cap of 1 without early stop", CASE_DIR);
      $finish;
    end

    #20;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20;
    clocks_on = 1'b1;

    // Outputs are judged from the third cycle of reset on
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    for (int row = 0; row < 435; row++) begin
      apb_write(12'h800 + 12'(row * 4), tone_words[row]);
    end
    apb_write(12'h014, config_words[0]);
    apb_write(12'h018, config_words[1]);
    apb_write(12'h01C, config_words[2]);
    apb_write(12'h020, config_words[3]);
    apb_write(12'h024, config_words[4]);
    apb_write(12'h028, config_words[5]);
    apb_write(12'h02C, config_words[6]);
    apb_write(12'h030, 32'h1);
    apb_write(12'h010, 32'h1);

    sent = 0;
    while (sent < carriers && !block_seen) begin
      @(posedge clk);
      #1;
      car_valid = 1'b1;
      car_data = carrier_words[sent + 1][45:0];
      do @(posedge clk); while (car_ready !== 1'b1);
      #1;
      car_valid = 1'b0;
      sent++;
    end

    fork
      wait (block_seen);
      #2000000;
    join_any

    if (!block_seen) begin
      errors++;
      $display("XPROP FAIL: no decoded block within the time allowed");
    end
    if (errors == 0) begin
      $display("XPROP PASS: %0d output words, no unknown output after reset", words);
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
