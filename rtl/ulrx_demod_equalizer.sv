// Demodulator equalizer, despreader and demapper

module ulrx_demod_equalizer
  import ulrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [3:0]       job_symbol,
  input  logic             job_format2,
  input  logic             job_multi,
  input  logic [3:0]       job_tones,
  input  logic [3:0]       job_first_sc,
  input  logic             job_bpsk,
  input  logic [3:0]       job_entry_base,
  input  logic [4:0]       job_step,
  input  logic [79:0]      job_phase,
  input  logic             job_flip,
  input  logic [1:0]       job_cover,
  input  logic             four_ant,
  input  logic [3:0]       llr_shift,
  input  logic             credit,
  output logic             busy,

  output logic             rd_req,
  output logic [9:0]       rd_addr,
  input  logic             rd_grant,
  input  logic [2:0][31:0] acc_rd_data,

  output logic             weight_wr_en,
  output logic [8:0]       weight_wr_addr,
  output logic [31:0]      weight_wr_data,
  output logic             weight_rd_en,
  output logic [8:0]       weight_rd_addr,

  output logic             llr_valid,
  output logic             llr_pair,
  output logic [7:0]       llr_first,
  output logic [7:0]       llr_second,
  output logic             saturated
);

  logic [3:0] terms;
  logic [1:0] last_antenna;
  logic [3:0] slot_base;

  assign terms        = job_multi ? job_tones : (job_format2 ? 4'd3 : 4'd1);
  assign last_antenna = four_ant ? 2'd3 : 2'd1;
  assign slot_base    = job_symbol >= 4'd7 ? 4'd7 : 4'd0;

  // Issue reads of reference and data words
  logic       issuing;
  logic [3:0] read_term;
  logic [1:0] read_antenna;
  logic       read_data;
  logic [3:0] read_symbol;
  logic [3:0] read_sc;

  assign read_symbol = read_data ? job_symbol : slot_base + (job_format2 ? 4'd2 + read_term : 4'd3);
  assign read_sc     = job_first_sc + (job_multi ? read_term : 4'd0);
  assign rd_req      = issuing;
  assign rd_addr     = {read_symbol, read_antenna, read_sc};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      read_term    <= '0;
      read_antenna <= '0;
      read_data    <= 1'b0;
    end else if (start) begin
      issuing      <= 1'b1;
      read_term    <= '0;
      read_antenna <= '0;
      read_data    <= 1'b0;
    end else if (issuing && rd_grant) begin
      read_data <= !read_data;
      if (read_data) begin
        if (read_antenna == last_antenna) begin
          read_antenna <= '0;
          read_term    <= read_term + 4'd1;
          if (read_term == terms - 4'd1) begin
            issuing <= 1'b0;
          end
        end else begin
          read_antenna <= read_antenna + 2'd1;
        end
      end
    end
  end

  // Follow each read until its data returns
  logic [3:1] tag_valid;
  logic [3:1] tag_data;
  logic [3:1] tag_first;
  logic [3:1] tag_last;
  logic [3:1] tag_ram;
  logic [3:0] tag_term [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], issuing && rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_data    <= {tag_data[2:1], read_data};
    tag_first   <= {tag_first[2:1], read_antenna == 2'd0};
    tag_last    <= {tag_last[2:1], read_antenna == last_antenna};
    tag_ram     <= {tag_ram[2:1], read_symbol[3]};
    tag_term[1] <= read_term;
    tag_term[2] <= tag_term[1];
    tag_term[3] <= tag_term[2];
  end

  logic [31:0] read_word;
  logic [31:0] reference_q;
  logic [31:0] data_q;
  logic        second_q;
  logic        second_first_q;
  logic        second_last_q;
  logic [3:0]  second_term_q;

  assign read_word = acc_rd_data[{1'b0, tag_ram[3]}];

  always_ff @(posedge clk) begin
    if (tag_valid[3] && !tag_data[3]) begin
      reference_q <= read_word;
    end
    if (tag_valid[3] && tag_data[3]) begin
      data_q         <= read_word;
      second_first_q <= tag_first[3];
      second_last_q  <= tag_last[3];
      second_term_q  <= tag_term[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else begin
      second_q <= tag_valid[3] && tag_data[3];
    end
  end

  // Job progress
  logic       busy_job;
  logic       phase_done;
  logic       rotate_done;
  logic [3:0] emitted;
  logic [3:0] weight_count;

  // Step through the rotation terms
  logic       rotating;
  logic       phase_pass;
  logic [3:0] rotate_output;
  logic [3:0] rotate_term;
  logic       rotate_im;
  logic [4:0] output_phase;
  logic [4:0] term_phase;
  logic [3:0] entry;
  logic [4:0] reference_phase;
  logic [5:0] phase_sum;
  logic [4:0] phase_index;
  logic [3:0] outputs;
  logic [3:0] weights_written;
  logic       advance;

  assign outputs         = job_multi ? job_tones : 4'd1;
  assign weights_written = job_multi ? terms : terms << 1;
  assign advance         = rotating && (phase_pass || credit || rotate_term != 4'd0 || rotate_im);

  function automatic logic [4:0] add_mod24(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_mod24 = sum >= 6'd24 ? 5'(sum - 6'd24) : sum[4:0];
  endfunction

  assign entry           = job_entry_base + rotate_term;
  assign reference_phase = job_phase[5 * entry +: 5];
  assign phase_sum       = {1'b0, reference_phase} + {1'b0, term_phase};

  // Reduce the sum fully, since an entry can be up to 31 and the sum up to 54
  always_comb begin
    if (phase_sum >= 6'd48) begin
      phase_index = 5'(phase_sum - 6'd48);
    end else if (phase_sum >= 6'd24) begin
      phase_index = 5'(phase_sum - 6'd24);
    end else begin
      phase_index = phase_sum[4:0];
    end
  end

  // Phase term of a single-tone job in steps of 2 pi / 256
  logic [3:0]  first_reference;
  logic [7:0]  rho;
  logic [7:0]  fine_step;
  logic [7:0]  fine_parity;
  logic [3:0]  fine_distance;
  logic [7:0]  fine_base;
  logic [7:0]  fine_angle;
  logic [7:0]  fine_next;

  assign first_reference = slot_base + (job_format2 ? 4'd2 : 4'd3);
  assign rho             = job_bpsk ? 8'd64 : 8'd32;

  // Take the step per symbol as pi + 9 pi (2k + 1) / 128 with k = first_sc - 6. The step into the first symbol
  // of a slot uses 10 in place of 9, but it never enters, because a data symbol and its reference share a slot.
  // The step, 18 first_sc + 29, is always odd, so only bits 7 to 1 are stored: a stored bit 0 was X until the
  // first job and constant after it, and synthesis replaced it by 1.
  logic [7:1] fine_step_high;

  assign fine_step = {fine_step_high, 1'b1};

  always_ff @(posedge clk) begin
    if (start) begin
      fine_step_high <= 7'({job_first_sc, 3'd0} + job_first_sc + 7'd14);
      fine_distance <= first_reference - job_symbol;
      if (first_reference[0] == job_symbol[0]) begin
        fine_parity <= 8'd0;
      end else if (first_reference[0]) begin
        fine_parity <= rho;
      end else begin
        fine_parity <= -rho;
      end
    end
  end

  // Form the angle of the first term and the step to the next reference symbol
  assign fine_base = (fine_distance[0] ? fine_step : 8'd0) + (fine_distance[1] ? {fine_step[6:0], 1'b0} : 8'd0)
                     + (fine_distance[2] ? {fine_step[5:0], 2'b0} : 8'd0)
                     - (fine_distance[3] ? {fine_step[4:0], 3'b0} : 8'd0) + fine_parity;
  assign fine_next = fine_angle + fine_step + ((first_reference[0] ^ rotate_term[0]) ? -rho : rho);

  // Start a single-tone pass at the DMRS sign and step the format 2 cover per term. Both are loaded when a pass
  // begins, not at start, because job_flip and job_cover settle two cycles after start.
  logic [4:0] first_term_phase;
  logic [4:0] cover_step;

  assign first_term_phase = !job_multi && job_flip ? 5'd12 : 5'd0;
  assign cover_step       = job_multi ? 5'd0 : {job_cover[1], job_cover[0], 3'd0};

  // Turn single-tone weights by the phase term first, then rotate by the reference phase and transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating      <= 1'b0;
      rotate_output <= '0;
      rotate_term   <= '0;
      rotate_im     <= 1'b0;
      output_phase  <= '0;
      term_phase    <= '0;
      phase_pass    <= 1'b0;
      fine_angle    <= '0;
    end else if (start) begin
      rotating      <= 1'b0;
      rotate_output <= '0;
      rotate_term   <= '0;
      rotate_im     <= 1'b0;
      output_phase  <= '0;
      term_phase    <= '0;
      phase_pass    <= 1'b0;
    end else if (!rotating) begin
      if (busy_job && !job_multi && !phase_done && weight_count == terms) begin
        rotating     <= 1'b1;
        phase_pass   <= 1'b1;
        fine_angle   <= fine_base;
        term_phase   <= first_term_phase;
        output_phase <= cover_step;
      end else if (busy_job && !rotate_done && weight_count == weights_written) begin
        rotating     <= 1'b1;
        phase_pass   <= 1'b0;
        term_phase   <= first_term_phase;
        output_phase <= cover_step;
      end
    end else if (advance) begin
      rotate_im <= !rotate_im;
      if (rotate_im) begin
        if (rotate_term == terms - 4'd1) begin
          rotate_term  <= '0;
          term_phase   <= '0;
          output_phase <= add_mod24(output_phase, job_step);
          if (rotate_output == outputs - 4'd1) begin
            rotating <= 1'b0;
          end else begin
            rotate_output <= rotate_output + 4'd1;
          end
        end else begin
          rotate_term <= rotate_term + 4'd1;
          term_phase  <= add_mod24(term_phase, output_phase);
          fine_angle  <= fine_next;
        end
      end
    end
  end

  // Read the weight word of each term from the third accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_rd_en <= 1'b0;
    end else begin
      weight_rd_en <= advance && !rotate_im;
    end
  end

  always_ff @(posedge clk) begin
    weight_rd_addr <= {5'd0, rotate_term};
  end

  // Delay the rotation controls until the weight word returns
  logic [3:1] turn_valid;
  logic [3:1] turn_im;
  logic [3:1] turn_first;
  logic [3:1] turn_last;
  logic [3:1] turn_pass;
  logic [4:0] turn_index [3:1];
  logic [7:0] turn_angle [2:1];
  logic [1:0] turn_term [3:1];
  logic [31:0] turn_word;
  logic [31:0] weight_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= '0;
    end else begin
      turn_valid <= {turn_valid[2:1], advance};
    end
  end

  always_ff @(posedge clk) begin
    turn_im       <= {turn_im[2:1], rotate_im};
    turn_first    <= {turn_first[2:1], phase_pass || rotate_term == 4'd0};
    turn_last     <= {turn_last[2:1], phase_pass || rotate_term == terms - 4'd1};
    turn_pass     <= {turn_pass[2:1], phase_pass};
    turn_index[1] <= phase_index;
    turn_index[2] <= turn_index[1];
    turn_index[3] <= turn_index[2];
    turn_angle[1] <= fine_angle;
    turn_angle[2] <= turn_angle[1];
    turn_term[1]  <= rotate_term[1:0];
    turn_term[2]  <= turn_term[1];
    turn_term[3]  <= turn_term[2];
  end

  assign weight_word = turn_im[3] ? turn_word : acc_rd_data[2];

  always_ff @(posedge clk) begin
    if (turn_valid[3] && !turn_im[3]) begin
      turn_word <= acc_rd_data[2];
    end
  end

  // Look up cosine in steps of 15 degrees, scaled by 1024 or 1024/3
  function automatic logic [11:0] quarter(input logic [2:0] k, input logic third);
    case (k)
      3'd0:    quarter = third ? 12'd341 : 12'd1024;
      3'd1:    quarter = third ? 12'd330 : 12'd989;
      3'd2:    quarter = third ? 12'd296 : 12'd887;
      3'd3:    quarter = third ? 12'd241 : 12'd724;
      3'd4:    quarter = third ? 12'd171 : 12'd512;
      3'd5:    quarter = third ? 12'd88  : 12'd265;
      default: quarter = 12'd0;
    endcase
  endfunction

  function automatic logic [11:0] cosine(input logic [4:0] q, input logic third);
    if (q <= 5'd6) begin
      cosine = quarter(3'(q), third);
    end else if (q <= 5'd12) begin
      cosine = -quarter(3'(5'd12 - q), third);
    end else if (q <= 5'd18) begin
      cosine = -quarter(3'(q - 5'd12), third);
    end else begin
      cosine = quarter(3'(5'd24 - q), third);
    end
  endfunction

  // Look up cosine in steps of 2 pi / 256, scaled by 1024
  localparam logic [10:0] FINE_QUARTER [0:64] = '{
    11'd1024, 11'd1024, 11'd1023, 11'd1021, 11'd1019, 11'd1016, 11'd1013, 11'd1009, 11'd1004, 11'd999,
    11'd993,  11'd987,  11'd980,  11'd972,  11'd964,  11'd955,  11'd946,  11'd936,  11'd926,  11'd915,
    11'd903,  11'd891,  11'd878,  11'd865,  11'd851,  11'd837,  11'd822,  11'd807,  11'd792,  11'd775,
    11'd759,  11'd742,  11'd724,  11'd706,  11'd688,  11'd669,  11'd650,  11'd630,  11'd610,  11'd590,
    11'd569,  11'd548,  11'd526,  11'd505,  11'd483,  11'd460,  11'd438,  11'd415,  11'd392,  11'd369,
    11'd345,  11'd321,  11'd297,  11'd273,  11'd249,  11'd224,  11'd200,  11'd175,  11'd150,  11'd125,
    11'd100,  11'd75,   11'd50,   11'd25,   11'd0
  };

  function automatic logic [11:0] fine_cosine(input logic [7:0] q);
    logic [10:0] magnitude;
    magnitude   = q[6] ? FINE_QUARTER[7'd64 - 7'(q[5:0])] : FINE_QUARTER[q[5:0]];
    fine_cosine = (q[7] ^ q[6]) ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  logic [11:0] turn_cos;
  logic [11:0] turn_sin;
  logic [11:0] fine_cos;
  logic [11:0] fine_sin;
  logic [11:0] rotate_cos;
  logic [11:0] rotate_sin;

  always_ff @(posedge clk) begin
    fine_cos <= fine_cosine(turn_angle[2]);
    fine_sin <= fine_cosine(turn_angle[2] - 8'd64);
  end

  assign turn_cos   = cosine(turn_index[3], job_format2);
  assign turn_sin   = cosine(add_mod24(turn_index[3], 5'd18), job_format2);
  assign rotate_cos = turn_pass[3] ? fine_cos : turn_cos;
  assign rotate_sin = turn_pass[3] ? fine_sin : turn_sin;

  // Load multiplier operands
  logic        op_valid;
  logic [15:0] op_x1, op_x2;
  logic [15:0] op_y1, op_y2;
  logic        op_sub, op_im, op_first, op_last, op_rotate;
  logic [3:0]  op_term;
  logic [31:0] operand_data;
  logic        operand_im;

  assign operand_data = second_q ? data_q : read_word;
  assign operand_im   = second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= (tag_valid[3] && tag_data[3]) || second_q || turn_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (turn_valid[3]) begin
      op_x1     <= weight_word[15:0];
      op_x2     <= weight_word[31:16];
      op_y1     <= turn_im[3] ? {{4{rotate_sin[11]}}, rotate_sin} : {{4{rotate_cos[11]}}, rotate_cos};
      op_y2     <= turn_im[3] ? {{4{rotate_cos[11]}}, rotate_cos} : {{4{rotate_sin[11]}}, rotate_sin};
      op_sub    <= !turn_im[3];
      op_im     <= turn_im[3];
      op_first  <= turn_first[3];
      op_last   <= turn_last[3];
      op_rotate <= !turn_pass[3];
      op_term   <= {2'b00, turn_term[3]};
    end else begin
      op_x1     <= reference_q[15:0];
      op_x2     <= reference_q[31:16];
      op_y1     <= operand_im ? operand_data[31:16] : operand_data[15:0];
      op_y2     <= operand_im ? operand_data[15:0] : operand_data[31:16];
      op_sub    <= operand_im;
      op_im     <= operand_im;
      op_first  <= second_q ? second_first_q : tag_first[3];
      op_last   <= second_q ? second_last_q : tag_last[3];
      op_rotate <= 1'b0;
      op_term   <= second_q ? second_term_q : tag_term[3];
    end
  end

  // Multiply in two halves of the second operand
  logic        m1_valid, m2_valid, m3_valid;
  logic signed [24:0] m1_low1, m1_low2;
  logic signed [23:0] m1_high1, m1_high2;
  logic signed [31:0] m2_product1, m2_product2;
  logic [3:0]  m1_ctrl, m2_ctrl, m3_ctrl, m4_ctrl;
  logic [3:0]  m1_term, m2_term, m3_term, m4_term;
  logic        m1_sub, m2_sub, m3_sub;
  logic        m4_valid;
  logic [17:0] m3_low;
  logic [14:0] m3_high1, m3_high2;
  logic [16:0] m4_low;
  logic [15:0] m4_high;
  logic signed [32:0] m4_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      m4_valid <= 1'b0;
    end else begin
      m1_valid <= op_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_low1     <= $signed(op_x1) * $signed({1'b0, op_y1[7:0]});
    m1_high1    <= $signed(op_x1) * $signed(op_y1[15:8]);
    m1_low2     <= $signed(op_x2) * $signed({1'b0, op_y2[7:0]});
    m1_high2    <= $signed(op_x2) * $signed(op_y2[15:8]);
    m1_sub      <= op_sub;
    m1_ctrl     <= {op_im, op_first, op_last, op_rotate};
    m1_term     <= op_term;
    m2_product1 <= (32'(m1_high1) <<< 8) + 32'(m1_low1);
    m2_product2 <= (32'(m1_high2) <<< 8) + 32'(m1_low2);
    m2_sub      <= m1_sub;
    m2_ctrl     <= m1_ctrl;
    m2_term     <= m1_term;

    // Add the products in halves of 17 bits, because one 33-bit carry chain does not fit the cycle
    m3_low      <= {1'b0, m2_product1[16:0]} + {1'b0, m2_product2[16:0] ^ {17{m2_sub}}} + 18'(m2_sub);
    m3_high1    <= m2_product1[31:17];
    m3_high2    <= m2_product2[31:17];
    m3_sub      <= m2_sub;
    m3_ctrl     <= m2_ctrl;
    m3_term     <= m2_term;
    m4_low      <= m3_low[16:0];
    m4_high     <= {m3_high1[14], m3_high1} + ({m3_high2[14], m3_high2} ^ {16{m3_sub}}) + 16'(m3_low[17]);
    m4_ctrl     <= m3_ctrl;
    m4_term     <= m3_term;
  end

  assign m4_value = {m4_high, m4_low};

  // Accumulate real and imaginary parts
  logic              m4_im, m4_first, m4_last, m4_rotate;
  logic signed [34:0] sum_re, sum_im;
  logic signed [34:0] next_im;
  logic              emit_valid;
  logic              emit_rotate;
  logic [3:0]        emit_term;
  logic signed [34:0] emit_re, emit_im;

  assign {m4_im, m4_first, m4_last, m4_rotate} = m4_ctrl;
  assign next_im = m4_first ? 35'(m4_value) : sum_im + 35'(m4_value);

  always_ff @(posedge clk) begin
    if (m4_valid && !m4_im) begin
      sum_re <= m4_first ? 35'(m4_value) : sum_re + 35'(m4_value);
    end
    if (m4_valid && m4_im) begin
      sum_im <= next_im;
    end
    emit_re     <= sum_re;
    emit_im     <= next_im;
    emit_rotate <= m4_rotate;
    emit_term   <= m4_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= m4_valid && m4_im && m4_last;
    end
  end

  // Scale the weights by 2^-(5 + llr_shift) and turned weights by 2^-10, real part first
  logic               weight_store;
  logic               hold_valid;
  logic signed [34:0] hold_im;
  logic [3:0]         hold_term;
  logic               r1_valid, r2_valid;
  logic               r1_second;
  logic [3:0]         r1_term;
  logic signed [34:0] r1_value;
  logic signed [34:0] r1_rounded;
  logic [15:0]        weight_half;
  logic [15:0]        weight_re;
  logic               weight_clip;
  logic               weight_clipped;
  logic [4:0]         weight_shift;

  assign weight_store = emit_valid && !emit_rotate;
  assign weight_shift = phase_done ? 5'd9 : 5'd4 + {1'b0, llr_shift};
  assign r1_rounded   = (r1_value + 35'sd1) >>> 1;
  assign weight_clip  = r1_rounded > 35'sd32767 || r1_rounded < -35'sd32768;
  assign weight_half  = r1_rounded > 35'sd32767 ? 16'h7FFF : (r1_rounded < -35'sd32768 ? 16'h8000 : r1_rounded[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      r1_valid     <= 1'b0;
      r2_valid     <= 1'b0;
      weight_wr_en <= 1'b0;
    end else begin
      hold_valid   <= weight_store;
      r1_valid     <= weight_store || hold_valid;
      r2_valid     <= r1_valid && r1_second;
      weight_wr_en <= r1_valid && r1_second;
    end
  end

  always_ff @(posedge clk) begin
    hold_im        <= emit_im;
    hold_term      <= emit_term;
    r1_second      <= hold_valid;
    r1_term        <= hold_valid ? hold_term : emit_term;
    r1_value       <= (hold_valid ? hold_im : emit_re) >>> weight_shift;
    if (r1_valid && !r1_second) begin
      weight_re <= weight_half;
    end
    weight_wr_addr <= {5'd0, r1_term};
    weight_wr_data <= {weight_half, weight_re};
  end

  assign weight_clipped = r1_valid && weight_clip;

  // Track job progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_job     <= 1'b0;
      weight_count <= '0;
      emitted      <= '0;
      phase_done   <= 1'b0;
      rotate_done  <= 1'b0;
    end else if (start) begin
      busy_job     <= 1'b1;
      weight_count <= '0;
      emitted      <= '0;
      phase_done   <= 1'b0;
      rotate_done  <= 1'b0;
    end else begin
      if (r2_valid) begin
        weight_count <= weight_count + 4'd1;
      end
      if (rotating && phase_pass) begin
        phase_done <= 1'b1;
      end
      if (rotating && !phase_pass) begin
        rotate_done <= 1'b1;
      end
      if (emit_valid && emit_rotate) begin
        emitted <= emitted + 4'd1;
        if (emitted == outputs - 4'd1) begin
          busy_job <= 1'b0;
        end
      end
    end
  end

  // Demap with rounding by 2^-16, one value per cycle
  logic               demap_second;
  logic               d1_valid;
  logic               d1_pair;
  logic               d1_later;
  logic signed [34:0] d1_value;
  logic signed [34:0] d1_rounded;
  logic [7:0]         llr_next;
  logic               llr_clip;
  logic [7:0]         first_hold;

  assign d1_rounded = (d1_value + 35'sd32768) >>> 16;
  assign llr_clip   = d1_rounded > 35'sd127 || d1_rounded < -35'sd127;
  assign llr_next   = d1_rounded > 35'sd127 ? 8'd127 : (d1_rounded < -35'sd127 ? 8'h81 : d1_rounded[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demap_second <= 1'b0;
      d1_valid     <= 1'b0;
      llr_valid    <= 1'b0;
      saturated    <= 1'b0;
    end else begin
      demap_second <= emit_valid && emit_rotate && !job_bpsk;
      d1_valid     <= (emit_valid && emit_rotate) || demap_second;
      llr_valid    <= d1_valid && !d1_later;
      saturated    <= weight_clipped || (d1_valid && llr_clip);
    end
  end

  always_ff @(posedge clk) begin
    d1_pair  <= !job_bpsk;
    d1_later <= emit_valid && emit_rotate && !job_bpsk;
    d1_value <= demap_second ? hold_im : (job_bpsk ? emit_re + emit_im : emit_re);
    if (d1_valid && d1_later) begin
      first_hold <= llr_next;
    end
    llr_pair   <= d1_pair;
    llr_first  <= d1_pair ? first_hold : llr_next;
    llr_second <= llr_next;
  end

  assign busy = busy_job || demap_second || d1_valid || llr_valid;

endmodule
