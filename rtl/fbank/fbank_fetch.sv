// Window read sequencer and memory port registers.
// We walk one half-window job at a time as a stream of chunks, one chunk being four
// consecutive samples and four taps of one term of one group, and issue one read of each
// memory per chunk. Ingest writes take the delay-line ports ahead of any read. When the
// window base is at an odd sample, a chunk spans three words, two of them in one memory, and
// shares its outer words with its neighbour groups. A chunk reads one shared word and takes
// one sample of the other from the realign stage, which kept it from the neighbour's read.
// Prime reads fetch the shared words that no earlier chunk read: a row of them ahead of the
// early half, and one word a term ahead of late group 0 and of each late group of class 7.

module fbank_fetch #(
  parameter int LANES = irx_pkg::WINDOW_LANES,
  parameter int CREDITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        job_valid,
  input  logic        job_late,
  input  logic [10:0] job_base,
  input  logic        job_slot,
  input  logic        job_deliver,
  output logic        job_take,
  output logic        busy,
  output logic        busy_early,

  input  logic        wr_req,
  input  logic [8:0]  wr_group,
  input  logic [23:0] wr_data_even,
  input  logic [23:0] wr_data_odd,

  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  input  logic        group_sent,

  output logic        even_ce,
  output logic        even_we,
  output logic [8:0]  even_addr,
  output logic [31:0] even_wdata,
  output logic        odd_ce,
  output logic        odd_we,
  output logic [8:0]  odd_addr,
  output logic [31:0] odd_wdata,
  output logic        proto_ce,
  output logic        proto_we,
  output logic [7:0]  proto_addr,
  output logic [63:0] proto_wdata,

  output logic        rd_valid,
  output logic        rd_prime,
  output logic        rd_late,
  output logic [1:0]  rd_phase,
  output logic        rd_forward,
  output logic        rd_tap_reverse,
  output logic        rd_negate,
  output logic [1:0]  rd_term,
  output logic        rd_chain_take,
  output logic        rd_chain_push,
  output logic        rd_upper,
  output logic        rd_side_prime,
  output logic [5:0]  rd_group,
  output logic        rd_slot,
  output logic        rd_deliver
);

  logic       active;
  logic       late;
  logic [8:0] base_group;
  logic [1:0] phase;
  logic       slot;
  logic       deliver;
  logic       priming;
  logic [7:0] index;
  logic [2:0] history;
  logic [$clog2(CREDITS+1)-1:0] credits;

  // Chunk descriptor
  logic [1:0] term;
  logic [5:0] group;
  logic       forward;
  logic [8:0] sample_offset;
  logic [7:0] tap_offset;
  logic       tap_forward;
  logic       negate;
  logic [8:0] chunk_group;
  logic [8:0] even_read_addr;
  logic [8:0] odd_read_addr;
  logic [7:0] proto_read_addr;
  logic       even_read;
  logic       odd_read;

  // Late groups run by class pairs {0,7}, {1,6}, {2,5}, {3,4}, so that the transform can
  // start on a pair's rows while the next pair is still being joined. In the first three pairs
  // step index[7:2] is {pair, j, side}, in the last {pair, side, j}, and the group is 8 j plus
  // the pair's low class, or its high class on side 1.
  logic [1:0] late_pair;
  logic       late_side;
  logic [2:0] late_j;
  logic [2:0] late_class;
  logic       chain_take;
  logic       chain_push;
  logic       upper;
  logic       side_prime;
  logic       align_forward;

  assign term = index[1:0];
  assign late_pair = index[7:6];
  assign late_side = (late_pair == 2'd3) ? index[5] : index[2];
  assign late_j = (late_pair == 2'd3) ? index[4:2] : index[5:3];
  assign late_class = {1'b0, late_pair} ^ {3{late_side}};
  assign group = late ? {late_j, late_class} : {index[4:2], index[7:5]};
  assign forward = late ? term[1] : ~term[1];

  // Classes 0 to 4 read the word they share with the group above and take a sample of the one
  // below. A low-side group (and both sides of the last pair) takes it from the same j one pair
  // earlier, 32 such chunks back, and class 0 from the class-7 group just before it. Class 7
  // primes its lower word, since class 6 comes later. Classes 6 and 5 run the other way round
  // (upper chunks): they read the word below and take a sample of the one above, which the
  // group of the same j one pair earlier left on the side chain, the class-7 prime pushing the
  // sample that class 6 needs.
  function automatic logic needs_prime(input logic [5:0] step);
    return (step == 6'd0) || (step[5:4] == 2'd0 && step[0]);
  endfunction

  assign chain_take = ~late || (late_pair != 2'd0 && (~late_side || late_pair == 2'd3));
  assign chain_push = ~late || (~priming && (~late_side || late_pair == 2'd3));
  assign upper = late && ~priming && late_side && (late_pair == 2'd1 || late_pair == 2'd2);
  assign side_prime = late && priming && late_side && late_pair == 2'd0;
  assign align_forward = forward ^ upper;

  always_comb begin
    case ({late, term})
      3'b000: sample_offset = 9'd0;
      3'b001: sample_offset = 9'd256;
      3'b010: sample_offset = 9'd127;
      3'b011: sample_offset = 9'd383;
      3'b100: sample_offset = 9'd191;
      3'b101: sample_offset = 9'd447;
      3'b110: sample_offset = 9'd192;
      default: sample_offset = 9'd448;
    endcase
  end

  always_comb begin
    case ({late, term})
      3'b000: tap_offset = 8'd0;
      3'b001: tap_offset = 8'd255;
      3'b010: tap_offset = 8'd127;
      3'b011: tap_offset = 8'd128;
      3'b100: tap_offset = 8'd191;
      3'b101: tap_offset = 8'd64;
      3'b110: tap_offset = 8'd192;
      default: tap_offset = 8'd63;
    endcase
  end

  assign tap_forward = late ? (term == 2'd1 || term == 2'd2) : (term == 2'd0 || term == 2'd3);
  assign negate = late ? ~term[0] : (term == 2'd1 || term == 2'd2);

  assign chunk_group = base_group + sample_offset + (forward ? {3'd0, group} : -{3'd0, group});
  assign proto_read_addr = tap_offset + (tap_forward ? {2'd0, group} : -{2'd0, group});

  // Word addresses for the slip phase
  always_comb begin
    if (priming) begin
      even_read = (phase == 2'd1);
      odd_read = (phase == 2'd3);
      even_read_addr = chunk_group + {8'd0, ~forward};
      odd_read_addr = chunk_group + {8'd0, ~forward};
    end else begin
      even_read = 1'b1;
      odd_read = 1'b1;
      even_read_addr = chunk_group + {8'd0, phase[1] | (phase[0] & align_forward)};
      odd_read_addr = chunk_group + {8'd0, phase == 2'd3 && align_forward};
    end
  end

  // Issue rule
  logic group_first;
  logic credit_ok;
  logic rate_ok;
  logic issue;
  logic last_prime;
  logic last_chunk;

  assign group_first = ~priming && term == 2'd0;
  assign credit_ok = ~group_first || credits != '0;
  // Three lanes take three products a cycle, so we never issue four chunks in a row
  assign rate_ok = (LANES == 4) || priming || ~&history;
  assign issue = active && ~clear && ~wr_req && credit_ok && rate_ok;
  assign last_prime = late ? (term == 2'd3) : (index == 8'd31);
  assign last_chunk = index == 8'd255;
  assign job_take = ~active && job_valid && ~clear;
  assign busy = active;
  assign busy_early = active && ~late;

  // Job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      late <= 1'b0;
      base_group <= '0;
      phase <= '0;
      slot <= 1'b0;
      deliver <= 1'b0;
      priming <= 1'b0;
      index <= '0;
      history <= '0;
    end else if (clear) begin
      active <= 1'b0;
      priming <= 1'b0;
      index <= '0;
      history <= '0;
    end else begin
      history <= {history[1:0], issue && ~priming};
      if (job_take) begin
        active <= 1'b1;
        late <= job_late;
        base_group <= job_base[10:2];
        phase <= job_base[1:0];
        slot <= job_slot;
        deliver <= job_deliver;
        priming <= job_base[0];
        index <= '0;
      end else if (issue) begin
        if (priming && last_prime) begin
          priming <= 1'b0;
          index <= late ? {index[7:2], 2'd0} : 8'd0;
        end else begin
          index <= index + 8'd1;
        end
        if (~priming && late && term == 2'd3 && ~last_chunk) begin
          priming <= phase[0] && needs_prime(index[7:2] + 6'd1);
        end
        if (~priming && last_chunk) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Group credits for the output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS[$clog2(CREDITS+1)-1:0];
    end else if (clear) begin
      credits <= CREDITS[$clog2(CREDITS+1)-1:0];
    end else if (issue && group_first && ~group_sent) begin
      credits <= credits - 1'b1;
    end else if (group_sent && ~(issue && group_first)) begin
      credits <= credits + 1'b1;
    end
  end

  // Memory port registers. The odd write enable equals the even one, and the sign extension
  // of each 12-bit sample to its 16-bit half-word is wiring after the register.
  logic [23:0] even_pair;
  logic [23:0] odd_pair;

  assign odd_we = even_we;
  assign even_wdata = {{4{even_pair[23]}}, even_pair[23:12], {4{even_pair[11]}}, even_pair[11:0]};
  assign odd_wdata = {{4{odd_pair[23]}}, odd_pair[23:12], {4{odd_pair[11]}}, odd_pair[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_ce <= 1'b0;
      even_we <= 1'b0;
      odd_ce <= 1'b0;
      proto_ce <= 1'b0;
      proto_we <= 1'b0;
    end else begin
      even_ce <= wr_req || (issue && even_read);
      even_we <= wr_req;
      odd_ce <= wr_req || (issue && odd_read);
      proto_ce <= cfg_write || (issue && ~priming);
      proto_we <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req) begin
      even_addr <= wr_group;
      odd_addr <= wr_group;
      even_pair <= wr_data_even;
      odd_pair <= wr_data_odd;
    end else if (issue) begin
      even_addr <= even_read_addr;
      odd_addr <= odd_read_addr;
    end
    if (cfg_write) begin
      proto_addr <= cfg_addr;
      proto_wdata <= cfg_data;
    end else if (issue && ~priming) begin
      proto_addr <= proto_read_addr;
    end
  end

  // Read descriptor, aligned with the port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_prime <= priming;
      rd_late <= late;
      rd_phase <= phase;
      rd_forward <= forward;
      rd_tap_reverse <= ~tap_forward;
      rd_negate <= negate;
      rd_term <= term;
      rd_chain_take <= chain_take;
      rd_chain_push <= chain_push;
      rd_upper <= upper && phase[0];
      rd_side_prime <= side_prime;
      rd_group <= group;
      rd_slot <= slot;
      rd_deliver <= deliver;
    end
  end

endmodule
