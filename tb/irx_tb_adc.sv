// Sample driver of the testbench

`timescale 1ns/1ps

module irx_tb_adc (
  input  logic        clk_adc,
  output logic [11:0] adc_ln,
  output logic [11:0] adc_lpe,
  output logic [11:0] adc_npe,
  output logic [11:0] adc_cm,
  output logic        adc_sym_start
);

  localparam real DRIVE_DELAY = 2.0;
  localparam int MAX_LINES = 32768;

  // One line a clk_adc cycle: {sym_start, cm, npe, lpe, ln}
  logic [48:0] lines [MAX_LINES];
  int          line_count;

  // Line to drive next, and the line on the ports at the coming edge (-1: none)
  int   next_line;
  int   port_line;
  logic playing;
  int   edges;

  // When set, only the first mark of each play reaches adc_sym_start, as
  // from a front end that marks an acquisition once
  logic first_mark_only;
  logic mark_sent;

  // line_count is set by the case loader at time 0, so it is not cleared here
  initial begin
    next_line = 0;
    port_line = -1;
    playing = 1'b0;
    edges = 0;
    first_mark_only = 1'b1;
    mark_sent = 1'b0;
    adc_ln = '0;
    adc_lpe = '0;
    adc_npe = '0;
    adc_cm = '0;
    adc_sym_start = 1'b0;
  end

  // Lines are driven just after an edge and taken at the next one
  always @(posedge clk_adc) begin
    edges <= edges + 1;
    #(DRIVE_DELAY);
    if (playing && next_line < line_count) begin
      {adc_sym_start, adc_cm, adc_npe, adc_lpe, adc_ln} = lines[next_line];
      if (first_mark_only && mark_sent)
        adc_sym_start = 1'b0;
      if (adc_sym_start)
        mark_sent = 1'b1;
      port_line = next_line;
      next_line++;
    end else begin
      adc_sym_start = 1'b0;
      adc_ln = '0;
      adc_lpe = '0;
      adc_npe = '0;
      adc_cm = '0;
      port_line = -1;
    end
  end

  function automatic void play(input int first_line);
    next_line = first_line;
    mark_sent = 1'b0;
    playing = 1'b1;
  endfunction

  function automatic void stop();
    playing = 1'b0;
  endfunction

endmodule
