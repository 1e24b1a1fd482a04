// Sequencer
//
// After a reset or an enable, and once any running search has finished, we zero
// every word of both histogram sets and then count epoch markers into set 0. At
// the marker that ends an integration period the sets swap, provided the other
// set is clear and the previous decision is made, and thirteen cycles later, when
// the fold writes of the old set have drained, mng_corr and mng_sf start on it with
// the settings latched when that set began. The decision becomes a record, and the
// enables of the five regional gates and of the code memory gate are driven from
// flops one cycle ahead of their sinks.
module mng_seq (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              epoch_rst_n,
  input  logic              scan_en,

  // Registers
  input  logic              enable,
  input  logic [11:0]       period,
  input  logic [1:0]        code_sel,
  input  logic [15:0]       int_epochs,
  input  logic [15:0]       threshold,
  input  logic [27:0]       min_excess,
  input  logic [10:0]       window,
  input  logic              window_write,

  // Photon FIFO output
  input  logic              pop,
  input  logic              word_valid,
  input  logic              word_epoch,

  // Fold unit
  output logic              photon_accept,
  output logic              marker_accept,
  output logic              accumulate_set,
  output logic [1:0][11:0]  set_period,
  output logic [1:0][13:0]  set_period3,
  input  logic              fold_busy,
  input  logic              fold_write_saturated,
  input  logic              fold_write_set,

  // Histogram sets
  output logic [1:0]        search_select,
  output logic              search_set,
  output logic              clear_en,
  output logic [8:0]        clear_addr,

  // Search
  output logic              search_start,
  output logic [11:0]       search_period,
  output logic [10:0]       search_window,
  output logic [1:0]        search_code_sel,
  output logic [15:0]       search_threshold,
  output logic [27:0]       search_min_excess,
  input  logic              corr_busy,
  input  logic              corr_cleared,
  input  logic              code_req,
  input  logic              code_ack,
  input  logic              corr_code_busy,
  input  logic              sf_done,
  input  logic              sf_detection,
  input  logic              sf_recentered,
  input  logic              sf_edge,
  input  logic [10:0]       sf_range,
  input  logic [22:0]       sf_signal,
  input  logic [22:0]       sf_background,
  input  logic [10:0]       sf_next_window,

  // Records
  output logic              rec_push,
  output logic [63:0]       rec_push_data,

  // Status
  output logic [31:0]       status,
  output logic [15:0]       update_cycles,
  output logic [31:0]       discarded,
  output logic [31:0]       photons,

  // Gate enables
  output logic              fold_clock_en,
  output logic [1:0]        hist_clock_en,
  output logic              corr_clock_en,
  output logic              sf_clock_en,
  output logic              code_clock_en
);

  localparam int START_CYCLE = 13;

  typedef enum logic [1:0] {
    MODE_OFF,
    MODE_WAIT,
    MODE_CLEAR,
    MODE_RUN
  } mode_t;

  typedef enum logic [1:0] {
    SET_DIRTY,
    SET_CLEAN,
    SET_ACCUMULATE,
    SET_SEARCH
  } set_state_t;

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_DRAIN,
    SEARCH_RUN
  } search_phase_t;

  mode_t         mode;
  mode_t         mode_next;
  set_state_t    set_state [2];
  search_phase_t search_phase;
  logic          started;
  logic          epoch_seen;
  logic [15:0]   epoch_count;
  logic [16:0]   epoch_count_next;
  logic [15:0]   accumulate_epochs;
  logic [1:0]    accumulate_code_sel;
  logic [15:0]   accumulate_threshold;
  logic [27:0]   accumulate_min_excess;
  logic          overrun;
  logic [1:0]    saturated;
  logic          marker;
  logic          photon;
  logic          first_marker;
  logic          period_last;
  logic [17:0]   epoch_count_after;
  logic          period_end;
  logic          swap_ready;
  logic          swap;
  logic          start_next;
  logic [3:0]    drain_count;
  logic          decided;
  logic          cleared_seen;
  logic          search_overrun;
  logic          search_saturated;
  logic [10:0]   tracked_window;
  logic          window_pending;
  logic          window_write_seen;
  logic          window_written;
  logic [10:0]   next_window;
  logic          discard;
  logic          photons_lost;
  logic [15:0]   update_count;
  logic          update_counting;
  logic [31:0]   photon_count;
  logic [31:0]   photon_held;
  logic          marker_clock_en;
  logic          marker_clk;
  logic          search_clock_en;
  logic          search_clk;
  logic          record_clock_en;
  logic          record_clk;
  logic          update_clock_en;
  logic          update_clk;
  logic          photon_clock_en;
  logic          photon_clk;
  logic          discard_clock_en;
  logic          discard_clk;

  // Mode: off, waiting for a search to finish, clearing, running
  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_OFF: begin
        if (enable) begin
          mode_next = MODE_WAIT;
        end
      end
      MODE_WAIT: begin
        if (!enable) begin
          mode_next = MODE_OFF;
        end else if (search_phase == SEARCH_IDLE) begin
          mode_next = MODE_CLEAR;
        end
      end
      MODE_CLEAR: begin
        if (!enable) begin
          mode_next = MODE_OFF;
        end else if (&clear_addr) begin
          mode_next = MODE_RUN;
        end
      end
      default: begin
        if (!enable) begin
          mode_next = MODE_OFF;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_OFF;
      clear_addr <= '0;
    end else begin
      mode <= mode_next;
      if (mode == MODE_CLEAR) begin
        clear_addr <= clear_addr + 9'd1;
      end else begin
        clear_addr <= '0;
      end
    end
  end

  assign clear_en = (mode == MODE_CLEAR);

  // Words from the FIFO
  assign marker_accept = (mode == MODE_RUN);
  assign photon_accept = (mode == MODE_RUN) && epoch_seen;
  assign marker = word_valid && word_epoch && marker_accept;
  assign photon = word_valid && !word_epoch;
  assign discard = photon && !photon_accept;

  // The epoch is forgotten on either reset, so epoch_rst_n covers both
  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      epoch_seen <= 1'b0;
    end else if (mode != MODE_RUN) begin
      epoch_seen <= 1'b0;
    end else if (marker) begin
      epoch_seen <= 1'b1;
    end
  end

  // Integration period and swap
  assign epoch_count_next = {1'b0, epoch_count} + 17'd1;

  // The period-end compare for the next marker is made a marker ahead, because
  // the swap enables most registers of this unit and cannot wait for a carry chain
  assign epoch_count_after = {2'b00, epoch_count} + 18'd2;
  assign first_marker = marker && !started;
  assign period_end = marker && started && period_last;
  assign swap_ready = (set_state[!accumulate_set] == SET_CLEAN) && (search_phase == SEARCH_IDLE);
  assign swap = period_end && swap_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      overrun <= 1'b0;
      saturated <= '0;
      set_state[0] <= SET_DIRTY;
      set_state[1] <= SET_DIRTY;
    end else begin

      // Saturated bins, counted against the set written
      if (fold_write_saturated) begin
        saturated[fold_write_set] <= 1'b1;
      end

      // Start of a set at the first marker or at a swap
      if (first_marker || swap) begin
        started <= 1'b1;
        overrun <= 1'b0;
        saturated[first_marker ? 1'b0 : !accumulate_set] <= 1'b0;
        set_state[first_marker ? 1'b0 : !accumulate_set] <= SET_ACCUMULATE;
      end else if (period_end) begin
        overrun <= 1'b1;
      end
      if (swap) begin
        set_state[accumulate_set] <= SET_SEARCH;
      end

      // The searched set is clean once the correlator has cleared it
      if (corr_cleared) begin
        set_state[search_set] <= SET_CLEAN;
      end

      // Leaving the run discards the set that is accumulating
      if (mode != MODE_RUN) begin
        started <= 1'b0;
        overrun <= 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (set_state[s] == SET_ACCUMULATE) begin
            set_state[s] <= SET_DIRTY;
          end
        end
      end
      if (mode == MODE_CLEAR && mode_next == MODE_RUN) begin
        set_state[0] <= SET_CLEAN;
        set_state[1] <= SET_CLEAN;
      end
    end
  end

  // Settings of the accumulating set and its epoch count, which change only at a
  // marker. Only a marker clocks them outside reset, so a marker that starts no
  // set is one that counts.
  assign marker_clock_en = marker || !rst_n;

  mng_clock_gate u_cg_marker (
    .clk     (clk),
    .enable  (marker_clock_en),
    .scan_en (scan_en),
    .gclk    (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_set <= 1'b0;
      epoch_count <= '0;
      period_last <= 1'b0;
      set_period[0] <= 12'd2048;
      set_period[1] <= 12'd2048;
      set_period3[0] <= 14'd6144;
      set_period3[1] <= 14'd6144;
      accumulate_epochs <= 16'd16;
      accumulate_code_sel <= '0;
      accumulate_threshold <= '0;
      accumulate_min_excess <= '0;
    end else if (first_marker || swap) begin
      accumulate_set <= first_marker ? 1'b0 : !accumulate_set;
      epoch_count <= '0;
      period_last <= (int_epochs[15:1] == '0);
      set_period[first_marker ? 1'b0 : !accumulate_set] <= period;
      set_period3[first_marker ? 1'b0 : !accumulate_set] <= {1'b0, period, 1'b0} + {2'b00, period};
      accumulate_epochs <= int_epochs;
      accumulate_code_sel <= code_sel;
      accumulate_threshold <= threshold;
      accumulate_min_excess <= min_excess;
    end else begin
      epoch_count <= epoch_count_next[16] ? 16'hFFFF : epoch_count_next[15:0];
      period_last <= (epoch_count_after >= {2'b00, accumulate_epochs});
    end
  end

  // Window start: WINDOW if written since the previous swap, else the tracked value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write_seen <= 1'b0;
      window_pending <= 1'b1;
    end else begin
      window_write_seen <= window_write;
      if (swap) begin
        window_pending <= 1'b0;
      end else if (window_write && !window_write_seen) begin
        window_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_window <= '0;
    end else if (sf_done) begin
      tracked_window <= sf_next_window;
    end
  end

  assign window_written = window_pending || (window_write && !window_write_seen);
  assign next_window = window_written ? window : tracked_window;

  // Search: drain, start, decision and clear
  assign start_next = (search_phase == SEARCH_DRAIN) && (drain_count == 4'(START_CYCLE - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_phase <= SEARCH_IDLE;
      search_start <= 1'b0;
      search_select <= '0;
      search_set <= 1'b0;
      drain_count <= '0;
      decided <= 1'b0;
      cleared_seen <= 1'b0;
    end else begin
      search_start <= start_next;
      case (search_phase)
        SEARCH_IDLE: begin
          if (swap) begin
            search_phase <= SEARCH_DRAIN;
            search_set <= accumulate_set;
            drain_count <= 4'd1;
          end
        end
        SEARCH_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (start_next) begin
            search_phase <= SEARCH_RUN;
            search_select[search_set] <= 1'b1;
            decided <= 1'b0;
            cleared_seen <= 1'b0;
          end
        end
        default: begin
          if (sf_done) begin
            decided <= 1'b1;
          end
          if (corr_cleared) begin
            cleared_seen <= 1'b1;
            search_select <= '0;
          end
          if (decided && cleared_seen) begin
            search_phase <= SEARCH_IDLE;
          end
        end
      endcase
    end
  end

  // Search settings, taken at the swap; the window is reduced modulo P during the drain
  //
  // This gate and the update counter's open at every marker, a superset of the
  // swap, which keeps the swap's logic off their enable paths.
  assign search_clock_en = marker || (search_phase == SEARCH_DRAIN) || !rst_n;

  mng_clock_gate u_cg_search (
    .clk     (clk),
    .enable  (search_clock_en),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (swap) begin
      search_period <= set_period[accumulate_set];
      search_code_sel <= accumulate_code_sel;
      search_threshold <= accumulate_threshold;
      search_min_excess <= accumulate_min_excess;
      search_window <= next_window;
    end else if (search_phase == SEARCH_DRAIN && {1'b0, search_window} >= search_period) begin
      search_window <= search_window - search_period[10:0];
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_overrun <= 1'b0;
      search_saturated <= 1'b0;
    end else begin
      if (swap) begin
        search_overrun <= overrun;
      end
      if (start_next) begin
        search_saturated <= saturated[search_set];
      end
    end
  end

  // Record and lost photons
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_push <= 1'b0;
      photons_lost <= 1'b0;
    end else begin
      rec_push <= sf_done;
      if (sf_done) begin
        photons_lost <= 1'b0;
      end else if (discard) begin
        photons_lost <= 1'b1;
      end
    end
  end

  // Discarded photons, counted at every edge of their own gated clock
  assign discard_clock_en = discard || !rst_n;

  mng_clock_gate u_cg_discard (
    .clk     (clk),
    .enable  (discard_clock_en),
    .scan_en (scan_en),
    .gclk    (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= '0;
    end else if (!(&discarded)) begin
      discarded <= discarded + 32'd1;
    end
  end

  // Record fields and the figures read back with the record, clocked for the
  // decision and for the push that follows it
  assign record_clock_en = sf_done || rec_push || !rst_n;

  mng_clock_gate u_cg_record (
    .clk     (clk),
    .enable  (record_clock_en),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (sf_done) begin
      rec_push_data <= {sf_detection, sf_recentered, sf_edge, search_overrun, search_saturated, photons_lost || discard, 1'b0, sf_range, sf_signal, sf_background};
    end
  end

  // Update cycles, from the swap to the record offered to the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_counting <= 1'b0;
    end else if (swap) begin
      update_counting <= 1'b1;
    end else if (rec_push) begin
      update_counting <= 1'b0;
    end
  end

  assign update_clock_en = marker || update_counting || !rst_n;

  mng_clock_gate u_cg_update (
    .clk     (clk),
    .enable  (update_clock_en),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (swap) begin
      update_count <= 16'd1;
    end else if (update_counting && !rec_push && !(&update_count)) begin
      update_count <= update_count + 16'd1;
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles <= '0;
    end else if (rec_push) begin
      update_cycles <= update_count;
    end
  end

  // Photons folded into the accumulating set, held at the swap for its record
  //
  // A set starts only at a marker, and a marker is never a photon, so the restart
  // and an increment cannot fall in one cycle. Both registers change only with a
  // word from the FIFO.
  assign photon_clock_en = word_valid || !rst_n;

  mng_clock_gate u_cg_photon (
    .clk     (clk),
    .enable  (photon_clock_en),
    .scan_en (scan_en),
    .gclk    (photon_clk)
  );

  always_ff @(posedge photon_clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_count <= '0;
      photon_held <= '0;
    end else begin
      if (first_marker || swap) begin
        photon_count <= '0;
      end else if (photon && photon_accept && !(&photon_count)) begin
        photon_count <= photon_count + 32'd1;
      end
      if (swap) begin
        photon_held <= photon_count;
      end
    end
  end

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      photons <= '0;
    end else if (rec_push) begin
      photons <= photon_held;
    end
  end

  // Status
  always_comb begin
    status = '0;
    status[0] = (mode == MODE_RUN);
    status[1] = epoch_seen;
    status[2] = accumulate_set;
    status[3] = (search_phase != SEARCH_IDLE);
    status[4] = overrun;
    status[26:16] = next_window;
  end

  // Gate enables, each high in the cycle before the edge that its sinks need
  //
  // The gates are held open in reset, so that every gated flop is also cleared at
  // its own clock edges. A reset already low at power-up never falls, and without
  // those edges the gated flops would keep their power-up state in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_clock_en <= 1'b1;
      hist_clock_en <= '1;
      corr_clock_en <= 1'b1;
      sf_clock_en <= 1'b1;
      code_clock_en <= 1'b1;
    end else begin
      fold_clock_en <= pop || word_valid || fold_busy;
      for (int s = 0; s < 2; s++) begin
        hist_clock_en[s] <= (mode_next == MODE_CLEAR) || (mode == MODE_CLEAR) || (set_state[s] == SET_ACCUMULATE) || (set_state[s] == SET_SEARCH);
      end
      corr_clock_en <= start_next || (search_phase == SEARCH_RUN) || corr_busy;
      sf_clock_en <= start_next || ((search_phase == SEARCH_RUN) && !decided);
      code_clock_en <= start_next || (search_phase == SEARCH_RUN) || corr_busy || code_req || code_ack || corr_code_busy;
    end
  end

endmodule
