// LLR stream sink and checker

module ulrx_tb_sink (
  input  logic        llr_clk,
  input  logic        llr_tvalid,
  output logic        llr_tready,
  input  logic [31:0] llr_tdata,
  input  logic        llr_tlast,
  input  logic [1:0]  llr_tuser,
  input  longint      core_cycles
);

  localparam int LLR_WORDS = 1 << 15;

  // Checking modes
  localparam int CHECK = 0;
  localparam int IGNORE = 1;
  localparam int NONE = 2;

  logic [39:0] expected [LLR_WORDS];
  logic [32:0] queue [4][$];

  // Sent bits of each expected beat, {mask[3:0], bits[3:0]}, one bit per LLR byte
  logic [7:0]  sent_file [LLR_WORDS];
  logic [7:0]  sent [4][$];
  bit          sign_check = 0;
  longint      signs [4];
  longint      wrong [4];
  int          wrong_shown = 0;

  int     errors = 0;
  int     shown = 0;
  int     mode = NONE;
  bit     random_ready = 0;
  longint received;
  longint per_user [4];
  longint last_cycle = -1;
  longint ready_cycles;
  longint stall_cycles;
  bit          held = 0;
  logic [34:0] held_word;

  // Scripted stall: llr_tready low for hold_ns once hold_after beats of hold_user have transferred
  bit          hold = 0;
  bit          hold_armed = 0;
  bit          hold_done = 0;
  int          hold_user;
  longint      hold_after;
  real         hold_ns;
  longint      hold_first_cycle;
  longint      hold_last_cycle;

  initial begin
    llr_tready = 1'b1;
  end

  task automatic load(input string prefix, input int count);
    for (int u = 0; u < 4; u++) begin
      queue[u].delete();
      per_user[u] = 0;
    end
    $root.ulrx_tb.require({prefix, "_llr.hex"});
    $readmemh({prefix, "_llr.hex"}, expected);
    for (int i = 0; i < count; i++) begin
      queue[expected[i][34:33]].push_back(expected[i][32:0]);
    end
    received     = 0;
    shown        = 0;
    last_cycle   = -1;
    ready_cycles = 0;
    stall_cycles = 0;
    mode         = CHECK;
    hold_armed   = 0;
    hold_done    = 0;
  endtask

  // Hold llr_tready low for a while at a chosen beat of one user
  task automatic scripted_stall(input int user, input longint after, input real ns);
    hold_user  = user;
    hold_after = after;
    hold_ns    = ns;
    hold_armed = 1;
    while (hold_armed && per_user[hold_user] < hold_after) begin
      @(posedge llr_clk);
    end
    if (!hold_armed) begin
      return;
    end
    hold = 1;
    hold_first_cycle = core_cycles;
    $display("llr_tready low after %0d beats of user %0d, core cycle %0d", per_user[hold_user], hold_user,
             core_cycles);
    #(hold_ns);
    hold = 0;
    hold_armed = 0;
    hold_done = 1;
    hold_last_cycle = core_cycles;
    $display("llr_tready high again at core cycle %0d, a beat waited in %0d cycles", core_cycles, stall_cycles);
  endtask

  // Take the sent bits that go with the expected beats, when the case has them
  task automatic load_bits(input string prefix, input int count, input int beats);
    for (int u = 0; u < 4; u++) begin
      sent[u].delete();
      signs[u] = 0;
      wrong[u] = 0;
    end
    wrong_shown = 0;
    sign_check  = count > 0;
    if (!sign_check) begin
      return;
    end
    if (count != beats) begin
      errors++;
      $display("ERROR: %0d lines of sent bits for %0d expected LLR beats", count, beats);
    end
    $root.ulrx_tb.require({prefix, "_bits.hex"});
    $readmemh({prefix, "_bits.hex"}, sent_file);
    for (int i = 0; i < count; i++) begin
      sent[expected[i][34:33]].push_back(sent_file[i]);
    end
  endtask

  // Check that each LLR's sign gives the sent bit, positive for 0, a zero LLR counting as wrong
  function automatic void check_signs(input logic [1:0] user, input logic [31:0] data);
    logic [7:0]        word;
    logic signed [7:0] value;
    bit                good;

    if (sent[user].size() == 0) begin
      errors++;
      $display("ERROR: no sent bits left for user %0d", user);
      return;
    end
    word = sent[user].pop_front();
    for (int n = 0; n < 4; n++) begin
      if (word[4 + n]) begin
        value = data[8 * n +: 8];
        good  = word[n] ? value < 0 : value > 0;
        signs[user]++;
        if (!good) begin
          wrong[user]++;
          if (wrong_shown++ < 10) begin
            $display("user %0d LLR %0d is %0d, sent bit %0d", user, signs[user] - 1, value, word[n]);
          end
        end
      end
    end
  endfunction

  function automatic void report_signs();
    if (!sign_check) begin
      return;
    end
    for (int u = 0; u < 4; u++) begin
      if (wrong[u] != 0) begin
        errors += int'(wrong[u]);
        $display("ERROR: user %0d has %0d wrong bits in %0d LLRs", u, wrong[u], signs[u]);
      end else if (signs[u] != 0) begin
        $display("user %0d has 0 wrong bits in %0d LLRs", u, signs[u]);
      end
    end
  endfunction

  function automatic int missing();
    int count = 0;

    for (int u = 0; u < 4; u++) begin
      count += queue[u].size();
    end
    return count;
  endfunction

  // Drop what is still expected, for a segment cut short by a reset
  function automatic void forget(input int new_mode);
    for (int u = 0; u < 4; u++) begin
      queue[u].delete();
      sent[u].delete();
    end
    mode = new_mode;
  endfunction

  function automatic void report_missing();
    for (int u = 0; u < 4; u++) begin
      if (queue[u].size() != 0) begin
        errors++;
        $display("ERROR: user %0d is missing %0d LLR beats after %0d received", u, queue[u].size(), per_user[u]);
      end
    end
  endfunction

  // Check each transfer against the user's own queue, since the order across users is free
  always @(posedge llr_clk) begin
    if (llr_tvalid === 1'b1 && llr_tready === 1'b1) begin
      received++;
      last_cycle = core_cycles;
      per_user[llr_tuser]++;
      if (mode == NONE) begin
        errors++;
        if (shown++ < 20) begin
          $display("ERROR: unexpected LLR beat 0x%08h for user %0d at core cycle %0d", llr_tdata, llr_tuser, core_cycles);
        end
      end else if (mode == CHECK) begin
        if (queue[llr_tuser].size() == 0) begin
          errors++;
          if (shown++ < 20) begin
            $display("ERROR: extra LLR beat 0x%08h for user %0d", llr_tdata, llr_tuser);
          end
        end else begin
          if (queue[llr_tuser][0] !== {llr_tlast, llr_tdata}) begin
            errors++;
            if (shown++ < 20) begin
              $display("ERROR: user %0d beat %0d is %0d_%08h, expected %0d_%08h", llr_tuser, per_user[llr_tuser] - 1,
                       llr_tlast, llr_tdata, queue[llr_tuser][0][32], queue[llr_tuser][0][31:0]);
            end
          end
          void'(queue[llr_tuser].pop_front());
          if (sign_check) begin
            check_signs(llr_tuser, llr_tdata);
          end
        end
      end
    end
    if (llr_tvalid === 1'b1 && llr_tready !== 1'b1) begin
      stall_cycles++;
    end

    // Check that a stalled beat holds until it transfers
    if (held && mode == CHECK && (llr_tvalid !== 1'b1 || {llr_tuser, llr_tlast, llr_tdata} !== held_word)) begin
      errors++;
      $display("ERROR: LLR beat %0d_%08h for user %0d changed before its transfer", held_word[32], held_word[31:0],
               held_word[34:33]);
    end
    held      <= (llr_tvalid === 1'b1) && (llr_tready !== 1'b1);
    held_word <= {llr_tuser, llr_tlast, llr_tdata};
  end

  // Change llr_tready 1 ns after the rising edge, away from the demodulator's own clock edge
  always @(posedge llr_clk) begin
    #1.0;
    llr_tready = hold ? 1'b0 : random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
  end

endmodule
