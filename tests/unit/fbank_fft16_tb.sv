// Unit test of the 16-point engine against the fixed-point model, with random stalls, empty frames
// and a reset in mid-frame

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

  // Frames and expected outputs from tests/unit/fbank_fft16_vectors.py, word n of frame f on
  // line 16 f + n, with the outputs in natural order
  logic [31:0] frame_words [16 * FRAMES];
  logic [31:0] expected_words [16 * FRAMES];
  logic [31:0] frames [FRAMES][16];
  logic [31:0] expected [FRAMES][16];
  logic        seen [FRAMES][16];
  int          errors = 0;
  int          outputs = 0;
  int          result_frame = 0;
  string       vectors;

  // Frames fed again for the reset test, after the checked ones
  logic        refeed = 1'b0;
  logic        reset_done = 1'b0;
  int          refeed_starts = 0;
  int          outputs_after_reset = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "ERROR: no +vectors=DIR");
    end
    frame_words[16 * FRAMES - 1] = 'x;
    expected_words[16 * FRAMES - 1] = 'x;
    $readmemh({vectors, "/in.hex"}, frame_words);
    $readmemh({vectors, "/out.hex"}, expected_words);
    if ($isunknown(frame_words[16 * FRAMES - 1]) || $isunknown(expected_words[16 * FRAMES - 1])) begin
      $fatal(1, "ERROR: vectors in %s hold fewer than %0d frames", vectors, FRAMES);
    end
    for (int f = 0; f < FRAMES; f++) begin
      for (int n = 0; n < 16; n++) begin
        frames[f][n] = frame_words[16 * f + n];
        expected[f][n] = expected_words[16 * f + n];
        seen[f][n] = 1'b0;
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
      in_real = ((frame_number < FRAMES) && sending) || refeed;
    end
    if (refeed) begin
      in_data = frames[0][phase];
    end else if (frame_real || (phase == 4'd0 && in_real)) begin
      in_data = frames[frame_number][input_index];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd0 && advance) begin
      sending <= ($urandom % 5 != 0);
    end
    if (refeed && advance && phase == 4'd0) begin
      refeed_starts <= refeed_starts + 1;
    end
    if (!refeed && advance && (frame_real && phase != 4'd0 || phase == 4'd0 && in_real)) begin
      if (input_index == 15) begin
        input_index <= 0;
        frame_number <= frame_number + 1;
      end else begin
        input_index <= input_index + 1;
      end
    end
    if (reset_done && out_valid) begin
      outputs_after_reset++;
    end
    if (advance && out_valid && result_frame < FRAMES) begin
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

    // Reset in mid-frame, with one whole frame and half of the next inside: the engine must
    // come out of reset empty, and no result may leave without a new frame
    @(negedge clk);
    refeed = 1'b1;
    wait (refeed_starts == 2 && phase == 4'd8);
    @(negedge clk);
    refeed = 1'b0;
    if (!holding) begin
      $error("engine not holding data before the reset test");
      errors++;
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
    if (holding) begin
      $error("engine holding data after reset");
      errors++;
    end
    repeat (100) @(posedge clk);
    if (outputs_after_reset != 0) begin
      $error("%0d results after reset without a frame", outputs_after_reset);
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
