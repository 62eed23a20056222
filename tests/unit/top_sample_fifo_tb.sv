// Sample FIFO: order, overflow, Gray pointers and each reset alone mid-traffic
`timescale 1ns/1ps

module top_sample_fifo_tb;

  logic        clk_adc = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_adc_pin_n = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        adc_rst_n;
  logic        core_rst_n;
  logic        fifo_clear_n;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        wr_en = 1'b0;
  logic [12:0] wr_data = '0;
  logic        wr_overflow;
  logic        rd_pop;
  logic        rd_valid;
  logic        rd_empty;
  logic [12:0] rd_data;

  always #8 clk_adc = ~clk_adc;
  always #4.1665 clk_core = ~clk_core;

  // Reset structure as at the top level
  irx_reset_sync u_adc_sync (.clk(clk_adc), .rst_in_n(rst_adc_pin_n), .test_mode(1'b0), .rst_out_n(adc_rst_n));
  irx_reset_sync u_core_sync (.clk(clk_core), .rst_in_n(rst_core_pin_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  assign fifo_clear_n = adc_rst_n & core_rst_n;
  irx_reset_sync u_wr_sync (.clk(clk_adc), .rst_in_n(fifo_clear_n), .test_mode(1'b0), .rst_out_n(wr_rst_n));
  irx_reset_sync u_rd_sync (.clk(clk_core), .rst_in_n(fifo_clear_n), .test_mode(1'b0), .rst_out_n(rd_rst_n));

  top_sample_fifo u_fifo (
    .wr_clk (clk_adc), .wr_rst_n (wr_rst_n), .wr_en (wr_en), .wr_data (wr_data), .wr_overflow (wr_overflow),
    .rd_clk (clk_core), .rd_rst_n (rd_rst_n), .rd_pop (rd_pop), .rd_valid (rd_valid), .rd_empty (rd_empty),
    .rd_data (rd_data)
  );

  int          errors = 0;
  int          pop_percent = 60;
  int          reads = 0;
  int          overflows = 0;
  logic [12:0] queue [$];

  // Scoreboard: every accepted write is read back once, in order; a clear
  // empties the FIFO and nothing written before it may appear afterwards.
  always @(posedge clk_adc) begin
    if (wr_rst_n && wr_en && !wr_overflow) queue.push_back(wr_data);
    if (wr_rst_n && wr_overflow) overflows++;
  end

  always @(negedge fifo_clear_n) queue.delete();

  always @(posedge clk_core) begin
    if (rd_rst_n && rd_valid && rd_pop) begin
      if (queue.size() == 0) begin
        $error("read %h from an empty scoreboard", rd_data);
        errors++;
      end else begin
        logic [12:0] expected;
        expected = queue.pop_front();
        if (rd_data != expected) begin
          $error("read %h, expected %h", rd_data, expected);
          errors++;
        end
      end
      reads++;
    end
  end

  always @(posedge clk_core) rd_pop <= ($urandom_range(99) < pop_percent);

  // Gray pointers change one bit at a time, and are zero while in reset
  logic [4:0] wr_gray_last = '0;
  logic [4:0] rd_gray_last = '0;
  always @(posedge clk_adc) begin
    if (!$onehot0(u_fifo.wr_gray ^ wr_gray_last) && wr_rst_n) begin
      $error("write pointer moved by more than one Gray bit");
      errors++;
    end
    if (!wr_rst_n && u_fifo.wr_gray != 0) begin
      $error("write pointer not cleared in reset");
      errors++;
    end
    wr_gray_last <= u_fifo.wr_gray;
  end
  always @(posedge clk_core) begin
    if (!$onehot0(u_fifo.rd_gray ^ rd_gray_last) && rd_rst_n) begin
      $error("read pointer moved by more than one Gray bit");
      errors++;
    end
    if (!rd_rst_n && (u_fifo.rd_gray != 0 || rd_valid)) begin
      $error("read side not cleared in reset");
      errors++;
    end
    rd_gray_last <= u_fifo.rd_gray;
  end

  // Writer: a counter, written on most ADC cycles
  always @(negedge clk_adc) begin
    wr_en <= ($urandom_range(99) < 90);
    if (wr_en) wr_data <= wr_data + 13'd1;
  end

  task automatic pulse_reset(input bit adc, input int length);
    @(negedge clk_core);
    if (adc) rst_adc_pin_n = 1'b0;
    else rst_core_pin_n = 1'b0;
    #(length);
    if (adc) rst_adc_pin_n = 1'b1;
    else rst_core_pin_n = 1'b1;
  endtask

  initial begin
    #100;
    rst_adc_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;

    // Traffic with the reader faster, then slower than the writer
    #20000;
    pop_percent = 10;
    #5000;
    pop_percent = 100;
    #3000;

    // Each reset alone, in mid-traffic, with writes and reads right after
    pop_percent = 30;
    #2000;
    pulse_reset(1'b1, 40);
    #3000;
    pulse_reset(1'b0, 37);
    #3000;
    pulse_reset(1'b1, 7);
    #3000;
    pulse_reset(1'b0, 3);
    #3000;
    pop_percent = 100;
    #3000;

    if (errors != 0 || reads < 1000 || overflows == 0) begin
      $error("FAIL: %0d errors, %0d reads, %0d overflows", errors, reads, overflows);
    end else begin
      $display("PASS: %0d words read in order, %0d lost writes flagged, Gray pointers clean", reads, overflows);
    end
    $finish;
  end

endmodule
