// ==============================================================================
// tdec_tb.sv    Self-checking top-level testbench of tdec
// ==============================================================================

`timescale 1ns/1ps

module tdec_tb;

  // ============================================================================
  // Constants
  // ============================================================================

  localparam int DATA_WORDS    = 130;
  localparam int BLOCK_WORDS   = 131;
  localparam int INFO_BITS     = 4160;
  localparam int CARRIERS      = 1155;
  localparam int MAP_ROWS      = 145;
  localparam int TONE_ROWS     = 435;
  localparam int HALFITER_LOW  = 520;
  localparam int HALFITER_HIGH = 580;
  localparam int MAX_CARRIERS  = 131072;
  localparam int MAX_BLOCKS    = 64;
  localparam int MAX_PHY       = 256;
  localparam int APB_TIMEOUT   = 4000;
  localparam int STALL_CYCLES  = 40000;
  localparam int ERROR_LIMIT   = 20;
  localparam int HOLD_CYCLES   = 64;
  localparam int TONE_LEAD     = 40;
  localparam int TONE_RUN      = 200;
  localparam int TONE_SLACK    = 40;
  localparam int PORT_CYCLES   = 32;
  localparam int CUT_POINTS    = 24;
  localparam int CUT_WAIT      = 400;
  localparam real PCLK_PERIOD  = 20.0;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL   = 12'h010;
  localparam logic [11:0] ADDR_FRAME  = 12'h014;
  localparam logic [11:0] ADDR_DECODE = 12'h018;
  localparam logic [11:0] ADDR_P0     = 12'h01C;
  localparam logic [11:0] ADDR_Q0     = 12'h020;
  localparam logic [11:0] ADDR_PLOAD  = 12'h030;
  localparam logic [11:0] ADDR_BLOCKS = 12'h040;
  localparam logic [11:0] ADDR_LAST   = 12'h044;
  localparam logic [11:0] ADDR_DROPS  = 12'h048;
  localparam logic [11:0] ADDR_ABORTS = 12'h04C;
  localparam logic [11:0] ADDR_SYMS   = 12'h050;
  localparam logic [11:0] ADDR_TMAP   = 12'h800;
  localparam logic [11:0] ADDR_TLAST  = 12'hEC8;

  localparam logic [31:0] ID_VALUE    = 32'h7DEC_0100;
  localparam logic [31:0] FRAME_MASK  = 32'h0000_0F3F;
  localparam logic [31:0] DECODE_MASK = 32'h0000_001F;
  localparam logic [31:0] STATUS_MASK = 32'hFC00_00FF;
  localparam logic [31:0] SENTINEL    = 32'hDEAD_0BAD;

  // ============================================================================
  // Ports and design
  // ============================================================================

  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b1;
  logic        presetn     = 1'b1;

  logic        car_valid   = 1'b0;
  logic [45:0] car_data    = '0;
  wire         car_ready;

  wire         dec_valid;
  wire  [31:0] dec_data;
  wire         dec_last;
  logic        dec_ready   = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic  [7:0] scan_in     = '0;
  wire   [7:0] scan_out;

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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================================
  // Clocks, random numbers, errors, watchdog
  // ============================================================================

  real period_ns = 12.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset so that its edges never meet those of clk
  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  realtime last_progress = 0.0;
  real     watchdog_us   = 2000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run longer than %0.0f us", watchdog_us));
        $finish;
      end
      if ($realtime - last_progress > STALL_CYCLES * period_ns) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_CYCLES));
        $finish;
      end
    end
  end

  // ============================================================================
  // Case files
  // ============================================================================

  string       case_name;
  logic [31:0] config_words   [0:6];
  logic [31:0] frame_words    [0:MAX_PHY];
  logic [31:0] decode_words   [0:MAX_BLOCKS];
  logic [31:0] tone_rows      [0:TONE_ROWS-1];
  logic [63:0] carrier_words  [0:MAX_CARRIERS];
  logic [31:0] expected_words [0:MAX_BLOCKS*BLOCK_WORDS];
  logic [31:0] counter_words  [0:2];

  int carrier_total  = 0;
  int expected_total = 0;
  int decode_total   = 0;

  task automatic load_case(string name, bit with_decode);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;

    config_words[6]          = SENTINEL;
    frame_words[0]           = SENTINEL;
    decode_words[0]          = SENTINEL;
    tone_rows[TONE_ROWS - 1] = SENTINEL;
    carrier_words[0]         = 64'(SENTINEL);
    expected_words[0]        = SENTINEL;
    counter_words[2]         = SENTINEL;

    $readmemh({directory, "config.hex"}, config_words);
    $readmemh({directory, "frames.hex"}, frame_words);
    $readmemh({directory, "tonemap.hex"}, tone_rows);
    $readmemh({directory, "carriers.hex"}, carrier_words);
    $readmemh({directory, "expected.hex"}, expected_words);
    $readmemh({directory, "counters.hex"}, counter_words);
    if (with_decode) $readmemh({directory, "decode.hex"}, decode_words);

    if (config_words[6] === SENTINEL) fail({directory, "config.hex missing or short"});
    if (frame_words[0] === SENTINEL) fail({directory, "frames.hex missing"});
    if (tone_rows[TONE_ROWS - 1] === SENTINEL) fail({directory, "tonemap.hex missing or short"});
    if (carrier_words[0] === 64'(SENTINEL)) fail({directory, "carriers.hex missing"});
    if (expected_words[0] === SENTINEL) fail({directory, "expected.hex missing"});
    if (counter_words[2] === SENTINEL) fail({directory, "counters.hex missing or short"});
    if (with_decode && decode_words[0] === SENTINEL) fail({directory, "decode.hex missing"});

    carrier_total  = int'(carrier_words[0]);
    expected_total = int'(expected_words[0]);
    decode_total   = with_decode ? int'(decode_words[0]) : 0;
    if (carrier_total <= 0 || carrier_total >= MAX_CARRIERS) fail($sformatf("%s: bad carrier count %0d", name, carrier_total));
    if (expected_total <= 0 || expected_total > MAX_BLOCKS) fail($sformatf("%s: bad block count %0d", name, expected_total));
    if (error_count > 0) begin
      $display("BENCH FAIL case %s cannot be read", name);
      $finish;
      return;
    end
    build_fill_model();
    $display("case %s: %0d carriers, %0d PHY blocks, %0d FEC blocks", name, carrier_total, phy_count, expected_total);
  endtask

  // ============================================================================
  // Fill model
  // ============================================================================

  // Counts LLRs per PHY block to know where FEC blocks end and which are
  // abandoned. A carrier with index 1155 or more is dropped with its marks.
  // block_carrier holds the carrier with the last LLR of each FEC block.
  // The counters of counters.hex must fall inside the ranges found here,
  // which allow both readings where the interface leaves counting open
  // (before the first block mark, in a refused PHY block, in padding).

  int phy_start       [0:MAX_PHY-1];
  int phy_end         [0:MAX_PHY-1];
  int phy_close       [0:MAX_PHY-1];
  int phy_blocks      [0:MAX_PHY-1];
  int phy_first_block [0:MAX_PHY-1];
  bit phy_refused     [0:MAX_PHY-1];
  int block_carrier   [0:MAX_BLOCKS-1];

  int phy_count      = 0;
  int maps_used      = 0;
  int model_blocks   = 0;
  int expect_aborts  = 0;
  int expect_refused = 0;
  int drops_low      = 0;
  int drops_high     = 0;
  int syms_low       = 0;
  int syms_high      = 0;

  function automatic int tone_code(int map, int index);
    logic [31:0] row;
    row = tone_rows[MAP_ROWS * map + index / 8];
    return int'((row >> (4 * (index % 8))) & 32'hF);
  endfunction

  function automatic int code_bits(int code);
    case (code)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      3:       return 3;
      4:       return 4;
      5:       return 6;
      6:       return 8;
      7:       return 10;
      8:       return 12;
      default: return 0;
    endcase
  endfunction

  function automatic void build_fill_model();
    logic [45:0] word;
    logic [31:0] frame;
    int          llrs;
    int          per_block;
    int          full;
    int          fec;
    int          index;
    int          code;

    phy_count      = 0;
    maps_used      = 0;
    model_blocks   = 0;
    expect_aborts  = 0;
    expect_refused = 0;
    drops_low      = 0;
    drops_high     = 0;
    syms_low       = 0;
    syms_high      = 0;

    // PHY block boundaries
    for (int c = 0; c < carrier_total; c++) begin
      word = carrier_words[1 + c][45:0];
      if (word[42:32] >= 11'(CARRIERS)) begin
        drops_high++;
        continue;
      end
      if (word[44]) syms_high++;
      if (word[45]) begin
        if (phy_count == MAX_PHY) begin
          fail("too many PHY blocks in case");
          return;
        end
        if (phy_count > 0) phy_end[phy_count - 1] = c;
        phy_start[phy_count] = c;
        phy_count++;
      end
    end
    if (phy_count > 0) phy_end[phy_count - 1] = carrier_total;
    if (int'(frame_words[0]) != phy_count)
      fail($sformatf("case %s: frames.hex lists %0d PHY blocks, carriers.hex has %0d block marks",
                     case_name, frame_words[0], phy_count));
    if (phy_count > 0 && frame_words[1] !== config_words[0])
      fail("case: FRAME of config.hex differs from the first of frames.hex");

    // LLRs and FEC blocks of each PHY block
    for (int p = 0; p < phy_count; p++) begin
      frame = frame_words[1 + p];
      fec   = int'(frame[11:8]);
      maps_used |= 1 << frame[1:0];
      phy_first_block[p] = model_blocks;
      phy_close[p]       = phy_end[p];
      phy_blocks[p]      = 0;
      phy_refused[p]     = frame[5:4] == 2'd3;
      if (phy_refused[p]) begin
        expect_refused++;
        continue;
      end
      case (frame[5:4])
        2'd1:    per_block = 2 * 8320;
        2'd2:    per_block = 4 * 8320;
        default: per_block = frame[3:2] == 2'd0 ? 8320 : frame[3:2] == 2'd1 ? 5460 : 4680;
      endcase
      llrs = 0;
      full = 0;
      for (int c = phy_start[p]; c < phy_end[p] && full < fec; c++) begin
        word  = carrier_words[1 + c][45:0];
        index = int'(word[42:32]);
        if (index >= CARRIERS) begin
          drops_low++;
          continue;
        end
        if (word[44]) syms_low++;
        code  = tone_code(int'(frame[1:0]), index);
        llrs += frame[5:4] != 2'd0 ? (code != 0 ? 2 : 0) : code_bits(code);
        while (llrs >= per_block && full < fec) begin
          llrs -= per_block;
          if (model_blocks + full < MAX_BLOCKS) block_carrier[model_blocks + full] = c;
          full++;
        end
        if (full == fec) phy_close[p] = c;
      end
      phy_blocks[p] = full;
      model_blocks += full;
      if (p < phy_count - 1 && full < fec && llrs > 0) expect_aborts++;
    end

    if (model_blocks != expected_total)
      fail($sformatf("case %s: carriers fill %0d FEC blocks by the interface rules, expected.hex has %0d",
                     case_name, model_blocks, expected_total));
    if (int'(counter_words[0][31:16]) != expect_refused || int'(counter_words[1]) != expect_aborts ||
        int'(counter_words[0][15:0]) < drops_low || int'(counter_words[0][15:0]) > drops_high ||
        int'(counter_words[2]) < syms_low || int'(counter_words[2]) > syms_high)
      fail($sformatf("case %s: counters.hex (0x%08h %0d %0d) outside refused %0d, aborts %0d, drops %0d to %0d, symbols %0d to %0d",
                     case_name, counter_words[0], counter_words[1], counter_words[2], expect_refused,
                     expect_aborts, drops_low, drops_high, syms_low, syms_high));
  endfunction

  // ============================================================================
  // APB master
  // ============================================================================

  // Every access goes through the one master process below, and register
  // sequences through the one script process after it. Verilator inlines each
  // task call, so this keeps the bench small enough to compile quickly.

  localparam int CHECK_NONE    = 0;
  localparam int CHECK_OK      = 1;
  localparam int CHECK_REFUSED = 2;
  localparam int CHECK_VALUE   = 3;
  localparam int CHECK_SAME    = 4;

  bit          apb_busy         = 1'b0;
  bit          request_valid    = 1'b0;
  bit          request_done     = 1'b0;
  bit          request_write    = 1'b0;
  logic [11:0] request_address  = '0;
  logic [31:0] request_data     = '0;
  int          request_check    = CHECK_NONE;
  logic [31:0] request_expected = '0;
  string       request_what     = "";

  logic [31:0] apb_result       = '0;
  bit          apb_error        = 1'b0;
  bit          apb_aborted      = 1'b0;
  realtime     apb_setup_time   = 0.0;
  realtime     apb_end_time     = 0.0;

  // Acceptance times of carriers, kept while tone-map accesses are timed
  bit          port_timing      = 1'b0;
  realtime     take_times [$];

  task automatic apb_lock();
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  // The caller holds the lock
  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int check, input logic [31:0] expected, input string what);
    request_write    = write;
    request_address  = address;
    request_data     = data;
    request_check    = check;
    request_expected = expected;
    request_what     = what;
    request_valid    = 1'b1;
    wait (request_done);
    request_valid    = 1'b0;
    wait (!request_done);
  endtask

  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input int check, input logic [31:0] expected, input string what);
    apb_lock();
    apb_request(write, address, data, check, expected, what);
    apb_unlock();
  endtask

  // Carriers accepted from the setup phase to the end of the access
  function automatic int carriers_during_access();
    int count;
    count = 0;
    foreach (take_times[i])
      if (take_times[i] >= apb_setup_time && take_times[i] <= apb_end_time) count++;
    return count;
  endfunction

  function automatic void judge_access();
    string access;
    int    carriers;
    real   limit;
    access = request_write ? $sformatf("%s: write of 0x%08h to 0x%03h", request_what, request_data, request_address)
                           : $sformatf("%s: read of 0x%03h", request_what, request_address);
    if (apb_aborted) begin
      if (request_check != CHECK_NONE) fail({access, " was cut by presetn"});
      return;
    end

    // tone-map port bound
    if (port_timing && request_address >= ADDR_TMAP && request_address <= ADDR_TLAST) begin
      carriers = carriers_during_access();
      limit    = PORT_CYCLES * PCLK_PERIOD + carriers * period_ns;
      if (apb_end_time - apb_setup_time > limit + 0.01)
        fail($sformatf("%s ended %0.1f ns after its setup phase, %0d carriers meanwhile, bound %0.1f ns",
                       access, apb_end_time - apb_setup_time, carriers, limit));
    end
    case (request_check)
      CHECK_OK:
        if (apb_error) fail({access, " ended with PSLVERR"});
      CHECK_REFUSED:
        if (!apb_error) fail({access, " was not refused"});
      CHECK_VALUE:
        if (apb_error) fail({access, " ended with PSLVERR"});
        else if (apb_result !== request_expected)
          fail($sformatf("%s expected 0x%08h got 0x%08h", access, request_expected, apb_result));
      default: ;
    endcase
  endfunction

  // Transfers are driven and sampled on falling edges of pclk
  initial begin
    int waited;
    forever begin
      wait (request_valid && !request_done);
      apb_aborted = 1'b0;
      apb_error   = 1'b0;
      apb_result  = '0;

      // setup
      @(negedge pclk);
      if (presetn) begin
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = request_write;
        apb_paddr   = request_address;
        apb_pwdata  = request_write ? request_data : random_word();

        // sampled at the next rising edge
        apb_setup_time = $realtime + PCLK_PERIOD / 2.0;

        // access
        @(negedge pclk);
        if (presetn) apb_penable = 1'b1;
        waited = 0;
        while (presetn && !apb_pready && waited < APB_TIMEOUT) begin
          @(negedge pclk);
          waited++;
        end

        // result
        if (!presetn) begin
          apb_aborted = 1'b1;
        end else if (waited == APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h got no PREADY in %0d cycles", request_address, APB_TIMEOUT));
          apb_aborted = 1'b1;
        end else begin
          apb_result    = apb_prdata;
          apb_error     = apb_pslverr;
          apb_end_time  = $realtime + 10.0;
          last_progress = $realtime;
        end

        // idle
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = random_word() % 2 == 1;
        apb_paddr   = 12'(random_word());
        apb_pwdata  = random_word();
      end else begin
        apb_aborted = 1'b1;
      end

      judge_access();
      request_done = 1'b1;
      wait (!request_valid);
      request_done = 1'b0;
    end
  end

  // ============================================================================
  // Register scripts
  // ============================================================================

  // Only the main sequence uses scripts

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          check;
    logic [31:0] expected;
    string       what;
  } access_t;

  access_t     script [$];
  bit          script_go   = 1'b0;
  logic [31:0] script_read = '0;

  function automatic void add(bit write, logic [11:0] address, logic [31:0] data, int check,
                              logic [31:0] expected, string what);
    access_t item;
    item.write    = write;
    item.address  = address;
    item.data     = data;
    item.check    = check;
    item.expected = expected;
    item.what     = what;
    script.push_back(item);
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] data, string what);
    add(1'b1, address, data, CHECK_OK, '0, what);
  endfunction

  function automatic void add_refused(logic [11:0] address, logic [31:0] data, string what);
    add(1'b1, address, data, CHECK_REFUSED, '0, what);
  endfunction

  function automatic void add_read(logic [11:0] address, logic [31:0] expected, string what);
    add(1'b0, address, '0, CHECK_VALUE, expected, what);
  endfunction

  function automatic void add_read_refused(logic [11:0] address, string what);
    add(1'b0, address, '0, CHECK_REFUSED, '0, what);
  endfunction

  // A refused write leaves the register as it was
  function automatic void add_refusal(logic [11:0] address, logic [31:0] data, string what);
    add(1'b0, address, '0, CHECK_OK, '0, what);
    add(1'b1, address, data, CHECK_REFUSED, '0, what);
    add(1'b0, address, '0, CHECK_SAME, '0, {what, ", read after"});
  endfunction

  task automatic run_script();
    script_go = 1'b1;
    wait (!script_go);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value, input string what);
    add(1'b0, address, '0, CHECK_OK, '0, what);
    run_script();
    value = script_read;
  endtask

  initial begin
    access_t     item;
    int          check;
    logic [31:0] expected;
    forever begin
      wait (script_go);
      while (script.size() > 0) begin
        item     = script.pop_front();
        check    = item.check;
        expected = item.expected;
        if (check == CHECK_SAME) begin
          check    = CHECK_VALUE;
          expected = script_read;
        end
        apb_check(item.write, item.address, item.data, check, expected, item.what);
        if (!item.write && check == CHECK_OK) script_read = apb_result;
      end
      script_go = 1'b0;
    end
  end

  function automatic logic [11:0] tone_address(int row);
    return ADDR_TMAP + 12'(4 * row);
  endfunction

  // Valid tone-map row that differs from the given one in every nibble
  function automatic logic [31:0] tone_variant(logic [31:0] row);
    logic [31:0] result;
    for (int n = 0; n < 8; n++) result[4*n +: 4] = 4'((32'(row[4*n +: 4]) + 3) % 9);
    return result;
  endfunction

  // ============================================================================
  // Port rules
  // ============================================================================

  bit checks_on  = 1'b0;
  bit input_open = 1'b0;

  always @(negedge clk) begin
    if (checks_on) begin
      if (!rst_n && car_ready) fail("car_ready high while rst_n is low");
      if (!rst_n && dec_valid) fail("dec_valid high while rst_n is low");
      if (rst_n && !input_open && car_ready) fail("car_ready high while CTRL bit 0 is low");
      if (!scan_mode && scan_out !== 8'h00) fail($sformatf("scan_out 0x%02h while scan_mode is low", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checks_on && !presetn && (apb_pready || apb_pslverr))
      fail("apb_pready or apb_pslverr high while presetn is low");
  end

  // ============================================================================
  // Carrier sender
  // ============================================================================

  // Both streams are driven and sampled on falling edges. A transfer seen
  // there counts at the next rising edge, unless rst_n falls in between.

  int send_index = 0;
  int send_limit = 0;
  bit send_gaps  = 1'b0;
  bit car_take   = 1'b0;
  bit car_done   = 1'b0;

  always @(negedge clk) begin
    if (car_done) begin
      car_done  = 1'b0;
      car_valid = 1'b0;
    end
    if (!car_valid) begin
      if (send_index < send_limit && !(send_gaps && random_range(0, 3) == 0)) begin
        car_valid = 1'b1;
        car_data  = carrier_words[1 + send_index][45:0];
      end else begin
        car_data  = {14'(random_word()), random_word()};
      end
    end
    car_take = car_valid && car_ready && rst_n;
  end

  always @(posedge clk) begin
    if (car_take && rst_n) begin
      send_index++;
      car_done      = 1'b1;
      last_progress = $realtime;
      if (port_timing) take_times.push_back($realtime);
    end
    car_take = 1'b0;
  end

  // ============================================================================
  // Receiver
  // ============================================================================

  // 0: always ready, 1: random, 2: long stretches low
  int          ready_mode      = 0;
  int          ready_count     = 0;
  bit          ready_low_phase = 1'b0;

  // +stall=N holds dec_ready low until N cycles after the first word
  int          stall_cycles    = 0;
  int          stall_left      = 0;
  bit          stall_armed     = 1'b0;

  bit          rx_take         = 1'b0;
  logic [31:0] rx_take_data    = '0;
  bit          rx_take_last    = 1'b0;
  bit          hold_check      = 1'b0;
  logic [31:0] hold_data       = '0;
  bit          hold_last       = 1'b0;

  int          rx_block        = 0;
  int          rx_word         = 0;
  int          rx_since_reset  = 0;
  bit          rx_seq_known    = 1'b0;
  int          rx_last_seq     = 0;
  bit          first_seq_known = 1'b0;
  int          first_seq       = 0;
  logic [31:0] last_status     = '0;
  int          halfiter_peak   = 0;
  int          cut_blocks      = 0;
  realtime     block_end_time  [0:MAX_BLOCKS-1];

  // The blocks behind the held one fill both slots. Block 2 cannot start while
  // block 0 waits in the output buffer, so block 4 has no slot to fill.
  function automatic void end_stall();
    $display("output held for %0d cycles after the first word: %0d carriers taken, %0d blocks out",
             stall_cycles, send_index, rx_block);
    if (stall_cycles < 16 * HALFITER_HIGH)
      fail($sformatf("stall of %0d cycles is shorter than two block decode times", stall_cycles));
    if (expected_total < 4)
      fail("stall: the case needs at least four blocks");
    else if (send_index <= block_carrier[3])
      fail($sformatf("stall: block 3 not filled behind block 0 (%0d carriers taken, %0d needed)",
                     send_index, block_carrier[3] + 1));
    if (expected_total > 4 && send_index > block_carrier[4])
      fail("stall: block 4 filled while block 0 was held in the output buffer");
  endfunction

  function automatic bit next_ready();
    if (stall_armed) return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) end_stall();
      return 1'b0;
    end
    case (ready_mode)
      1: return random_range(0, 3) != 0;
      2: begin
        if (ready_count == 0) begin
          ready_low_phase = !ready_low_phase;
          ready_count     = ready_low_phase ? random_range(1500, 4000) : random_range(200, 1500);
        end
        ready_count--;
        return !ready_low_phase && random_range(0, 1) == 1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void receive_status(logic [31:0] data);
    logic [31:0] expected;
    int          halfiter;
    int          sequence_number;
    expected        = expected_words[1 + rx_block * BLOCK_WORDS + DATA_WORDS];
    halfiter        = int'(data[25:16]);
    sequence_number = int'(data[15:8]);

    if ((data & STATUS_MASK) !== (expected & STATUS_MASK))
      fail($sformatf("block %0d status: expected 0x%08h got 0x%08h (bits 25:8 not compared)",
                     rx_block, expected & STATUS_MASK, data));
    if (halfiter < HALFITER_LOW || halfiter > HALFITER_HIGH)
      fail($sformatf("block %0d status: halfiter_max %0d outside %0d to %0d",
                     rx_block, halfiter, HALFITER_LOW, HALFITER_HIGH));

    // sequence
    if (rx_seq_known) begin
      if (sequence_number != (rx_last_seq + 1) % 256)
        fail($sformatf("block %0d status: sequence %0d after %0d", rx_block, sequence_number, rx_last_seq));
    end else if (first_seq_known) begin
      if (sequence_number != first_seq)
        fail($sformatf("block %0d status: first sequence after a core reset %0d, after the first reset %0d",
                       rx_block, sequence_number, first_seq));
    end else begin
      if (sequence_number > 1) fail($sformatf("first block status: sequence %0d", sequence_number));
      first_seq       = sequence_number;
      first_seq_known = 1'b1;
    end
    rx_seq_known = 1'b1;
    rx_last_seq  = sequence_number;

    if (halfiter > halfiter_peak) halfiter_peak = halfiter;
    last_status = data;
  endfunction

  function automatic void receive_word(logic [31:0] data, bit last);
    logic [31:0] expected;
    if (rx_block >= expected_total) begin
      fail($sformatf("word 0x%08h (last %0d) after the %0d expected blocks", data, last, expected_total));
      return;
    end
    if (rx_word < DATA_WORDS) begin
      expected = expected_words[1 + rx_block * BLOCK_WORDS + rx_word];
      if (last) begin
        fail($sformatf("block %0d: dec_last on data word %0d", rx_block, rx_word));
      end else begin
        if (data !== expected)
          fail($sformatf("block %0d word %0d: expected 0x%08h got 0x%08h", rx_block, rx_word, expected, data));
        rx_word++;
        return;
      end
    end else begin
      if (!last) fail($sformatf("block %0d: status word without dec_last", rx_block));
      receive_status(data);
    end
    block_end_time[rx_block] = $realtime;
    rx_block++;
    rx_since_reset++;
    rx_word = 0;
  endfunction

  always @(negedge clk) begin
    if (hold_check && rst_n && (!dec_valid || dec_data !== hold_data || dec_last !== hold_last))
      fail($sformatf("output word 0x%08h (last %0d) changed or withdrawn while dec_ready was low",
                     hold_data, hold_last));
    if (stall_armed && dec_valid && rst_n) begin
      stall_armed = 1'b0;
      stall_left  = stall_cycles;
    end
    dec_ready    = next_ready();
    rx_take      = dec_valid && dec_ready && rst_n;
    rx_take_data = dec_data;
    rx_take_last = dec_last;
    hold_check   = dec_valid && !dec_ready && rst_n;
    hold_data    = dec_data;
    hold_last    = dec_last;
  end

  always @(posedge clk) begin
    if (rx_take && rst_n) begin
      receive_word(rx_take_data, rx_take_last);
      last_progress = $realtime;
    end
    rx_take = 1'b0;
  end

  // A block cut by a core reset is dropped, and counting starts again
  always @(negedge rst_n) begin
    hold_check = 1'b0;
    rx_take    = 1'b0;
    car_take   = 1'b0;
    if (rx_word > 0) begin
      $display("block %0d cut by core reset after %0d words, dropped", rx_block, rx_word);
      cut_blocks++;
    end
    rx_word        = 0;
    rx_since_reset = 0;
    rx_seq_known   = 1'b0;
  end

  // ============================================================================
  // Traffic
  // ============================================================================

  logic [31:0] frame_reg     = 32'h104;
  bit          traffic_go    = 1'b0;
  bit          traffic_abort = 1'b0;
  bit          traffic_done  = 1'b0;
  bit          frames_run    = 1'b0;
  bit          frame_writes  = 1'b1;
  bit          held_monitor  = 1'b0;
  bit          held_done     = 1'b0;
  int          hook_phy      = -1;
  int          hook_carrier  = 0;
  int          hold_phy      = -1;

  task automatic send_until(int limit);
    send_limit = limit;
    while (send_index < limit && !traffic_abort) @(negedge clk);
  endtask

  // Carrier built by the testbench, sent after those of the case
  task automatic send_word(logic [45:0] word);
    carrier_words[1 + send_limit] = 64'(word);
    send_until(send_limit + 1);
  endtask

  task automatic wait_blocks(int count);
    while (rx_block < count && !traffic_abort) @(negedge clk);
  endtask

  // Writes of the traffic process are judged only while no core reset cut it
  task automatic traffic_write(logic [11:0] address, logic [31:0] data, string what);
    apb_check(1'b1, address, data, CHECK_NONE, '0, what);
    if (!traffic_abort && (apb_aborted || apb_error))
      fail($sformatf("%s: write of 0x%08h to 0x%03h ended with PSLVERR", what, data, address));
  endtask

  // Offer the next carrier with CTRL bit 0 low, then enable again
  task automatic ctrl_test();
    int held;
    apb_check(1'b1, ADDR_CTRL, 32'h0, CHECK_OK, '0, "CTRL disable");
    input_open = 1'b0;
    held       = send_index;
    send_limit = send_index + 1;
    repeat (HOLD_CYCLES) @(negedge clk);
    if (send_index != held) fail("a carrier was accepted while CTRL bit 0 was low");
    input_open = 1'b1;
    apb_check(1'b1, ADDR_CTRL, 32'h1, CHECK_OK, '0, "CTRL enable");
    send_until(held + 1);
  endtask

  // With the sender paused inside an open frame
  task automatic midframe_tests(int p);
    int          map_in_use;
    int          map_other;
    int          row_in_use;
    int          row_other;
    logic [31:0] frame;
    repeat (32) @(negedge clk);
    map_in_use = int'(frame_words[1 + p][1:0]);
    map_other  = (map_in_use + 1) % 3;
    row_in_use = MAP_ROWS * map_in_use + 7;
    row_other  = MAP_ROWS * map_other + 9;

    // map in use
    apb_check(1'b1, tone_address(row_in_use), tone_variant(tone_rows[row_in_use]), CHECK_REFUSED, '0,
              "write to the map in use");
    apb_check(1'b0, tone_address(row_in_use), '0, CHECK_VALUE, tone_rows[row_in_use],
              "map in use after a refused write");

    // another map
    apb_check(1'b1, tone_address(row_other), tone_variant(tone_rows[row_other]), CHECK_OK, '0,
              "write to an inactive map");
    apb_check(1'b0, tone_address(row_other), '0, CHECK_VALUE, tone_variant(tone_rows[row_other]),
              "inactive map after a write");
    apb_check(1'b1, tone_address(row_other), tone_rows[row_other], CHECK_OK, '0, "inactive map restore");
    apb_check(1'b0, tone_address(row_other), '0, CHECK_VALUE, tone_rows[row_other], "inactive map restore");

    // settings of the open frame are latched
    frame      = frame_words[1 + p];
    frame[1:0] = 2'(map_other);
    frame[3:2] = frame[3:2] == 2'd0 ? 2'd2 : 2'd0;
    apb_check(1'b1, ADDR_FRAME, frame, CHECK_OK, '0, "FRAME change inside a frame");
    frame_reg = frame;
  endtask

  // A tone-map write to the map of PHY block p, started while the carriers
  // before its block mark still need the tone-map port every cycle. It is
  // refused, or lands before the frame opens. A write that landed just before
  // the mark may end up to TONE_SLACK cycles after it, because its answer
  // still has to cross into pclk.
  task automatic hold_test(int p);
    int          row;
    logic [31:0] variant;
    logic [31:0] value;
    realtime     mark_time;
    realtime     close_time;
    realtime     end_time;
    bit          finished;
    bit          ended_ok;
    int          map;
    bit          row_used [MAP_ROWS];
    map = int'(frame_words[1 + p][1:0]);

    // a row of the map that no carrier of the case uses
    for (int r = 0; r < MAP_ROWS; r++) row_used[r] = 1'b0;
    for (int c = 0; c < carrier_total; c++)
      if (carrier_words[1 + c][42:32] < 11'(CARRIERS)) row_used[int'(carrier_words[1 + c][42:35])] = 1'b1;
    row = -1;
    for (int r = 0; r < MAP_ROWS; r++)
      if (!row_used[r]) row = MAP_ROWS * map + r;
    if (row < 0) begin
      fail("hold: every row of the map is in use");
      return;
    end
    variant  = tone_variant(tone_rows[row]);
    finished = 1'b0;

    // carriers back to back across the block mark, then a gap inside the frame
    send_limit = phy_start[p] + TONE_RUN;
    while (send_index < phy_start[p] - TONE_LEAD) @(negedge clk);
    fork
      begin
        apb_check(1'b1, tone_address(row), variant, CHECK_NONE, '0, "tone write against a block mark");
        ended_ok = !apb_error && !apb_aborted;
        end_time = apb_end_time;
        finished = 1'b1;
      end
    join_none
    while (send_index <= phy_start[p]) @(negedge clk);
    mark_time = $realtime;
    while (send_index < send_limit) @(negedge clk);
    repeat (HOLD_CYCLES) @(negedge clk);
    send_until(phy_close[p] + 1);
    close_time = $realtime;
    while (!finished) @(negedge clk);

    // outcome
    if (ended_ok)
      $display("tone write against block mark %0d ended %0.0f ns after it, the frame closed after %0.0f ns",
               p, end_time - mark_time, close_time - mark_time);
    else
      $display("tone write against block mark %0d refused", p);
    if (ended_ok && end_time > mark_time + TONE_SLACK * period_ns)
      fail($sformatf("tone write to map %0d ended normally %0.0f ns after its block mark", map, end_time - mark_time));
    value = ended_ok ? variant : tone_rows[row];
    apb_check(1'b0, tone_address(row), '0, CHECK_VALUE, value, "tone row after a write against a block mark");
    if (ended_ok) traffic_write(tone_address(row), tone_rows[row], "tone row restore");
  endtask

  task automatic run_traffic();
    int k;
    for (int p = 0; p < phy_count && !traffic_abort; p++) begin
      if (p == hold_phy) begin
        hold_test(p);
        continue;
      end
      send_until(phy_start[p]);
      if (traffic_abort) break;
      if (p > 0) begin
        if (decode_total > 0) begin
          k = phy_first_block[p];
          if (k > 0 && k < decode_total) begin
            wait_blocks(k);
            traffic_write(ADDR_DECODE, decode_words[1 + k], "DECODE before its block");
          end
        end
        if (frame_writes) begin
          traffic_write(ADDR_FRAME, frame_words[1 + p], "FRAME before its PHY block");
          frame_reg = frame_words[1 + p];
        end
      end
      if (frames_run && p < 2) ctrl_test();
      if (p == hook_phy) begin
        send_until(hook_carrier);
        if (!traffic_abort) midframe_tests(p);
      end

      // FRAME of the next block goes in early, so no gap comes before its mark
      if (p + 1 == hold_phy) begin
        send_limit = phy_start[p + 1] + TONE_RUN;
        while (send_index <= phy_start[p] + 16) @(negedge clk);
        traffic_write(ADDR_FRAME, frame_words[2 + p], "FRAME ahead of its PHY block");
        frame_reg = frame_words[2 + p];
      end
    end
    send_until(carrier_total);
  endtask

  initial begin
    forever begin
      wait (traffic_go);
      run_traffic();
      traffic_go   = 1'b0;
      traffic_done = 1'b1;
    end
  end

  task automatic start_traffic();
    rx_block     = 0;
    rx_word      = 0;
    traffic_done = 1'b0;
    traffic_go   = 1'b1;
  endtask

  // PHY block of carrier c when c lies inside a frame that is still open, else -1
  function automatic int open_frame_of(int c);
    for (int p = 0; p < phy_count; p++)
      if (c > phy_start[p] && c < phy_end[p])
        return !phy_refused[p] && phy_blocks[p] > 0 && c <= phy_close[p] ? p : -1;
    return -1;
  endfunction

  // Once a run, while a frame is held by backpressure: change FRAME, and try
  // the map in use if the frame cannot close during the access
  initial begin
    int          low_cycles;
    int          p;
    int          row;
    logic [31:0] frame;
    low_cycles = 0;
    forever begin
      @(negedge clk);
      p = open_frame_of(send_index);
      if (held_monitor && !held_done && rst_n && input_open && car_valid && !car_ready && p >= 0)
        low_cycles++;
      else
        low_cycles = 0;
      if (low_cycles == HOLD_CYCLES) begin
        frame       = frame_reg;
        frame[1:0]  = frame[1:0] == 2'd0 ? 2'd1 : 2'd0;
        frame[3:2]  = frame[3:2] == 2'd0 ? 2'd1 : 2'd0;
        frame[11:8] = 4'd15;
        $display("carrier %0d held by backpressure, FRAME set to 0x%03h", send_index, frame);
        apb_check(1'b1, ADDR_FRAME, frame, CHECK_OK, '0, "FRAME change while a frame is held");
        frame_reg = frame;
        if (phy_close[p] - send_index > 200) begin
          row = MAP_ROWS * int'(frame_words[1 + p][1:0]) + 11;
          apb_check(1'b1, tone_address(row), tone_variant(tone_rows[row]), CHECK_REFUSED, '0,
                    "write to the map in use while its frame is held");
          apb_check(1'b0, tone_address(row), '0, CHECK_VALUE, tone_rows[row], "map in use while its frame is held");
        end
        held_done = 1'b1;
      end
    end
  end

  // ============================================================================
  // Configuration and counters
  // ============================================================================

  // Poll STATUS until the core has left reset
  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_value(ADDR_STATUS, status, "STATUS");
      if (status === 32'h0) return;
      if (status !== 32'h1) fail($sformatf("STATUS reads 0x%08h", status));
    end
    fail("STATUS bit 0 still high 20 reads after rst_n rose");
  endtask

  task automatic program_tone_map();
    for (int m = 0; m < 3; m++) begin
      if ((maps_used & (1 << m)) != 0) begin
        for (int r = MAP_ROWS * m; r < MAP_ROWS * (m + 1); r++)
          add_write(tone_address(r), tone_rows[r], "tone map load");
        add_read(tone_address(MAP_ROWS * m), tone_rows[MAP_ROWS * m], "tone map first row");
        add_read(tone_address(MAP_ROWS * m + MAP_ROWS - 1), tone_rows[MAP_ROWS * m + MAP_ROWS - 1],
                 "tone map last row");
      end
    end
    run_script();
  endtask

  task automatic program_registers();
    logic [31:0] decode;
    decode = decode_total > 0 ? decode_words[1] : config_words[1];
    add_write(ADDR_FRAME, config_words[0], "FRAME");
    add_write(ADDR_DECODE, decode, "DECODE");
    add_write(ADDR_P0, config_words[2], "P0");
    for (int q = 0; q < 4; q++) add_write(ADDR_Q0 + 12'(4 * q), config_words[3 + q], "Q");
    add_write(ADDR_PLOAD, random_word(), "PLOAD");
    add_read(ADDR_FRAME, config_words[0] & FRAME_MASK, "FRAME");
    add_read(ADDR_DECODE, decode & DECODE_MASK, "DECODE");
    add_read(ADDR_P0, config_words[2] & 32'hFFF, "P0");
    for (int q = 0; q < 4; q++) add_read(ADDR_Q0 + 12'(4 * q), config_words[3 + q] & 32'hFFF, "Q");
    run_script();
    frame_reg = config_words[0];
  endtask

  task automatic enable_input();
    input_open = 1'b1;
    add_write(ADDR_CTRL, 32'h1, "CTRL enable");
    add_read(ADDR_CTRL, 32'h1, "CTRL");
    run_script();
  endtask

  function automatic void add_reset_values(string what);
    add_read(ADDR_ID, ID_VALUE, {what, ", ID"});
    add_read(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    add_read(ADDR_CTRL, 32'h0, {what, ", CTRL"});
    add_read(ADDR_FRAME, 32'h104, {what, ", FRAME"});
    add_read(ADDR_DECODE, 32'h14, {what, ", DECODE"});
    add_read(ADDR_P0, 32'd53, {what, ", P0"});
    add_read(ADDR_Q0, 32'd1, {what, ", Q0"});
    add_read(ADDR_Q0 + 12'h4, 32'd1041, {what, ", Q1"});
    add_read(ADDR_Q0 + 12'h8, 32'd9, {what, ", Q2"});
    add_read(ADDR_Q0 + 12'hC, 32'd1049, {what, ", Q3"});
    add_read(ADDR_BLOCKS, 32'h0, {what, ", BLOCKS"});
    add_read(ADDR_LAST, 32'h0, {what, ", LAST"});
    add_read(ADDR_DROPS, 32'h0, {what, ", DROPS"});
    add_read(ADDR_ABORTS, 32'h0, {what, ", ABORTS"});
    add_read(ADDR_SYMS, 32'h0, {what, ", SYMS"});
  endfunction

  // Counts of an earlier case in the same run, and the SYMS range left by an
  // APB reset that cleared the count while carriers were in flight
  logic [31:0] counter_base [0:2] = '{32'h0, 32'h0, 32'h0};
  bit          syms_range         = 1'b0;
  int          syms_after_low     = 0;
  int          syms_after_high    = 0;

  function automatic logic [31:0] counter_sum(logic [31:0] a, logic [31:0] b);
    return {a[31:16] + b[31:16], a[15:0] + b[15:0]};
  endfunction

  task automatic check_counters();
    logic [31:0] syms;
    add_read(ADDR_BLOCKS, 32'(rx_since_reset), "BLOCKS");
    add_read(ADDR_LAST, last_status, "LAST");
    add_read(ADDR_DROPS, counter_sum(counter_base[0], counter_words[0]), "DROPS");
    add_read(ADDR_ABORTS, counter_sum(counter_base[1], counter_words[1]), "ABORTS");
    if (!syms_range) add_read(ADDR_SYMS, counter_sum(counter_base[2], counter_words[2]), "SYMS");
    run_script();
    if (syms_range) begin
      read_value(ADDR_SYMS, syms, "SYMS");
      if (int'(syms) < syms_after_low || int'(syms) > syms_after_high)
        fail($sformatf("SYMS reads %0d, expected %0d to %0d carriers with sym_last after presetn",
                       syms, syms_after_low, syms_after_high));
    end
  endtask

  // ============================================================================
  // Register refusals
  // ============================================================================

  function automatic void add_stage(int p0, int q0, int q1, int q2, int q3);
    add_write(ADDR_P0, 32'(p0), "P0 staged");
    add_write(ADDR_Q0, 32'(q0), "Q0 staged");
    add_write(ADDR_Q0 + 12'h4, 32'(q1), "Q1 staged");
    add_write(ADDR_Q0 + 12'h8, 32'(q2), "Q2 staged");
    add_write(ADDR_Q0 + 12'hC, 32'(q3), "Q3 staged");
  endfunction

  task automatic refusal_tests();
    logic [11:0] unlisted   [10] = '{12'h008, 12'h00C, 12'h034, 12'h038, 12'h03C,
                                     12'h054, 12'h100, 12'h7FC, 12'hECC, 12'hFFC};
    logic [11:0] read_only  [7]  = '{ADDR_ID, ADDR_STATUS, ADDR_BLOCKS, ADDR_LAST,
                                     ADDR_DROPS, ADDR_ABORTS, ADDR_SYMS};
    int          p0_refused [13] = '{0, 2, 54, 15, 25, 35, 39, 65, 1027, 2080, 2081, 2083, 4093};
    logic [31:0] row;
    int          tone_row;

    // FRAME
    add_write(ADDR_FRAME, 32'h0000_0306, "FRAME");
    add_read(ADDR_FRAME, 32'h0000_0306, "FRAME");
    add_write(ADDR_FRAME, 32'hABCD_52C5, "FRAME with unlisted bits");
    add_read(ADDR_FRAME, 32'h0000_0205, "FRAME with unlisted bits");
    add_read(ADDR_FRAME | 12'h3, 32'h0000_0205, "FRAME with address bits 1:0 set");
    add_refusal(ADDR_FRAME, 32'h0000_0307, "FRAME map 3");
    add_refusal(ADDR_FRAME, 32'h0000_030D, "FRAME rate 3");
    add_refusal(ADDR_FRAME, 32'h0000_0015, "FRAME FEC block count 0");
    add_refusal(ADDR_FRAME, 32'h0000_003F, "FRAME with every field invalid");
    add_write(ADDR_FRAME, 32'h0000_0F30, "FRAME mini-ROBO, 15 blocks");
    add_read(ADDR_FRAME, 32'h0000_0F30, "FRAME mini-ROBO, 15 blocks");

    // DECODE
    add_write(ADDR_DECODE, 32'h0000_001F, "DECODE");
    add_read(ADDR_DECODE, 32'h0000_001F, "DECODE");
    add_write(ADDR_DECODE, 32'hFFFF_FFE3, "DECODE with unlisted bits");
    add_read(ADDR_DECODE, 32'h0000_0003, "DECODE with unlisted bits");
    add_refusal(ADDR_DECODE, 32'h0000_0000, "DECODE cap 0");
    add_refusal(ADDR_DECODE, 32'h0000_0010, "DECODE cap 0 with early stop");
    add_refusal(ADDR_DECODE, 32'hFFFF_FFF0, "DECODE cap 0 with unlisted bits");

    // P0
    add_write(ADDR_P0, 32'hFFFF_F035, "P0 with unlisted bits");
    add_read(ADDR_P0, 32'd53, "P0 with unlisted bits");
    add_write(ADDR_P0, 32'd2079, "P0 2079");
    add_read(ADDR_P0, 32'd2079, "P0 2079");
    foreach (p0_refused[i]) add_refusal(ADDR_P0, 32'(p0_refused[i]), $sformatf("P0 %0d", p0_refused[i]));

    // Q0 to Q3
    for (int q = 0; q < 4; q++) begin
      add_write(ADDR_Q0 + 12'(4 * q), 32'd2079, "Q 2079");
      add_read(ADDR_Q0 + 12'(4 * q), 32'd2079, "Q 2079");
      add_write(ADDR_Q0 + 12'(4 * q), 32'hABC0_1234, "Q with unlisted bits");
      add_read(ADDR_Q0 + 12'(4 * q), 32'h0000_0234, "Q with unlisted bits");
      add_refusal(ADDR_Q0 + 12'(4 * q), 32'd2080, "Q 2080");
      add_refusal(ADDR_Q0 + 12'(4 * q), 32'd4095, "Q 4095");
    end

    // PLOAD with offsets that collide modulo 4
    add_stage(17, 0, 1, 0, 0);
    add_refused(ADDR_PLOAD, 32'h0, "PLOAD of P0 17, Q (0, 1, 0, 0)");
    add_stage(19, 0, 1, 0, 0);
    add_refused(ADDR_PLOAD, 32'h0, "PLOAD of P0 19, Q (0, 1, 0, 0)");
    add_read(ADDR_P0, 32'd19, "P0 after a refused PLOAD");
    add_read(ADDR_Q0 + 12'h4, 32'd1, "Q1 after a refused PLOAD");

    // tone codes 9 to 15
    tone_row = MAP_ROWS * int'(config_words[0][1:0]) + 3;
    for (int n = 0; n < 8; n++) begin
      row = tone_rows[tone_row];
      row[4*n +: 4] = 4'(9 + n % 7);
      add_refusal(tone_address(tone_row), row, $sformatf("tone code %0d in nibble %0d", 9 + n % 7, n));
    end
    add_read(tone_address(tone_row), tone_rows[tone_row], "tone row after refused writes");

    // unlisted addresses
    foreach (unlisted[i]) begin
      add_read_refused(unlisted[i], "unlisted address");
      add_refused(unlisted[i], random_word(), "unlisted address");
    end

    // read-only and write-only registers
    foreach (read_only[i]) add_refusal(read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
    add_read_refused(ADDR_PLOAD, "read of PLOAD");
    run_script();
  endtask

  // ============================================================================
  // Permutation staging
  // ============================================================================

  // From an active permutation with P0 = 1 mod 4 and every Q = 0 mod 4, two
  // Q registers are restaged one at a time, and each step alone is no valid
  // permutation. A block decoded before PLOAD must use the old one.
  task automatic staging_test();
    logic [31:0] staged [0:4];
    int          changed [$];
    logic [11:0] first_address;
    logic [11:0] second_address;

    read_value(ADDR_DROPS, counter_base[0], "DROPS before staging");
    read_value(ADDR_ABORTS, counter_base[1], "ABORTS before staging");
    read_value(ADDR_SYMS, counter_base[2], "SYMS before staging");
    send_index = 0;
    send_limit = 0;
    load_case("staging", 1'b0);
    staged[4] = SENTINEL;
    $readmemh("tests/cases/staging/staged.hex", staged);
    if (staged[4] === SENTINEL) begin
      fail("tests/cases/staging/staged.hex missing or short");
      return;
    end
    for (int r = 0; r < 4; r++)
      if (staged[1 + r] !== config_words[3 + r]) changed.push_back(r);
    if (staged[0] !== config_words[2] || changed.size() != 2 || config_words[2][1:0] != 2'd1 ||
        phy_count != 3 || expected_total != 3) begin
      fail("staging: case must hold three PHY blocks and restage two Q registers under P0 = 1 mod 4");
      return;
    end
    for (int p = 1; p < phy_count; p++)
      if (frame_words[1 + p] !== frame_words[1]) fail("staging: PHY blocks must share one FRAME");
    first_address  = ADDR_Q0 + 12'(4 * changed[0]);
    second_address = ADDR_Q0 + 12'(4 * changed[1]);
    program_tone_map();
    program_registers();
    rx_block = 0;
    rx_word  = 0;

    // first Q alone
    add_write(first_address, staged[1 + changed[0]], "first Q restaged");
    add_read(first_address, staged[1 + changed[0]], "first Q restaged");
    add_refused(ADDR_PLOAD, random_word(), "PLOAD with one Q restaged");
    run_script();
    send_until(phy_start[1]);
    wait_blocks(1);

    // both restaged, not yet loaded
    add_write(second_address, staged[1 + changed[1]], "second Q restaged");
    add_read(second_address, staged[1 + changed[1]], "second Q restaged");
    run_script();
    send_until(phy_start[2]);
    wait_blocks(2);

    // load
    add_write(ADDR_PLOAD, random_word(), "PLOAD of the restaged permutation");
    add_read(ADDR_P0, staged[0], "P0 after PLOAD");
    for (int q = 0; q < 4; q++) add_read(ADDR_Q0 + 12'(4 * q), staged[1 + q], "Q after PLOAD");
    run_script();
    send_until(carrier_total);
    wait_blocks(3);
    repeat (200) @(negedge clk);
    if (dec_valid) fail("dec_valid high after the last expected block");
    check_counters();
  endtask

  // ============================================================================
  // Core reset alone
  // ============================================================================

  // One-cycle pulses of rst_n at several points of a tone-map write
  task automatic reset_pulse_tests();
    int          phases [4] = '{1, 3, 6, 9};
    int          row_pulse;
    int          row_next;
    logic [31:0] value;
    bit          ended_ok;
    row_pulse = MAP_ROWS * int'(config_words[0][1:0]) + 20;
    row_next  = row_pulse + 1;

    foreach (phases[i]) begin
      apb_lock();
      fork
        apb_request(1'b1, tone_address(row_pulse), tone_variant(tone_rows[row_pulse]), CHECK_NONE, '0,
                    "tone write across a reset pulse");
        begin
          repeat (phases[i]) @(posedge pclk);
          @(negedge clk);
          #2.0;
          rst_n = 1'b0;
          @(negedge clk);
          #2.0;
          rst_n = 1'b1;
        end
      join
      ended_ok = !apb_error && !apb_aborted;
      apb_unlock();

      wait_core_ready();
      read_value(tone_address(row_pulse), value, "tone row after a reset pulse");
      if (ended_ok && value !== tone_variant(tone_rows[row_pulse]))
        fail($sformatf("tone write ended without PSLVERR across a reset pulse but holds 0x%08h", value));
      else if (value !== tone_rows[row_pulse] && value !== tone_variant(tone_rows[row_pulse]))
        fail($sformatf("tone row after a reset pulse holds 0x%08h", value));
      add_read(tone_address(row_next), tone_rows[row_next], "next tone row after a reset pulse");
      add_write(tone_address(row_pulse), tone_rows[row_pulse], "tone row restore");
      add_read(tone_address(row_pulse), tone_rows[row_pulse], "tone row restore");
      run_script();
    end
    add_reset_values("after reset pulses");
    run_script();
  endtask

  // Long core reset while a block leaves, then the case again from the start
  task automatic core_reset_test();
    logic [11:0] core_addresses [13] = '{ADDR_CTRL, ADDR_FRAME, ADDR_DECODE, ADDR_P0, ADDR_Q0,
                                         ADDR_Q0 + 12'h4, ADDR_Q0 + 12'h8, ADDR_Q0 + 12'hC, ADDR_BLOCKS,
                                         ADDR_LAST, ADDR_DROPS, ADDR_ABORTS, ADDR_SYMS};
    int          row_reset;
    logic [31:0] value;
    realtime     reset_time;
    row_reset = MAP_ROWS * int'(config_words[0][1:0]) + 30;

    while (!(rx_block == 0 && rx_word >= 40)) @(negedge clk);

    // reset during a DECODE write
    apb_lock();
    fork
      apb_request(1'b1, ADDR_DECODE, 32'h0000_001F, CHECK_NONE, '0, "DECODE write across a core reset");
      begin
        repeat (3) @(posedge pclk);
        @(negedge clk);
        #2.0;
        reset_time    = $realtime;
        traffic_abort = 1'b1;
        rst_n         = 1'b0;
        input_open    = 1'b0;
        #1.0;
        if (car_ready) fail("car_ready high 1 ns after rst_n fell");
        if (dec_valid) fail("dec_valid high 1 ns after rst_n fell");
      end
    join
    if (!apb_aborted && !apb_error && apb_end_time > reset_time + 20.0)
      fail("APB write ended without PSLVERR more than a cycle after rst_n fell");
    apb_unlock();

    // accesses while the core is in reset
    repeat (2) @(negedge pclk);
    add_read(ADDR_STATUS, 32'h1, "STATUS in core reset");
    add_read(ADDR_ID, ID_VALUE, "ID in core reset");
    foreach (core_addresses[i]) begin
      add_read_refused(core_addresses[i], "read in core reset");
      add_refused(core_addresses[i], 32'h0000_0001, "write in core reset");
    end
    add_refused(ADDR_PLOAD, 32'h0, "PLOAD in core reset");
    add_refused(tone_address(row_reset), tone_variant(tone_rows[row_reset]), "tone write in core reset");
    add_read_refused(tone_address(row_reset), "tone read in core reset");
    run_script();

    // stop the sender while the design accepts nothing
    while (!traffic_done) @(negedge clk);
    car_valid     = 1'b0;
    car_take      = 1'b0;
    car_done      = 1'b0;
    send_index    = 0;
    send_limit    = 0;
    traffic_abort = 1'b0;
    if (rx_block != 0 || cut_blocks != 1)
      fail($sformatf("%0d blocks out and %0d cut when the core reset came", rx_block, cut_blocks));

    // access in the first cycle after the reset
    @(negedge pclk);
    #3.0;
    rst_n = 1'b1;
    add_read(ADDR_DECODE, 32'h14, "DECODE in the first cycle after rst_n rose");
    run_script();
    wait_core_ready();
    add_reset_values("after core reset");
    add_read(tone_address(row_reset), tone_rows[row_reset], "tone row written in core reset");
    run_script();
  endtask

  // Map 2, cap 6 and another permutation written before a core reset pulse.
  // The next frame after CTRL is enabled again decodes with the reset values.
  task automatic core_defaults_test();
    send_index = 0;
    send_limit = 0;
    load_case("defaults", 1'b0);
    maps_used = 7;
    program_tone_map();
    add_write(ADDR_FRAME, 32'h0000_0202, "FRAME map 2 before a core reset");
    add_write(ADDR_DECODE, 32'h0000_0006, "DECODE cap 6 before a core reset");
    add_stage(19, 1, 1065, 33, 1081);
    add_write(ADDR_PLOAD, random_word(), "PLOAD before a core reset");
    add_read(ADDR_FRAME, 32'h0000_0202, "FRAME before a core reset");
    add_read(ADDR_DECODE, 32'h0000_0006, "DECODE before a core reset");
    run_script();

    // pulse
    @(negedge clk);
    #2.0;
    rst_n      = 1'b0;
    input_open = 1'b0;
    repeat (4) @(negedge clk);
    @(negedge pclk);
    #3.0;
    rst_n = 1'b1;
    add_read(ADDR_FRAME, 32'h104, "FRAME in the first cycle after rst_n rose");
    run_script();
    add_reset_values("after a core reset with settings changed");
    run_script();

    // next frame on the reset values
    enable_input();
    frame_writes = 1'b0;
    start_traffic();
    while (!traffic_done) @(negedge clk);
    wait_blocks(expected_total);
    repeat (200) @(negedge clk);
    if (dec_valid) fail("dec_valid high after the last expected block");
    check_counters();
    frame_writes = 1'b1;
  endtask

  // ============================================================================
  // APB reset alone
  // ============================================================================

  // presetn while block 0 decodes and block 1 fills, with map 2, cap 6 and
  // another permutation active. The blocks keep the settings they took, the
  // registers return to their reset values, and the input stays shut until
  // CTRL is written. The next PHY block and block 1 run on the reset values.
  task automatic apb_reset_test();
    int      early_index;
    int      held_index;
    realtime fall_time;

    while (send_index <= block_carrier[0]) @(negedge clk);
    repeat (200) @(negedge clk);
    early_index = send_index;
    repeat (HOLD_CYCLES) @(negedge clk);
    if (rx_block != 0 || rx_word != 0 || send_index > block_carrier[1])
      fail("apb_reset: presetn must come while block 0 decodes and block 1 fills");

    // presetn during a DECODE write
    apb_lock();
    fork
      apb_request(1'b1, ADDR_DECODE, 32'h0000_000F, CHECK_NONE, '0, "DECODE write cut by presetn");
      begin
        repeat (3) @(negedge pclk);
        #3.3;
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        fall_time   = $realtime;
        repeat (3) @(posedge clk);
        #1.0;
        input_open = 1'b0;
        held_index = send_index;
      end
    join
    repeat (4) @(negedge pclk);

    // access in the first cycle after presetn rose
    #1.3;
    presetn = 1'b1;
    apb_request(1'b0, ADDR_FRAME, '0, CHECK_VALUE, 32'h104, "FRAME in the first cycle after presetn rose");
    apb_unlock();
    add_reset_values("after presetn in mid-traffic");
    run_script();

    // input shut until CTRL is written
    repeat (HOLD_CYCLES) @(negedge clk);
    if (send_index != held_index)
      fail($sformatf("%0d carriers taken after presetn fell, before CTRL was written", send_index - held_index));
    $display("presetn at %0.0f ns, carrier %0d; input enabled again at %0.0f ns",
             fall_time, held_index, $realtime);
    syms_after_low  = 0;
    syms_after_high = 0;
    for (int c = early_index; c < carrier_total; c++) begin
      if (carrier_words[1 + c][44] && carrier_words[1 + c][42:32] < 11'(CARRIERS)) begin
        syms_after_high++;
        if (c >= held_index) syms_after_low++;
      end
    end
    syms_range = 1'b1;
    enable_input();
  endtask

  // presetn at several points of a write to a staged register, with the input
  // enabled and another value in the register beforehand
  task automatic apb_reset_write_test();
    logic [31:0] reset_value;
    logic [31:0] new_value;
    logic [11:0] address;

    for (int phase = 0; phase < 8; phase++) begin
      address     = phase % 2 == 0 ? ADDR_P0 : ADDR_Q0 + 12'h8;
      reset_value = phase % 2 == 0 ? 32'd53 : 32'd9;
      new_value   = phase % 2 == 1 ? 32'(100 + phase) : phase == 0 ? 32'd19 : phase == 2 ? 32'd87 : 32'd101;
      input_open  = 1'b1;
      add_write(ADDR_CTRL, 32'h1, "CTRL before presetn");
      add_write(ADDR_DECODE, 32'h0000_0003, "DECODE before presetn");
      add_write(address, new_value + 32'd2, "register before presetn");
      run_script();

      // write cut by presetn
      apb_lock();
      fork
        apb_request(1'b1, address, new_value, CHECK_NONE, '0, "write cut by presetn");
        begin
          repeat (phase * 2) @(negedge pclk);
          #3.3;
          presetn     = 1'b0;
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          #1.0;
          if (apb_pready || apb_pslverr) fail("apb_pready or apb_pslverr high 1 ns after presetn fell");
          repeat (3) @(posedge clk);
          #1.0;
          input_open = 1'b0;
        end
      join
      repeat (2 + phase) @(negedge pclk);

      // release just after a falling or just before a rising edge, then access at once
      if (phase % 2 == 0) #1.3;
      else #9.5;
      presetn = 1'b1;
      apb_request(1'b0, address, '0, CHECK_VALUE, reset_value, "read in the first cycle after presetn rose");
      apb_unlock();

      add_read(ADDR_ID, ID_VALUE, "ID after presetn");
      add_read(ADDR_CTRL, 32'h0, "CTRL after presetn");
      add_read(ADDR_DECODE, 32'h14, "DECODE after presetn");
      add_read(address, reset_value, "register read again after presetn");
      run_script();
      repeat (random_range(20, 200)) @(negedge clk);
    end
  endtask

  // ============================================================================
  // Scan mode
  // ============================================================================

  // With scan_mode high and scan_en low every reset comes straight from its
  // pin, so each domain leaves reset as its pin rises. The handover case then
  // decodes in this mode.
  task automatic scan_mode_test();
    @(negedge clk);
    scan_mode = 1'b1;
    add_read(ADDR_STATUS, 32'h0, "STATUS after scan_mode rose");
    add_read(ADDR_CTRL, 32'h1, "CTRL after scan_mode rose");
    add_read(ADDR_DECODE, config_words[1] & DECODE_MASK, "DECODE after scan_mode rose");
    run_script();

    // core reset from its pin
    @(negedge clk);
    #2.0;
    rst_n = 1'b0;
    repeat (2) @(negedge pclk);
    add_read(ADDR_STATUS, 32'h1, "STATUS in a core reset with scan_mode high");
    add_read_refused(ADDR_DECODE, "DECODE in a core reset with scan_mode high");
    run_script();
    @(negedge pclk);
    #3.0;
    rst_n = 1'b1;
    add_read(ADDR_DECODE, 32'h14, "DECODE in the first cycle after rst_n rose with scan_mode high");
    add_read(ADDR_STATUS, 32'h0, "STATUS after rst_n rose with scan_mode high");
    run_script();

    // APB reset from its pin
    @(negedge pclk);
    #3.3;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    #1.3;
    presetn = 1'b1;
    add_read(ADDR_DECODE, 32'h14, "DECODE in the first cycle after presetn rose with scan_mode high");
    add_reset_values("after both resets with scan_mode high");
    run_script();

    // a tone write meets a block mark on its map
    send_index = 0;
    send_limit = 0;
    load_case("handover", 1'b0);
    choose_hold();
    program_tone_map();
    program_registers();
    enable_input();
    start_traffic();
    while (!traffic_done) @(negedge clk);
    wait_blocks(expected_total);
    repeat (200) @(negedge clk);
    if (dec_valid) fail("dec_valid high after the last expected block");
    check_counters();
  endtask

  // ============================================================================
  // One-carrier PHY blocks
  // ============================================================================

  // A PHY block of one loaded carrier in each ROBO mode, each abandoned by the
  // next block mark. The last mark opens a mini-ROBO block, which is refused.
  task automatic single_carrier_test();
    int          map;
    logic [31:0] aborts;
    logic [31:0] drops;
    logic [31:0] frame;
    map = (int'(frame_words[phy_count][1:0]) + 1) % 3;

    read_value(ADDR_ABORTS, aborts, "ABORTS before one-carrier blocks");
    read_value(ADDR_DROPS, drops, "DROPS before one-carrier blocks");
    add_write(tone_address(MAP_ROWS * map), 32'h2222_2222, "QPSK row for one-carrier blocks");
    run_script();

    for (int robo = 0; robo < 4; robo++) begin
      frame = 32'h100 | 32'(robo << 4) | 32'(map);
      add_write(ADDR_FRAME, frame, "FRAME of a one-carrier block");
      run_script();
      frame_reg = frame;
      send_word({1'b1, 1'b0, 1'b1, 11'd0, 8'(random_range(16, 255)), 12'(random_word()), 12'(random_word())});
    end

    repeat (HOLD_CYCLES) @(negedge clk);
    add_read(ADDR_ABORTS, (aborts + 32'd3) & 32'hFFFF, "ABORTS after one-carrier blocks");
    add_read(ADDR_DROPS, drops + 32'h0001_0000, "DROPS after one-carrier blocks");
    run_script();
  endtask

  // ============================================================================
  // Frames
  // ============================================================================

  function automatic void choose_pause();
    for (int p = 0; p < phy_count; p++) begin
      if (hook_phy < 0 && !phy_refused[p] && phy_blocks[p] > 0 && phy_close[p] - phy_start[p] >= 8) begin
        hook_phy     = p;
        hook_carrier = phy_start[p] + (phy_close[p] - phy_start[p]) / 2;
      end
    end
    if (hook_phy < 0) fail("frames: no PHY block to pause inside");
  endfunction

  // First block mark that opens a frame on another map than the one before
  function automatic void choose_hold();
    for (int p = 1; p < phy_count; p++) begin
      if (hold_phy < 0 && !phy_refused[p] && phy_blocks[p] > 0 && frame_words[1 + p][1:0] != frame_words[p][1:0] &&
          phy_start[p] - phy_start[p - 1] > TONE_LEAD + 32 && phy_close[p] - phy_start[p] > 2 * TONE_RUN)
        hold_phy = p;
    end
    if (hold_phy < 0) fail($sformatf("hold: case %s has no block mark to write against", case_name));
  endfunction

  // The last frame is closed once its last FEC block has filled, else it stays open
  task automatic frames_final_check();
    int last;
    int row;
    last = phy_count - 1;
    if (expect_aborts == 0) fail("frames: the case abandons no FEC block");
    if (drops_high == 0) fail("frames: the case has no carrier with index 1155 or more");
    if (phy_refused[last]) return;
    row = MAP_ROWS * int'(frame_words[1 + last][1:0]) + 3;
    if (phy_blocks[last] < int'(frame_words[1 + last][11:8])) begin
      add_refused(tone_address(row), tone_variant(tone_rows[row]), "write to the map of the open last frame");
      add_read(tone_address(row), tone_rows[row], "map of the open last frame");
    end else begin
      add_write(tone_address(row), tone_rows[row], "write to the map of the closed last frame");
    end
    run_script();
  endtask

  // ============================================================================
  // Tone-map write against a block mark
  // ============================================================================

  // Carrier n of a short PHY block, the block mark on carrier 0
  function automatic logic [45:0] cut_carrier(int n);
    return {n == 0, 1'b0, n == 0, 11'(n), 8'(random_range(4, 255)), 12'(random_word()), 12'(random_word())};
  endfunction

  // A write to row 146 (map 1) while the block mark of a map 1 frame arrives
  // 3 to 10 clk cycles after its setup phase, followed by 1 to 20 carriers and
  // then none. It lands before the frame opens or is refused, within the
  // tone-map port bound. A block mark on map 0 then ends the frame, and map 0
  // is masked so that its frame holds no LLR.
  task automatic tone_cut_test();
    int          row;
    int          probe;
    int          delay;
    int          burst;
    int          aborts;
    int          refused;
    int          landed;
    logic [31:0] value;
    logic [31:0] variant;
    realtime     setup_time;
    realtime     end_time;
    realtime     limit_time;
    bit          finished;
    bit          ended_ok;
    string       outcome;
    row   = MAP_ROWS + 1;
    probe = MAP_ROWS + 2;

    // map 0 masked, map 1 with codes 1 to 8
    for (int r = 0; r < 2 * MAP_ROWS; r++) begin
      tone_rows[r] = '0;
      if (r >= MAP_ROWS)
        for (int n = 0; n < 8; n++) tone_rows[r][4*n +: 4] = 4'(random_range(1, 8));
    end
    maps_used   = 3;
    port_timing = 1'b1;
    program_tone_map();
    add_write(ADDR_FRAME, 32'h0000_0201, "FRAME map 1, rate 1/2, two blocks");
    run_script();
    enable_input();
    aborts  = 0;
    refused = 0;
    landed  = 0;

    for (int point = 0; point < CUT_POINTS; point++) begin
      delay   = 3 + point % 8;
      burst   = 1 + random_range(1, 20);
      value   = tone_rows[row];
      variant = tone_variant(value);
      for (int n = 0; n < burst; n++) carrier_words[1 + send_limit + n] = 64'(cut_carrier(n));
      #(0.5 * random_range(0, 39));

      // write, and the block mark while it crosses
      apb_lock();
      finished = 1'b0;
      fork
        begin
          apb_request(1'b1, tone_address(row), variant, CHECK_NONE, '0, "tone write against a block mark");
          ended_ok = !apb_error && !apb_aborted;
          end_time = apb_end_time;
          finished = 1'b1;
        end
      join_none
      @(posedge apb_psel);
      @(posedge pclk);
      setup_time = $realtime;
      repeat (delay) @(posedge clk);
      send_limit += burst;
      limit_time  = setup_time + PORT_CYCLES * PCLK_PERIOD + burst * period_ns;
      while (!finished && $realtime < limit_time + CUT_WAIT * PCLK_PERIOD) @(negedge pclk);

      // An access still open is released by a core reset, which also ends the
      // frame, so the remaining points still run.
      if (!finished) begin
        fail($sformatf("tone write with a block mark %0d clk cycles after its setup phase: %s %0.0f ns, bound %0.0f ns",
                       delay, "no PREADY after", $realtime - setup_time, limit_time - setup_time));
        port_timing = 1'b0;
        @(negedge clk);
        #2.0;
        rst_n      = 1'b0;
        input_open = 1'b0;
        repeat (4) @(negedge clk);
        #2.0;
        rst_n = 1'b1;
        while (!finished) @(negedge pclk);
        apb_unlock();
        car_valid  = 1'b0;
        car_take   = 1'b0;
        car_done   = 1'b0;
        send_limit = send_index;
        wait_core_ready();
        add_write(ADDR_FRAME, 32'h0000_0201, "FRAME map 1 after a core reset");
        run_script();
        enable_input();
        read_value(tone_address(row), tone_rows[row], "tone row after a core reset");
        port_timing = 1'b1;
        aborts      = 0;
        continue;
      end
      apb_unlock();
      send_until(send_limit);
      outcome = ended_ok ? "ended normally" : "refused";
      $display("block mark %0d clk cycles after the setup phase, %0d carriers: tone write %s %0.1f ns after its setup phase",
               delay, burst, outcome, end_time - setup_time);
      if (ended_ok) landed++;
      else refused++;

      // frame open on map 1, row as the outcome says
      add_refused(tone_address(probe), tone_variant(tone_rows[probe]), "write to map 1 while its frame is open");
      add_read(tone_address(row), ended_ok ? variant : value, {"tone row after a write that ", outcome});
      run_script();
      if (ended_ok) tone_rows[row] = variant;

      // next block mark on map 0
      add_write(ADDR_FRAME, 32'h0000_0200, "FRAME map 0");
      run_script();
      send_word(cut_carrier(0));
      aborts++;
      add_write(ADDR_FRAME, 32'h0000_0201, "FRAME map 1");
      run_script();
    end

    add_read(ADDR_ABORTS, 32'(aborts), "ABORTS after frames ended by a block mark");
    run_script();
    port_timing = 1'b0;
    $display("tone writes against a block mark: %0d refused, %0d ended normally", refused, landed);
  endtask

  // ============================================================================
  // STATUS across resets
  // ============================================================================

  // STATUS must read 0 in the first cycle after a presetn pulse of any length,
  // because rst_n stays high. Against rst_n itself it may lag by up to two
  // pclk edges after the fall and four after the rise.
  task automatic status_reset_test();
    real lengths  [8] = '{10.0, 17.0, 24.0, 31.0, 40.0, 49.0, 58.0, 70.0};
    real releases [6] = '{0.6, 3.5, 6.5, 9.5, 13.0, 18.5};
    real phases   [5] = '{0.5, 4.5, 9.5, 12.5, 19.0};
    int  fall_edges;
    int  rise_edges;

    // presetn pulses, released at a time given after a rising edge of pclk
    foreach (releases[r]) begin
      foreach (lengths[l]) begin
        add_write(ADDR_DECODE, 32'h0000_0003, "DECODE before presetn");
        run_script();
        apb_lock();
        @(posedge pclk);
        #(4.0 * PCLK_PERIOD + releases[r] - lengths[l]);
        presetn = 1'b0;
        #(lengths[l]);
        presetn = 1'b1;
        apb_request(1'b0, ADDR_STATUS, '0, CHECK_VALUE, 32'h0,
                    $sformatf("STATUS after presetn low for %0.1f ns, released %0.1f ns after a rising edge",
                              lengths[l], releases[r]));
        apb_unlock();
        add_read(ADDR_DECODE, 32'h0000_0014, "DECODE after presetn");
        run_script();
      end
    end

    // rst_n pulses, STATUS setup phase at a counted rising edge of pclk
    foreach (phases[i]) begin
      fall_edges = 3 + i % 2;
      rise_edges = 5 + i % 3;
      apb_lock();
      @(posedge pclk);
      #(phases[i]);
      rst_n      = 1'b0;
      input_open = 1'b0;
      repeat (fall_edges - 1) @(posedge pclk);
      apb_request(1'b0, ADDR_STATUS, '0, CHECK_VALUE, 32'h1,
                  $sformatf("STATUS taken at pclk edge %0d after rst_n fell %0.1f ns after a rising edge",
                            fall_edges, phases[i]));
      @(posedge pclk);
      #(phases[(i + 2) % 5]);
      rst_n = 1'b1;
      repeat (rise_edges - 1) @(posedge pclk);
      apb_request(1'b0, ADDR_STATUS, '0, CHECK_VALUE, 32'h0,
                  $sformatf("STATUS taken at pclk edge %0d after rst_n rose %0.1f ns after a rising edge",
                            rise_edges, phases[(i + 2) % 5]));
      apb_unlock();
      wait_core_ready();
    end
  endtask

  // ============================================================================
  // Runs
  // ============================================================================

  string test_name;
  int    seed;
  bit    with_decode;

  task automatic report_throughput();
    real bits;
    real span;
    if (expected_total < 2) begin
      fail("throughput needs at least two blocks");
      return;
    end
    bits = real'(INFO_BITS) * real'(expected_total - 1);
    span = block_end_time[expected_total - 1] - block_end_time[0];
    $display("FIGURE throughput_mbps %0.2f", 1000.0 * bits / span);
    $display("FIGURE steady_from_ns %0.0f", block_end_time[0]);
    $display("FIGURE steady_to_ns %0.0f", block_end_time[expected_total - 1]);
  endtask

  // Both resets again, for a test that follows the case traffic
  task automatic restart();
    @(negedge clk);
    #1.0;
    rst_n      = 1'b0;
    presetn    = 1'b0;
    input_open = 1'b0;
    repeat (20) @(negedge clk);
    #2.0;
    rst_n = 1'b1;
    @(negedge pclk);
    #4.0;
    presetn = 1'b1;
    wait_core_ready();
  endtask

  // Case traffic with the checks of the run
  task automatic case_run();
    // configuration
    load_case(case_name, with_decode);
    if (test_name == "perm3") begin
      add_reset_values("after reset");
      run_script();
    end
    program_tone_map();
    if (test_name == "perm3") refusal_tests();
    if (test_name == "core_reset") reset_pulse_tests();
    program_registers();
    if (test_name == "perm3") begin
      add_stage(17, 0, 1, 0, 0);
      add_refused(ADDR_PLOAD, 32'h0, "PLOAD while the case permutation is active");
      run_script();
    end
    if (frames_run) choose_pause();
    enable_input();

    // traffic
    start_traffic();
    if (test_name == "core_reset") begin
      core_reset_test();
      program_registers();
      enable_input();
      start_traffic();
    end
    if (test_name == "apb_reset") apb_reset_test();
    while (!traffic_done) @(negedge clk);
    wait_blocks(expected_total);
    repeat (200) @(negedge clk);
    if (dec_valid) fail("dec_valid high after the last expected block");
    check_counters();

    // run results
    if (test_name == "perm3") staging_test();
    if (test_name == "apb_reset") begin
      apb_reset_write_test();
      status_reset_test();
    end
    if (test_name == "rates") begin
      restart();
      tone_cut_test();
    end
    if (test_name == "core_reset") begin
      core_defaults_test();
      scan_mode_test();
    end
    if (test_name == "robo") single_carrier_test();
    if (frames_run) frames_final_check();
    if (test_name == "backpressure" && !held_done) fail("backpressure: no frame was held by backpressure");
    if (test_name == "workload") begin
      report_throughput();
      $display("FIGURE idle_from_ns %0.0f", $realtime);
      repeat (2000) @(negedge clk);
      $display("FIGURE idle_to_ns %0.0f", $realtime);
    end
  endtask

  task automatic end_run();
    if (rx_block != expected_total) fail($sformatf("%0d of %0d blocks received", rx_block, expected_total));
    if (expected_total > 0) $display("FIGURE halfiter_cycles %0d", halfiter_peak);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h2545_F491;
    with_decode = test_name == "early_cap";
    if ($value$plusargs("stall=%d", stall_cycles)) stall_armed = stall_cycles > 0;
    $display("test %s, case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, period_ns);

    // run settings
    case (test_name)
      "workload", "rates", "robo", "early", "early_cap", "perm3": ;
      "mods", "random": begin
        ready_mode = 1;
        send_gaps  = 1'b1;
      end
      "frames": begin
        frames_run   = 1'b1;
        held_monitor = 1'b1;
      end
      "backpressure": begin
        ready_mode   = 2;
        held_monitor = 1'b1;
      end
      "core_reset": ready_mode = 1;
      "apb_reset": begin
        ready_mode   = 1;
        frame_writes = 1'b0;
      end
      default: begin
        fail({"unknown test ", test_name});
        $finish;
      end
    endcase

    // both resets
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge clk);
    checks_on = 1'b1;
    repeat (16) @(negedge clk);
    #2.0;
    rst_n = 1'b1;
    @(negedge pclk);
    #4.0;
    presetn = 1'b1;
    wait_core_ready();

    // run
    case_run();
    end_run();
  end

endmodule
