// Demodulator unit testbench

`timescale 1ns/1ps

module ulrx_demod_tb;
  import ulrx_pkg::*;

  logic             clk;
  logic             rst_n;
  core_cfg_t        cfg;

  logic             bin_valid;
  logic             bin_ready;
  logic [31:0]      bin_data;
  logic [1:0]       bin_ant;
  logic [3:0]       bin_sc;
  logic [3:0]       bin_symbol;
  logic [13:0]      bin_sfn;
  logic             bin_last;

  logic [2:0]       acc_wr_en;
  logic [2:0][8:0]  acc_wr_addr;
  logic [2:0][31:0] acc_wr_data;
  logic [2:0][3:0]  acc_wr_mask;
  logic [2:0]       acc_rd_en;
  logic [2:0][8:0]  acc_rd_addr;
  logic [2:0][31:0] acc_rd_data;

  logic [1:0]       llr_wr_en;
  logic [1:0][8:0]  llr_wr_addr;
  logic [1:0][31:0] llr_wr_data;
  logic [1:0][3:0]  llr_wr_mask;
  logic [1:0]       llr_rd_en;
  logic [1:0][8:0]  llr_rd_addr;
  logic [1:0][31:0] llr_rd_data;

  logic             llr_tvalid;
  logic             llr_tready;
  logic [31:0]      llr_tdata;
  logic             llr_tlast;
  logic [1:0]       llr_tuser;
  logic [7:0]       status;

  ulrx_demod u_demod (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg         (cfg),
    .bin_valid   (bin_valid),
    .bin_ready   (bin_ready),
    .bin_data    (bin_data),
    .bin_ant     (bin_ant),
    .bin_sc      (bin_sc),
    .bin_symbol  (bin_symbol),
    .bin_sfn     (bin_sfn),
    .bin_last    (bin_last),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_addr (acc_wr_addr),
    .acc_wr_data (acc_wr_data),
    .acc_wr_mask (acc_wr_mask),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_addr (acc_rd_addr),
    .acc_rd_data (acc_rd_data),
    .llr_wr_en   (llr_wr_en),
    .llr_wr_addr (llr_wr_addr),
    .llr_wr_data (llr_wr_data),
    .llr_wr_mask (llr_wr_mask),
    .llr_rd_en   (llr_rd_en),
    .llr_rd_addr (llr_rd_addr),
    .llr_rd_data (llr_rd_data),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tdata   (llr_tdata),
    .llr_tlast   (llr_tlast),
    .llr_tuser   (llr_tuser),
    .status      (status)
  );

  // Accumulator and LLR memories
  for (genvar i = 0; i < 3; i++) begin : g_acc
    ulrx_sram_512x32 u_acc (
      .clk (clk), .wr_en (acc_wr_en[i]), .wr_addr (acc_wr_addr[i]), .wr_data (acc_wr_data[i]), .wr_mask (acc_wr_mask[i]),
      .rd_en (acc_rd_en[i]), .rd_addr (acc_rd_addr[i]), .rd_data (acc_rd_data[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_llr
    ulrx_sram_512x32 u_llr (
      .clk (clk), .wr_en (llr_wr_en[i]), .wr_addr (llr_wr_addr[i]), .wr_data (llr_wr_data[i]), .wr_mask (llr_wr_mask[i]),
      .rd_en (llr_rd_en[i]), .rd_addr (llr_rd_addr[i]), .rd_data (llr_rd_data[i])
    );
  end

  initial clk = 1'b0;
  always #6.51 clk = !clk;

  // Count cycles
  longint cycle;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Case files
  string       case_dir;
  int          stall_percent;
  int          out_file;
  longint      last_beat_cycle;
  int          beats;
  int          bins_sent;
  logic [63:0] records [$];
  int          gaps [$];

  initial begin
    int          cfg_file;
    int          bin_file;
    int          gap;
    logic [63:0] record;
    logic [647:0] packed_cfg;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "missing +case=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    cfg_file = $fopen({case_dir, "/cfg.hex"}, "r");
    if (cfg_file == 0) begin
      $fatal(1, "cannot open %s/cfg.hex", case_dir);
    end
    if ($fscanf(cfg_file, "%h", packed_cfg) != 1) begin
      $fatal(1, "cannot parse cfg.hex");
    end
    $fclose(cfg_file);
    cfg = core_cfg_t'(packed_cfg);

    bin_file = $fopen({case_dir, "/bins.hex"}, "r");
    if (bin_file == 0) begin
      $fatal(1, "cannot open %s/bins.hex", case_dir);
    end
    while ($fscanf(bin_file, "%d %h", gap, record) == 2) begin
      gaps.push_back(gap);
      records.push_back(record);
    end
    $fclose(bin_file);
    $display("tb: %0d bins read from %s", records.size(), case_dir);

    out_file = $fopen({case_dir, "/beats.txt"}, "w");
    if (out_file == 0) begin
      $fatal(1, "cannot write %s/beats.txt", case_dir);
    end
  end

  // Drive the bin stream
  initial begin
    int quiet;

    bin_valid = 1'b0;
    bin_data = '0;
    bin_ant = '0;
    bin_sc = '0;
    bin_symbol = '0;
    bin_sfn = '0;
    bin_last = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    foreach (records[i]) begin
      bin_valid = 1'b0;

      // Start the next run at a negative gap, with RUN low once the output has been quiet
      if (gaps[i] < 0) begin
        quiet = 0;
        while (quiet < 1000) begin
          @(posedge clk);
          quiet = llr_tvalid ? 0 : quiet + 1;
        end
        #1;
        cfg.run = 1'b0;
        $display("tb: RUN low for %0d cycles at cycle %0d", -gaps[i], cycle);
        repeat (-gaps[i]) @(posedge clk);
        #1;
        cfg.run = 1'b1;
      end else begin
        repeat (gaps[i]) @(posedge clk);
        #1;
      end
      {bin_last, bin_sfn, bin_symbol, bin_sc, bin_ant, bin_data} = 57'(records[i]);
      bin_valid = 1'b1;
      do begin
        @(negedge clk);
      end while (!bin_ready);
      @(posedge clk);
      bins_sent++;
      if (bin_last && bin_symbol == 4'd13) begin
        $display("tb: subframe %0d.%0d sent at cycle %0d", bin_sfn >> 4, bin_sfn & 14'hF, cycle);
      end
      #1;
    end
    bin_valid = 1'b0;
    $display("tb: all %0d bins sent", bins_sent);
  end

  // Receive beats with optional backpressure
  initial begin
    llr_tready = 1'b1;
    forever begin
      @(posedge clk);
      #1;
      llr_tready = stall_percent == 0 || ($urandom % 100) >= stall_percent;
    end
  end

  always @(negedge clk) begin
    if (rst_n && llr_tvalid && llr_tready) begin
      $fwrite(out_file, "%0d %08h %0d\n", llr_tuser, llr_tdata, llr_tlast);
      beats++;
      last_beat_cycle = cycle + 1;
    end
  end

  // Pair accumulator reads with their writes
  // A read is counted at the cycle where the combiner's b_read is high, for the word b_addr, and a write at the
  // cycle where wr_en_q is set, for the word {wr_en_q[1], wr_addr_q}. These are the terms of the turnaround
  // assertion in ulrx_demod_combiner, and the count is the same distance that it checks with $past(b_read, 3).
  typedef struct {
    longint     cycle;
    logic [9:0] address;
  } acc_read_t;

  acc_read_t acc_reads [$];
  longint    turnaround_max;
  longint    turnaround_min;
  longint    turnaround_pairs;

  initial begin
    turnaround_max = -1;
    turnaround_min = -1;
    turnaround_pairs = 0;
  end

  always @(posedge clk) begin
    logic [9:0] written;
    longint     distance;

    if (rst_n) begin
      // Close the oldest open read of the written word
      if (u_demod.u_combiner.wr_en_q != 2'b00) begin
        written = {u_demod.u_combiner.wr_en_q[1], u_demod.u_combiner.wr_addr_q};
        for (int i = 0; i < acc_reads.size(); i++) begin
          if (acc_reads[i].address == written) begin
            distance = cycle - acc_reads[i].cycle;
            if (turnaround_pairs == 0 || distance > turnaround_max) turnaround_max = distance;
            if (turnaround_pairs == 0 || distance < turnaround_min) turnaround_min = distance;
            turnaround_pairs++;
            acc_reads.delete(i);
            break;
          end
        end
      end

      // Open a read issued in this cycle
      if (u_demod.u_combiner.b_read) begin
        acc_reads.push_back('{cycle: cycle, address: u_demod.u_combiner.b_addr});
      end
    end
  end

  // Finish once the output has been quiet for a while
  initial begin
    longint quiet;

    quiet = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (bins_sent == records.size() && !llr_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet == 6000) begin
        $fclose(out_file);
        $display("tb: %0d beats, status %02h", beats, status);
        $display("tb: last beat at cycle %0d", last_beat_cycle);
        $display("tb: acc_turnaround_cycles max %0d min %0d pairs %0d open %0d", turnaround_max, turnaround_min,
                 turnaround_pairs, acc_reads.size());
        $finish;
      end
    end
  end

  // Drop accumulator writes for a while to show that the turnaround check fires
  initial begin
    if ($test$plusargs("drop_write")) begin
      wait (u_demod.u_combiner.b_read);
      $display("tb: dropping accumulator writes");
      force u_demod.u_combiner.wr_en_q = 2'b00;
      repeat (10) @(posedge clk);
      release u_demod.u_combiner.wr_en_q;
    end
  end

  // Stop a run that never ends
  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
