//////////////////////////////////////////////////////////////////////////////
// tdec_regs.sv    APB3 register file of the turbo decoder
//////////////////////////////////////////////////////////////////////////////

module tdec_regs (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  // The core reset in pclk is also sampled, to report the core state.
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_pclk_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  // Flops that drive tone-map controls take rst_n as a synchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        apb_rst_clk_n,

  output logic        cfg_enable,
  output logic [1:0]  cfg_map,
  output logic [1:0]  cfg_rate,
  output logic [1:0]  cfg_robo,
  output logic [3:0]  cfg_fec_count,
  output logic [3:0]  cfg_cap,
  output logic        cfg_early,
  output logic [11:0] cfg_p0,
  output logic [11:0] cfg_q0,
  output logic [11:0] cfg_q1,
  output logic [11:0] cfg_q2,
  output logic [11:0] cfg_q3,

  output logic        tm_req,
  output logic        tm_we,
  output logic [8:0]  tm_row,
  output logic [31:0] tm_wdata,
  input  logic        tm_ack,
  input  logic        tm_refused,
  input  logic [31:0] tm_rdata,

  input  logic        frame_open,
  input  logic [1:0]  frame_map,

  input  logic        status_valid,
  input  logic [31:0] status_word,
  input  logic        stat_drop,
  input  logic        stat_refused,
  input  logic        stat_abort,
  input  logic        stat_symbol
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID       = 10'h000;
  localparam logic [9:0]  WORD_STATUS   = 10'h001;
  localparam logic [9:0]  WORD_CTRL     = 10'h004;
  localparam logic [9:0]  WORD_FRAME    = 10'h005;
  localparam logic [9:0]  WORD_DECODE   = 10'h006;
  localparam logic [9:0]  WORD_P0       = 10'h007;
  localparam logic [9:0]  WORD_Q0       = 10'h008;
  localparam logic [9:0]  WORD_Q1       = 10'h009;
  localparam logic [9:0]  WORD_Q2       = 10'h00A;
  localparam logic [9:0]  WORD_Q3       = 10'h00B;
  localparam logic [9:0]  WORD_PLOAD    = 10'h00C;
  localparam logic [9:0]  WORD_BLOCKS   = 10'h010;
  localparam logic [9:0]  WORD_LAST     = 10'h011;
  localparam logic [9:0]  WORD_DROPS    = 10'h012;
  localparam logic [9:0]  WORD_ABORTS   = 10'h013;
  localparam logic [9:0]  WORD_SYMS     = 10'h014;
  localparam logic [9:0]  WORD_TMAP     = 10'h200;
  localparam int          TMAP_ROWS     = 435;
  localparam int          MAP_ROWS      = 145;

  localparam logic [31:0] ID_VALUE      = 32'h7DEC_0100;

  // reset values
  localparam logic [1:0]  FRAME_MAP     = 2'd0;
  localparam logic [1:0]  FRAME_RATE    = 2'd1;
  localparam logic [1:0]  FRAME_ROBO    = 2'd0;
  localparam logic [3:0]  FRAME_FEC     = 4'd1;
  localparam logic [3:0]  DECODE_CAP    = 4'd4;
  localparam logic        DECODE_EARLY  = 1'b1;
  localparam logic [11:0] PERM_P0       = 12'd53;
  localparam logic [11:0] PERM_Q0       = 12'd1;
  localparam logic [11:0] PERM_Q1       = 12'd1041;
  localparam logic [11:0] PERM_Q2       = 12'd9;
  localparam logic [11:0] PERM_Q3       = 12'd1049;

  localparam logic [11:0] BLOCK_SYMBOLS = 12'd2080;

  // An access that finds the core in reset ends with PSLVERR after this many
  // pclk cycles, when core_up can only show a reset that began after it.
  localparam logic [2:0]  OPEN_LIMIT    = 3'd5;

  // ===========================================================================
  // APB side (pclk)
  // ===========================================================================

  logic        request;
  logic        request_rst_n;
  logic        ack_seen;
  logic        core_up;
  logic        core_running;
  logic [9:0]  hold_word;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [2:0]  open_count;
  logic        response_error;
  logic [31:0] response_data;
  logic        ack;

  logic [9:0]  apb_word;
  logic        access_open;
  logic        local_hit;
  logic [31:0] local_data;
  logic        launch;
  logic        answer_core;
  logic        answer_down;

  assign apb_word    = apb_paddr[11:2];
  assign access_open = apb_psel && !apb_pready;
  assign local_hit   = apb_word == WORD_ID || apb_word == WORD_STATUS;
  assign local_data  = apb_word == WORD_ID ? ID_VALUE : {31'b0, !core_running};

  assign launch      = access_open && !local_hit && !request && !ack_seen && core_up;
  assign answer_core = request && ack_seen;
  assign answer_down = access_open && !local_hit && !request && !core_up && open_count == OPEN_LIMIT;

  // ---------------------------------------------------------------------------
  // Crossings into pclk
  // ---------------------------------------------------------------------------

  tdec_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (core_rst_pclk_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // core_up restarts low after an APB reset. No request is raised before it
  // rises, and by then an acknowledge given just before the reset has passed.
  tdec_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_pclk_n),
    .q     (core_up)
  );

  // STATUS reports the core reset through flops that no reset clears, so an
  // APB reset alone never shows as a core reset. They settle while rst_n is
  // held low with pclk running.
  tdec_sync u_core_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_pclk_n),
    .q     (core_running)
  );

  // ---------------------------------------------------------------------------
  // Request and held access
  // ---------------------------------------------------------------------------

  // A core reset withdraws the request at once, so the core never serves a
  // request raised before its reset.
  assign request_rst_n = apb_rst_n && core_rst_pclk_n;

  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (answer_core) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_word  <= apb_word;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      open_count   <= '0;
    end else begin
      if (!access_open) begin
        open_count <= '0;
      end else if (open_count != OPEN_LIMIT) begin
        open_count <= open_count + 3'd1;
      end

      if (apb_pready) begin
        if (apb_penable || !apb_psel) begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      end else if (access_open && local_hit) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= apb_pwrite;
        apb_prdata  <= apb_pwrite ? 32'b0 : local_data;
      end else if (answer_core) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata  <= response_data;
      end else if (answer_down) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
    end
  end

  // ===========================================================================
  // Core side (clk)
  // ===========================================================================

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_EXEC,
    SERVE_TMAP,
    SERVE_DONE
  } serve_state_t;

  serve_state_t serve_state;
  logic         request_seen;
  logic         withdrawn;
  logic [9:0]   cmd_word;
  logic         cmd_write;
  logic [31:0]  cmd_wdata;

  logic [11:0]  staged_p0;
  logic [11:0]  staged_q0;
  logic [11:0]  staged_q1;
  logic [11:0]  staged_q2;
  logic [11:0]  staged_q3;
  logic [15:0]  count_blocks;
  logic [31:0]  last_status;
  logic [15:0]  count_drops;
  logic [15:0]  count_refused;
  logic [15:0]  count_aborts;
  logic [15:0]  count_symbols;

  tdec_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // ---------------------------------------------------------------------------
  // APB reset clear
  // ---------------------------------------------------------------------------

  // While the APB side is in reset, the register map is held at its reset
  // values and a pending access is dropped. request_seen can stay high for a
  // cycle of the clear, so nothing is captured during it.
  logic apb_clear;

  assign apb_clear = !apb_rst_clk_n;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  logic capture;

  assign capture = serve_state == SERVE_IDLE && request_seen && !apb_clear;

  // Address and write flag reach the tone-map macro, so they take the
  // synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_word  <= '0;
      cmd_write <= 1'b0;
    end else if (capture) begin
      cmd_word  <= hold_word;
      cmd_write <= hold_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_wdata <= hold_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic        tmap_hit;
  logic [8:0]  tmap_row;
  logic [1:0]  tmap_map;
  logic        tmap_in_use;
  logic        tmap_bad_code;
  logic        readable;
  logic        writable;
  logic        value_ok;
  logic        access_error;
  logic [31:0] read_data;
  logic        exec;
  logic        write_ok;

  assign tmap_hit    = cmd_word >= WORD_TMAP && cmd_word < WORD_TMAP + 10'(TMAP_ROWS);
  assign tmap_row    = cmd_word[8:0];
  assign tmap_map    = tmap_row >= 9'(2 * MAP_ROWS) ? 2'd2 : tmap_row >= 9'(MAP_ROWS) ? 2'd1 : 2'd0;
  assign tmap_in_use = frame_open && frame_map == tmap_map;

  // tone codes 9 to 15
  always_comb begin
    tmap_bad_code = 1'b0;
    for (int n = 0; n < 8; n++) begin
      if (cmd_wdata[4*n+3] && cmd_wdata[4*n+:3] != 3'b000) begin
        tmap_bad_code = 1'b1;
      end
    end
  end

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    case (cmd_word)
      WORD_CTRL,
      WORD_FRAME,
      WORD_DECODE,
      WORD_P0,
      WORD_Q0,
      WORD_Q1,
      WORD_Q2,
      WORD_Q3: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      WORD_PLOAD: begin
        writable = 1'b1;
      end
      WORD_BLOCKS,
      WORD_LAST,
      WORD_DROPS,
      WORD_ABORTS,
      WORD_SYMS: begin
        readable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    read_data = '0;
    case (cmd_word)
      WORD_CTRL:   read_data[0]     = cfg_enable;
      WORD_FRAME:  read_data[11:0]  = {cfg_fec_count, 2'b00, cfg_robo, cfg_rate, cfg_map};
      WORD_DECODE: read_data[4:0]   = {cfg_early, cfg_cap};
      WORD_P0:     read_data[11:0]  = staged_p0;
      WORD_Q0:     read_data[11:0]  = staged_q0;
      WORD_Q1:     read_data[11:0]  = staged_q1;
      WORD_Q2:     read_data[11:0]  = staged_q2;
      WORD_Q3:     read_data[11:0]  = staged_q3;
      WORD_BLOCKS: read_data[15:0]  = count_blocks;
      WORD_LAST:   read_data        = last_status;
      WORD_DROPS:  read_data        = {count_refused, count_drops};
      WORD_ABORTS: read_data[15:0]  = count_aborts;
      WORD_SYMS:   read_data[15:0]  = count_symbols;
      default:     read_data        = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Value checks
  // ---------------------------------------------------------------------------

  logic [11:0] value;
  logic [5:0]  residue5;
  logic [7:0]  residue13;
  logic        multiple5;
  logic        multiple13;
  logic        p0_ok;
  logic        q_ok;
  logic [3:0]  bank_hit;

  assign value = cmd_wdata[11:0];

  // 16 is 1 mod 5 and 3 mod 13, so the nibble sums keep the residues.
  assign residue5  = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]);
  assign residue13 = 8'(value[3:0]) + 8'(value[7:4]) * 8'd3 + 8'(value[11:8]) * 8'd9;

  always_comb begin
    multiple5  = 1'b0;
    multiple13 = 1'b0;
    for (int k = 0; k <= 45; k += 5) begin
      if (residue5 == 6'(k)) begin
        multiple5 = 1'b1;
      end
    end
    for (int k = 0; k <= 195; k += 13) begin
      if (residue13 == 8'(k)) begin
        multiple13 = 1'b1;
      end
    end
  end

  assign p0_ok = value[0] && !multiple5 && !multiple13 && value < BLOCK_SYMBOLS;
  assign q_ok  = value < BLOCK_SYMBOLS;

  // (P0 r + Q(r)) mod 4 must hit every residue once
  logic [1:0] bank0;
  logic [1:0] bank1;
  logic [1:0] bank2;
  logic [1:0] bank3;

  assign bank0 = staged_q0[1:0];
  assign bank1 = staged_p0[1:0] + staged_q1[1:0];
  assign bank2 = {staged_p0[0], 1'b0} + staged_q2[1:0];
  assign bank3 = staged_p0[1:0] + {staged_p0[0], 1'b0} + staged_q3[1:0];

  always_comb begin
    bank_hit        = '0;
    bank_hit[bank0] = 1'b1;
    bank_hit[bank1] = 1'b1;
    bank_hit[bank2] = 1'b1;
    bank_hit[bank3] = 1'b1;
  end

  always_comb begin
    case (cmd_word)
      WORD_FRAME:  value_ok = cmd_wdata[1:0] != 2'd3 && cmd_wdata[3:2] != 2'd3 && cmd_wdata[11:8] != 4'd0;
      WORD_DECODE: value_ok = cmd_wdata[3:0] != 4'd0;
      WORD_P0:     value_ok = p0_ok;
      WORD_Q0,
      WORD_Q1,
      WORD_Q2,
      WORD_Q3:     value_ok = q_ok;
      WORD_PLOAD:  value_ok = &bank_hit;
      default:     value_ok = 1'b1;
    endcase
  end

  always_comb begin
    if (tmap_hit) begin
      access_error = cmd_write && (tmap_bad_code || tmap_in_use);
    end else if (cmd_write) begin
      access_error = !(writable && value_ok);
    end else begin
      access_error = !readable;
    end
  end

  assign exec     = serve_state == SERVE_EXEC;
  assign write_ok = exec && cmd_write && !tmap_hit && !access_error;

  // ---------------------------------------------------------------------------
  // Serve sequence
  // ---------------------------------------------------------------------------

  logic finish;
  logic tmap_start;
  logic tmap_end;

  assign tmap_start = exec && tmap_hit && !access_error;
  assign tmap_end   = serve_state == SERVE_TMAP && (tm_ack || tm_refused);
  assign finish     = (exec && !tmap_start) || tmap_end;

  // A request that falls before its answer was withdrawn by an APB reset.
  // It is completed, but not acknowledged, so a later request can never be
  // paired with its answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state    <= SERVE_IDLE;
      ack            <= 1'b0;
      withdrawn      <= 1'b0;
      response_data  <= '0;
      response_error <= 1'b0;
    end else if (apb_clear) begin
      serve_state <= SERVE_IDLE;
      ack         <= 1'b0;
      withdrawn   <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          withdrawn <= 1'b0;
          if (request_seen) begin
            serve_state <= SERVE_EXEC;
          end
        end
        SERVE_EXEC: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
          if (tmap_start) begin
            serve_state <= SERVE_TMAP;
          end
        end
        SERVE_TMAP: begin
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
        end
        SERVE_DONE: begin
          if (!request_seen) begin
            ack         <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase

      if (finish) begin
        if (withdrawn || !request_seen) begin
          serve_state <= SERVE_IDLE;
        end else begin
          ack         <= 1'b1;
          serve_state <= SERVE_DONE;
        end
      end

      if (exec && !tmap_start) begin
        response_error <= access_error;
        response_data  <= cmd_write ? 32'b0 : read_data;
      end else if (tmap_end) begin
        response_error <= tm_refused;
        response_data  <= cmd_write ? 32'b0 : tm_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tone-map access
  // ---------------------------------------------------------------------------

  logic tm_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_pending <= 1'b0;
    end else if (apb_clear) begin
      tm_pending <= 1'b0;
    end else if (tmap_start) begin
      tm_pending <= 1'b1;
    end else if (tm_ack || tm_refused) begin
      tm_pending <= 1'b0;
    end
  end

  // The request is masked during the clear as well, so the last grant comes
  // before the clear and its write reaches the macro in the first cycle of it.
  assign tm_req   = tm_pending && !apb_clear;
  assign tm_we    = cmd_write;
  assign tm_row   = tmap_row;
  assign tm_wdata = cmd_wdata;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 1'b0;
      cfg_map       <= FRAME_MAP;
      cfg_rate      <= FRAME_RATE;
      cfg_robo      <= FRAME_ROBO;
      cfg_fec_count <= FRAME_FEC;
      cfg_cap       <= DECODE_CAP;
      cfg_early     <= DECODE_EARLY;
      staged_p0     <= PERM_P0;
      staged_q0     <= PERM_Q0;
      staged_q1     <= PERM_Q1;
      staged_q2     <= PERM_Q2;
      staged_q3     <= PERM_Q3;
      cfg_p0        <= PERM_P0;
      cfg_q0        <= PERM_Q0;
      cfg_q1        <= PERM_Q1;
      cfg_q2        <= PERM_Q2;
      cfg_q3        <= PERM_Q3;
    end else if (apb_clear) begin
      cfg_enable    <= 1'b0;
      cfg_map       <= FRAME_MAP;
      cfg_rate      <= FRAME_RATE;
      cfg_robo      <= FRAME_ROBO;
      cfg_fec_count <= FRAME_FEC;
      cfg_cap       <= DECODE_CAP;
      cfg_early     <= DECODE_EARLY;
      staged_p0     <= PERM_P0;
      staged_q0     <= PERM_Q0;
      staged_q1     <= PERM_Q1;
      staged_q2     <= PERM_Q2;
      staged_q3     <= PERM_Q3;
      cfg_p0        <= PERM_P0;
      cfg_q0        <= PERM_Q0;
      cfg_q1        <= PERM_Q1;
      cfg_q2        <= PERM_Q2;
      cfg_q3        <= PERM_Q3;
    end else if (write_ok) begin
      case (cmd_word)
        WORD_CTRL: begin
          cfg_enable <= cmd_wdata[0];
        end
        WORD_FRAME: begin
          cfg_map       <= cmd_wdata[1:0];
          cfg_rate      <= cmd_wdata[3:2];
          cfg_robo      <= cmd_wdata[5:4];
          cfg_fec_count <= cmd_wdata[11:8];
        end
        WORD_DECODE: begin
          cfg_cap   <= cmd_wdata[3:0];
          cfg_early <= cmd_wdata[4];
        end
        WORD_P0: begin
          staged_p0 <= value;
        end
        WORD_Q0: begin
          staged_q0 <= value;
        end
        WORD_Q1: begin
          staged_q1 <= value;
        end
        WORD_Q2: begin
          staged_q2 <= value;
        end
        WORD_Q3: begin
          staged_q3 <= value;
        end
        WORD_PLOAD: begin
          cfg_p0 <= staged_p0;
          cfg_q0 <= staged_q0;
          cfg_q1 <= staged_q1;
          cfg_q2 <= staged_q2;
          cfg_q3 <= staged_q3;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_blocks  <= '0;
      last_status   <= '0;
      count_drops   <= '0;
      count_refused <= '0;
      count_aborts  <= '0;
      count_symbols <= '0;
    end else if (apb_clear) begin
      count_blocks  <= '0;
      last_status   <= '0;
      count_drops   <= '0;
      count_refused <= '0;
      count_aborts  <= '0;
      count_symbols <= '0;
    end else begin
      if (status_valid) begin
        count_blocks <= count_blocks + 16'd1;
        last_status  <= status_word;
      end
      if (stat_drop) begin
        count_drops <= count_drops + 16'd1;
      end
      if (stat_refused) begin
        count_refused <= count_refused + 16'd1;
      end
      if (stat_abort) begin
        count_aborts <= count_aborts + 16'd1;
      end
      if (stat_symbol) begin
        count_symbols <= count_symbols + 16'd1;
      end
    end
  end

endmodule
