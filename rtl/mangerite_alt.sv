// Mangerite-ALT, one beam's coded photon-counting altimeter processor
module mangerite_alt #(
  parameter int LANES = 24
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_ts,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_ts_n,

  input  logic        ph_valid,
  input  logic [23:0] ph_time,
  input  logic        ph_epoch,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic photon_rst_n;
  logic photon_write_rst_n;
  logic photon_read_rst_n;

  // Either reset empties both sides of the photon FIFO
  assign photon_rst_n = rst_ts_n & rst_core_n;

  mng_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mng_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  mng_reset_sync u_rst_photon_write (
    .clk       (clk_ts),
    .rst_in_n  (photon_rst_n),
    .test_mode (test_mode),
    .rst_out_n (photon_write_rst_n)
  );

  mng_reset_sync u_rst_photon_read (
    .clk       (clk_core),
    .rst_in_n  (photon_rst_n),
    .test_mode (test_mode),
    .rst_out_n (photon_read_rst_n)
  );

  // Regional clock gates
  logic       fold_clock_en;
  logic [1:0] hist_clock_en;
  logic       corr_clock_en;
  logic       sf_clock_en;
  logic       fold_clk;
  logic [1:0] hist_clk;
  logic       corr_clk;
  logic       sf_clk;

  mng_clock_gate u_cg_fold (
    .clk     (clk_core),
    .enable  (fold_clock_en),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  mng_clock_gate u_cg_hist0 (
    .clk     (clk_core),
    .enable  (hist_clock_en[0]),
    .scan_en (scan_en),
    .gclk    (hist_clk[0])
  );

  mng_clock_gate u_cg_hist1 (
    .clk     (clk_core),
    .enable  (hist_clock_en[1]),
    .scan_en (scan_en),
    .gclk    (hist_clk[1])
  );

  mng_clock_gate u_cg_corr (
    .clk     (clk_core),
    .enable  (corr_clock_en),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  mng_clock_gate u_cg_sf (
    .clk     (clk_core),
    .enable  (sf_clock_en),
    .scan_en (scan_en),
    .gclk    (sf_clk)
  );

  // Code memory and its port, also clocked for register accesses outside a search
  logic code_clock_en;
  logic code_clk;

  mng_clock_gate u_cg_code (
    .clk     (clk_core),
    .enable  (code_clock_en),
    .scan_en (scan_en),
    .gclk    (code_clk)
  );

  // Photon FIFO
  logic        pop;
  logic        word_valid;
  logic [23:0] word_time;
  logic        word_epoch;

  mng_ph_fifo u_ph_fifo (
    .scan_en     (scan_en),
    .clk_ts      (clk_ts),
    .write_rst_n (photon_write_rst_n),
    .ph_valid    (ph_valid),
    .ph_time     (ph_time),
    .ph_epoch    (ph_epoch),
    .clk_core    (clk_core),
    .read_rst_n  (photon_read_rst_n),
    .pop         (pop),
    .word_valid  (word_valid),
    .word_time   (word_time),
    .word_epoch  (word_epoch)
  );

  // Fold unit
  logic                  photon_accept;
  logic                  marker_accept;
  logic                  accumulate_set;
  logic [1:0][11:0]      set_period;
  logic [1:0][13:0]      set_period3;
  logic                  fold_read_valid;
  logic                  fold_read_set;
  logic [1:0]            fold_read_bank;
  logic [8:0]            fold_read_word;
  logic                  fold_write_valid;
  logic                  fold_write_set;
  logic [1:0]            fold_write_bank;
  logic [8:0]            fold_write_word;
  logic [15:0]           fold_write_count;
  logic                  fold_write_saturated;
  logic                  fold_busy;
  logic [1:0][3:0][15:0] set_read_data;

  mng_fold u_fold (
    .clk             (fold_clk),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word_time       (word_time),
    .word_epoch      (word_epoch),
    .photon_accept   (photon_accept),
    .marker_accept   (marker_accept),
    .accumulate_set  (accumulate_set),
    .set_period      (set_period),
    .set_period3     (set_period3),
    .read_valid      (fold_read_valid),
    .read_set        (fold_read_set),
    .read_bank       (fold_read_bank),
    .read_word       (fold_read_word),
    .bank_data       (set_read_data),
    .write_valid     (fold_write_valid),
    .write_set       (fold_write_set),
    .write_bank      (fold_write_bank),
    .write_word      (fold_write_word),
    .write_count     (fold_write_count),
    .write_saturated (fold_write_saturated),
    .busy            (fold_busy)
  );

  // Histogram sets
  logic [1:0]            search_select;
  logic                  search_set;
  logic                  clear_en;
  logic [8:0]            clear_addr;
  logic                  hist_rd_en;
  logic [3:0][8:0]       hist_rd_addr;
  logic [3:0][15:0]      hist_rd_data;
  logic [3:0]            hist_clr_en;
  logic [3:0][8:0]       hist_clr_addr;
  logic [1:0][3:0]       bank_write_en;
  logic [1:0][3:0][8:0]  bank_write_addr;
  logic [1:0][3:0][15:0] bank_write_data;
  logic [1:0][3:0]       bank_read_en;
  logic [1:0][3:0][8:0]  bank_read_addr;
  logic [1:0][3:0][15:0] bank_read_data;

  mng_hist_set #(.SET(1'b0)) u_hist_set0 (
    .clk              (hist_clk[0]),
    .fold_read_valid  (fold_read_valid),
    .fold_read_set    (fold_read_set),
    .fold_read_bank   (fold_read_bank),
    .fold_read_word   (fold_read_word),
    .fold_write_valid (fold_write_valid),
    .fold_write_set   (fold_write_set),
    .fold_write_bank  (fold_write_bank),
    .fold_write_word  (fold_write_word),
    .fold_write_count (fold_write_count),
    .search_select    (search_select[0]),
    .corr_read_en     (hist_rd_en),
    .corr_read_addr   (hist_rd_addr),
    .corr_clear_en    (hist_clr_en),
    .corr_clear_addr  (hist_clr_addr),
    .clear_en         (clear_en),
    .clear_addr       (clear_addr),
    .bank_write_en    (bank_write_en[0]),
    .bank_write_addr  (bank_write_addr[0]),
    .bank_write_data  (bank_write_data[0]),
    .bank_read_en     (bank_read_en[0]),
    .bank_read_addr   (bank_read_addr[0]),
    .bank_read_data   (bank_read_data[0]),
    .read_data        (set_read_data[0])
  );

  mng_hist_set #(.SET(1'b1)) u_hist_set1 (
    .clk              (hist_clk[1]),
    .fold_read_valid  (fold_read_valid),
    .fold_read_set    (fold_read_set),
    .fold_read_bank   (fold_read_bank),
    .fold_read_word   (fold_read_word),
    .fold_write_valid (fold_write_valid),
    .fold_write_set   (fold_write_set),
    .fold_write_bank  (fold_write_bank),
    .fold_write_word  (fold_write_word),
    .fold_write_count (fold_write_count),
    .search_select    (search_select[1]),
    .corr_read_en     (hist_rd_en),
    .corr_read_addr   (hist_rd_addr),
    .corr_clear_en    (hist_clr_en),
    .corr_clear_addr  (hist_clr_addr),
    .clear_en         (clear_en),
    .clear_addr       (clear_addr),
    .bank_write_en    (bank_write_en[1]),
    .bank_write_addr  (bank_write_addr[1]),
    .bank_write_data  (bank_write_data[1]),
    .bank_read_en     (bank_read_en[1]),
    .bank_read_addr   (bank_read_addr[1]),
    .bank_read_data   (bank_read_data[1]),
    .read_data        (set_read_data[1])
  );

  assign hist_rd_data = set_read_data[search_set];

  // Histogram banks
  mng_sram_2p u_hist0_b0 (
    .clk        (hist_clk[0]),
    .write_en   (bank_write_en[0][0]),
    .write_addr (bank_write_addr[0][0]),
    .write_data (bank_write_data[0][0]),
    .read_en    (bank_read_en[0][0]),
    .read_addr  (bank_read_addr[0][0]),
    .read_data  (bank_read_data[0][0])
  );

  mng_sram_2p u_hist0_b1 (
    .clk        (hist_clk[0]),
    .write_en   (bank_write_en[0][1]),
    .write_addr (bank_write_addr[0][1]),
    .write_data (bank_write_data[0][1]),
    .read_en    (bank_read_en[0][1]),
    .read_addr  (bank_read_addr[0][1]),
    .read_data  (bank_read_data[0][1])
  );

  mng_sram_2p u_hist0_b2 (
    .clk        (hist_clk[0]),
    .write_en   (bank_write_en[0][2]),
    .write_addr (bank_write_addr[0][2]),
    .write_data (bank_write_data[0][2]),
    .read_en    (bank_read_en[0][2]),
    .read_addr  (bank_read_addr[0][2]),
    .read_data  (bank_read_data[0][2])
  );

  mng_sram_2p u_hist0_b3 (
    .clk        (hist_clk[0]),
    .write_en   (bank_write_en[0][3]),
    .write_addr (bank_write_addr[0][3]),
    .write_data (bank_write_data[0][3]),
    .read_en    (bank_read_en[0][3]),
    .read_addr  (bank_read_addr[0][3]),
    .read_data  (bank_read_data[0][3])
  );

  mng_sram_2p u_hist1_b0 (
    .clk        (hist_clk[1]),
    .write_en   (bank_write_en[1][0]),
    .write_addr (bank_write_addr[1][0]),
    .write_data (bank_write_data[1][0]),
    .read_en    (bank_read_en[1][0]),
    .read_addr  (bank_read_addr[1][0]),
    .read_data  (bank_read_data[1][0])
  );

  mng_sram_2p u_hist1_b1 (
    .clk        (hist_clk[1]),
    .write_en   (bank_write_en[1][1]),
    .write_addr (bank_write_addr[1][1]),
    .write_data (bank_write_data[1][1]),
    .read_en    (bank_read_en[1][1]),
    .read_addr  (bank_read_addr[1][1]),
    .read_data  (bank_read_data[1][1])
  );

  mng_sram_2p u_hist1_b2 (
    .clk        (hist_clk[1]),
    .write_en   (bank_write_en[1][2]),
    .write_addr (bank_write_addr[1][2]),
    .write_data (bank_write_data[1][2]),
    .read_en    (bank_read_en[1][2]),
    .read_addr  (bank_read_addr[1][2]),
    .read_data  (bank_read_data[1][2])
  );

  mng_sram_2p u_hist1_b3 (
    .clk        (hist_clk[1]),
    .write_en   (bank_write_en[1][3]),
    .write_addr (bank_write_addr[1][3]),
    .write_data (bank_write_data[1][3]),
    .read_en    (bank_read_en[1][3]),
    .read_addr  (bank_read_addr[1][3]),
    .read_data  (bank_read_data[1][3])
  );

  // Sequencer
  logic        enable;
  logic [11:0] period;
  logic [1:0]  code_sel;
  logic [15:0] int_epochs;
  logic [15:0] threshold;
  logic [27:0] min_excess;
  logic [10:0] window;
  logic        window_write;
  logic        search_start;
  logic [11:0] search_period;
  logic [10:0] search_window;
  logic [1:0]  search_code_sel;
  logic [15:0] search_threshold;
  logic [27:0] search_min_excess;
  logic        corr_busy;
  logic        corr_cleared;
  logic        code_req;
  logic        code_we;
  logic [8:0]  code_addr;
  logic [15:0] code_wdata;
  logic [1:0]  code_wmask;
  logic        code_ack;
  logic [15:0] code_rdata;
  logic        code_busy;
  logic        res_valid;
  logic [7:0]  res_index;
  logic [27:0] res_value;
  logic        sf_done;
  logic        sf_detection;
  logic        sf_recentered;
  logic        sf_edge;
  logic [10:0] sf_range;
  logic [22:0] sf_signal;
  logic [22:0] sf_background;
  logic [10:0] sf_next_window;
  logic        rec_push;
  logic [63:0] rec_push_data;
  logic [31:0] status;
  logic [15:0] update_cycles;
  logic [31:0] discarded;
  logic [15:0] records_lost;
  logic [31:0] photons;

  mng_seq u_seq (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .epoch_rst_n          (photon_read_rst_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .period               (period),
    .code_sel             (code_sel),
    .int_epochs           (int_epochs),
    .threshold            (threshold),
    .min_excess           (min_excess),
    .window               (window),
    .window_write         (window_write),
    .pop                  (pop),
    .word_valid           (word_valid),
    .word_epoch           (word_epoch),
    .photon_accept        (photon_accept),
    .marker_accept        (marker_accept),
    .accumulate_set       (accumulate_set),
    .set_period           (set_period),
    .set_period3          (set_period3),
    .fold_busy            (fold_busy),
    .fold_write_saturated (fold_write_saturated),
    .fold_write_set       (fold_write_set),
    .search_select        (search_select),
    .search_set           (search_set),
    .clear_en             (clear_en),
    .clear_addr           (clear_addr),
    .search_start         (search_start),
    .search_period        (search_period),
    .search_window        (search_window),
    .search_code_sel      (search_code_sel),
    .search_threshold     (search_threshold),
    .search_min_excess    (search_min_excess),
    .corr_busy            (corr_busy),
    .corr_cleared         (corr_cleared),
    .code_req             (code_req),
    .code_ack             (code_ack),
    .corr_code_busy       (code_busy),
    .sf_done              (sf_done),
    .sf_detection         (sf_detection),
    .sf_recentered        (sf_recentered),
    .sf_edge              (sf_edge),
    .sf_range             (sf_range),
    .sf_signal            (sf_signal),
    .sf_background        (sf_background),
    .sf_next_window       (sf_next_window),
    .rec_push             (rec_push),
    .rec_push_data        (rec_push_data),
    .status               (status),
    .update_cycles        (update_cycles),
    .discarded            (discarded),
    .photons              (photons),
    .fold_clock_en        (fold_clock_en),
    .hist_clock_en        (hist_clock_en),
    .corr_clock_en        (corr_clock_en),
    .sf_clock_en          (sf_clock_en),
    .code_clock_en        (code_clock_en)
  );

  // Correlator and code memory
  logic        code_men;
  logic        code_wen;
  logic        code_ren;
  logic [8:0]  code_mem_addr;
  logic [15:0] code_mem_din;
  logic [15:0] code_mem_bm;
  logic [15:0] code_mem_dout;

  mng_corr #(.LANES(LANES)) u_corr (
    .clk           (corr_clk),
    .code_clk      (code_clk),
    .rst_n         (core_rst_n),
    .start         (search_start),
    .period        (search_period),
    .window_start  (search_window),
    .code_sel      (search_code_sel),
    .hist_rd_en    (hist_rd_en),
    .hist_rd_addr  (hist_rd_addr),
    .hist_rd_data  (hist_rd_data),
    .hist_clr_en   (hist_clr_en),
    .hist_clr_addr (hist_clr_addr),
    .code_req      (code_req),
    .code_we       (code_we),
    .code_addr     (code_addr),
    .code_wdata    (code_wdata),
    .code_wmask    (code_wmask),
    .code_ack      (code_ack),
    .code_rdata    (code_rdata),
    .code_busy     (code_busy),
    .res_valid     (res_valid),
    .res_index     (res_index),
    .res_value     (res_value),
    .cleared       (corr_cleared),
    .busy          (corr_busy),
    .code_men      (code_men),
    .code_wen      (code_wen),
    .code_ren      (code_ren),
    .code_mem_addr (code_mem_addr),
    .code_mem_din  (code_mem_din),
    .code_mem_bm   (code_mem_bm),
    .code_mem_dout (code_mem_dout)
  );

  mng_sram_1p u_code (
    .clk        (code_clk),
    .mem_en     (code_men),
    .write_en   (code_wen),
    .read_en    (code_ren),
    .addr       (code_mem_addr),
    .write_data (code_mem_din),
    .write_mask (code_mem_bm),
    .read_data  (code_mem_dout)
  );

  // Surface finder
  mng_sf u_sf (
    .clk          (sf_clk),
    .rst_n        (core_rst_n),
    .start        (search_start),
    .period       (search_period),
    .window_start (search_window),
    .threshold    (search_threshold),
    .min_excess   (search_min_excess),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_value    (res_value),
    .done         (sf_done),
    .detection    (sf_detection),
    .recentered   (sf_recentered),
    .at_edge      (sf_edge),
    .range        (sf_range),
    .signal       (sf_signal),
    .background   (sf_background),
    .next_window  (sf_next_window)
  );

  // Record queue
  mng_rec u_rec (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .push         (rec_push),
    .push_data    (rec_push_data),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .records_lost (records_lost)
  );

  // Register slave
  mng_axi #(.LANES(LANES)) u_axi (
    .clk           (clk_cfg),
    .rst_n         (cfg_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .enable        (enable),
    .period        (period),
    .code_sel      (code_sel),
    .int_epochs    (int_epochs),
    .threshold     (threshold),
    .min_excess    (min_excess),
    .window        (window),
    .window_write  (window_write),
    .status        (status),
    .update_cycles (update_cycles),
    .discarded     (discarded),
    .records_lost  (records_lost),
    .photons       (photons),
    .code_req      (code_req),
    .code_we       (code_we),
    .code_addr     (code_addr),
    .code_wdata    (code_wdata),
    .code_wmask    (code_wmask),
    .code_ack      (code_ack),
    .code_rdata    (code_rdata)
  );

endmodule
