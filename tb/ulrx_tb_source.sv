// Sample stream source

module ulrx_tb_source (
  input  logic        smp_clk,
  output logic        smp_tvalid,
  input  logic        smp_tready,
  output logic [31:0] smp_tdata,
  output logic [2:0]  smp_tuser,
  input  longint      core_cycles
);

  localparam int SAMPLE_WORDS   = 1 << 18;
  localparam int STREAM_ENTRIES = 1 << 12;
  localparam logic [31:0] ZERO_RUN = 32'hffff_ffff;

  logic [31:0] samples [SAMPLE_WORDS];
  logic [63:0] stream  [STREAM_ENTRIES];
  logic [63:0] tags    [64];
  int          tag_count = 0;
  int          tag_next = 0;

  int     entries;
  int     antennas;
  int     gap;
  longint total;
  longint stop_beat;

  // Play position
  int     entry;
  longint position;
  longint beat;

  // Stamps in core cycles
  longint accepted;
  longint first_cycle;
  longint last_cycle;
  longint mark_beat;
  longint mark_cycle;
  bit     pause_request = 0;
  bit     paused = 0;
  bit     live_event = 0;
  bit     event_reached = 0;
  bit     abort = 0;
  bit     done = 0;
  int     offer_limit = 0;
  bit     offer_timeout = 0;
  int     longest_wait = 0;

  initial begin
    smp_tvalid = 1'b0;
    smp_tdata  = '0;
    smp_tuser  = '0;
  end

  task automatic load(input string prefix, input int entries_in, input int antennas_in,
                      input int gap_in, input longint total_in, input longint mark_in, input longint stop_in);
    $root.ulrx_tb.require({prefix, "_samples.hex"});
    $root.ulrx_tb.require({prefix, "_stream.hex"});
    $readmemh({prefix, "_samples.hex"}, samples);
    $readmemh({prefix, "_stream.hex"}, stream);
    entries     = entries_in;
    antennas    = antennas_in;
    gap         = (gap_in < 1) ? 1 : gap_in;
    total       = total_in;
    mark_beat   = mark_in;
    stop_beat   = stop_in;
    entry       = 0;
    position      = 0;
    beat        = 0;
    accepted    = 0;
    first_cycle = -1;
    last_cycle  = -1;
    mark_cycle  = -1;
    abort         = 0;
    done          = 0;
    pause_request = 0;
    paused        = 0;
    event_reached = 0;
    longest_wait  = 0;
  endtask

  // Read the beats that carry a deliberately wrong smp_tuser, in beat order
  task automatic load_tags(input string prefix, input int count);
    $root.ulrx_tb.require({prefix, "_tags.hex"});
    $readmemh({prefix, "_tags.hex"}, tags);
    tag_count = count;
    tag_next  = 0;
  endtask

  // Data and user bits of the current position
  function automatic logic [34:0] current();
    logic [31:0] data;
    logic [2:0]  user;

    if (stream[entry][63:32] == ZERO_RUN) begin
      data = 32'h0;
    end else begin
      data = samples[stream[entry][63:32] + 32'(position)];
    end
    user[1:0] = 2'(beat % antennas);
    user[2]   = (beat % (1920 * antennas)) == 0;
    if (tag_next < tag_count && longint'(tags[tag_next][63:32]) == beat) begin
      user = tags[tag_next][2:0];
    end
    return {user, data};
  endfunction

  function automatic void advance();
    if (tag_next < tag_count && longint'(tags[tag_next][63:32]) == beat) begin
      tag_next++;
    end
    beat++;
    position++;
    if (position >= longint'(stream[entry][31:0])) begin
      position = 0;
      entry++;
    end
  endfunction

  // Offer one word and wait for its transfer, or give up after offer_limit cycles when set.
  // A stream held off for hold_limit cycles is cut short, so a hang costs little simulation time.
  // A scripted llr_tready stall raises the limit, because the block may hold the stream as long.
  localparam int STALL_CYCLES = 10000;
  int      hold_limit = STALL_CYCLES;
  int      errors = 0;
  realtime driven_at = -1.0;

  // Move 1 ns past the next rising edge. Inputs change there and never on the edge itself,
  // because smp_clk reaches the FIFO flops some delta cycles later through the scan multiplexer.
  task automatic next_edge();
    @(posedge smp_clk);
    #1.0;
    driven_at = $realtime;
  endtask

  task automatic offer(input logic [31:0] data, input logic [2:0] user, output bit taken);
    int cycles;

    if ($realtime != driven_at) begin
      next_edge();
    end
    smp_tvalid = 1'b1;
    smp_tdata  = data;
    smp_tuser  = user;
    cycles = 0;
    taken  = 0;
    forever begin
      @(negedge smp_clk);
      taken = (smp_tready === 1'b1);
      next_edge();
      if (taken || abort) begin
        break;
      end
      cycles++;
      if (cycles > longest_wait) begin
        longest_wait = cycles;
      end
      if (offer_limit > 0 && cycles >= offer_limit) begin
        break;
      end
      if (offer_limit == 0 && cycles >= hold_limit) begin
        errors++;
        abort = 1;
        $display("ERROR: smp_tready held low for %0d cycles at beat %0d", cycles, beat);
        break;
      end
    end
    smp_tvalid = 1'b0;
  endtask

  task automatic send_next();
    logic [34:0] word;
    bit          taken;

    word = current();
    offer(word[31:0], word[34:32], taken);
    if (!taken) begin
      return;
    end
    if (first_cycle < 0) begin
      first_cycle = core_cycles;
    end
    last_cycle = core_cycles;
    if (beat == mark_beat) begin
      mark_cycle = core_cycles;
    end
    accepted++;
    advance();
  endtask

  // Play the rest of the stream, pausing on request and at stop_beat, or only flagging stop_beat
  // when the event hits the stream live
  task automatic play();
    while (beat < total && !abort) begin
      if (beat == stop_beat) begin
        stop_beat = -1;
        if (live_event) begin
          event_reached = 1;
        end else begin
          pause_request = 1;
        end
      end
      if (pause_request) begin
        paused = 1;
        wait (!pause_request || abort);
        paused = 0;
        continue;
      end
      send_next();
      repeat (gap - 1) next_edge();
    end
    done = 1;
  endtask

  // Offer the next beats back to back, for the pending-beat cases
  task automatic burst(input int count);
    for (int i = 0; i < count && beat < total && !abort; i++) begin
      send_next();
    end
  endtask

  // Offer a lone word that is not a subframe start, giving up after limit cycles
  task automatic lone_beat(input int limit, output bit taken);
    offer_limit = limit;
    offer(32'h0001_0001, 3'b001, taken);
    offer_limit = 0;
  endtask

endmodule
