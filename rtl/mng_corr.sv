// Correlator. The four banks of the searched set are read one word ahead into
// small queues, and a realigner turns them into groups of four consecutive bins
// from h0 that wrap at P. The groups shift through the window, where every lane
// adds the bins whose code chip is set, pass after pass with the chip stream
// starting LANES chips earlier each time. Results are scanned out to the surface
// finder during the next pass, and every word is cleared behind its last read.
module mng_corr #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             code_clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [11:0]      period,
  input  logic [10:0]      window_start,
  input  logic [1:0]       code_sel,
  output logic             hist_rd_en,
  output logic [3:0][8:0]  hist_rd_addr,
  input  logic [3:0][15:0] hist_rd_data,
  output logic [3:0]       hist_clr_en,
  output logic [3:0][8:0]  hist_clr_addr,
  input  logic             code_req,
  input  logic             code_we,
  input  logic [8:0]       code_addr,
  input  logic [15:0]      code_wdata,
  input  logic [1:0]       code_wmask,
  output logic             code_ack,
  output logic [15:0]      code_rdata,
  output logic             code_busy,
  output logic             code_men,
  output logic             code_wen,
  output logic             code_ren,
  output logic [8:0]       code_mem_addr,
  output logic [15:0]      code_mem_din,
  output logic [15:0]      code_mem_bm,
  input  logic [15:0]      code_mem_dout,
  output logic             res_valid,
  output logic [7:0]       res_index,
  output logic [27:0]      res_value,
  output logic             cleared,
  output logic             busy
);

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int WINDOW = 4 * ((LANES + 6) / 4);
  localparam int STEPS = WINDOW / 4;
  localparam int GROUPS = (LANES + 7) / 8;
  // A queue holds one word more than the lead that the wait gives it. At P mod 4 = 1
  // one bank is read in every cycle, and three groups that need it twice can follow
  // one another with no repeated boundary cycle between them, so the word read in an
  // earlier repeated cycle must still find room.
  localparam int DEPTH = 7;
  localparam int CHIPS = 64;
  localparam int FILL_DELAY = DEPTH - 1;

  // lane group that owns a window bin, and the other group that taps it
  function automatic int owner_group(input int b);
    return ((b < LANES - 1) ? b : LANES - 1) / 8;
  endfunction

  function automatic int low_group(input int b);
    return ((b < 3) ? 0 : (b - 3 < LANES - 1) ? b - 3 : LANES - 1) / 8;
  endfunction

  function automatic logic [8:0] next_word(input logic [8:0] word, input logic [8:0] last);
    return (word == last) ? 9'd0 : word + 9'd1;
  endfunction

  // search state
  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_DERIVE,
    S_WAIT,
    S_FILL,
    S_RUN
  } search_state_t;

  search_state_t state;
  logic [11:0]   period_q;
  logic [10:0]   start_q;
  logic [1:0]    code_q;
  logic [15:0]   span_q;
  logic [12:0]   groups_q;
  logic [12:0]   clear_group_q;
  logic [1:0]    clear_slot_q;
  logic [3:0]    wait_count;
  logic [3:0]    fill_count;
  logic [3:0][8:0] last_word;

  // bank read plan
  logic          plan_on;
  logic [12:0]   plan_group;
  logic [11:0]   plan_dist;
  logic [1:0]    plan_low;
  logic          plan_advance;
  logic [3:0][1:0] plan_need;
  logic [3:0][1:0] owed;
  logic [3:0]    room;
  logic [3:0][2:0] want;
  logic [3:0]    issue;
  logic [3:0][8:0] read_next;
  logic [3:0][9:0] first_word;
  logic [3:0]    read_valid_1;
  logic [3:0]    read_valid_2;
  logic [3:0]    read_valid_3;

  // bank queues and take
  logic [15:0]   queue [4][DEPTH];
  logic [3:0][2:0] queue_fill;
  logic          take;
  logic [12:0]   take_group;
  logic          take_done;
  logic [11:0]   take_dist;
  logic [1:0]    take_low;
  logic [3:0][1:0] take_need;
  logic [3:0][1:0] pop;
  logic [3:0][1:0] slot_bank;
  logic [3:0]    slot_second;
  logic [12:0]   take_group_d;
  logic [11:0]   take_dist_d;
  logic [1:0]    take_low_d;
  logic          take_wrap;
  logic          take_last;
  logic          take_past_clear;
  logic          take_at_clear;
  logic [3:0][15:0] take_bins;
  logic [3:0][8:0] take_word;

  // clears
  logic [3:0]    slot_cleared;
  logic [3:0]    clear_first;
  logic [3:0]    clear_second;
  logic [3:0]    pend_en;
  logic [3:0][8:0] pend_addr;
  logic [3:0]    sweep_on;
  logic [3:0][8:0] sweep_word;
  logic [3:0]    clear_en_d;
  logic [3:0][8:0] clear_addr_d;
  logic [3:0]    pend_en_d;
  logic [3:0][8:0] pend_addr_d;
  logic [3:0]    sweep_on_d;
  logic          takes_after;
  logic          clear_done;

  // pass generator, describes the processing cycle after the current one
  logic          gen_on;
  logic [11:0]   gen_left;
  logic [1:0]    gen_low;
  logic [3:0]    gen_pass;
  logic          gen_first;
  logic          gen_on_d;
  logic [11:0]   gen_left_d;
  logic [1:0]    gen_low_d;
  logic [3:0]    gen_pass_d;
  logic          gen_first_d;
  logic          gen_new_d;
  logic          final_copy;
  logic          fill_d;
  logic          take_d;
  logic [3:0]    gen_mask;

  // chip fetch
  typedef enum logic [1:0] {
    C_IDLE,
    C_RUN,
    C_PASS
  } chip_state_t;

  chip_state_t   chip_state;
  logic [10:0]   chip_next;
  logic [11:0]   chip_to_wrap;
  logic [11:0]   chip_to_pass;
  logic [1:0]    chip_phase;
  logic [3:0]    chip_pass;
  logic [4:0]    length_d;
  logic          wraps_d;
  logic          ends_d;
  logic [10:0]   after_next;
  logic [11:0]   after_wrap;
  logic [1:0]    phase_d;
  logic [5:0]    back_d;
  logic [11:0]   back_next;
  logic          chip_room;
  logic          chip_issue;
  logic [6:0]    chip_inflight;
  logic [2:0]    tag_chip;
  logic [3:0]    seg_low [3];
  logic [4:0]    seg_length [3];
  logic [15:0]   code_read;
  logic [15:0]   align_data;
  logic [4:0]    align_length;
  logic          align_valid;
  logic [CHIPS-1:0] chip_queue;
  logic [6:0]    chip_count;
  logic [6:0]    count_after_pop;
  logic [CHIPS-1:0] chip_queue_d;

  // code access from the register slave
  typedef enum logic [1:0] {
    A_IDLE,
    A_WAIT,
    A_DATA,
    A_ACK
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    access_delay;
  logic [2:0]    tag_access;

  // window and lanes
  logic [15:0]   window [WINDOW];
  logic [15:0]   window_copy [WINDOW];
  logic [LANES-1:0][3:0] gate_q;
  logic [GROUPS-1:0] restart_q;
  logic [GROUPS-1:0] copy_q;
  logic [GROUPS-1:0] shift_q;
  logic          restart_early;
  logic          copy_early;
  logic [27:0]   result [LANES+1];

  // results
  logic          result_copy;
  logic          result_final;
  logic [8:0]    result_base;
  logic [5:0]    result_left;
  logic          result_done;

  // search control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      wait_count <= '0;
      fill_count <= '0;
      busy <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SETUP;
            busy <= 1'b1;
          end
        end
        S_SETUP: begin
          state <= S_DERIVE;
        end
        S_DERIVE: begin
          state <= S_WAIT;
          wait_count <= 4'(FILL_DELAY);
        end
        S_WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= S_FILL;
            fill_count <= 4'(STEPS);
          end
        end
        S_FILL: begin
          fill_count <= fill_count - 4'd1;
          if (fill_count == 4'd1) begin
            state <= S_RUN;
          end
        end
        default: begin
          if (clear_done && result_done) begin
            state <= S_IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // search parameters
  always_ff @(posedge clk) begin
    if (start && state == S_IDLE) begin
      period_q <= period;
      start_q <= window_start;
      code_q <= code_sel;
    end
    if (state == S_SETUP) begin
      span_q <= 16'(PASSES) * {4'd0, period_q};
      for (int k = 0; k < 4; k++) begin
        last_word[k] <= 9'((period_q - 12'd1 - 12'(k)) >> 2);
      end
    end
    if (state == S_DERIVE) begin
      groups_q <= 13'((span_q - 16'd1) >> 2) + 13'(STEPS);
      clear_group_q <= 13'((span_q - 16'd1) >> 2) + 13'(STEPS) - 13'((period_q + 12'd3) >> 2);
      clear_slot_q <= 2'd0 - period_q[1:0];
    end
  end

  // group decode: bank and queue entry of every slot, and words taken per bank
  function automatic logic [7:0] group_need(input logic [11:0] distance, input logic [1:0] low);
    logic [7:0] need;
    logic       wrap;
    logic [1:0] cut;
    logic [1:0] offset;
    wrap = distance < 12'd4;
    cut = distance[1:0];
    for (int k = 0; k < 4; k++) begin
      offset = 2'(k) - low;
      need[2*k +: 2] = 2'd1;
      if (wrap) begin
        need[2*k +: 2] = 2'((offset < cut) ? 1 : 0) + 2'((3'(k) + {1'b0, cut} < 3'd4) ? 1 : 0);
      end
    end
    return need;
  endfunction

  // queue bank of each slot, and whether the slot takes that bank's second entry
  function automatic logic [11:0] group_slots(input logic [11:0] distance, input logic [1:0] low);
    logic [3:0][1:0] bank;
    logic [3:0]      second;
    logic            wrap;
    logic [1:0]      cut;
    logic [1:0]      offset;
    wrap = distance < 12'd4;
    cut = distance[1:0];
    for (int i = 0; i < 4; i++) begin
      bank[i] = low + 2'(i);
      second[i] = 1'b0;
      if (wrap && 2'(i) >= cut) begin
        bank[i] = 2'(i) - cut;
        offset = bank[i] - low;
        second[i] = offset < cut;
      end
    end
    return {second, bank};
  endfunction

  assign plan_need = group_need(plan_dist, plan_low);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take_bins[i] = slot_second[i] ? queue[slot_bank[i]][1] : queue[slot_bank[i]][0];
    end
  end

  // read plan: every bank reads while its queue has room and words are owed
  always_comb begin
    plan_advance = plan_on;
    for (int k = 0; k < 4; k++) begin
      if ({1'b0, owed[k]} + {1'b0, plan_need[k]} > 3'd2) begin
        plan_advance = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      pop[k] = take ? take_need[k] : 2'd0;
      want[k] = {1'b0, owed[k]} + (plan_advance ? {1'b0, plan_need[k]} : 3'd0);
      room[k] = {1'b0, queue_fill[k]} + 4'(read_valid_1[k]) + 4'(read_valid_2[k]) + 4'(read_valid_3[k]) < 4'(DEPTH) + 4'(pop[k]);
      issue[k] = want[k] != 3'd0 && room[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_on <= 1'b0;
      owed <= '0;
      hist_rd_en <= 1'b0;
      read_valid_1 <= '0;
      read_valid_2 <= '0;
      read_valid_3 <= '0;
    end else begin
      if (state == S_DERIVE) begin
        plan_on <= 1'b1;
      end else if (plan_advance && plan_group == groups_q - 13'd1) begin
        plan_on <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        owed[k] <= 2'(want[k] - 3'(issue[k]));
      end
      hist_rd_en <= |issue;
      read_valid_1 <= issue;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      plan_group <= '0;
      plan_dist <= period_q - {1'b0, start_q};
      plan_low <= start_q[1:0];
    end else if (plan_advance) begin
      plan_group <= plan_group + 13'd1;
      if (plan_dist > 12'd4) begin
        plan_dist <= plan_dist - 12'd4;
      end else begin
        plan_dist <= plan_dist - 12'd4 + period_q;
        plan_low <= plan_low - period_q[1:0];
      end
    end
  end

  // word addresses, each bank in its own order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_word[k] = 10'((12'(start_q) + 12'd3 - 12'(k)) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (state == S_DERIVE) begin
        if (first_word[k] > {1'b0, last_word[k]}) begin
          read_next[k] <= 9'd0;
          take_word[k] <= 9'd0;
        end else begin
          read_next[k] <= first_word[k][8:0];
          take_word[k] <= first_word[k][8:0];
        end
      end else begin
        if (issue[k]) begin
          hist_rd_addr[k] <= read_next[k];
          read_next[k] <= next_word(read_next[k], last_word[k]);
        end
        if (pop[k] == 2'd1) begin
          take_word[k] <= next_word(take_word[k], last_word[k]);
        end
        if (pop[k] == 2'd2) begin
          take_word[k] <= 9'd1;
        end
      end
    end
  end

  // bank queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        queue_fill[k] <= queue_fill[k] - {1'b0, pop[k]} + {2'd0, read_valid_3[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (read_valid_3[k] && 3'(j) == queue_fill[k] - {1'b0, pop[k]}) begin
          queue[k][j] <= hist_rd_data[k];
        end else if (pop[k] == 2'd1 && j + 1 < DEPTH) begin
          queue[k][j] <= queue[k][j+1];
        end else if (pop[k] == 2'd2 && j + 2 < DEPTH) begin
          queue[k][j] <= queue[k][j+2];
        end
      end
    end
  end

  // take tracker
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= take_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_done <= 1'b0;
    end else begin
      if (state == S_SETUP) begin
        take_done <= 1'b0;
      end else if (take && take_last) begin
        take_done <= 1'b1;
      end
    end
  end

  always_comb begin
    take_group_d = take_group;
    take_dist_d = take_dist;
    take_low_d = take_low;
    if (state == S_SETUP) begin
      take_group_d = '0;
      take_dist_d = period_q - {1'b0, start_q};
      take_low_d = start_q[1:0];
    end else if (take) begin
      take_group_d = take_group + 13'd1;
      if (take_dist > 12'd4) begin
        take_dist_d = take_dist - 12'd4;
      end else begin
        take_dist_d = take_dist - 12'd4 + period_q;
        take_low_d = take_low - period_q[1:0];
      end
    end
  end

  // The decode of a group is registered with it, because the pops it gives select
  // every queue entry. The compares against groups_q and clear_group_q are made
  // every cycle, so they hold from the first wait cycle, well before the first take.
  always_ff @(posedge clk) begin
    take_group <= take_group_d;
    take_dist <= take_dist_d;
    take_low <= take_low_d;
    take_wrap <= take_dist_d < 12'd4;
    take_need <= group_need(take_dist_d, take_low_d);
    {slot_second, slot_bank} <= group_slots(take_dist_d, take_low_d);
    take_last <= take_group_d == groups_q - 13'd1;
    take_past_clear <= take_group_d > clear_group_q;
    take_at_clear <= take_group_d == clear_group_q;
  end

  // clears follow the last period of the stream
  always_comb begin
    logic [1:0] cut;
    logic [1:0] first_slot;
    cut = take_dist[1:0];
    for (int i = 0; i < 4; i++) begin
      slot_cleared[i] = take && (take_past_clear || (take_at_clear && 2'(i) >= clear_slot_q));
    end
    for (int k = 0; k < 4; k++) begin
      first_slot = 2'(k) - take_low;
      if (take_wrap && first_slot >= cut) begin
        first_slot = 2'(k) + cut;
      end
      clear_first[k] = take_need[k] != 2'd0 && slot_cleared[first_slot];
      clear_second[k] = take_need[k] == 2'd2 && slot_cleared[2'(k) + cut];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clear_en_d[k] = 1'b1;
      clear_addr_d[k] = sweep_word[k];
      pend_en_d[k] = 1'b0;
      pend_addr_d[k] = 9'd0;
      sweep_on_d[k] = sweep_on[k];
      if (pend_en[k]) begin
        clear_addr_d[k] = pend_addr[k];
        pend_en_d[k] = clear_first[k] || clear_second[k];
        pend_addr_d[k] = clear_first[k] ? take_word[k] : 9'd0;
      end else if (clear_first[k]) begin
        clear_addr_d[k] = take_word[k];
        pend_en_d[k] = clear_second[k];
      end else if (clear_second[k]) begin
        clear_addr_d[k] = 9'd0;
      end else if (sweep_on[k]) begin
        sweep_on_d[k] = sweep_word[k] != 9'd511;
      end else begin
        clear_en_d[k] = 1'b0;
      end
    end
    takes_after = !take_done && !(take && take_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_clr_en <= '0;
      pend_en <= '0;
      sweep_on <= '0;
      cleared <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (state == S_DERIVE) begin
        for (int k = 0; k < 4; k++) begin
          sweep_on[k] <= last_word[k] != 9'd511;
        end
        clear_done <= 1'b0;
      end else if (state == S_WAIT || state == S_FILL || state == S_RUN) begin
        hist_clr_en <= clear_en_d;
        pend_en <= pend_en_d;
        sweep_on <= sweep_on_d;
      end else begin
        hist_clr_en <= '0;
      end
      cleared <= 1'b0;
      if ((state == S_WAIT || state == S_FILL || state == S_RUN) && !clear_done && |clear_en_d && !takes_after && pend_en_d == '0 && sweep_on_d == '0) begin
        cleared <= 1'b1;
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (state == S_DERIVE) begin
        sweep_word[k] <= last_word[k] + 9'd1;
      end else if (clear_en_d[k] && !pend_en[k] && !clear_first[k] && !clear_second[k]) begin
        sweep_word[k] <= sweep_word[k] + 9'd1;
      end
      hist_clr_addr[k] <= clear_addr_d[k];
      pend_addr[k] <= pend_addr_d[k];
    end
  end

  // pass generator
  always_comb begin
    gen_on_d = gen_on;
    gen_left_d = gen_left;
    gen_low_d = 2'd0;
    gen_pass_d = gen_pass;
    gen_first_d = 1'b0;
    gen_new_d = 1'b1;
    fill_d = state == S_WAIT && wait_count == 4'd1 || state == S_FILL && fill_count != 4'd1;
    if (state == S_FILL && fill_count == 4'd2) begin
      gen_on_d = 1'b1;
      gen_left_d = period_q;
      gen_pass_d = 4'd0;
      gen_first_d = 1'b1;
      gen_new_d = 1'b0;
    end else if (gen_on) begin
      if (gen_left > 12'd4) begin
        gen_left_d = gen_left - 12'd4;
      end else if (gen_pass == 4'(PASSES - 1)) begin
        gen_on_d = 1'b0;
      end else begin
        gen_pass_d = gen_pass + 4'd1;
        gen_first_d = 1'b1;
        gen_left_d = gen_left + period_q - 12'd4;
        if (gen_left != 12'd4) begin
          gen_left_d = gen_left + period_q;
          gen_low_d = gen_left[1:0];
          gen_new_d = 1'b0;
        end
      end
    end
    take_d = fill_d || gen_on_d && gen_new_d;
    for (int i = 0; i < 4; i++) begin
      gen_mask[i] = 2'(i) >= gen_low && gen_left > 12'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_on <= 1'b0;
      final_copy <= 1'b0;
    end else begin
      gen_on <= gen_on_d;
      final_copy <= gen_on && !gen_on_d;
    end
  end

  always_ff @(posedge clk) begin
    gen_left <= gen_left_d;
    gen_low <= gen_low_d;
    gen_pass <= gen_pass_d;
    gen_first <= gen_first_d;
  end

  // lane controls, one copy per group of eight lanes; keep stops synthesis from
  // merging the copies back into one register with the fanout of all lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_early <= 1'b0;
      copy_early <= 1'b0;
    end else begin
      restart_early <= gen_on && gen_first;
      copy_early <= gen_on && gen_first && gen_pass != 4'd0 || final_copy;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_control
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_q[g] <= 1'b0;
        copy_q[g] <= 1'b0;
        shift_q[g] <= 1'b0;
      end else begin
        restart_q[g] <= restart_early;
        copy_q[g] <= copy_early;
        shift_q[g] <= take_d;
      end
    end
  end

  // The chip gates start the tap adders and drive 16 bits each, so every lane gets its own copy
  for (genvar g = 0; g < LANES; g++) begin : g_gate
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_q[g] <= '0;
      end else begin
        gate_q[g] <= gen_on ? chip_queue[3:0] & gen_mask : 4'd0;
      end
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_copy <= 1'b0;
    end else begin
      result_copy <= copy_early;
    end
  end

  // chip fetch: one code word segment a cycle while the chip queue has room
  always_comb begin
    length_d = 5'd16 - {1'b0, chip_next[3:0]};
    if (chip_to_wrap < 12'(length_d)) begin
      length_d = 5'(chip_to_wrap);
    end
    if (chip_to_pass < 12'(length_d)) begin
      length_d = 5'(chip_to_pass);
    end
    wraps_d = chip_to_wrap == 12'(length_d);
    ends_d = chip_to_pass == 12'(length_d);
    after_next = wraps_d ? 11'd0 : chip_next + 11'(length_d);
    after_wrap = wraps_d ? period_q : chip_to_wrap - 12'(length_d);
    phase_d = chip_phase + period_q[1:0];
    back_d = 6'(LANES) + ((phase_d != 2'd0) ? 6'd4 : 6'd0);
    back_next = 12'(chip_next) - 12'(back_d);
    chip_room = chip_count + chip_inflight <= 7'(CHIPS - 16);
    chip_issue = chip_state == C_RUN && chip_room;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_state <= C_IDLE;
    end else begin
      case (chip_state)
        C_IDLE: begin
          if (state == S_SETUP) begin
            chip_state <= C_RUN;
          end
        end
        C_RUN: begin
          if (chip_room && ends_d) begin
            chip_state <= (chip_pass == 4'(PASSES - 1)) ? C_IDLE : C_PASS;
          end
        end
        default: begin
          chip_state <= C_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (chip_state)
      C_IDLE: begin
        chip_next <= '0;
        chip_to_wrap <= period_q;
        chip_to_pass <= (period_q + 12'd3) & ~12'd3;
        chip_phase <= 2'd0;
        chip_pass <= 4'd0;
      end
      C_RUN: begin
        if (chip_room) begin
          chip_next <= after_next;
          chip_to_wrap <= after_wrap;
          chip_to_pass <= chip_to_pass - 12'(length_d);
        end
      end
      default: begin
        chip_phase <= phase_d;
        chip_pass <= chip_pass + 4'd1;
        chip_to_pass <= (period_q + 12'(phase_d) + 12'd3) & ~12'd3;
        if (back_next[11]) begin
          chip_next <= 11'(back_next + period_q);
          chip_to_wrap <= 12'(back_d) - 12'(chip_next);
        end else begin
          chip_next <= 11'(back_next);
          chip_to_wrap <= chip_to_wrap + 12'(back_d);
        end
      end
    endcase
  end

  // code port: the chip stream has priority, register accesses take free cycles
  //
  // The port runs on code_clk, which is open whenever clk is and also while a
  // register access is pending or draining, so that an access outside a search
  // does not clock the rest of the correlator.
  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_men <= 1'b0;
      code_wen <= 1'b0;
      code_ren <= 1'b0;
      tag_access <= '0;
      access_state <= A_IDLE;
      access_delay <= '0;
      code_ack <= 1'b0;
    end else begin
      code_men <= 1'b0;
      code_wen <= 1'b0;
      code_ren <= 1'b0;
      tag_access <= {tag_access[1:0], 1'b0};
      if (chip_issue) begin
        code_men <= 1'b1;
        code_ren <= 1'b1;
      end else if (access_state == A_WAIT && code_req) begin
        code_men <= 1'b1;
        code_wen <= code_we;
        code_ren <= !code_we;
        tag_access[0] <= !code_we;
      end
      // A request that falls before its ack was abandoned by a register reset. We
      // drop it, so that its ack can never answer the request that follows
      case (access_state)
        A_IDLE: begin
          if (code_req && !code_ack) begin
            access_state <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (!code_req) begin
            access_state <= A_IDLE;
          end else if (!chip_issue) begin
            access_state <= A_DATA;
            access_delay <= code_we ? 2'd0 : 2'd2;
          end
        end
        A_DATA: begin
          access_delay <= access_delay - 2'd1;
          if (!code_req) begin
            access_state <= A_IDLE;
          end else if (access_delay == 2'd0) begin
            access_state <= A_ACK;
            code_ack <= 1'b1;
          end
        end
        default: begin
          if (!code_req) begin
            access_state <= A_IDLE;
            code_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keeps the code clock running until an access, abandoned or not, has drained
  assign code_busy = (access_state != A_IDLE) || (|tag_access);

  always_ff @(posedge code_clk) begin
    code_read <= code_mem_dout;
    if (chip_issue) begin
      code_mem_addr <= {code_q, chip_next[10:4]};
    end else if (access_state == A_WAIT && code_req) begin
      code_mem_addr <= code_addr;
      code_mem_din <= code_wdata;
      code_mem_bm <= {{8{code_wmask[1]}}, {8{code_wmask[0]}}};
    end
    if (tag_access[2]) begin
      code_rdata <= code_read;
    end
  end

  // chip reads in flight and their alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_chip <= '0;
      chip_inflight <= '0;
      align_valid <= 1'b0;
    end else begin
      tag_chip <= {tag_chip[1:0], chip_issue};
      align_valid <= tag_chip[2];
      chip_inflight <= chip_inflight + (chip_issue ? 7'(length_d) : 7'd0) - (align_valid ? 7'(align_length) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    seg_low[0] <= chip_next[3:0];
    seg_length[0] <= length_d;
    seg_low[1] <= seg_low[0];
    seg_length[1] <= seg_length[0];
    seg_low[2] <= seg_low[1];
    seg_length[2] <= seg_length[1];
    align_data <= (code_read >> seg_low[2]) & ~(16'hffff << seg_length[2]);
    align_length <= seg_length[2];
  end

  // chip queue, four chips leave in every processing cycle
  always_comb begin
    count_after_pop = chip_count - (gen_on ? 7'd4 : 7'd0);
    chip_queue_d = gen_on ? chip_queue >> 4 : chip_queue;
    if (align_valid) begin
      chip_queue_d = chip_queue_d | (CHIPS'(align_data) << count_after_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      chip_queue <= '0;
    end else begin
      chip_count <= count_after_pop + (align_valid ? 7'(align_length) : 7'd0);
      chip_queue <= chip_queue_d;
    end
  end

  // window, with copies of the bins that two lane groups tap
  for (genvar b = 0; b < WINDOW; b++) begin : g_window
    logic [15:0] source;
    if (b + 4 < WINDOW) begin : g_inner
      assign source = window[b + 4];
    end else begin : g_top
      assign source = take_bins[b + 4 - WINDOW];
    end

    always_ff @(posedge clk) begin
      if (shift_q[owner_group(b)]) begin
        window[b] <= source;
      end
    end

    if (low_group(b) != owner_group(b)) begin : g_copy
      always_ff @(posedge clk) begin
        if (shift_q[low_group(b)]) begin
          window_copy[b] <= source;
        end
      end
    end
  end

  // lanes
  assign result[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][15:0] taps;
    for (genvar i = 0; i < 4; i++) begin : g_tap
      if (owner_group(lane + i) == lane / 8) begin : g_own
        assign taps[i] = window[lane + i];
      end else begin : g_copy
        assign taps[i] = window_copy[lane + i];
      end
    end
    mng_lane u_lane (
      .clk       (clk),
      .window_bins (taps),
      .gate      (gate_q[lane]),
      .restart   (restart_q[lane / 8]),
      .copy      (copy_q[lane / 8]),
      .result_in (result[lane + 1]),
      .result    (result[lane])
    );
  end

  // result scan
  assign res_value = result[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_index <= '0;
      result_base <= '0;
      result_left <= '0;
      result_final <= 1'b0;
      result_done <= 1'b0;
    end else begin
      if (state == S_SETUP) begin
        result_base <= '0;
        result_final <= 1'b0;
        result_done <= 1'b0;
      end
      if (result_copy) begin
        res_valid <= 1'b1;
        res_index <= result_base[7:0];
        result_base <= result_base + 9'(LANES);
        result_left <= (9'd256 - result_base < 9'(LANES)) ? 6'(9'd255 - result_base) : 6'(LANES - 1);
        result_final <= result_base + 9'(LANES) >= 9'd256;
      end else if (res_valid) begin
        res_index <= res_index + 8'd1;
        result_left <= result_left - 6'd1;
        if (result_left == 6'd0) begin
          res_valid <= 1'b0;
          result_done <= result_final;
        end
      end
    end
  end

endmodule
