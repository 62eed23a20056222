// AHB-Lite master of the testbench

`timescale 1ns/1ps

module irx_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata
);

  localparam real DRIVE_DELAY = 1.0;
  localparam int MAX_OPS = 4096;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Transfer list, filled by the caller and run back to back
  int          op_count;
  logic        op_write [MAX_OPS];
  logic [15:0] op_addr [MAX_OPS];
  logic [2:0]  op_size [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  logic        op_error [MAX_OPS];
  int          op_waits [MAX_OPS];
  real         op_done_ns [MAX_OPS];

  // Set when a response broke the protocol (text in violation_text)
  int    violations;
  string violation_text;
  int    hclk_cycles;

  initial begin
    op_count = 0;
    violations = 0;
    violation_text = "";
    hclk_cycles = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(posedge hclk) hclk_cycles <= hclk_cycles + 1;

  function automatic void clear();
    op_count = 0;
  endfunction

  function automatic void add(input logic write, input logic [15:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_size[op_count] = size;
    op_wdata[op_count] = wdata;
    op_rdata[op_count] = '0;
    op_error[op_count] = 1'b0;
    op_waits[op_count] = 0;
    op_done_ns[op_count] = 0.0;
    op_count++;
  endfunction

  function automatic void violation(input string text);
    violations++;
    if (violation_text == "")
      violation_text = $sformatf("%s at %0.3f ns (hclk cycle %0d)", text, $realtime, hclk_cycles);
  endfunction

  task automatic drive_address(input int index);
    if (index < 0) begin
      hsel = 1'b0;
      htrans = IDLE;
    end else begin
      hsel = 1'b1;
      htrans = NONSEQ;
      haddr = op_addr[index];
      hwrite = op_write[index];
      hsize = op_size[index];
    end
  endtask

  // Runs the list with pipelined address and data phases. After the first
  // cycle of an ERROR the next address phase is cancelled (IDLE) and issued
  // again once the ERROR has ended.
  task automatic run();
    int next_op;
    int address_op;
    int data_op;
    int done;
    logic error_seen;

    next_op = 0;
    address_op = -1;
    data_op = -1;
    done = 0;
    error_seen = 1'b0;
    if (op_count == 0)
      return;

    @(posedge hclk);
    #(DRIVE_DELAY);
    address_op = next_op;
    next_op++;
    drive_address(address_op);

    while (done < op_count) begin
      logic moved;
      logic cancel;

      @(posedge hclk);
      moved = 1'b0;
      cancel = 1'b0;

      // A bus reset abandons the rest of the list
      if (!hresetn) begin
        break;
      end

      // Data phase
      if (data_op >= 0) begin
        if (!hreadyout) begin
          op_waits[data_op]++;
          if (hresp) begin
            if (error_seen)
              violation("ERROR first cycle repeated");
            error_seen = 1'b1;
            cancel = 1'b1;
          end else if (error_seen) begin
            violation("HRESP fell inside an ERROR response");
          end
        end else begin
          op_error[data_op] = hresp;
          op_rdata[data_op] = hrdata;
          op_done_ns[data_op] = $realtime;
          if (hresp && !error_seen)
            violation("single-cycle ERROR response");
          if (!hresp && error_seen)
            violation("ERROR response ended with OKAY");
          error_seen = 1'b0;
          data_op = -1;
          done++;
        end
      end else if (hresp && hready) begin
        violation("HRESP high outside a data phase");
      end

      // Address phase
      if (hready && data_op < 0 && address_op >= 0) begin
        data_op = address_op;
        address_op = -1;
        moved = 1'b1;
      end

      #(DRIVE_DELAY);
      if (moved) begin
        if (op_write[data_op])
          hwdata = op_wdata[data_op];
        if (next_op < op_count) begin
          address_op = next_op;
          next_op++;
        end
        drive_address(address_op);
      end else if (cancel && address_op >= 0) begin
        next_op = address_op;
        address_op = -1;
        drive_address(-1);
      end else if (data_op < 0 && address_op < 0 && next_op < op_count) begin
        address_op = next_op;
        next_op++;
        drive_address(address_op);
      end
    end
    #(DRIVE_DELAY);
    drive_address(-1);
  endtask

  // The list runs in this module's own process, so callers stay small
  logic request;

  initial begin
    request = 1'b0;
    forever begin
      wait (request);
      run();
      request = 1'b0;
    end
  end

  task automatic execute();
    request = 1'b1;
    wait (!request);
  endtask

  // Single transfers
  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic error);
    clear();
    add(1'b1, addr, 3'd2, data);
    execute();
    error = op_error[0];
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic error);
    clear();
    add(1'b0, addr, 3'd2, '0);
    execute();
    data = op_rdata[0];
    error = op_error[0];
  endtask

endmodule
