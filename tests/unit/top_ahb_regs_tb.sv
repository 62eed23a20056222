// AHB-Lite register file: sizes, byte lanes, ERROR responses and commits
`timescale 1ns/1ps

module top_ahb_regs_tb;

  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         rx_en;
  logic [9:0]   loop_gains;
  logic         rx_active_core = 1'b0;
  logic         primed_core = 1'b0;
  logic         overrun_event = 1'b0;
  logic         overflow_event = 1'b0;
  logic         fe_update_event = 1'b0;
  logic [15:0]  fe_corr = 16'h1234;
  logic [15:0]  slip_count = 16'h0007;
  logic         bridge_start;
  logic         bridge_weight;
  logic [8:0]   bridge_addr;
  logic [191:0] bridge_data;
  logic         bridge_done;
  logic         bridge_fail;
  logic         core_ready = 1'b1;

  always #5 hclk = ~hclk;

  top_ahb_regs u_regs (.*);

  assign hready = hreadyout;

  // Bridge model: takes the word in the cycle after the start, as the
  // bridge's launch does at the earliest, and is done a few cycles later;
  // failure while the core is in reset
  int           bridge_countdown = -1;
  int           bridge_starts = 0;
  logic         bridge_busy = 1'b0;
  logic [191:0] last_data;
  logic [8:0]   last_addr;
  logic         last_weight;
  assign bridge_done = bridge_busy && core_ready && bridge_countdown == 0;
  assign bridge_fail = bridge_busy && !core_ready;

  always @(posedge hclk) begin
    if (bridge_start) begin
      bridge_busy <= 1'b1;
      bridge_countdown <= 6;
      bridge_starts++;
    end else if (bridge_done || bridge_fail) begin
      bridge_busy <= 1'b0;
    end else if (bridge_countdown > 0) begin
      bridge_countdown <= bridge_countdown - 1;
      if (bridge_countdown == 6) begin
        last_data <= bridge_data;
        last_addr <= bridge_addr;
        last_weight <= bridge_weight;
      end
    end
  end

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // One transfer, address phase then data phase, driven on the falling edge.
  // Returns the response and the read data; counts the data-phase cycles.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic error, output logic [31:0] rdata,
                          output int cycles);
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 1;
    error = 1'b0;
    while (!hreadyout) begin
      if (hresp) begin
        error = 1'b1;
        @(negedge hclk);
        check(hreadyout && hresp, "second ERROR cycle must have hreadyout and hresp high");
        rdata = hrdata;
        return;
      end
      cycles++;
      @(negedge hclk);
    end
    check(!hresp, "OKAY expected when hreadyout rises without a first ERROR cycle");
    rdata = hrdata;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                            input logic expect_error);
    logic error;
    logic [31:0] rdata;
    int cycles;
    transfer(1'b1, address, size, data, error, rdata, cycles);
    check(error == expect_error, $sformatf("write %h size %0d: error %0d", address, size, error));
  endtask

  task automatic read_word(input logic [15:0] address, input logic [2:0] size, input logic [31:0] expected,
                           input logic expect_error);
    logic error;
    logic [31:0] rdata;
    int cycles;
    transfer(1'b0, address, size, 32'd0, error, rdata, cycles);
    check(error == expect_error, $sformatf("read %h size %0d: error %0d", address, size, error));
    if (!expect_error) begin
      check(rdata == expected, $sformatf("read %h size %0d: %h, expected %h", address, size, rdata, expected));
      check(cycles == 1, $sformatf("read %h took %0d cycles", address, cycles));
    end
  endtask

  logic [31:0] value;
  logic [31:0] expected;
  int starts;

  initial begin
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = '0;
    repeat (3) @(negedge hclk);
    check(hreadyout && !hresp, "hreadyout high during reset");
    hresetn = 1'b1;

    // Reads of every size return the whole register
    for (int size = 0; size < 3; size++) begin
      for (int offset = 0; offset < 4; offset += (1 << size)) begin
        read_word(16'h0000 + 16'(offset), 3'(size), 32'h4952_5801, 1'b0);
      end
    end
    read_word(16'h000C, 3'd2, 32'h0000_0602, 1'b0);

    // Byte and halfword writes change only their lanes
    write_word(16'h0024, 32'hA1B2_C3D4, 3'd2, 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      write_word(16'h0024 + 16'(lane), 32'h5555_5555 + 32'(lane), 3'd0, 1'b0);
    end
    expected = 32'hA1B2_C3D4;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] word;
      word = 32'h5555_5555 + 32'(lane);
      expected[8*lane +: 8] = word[8*lane +: 8];
    end
    read_word(16'h0024, 3'd2, expected, 1'b0);
    write_word(16'h0042, 32'hCAFE_0000, 3'd1, 1'b0);
    write_word(16'h0040, 32'h0000_BEEF, 3'd1, 1'b0);
    read_word(16'h0040, 3'd2, 32'hCAFE_BEEF, 1'b0);
    write_word(16'h0005, 32'h0000_0100, 3'd0, 1'b0);
    read_word(16'h0004, 3'd2, 32'h0, 1'b0);
    write_word(16'h000D, 32'h0000_1F00, 3'd0, 1'b0);
    read_word(16'h000C, 3'd2, 32'h0000_1F02, 1'b0);
    write_word(16'h0031, 32'h0000_0100, 3'd0, 1'b0);
    read_word(16'h0030, 3'd2, 32'h0000_0100, 1'b0);
    write_word(16'h0030, 32'hFFFF_FFFF, 3'd2, 1'b0);
    read_word(16'h0030, 3'd2, 32'h0000_01FF, 1'b0);
    write_word(16'h0000, 32'hFFFF_FFFF, 3'd2, 1'b0);
    read_word(16'h0000, 3'd2, 32'h4952_5801, 1'b0);

    // Unmapped addresses and sizes above a word
    for (int i = 0; i < 7; i++) begin
      logic [15:0] address;
      address = (i == 0) ? 16'h0014 : (i == 1) ? 16'h001C : (i == 2) ? 16'h002C : (i == 3) ? 16'h0034
              : (i == 4) ? 16'h0058 : (i == 5) ? 16'h0100 : 16'hFFFC;
      write_word(address, 32'hFFFF_FFFF, 3'd2, 1'b1);
      read_word(address, 3'd2, 32'h0, 1'b1);
    end
    for (int size = 3; size < 8; size++) begin
      write_word(16'h0024, 32'h0, 3'(size), 1'b1);
      read_word(16'h0000, 3'(size), 32'h0, 1'b1);
    end
    read_word(16'h0024, 3'd2, expected, 1'b0);

    // Prototype commit: bus held until written, then the address increments
    write_word(16'h0020, 32'h0000_00FF, 3'd2, 1'b0);
    write_word(16'h0024, 32'h1111_2222, 3'd2, 1'b0);
    starts = bridge_starts;
    write_word(16'h002A, 32'h3333_0000, 3'd1, 1'b0);
    check(bridge_starts == starts + 1, "PROTO_HI write must start one transfer");
    check(!last_weight && last_addr == 9'h0FF && last_data[63:0] == 64'h3333_0000_1111_2222,
          $sformatf("prototype transfer %0d %h %h", last_weight, last_addr, last_data[63:0]));
    read_word(16'h0020, 3'd2, 32'h0000_0000, 1'b0);
    read_word(16'h0028, 3'd2, 32'h3333_0000, 1'b0);

    // Prototype commit refused while receive is enabled or still active
    write_word(16'h0004, 32'h1, 3'd2, 1'b0);
    starts = bridge_starts;
    write_word(16'h0028, 32'h4444_4444, 3'd2, 1'b1);
    write_word(16'h0004, 32'h0, 3'd2, 1'b0);
    rx_active_core = 1'b1;
    repeat (3) @(negedge hclk);
    write_word(16'h0028, 32'h4444_4444, 3'd2, 1'b1);
    check(bridge_starts == starts, "refused PROTO_HI must not start a transfer");
    read_word(16'h0028, 3'd2, 32'h3333_0000, 1'b0);
    read_word(16'h0008, 3'd2, 32'h0000_0003, 1'b0);
    rx_active_core = 1'b0;
    repeat (3) @(negedge hclk);

    // Weight commit of every size, with receive enabled
    write_word(16'h0004, 32'h1, 3'd2, 1'b0);
    write_word(16'h0030, 32'h0000_01FF, 3'd2, 1'b0);
    for (int word = 0; word < 5; word++) write_word(16'h0040 + 16'(4 * word), 32'h1000_0001 * (word + 1), 3'd2, 1'b0);
    starts = bridge_starts;
    write_word(16'h0057, 32'h9900_0000, 3'd0, 1'b0);
    check(bridge_starts == starts + 1, "WEIGHT_DATA5 byte write must commit");
    check(last_weight && last_addr == 9'h1FF && last_data[191:160] == 32'h9900_0000
          && last_data[31:0] == 32'h1000_0001, "weight transfer data");
    read_word(16'h0030, 3'd2, 32'h0, 1'b0);

    // ERROR while the core is not ready, before and during the transfer
    core_ready = 1'b0;
    starts = bridge_starts;
    write_word(16'h0054, 32'h1, 3'd2, 1'b1);
    write_word(16'h002A, 32'h1, 3'd1, 1'b1);
    check(bridge_starts == starts, "no transfer while the core is not ready");
    core_ready = 1'b1;
    fork
      write_word(16'h0054, 32'h2, 3'd2, 1'b1);
      begin
        repeat (3) @(negedge hclk);
        core_ready = 1'b0;
      end
    join
    core_ready = 1'b1;
    read_word(16'h0030, 3'd2, 32'h0, 1'b0);

    // Sticky status: set by events, cleared by writing one, an event wins
    @(negedge hclk);
    overrun_event = 1'b1;
    overflow_event = 1'b1;
    @(negedge hclk);
    overrun_event = 1'b0;
    overflow_event = 1'b0;
    read_word(16'h0008, 3'd2, 32'h0000_000E, 1'b0);
    write_word(16'h0008, 32'h0000_0004, 3'd2, 1'b0);
    read_word(16'h0008, 3'd2, 32'h0000_000A, 1'b0);
    fork
      write_word(16'h0008, 32'h0000_0008, 3'd2, 1'b0);
      begin
        @(negedge hclk);
        @(negedge hclk);
        overflow_event = 1'b1;
        @(negedge hclk);
        overflow_event = 1'b0;
      end
    join
    read_word(16'h0008, 3'd2, 32'h0000_000A, 1'b0);

    // Correction readback follows the update event
    @(negedge hclk);
    fe_update_event = 1'b1;
    @(negedge hclk);
    fe_update_event = 1'b0;
    read_word(16'h0010, 3'd1, 32'h0007_1234, 1'b0);

    // A write followed at once by a read of the same register
    @(negedge hclk);
    hsel = 1'b1; htrans = 2'b10; hwrite = 1'b1; haddr = 16'h0024; hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'h7654_3210;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0; htrans = 2'b00;
    check(hrdata == 32'h7654_3210, $sformatf("read after write: %h", hrdata));

    // Reset: transfers ignored with hreadyout high
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b1; htrans = 2'b10; hwrite = 1'b1; haddr = 16'h0004; hwdata = 32'h1;
    repeat (2) @(negedge hclk);
    check(hreadyout && !hresp && !rx_en, "reset state");
    hsel = 1'b0; htrans = 2'b00;
    hresetn = 1'b1;
    read_word(16'h0004, 3'd2, 32'h0, 1'b0);

    if (errors == 0) $display("PASS: register file checks");
    else $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
