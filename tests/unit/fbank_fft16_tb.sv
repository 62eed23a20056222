// Unit test of the 16-point engine against a direct sum, with random stalls and empty frames

module fbank_fft16_tb;

  localparam int FRAMES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance;
  logic        in_real;
  logic [31:0] in_data;
  logic [3:0]  phase;
  logic        frame_real;
  logic        holding;
  logic        out_valid;
  logic [3:0]  out_index;
  logic [31:0] out_data;

  fbank_fft16 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .advance    (advance),
    .in_real    (in_real),
    .in_data    (in_data),
    .phase      (phase),
    .frame_real (frame_real),
    .holding    (holding),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_data   (out_data)
  );

  always #5 clk = ~clk;

  longint root_re [16] = '{32768, 30274, 23170, 12540, 0, -12540, -23170, -30274,
                           -32768, -30274, -23170, -12540, 0, 12540, 23170, 30274};
  longint root_im [16] = '{0, -12540, -23170, -30274, -32768, -30274, -23170, -12540,
                           0, 12540, 23170, 30274, 32768, 30274, 23170, 12540};

  logic [31:0] frames [FRAMES][16];
  logic [31:0] expected [FRAMES][16];
  logic        seen [FRAMES][16];
  int          errors = 0;
  int          outputs = 0;
  int          result_frame = 0;

  function automatic logic [15:0] round_saturate(input longint value);
    longint shifted;
    shifted = (value + 65536) >>> 17;
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  function automatic logic [15:0] pick(input int choice);
    case (choice % 4)
      0: return 16'h8000;
      1: return 16'h7fff;
      default: return 16'($urandom);
    endcase
  endfunction

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      for (int n = 0; n < 16; n++) begin
        if (f < 8) begin
          frames[f][n] = {pick($urandom), pick($urandom)};
        end else begin
          frames[f][n] = $urandom;
        end
        seen[f][n] = 1'b0;
      end
      for (int k = 0; k < 16; k++) begin
        longint sum_re;
        longint sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int n = 0; n < 16; n++) begin
          longint ar;
          longint ai;
          ar = longint'($signed(frames[f][n][15:0]));
          ai = longint'($signed(frames[f][n][31:16]));
          sum_re += ar * root_re[(n * k) % 16] - ai * root_im[(n * k) % 16];
          sum_im += ar * root_im[(n * k) % 16] + ai * root_re[(n * k) % 16];
        end
        expected[f][k] = {round_saturate(sum_im), round_saturate(sum_re)};
      end
    end
  end

  // Stimulus: frames with random gaps between advances, empty frames between some real ones
  int frame_number = 0;
  int input_index = 0;
  logic sending;
  logic advance_draw = 1'b0;

  // A new draw each cycle, between the clock edges: a draw inside the
  // combinational block would be taken only when its inputs change, and the
  // engine would wait for ever after a draw of no advance
  always @(negedge clk) begin
    advance_draw <= ($urandom % 4 != 0);
  end

  always_comb begin
    advance = 1'b0;
    in_real = 1'b0;
    in_data = '0;
    if (rst_n && advance_draw) begin
      advance = 1'b1;
    end
    if (phase == 4'd0) begin
      in_real = (frame_number < FRAMES) && sending;
    end
    if (frame_real || (phase == 4'd0 && in_real)) begin
      in_data = frames[frame_number][input_index];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd0 && advance) begin
      sending <= ($urandom % 5 != 0);
    end
    if (advance && (frame_real && phase != 4'd0 || phase == 4'd0 && in_real)) begin
      if (input_index == 15) begin
        input_index <= 0;
        frame_number <= frame_number + 1;
      end else begin
        input_index <= input_index + 1;
      end
    end
    if (advance && out_valid) begin
      // Results leave in frame order, index 15 last
      int f;
      f = result_frame;
      if (out_index == 4'd15) begin
        result_frame <= result_frame + 1;
      end
      outputs++;
      if (seen[f][out_index]) begin
        $error("frame %0d output %0d repeated", f, out_index);
        errors++;
      end
      seen[f][out_index] <= 1'b1;
      if (out_data !== expected[f][out_index]) begin
        $error("frame %0d k %0d: got %08h expected %08h", f, out_index, out_data, expected[f][out_index]);
        errors++;
      end
    end
  end

  initial begin
    sending = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (frame_number == FRAMES);
    repeat (200) @(posedge clk);
    if (outputs != 16 * FRAMES) begin
      $error("%0d outputs, expected %0d", outputs, 16 * FRAMES);
      errors++;
    end
    if (holding) begin
      $error("engine still holding data");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fbank_fft16_tb: %0d frames", FRAMES);
    end else begin
      $display("FAIL fbank_fft16_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
