// Test vectors of the fixed-point model (included in irx_tb)

  localparam int MAX_RECORDS = 64;
  localparam int PRIMING = 3;

  // Case contents
  string        case_dir;
  logic [31:0]  params [8];
  logic [63:0]  proto [256];
  logic [191:0] weights_case [512];
  int           case_kp;
  int           case_ki;
  int           first_mark;

  // One record per symbol that the model delivers, by symbol position
  int          record_count;
  int          record_symbol [MAX_RECORDS];
  int          record_end_line [MAX_RECORDS];
  int          record_error [MAX_RECORDS];
  int          record_level [MAX_RECORDS];
  logic [15:0] record_corr [MAX_RECORDS];
  logic        record_slip [MAX_RECORDS];
  logic        record_direction [MAX_RECORDS];
  logic [15:0] record_out [MAX_RECORDS * ACTIVE_COUNT];
  logic        errors_loaded;

  // Port subbands 40 to 473 by symbol position, {X3, X2, X1, X0} a line
  localparam int FIRST_OUT = 40;
  localparam int PORT_SPAN = 434;
  logic [63:0] record_ports [MAX_RECORDS * PORT_SPAN];
  logic        ports_loaded;

  function automatic int record_of_symbol(input int symbol);
    for (int r = 0; r < record_count; r++)
      if (record_symbol[r] == symbol)
        return r;
    fail($sformatf("no record of symbol %0d in case %s", symbol, case_dir));
    return 0;
  endfunction

  // Reads a hex file into file_words; the top bit stays set on lines that were not read
  logic [192:0] file_words [adc.MAX_LINES];

  function automatic int read_hex(input string name, input int width, input int lines);
    string path;
    int count;
    path = {case_dir, "/", name};
    for (int i = 0; i < adc.MAX_LINES; i++)
      file_words[i] = 193'(1) << 192;
    $readmemh(path, file_words);
    count = 0;
    while (count < adc.MAX_LINES && !file_words[count][192])
      count++;
    if (count != lines) begin
      fail($sformatf("%s: %0d lines, expected %0d", path, count, lines));
      return 0;
    end
    for (int i = 0; i < count; i++)
      if ((file_words[i] >> width) != 0) begin
        fail($sformatf("%s: line %0d wider than %0d bits", path, i + 1, width));
        return 0;
      end
    return count;
  endfunction

  // Soft values of one record, checked against their subband numbers
  function automatic void read_values(input int record, input int base);
    for (int i = 0; i < ACTIVE_COUNT; i++) begin
      if (file_words[base + i][24:16] != 9'(FIRST_ACTIVE + i))
        fail($sformatf("%s: line %0d has subband %0d", case_dir, base + i + 1, file_words[base + i][24:16]));
      record_out[record * ACTIVE_COUNT + i] = file_words[base + i][15:0];
    end
  endfunction

  // Combiner of the plan: 12 exact products, rounded by 14 bits and saturated
  function automatic logic [15:0] combine(input int record, input int subband, input logic [191:0] weights);
    longint sum;
    longint rounded;
    logic [63:0] ports;
    sum = 0;
    for (int d = 0; d < 3; d++) begin
      ports = record_ports[record * PORT_SPAN + subband - 1 + d - FIRST_OUT];
      for (int p = 0; p < 4; p++)
        sum += longint'($signed(weights[64 * d + 16 * p +: 16])) * longint'($signed(ports[16 * p +: 16]));
    end
    rounded = (sum + 8192) >>> 14;
    if (rounded > 32767)
      return 16'h7FFF;
    if (rounded < -32768)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  function automatic logic load_case(input string name);
    int lengths [MAX_RECORDS + PRIMING];
    int line;
    case_dir = {"tests/cases/", name};
    errors_loaded = 1'b0;
    ports_loaded = 1'b0;
    record_count = 0;

    if (read_hex("params.hex", 32, 8) == 0)
      return 1'b0;
    for (int i = 0; i < 8; i++)
      params[i] = file_words[i][31:0];
    case_kp = int'(params[3][4:0]);
    case_ki = int'(params[3][12:8]);
    first_mark = int'(params[4]);
    record_count = int'(params[5]);
    if (record_count > MAX_RECORDS || int'(params[1]) != record_count * ACTIVE_COUNT ||
        int'(params[2]) != record_count || int'(params[0]) > adc.MAX_LINES) begin
      fail($sformatf("%s: params.hex out of range", case_dir));
      return 1'b0;
    end

    if (read_hex("proto.hex", 64, 256) == 0)
      return 1'b0;
    for (int a = 0; a < 256; a++)
      proto[a] = file_words[a][63:0];
    if (read_hex("weights.hex", 192, 512) == 0)
      return 1'b0;
    for (int k = 0; k < 512; k++)
      weights_case[k] = file_words[k][191:0];
    if (read_hex("adc.hex", 49, int'(params[0])) == 0)
      return 1'b0;
    for (int i = 0; i < int'(params[0]); i++)
      adc.lines[i] = file_words[i][48:0];
    adc.line_count = int'(params[0]);

    // Delivered symbols in order, from the first mark on
    if (read_hex("expect_corr.hex", 18, record_count) == 0)
      return 1'b0;
    for (int r = 0; r < record_count; r++) begin
      record_symbol[r] = PRIMING + r;
      record_slip[r] = file_words[r][17];
      record_direction[r] = file_words[r][16];
      record_corr[r] = file_words[r][15:0];
    end
    if (read_hex("expect_sv.hex", 25, record_count * ACTIVE_COUNT) == 0)
      return 1'b0;
    for (int r = 0; r < record_count; r++)
      read_values(r, r * ACTIVE_COUNT);

    // Symbol lengths: a slip from the update of symbol s sets the length of s+3
    foreach (lengths[j])
      lengths[j] = 512;
    for (int r = 0; r < record_count; r++)
      if (record_slip[r] && record_symbol[r] + 3 < MAX_RECORDS + PRIMING)
        lengths[record_symbol[r] + 3] = record_direction[r] ? 513 : 511;
    line = first_mark;
    for (int j = 0; j < PRIMING + record_count; j++) begin
      line += lengths[j];
      for (int r = 0; r < record_count; r++)
        if (record_symbol[r] == j)
          record_end_line[r] = line - 1;
    end

    // Soft values and timing errors by symbol position, where the case has them
    if (params[7] != 0) begin
      if (int'(params[6]) != PRIMING || int'(params[7]) != record_count) begin
        fail($sformatf("%s: expect_sym.hex positions %0d to %0d", case_dir, params[6], params[6] + params[7] - 1));
        return 1'b0;
      end
      if (read_hex("expect_sym.hex", 25, record_count * ACTIVE_COUNT) == 0)
        return 1'b0;
      for (int r = 0; r < record_count; r++)
        read_values(r, r * ACTIVE_COUNT);
      if (read_hex("expect_sym_err.hex", 32, record_count) == 0)
        return 1'b0;
      for (int r = 0; r < record_count; r++)
        record_error[r] = int'(file_words[r][31:0]);
      if (read_hex("expect_sym_level.hex", 32, record_count) == 0)
        return 1'b0;
      for (int r = 0; r < record_count; r++)
        record_level[r] = int'(file_words[r][31:0]);
      errors_loaded = 1'b1;

      // The bench's own timing measure must give the case's error and level
      for (int r = 0; r < record_count; r++) begin
        longint error;
        longint level;
        loop_measure(r, 1'b1, error, level);
        if (error != longint'(record_error[r]) || level != longint'(record_level[r])) begin
          fail($sformatf("%s: position %0d has e %0d and L %0d in the case, %0d and %0d in the bench", case_dir,
                         record_symbol[r], record_error[r], record_level[r], error, level));
          return 1'b0;
        end
      end
      if (read_hex("expect_ports.hex", 64, record_count * PORT_SPAN) == 0)
        return 1'b0;
      for (int i = 0; i < record_count * PORT_SPAN; i++)
        record_ports[i] = file_words[i][63:0];
      ports_loaded = 1'b1;

      // The bench's own combiner must give the case's values with the case's weights
      for (int r = 0; r < record_count; r++)
        for (int k = FIRST_ACTIVE; k <= LAST_ACTIVE; k++)
          if (combine(r, k, weights_case[k]) != record_out[r * ACTIVE_COUNT + k - FIRST_ACTIVE]) begin
            fail($sformatf("%s: expect_ports.hex and expect_sym.hex disagree at position %0d subband %0d",
                           case_dir, record_symbol[r], k));
            return 1'b0;
          end
    end
    $display("case %s: %0d adc lines, %0d symbols delivered from symbol %0d, LOOP %04h", case_dir,
             adc.line_count, record_count, PRIMING, params[3]);
    return 1'b1;
  endfunction
