// ------------------------------------------------------------------------------
// tdec.sv    Demapper and turbo decoder top level
// ------------------------------------------------------------------------------

module tdec #(
  parameter int WINDOW = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        car_valid,
  input  logic [45:0] car_data,
  output logic        car_ready,

  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_last,
  input  logic        dec_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic       core_rst_n;
  logic       apb_rst_n;
  logic       core_rst_pclk_n;
  logic       apb_rst_clk_n;
  logic       front_clk;
  logic       chbuf_clk;
  logic [3:0] worker_clk;
  logic       xbar_clk;
  logic       out_clk;

  logic       front_enable;
  logic       chbuf_enable;
  logic [3:0] worker_enable;
  logic       xbar_enable;
  logic       out_enable;

  tdec_clkrst u_clkrst (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .front_enable    (front_enable),
    .chbuf_enable    (chbuf_enable),
    .worker_enable   (worker_enable),
    .xbar_enable     (xbar_enable),
    .out_enable      (out_enable),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .apb_rst_clk_n   (apb_rst_clk_n),
    .front_clk       (front_clk),
    .chbuf_clk       (chbuf_clk),
    .worker_clk      (worker_clk),
    .xbar_clk        (xbar_clk),
    .out_clk         (out_clk)
  );

  // Chains are stitched after placement, so the outputs start tied low
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------------

  logic        cfg_enable;
  logic [1:0]  cfg_map;
  logic [1:0]  cfg_rate;
  logic [1:0]  cfg_robo;
  logic [3:0]  cfg_fec_count;
  logic [3:0]  cfg_cap;
  logic        cfg_early;
  logic [11:0] cfg_p0;
  logic [11:0] cfg_q0;
  logic [11:0] cfg_q1;
  logic [11:0] cfg_q2;
  logic [11:0] cfg_q3;

  logic        tm_req;
  logic        tm_we;
  logic [8:0]  tm_row;
  logic [31:0] tm_wdata;
  logic        tm_ack;
  logic        tm_refused;
  logic [31:0] tm_rdata;

  logic        frame_open;
  logic [1:0]  frame_map;
  logic        frame_done;

  logic        status_valid;
  logic [31:0] status_word;
  logic        stat_drop;
  logic        stat_refuse;
  logic        stat_abandon;
  logic        stat_symbol;

  tdec_regs u_regs (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_rst_clk_n   (apb_rst_clk_n),
    .cfg_enable      (cfg_enable),
    .cfg_map         (cfg_map),
    .cfg_rate        (cfg_rate),
    .cfg_robo        (cfg_robo),
    .cfg_fec_count   (cfg_fec_count),
    .cfg_cap         (cfg_cap),
    .cfg_early       (cfg_early),
    .cfg_p0          (cfg_p0),
    .cfg_q0          (cfg_q0),
    .cfg_q1          (cfg_q1),
    .cfg_q2          (cfg_q2),
    .cfg_q3          (cfg_q3),
    .tm_req          (tm_req),
    .tm_we           (tm_we),
    .tm_row          (tm_row),
    .tm_wdata        (tm_wdata),
    .tm_ack          (tm_ack),
    .tm_refused      (tm_refused),
    .tm_rdata        (tm_rdata),
    .frame_open      (frame_open),
    .frame_map       (frame_map),
    .status_valid    (status_valid),
    .status_word     (status_word),
    .stat_drop       (stat_drop),
    .stat_refused    (stat_refuse),
    .stat_abort      (stat_abandon),
    .stat_symbol     (stat_symbol)
  );

  // ----------------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------------

  logic        lk_req;
  logic [8:0]  lk_row;
  logic [31:0] lk_rdata;

  logic        dm_valid;
  logic        dm_ready;
  logic [3:0]  dm_count;
  logic [35:0] dm_llr;
  logic        dm_mark;
  logic [1:0]  dm_map;
  logic [1:0]  dm_rate;
  logic [1:0]  dm_robo;
  logic [3:0]  dm_fec_count;

  logic        demap_busy;
  logic        tonemap_busy;
  logic        combine_busy;

  logic        tone_p0_en;
  logic        tone_p0_we;
  logic [3:0]  tone_p0_wmask;
  logic [8:0]  tone_p0_addr;
  logic [31:0] tone_p0_wdata;
  logic [31:0] tone_p0_rdata;

  tdec_demap u_demap (
    .clk           (front_clk),
    .rst_n         (core_rst_n),
    .car_valid     (car_valid),
    .car_data      (car_data),
    .car_ready     (car_ready),
    .cfg_enable    (cfg_enable),
    .cfg_map       (cfg_map),
    .cfg_rate      (cfg_rate),
    .cfg_robo      (cfg_robo),
    .cfg_fec_count (cfg_fec_count),
    .lk_req        (lk_req),
    .lk_row        (lk_row),
    .lk_rdata      (lk_rdata),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_count      (dm_count),
    .dm_llr        (dm_llr),
    .dm_mark       (dm_mark),
    .dm_map        (dm_map),
    .dm_rate       (dm_rate),
    .dm_robo       (dm_robo),
    .dm_fec_count  (dm_fec_count),
    .frame_done    (frame_done),
    .frame_open    (frame_open),
    .frame_map     (frame_map),
    .stat_drop     (stat_drop),
    .stat_refuse   (stat_refuse),
    .stat_symbol   (stat_symbol),
    .busy          (demap_busy)
  );

  tdec_tonemap u_tonemap (
    .clk           (front_clk),
    .rst_n         (core_rst_n),
    .lk_req        (lk_req),
    .lk_row        (lk_row),
    .lk_rdata      (lk_rdata),
    .tm_req        (tm_req),
    .tm_we         (tm_we),
    .tm_row        (tm_row),
    .tm_wdata      (tm_wdata),
    .tm_ack        (tm_ack),
    .tm_refused    (tm_refused),
    .tm_rdata      (tm_rdata),
    .frame_open    (frame_open),
    .frame_map     (frame_map),
    .tone_p0_en    (tone_p0_en),
    .tone_p0_we    (tone_p0_we),
    .tone_p0_wmask (tone_p0_wmask),
    .tone_p0_addr  (tone_p0_addr),
    .tone_p0_wdata (tone_p0_wdata),
    .tone_p0_rdata (tone_p0_rdata),
    .busy          (tonemap_busy)
  );

  logic        fill_wr;
  logic        fill_add;
  logic [8:0]  fill_row;
  logic [63:0] fill_data;
  logic        fill_ready;
  logic        fill_slot_free;
  logic        fill_done;
  logic [3:0]  fill_info;

  tdec_combine u_combine (
    .clk            (front_clk),
    .rst_n          (core_rst_n),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_count       (dm_count),
    .dm_llr         (dm_llr),
    .dm_mark        (dm_mark),
    .dm_map         (dm_map),
    .dm_rate        (dm_rate),
    .dm_robo        (dm_robo),
    .dm_fec_count   (dm_fec_count),
    .frame_done     (frame_done),
    .fill_wr        (fill_wr),
    .fill_add       (fill_add),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .fill_slot_free (fill_slot_free),
    .fill_done      (fill_done),
    .fill_info      (fill_info),
    .stat_abandon   (stat_abandon),
    .busy           (combine_busy)
  );

  // ----------------------------------------------------------------------------
  // Channel buffer
  // ----------------------------------------------------------------------------

  logic        slot_full;
  logic [3:0]  slot_info;
  logic        dec_release;
  logic        sys_rd;
  logic [8:0]  sys_row;
  logic        par_rd;
  logic [8:0]  par_row;
  logic [63:0] sys_data;
  logic [63:0] par_data;
  logic        chbuf_busy;

  logic [3:0]        chan_p0_en;
  logic [3:0]        chan_p0_we;
  logic [3:0][3:0]   chan_p0_wmask;
  logic [3:0][8:0]   chan_p0_addr;
  logic [3:0][31:0]  chan_p0_wdata;
  logic [3:0][31:0]  chan_p0_rdata;
  logic [3:0]        chan_p1_en;
  logic [3:0][8:0]   chan_p1_addr;
  logic [3:0][3:0]   chan_p1_need;
  logic [3:0][31:0]  chan_p1_rdata;

  tdec_chbuf u_chbuf (
    .clk            (chbuf_clk),
    .rst_n          (core_rst_n),
    .fill_wr        (fill_wr),
    .fill_add       (fill_add),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .fill_slot_free (fill_slot_free),
    .fill_done      (fill_done),
    .fill_info      (fill_info),
    .slot_full      (slot_full),
    .slot_info      (slot_info),
    .dec_release    (dec_release),
    .sys_rd         (sys_rd),
    .sys_row        (sys_row),
    .par_rd         (par_rd),
    .par_row        (par_row),
    .sys_data       (sys_data),
    .par_data       (par_data),
    .chan0_p0_en    (chan_p0_en[0]),
    .chan0_p0_we    (chan_p0_we[0]),
    .chan0_p0_wmask (chan_p0_wmask[0]),
    .chan0_p0_addr  (chan_p0_addr[0]),
    .chan0_p0_wdata (chan_p0_wdata[0]),
    .chan0_p0_rdata (chan_p0_rdata[0]),
    .chan0_p1_en    (chan_p1_en[0]),
    .chan0_p1_addr  (chan_p1_addr[0]),
    .chan0_p1_need  (chan_p1_need[0]),
    .chan0_p1_rdata (chan_p1_rdata[0]),
    .chan1_p0_en    (chan_p0_en[1]),
    .chan1_p0_we    (chan_p0_we[1]),
    .chan1_p0_wmask (chan_p0_wmask[1]),
    .chan1_p0_addr  (chan_p0_addr[1]),
    .chan1_p0_wdata (chan_p0_wdata[1]),
    .chan1_p0_rdata (chan_p0_rdata[1]),
    .chan1_p1_en    (chan_p1_en[1]),
    .chan1_p1_addr  (chan_p1_addr[1]),
    .chan1_p1_need  (chan_p1_need[1]),
    .chan1_p1_rdata (chan_p1_rdata[1]),
    .chan2_p0_en    (chan_p0_en[2]),
    .chan2_p0_we    (chan_p0_we[2]),
    .chan2_p0_wmask (chan_p0_wmask[2]),
    .chan2_p0_addr  (chan_p0_addr[2]),
    .chan2_p0_wdata (chan_p0_wdata[2]),
    .chan2_p0_rdata (chan_p0_rdata[2]),
    .chan2_p1_en    (chan_p1_en[2]),
    .chan2_p1_addr  (chan_p1_addr[2]),
    .chan2_p1_need  (chan_p1_need[2]),
    .chan2_p1_rdata (chan_p1_rdata[2]),
    .chan3_p0_en    (chan_p0_en[3]),
    .chan3_p0_we    (chan_p0_we[3]),
    .chan3_p0_wmask (chan_p0_wmask[3]),
    .chan3_p0_addr  (chan_p0_addr[3]),
    .chan3_p0_wdata (chan_p0_wdata[3]),
    .chan3_p0_rdata (chan_p0_rdata[3]),
    .chan3_p1_en    (chan_p1_en[3]),
    .chan3_p1_addr  (chan_p1_addr[3]),
    .chan3_p1_need  (chan_p1_need[3]),
    .chan3_p1_rdata (chan_p1_rdata[3]),
    .busy           (chbuf_busy)
  );

  // ----------------------------------------------------------------------------
  // Iteration control and interleaver
  // ----------------------------------------------------------------------------

  logic [11:0] blk_p0;
  logic [11:0] blk_q0;
  logic [11:0] blk_q1;
  logic [11:0] blk_q2;
  logic [11:0] blk_q3;
  logic        ilv_flush;
  logic        nx_perm;
  logic        nx_zero;
  logic        hi_start;
  logic        hi_perm;
  logic        hi_uniform;
  logic        hi_prefetch;
  logic        last_next;
  logic        agree;
  logic        blk_done;
  logic [19:0] blk_status;
  logic        decoding;
  logic        xbar_busy;
  logic        copy_waiting;
  logic        copy_busy;
  logic [3:0]  worker_busy;
  logic        nii_busy;

  logic        rd_ready;
  logic        rd_run;
  logic [9:0]  rd_pos;
  logic [1:0]  rd_sub;
  logic [9:0]  rd_off;
  logic        rd_swap;
  logic        rd_step3;
  logic        rd_perm;
  logic        rd_zero;
  logic [6:0]  rd_par_row;
  logic [2:0]  rd_par_sel;

  logic [3:0]  bwd_valid;
  logic [3:0]  bwd_first;
  logic [3:0][9:0] bwd_pos;

  logic        wr_valid;
  logic [9:0]  wr_pos;
  logic [1:0]  wr_sub;
  logic [9:0]  wr_off;
  logic        wr_swap;
  logic        wr_step3;
  logic        wr_zero;

  tdec_iter u_iter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_full    (slot_full),
    .slot_info    (slot_info),
    .dec_release  (dec_release),
    .copy_waiting (copy_waiting),
    .copy_busy    (copy_busy),
    .cfg_cap      (cfg_cap),
    .cfg_early    (cfg_early),
    .cfg_p0       (cfg_p0),
    .cfg_q0       (cfg_q0),
    .cfg_q1       (cfg_q1),
    .cfg_q2       (cfg_q2),
    .cfg_q3       (cfg_q3),
    .blk_p0       (blk_p0),
    .blk_q0       (blk_q0),
    .blk_q1       (blk_q1),
    .blk_q2       (blk_q2),
    .blk_q3       (blk_q3),
    .ilv_flush    (ilv_flush),
    .nx_perm      (nx_perm),
    .nx_zero      (nx_zero),
    .rd_ready     (rd_ready),
    .hi_start     (hi_start),
    .hi_perm      (hi_perm),
    .hi_uniform   (hi_uniform),
    .hi_prefetch  (hi_prefetch),
    .last_next    (last_next),
    .agree        (agree),
    .blk_done     (blk_done),
    .blk_status   (blk_status),
    .worker_busy  (worker_busy),
    .nii_busy     (nii_busy),
    .decoding     (decoding),
    .xbar_busy    (xbar_busy)
  );

  tdec_ilv #(
    .WINDOW (WINDOW)
  ) u_ilv (
    .clk        (xbar_clk),
    .rst_n      (core_rst_n),
    .blk_p0     (blk_p0),
    .blk_q0     (blk_q0),
    .blk_q1     (blk_q1),
    .blk_q2     (blk_q2),
    .blk_q3     (blk_q3),
    .ilv_flush  (ilv_flush),
    .nx_perm    (nx_perm),
    .nx_zero    (nx_zero),
    .hi_start   (hi_start),
    .rd_ready   (rd_ready),
    .rd_run     (rd_run),
    .rd_pos     (rd_pos),
    .rd_sub     (rd_sub),
    .rd_off     (rd_off),
    .rd_swap    (rd_swap),
    .rd_step3   (rd_step3),
    .rd_perm    (rd_perm),
    .rd_zero    (rd_zero),
    .rd_par_row (rd_par_row),
    .rd_par_sel (rd_par_sel),
    .bwd_valid  (bwd_valid[0]),
    .bwd_first  (bwd_first[0]),
    .bwd_pos    (bwd_pos[0]),
    .wr_valid   (wr_valid),
    .wr_pos     (wr_pos),
    .wr_sub     (wr_sub),
    .wr_off     (wr_off),
    .wr_swap    (wr_swap),
    .wr_step3   (wr_step3),
    .wr_zero    (wr_zero)
  );

  // ----------------------------------------------------------------------------
  // Crossbar and extrinsic banks
  // ----------------------------------------------------------------------------

  logic              ext_p1_en;
  logic [8:0]        ext_p1_addr;
  logic [3:0]        ext_p1_need;
  logic [3:0][31:0]  ext_p1_rdata;
  logic              ext_p0_en;
  logic              ext_p0_we;
  logic [3:0]        ext_p0_wmask;
  logic [8:0]        ext_p0_addr;
  logic [3:0][31:0]  ext_p0_wdata;
  logic [3:0][31:0]  ext_p0_rdata;

  logic              copy_rd;
  logic [8:0]        copy_row;
  logic [15:0]       copy_hd;

  logic              w_valid;
  logic [3:0][2:0]   w_la;
  logic [3:0][2:0]   w_lb;
  logic [3:0][2:0]   w_ly;
  logic [3:0][6:0]   w_ea;
  logic [3:0][6:0]   w_eb;
  logic [3:0]        w_ha;
  logic [3:0]        w_hb;

  logic [3:0]        hd_valid;
  logic [3:0]        hd_last;
  logic [3:0]        hd_same;
  logic [3:0]        out_valid;
  logic [3:0]        out_last;
  logic [3:0][9:0]   out_pos;
  logic [3:0][6:0]   out_ea;
  logic [3:0]        out_ha;
  logic [3:0][6:0]   out_eb;
  logic [3:0]        out_hb;

  tdec_xbar u_xbar (
    .clk          (xbar_clk),
    .rst_n        (core_rst_n),
    .hi_start     (hi_start),
    .rd_ready     (rd_ready),
    .rd_run       (rd_run),
    .rd_sub       (rd_sub),
    .rd_off       (rd_off),
    .rd_swap      (rd_swap),
    .rd_step3     (rd_step3),
    .rd_perm      (rd_perm),
    .rd_zero      (rd_zero),
    .rd_par_row   (rd_par_row),
    .rd_par_sel   (rd_par_sel),
    .sys_rd       (sys_rd),
    .sys_row      (sys_row),
    .par_rd       (par_rd),
    .par_row      (par_row),
    .sys_data     (sys_data),
    .par_data     (par_data),
    .ext_p1_en    (ext_p1_en),
    .ext_p1_addr  (ext_p1_addr),
    .ext_p1_need  (ext_p1_need),
    .ext_p1_rdata (ext_p1_rdata),
    .ext_p0_en    (ext_p0_en),
    .ext_p0_we    (ext_p0_we),
    .ext_p0_wmask (ext_p0_wmask),
    .ext_p0_addr  (ext_p0_addr),
    .ext_p0_wdata (ext_p0_wdata),
    .copy_rd      (copy_rd),
    .copy_row     (copy_row),
    .copy_hd      (copy_hd),
    .w_valid      (w_valid),
    .w_la         (w_la),
    .w_lb         (w_lb),
    .w_ly         (w_ly),
    .w_ea         (w_ea),
    .w_eb         (w_eb),
    .w_ha         (w_ha),
    .w_hb         (w_hb),
    .wr_valid     (wr_valid),
    .wr_pos       (wr_pos),
    .wr_sub       (wr_sub),
    .wr_off       (wr_off),
    .wr_swap      (wr_swap),
    .wr_step3     (wr_step3),
    .wr_zero      (wr_zero),
    .hd_valid     (hd_valid[0]),
    .hd_last      (hd_last[0]),
    .hd_same      (hd_same),
    .out_valid    (out_valid[0]),
    .out_pos      (out_pos[0]),
    .out_ea       (out_ea),
    .out_ha       (out_ha),
    .out_eb       (out_eb),
    .out_hb       (out_hb),
    .last_next    (last_next),
    .agree        (agree)
  );

  // ----------------------------------------------------------------------------
  // Workers and boundary store
  // ----------------------------------------------------------------------------

  logic [3:0]        bnd_bwd_req;
  logic [3:0][5:0]   bnd_bwd_entry;
  logic [3:0]        bnd_bwd_c;
  logic [3:0]        bnd_bwd_ack;
  logic [3:0]        bnd_fwd_req;
  logic [3:0]        bnd_fwd_c;
  logic [3:0]        bnd_fwd_ack;
  logic [3:0]        bnd_wr_req;
  logic [3:0][5:0]   bnd_wr_entry;
  logic [3:0]        bnd_wr_c;
  logic [3:0][31:0]  bnd_wr_data;
  logic [3:0]        bnd_wr_ack;
  logic [3:0]        bnd_rd_valid;
  logic              bnd_rd_fwd;
  logic [31:0]       bnd_rd_data;

  for (genvar k = 0; k < 4; k++) begin : g_worker
    tdec_siso #(
      .WINDOW (WINDOW)
    ) u_siso (
      .clk         (worker_clk[k]),
      .rst_n       (core_rst_n),
      .hi_start    (hi_start),
      .hi_perm     (hi_perm),
      .hi_uniform  (hi_uniform),
      .hi_prefetch (hi_prefetch),
      .in_valid    (w_valid),
      .in_la       (w_la[k]),
      .in_lb       (w_lb[k]),
      .in_ly       (w_ly[k]),
      .in_ea       (w_ea[k]),
      .in_eb       (w_eb[k]),
      .in_ha       (w_ha[k]),
      .in_hb       (w_hb[k]),
      .bwd_req     (bnd_bwd_req[k]),
      .bwd_entry   (bnd_bwd_entry[k]),
      .bwd_c       (bnd_bwd_c[k]),
      .bwd_ack     (bnd_bwd_ack[k]),
      .fwd_req     (bnd_fwd_req[k]),
      .fwd_c       (bnd_fwd_c[k]),
      .fwd_ack     (bnd_fwd_ack[k]),
      .wr_req      (bnd_wr_req[k]),
      .wr_entry    (bnd_wr_entry[k]),
      .wr_c        (bnd_wr_c[k]),
      .wr_data     (bnd_wr_data[k]),
      .wr_ack      (bnd_wr_ack[k]),
      .rd_valid    (bnd_rd_valid[k]),
      .rd_fwd      (bnd_rd_fwd),
      .rd_data     (bnd_rd_data),
      .bwd_valid   (bwd_valid[k]),
      .bwd_first   (bwd_first[k]),
      .bwd_pos     (bwd_pos[k]),
      .hd_valid    (hd_valid[k]),
      .hd_last     (hd_last[k]),
      .hd_same     (hd_same[k]),
      .out_valid   (out_valid[k]),
      .out_last    (out_last[k]),
      .out_pos     (out_pos[k]),
      .out_ea      (out_ea[k]),
      .out_ha      (out_ha[k]),
      .out_eb      (out_eb[k]),
      .out_hb      (out_hb[k]),
      .busy        (worker_busy[k])
    );
  end

  logic        ob_req;
  logic        ob_we;
  logic [8:0]  ob_row;
  logic [31:0] ob_wdata;
  logic [3:0]  ob_wmask;
  logic        ob_gnt;
  logic [31:0] ob_rdata;

  logic        bnd_p0_en;
  logic        bnd_p0_we;
  logic [3:0]  bnd_p0_wmask;
  logic [8:0]  bnd_p0_addr;
  logic [31:0] bnd_p0_wdata;
  logic [31:0] bnd_p0_rdata;

  tdec_nii #(
    .WINDOW (WINDOW)
  ) u_nii (
    .clk       (xbar_clk),
    .rst_n     (core_rst_n),
    .bwd_req   (bnd_bwd_req),
    .bwd_entry (bnd_bwd_entry),
    .bwd_c     (bnd_bwd_c),
    .bwd_ack   (bnd_bwd_ack),
    .fwd_req   (bnd_fwd_req),
    .fwd_c     (bnd_fwd_c),
    .fwd_ack   (bnd_fwd_ack),
    .wr_req    (bnd_wr_req),
    .wr_entry  (bnd_wr_entry),
    .wr_c      (bnd_wr_c),
    .wr_data   (bnd_wr_data),
    .wr_ack    (bnd_wr_ack),
    .rd_valid  (bnd_rd_valid),
    .rd_fwd    (bnd_rd_fwd),
    .rd_data   (bnd_rd_data),
    .ob_req    (ob_req),
    .ob_we     (ob_we),
    .ob_row    (ob_row),
    .ob_wdata  (ob_wdata),
    .ob_wmask  (ob_wmask),
    .ob_gnt    (ob_gnt),
    .ob_rdata  (ob_rdata),
    .p0_en     (bnd_p0_en),
    .p0_we     (bnd_p0_we),
    .p0_wmask  (bnd_p0_wmask),
    .p0_addr   (bnd_p0_addr),
    .p0_wdata  (bnd_p0_wdata),
    .p0_rdata  (bnd_p0_rdata),
    .busy      (nii_busy)
  );

  // ----------------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------------

  logic out_clock_enable;

  tdec_out u_out (
    .clk          (out_clk),
    .rst_n        (core_rst_n),
    .clock_enable (out_clock_enable),
    .blk_done     (blk_done),
    .blk_status   (blk_status),
    .status_valid (status_valid),
    .status_word  (status_word),
    .copy_waiting (copy_waiting),
    .copy_busy    (copy_busy),
    .copy_rd      (copy_rd),
    .copy_row     (copy_row),
    .copy_hd      (copy_hd),
    .ext_p0_en    (ext_p0_en),
    .ext_p0_we    (ext_p0_we),
    .ext_p0_addr  (ext_p0_addr),
    .ob_req       (ob_req),
    .ob_we        (ob_we),
    .ob_row       (ob_row),
    .ob_wdata     (ob_wdata),
    .ob_wmask     (ob_wmask),
    .ob_gnt       (ob_gnt),
    .ob_rdata     (ob_rdata),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .dec_ready    (dec_ready)
  );

  // ----------------------------------------------------------------------------
  // Clock gate enables
  // ----------------------------------------------------------------------------

  // A gate that serves a shared macro port opens for every user of that port
  assign front_enable  = car_valid | tm_req | demap_busy | tonemap_busy | combine_busy;
  // The carrier input reaches the channel buffer only through the combiner,
  // so its gate leaves out car_valid, an input that arrives too late for a
  // gate this close to the clock root.
  assign chbuf_enable  = chbuf_busy | combine_busy | decoding | dec_release;
  assign worker_enable = {4{decoding}};
  assign xbar_enable   = xbar_busy | decoding | nii_busy | out_clock_enable;
  assign out_enable    = out_clock_enable | blk_done;

  // ----------------------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------------------

  tdec_sram #(
    .PORT1 (1'b0)
  ) u_tone (
    .clk      (front_clk),
    .p0_en    (tone_p0_en),
    .p0_we    (tone_p0_we),
    .p0_wmask (tone_p0_wmask),
    .p0_addr  (tone_p0_addr),
    .p0_wdata (tone_p0_wdata),
    .p0_rdata (tone_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_need  (4'd0),
    .p1_rdata ()
  );

  tdec_sram u_chan0 (
    .clk      (chbuf_clk),
    .p0_en    (chan_p0_en[0]),
    .p0_we    (chan_p0_we[0]),
    .p0_wmask (chan_p0_wmask[0]),
    .p0_addr  (chan_p0_addr[0]),
    .p0_wdata (chan_p0_wdata[0]),
    .p0_rdata (chan_p0_rdata[0]),
    .p1_en    (chan_p1_en[0]),
    .p1_addr  (chan_p1_addr[0]),
    .p1_need  (chan_p1_need[0]),
    .p1_rdata (chan_p1_rdata[0])
  );

  tdec_sram u_chan1 (
    .clk      (chbuf_clk),
    .p0_en    (chan_p0_en[1]),
    .p0_we    (chan_p0_we[1]),
    .p0_wmask (chan_p0_wmask[1]),
    .p0_addr  (chan_p0_addr[1]),
    .p0_wdata (chan_p0_wdata[1]),
    .p0_rdata (chan_p0_rdata[1]),
    .p1_en    (chan_p1_en[1]),
    .p1_addr  (chan_p1_addr[1]),
    .p1_need  (chan_p1_need[1]),
    .p1_rdata (chan_p1_rdata[1])
  );

  tdec_sram u_chan2 (
    .clk      (chbuf_clk),
    .p0_en    (chan_p0_en[2]),
    .p0_we    (chan_p0_we[2]),
    .p0_wmask (chan_p0_wmask[2]),
    .p0_addr  (chan_p0_addr[2]),
    .p0_wdata (chan_p0_wdata[2]),
    .p0_rdata (chan_p0_rdata[2]),
    .p1_en    (chan_p1_en[2]),
    .p1_addr  (chan_p1_addr[2]),
    .p1_need  (chan_p1_need[2]),
    .p1_rdata (chan_p1_rdata[2])
  );

  tdec_sram u_chan3 (
    .clk      (chbuf_clk),
    .p0_en    (chan_p0_en[3]),
    .p0_we    (chan_p0_we[3]),
    .p0_wmask (chan_p0_wmask[3]),
    .p0_addr  (chan_p0_addr[3]),
    .p0_wdata (chan_p0_wdata[3]),
    .p0_rdata (chan_p0_rdata[3]),
    .p1_en    (chan_p1_en[3]),
    .p1_addr  (chan_p1_addr[3]),
    .p1_need  (chan_p1_need[3]),
    .p1_rdata (chan_p1_rdata[3])
  );

  tdec_sram u_ext0 (
    .clk      (xbar_clk),
    .p0_en    (ext_p0_en),
    .p0_we    (ext_p0_we),
    .p0_wmask (ext_p0_wmask),
    .p0_addr  (ext_p0_addr),
    .p0_wdata (ext_p0_wdata[0]),
    .p0_rdata (ext_p0_rdata[0]),
    .p1_en    (ext_p1_en),
    .p1_addr  (ext_p1_addr),
    .p1_need  (ext_p1_need),
    .p1_rdata (ext_p1_rdata[0])
  );

  tdec_sram u_ext1 (
    .clk      (xbar_clk),
    .p0_en    (ext_p0_en),
    .p0_we    (ext_p0_we),
    .p0_wmask (ext_p0_wmask),
    .p0_addr  (ext_p0_addr),
    .p0_wdata (ext_p0_wdata[1]),
    .p0_rdata (ext_p0_rdata[1]),
    .p1_en    (ext_p1_en),
    .p1_addr  (ext_p1_addr),
    .p1_need  (ext_p1_need),
    .p1_rdata (ext_p1_rdata[1])
  );

  tdec_sram u_ext2 (
    .clk      (xbar_clk),
    .p0_en    (ext_p0_en),
    .p0_we    (ext_p0_we),
    .p0_wmask (ext_p0_wmask),
    .p0_addr  (ext_p0_addr),
    .p0_wdata (ext_p0_wdata[2]),
    .p0_rdata (ext_p0_rdata[2]),
    .p1_en    (ext_p1_en),
    .p1_addr  (ext_p1_addr),
    .p1_need  (ext_p1_need),
    .p1_rdata (ext_p1_rdata[2])
  );

  tdec_sram u_ext3 (
    .clk      (xbar_clk),
    .p0_en    (ext_p0_en),
    .p0_we    (ext_p0_we),
    .p0_wmask (ext_p0_wmask),
    .p0_addr  (ext_p0_addr),
    .p0_wdata (ext_p0_wdata[3]),
    .p0_rdata (ext_p0_rdata[3]),
    .p1_en    (ext_p1_en),
    .p1_addr  (ext_p1_addr),
    .p1_need  (ext_p1_need),
    .p1_rdata (ext_p1_rdata[3])
  );

  tdec_sram #(
    .PORT1 (1'b0)
  ) u_bnd (
    .clk      (xbar_clk),
    .p0_en    (bnd_p0_en),
    .p0_we    (bnd_p0_we),
    .p0_wmask (bnd_p0_wmask),
    .p0_addr  (bnd_p0_addr),
    .p0_wdata (bnd_p0_wdata),
    .p0_rdata (bnd_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_need  (4'd0),
    .p1_rdata ()
  );

endmodule
