// Polyphase window and fold of one partition.
// The fetch walks each half-window job as a stream of chunks (four samples and four taps of
// one term of one group), the realign stage puts every chunk in lane order, and the lanes
// multiply and round. With four lanes a chunk goes to the lanes whole; with three lanes the products
// are taken three a cycle across chunk boundaries. Four accumulators collect the four terms
// of each folded value and the finished groups wait in a small buffer for the transform.

module fbank_window #(
  parameter int LANES = irx_pkg::WINDOW_LANES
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
  output logic        busy_early,
  output logic        idle,

  input  logic        wr_req,
  input  logic [8:0]  wr_group,
  input  logic [23:0] wr_data_even,
  input  logic [23:0] wr_data_odd,

  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  output logic        even_ce,
  output logic        even_we,
  output logic [8:0]  even_addr,
  output logic [31:0] even_wdata,
  input  logic [31:0] even_rdata,
  output logic        odd_ce,
  output logic        odd_we,
  output logic [8:0]  odd_addr,
  output logic [31:0] odd_wdata,
  input  logic [31:0] odd_rdata,
  output logic        proto_ce,
  output logic        proto_we,
  output logic [7:0]  proto_addr,
  output logic [63:0] proto_wdata,
  input  logic [63:0] proto_rdata,

  output logic        zv_valid,
  input  logic        zv_ready,
  output logic        zv_early,
  output logic [5:0]  zv_group,
  output logic [63:0] zv_data,
  output logic        zv_slot,
  output logic        zv_deliver,
  output logic        zv_last
);

  localparam int CREDITS = 3;

  typedef logic signed [irx_pkg::LANE_PRODUCT_WIDTH-1:0] product_t;

  // Read sequencer
  logic       fetch_busy;
  logic       group_sent;
  logic       rd_valid;
  logic       rd_prime;
  logic       rd_late;
  logic [1:0] rd_phase;
  logic       rd_forward;
  logic       rd_tap_reverse;
  logic       rd_negate;
  logic [1:0] rd_term;
  logic       rd_chain_take;
  logic       rd_chain_push;
  logic       rd_upper;
  logic       rd_side_prime;
  logic [5:0] rd_group;
  logic       rd_slot;
  logic       rd_deliver;

  assign group_sent = zv_valid && zv_ready;

  fbank_fetch #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .job_valid      (job_valid),
    .job_late       (job_late),
    .job_base       (job_base),
    .job_slot       (job_slot),
    .job_deliver    (job_deliver),
    .job_take       (job_take),
    .busy           (fetch_busy),
    .busy_early     (busy_early),
    .wr_req         (wr_req),
    .wr_group       (wr_group),
    .wr_data_even   (wr_data_even),
    .wr_data_odd    (wr_data_odd),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .group_sent     (group_sent),
    .even_ce        (even_ce),
    .even_we        (even_we),
    .even_addr      (even_addr),
    .even_wdata     (even_wdata),
    .odd_ce         (odd_ce),
    .odd_we         (odd_we),
    .odd_addr       (odd_addr),
    .odd_wdata      (odd_wdata),
    .proto_ce       (proto_ce),
    .proto_we       (proto_we),
    .proto_addr     (proto_addr),
    .proto_wdata    (proto_wdata),
    .rd_valid       (rd_valid),
    .rd_prime       (rd_prime),
    .rd_late        (rd_late),
    .rd_phase       (rd_phase),
    .rd_forward     (rd_forward),
    .rd_tap_reverse (rd_tap_reverse),
    .rd_negate      (rd_negate),
    .rd_term        (rd_term),
    .rd_chain_take  (rd_chain_take),
    .rd_chain_push  (rd_chain_push),
    .rd_upper       (rd_upper),
    .rd_side_prime  (rd_side_prime),
    .rd_group       (rd_group),
    .rd_slot        (rd_slot),
    .rd_deliver     (rd_deliver)
  );

  // Realignment
  logic        chunk_valid;
  logic [11:0] chunk_sample [4];
  logic [15:0] chunk_tap [4];
  logic        chunk_negate;
  logic        chunk_first;
  logic        chunk_last;
  logic        chunk_late;
  logic [5:0]  chunk_group;
  logic        chunk_slot;
  logic        chunk_deliver;
  logic        realign_busy;

  fbank_realign u_realign (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .rd_valid       (rd_valid),
    .rd_prime       (rd_prime),
    .rd_late        (rd_late),
    .rd_phase       (rd_phase),
    .rd_forward     (rd_forward),
    .rd_tap_reverse (rd_tap_reverse),
    .rd_negate      (rd_negate),
    .rd_term        (rd_term),
    .rd_chain_take  (rd_chain_take),
    .rd_chain_push  (rd_chain_push),
    .rd_upper       (rd_upper),
    .rd_side_prime  (rd_side_prime),
    .rd_group       (rd_group),
    .rd_slot        (rd_slot),
    .rd_deliver     (rd_deliver),
    .even_rdata     (even_rdata),
    .odd_rdata      (odd_rdata),
    .proto_rdata    (proto_rdata),
    .chunk_valid    (chunk_valid),
    .chunk_sample   (chunk_sample),
    .chunk_tap      (chunk_tap),
    .chunk_negate   (chunk_negate),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_late     (chunk_late),
    .chunk_group    (chunk_group),
    .chunk_slot     (chunk_slot),
    .chunk_deliver  (chunk_deliver),
    .busy           (realign_busy)
  );

  // Lanes and routing of products to the accumulators
  logic [3:0]         acc_valid;
  product_t           acc_product [4];
  logic [3:0]         acc_negate;
  logic [3:0]         acc_first;
  logic [3:0]         acc_last;
  logic               acc_late;
  logic [5:0]         acc_group;
  logic               acc_slot;
  logic               acc_deliver;
  logic               lanes_busy;

  if (LANES == 4) begin : g_four
    logic               operand_valid;
    logic               operand_negate;
    logic               operand_first;
    logic               operand_last;
    logic               operand_late;
    logic [5:0]         operand_group;
    logic               operand_slot;
    logic               operand_deliver;
    logic               product_valid;
    logic               product_negate;
    logic               product_first;
    logic               product_last;
    logic               product_late;
    logic [5:0]         product_group;
    logic               product_slot;
    logic               product_deliver;
    product_t           product [4];

    for (genvar k = 0; k < 4; k++) begin : g_lane
      fbank_lane u_lane (
        .clk     (clk),
        .load    (chunk_valid),
        .sample  (chunk_sample[k]),
        .tap     (chunk_tap[k]),
        .compute (operand_valid),
        .product (product[k])
      );
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_valid <= 1'b0;
        product_valid <= 1'b0;
      end else if (clear) begin
        operand_valid <= 1'b0;
        product_valid <= 1'b0;
      end else begin
        operand_valid <= chunk_valid;
        product_valid <= operand_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (chunk_valid) begin
        operand_negate <= chunk_negate;
        operand_first <= chunk_first;
        operand_last <= chunk_last;
        operand_late <= chunk_late;
        operand_group <= chunk_group;
        operand_slot <= chunk_slot;
        operand_deliver <= chunk_deliver;
      end
      if (operand_valid) begin
        product_negate <= operand_negate;
        product_first <= operand_first;
        product_last <= operand_last;
        product_late <= operand_late;
        product_group <= operand_group;
        product_slot <= operand_slot;
        product_deliver <= operand_deliver;
      end
    end

    assign acc_valid = {4{product_valid}};
    assign acc_product = product;
    assign acc_negate = {4{product_negate}};
    assign acc_first = {4{product_first}};
    assign acc_last = {4{product_last}};
    assign acc_late = product_late;
    assign acc_group = product_group;
    assign acc_slot = product_slot;
    assign acc_deliver = product_deliver;
    assign lanes_busy = operand_valid || product_valid;

  end else begin : g_three
    // Held chunk: its last `remaining` products are still to be taken
    logic [11:0] held_sample [4];
    logic [15:0] held_tap [4];
    logic        held_negate;
    logic        held_first;
    logic        held_last;
    logic        held_late;
    logic [5:0]  held_group;
    logic        held_slot;
    logic        held_deliver;
    logic [1:0]  remaining;

    logic [2:0]         take_valid;
    logic [1:0]         take_value [3];
    logic [11:0]        take_sample [3];
    logic [15:0]        take_tap [3];
    logic [2:0]         take_negate;
    logic [2:0]         take_first;
    logic [2:0]         take_last;
    logic [2:0]         take_late;
    logic [5:0]         take_group [3];
    logic [2:0]         take_slot;
    logic [2:0]         take_deliver;

    // Product k comes from the held chunk while it lasts, then from the new chunk
    for (genvar k = 0; k < 3; k++) begin : g_take
      logic       from_held;
      logic [1:0] position;

      assign from_held = 2'(k) < remaining;
      assign position = 2'(k) - remaining;
      assign take_valid[k] = from_held || chunk_valid;
      assign take_value[k] = position;
      assign take_sample[k] = from_held ? held_sample[position] : chunk_sample[position];
      assign take_tap[k] = from_held ? held_tap[position] : chunk_tap[position];
      assign take_negate[k] = from_held ? held_negate : chunk_negate;
      assign take_first[k] = from_held ? held_first : chunk_first;
      assign take_last[k] = from_held ? held_last : chunk_last;
      assign take_late[k] = from_held ? held_late : chunk_late;
      assign take_group[k] = from_held ? held_group : chunk_group;
      assign take_slot[k] = from_held ? held_slot : chunk_slot;
      assign take_deliver[k] = from_held ? held_deliver : chunk_deliver;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining <= '0;
      end else if (clear) begin
        remaining <= '0;
      end else if (chunk_valid) begin
        remaining <= remaining + 2'd1;
      end else begin
        remaining <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (chunk_valid) begin
        held_sample <= chunk_sample;
        held_tap <= chunk_tap;
        held_negate <= chunk_negate;
        held_first <= chunk_first;
        held_last <= chunk_last;
        held_late <= chunk_late;
        held_group <= chunk_group;
        held_slot <= chunk_slot;
        held_deliver <= chunk_deliver;
      end
    end

    // The fetch never issues four chunks in a row, so a new chunk never meets three held products
    assert property (@(posedge clk) disable iff (!rst_n) chunk_valid |-> remaining != 2'd3);

    logic [2:0]         operand_valid;
    logic [1:0]         operand_value [3];
    logic [2:0]         operand_negate;
    logic [2:0]         operand_first;
    logic [2:0]         operand_last;
    logic [2:0]         operand_late;
    logic [5:0]         operand_group [3];
    logic [2:0]         operand_slot;
    logic [2:0]         operand_deliver;
    logic [2:0]         product_valid;
    logic [1:0]         product_value [3];
    logic [2:0]         product_negate;
    logic [2:0]         product_first;
    logic [2:0]         product_last;
    logic [2:0]         product_late;
    logic [5:0]         product_group [3];
    logic [2:0]         product_slot;
    logic [2:0]         product_deliver;
    product_t           product [3];

    for (genvar k = 0; k < 3; k++) begin : g_lane
      fbank_lane u_lane (
        .clk     (clk),
        .load    (take_valid[k]),
        .sample  (take_sample[k]),
        .tap     (take_tap[k]),
        .compute (operand_valid[k]),
        .product (product[k])
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          operand_valid[k] <= 1'b0;
          product_valid[k] <= 1'b0;
        end else if (clear) begin
          operand_valid[k] <= 1'b0;
          product_valid[k] <= 1'b0;
        end else begin
          operand_valid[k] <= take_valid[k];
          product_valid[k] <= operand_valid[k];
        end
      end

      always_ff @(posedge clk) begin
        if (take_valid[k]) begin
          operand_value[k] <= take_value[k];
          operand_negate[k] <= take_negate[k];
          operand_first[k] <= take_first[k];
          operand_last[k] <= take_last[k];
          operand_late[k] <= take_late[k];
          operand_group[k] <= take_group[k];
          operand_slot[k] <= take_slot[k];
          operand_deliver[k] <= take_deliver[k];
        end
        if (operand_valid[k]) begin
          product_value[k] <= operand_value[k];
          product_negate[k] <= operand_negate[k];
          product_first[k] <= operand_first[k];
          product_last[k] <= operand_last[k];
          product_late[k] <= operand_late[k];
          product_group[k] <= operand_group[k];
          product_slot[k] <= operand_slot[k];
          product_deliver[k] <= operand_deliver[k];
        end
      end
    end

    // Three consecutive products always belong to three different values
    always_comb begin
      acc_valid = '0;
      acc_negate = '0;
      acc_first = '0;
      acc_last = '0;
      acc_late = 1'b0;
      acc_group = '0;
      acc_slot = 1'b0;
      acc_deliver = 1'b0;
      for (int v = 0; v < 4; v++) begin
        acc_product[v] = '0;
      end
      for (int k = 0; k < 3; k++) begin
        if (product_valid[k]) begin
          acc_valid[product_value[k]] = 1'b1;
          acc_product[product_value[k]] = product[k];
          acc_negate[product_value[k]] = product_negate[k];
          acc_first[product_value[k]] = product_first[k];
          acc_last[product_value[k]] = product_last[k];
          if (product_value[k] == 2'd3) begin
            acc_late = product_late[k];
            acc_group = product_group[k];
            acc_slot = product_slot[k];
            acc_deliver = product_deliver[k];
          end
        end
      end
    end

    assign lanes_busy = remaining != '0 || operand_valid != '0 || product_valid != '0;
  end

  // Accumulators
  logic        push;
  logic [63:0] push_data;
  logic        push_late;
  logic [5:0]  push_group;
  logic        push_slot;
  logic        push_deliver;
  logic        accumulate_busy;
  logic        buffer_empty;

  fbank_accumulate #(
    .LANES (LANES)
  ) u_accumulate (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_valid     (acc_valid),
    .in_product   (acc_product),
    .in_negate    (acc_negate),
    .in_first     (acc_first),
    .in_last      (acc_last),
    .in_late      (acc_late),
    .in_group     (acc_group),
    .in_slot      (acc_slot),
    .in_deliver   (acc_deliver),
    .push         (push),
    .push_data    (push_data),
    .push_late    (push_late),
    .push_group   (push_group),
    .push_slot    (push_slot),
    .push_deliver (push_deliver),
    .busy         (accumulate_busy)
  );

  // Output buffer
  fbank_group_buffer #(
    .DEPTH (CREDITS)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .push         (push),
    .push_data    (push_data),
    .push_late    (push_late),
    .push_group   (push_group),
    .push_slot    (push_slot),
    .push_deliver (push_deliver),
    .zv_valid     (zv_valid),
    .zv_ready     (zv_ready),
    .zv_early     (zv_early),
    .zv_group     (zv_group),
    .zv_data      (zv_data),
    .zv_slot      (zv_slot),
    .zv_deliver   (zv_deliver),
    .zv_last      (zv_last),
    .empty        (buffer_empty)
  );

  assign idle = ~fetch_busy && ~rd_valid && ~realign_busy && ~lanes_busy && ~accumulate_busy && buffer_empty;

endmodule
