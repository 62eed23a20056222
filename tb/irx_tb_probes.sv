// Checks of irx_tb on signals inside the design
//
// A second top beside irx_tb, which reports through the bench's own fail().
// The sign-off's runs drive the design through its ports only, so this
// module runs in the project's own runs of the bench on RTL.

`timescale 1ns/1ps

module irx_tb_probes;

  // Sample FIFO sides: each changes only at an edge of its own clock while
  // its own reset pin is high. A change at any other time is a clear that
  // came in from the other domain.
  real core_edge_ns;
  real adc_edge_ns;

  initial begin
    core_edge_ns = -1.0;
    adc_edge_ns = -1.0;
  end

  always @(posedge irx_tb.clk_core)
    core_edge_ns = $realtime;

  always @(posedge irx_tb.clk_adc)
    adc_edge_ns = $realtime;

  wire [51:0] read_side = {
    irx_tb.dut.u_fifo0.rd_bin, irx_tb.dut.u_fifo0.rd_gray, irx_tb.dut.u_fifo0.rd_valid, irx_tb.dut.u_fifo0.rd_empty,
    irx_tb.dut.u_fifo1.rd_bin, irx_tb.dut.u_fifo1.rd_gray, irx_tb.dut.u_fifo1.rd_valid, irx_tb.dut.u_fifo1.rd_empty,
    irx_tb.dut.u_fifo2.rd_bin, irx_tb.dut.u_fifo2.rd_gray, irx_tb.dut.u_fifo2.rd_valid, irx_tb.dut.u_fifo2.rd_empty,
    irx_tb.dut.u_fifo3.rd_bin, irx_tb.dut.u_fifo3.rd_gray, irx_tb.dut.u_fifo3.rd_valid, irx_tb.dut.u_fifo3.rd_empty,
    irx_tb.dut.smp_valid, irx_tb.dut.fifo_pop, irx_tb.dut.run, irx_tb.dut.u_ctrl.input_break
  };

  wire [40:0] write_side = {
    irx_tb.dut.u_fifo0.wr_bin, irx_tb.dut.u_fifo0.wr_gray,
    irx_tb.dut.u_fifo1.wr_bin, irx_tb.dut.u_fifo1.wr_gray,
    irx_tb.dut.u_fifo2.wr_bin, irx_tb.dut.u_fifo2.wr_gray,
    irx_tb.dut.u_fifo3.wr_bin, irx_tb.dut.u_fifo3.wr_gray,
    irx_tb.dut.u_capture.write_active
  };

  always @(read_side) begin
    if (irx_tb.armed && irx_tb.rst_core_n && $realtime != core_edge_ns)
      irx_tb.fail($sformatf("FIFO read side changed %0.3f ns after a clk_core edge, with rst_core_n high",
                            $realtime - core_edge_ns));
  end

  always @(write_side) begin
    if (irx_tb.armed && irx_tb.rst_adc_n && $realtime != adc_edge_ns)
      irx_tb.fail($sformatf("FIFO write side changed %0.3f ns after a clk_adc edge, with rst_adc_n high",
                            $realtime - adc_edge_ns));
  end

  // Root clock gate of clk_core: closed only with the outputs low, and closed
  // within 16 cycles once the bench expects no output, which it does after a
  // drain or with receive disabled, unless a memory transfer holds it open
  wire gate_enable = irx_tb.dut.u_ctrl.gate_enable;
  wire transfer_pending = irx_tb.dut.transfer_pending;
  int  quiet_cycles;

  initial
    quiet_cycles = 0;

  always @(posedge irx_tb.clk_core) begin
    if (irx_tb.armed && irx_tb.rst_core_n) begin
      if (!gate_enable) begin
        irx_tb.check(!irx_tb.sv_valid, "sv_valid high while the root clock gate is closed");
        irx_tb.check(!irx_tb.fe_corr_valid, "fe_corr_valid high while the root clock gate is closed");
      end
      if (irx_tb.expect_quiet && gate_enable && !transfer_pending) begin
        quiet_cycles++;
        if (quiet_cycles == 16)
          irx_tb.fail("root clock gate still enabled 16 clk_core cycles into a spell without output");
      end else begin
        quiet_cycles = 0;
      end
    end
  end

endmodule
