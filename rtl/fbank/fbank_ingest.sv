// Delay-line ingest: packs samples four at a time for the even and odd memories

module fbank_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        accept,
  input  logic [11:0] sample,
  input  logic        symbol_last,
  output logic [10:0] write_pointer,
  output logic        wr_req,
  output logic [8:0]  wr_group,
  output logic [23:0] wr_data_even,
  output logic [23:0] wr_data_odd
);

  logic [11:0] pack [4];

  // Write pointer and request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wr_req <= 1'b0;
      wr_group <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      wr_req <= 1'b0;
    end else begin
      wr_req <= 1'b0;
      if (accept) begin
        write_pointer <= write_pointer + 11'd1;
        // A symbol's last sample flushes its partial group, so the late half can read it at once
        if (write_pointer[1:0] == 2'd3 || symbol_last) begin
          wr_req <= 1'b1;
          wr_group <= write_pointer[10:2];
        end
      end
    end
  end

  // Pack register
  always_ff @(posedge clk) begin
    if (accept) begin
      pack[write_pointer[1:0]] <= sample;
    end
  end

  assign wr_data_even = {pack[1], pack[0]};
  assign wr_data_odd = {pack[3], pack[2]};

endmodule
