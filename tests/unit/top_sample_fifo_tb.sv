// Sample FIFO and its clear handshake: order, capacity, overflow, Gray pointers, resets of each domain
// and the release of the reset synchronizers
`timescale 1ns/1ps

module top_sample_fifo_tb;

  import irx_pkg::*;

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;

  logic        clk_adc = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_adc_pin_n = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        adc_rst_n;
  logic        core_rst_n;
  logic        gate_enable;
  logic        gate_open;
  logic        gate_wanted = 1'b1;
  logic        gclk;
  logic        wr_clear;
  logic        rd_clear;
  logic        clear_busy;
  logic        wr_en = 1'b0;
  logic [12:0] wr_data = '0;
  logic        wr_overflow;
  logic        rd_pop;
  logic        rd_valid;
  logic        rd_empty;
  logic [12:0] rd_data;

  always #8 clk_adc = ~clk_adc;
  always #4.1665 clk_core = ~clk_core;

  // Resets and root clock gate as at the top level
  irx_reset_sync u_adc_sync (.clk(clk_adc), .rst_in_n(rst_adc_pin_n), .test_mode(1'b0), .rst_out_n(adc_rst_n));
  irx_reset_sync u_core_sync (.clk(clk_core), .rst_in_n(rst_core_pin_n), .test_mode(1'b0), .rst_out_n(core_rst_n));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) gate_enable <= 1'b0;
    else gate_enable <= gate_wanted | clear_busy;
  end

  always @(clk_core or gate_enable) begin
    if (!clk_core) gate_open = gate_enable;
  end

  assign gclk = clk_core & gate_open;

  top_fifo_clear u_clear (
    .clk_adc (clk_adc), .adc_rst_n (adc_rst_n), .wr_clear (wr_clear),
    .clk_core (clk_core), .core_gclk (gclk), .core_rst_n (core_rst_n), .rd_clear (rd_clear),
    .rd_busy (clear_busy)
  );

  top_sample_fifo u_fifo (
    .wr_clk (clk_adc), .wr_rst_n (adc_rst_n), .wr_clear (wr_clear), .wr_en (wr_en), .wr_data (wr_data),
    .wr_overflow (wr_overflow),
    .rd_clk (gclk), .rd_clk_free (clk_core), .rd_rst_n (core_rst_n), .rd_clear (rd_clear), .rd_pop (rd_pop),
    .rd_valid (rd_valid), .rd_empty (rd_empty), .rd_data (rd_data)
  );

  int errors = 0;
  int pop_percent = 60;
  int write_percent = 90;
  int accepted_until_full = -1;
  int reads = 0;
  int reads_since_reset = 0;
  int overflows = 0;
  int late_captures = 0;
  int releases_checked = 0;

  // First stages that resolve late. A request or acknowledge that changed
  // less than a window before a capturing edge is taken a cycle late in
  // half the cases, as a flop that went metastable and fell back may do.
  localparam real WINDOW_NS = 2.0;

  `define LATE_CAPTURE(NAME, CLOCK, SOURCE, STAGE) \
    if (1) begin : NAME \
      logic old_value = 1'b0; \
      logic before_change = 1'b0; \
      realtime changed_at = -100.0; \
      always @(SOURCE) begin \
        before_change = old_value; \
        old_value = SOURCE; \
        changed_at = $realtime; \
      end \
      always @(posedge CLOCK) begin \
        if ($realtime - changed_at < WINDOW_NS && before_change != SOURCE && $urandom_range(1) == 1) begin \
          #0.01; \
          force STAGE = before_change; \
          release STAGE; \
          late_captures++; \
        end \
      end \
    end

  `LATE_CAPTURE(g_late_adc_request, clk_core, u_clear.adc_request, u_clear.u_adc_request_sync.sync_stage1)
  `LATE_CAPTURE(g_late_adc_ack, clk_core, u_clear.adc_ack, u_clear.u_adc_ack_sync.sync_stage1)
  `LATE_CAPTURE(g_late_core_request, clk_adc, u_clear.core_request, u_clear.u_core_request_sync.sync_stage1)
  `LATE_CAPTURE(g_late_core_ack, clk_adc, u_clear.core_ack, u_clear.u_core_ack_sync.sync_stage1)

  // Scoreboard. Every accepted write carries the generation of the write
  // side, which a write-side clear advances. After a read-side clear nothing
  // of an older generation may be read. Words of a generation that a later
  // write-side clear ended may be skipped; any other word must be read once
  // and in order.
  typedef struct {
    logic [12:0] data;
    int          generation;
  } entry_t;

  entry_t queue [$];
  int     write_generation = 0;
  int     read_floor = 0;

  always @(negedge adc_rst_n) write_generation++;
  always @(negedge core_rst_n) read_floor = write_generation;

  always @(posedge clk_adc) begin
    if (adc_rst_n && wr_clear) write_generation++;
    if (adc_rst_n && wr_en && !wr_overflow && !wr_clear) queue.push_back('{wr_data, write_generation});
    if (adc_rst_n && wr_overflow) overflows++;
  end

  always @(posedge gclk) begin
    if (core_rst_n && rd_valid && rd_pop) begin
      while (queue.size() > 0 && queue[0].generation < read_floor) void'(queue.pop_front());
      while (queue.size() > 0 && queue[0].data != rd_data && queue[0].generation < write_generation)
        void'(queue.pop_front());
      if (queue.size() > 0 && queue[0].data == rd_data) begin
        void'(queue.pop_front());
      end else begin
        $error("read %h, expected %s", rd_data, queue.size() > 0 ? $sformatf("%h", queue[0].data) : "nothing");
        errors++;
      end
      reads++;
      reads_since_reset++;
    end
    if (core_rst_n && rd_clear) read_floor = write_generation;
  end

  always @(posedge gclk) rd_pop <= ($urandom_range(99) < pop_percent);

  // Each side changes only on its own clock edge or in its own reset
  realtime adc_edge_at = 0.0;
  realtime core_edge_at = 0.0;
  always @(posedge clk_adc) adc_edge_at = $realtime;
  always @(posedge clk_core) core_edge_at = $realtime;

  always @(u_fifo.wr_gray or u_fifo.rd_gray_at_wr or wr_clear) begin
    if (adc_rst_n && $realtime != adc_edge_at) begin
      $error("write side changed between clk_adc edges");
      errors++;
    end
  end

  always @(u_fifo.rd_gray or u_fifo.wr_gray_at_rd or rd_valid or rd_clear) begin
    if (core_rst_n && $realtime != core_edge_at) begin
      $error("read side changed between clk_core edges");
      errors++;
    end
  end

  // Gray pointers move one bit at a time except at a clear, after which they are zero
  logic [POINTER_BITS-1:0] wr_gray_last = '0;
  logic [POINTER_BITS-1:0] rd_gray_last = '0;
  logic       wr_cleared = 1'b1;
  logic       rd_cleared = 1'b1;

  always @(negedge adc_rst_n) wr_cleared = 1'b1;
  always @(negedge core_rst_n) rd_cleared = 1'b1;

  always @(posedge clk_adc) begin
    if (!wr_cleared && !$onehot0(u_fifo.wr_gray ^ wr_gray_last)) begin
      $error("write pointer moved by more than one Gray bit");
      errors++;
    end
    if (wr_cleared && u_fifo.wr_gray != 0) begin
      $error("write pointer not cleared");
      errors++;
    end
    wr_gray_last = u_fifo.wr_gray;
    wr_cleared = !adc_rst_n || wr_clear;
  end

  always @(posedge gclk) begin
    if (!rd_cleared && !$onehot0(u_fifo.rd_gray ^ rd_gray_last)) begin
      $error("read pointer moved by more than one Gray bit");
      errors++;
    end
    if (rd_cleared && (u_fifo.rd_gray != 0 || rd_valid)) begin
      $error("read side not cleared");
      errors++;
    end
    rd_gray_last = u_fifo.rd_gray;
    rd_cleared = !core_rst_n || rd_clear;
  end

  // Each reset synchronizer asserts its output with its pin and releases it on the second
  // clock edge after the pin. An edge in the very step of the release may count either way.
  `define RELEASE_CHECK(NAME, CLOCK, PIN, OUTPUT) \
    if (1) begin : NAME \
      int edges = 0; \
      logic unsure = 1'b0; \
      realtime released_at = 0.0; \
      always @(PIN) begin \
        edges = 0; \
        unsure = 1'b0; \
        released_at = $realtime; \
        #0.01; \
        if (!PIN && OUTPUT !== 1'b0) begin \
          $error("%m: reset output still high after its pin fell"); \
          errors++; \
        end \
      end \
      always @(posedge CLOCK) begin \
        if (PIN && $realtime == released_at) unsure = 1'b1; \
        if (PIN && $realtime > released_at) edges++; \
      end \
      always @(negedge CLOCK) begin \
        if (PIN && (!unsure || edges >= 2) && OUTPUT !== (edges >= 2)) begin \
          $error("%m: reset output %b after %0d clock edges since the release", OUTPUT, edges); \
          errors++; \
        end \
        if (PIN && !unsure && edges == 2) releases_checked++; \
      end \
    end

  `RELEASE_CHECK(g_adc_release, clk_adc, rst_adc_pin_n, adc_rst_n)
  `RELEASE_CHECK(g_core_release, clk_core, rst_core_pin_n, core_rst_n)

  // Writer: a counter, written on most ADC cycles
  always @(negedge clk_adc) begin
    wr_en <= ($urandom_range(99) < write_percent);
    if (wr_en) wr_data <= wr_data + 13'd1;
  end

  // Capacity: from empty with the reader stopped, the words and the head
  // register take FIFO_DEPTH + 1 writes before the first is lost
  task automatic fill_until_full();
    int accepted;
    write_percent = 0;
    pop_percent = 100;
    #2000;
    pop_percent = 0;
    #200;
    if (!rd_empty) begin
      $error("FIFO not empty before the capacity check");
      errors++;
    end
    accepted = 0;
    write_percent = 100;
    @(posedge clk_adc);
    while (!(wr_en && wr_overflow)) begin
      if (wr_en && !wr_clear) accepted++;
      @(posedge clk_adc);
    end
    accepted_until_full = accepted;
    write_percent = 90;
    pop_percent = 60;
  endtask

  // Root gate: closed now and then, opened by the handshake when needed
  always begin
    #($urandom_range(400, 50));
    gate_wanted = ($urandom_range(3) != 0);
  end

  // Which: 0 rst_adc_n, 1 rst_core_n, 2 both at once, 3 both overlapping
  task automatic pulse_reset(input int which, input int length);
    #($urandom_range(1000) / 100.0);
    if (which != 1) rst_adc_pin_n = 1'b0;
    if (which == 3) #($urandom_range(40));
    if (which != 0) rst_core_pin_n = 1'b0;
    #(length);
    if (which != 1) rst_adc_pin_n = 1'b1;
    if (which == 3) #($urandom_range(40));
    if (which != 0) rst_core_pin_n = 1'b1;
    reads_since_reset = 0;
  endtask

  initial begin
    #100;
    rst_adc_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;

    fill_until_full();
    if (accepted_until_full != FIFO_DEPTH + 1) begin
      $error("%0d writes accepted from empty with the reader stopped, expected %0d", accepted_until_full,
             FIFO_DEPTH + 1);
      errors++;
    end

    // Traffic with the reader faster, then slower than the writer
    #20000;
    pop_percent = 10;
    #5000;
    pop_percent = 100;
    #3000;

    // Resets of one domain, of both, and of both overlapping, at random
    // phases and lengths, each followed by traffic
    pop_percent = 70;
    for (int n = 0; n < 400; n++) begin
      pulse_reset(n % 4, $urandom_range(n % 3 == 0 ? 5 : 200, 1));
      #($urandom_range(2500, 150));
    end
    gate_wanted = 1'b1;
    #3000;

    if (wr_clear || rd_clear) begin
      $error("clear handshake did not finish");
      errors++;
    end
    if (errors != 0 || reads < 10000 || overflows == 0 || reads_since_reset < 100 || late_captures < 50
        || releases_checked < 400) begin
      $error("FAIL: %0d errors, %0d reads, %0d overflows, %0d reads after the last reset, %0d late captures, %0d reset releases timed",
             errors, reads, overflows, reads_since_reset, late_captures, releases_checked);
    end else begin
      $display("PASS: %0d words read in order, %0d writes to fill %0d words and the head, %0d lost writes flagged, %0d late captures, Gray pointers clean, %0d reset releases on the second edge",
               reads, accepted_until_full, FIFO_DEPTH, overflows, late_captures, releases_checked);
    end
    $finish;
  end

endmodule
