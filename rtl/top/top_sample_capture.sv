// ADC sample capture and FIFO write enable
//
// Samples and the acquisition mark are registered at the pins. Writing starts
// at the first mark after receive is enabled or after a FIFO clear, and stops
// as soon as the synchronized receive enable falls, since the front end marks
// only the first symbol of an acquisition and no later mark need come.

module top_sample_capture (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        fifo_clear,

  input  logic [11:0] adc_ln,
  input  logic [11:0] adc_lpe,
  input  logic [11:0] adc_npe,
  input  logic [11:0] adc_cm,
  input  logic        adc_sym_start,

  input  logic        rx_en,

  output logic        wr_en,
  output logic [12:0] wr_data [4],
  output logic        write_active
);

  logic [11:0] sample [4];
  logic        sym_start;
  logic        rx_en_adc;

  // Pin registers
  always_ff @(posedge clk_adc) begin
    sample[0] <= adc_ln;
    sample[1] <= adc_lpe;
    sample[2] <= adc_npe;
    sample[3] <= adc_cm;
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sym_start <= 1'b0;
    end else begin
      sym_start <= adc_sym_start;
    end
  end

  irx_sync u_rx_en_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (rx_en),
    .q     (rx_en_adc)
  );

  // Write window
  assign wr_en = rx_en_adc & (sym_start | write_active);

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_active <= 1'b0;
    end else if (fifo_clear) begin
      write_active <= 1'b0;
    end else begin
      write_active <= wr_en;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_word
    assign wr_data[port] = {sym_start, sample[port]};
  end

endmodule
