// Dumps the design under test over a window given in ns, then ends the run

`timescale 1ns/1ps

`ifndef ACTIVITY_SCOPE
`define ACTIVITY_SCOPE irx_tb.dut
`endif

module activity_window;

  real   from_ns;
  real   to_ns;
  string file;
  logic  dumping;

  initial begin
    dumping = 1'b0;
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_file=%s", file)) begin
      $display("ACTIVITY FAIL: +activity_from_ns, +activity_to_ns and +activity_file are needed");
      $finish;
    end else begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, `ACTIVITY_SCOPE);
      dumping = 1'b1;
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

  // The bench may end first, a fraction of a ns after the last whole ns
  final begin
    if (dumping)
      $display("ACTIVITY window %0.3f ns to %0.3f ns", from_ns, $realtime);
  end

endmodule
