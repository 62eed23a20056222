// hresetn across prototype and weight commits, with receive idle
`timescale 1ns/1ps

module top_bridge_hreset_tb;

  localparam int OFFSET_MAX_PS = 100_000;
  localparam int WIDTH_MIN_PS = 12_000;
  localparam int WIDTH_MAX_PS = 60_000;
  localparam int GAP_MAX = 2;
  localparam int IDLE_MAX_NS = 200;
  localparam int RETRIES = 8;
  localparam int READY_POLLS = 50;
  localparam real DRIVE_DELAY = 1.0;

  // Longest data phase allowed, above the 3.7 us of a weight commit that
  // waits for its subband's read
  localparam int WAIT_LIMIT = 400;

  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] PROTO_ADDR = 16'h020;
  localparam logic [15:0] PROTO_LO = 16'h024;
  localparam logic [15:0] PROTO_HI = 16'h028;
  localparam logic [15:0] WEIGHT_SUBBAND = 16'h030;
  localparam logic [15:0] WEIGHT_DATA0 = 16'h040;
  localparam logic [15:0] WEIGHT_DATA5 = 16'h054;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic hresetn = 1'b1;

  logic [15:0] fe_corr;
  logic        fe_corr_valid;
  logic        sv_valid;
  logic [15:0] sv_data;
  logic [8:0]  sv_subband;
  logic        sv_last;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [25:0] scan_out;

  initial begin
    #1.3;
    forever #4.1665 clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #8.0 clk_adc = ~clk_adc;
  end

  initial begin
    #0.7;
    forever #5.0 hclk = ~hclk;
  end

  assign hready = hreadyout;

  irx_top dut (
    .adc_ln        (12'd0),
    .adc_lpe       (12'd0),
    .adc_npe       (12'd0),
    .adc_cm        (12'd0),
    .adc_sym_start (1'b0),
    .fe_corr       (fe_corr),
    .fe_corr_valid (fe_corr_valid),
    .sv_valid      (sv_valid),
    .sv_data       (sv_data),
    .sv_subband    (sv_subband),
    .sv_last       (sv_last),
    .sv_ready      (1'b1),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  irx_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata)
  );

  int errors = 0;

  string round_name = "start";

  function automatic void fail(input string text);
    if (errors < 10)
      $display("ERROR at %0.3f ns, %s: %s", $realtime, round_name, text);
    errors++;
  endfunction

  // Memory writes, by target: partitions 0 to 3 at their configuration
  // port, then weight memories 0 to 2 (offsets k-1, k, k+1)
  logic [8:0]  write_address [7][$];
  logic [63:0] write_word [7][$];
  realtime     write_time [7][$];
  bit          offered [logic [76:0]];

  function automatic string target_name(input int target);
    return target < 4 ? $sformatf("u_fbank%0d", target) : $sformatf("weight memory %0d", target - 4);
  endfunction

  function automatic void offer(input logic weight, input logic [8:0] address, input logic [191:0] word);
    if (weight)
      for (int target = 4; target < 7; target++)
        offered[{4'(target), address, word[64 * (target - 4) +: 64]}] = 1'b1;
    else
      for (int target = 0; target < 4; target++)
        offered[{4'(target), address, word[63:0]}] = 1'b1;
  endfunction

  // A write of a word that no commit carried is a fault as well
  function automatic void note_write(input int target, input logic [8:0] address, input logic [63:0] word);
    write_address[target].push_back(address);
    write_word[target].push_back(word);
    write_time[target].push_back($realtime);
    if (!offered.exists({4'(target), address, word}))
      fail($sformatf("%s wrote word %0d = %016h, which no commit carried", target_name(target), address, word));
  endfunction

  always @(posedge dut.u_fbank0.clk_core)
    if (dut.u_fbank0.cfg_valid && dut.u_fbank0.cfg_ready)
      note_write(0, {1'b0, dut.u_fbank0.cfg_addr}, dut.u_fbank0.cfg_data);

  always @(posedge dut.u_fbank1.clk_core)
    if (dut.u_fbank1.cfg_valid && dut.u_fbank1.cfg_ready)
      note_write(1, {1'b0, dut.u_fbank1.cfg_addr}, dut.u_fbank1.cfg_data);

  always @(posedge dut.u_fbank2.clk_core)
    if (dut.u_fbank2.cfg_valid && dut.u_fbank2.cfg_ready)
      note_write(2, {1'b0, dut.u_fbank2.cfg_addr}, dut.u_fbank2.cfg_data);

  always @(posedge dut.u_fbank3.clk_core)
    if (dut.u_fbank3.cfg_valid && dut.u_fbank3.cfg_ready)
      note_write(3, {1'b0, dut.u_fbank3.cfg_addr}, dut.u_fbank3.cfg_data);

  always @(posedge dut.u_comb.g_wmem[0].u_wmem.clk)
    if (dut.u_comb.g_wmem[0].u_wmem.ce && dut.u_comb.g_wmem[0].u_wmem.we)
      note_write(4, dut.u_comb.g_wmem[0].u_wmem.addr, dut.u_comb.g_wmem[0].u_wmem.wdata);

  always @(posedge dut.u_comb.g_wmem[1].u_wmem.clk)
    if (dut.u_comb.g_wmem[1].u_wmem.ce && dut.u_comb.g_wmem[1].u_wmem.we)
      note_write(5, dut.u_comb.g_wmem[1].u_wmem.addr, dut.u_comb.g_wmem[1].u_wmem.wdata);

  always @(posedge dut.u_comb.g_wmem[2].u_wmem.clk)
    if (dut.u_comb.g_wmem[2].u_wmem.ce && dut.u_comb.g_wmem[2].u_wmem.we)
      note_write(6, dut.u_comb.g_wmem[2].u_wmem.addr, dut.u_comb.g_wmem[2].u_wmem.wdata);

  // True when every target of the commit wrote its word after the address
  // phase
  function automatic logic written(input logic weight, input logic [8:0] address, input logic [191:0] word,
                                   input realtime after);
    int first;
    int last;
    first = weight ? 4 : 0;
    last = weight ? 6 : 3;
    for (int target = first; target <= last; target++) begin
      logic [63:0] part;
      logic        found;
      part = weight ? word[64 * (target - 4) +: 64] : word[63:0];
      found = 1'b0;
      for (int entry = write_time[target].size() - 1; entry >= 0; entry--) begin
        if (write_time[target][entry] <= after)
          break;
        if (write_address[target][entry] == address && write_word[target][entry] === part)
          found = 1'b1;
      end
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Bus monitor with the registers that a commit takes its word from. A
  // transfer's write is checked when it ends with OKAY.
  logic         data_phase = 1'b0;
  logic [15:0]  data_haddr;
  logic         data_hwrite;
  realtime      address_time;
  int           data_waits;
  logic [7:0]   proto_address = '0;
  logic [31:0]  proto_low = '0;
  logic [8:0]   weight_subband = '0;
  logic [191:0] weight_staging = '0;
  int           commits_okay = 0;
  int           commits_error = 0;
  int           commits_cut = 0;
  int           longest_wait = 0;
  int           unwritten [2] = '{0, 0};

  function automatic logic is_commit(input logic [15:0] address);
    return address == PROTO_HI || address == WEIGHT_DATA5;
  endfunction

  task automatic transfer_end();
    logic [191:0] word;

    if (hresp) begin
      if (data_hwrite && is_commit(data_haddr))
        commits_error++;
    end else if (data_hwrite) begin
      case (data_haddr)
        PROTO_ADDR: proto_address = hwdata[7:0];
        PROTO_LO: proto_low = hwdata;
        PROTO_HI: begin
          commits_okay++;
          word = {128'd0, hwdata, proto_low};
          if (!written(1'b0, {1'b0, proto_address}, word, address_time)) begin
            unwritten[0]++;
            fail($sformatf("PROTO_HI of word %0d = %016h (address phase at %0.3f ns) ended OKAY, not written",
                           proto_address, word[63:0], address_time));
          end
          proto_address++;
        end
        WEIGHT_SUBBAND: weight_subband = hwdata[8:0];
        default: begin
          if (data_haddr >= WEIGHT_DATA0 && data_haddr <= WEIGHT_DATA5)
            weight_staging[8 * (data_haddr - WEIGHT_DATA0) +: 32] = hwdata;
          if (data_haddr == WEIGHT_DATA5) begin
            commits_okay++;
            if (!written(1'b1, weight_subband, weight_staging, address_time)) begin
              unwritten[1]++;
              fail($sformatf("WEIGHT_DATA5 of subband %0d (address phase at %0.3f ns) ended OKAY, not written",
                             weight_subband, address_time));
            end
            weight_subband++;
          end
        end
      endcase
    end
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_phase && data_hwrite && is_commit(data_haddr))
        commits_cut++;
      data_phase = 1'b0;
      proto_address = '0;
      proto_low = '0;
      weight_subband = '0;
      weight_staging = '0;
    end else begin
      if (data_phase) begin
        if (hreadyout) begin
          data_phase = 1'b0;
          transfer_end();
        end else begin
          data_waits++;
          longest_wait = data_waits > longest_wait ? data_waits : longest_wait;
          if (data_waits > WAIT_LIMIT) begin
            $display("FAIL: transfer to %03h (address phase at %0.3f ns) still waits after %0d hclk cycles",
                     data_haddr, address_time, WAIT_LIMIT);
            $finish;
          end
        end
      end
      if (hsel && htrans[1] && hready) begin
        data_phase = 1'b1;
        data_haddr = haddr;
        data_hwrite = hwrite;
        address_time = $realtime;
        data_waits = 0;
      end
    end
  end

  // Bus reset, armed for the next commit's address phase. It is released
  // just after an hclk edge, as the other AHB inputs change, and releasing
  // rises half a cycle before that edge so that the next list can have its
  // address phase on the first edge after the release.
  logic reset_armed = 1'b0;
  logic releasing = 1'b0;
  int   offset_ps;
  int   width_ps;

  initial begin
    forever begin
      realtime asserted_at;

      @(posedge hclk);
      if (reset_armed && hresetn && hsel && htrans[1] && hready && hwrite && is_commit(haddr)) begin
        reset_armed = 1'b0;
        #(offset_ps * 1ps);
        hresetn = 1'b0;
        asserted_at = $realtime;
        do
          @(negedge hclk);
        while ($realtime + 5.0 + DRIVE_DELAY < asserted_at + width_ps * 1ps);
        releasing = 1'b1;
        @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    end
  end

  // Register access
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      reg_read(STATUS, status);
      if (status[1])
        return;
    end
    fail("STATUS.CORE_READY still 0");
  endtask

  // Commit lists; the commit is the last transfer of each
  function automatic void add_commit(input logic weight, input logic [8:0] address, input logic [191:0] word);
    offer(weight, address, word);
    if (weight) begin
      ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, {23'd0, address});
      for (int part = 0; part < 6; part++)
        ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * part), 3'd2, word[32 * part +: 32]);
    end else begin
      ahb.add(1'b1, PROTO_ADDR, 3'd2, {24'd0, address[7:0]});
      ahb.add(1'b1, PROTO_LO, 3'd2, word[31:0]);
      ahb.add(1'b1, PROTO_HI, 3'd2, word[63:32]);
    end
  endfunction

  // Repeats a commit that ended with ERROR, as firmware does
  task automatic repeat_commit(input logic weight, input logic [8:0] address, input logic [191:0] word);
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      ahb.clear();
      add_commit(weight, address, word);
      ahb.execute();
      if (!ahb.op_error[ahb.op_count - 1])
        return;
    end
    fail($sformatf("%s commit to %0d answered ERROR %0d times", weight ? "weight" : "prototype", address, RETRIES));
  endtask

  // One round: the first commit meets hresetn, and right after the release
  // firmware commits a second word and then repeats the first
  task automatic round(input int number, input logic weight);
    logic [8:0]   first_address;
    logic [8:0]   second_address;
    logic [191:0] first_word;
    logic [191:0] second_word;
    int           length;
    int           gap;

    first_address = weight ? 9'($urandom_range(511)) : 9'($urandom_range(255));
    second_address = first_address + 9'($urandom_range(weight ? 510 : 254, 1));
    if (!weight)
      second_address[8] = 1'b0;
    for (int part = 0; part < 6; part++) begin
      first_word[32 * part +: 32] = $urandom;
      second_word[32 * part +: 32] = $urandom;
    end
    offset_ps = $urandom_range(OFFSET_MAX_PS, 1);
    width_ps = $urandom_range(WIDTH_MAX_PS, WIDTH_MIN_PS);
    gap = $urandom_range(GAP_MAX);
    round_name = $sformatf("round %0d, hresetn %0.3f ns after the address phase for %0.3f ns and next list %0d cycles after the release",
                           number, offset_ps / 1000.0, width_ps / 1000.0, gap);

    releasing = 1'b0;
    reset_armed = 1'b1;
    ahb.clear();
    add_commit(weight, first_address, first_word);
    ahb.execute();
    wait (releasing);
    repeat (gap) @(posedge hclk);

    ahb.clear();
    add_commit(weight, second_address, second_word);
    length = ahb.op_count;
    add_commit(weight, first_address, first_word);
    ahb.execute();
    if (ahb.op_error[length - 1])
      repeat_commit(weight, second_address, second_word);
    if (ahb.op_error[2 * length - 1])
      repeat_commit(weight, first_address, first_word);
    for (int op = 0; op < 2 * length; op++)
      if (ahb.op_error[op] && op != length - 1 && op != 2 * length - 1)
        fail($sformatf("register write %0d after the release answered ERROR", op));
  endtask

  int rounds = 1000;

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));

    // Resets held high first, so that the synchronizers see an edge, and
    // the design's assertions on from the reset
    $assertoff;
    repeat (4) @(posedge clk_adc);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk_adc);
    $asserton;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge hclk);
    wait_core_ready();

    // Prototype and weight rounds in turn, with the bus idle for a while
    // between them so that the core's clock gate closes
    for (int number = 0; number < rounds; number++) begin
      round(number, number % 2 == 1);
      #(1.0 * $urandom_range(IDLE_MAX_NS));
    end

    $display("%0d rounds, hresetn %0.0f to %0.0f ns after the commit's address phase for %0.0f to %0.0f ns",
             rounds, 0.0, OFFSET_MAX_PS / 1000.0, WIDTH_MIN_PS / 1000.0, WIDTH_MAX_PS / 1000.0);
    $display("%0d commits ended OKAY, %0d ERROR and %0d were cut by hresetn; longest data phase %0d hclk cycles",
             commits_okay, commits_error, commits_cut, longest_wait + 1);
    $display("%0d prototype and %0d weight commits ended OKAY without their write",
             unwritten[0], unwritten[1]);
    if (ahb.violations != 0)
      fail($sformatf("AHB response: %s", ahb.violation_text));
    if (errors == 0)
      $display("PASS: every commit that ended OKAY after hresetn was written after its address phase");
    else
      $display("FAIL: %0d errors in %0d rounds", errors, rounds);
    $finish;
  end

  initial begin
    #1;
    #(rounds * 5us + 1ms);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
