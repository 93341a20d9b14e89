// PUSCH demodulator

module ulrx_demod
  import ulrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  core_cfg_t        cfg,

  input  logic             bin_valid,
  output logic             bin_ready,
  input  logic [31:0]      bin_data,
  input  logic [1:0]       bin_ant,
  input  logic [3:0]       bin_sc,
  input  logic [3:0]       bin_symbol,
  input  logic [13:0]      bin_sfn,
  input  logic             bin_last,

  output logic [2:0]       acc_wr_en,
  output logic [2:0][8:0]  acc_wr_addr,
  output logic [2:0][31:0] acc_wr_data,
  output logic [2:0][3:0]  acc_wr_mask,
  output logic [2:0]       acc_rd_en,
  output logic [2:0][8:0]  acc_rd_addr,
  input  logic [2:0][31:0] acc_rd_data,

  output logic [1:0]       llr_wr_en,
  output logic [1:0][8:0]  llr_wr_addr,
  output logic [1:0][31:0] llr_wr_data,
  output logic [1:0][3:0]  llr_wr_mask,
  output logic [1:0]       llr_rd_en,
  output logic [1:0][8:0]  llr_rd_addr,
  input  logic [1:0][31:0] llr_rd_data,

  output logic             llr_tvalid,
  input  logic             llr_tready,
  output logic [31:0]      llr_tdata,
  output logic             llr_tlast,
  output logic [1:0]       llr_tuser,

  output logic [7:0]       status
);

  // Settings latched at the start subframe
  logic [3:0]       active;
  logic [3:0]       format2;
  logic [3:0]       bpsk;
  logic [3:0][3:0]  first_sc;
  logic [3:0][1:0]  tones_code;
  logic [3:0][2:0]  ru_code;
  logic [3:0][2:0]  rep_code;
  logic [3:0][15:0] rnti;
  logic [3:0][9:0]  llr_base;
  logic [3:0][79:0] dmrs_phase;
  logic [3:0][3:0]  start_subframe;

  // Position in the transmission
  logic [3:0][1:0]  copy;
  logic [3:0][6:0]  subframe;
  logic [3:0][6:0]  cycle;
  logic [3:0][3:0]  next_symbol;

  // Sizes that follow from the settings
  logic [3:0][3:0]  tones;
  logic [3:0]       multi;
  logic [3:0][1:0]  identical_log;
  logic [3:0][2:0]  cycles_log;
  logic [3:0][6:0]  subframes;
  logic [3:0][9:0]  quarter;
  logic [3:0]       last_copy;
  logic [3:0]       last_subframe;
  logic [3:0]       last_cycle;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic [3:0] units;
      logic [6:0] per_unit;

      case (tones_code[u])
        2'd0:    tones[u] = 4'd1;
        2'd1:    tones[u] = 4'd3;
        2'd2:    tones[u] = 4'd6;
        default: tones[u] = 4'd12;
      endcase
      if (format2[u]) begin
        tones[u] = 4'd1;
      end
      multi[u] = tones[u] != 4'd1;

      case (ru_code[u])
        3'd6:    units = 4'd8;
        3'd7:    units = 4'd10;
        default: units = 4'(ru_code[u]) + 4'd1;
      endcase

      // Subframes per unit are 8, 4, 2 or 1, with 2 for format 2
      if (format2[u]) begin
        subframes[u] = 7'(units) << 1;
      end else begin
        case (tones_code[u])
          2'd0:    subframes[u] = 7'(units) << 3;
          2'd1:    subframes[u] = 7'(units) << 2;
          2'd2:    subframes[u] = 7'(units) << 1;
          default: subframes[u] = 7'(units);
        endcase
      end

      if (!multi[u] || rep_code[u] <= 3'd1) begin
        identical_log[u] = 2'd0;
      end else if (rep_code[u] == 3'd2) begin
        identical_log[u] = 2'd1;
      end else begin
        identical_log[u] = 2'd2;
      end
      cycles_log[u] = rep_code[u] - 3'(identical_log[u]);

      // Words per resource unit
      if (format2[u]) begin
        per_unit = 7'd4;
      end else if (multi[u]) begin
        per_unit = 7'd72;
      end else if (bpsk[u]) begin
        per_unit = 7'd24;
      end else begin
        per_unit = 7'd48;
      end
      quarter[u] = 10'(units * per_unit);

      last_copy[u]     = copy[u] == 2'((3'd1 << identical_log[u]) - 3'd1);
      last_subframe[u] = subframe[u] == subframes[u] - 7'd1;
      last_cycle[u]    = cycle[u] == 7'((8'd1 << cycles_log[u]) - 8'd1);
    end
  end

  // Equalizer jobs
  logic [3:0] pending;
  logic [3:0] ready;
  logic [3:0] gold_ready;
  logic       eq_busy;
  logic       llr_room;
  logic       llr_credit;
  logic       llr_idle;
  logic       readout_active;
  logic       job_start;
  logic       job_valid;
  logic [1:0] job_user;
  logic [3:0] job_symbol;
  logic [3:0] job_next;
  logic [1:0] pick;

  // Subframe combiner
  logic        frame_hold;
  logic        frame_start;
  logic        frame_waiting;
  logic [13:0] frame_sfn;
  logic [3:0]  symbols_done;
  logic        eq_rd_req;
  logic [9:0]  eq_rd_addr;
  logic        eq_rd_grant;
  logic [3:0]  user_add;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      user_add[u] = copy[u] != 2'd0;
    end
  end

  ulrx_demod_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (cfg.run),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_data      (bin_data),
    .bin_ant       (bin_ant),
    .bin_sc        (bin_sc),
    .bin_symbol    (bin_symbol),
    .bin_sfn       (bin_sfn),
    .bin_last      (bin_last),
    .user_active   (active),
    .user_first_sc (first_sc),
    .user_tones    (tones),
    .user_add      (user_add),
    .frame_hold    (frame_hold),
    .frame_start   (frame_start),
    .frame_waiting (frame_waiting),
    .frame_sfn     (frame_sfn),
    .symbols_done  (symbols_done),
    .eq_rd_req     (eq_rd_req),
    .eq_rd_addr    (eq_rd_addr),
    .eq_rd_grant   (eq_rd_grant),
    .acc_wr_en     (acc_wr_en[1:0]),
    .acc_wr_addr   (acc_wr_addr[1:0]),
    .acc_wr_data   (acc_wr_data[1:0]),
    .acc_wr_mask   (acc_wr_mask[1:0]),
    .acc_rd_en     (acc_rd_en[1:0]),
    .acc_rd_addr   (acc_rd_addr[1:0]),
    .acc_rd_data   (acc_rd_data[1:0])
  );

  // Advance every user slot at the start of a subframe
  logic [3:0] init_request;
  logic [3:0] gold_init;
  logic [3:0] finishing;
  logic [3:0] starting;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      finishing[u] = active[u] && last_copy[u] && last_subframe[u] && last_cycle[u];
      starting[u]  = frame_start && (!active[u] || finishing[u]) && cfg.user[u].enable
                     && bin_sfn == {cfg.user[u].start_frame, cfg.user[u].start_subframe};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= '0;
      copy         <= '0;
      subframe     <= '0;
      cycle        <= '0;
      next_symbol  <= '0;
      init_request <= '0;
    end else begin
      init_request <= '0;
      if (frame_start) begin
        for (int u = 0; u < 4; u++) begin
          next_symbol[u] <= '0;
          if (starting[u]) begin
            active[u]       <= 1'b1;
            copy[u]         <= '0;
            subframe[u]     <= '0;
            cycle[u]        <= '0;
            init_request[u] <= 1'b1;
          end else if (finishing[u]) begin
            active[u] <= 1'b0;
          end else if (active[u]) begin
            copy[u] <= last_copy[u] ? 2'd0 : copy[u] + 2'd1;
            if (last_copy[u]) begin
              subframe[u] <= last_subframe[u] ? 7'd0 : subframe[u] + 7'd1;
              if (last_subframe[u]) begin
                cycle[u]        <= cycle[u] + 7'd1;
                init_request[u] <= 1'b1;
              end
            end
          end
        end
      end else if (job_start) begin
        next_symbol[pick] <= job_next;
      end

      // End every slot while RUN is low
      if (!cfg.run) begin
        active <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (starting[u]) begin
        format2[u]        <= cfg.user[u].format2;
        bpsk[u]           <= cfg.user[u].bpsk;
        first_sc[u]       <= cfg.user[u].first_sc;
        tones_code[u]     <= cfg.user[u].tones;
        ru_code[u]        <= cfg.user[u].ru;
        rep_code[u]       <= cfg.user[u].rep;
        rnti[u]           <= cfg.user[u].rnti;
        llr_base[u]       <= cfg.user[u].llr_base;
        dmrs_phase[u]     <= cfg.user[u].dmrs_phase;
        start_subframe[u] <= cfg.user[u].start_subframe;
      end
    end
  end

  // Start a scrambling sequence at every repetition cycle
  logic [3:0][30:0] gold_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_init <= '0;
    end else begin
      gold_init <= init_request;
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      gold_seed[u] = {1'b0, rnti[u], frame_sfn[4], frame_sfn[3:0], cfg.cell_id};
    end
  end

  // Step the single-tone DMRS sequence c(n), c_init = 35, two slots per subframe
  localparam logic [30:0] DMRS_X1    = 31'h5E485840;
  localparam logic [30:0] DMRS_X2    = 31'h3EED2E1D;
  localparam logic [15:0] DMRS_FIRST = 16'h765D;

  logic [3:0][30:0] dmrs_x1;
  logic [3:0][30:0] dmrs_x2;
  logic [3:0][2:0]  elapsed;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (starting[u]) begin
        dmrs_x1[u] <= DMRS_X1;
        dmrs_x2[u] <= DMRS_X2;
        elapsed[u] <= '0;
      end else if (frame_start && active[u] && !finishing[u] && last_copy[u]) begin
        dmrs_x1[u] <= {dmrs_x1[u][4] ^ dmrs_x1[u][1], dmrs_x1[u][3] ^ dmrs_x1[u][0], dmrs_x1[u][30:2]};
        dmrs_x2[u] <= {^dmrs_x2[u][4:1], ^dmrs_x2[u][3:0], dmrs_x2[u][30:2]};
        elapsed[u] <= elapsed[u] + 3'd1;
      end
    end
  end

  // Find the format 2 cover index of every slot of a frame for the cell
  logic [8:0]       cover_cell;
  logic             cover_valid;
  logic             cover_busy;
  logic             cover_ready;
  logic [10:0]      cover_warm;
  logic [4:0]       cover_slot;
  logic [2:0]       cover_bit;
  logic [1:0]       cover_residue;
  logic [1:0]       cover_sum;
  logic [30:0]      cover_x1;
  logic [30:0]      cover_x2;
  logic [19:0][1:0] cover_index;

  // Add 2^i mod 3 for every set bit i of the byte
  always_comb begin
    cover_sum = cover_residue;
    if (cover_x1[0] ^ cover_x2[0]) begin
      if (cover_bit[0]) begin
        cover_sum = cover_residue == 2'd0 ? 2'd2 : cover_residue - 2'd1;
      end else begin
        cover_sum = cover_residue == 2'd2 ? 2'd0 : cover_residue + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_cell    <= '0;
      cover_valid   <= 1'b0;
      cover_busy    <= 1'b0;
      cover_warm    <= '0;
      cover_slot    <= '0;
      cover_bit     <= '0;
      cover_residue <= '0;
      cover_x1      <= '0;
      cover_x2      <= '0;
      cover_index   <= '0;
    end else if (!cover_busy && (!cover_valid || cover_cell != cfg.cell_id)) begin
      cover_cell    <= cfg.cell_id;
      cover_valid   <= 1'b0;
      cover_busy    <= 1'b1;
      cover_warm    <= 11'd1600;
      cover_slot    <= '0;
      cover_bit     <= '0;
      cover_residue <= '0;
      cover_x1      <= 31'd1;
      cover_x2      <= {22'd0, cfg.cell_id};
    end else if (cover_busy) begin
      cover_x1 <= {cover_x1[3] ^ cover_x1[0], cover_x1[30:1]};
      cover_x2 <= {^cover_x2[3:0], cover_x2[30:1]};
      if (cover_warm != 11'd0) begin
        cover_warm <= cover_warm - 11'd1;
      end else begin
        cover_bit     <= cover_bit + 3'd1;
        cover_residue <= cover_bit == 3'd7 ? 2'd0 : cover_sum;
        if (cover_bit == 3'd7) begin
          cover_index[cover_slot] <= cover_sum;
          cover_slot              <= cover_slot + 5'd1;
          if (cover_slot == 5'd19) begin
            cover_busy  <= 1'b0;
            cover_valid <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_ready <= 1'b0;
    end else begin
      cover_ready <= cover_valid && cover_cell == cfg.cell_id;
    end
  end

  // Pick the next data symbol to equalize
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic [3:0] reference;

      reference  = (next_symbol[u] >= 4'd7 ? 4'd7 : 4'd0) + (format2[u] ? 4'd4 : 4'd3);
      pending[u] = active[u] && last_copy[u] && next_symbol[u] < 4'd14
                   && next_symbol[u] < symbols_done && reference < symbols_done;
      ready[u]   = pending[u] && gold_ready[u] && (!format2[u] || cover_ready);
    end
    pick = 2'd0;
    for (int u = 3; u >= 0; u--) begin
      if (ready[u]) begin
        pick = 2'(u);
      end
    end
  end

  assign job_start = ready != 4'd0 && !eq_busy && !job_valid && llr_room && !frame_start;

  // Skip reference symbols
  always_comb begin
    job_next = next_symbol[pick] + 4'd1;
    if (format2[pick]) begin
      if (job_next == 4'd2 || job_next == 4'd9) begin
        job_next = job_next + 4'd3;
      end
    end else if (job_next == 4'd3 || job_next == 4'd10) begin
      job_next = job_next + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid  <= 1'b0;
      job_user   <= '0;
      job_symbol <= '0;
    end else begin
      job_valid <= job_start;
      if (job_start) begin
        job_user   <= pick;
        job_symbol <= next_symbol[pick];
      end
    end
  end

  // Job parameters of the picked slot
  logic       job_bpsk;
  logic [3:0] job_entry_base;
  logic [4:0] job_step;

  always_comb begin
    logic slot;

    slot     = job_symbol >= 4'd7;
    job_bpsk = format2[job_user] || (!multi[job_user] && bpsk[job_user]);
    if (format2[job_user]) begin
      job_entry_base = 4'd3 * {2'b00, subframe[job_user][0], slot};
    end else if (multi[job_user]) begin
      job_entry_base = 4'd0;
    end else begin
      job_entry_base = {subframe[job_user][2:0], slot};
    end
    case (tones[job_user])
      4'd3:    job_step = 5'd8;
      4'd6:    job_step = 5'd4;
      4'd12:   job_step = 5'd2;
      default: job_step = 5'd0;
    endcase
  end

  // Turn a single-tone reference against its programmed entry, two cycles after the job starts
  logic       job_slot;
  logic       dmrs_now;
  logic       dmrs_first;
  logic [4:0] ref_sum;
  logic       flip_q;
  logic [4:0] now_index_q;
  logic [4:0] ref_index_q;
  logic       job_flip;
  logic [1:0] job_cover;
  logic [1:0] cover_now;
  logic [1:0] cover_ref;

  assign job_slot  = job_symbol >= 4'd7;
  assign dmrs_now  = job_slot ? dmrs_x1[job_user][1] ^ dmrs_x2[job_user][1]
                              : dmrs_x1[job_user][0] ^ dmrs_x2[job_user][0];
  assign ref_sum   = {start_subframe[job_user], 1'b0} + {3'd0, elapsed[job_user][0], job_slot};
  assign cover_now = cover_index[now_index_q];
  assign cover_ref = cover_index[ref_index_q];

  // Take the sign of the slot whose entry is used. In format 2 that is slot n mod 4, so w(n mod 16) and
  // w(n mod 4) can differ as well as c.
  always_comb begin
    if (format2[job_user]) begin
      dmrs_first = DMRS_FIRST[{2'b00, elapsed[job_user][0], job_slot}]
                   ^ (^(cover_cell[3:2] & elapsed[job_user][2:1]));
    end else begin
      dmrs_first = DMRS_FIRST[{elapsed[job_user], job_slot}];
    end
  end

  always_ff @(posedge clk) begin
    flip_q      <= dmrs_now ^ dmrs_first;
    now_index_q <= {frame_sfn[3:0], job_slot};
    ref_index_q <= ref_sum >= 5'd20 ? ref_sum - 5'd20 : ref_sum;
    job_flip    <= flip_q;
    job_cover   <= cover_now >= cover_ref ? cover_now - cover_ref : cover_now - cover_ref + 2'd3;
  end

  // Equalizer, despreader and demapper
  logic       eq_llr_valid;
  logic       eq_llr_pair;
  logic [7:0] eq_llr_first;
  logic [7:0] eq_llr_second;
  logic       eq_saturated;

  ulrx_demod_equalizer u_equalizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (job_valid),
    .job_symbol     (job_symbol),
    .job_format2    (format2[job_user]),
    .job_multi      (multi[job_user]),
    .job_tones      (tones[job_user]),
    .job_first_sc   (first_sc[job_user]),
    .job_bpsk       (job_bpsk),
    .job_entry_base (job_entry_base),
    .job_step       (job_step),
    .job_phase      (dmrs_phase[job_user]),
    .job_flip       (job_flip),
    .job_cover      (job_cover),
    .four_ant       (cfg.four_ant),
    .llr_shift      (cfg.llr_shift),
    .credit         (llr_credit),
    .busy           (eq_busy),
    .rd_req         (eq_rd_req),
    .rd_addr        (eq_rd_addr),
    .rd_grant       (eq_rd_grant),
    .acc_rd_data    (acc_rd_data),
    .weight_wr_en   (acc_wr_en[2]),
    .weight_wr_addr (acc_wr_addr[2]),
    .weight_wr_data (acc_wr_data[2]),
    .weight_rd_en   (acc_rd_en[2]),
    .weight_rd_addr (acc_rd_addr[2]),
    .llr_valid      (eq_llr_valid),
    .llr_pair       (eq_llr_pair),
    .llr_first      (eq_llr_first),
    .llr_second     (eq_llr_second),
    .saturated      (eq_saturated)
  );

  assign acc_wr_mask[2] = 4'hF;

  // Sum placement per user slot
  logic [3:0] user_region;
  logic [3:0] user_prior;
  logic [3:0] user_stream;
  logic [3:0] user_readout;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic combining;

      combining       = cycles_log[u] != 3'd0;
      user_region[u]  = combining && !format2[u] && cycle[u][0];
      user_prior[u]   = combining && (format2[u] ? cycle[u] != 7'd0 : cycle[u] >= 7'd2);
      user_stream[u]  = last_cycle[u];
      user_readout[u] = combining && !format2[u];
    end
  end

  ulrx_demod_llr u_llr (
    .clk            (clk),
    .rst_n          (rst_n),
    .gold_init      (gold_init),
    .gold_seed      (gold_seed),
    .gold_ready     (gold_ready),
    .llr_valid      (eq_llr_valid),
    .llr_user       (job_user),
    .llr_pair       (eq_llr_pair),
    .llr_first      (eq_llr_first),
    .llr_second     (eq_llr_second),
    .user_quarter   (quarter),
    .user_base      (llr_base),
    .user_region    (user_region),
    .user_prior     (user_prior),
    .user_stream    (user_stream),
    .user_readout   (user_readout),
    .eq_busy        (eq_busy || job_valid),
    .room           (llr_room),
    .credit         (llr_credit),
    .idle           (llr_idle),
    .readout_active (readout_active),
    .llr_wr_en      (llr_wr_en),
    .llr_wr_addr    (llr_wr_addr),
    .llr_wr_data    (llr_wr_data),
    .llr_wr_mask    (llr_wr_mask),
    .llr_rd_en      (llr_rd_en),
    .llr_rd_addr    (llr_rd_addr),
    .llr_rd_data    (llr_rd_data),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (llr_tready),
    .llr_tdata      (llr_tdata),
    .llr_tlast      (llr_tlast),
    .llr_tuser      (llr_tuser)
  );

  // Hold a new subframe until the previous one is equalized
  assign frame_hold = pending != 4'd0 || eq_busy || job_valid || !llr_idle || gold_init != 4'd0 || init_request != 4'd0;

  // Report status
  logic saturated_seen;
  logic late_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_seen <= 1'b0;
      late_seen      <= 1'b0;
    end else if (!cfg.run) begin
      saturated_seen <= 1'b0;
      late_seen      <= 1'b0;
    end else begin
      saturated_seen <= saturated_seen || eq_saturated;
      late_seen      <= late_seen || frame_waiting;
    end
  end

  assign status = {llr_tvalid && !llr_tready, readout_active, late_seen, saturated_seen, active};

endmodule
