// Demodulator LLR combiner and output stage

module ulrx_demod_llr
  import ulrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       gold_init,
  input  logic [3:0][30:0] gold_seed,
  output logic [3:0]       gold_ready,

  input  logic             llr_valid,
  input  logic [1:0]       llr_user,
  input  logic             llr_pair,
  input  logic [7:0]       llr_first,
  input  logic [7:0]       llr_second,

  input  logic [3:0][9:0]  user_quarter,
  input  logic [3:0][9:0]  user_base,
  input  logic [3:0]       user_region,
  input  logic [3:0]       user_prior,
  input  logic [3:0]       user_stream,
  input  logic [3:0]       user_readout,
  input  logic             eq_busy,

  output logic             room,
  output logic             credit,
  output logic             idle,
  output logic             readout_active,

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
  output logic [1:0]       llr_tuser
);

  localparam int DEPTH = 4;

  // Scrambling sequences, one per user slot
  logic [3:0][30:0] x1;
  logic [3:0][30:0] x2;
  logic [3:0][10:0] warm;
  logic [3:0]       second_step;
  logic [1:0]       code;

  assign code = {x1[llr_user][1] ^ x2[llr_user][1], x1[llr_user][0] ^ x2[llr_user][0]};

  // Step once per cycle. A pair of LLRs takes its second step in the following cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1          <= '0;
      x2          <= '0;
      warm        <= '0;
      second_step <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        second_step[u] <= llr_valid && llr_user == 2'(u) && llr_pair;
        if (gold_init[u]) begin
          x1[u]   <= 31'd1;
          x2[u]   <= gold_seed[u];
          warm[u] <= 11'd1600;
        end else if (warm[u] != 11'd0 || second_step[u] || (llr_valid && llr_user == 2'(u))) begin
          x1[u] <= {x1[u][3] ^ x1[u][0], x1[u][30:1]};
          x2[u] <= {x2[u][3] ^ x2[u][2] ^ x2[u][1] ^ x2[u][0], x2[u][30:1]};
        end
        if (!gold_init[u] && warm[u] != 11'd0) begin
          warm[u] <= warm[u] - 11'd1;
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      gold_ready[u] = warm[u] == 11'd0;
    end
  end

  // Descramble and gather four LLRs per word
  logic [3:0][11:0] count;
  logic [3:0][23:0] gather;
  logic [7:0]       first_value;
  logic [7:0]       second_value;
  logic [11:0]      position;
  logic [31:0]      merged;
  logic             complete;

  assign first_value  = code[0] ? 8'(-llr_first) : llr_first;
  assign second_value = code[1] ? 8'(-llr_second) : llr_second;
  assign position     = count[llr_user];

  // Insert by constant byte offsets, since Yosys writes a variable part-select as a shift that Verilator misreads
  always_comb begin
    merged = {8'd0, gather[llr_user]};
    for (int slot = 0; slot < 4; slot++) begin
      if (position[1:0] == 2'(slot)) begin
        merged[8*slot +: 8] = first_value;
      end
    end
    if (llr_pair) begin
      if (position[1]) begin
        merged[31:24] = second_value;
      end else begin
        merged[15:8] = second_value;
      end
    end
  end

  assign complete = llr_valid && (llr_pair ? position[1:0] == 2'd2 : position[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (gold_init[u]) begin
          count[u] <= '0;
        end else if (llr_valid && llr_user == 2'(u)) begin
          count[u] <= count[u] + (llr_pair ? 12'd2 : 12'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      gather[llr_user] <= merged[23:0];
    end
  end

  // Register each complete word with its address
  logic        word_valid;
  logic [1:0]  word_user;
  logic [31:0] word_data;
  logic        word_last;
  logic [9:0]  word_addr;
  logic [9:0]  word_index;

  assign word_index = 10'(position >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    word_user <= llr_user;
    word_data <= merged;
    word_last <= word_index == user_quarter[llr_user] - 10'd1;
    word_addr <= user_base[llr_user] + (user_region[llr_user] ? user_quarter[llr_user] : 10'd0) + word_index;
  end

  // Combine each word with the stored sum
  typedef enum logic [2:0] {IDLE, READ1, READ2, READ3, DONE} word_state_t;

  word_state_t state;
  logic [1:0]  op_user;
  logic [31:0] op_data;
  logic        op_last;
  logic [9:0]  op_addr;
  logic        op_store;
  logic        op_stream;

  function automatic logic [7:0] add_llr(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] sum;
    sum = $signed({a[7], a}) + $signed({b[7], b});
    if (sum > 9'sd127) begin
      add_llr = 8'd127;
    end else if (sum < -9'sd127) begin
      add_llr = 8'(-8'sd127);
    end else begin
      add_llr = sum[7:0];
    end
  endfunction

  logic [31:0] stored;
  logic [31:0] combined;

  assign stored = llr_rd_data[op_addr[9]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      combined[8 * b +: 8] = add_llr(op_data[8 * b +: 8], stored[8 * b +: 8]);
    end
  end

  // Read out the finished sum of the other redundancy version
  logic [3:0]  readout_pending;
  logic [1:0]  ro_user;
  logic [9:0]  ro_addr;
  logic [9:0]  ro_left;
  logic        ro_issue;
  logic [3:1]  ro_valid;
  logic [3:1]  ro_last;
  logic [3:1]  ro_ram;
  logic [1:0]  ro_pick;
  logic [2:0]  fifo_count;
  logic [2:0]  inflight;
  logic        push_word;

  assign inflight = 3'(ro_valid[1]) + 3'(ro_valid[2]) + 3'(ro_valid[3]);
  assign ro_issue = readout_active && ro_left != 10'd0 && !eq_busy && state == IDLE && !word_valid
                    && {1'b0, fifo_count} + inflight < 4'(DEPTH);

  always_comb begin
    ro_pick = 2'd0;
    for (int u = 3; u >= 0; u--) begin
      if (readout_pending[u]) begin
        ro_pick = 2'(u);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      readout_pending <= '0;
      readout_active  <= 1'b0;
      ro_left         <= '0;
      ro_valid        <= '0;
    end else begin
      ro_valid <= {ro_valid[2:1], ro_issue};
      case (state)
        IDLE: begin
          if (word_valid) begin
            state <= user_prior[word_user] ? READ1 : DONE;
          end
        end
        READ1: state <= READ2;
        READ2: state <= READ3;
        READ3: state <= DONE;
        default: begin
          if (!ro_valid[3]) begin
            state <= IDLE;
          end
        end
      endcase

      // Queue the sum of rv_start as its slot enters the last cycle, when no later cycle writes it
      for (int u = 0; u < 4; u++) begin
        if (gold_init[u] && user_stream[u] && user_readout[u]) begin
          readout_pending[u] <= 1'b1;
        end
      end

      if (!readout_active && readout_pending != 4'd0 && state == IDLE) begin
        readout_active           <= 1'b1;
        readout_pending[ro_pick] <= 1'b0;
        ro_left                  <= user_quarter[ro_pick];
      end else if (readout_active && ro_issue) begin
        ro_left <= ro_left - 10'd1;
      end else if (readout_active && ro_left == 10'd0 && ro_valid == 3'd0) begin
        readout_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && word_valid) begin
      op_user    <= word_user;
      op_data    <= word_data;
      op_last    <= word_last;
      op_addr    <= word_addr;
      op_store   <= !user_stream[word_user];
      op_stream  <= user_stream[word_user];
    end else if (state == READ3) begin
      op_data <= combined;
    end
    if (!readout_active) begin
      ro_user <= ro_pick;
      ro_addr <= user_base[ro_pick];
    end else if (ro_issue) begin
      ro_addr <= ro_addr + 10'd1;
    end
    ro_last <= {ro_last[2:1], ro_left == 10'd1};
    ro_ram  <= {ro_ram[2:1], ro_addr[9]};
  end

  // Drive the LLR RAM ports
  logic [1:0]  wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [1:0]  rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        word_read;

  assign word_read = state == IDLE && word_valid && user_prior[word_user];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= '0;
      rd_en_q <= '0;
    end else begin
      wr_en_q <= (state == DONE && !ro_valid[3] && op_store) ? {op_addr[9], !op_addr[9]} : 2'b00;
      if (word_read) begin
        rd_en_q <= {word_addr[9], !word_addr[9]};
      end else if (ro_issue) begin
        rd_en_q <= {ro_addr[9], !ro_addr[9]};
      end else begin
        rd_en_q <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= op_addr[8:0];
    wr_data_q <= op_data;
    rd_addr_q <= word_read ? word_addr[8:0] : ro_addr[8:0];
  end

  assign llr_wr_en   = wr_en_q;
  assign llr_wr_addr = {wr_addr_q, wr_addr_q};
  assign llr_wr_data = {wr_data_q, wr_data_q};
  assign llr_wr_mask = {4'hF, 4'hF};
  assign llr_rd_en   = rd_en_q;
  assign llr_rd_addr = {rd_addr_q, rd_addr_q};

  // Output queue
  logic [34:0] fifo [DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [34:0] push_entry;
  logic        pop;

  assign push_word  = (state == DONE && !ro_valid[3] && op_stream) || ro_valid[3];
  assign push_entry = ro_valid[3] ? {ro_user, ro_last[3], llr_rd_data[ro_ram[3]]} : {op_user, op_last, op_data};
  assign pop        = fifo_count != 3'd0 && (!llr_tvalid || llr_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (push_word) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push_word) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_word) begin
      fifo[fifo_tail] <= push_entry;
    end
  end

  // Drive the east port straight from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_tvalid <= 1'b0;
      llr_tdata  <= '0;
      llr_tlast  <= 1'b0;
      llr_tuser  <= '0;
    end else if (!llr_tvalid || llr_tready) begin
      llr_tvalid <= fifo_count != 3'd0;
      if (fifo_count != 3'd0) begin
        {llr_tuser, llr_tlast, llr_tdata} <= fifo[fifo_head];
      end
    end
  end

  // Check that no word is lost
  assert property (@(posedge clk) disable iff (!rst_n) !(push_word && !pop && fifo_count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && state != IDLE));

  // Let the equalizer start a job, or a new output, only while the queue has room for what is in flight. No job
  // starts while a read-out waits or runs, so that a slot's read-out leaves ahead of its last cycle's words.
  assign room   = state == IDLE && !word_valid && inflight == 3'd0 && readout_pending == 4'd0 && !readout_active;
  assign credit = {1'b0, fifo_count} + 4'(state != IDLE) + 4'(word_valid) <= 4'd1;
  assign idle = state == IDLE && !word_valid && readout_pending == 4'd0 && !readout_active;

endmodule
