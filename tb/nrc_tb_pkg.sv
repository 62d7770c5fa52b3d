package nrc_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_STALE       = 12'h00C;
  localparam logic [11:0] REG_GAP         = 12'h010;
  localparam logic [11:0] REG_OFFSET      = 12'h014;
  localparam logic [11:0] REG_PLAN_TOTAL  = 12'h018;
  localparam logic [11:0] REG_FRAMES      = 12'h01C;
  localparam logic [11:0] REG_DEVIATION   = 12'h020;
  localparam logic [11:0] REG_PLAN_END    = 12'h024;
  localparam logic [11:0] REG_GEOMETRY    = 12'h040;
  localparam logic [11:0] REG_PROBE       = 12'h044;
  localparam logic [11:0] REG_BUDGET      = 12'h048;
  localparam logic [11:0] REG_QP_RANGE    = 12'h04C;
  localparam logic [11:0] REG_ACTIVITY    = 12'h050;
  localparam logic [11:0] REG_FIT_FLOOR   = 12'h054;
  localparam logic [11:0] REG_SLOPE       = 12'h058;
  localparam logic [11:0] REG_SLOPE_RANGE = 12'h05C;

  localparam logic [31:0] ID_VALUE = 32'h4E52_0203;

  // reg_ack is read high at the fifth reg_clk edge after the one that first samples reg_req,
  // and low at the fifth after the one that samples it low
  localparam int ACK_EDGES = 5;

  localparam logic [31:0] CONTROL_COMMIT  = 32'h1;
  localparam logic [31:0] CONTROL_RELEASE = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR   = 32'h4;

  localparam int STATUS_PLAN_LOADED = 4;
  localparam int STATUS_BIST_ACTIVE = 7;
  localparam int STATUS_REFUSED     = 8;

  // the settings registers, word i at REG_GEOMETRY + 4 * i
  localparam int SETTINGS = 8;
  typedef logic [SETTINGS-1:0][31:0] setting_set_t;

  localparam setting_set_t SETTING_DEFAULT = {
    32'h0400_0040, 32'h0000_0100, 32'h0010_0002, 32'h0209_1000,
    32'h0020_3304, 32'h00F4_2400, 32'h0000_0004, 32'h0000_213B};

  localparam setting_set_t SETTING_MASK = {
    32'h07FF_07FF, 32'h0000_07FF, 32'hFFFF_FF07, 32'h070F_FFFF,
    32'h003F_3F3F, 32'hFFFF_FFFF, 32'h0000_0007, 32'h0000_3F3F};

  // tap
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS  = 4'b0011;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h74E5_2001;
  localparam int BIST_STATUS_LENGTH      = 29;
  localparam int BIST_CYCLE_LIMIT        = 25000;

  localparam int MACROS = 11;
  localparam int CTU_BANKS = 8;
  localparam int REGION_BANKS = 2;

  // limits of the stored vectors
  localparam int BLOCK_LIMIT  = 32768;
  localparam int FRAME_LIMIT  = 8;
  localparam int CTU_LIMIT    = 2048;
  localparam int REGION_LIMIT = 512;
  localparam int SCRIPT_LIMIT = 16384;
  localparam int WRITE_LIMIT  = 512;

  // macro fault, read by the SRAM models at every access
  string fault_instance = "";
  int fault_address = -1;
  int fault_bit = 0;
  logic fault_value = 1'b0;
  int fault_serial = 0;

  // every CTU word as the bank models hold it, word c at [c[10:8]][c[7:0]]
  logic [63:0] ctu_bank [CTU_BANKS][256];

  // every region word, region r at [r[8]][r[7:0]]
  logic [127:0] region_bank [REGION_BANKS][256];

  function automatic string macro_name(int index);
    if (index < 8) return $sformatf("u_ctu_ram_%0d", index);
    if (index < 10) return $sformatf("u_region_ram_%0d", index - 8);
    return "u_plan_ram";
  endfunction

  function automatic int macro_depth(int index);
    return index < 10 ? 256 : 2048;
  endfunction

  function automatic int macro_width(int index);
    if (index < 8) return 64;
    if (index < 10) return 128;
    return 39;
  endfunction

  function automatic void set_fault(string instance_name, int address, int bit_index, logic value);
    fault_instance = instance_name;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_serial++;
  endfunction

  function automatic void clear_fault();
    fault_instance = "";
    fault_address = -1;
    fault_serial++;
  endfunction

  // true when the instance path holds the name, not followed by a further digit
  function automatic bit names_instance(string path, string name);
    int length = name.len();
    byte following;
    if (length == 0) return 1'b0;
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == name) begin
        if (i + length == path.len()) return 1'b1;
        following = path[i + length];
        if (following < 8'h30 || following > 8'h39) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // errors and messages
  int errors = 0;
  int error_limit = 40;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= error_limit)
      $display("%0.3f ns ERROR %s", $realtime, message);
    if (errors == 1000) finish_bench();
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // per-frame notes off, in long runs
  bit quiet = 1'b0;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%s", first_error);
    end
    $finish;
  endfunction

  // stimulus randomness, kept apart from $urandom so that a seed repeats a run; every process
  // that draws while others run has a source of its own, so the order of draws stays fixed
  int seed = 1;

  class random_source;
    longint unsigned state;

    function new(int stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ (longint'(stream) * 64'h94D0_49BB_1331_11EB);
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  // settings fields
  function automatic int ctu_cols(setting_set_t s);
    return int'(s[0][5:0]) + 1;
  endfunction

  function automatic int ctu_rows(setting_set_t s);
    return int'(s[0][13:8]) + 1;
  endfunction

  function automatic int ctu_count(setting_set_t s);
    return ctu_rows(s) * ctu_cols(s);
  endfunction

  function automatic int region_count(setting_set_t s);
    return ((ctu_rows(s) + 1) / 2) * ((ctu_cols(s) + 1) / 2);
  endfunction

  function automatic bit geometry_fits(logic [31:0] geometry);
    int cols = int'(geometry[5:0]) + 1;
    int rows = int'(geometry[13:8]) + 1;
    return rows * cols <= 2048 && ((rows + 1) / 2) * ((cols + 1) / 2) <= 512;
  endfunction

  function automatic int qp_min(setting_set_t s);
    return int'(s[3][5:0]);
  endfunction

  function automatic int qp_max(setting_set_t s);
    return int'(s[3][13:8]);
  endfunction

  function automatic int fallback_qp(setting_set_t s);
    return int'(s[3][21:16]);
  endfunction

  function automatic int setting_index(logic [11:0] address);
    logic [11:0] word_address = {address[11:2], 2'b00};
    if (word_address < REG_GEOMETRY || word_address > REG_SLOPE_RANGE) return -1;
    return int'((word_address - REG_GEOMETRY) >> 2);
  endfunction

  // vectors of one case
  string case_name = "";
  logic [63:0] block_word [BLOCK_LIMIT];
  int block_total = 0;

  int frame_total = 0;
  int frame_first_block [FRAME_LIMIT];
  int frame_last_block [FRAME_LIMIT];
  int frame_number [FRAME_LIMIT];
  int frame_offset [FRAME_LIMIT];
  logic [31:0] frame_total_register [FRAME_LIMIT];
  logic [43:0] frame_plan_total [FRAME_LIMIT];
  logic [43:0] frame_total_below [FRAME_LIMIT];
  logic [31:0] frame_budget [FRAME_LIMIT];
  setting_set_t case_settings [FRAME_LIMIT];
  logic [38:0] plan_word [FRAME_LIMIT][CTU_LIMIT];

  logic [63:0] write_word [WRITE_LIMIT];
  int write_total = 0;

  logic [63:0] script_word [SCRIPT_LIMIT];
  int script_total = 0;

  logic [63:0] frame_line [4 * FRAME_LIMIT + 1];
  logic [38:0] plan_buffer [CTU_LIMIT];

  // CTU words that the first pass of each frame leaves, zero past the geometry
  bit ctu_listed [FRAME_LIMIT];
  logic [63:0] ctu_expected [FRAME_LIMIT][CTU_LIMIT];
  logic [64:0] ctu_buffer [CTU_LIMIT];
  int ctu_checks = 0;

  // fitted region models of each frame, zero past the geometry
  logic [30:0] region_expected [FRAME_LIMIT][REGION_LIMIT];
  logic [31:0] region_buffer [REGION_LIMIT];
  int region_checks = 0;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // The vectors are read from the tree that holds the bench's own sources, as the simulator
  // was given their path, so a patched copy of the sources reads its own vectors.
  function automatic string cases_folder();
    string source = `__FILE__;
    int cuts = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") cuts++;
      if (cuts == 2) begin
        string folder = {source.substr(0, i), "tests/cases/"};
        if (file_exists({folder, "README.rst"})) return folder;
        break;
      end
    end
    return "tests/cases/";
  endfunction

  function automatic bit read_vectors(string path);
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s cannot be read", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_end(logic [63:0] word, int width);
    logic [63:0] mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
    return (word & mask) == mask;
  endfunction

  function automatic bit load_case(string name);
    string folder = {cases_folder(), name, "/"};
    int position = 0;
    int open = -1;
    setting_set_t shadow = SETTING_DEFAULT;
    setting_set_t working = SETTING_DEFAULT;
    bit pending = 1'b0;

    case_name = name;
    for (int i = 0; i < BLOCK_LIMIT; i++) block_word[i] = '1;
    for (int i = 0; i < 4 * FRAME_LIMIT + 1; i++) frame_line[i] = '1;
    for (int i = 0; i < WRITE_LIMIT; i++) write_word[i] = '1;
    for (int i = 0; i < SCRIPT_LIMIT; i++) script_word[i] = '1;

    if (!read_vectors({folder, "blocks.hex"})) return 1'b0;
    if (!read_vectors({folder, "frames.hex"})) return 1'b0;
    if (!read_vectors({folder, "config.hex"})) return 1'b0;
    $readmemh({folder, "blocks.hex"}, block_word);
    $readmemh({folder, "frames.hex"}, frame_line);
    $readmemh({folder, "config.hex"}, write_word);
    if (file_exists({folder, "corrector.hex"}))
      $readmemh({folder, "corrector.hex"}, script_word);

    block_total = 0;
    while (block_total < BLOCK_LIMIT && !is_end(block_word[block_total], 64)) block_total++;
    write_total = 0;
    while (write_total < WRITE_LIMIT && !is_end(write_word[write_total], 56)) write_total++;
    script_total = 0;
    while (script_total < SCRIPT_LIMIT && !is_end(script_word[script_total], 64)) script_total++;

    // frames are cut from the stream as the input does
    frame_total = 0;
    for (int i = 0; i < block_total; i++) begin
      if (block_word[i][63]) open = i;
      if (block_word[i][62] && open >= 0 && frame_total < FRAME_LIMIT) begin
        frame_first_block[frame_total] = open;
        frame_last_block[frame_total] = i;
        frame_total++;
        open = -1;
      end
    end

    for (int k = 0; k < frame_total; k++) begin
      logic [63:0] head = frame_line[4 * k];
      if (is_end(head, 56) || int'(head[55:48]) != k) begin
        fail($sformatf("case %s: frames.hex has no entry for frame position %0d", name, k));
        return 1'b0;
      end
      frame_number[k] = int'(head[41:40]);
      frame_offset[k] = int'($signed(head[37:32]));
      frame_total_register[k] = head[31:0];
      frame_plan_total[k] = frame_line[4 * k + 1][43:0];
      frame_total_below[k] = frame_line[4 * k + 2][43:0];
      frame_budget[k] = frame_line[4 * k + 3][31:0];
      if (int'(block_word[frame_first_block[k]][61:60]) != frame_number[k])
        fail($sformatf("case %s: frame position %0d has frame number %0d in blocks.hex and %0d in frames.hex",
                       name, k, block_word[frame_first_block[k]][61:60], frame_number[k]));
    end
    if (!is_end(frame_line[4 * frame_total], 56))
      fail($sformatf("case %s: frames.hex lists more frames than blocks.hex holds", name));

    // working settings of every frame, as the commits load them
    for (int k = 0; k < frame_total; k++) begin
      for (int w = 0; w < write_total; w++) begin
        if (int'(write_word[w][55:48]) != k) continue;
        if (setting_index(write_word[w][43:32]) >= 0)
          shadow[setting_index(write_word[w][43:32])] = write_word[w][31:0] & SETTING_MASK[setting_index(write_word[w][43:32])];
        else if ({write_word[w][43:34], 2'b00} == REG_CONTROL && write_word[w][0])
          pending = 1'b1;
      end
      if (pending) begin
        for (int i = 1; i < SETTINGS; i++) working[i] = shadow[i];
        if (geometry_fits(shadow[0])) working[0] = shadow[0];
        pending = 1'b0;
      end
      case_settings[k] = working;
      if (working[2] != frame_budget[k])
        fail($sformatf("case %s: frame position %0d budget %0d from config.hex, %0d from frames.hex",
                       name, k, working[2], frame_budget[k]));
    end

    for (int k = 0; k < frame_total; k++) begin
      string path = $sformatf("%splan_f%0d.hex", folder, k);
      if (!read_vectors(path)) return 1'b0;
      for (int c = 0; c < CTU_LIMIT; c++) plan_buffer[c] = '0;
      $readmemh(path, plan_buffer);
      for (int c = 0; c < CTU_LIMIT; c++) plan_word[k][c] = plan_buffer[c];
    end

    for (int k = 0; k < frame_total; k++) begin
      string path = $sformatf("%sctu_f%0d.hex", folder, k);
      int lines = 0;
      ctu_listed[k] = file_exists(path);
      if (!ctu_listed[k]) continue;
      // bit 64 marks the words that the file leaves unwritten, since a saturated word is all ones
      for (int c = 0; c < CTU_LIMIT; c++) ctu_buffer[c] = {1'b1, 64'h0};
      $readmemh(path, ctu_buffer);
      while (lines < CTU_LIMIT && !ctu_buffer[lines][64]) lines++;
      if (lines != ctu_count(case_settings[k]))
        fail($sformatf("case %s: ctu_f%0d.hex holds %0d words for %0d CTUs", name, k, lines, ctu_count(case_settings[k])));
      for (int c = 0; c < CTU_LIMIT; c++) ctu_expected[k][c] = c < lines ? ctu_buffer[c][63:0] : '0;
    end

    for (int k = 0; k < frame_total; k++) begin
      string path = $sformatf("%smodel_f%0d.hex", folder, k);
      int lines = 0;
      if (!read_vectors(path)) return 1'b0;
      // bit 31 marks the lines that the file leaves unwritten, as for the CTU words
      for (int r = 0; r < REGION_LIMIT; r++) region_buffer[r] = 32'h8000_0000;
      $readmemh(path, region_buffer);
      while (lines < REGION_LIMIT && !region_buffer[lines][31]) lines++;
      if (lines != region_count(case_settings[k]))
        fail($sformatf("case %s: model_f%0d.hex holds %0d words for %0d regions", name, k, lines, region_count(case_settings[k])));
      for (int r = 0; r < REGION_LIMIT; r++) region_expected[k][r] = r < lines ? region_buffer[r][30:0] : '0;
    end

    note($sformatf("case %s: %0d blocks, %0d frames, %0d register writes, %0d script events",
                   name, block_total, frame_total, write_total, script_total));
    return 1'b1;
  endfunction

  function automatic int plan_qp(int position, int ctu);
    return int'(plan_word[position][ctu][5:0]);
  endfunction

  function automatic longint plan_pred(int position, int ctu);
    return longint'(plan_word[position][ctu][38:6]);
  endfunction

  // every word of the CTU banks against the words that the first pass of the frame leaves
  function automatic void check_ctu_banks(int position);
    int wrong = 0;
    ctu_checks++;
    for (int c = 0; c < CTU_LIMIT; c++) begin
      logic [63:0] seen = ctu_bank[c >> 8][c & 255];
      logic [63:0] expected = ctu_expected[position][c];
      if (seen === expected) continue;
      wrong++;
      if (wrong <= 4)
        fail($sformatf("frame position %0d CTU %0d: word satd %0d bits %0d nz %0d, expected satd %0d bits %0d nz %0d",
                       position, c, seen[63:36], seen[35:16], seen[15:0], expected[63:36], expected[35:16], expected[15:0]));
    end
    if (wrong > 4) fail($sformatf("frame position %0d: %0d of %0d CTU words differ", position, wrong, CTU_LIMIT));
    if (wrong == 0 && !quiet) note($sformatf("CTU banks of frame position %0d: all %0d words as expected", position, CTU_LIMIT));
  endfunction

  // the fitted model of every region against the case's, the rest of each word and every
  // word past the geometry zero
  function automatic void check_region_banks(int position);
    int wrong = 0;
    region_checks++;
    for (int r = 0; r < REGION_LIMIT; r++) begin
      logic [127:0] seen = region_bank[r >> 8][r & 255];
      logic [127:0] expected = {97'd0, region_expected[position][r]};
      if (seen === expected) continue;
      wrong++;
      if (wrong <= 4)
        fail($sformatf("frame position %0d region %0d: word 0x%032h, expected slope %0d offset %0d",
                       position, r, seen, expected[30:20], $signed(expected[19:0])));
    end
    if (wrong > 4) fail($sformatf("frame position %0d: %0d of %0d region words differ", position, wrong, REGION_LIMIT));
    if (wrong == 0 && !quiet) note($sformatf("region banks of frame position %0d: all %0d words as expected", position, REGION_LIMIT));
  endfunction

  // samples of a block descriptor
  typedef logic [3:0][159:0] beat_set_t;

  function automatic beat_set_t block_beats(logic [63:0] word);
    beat_set_t beats;
    logic [31:0] x = word[31:0];
    int base = int'(word[47:38]);
    int shift = int'(word[37:34]);
    int mask = (1 << shift) - 1;
    int value;
    for (int s = 0; s < 64; s++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      value = base + int'(x & 32'(mask)) - (mask >> 1);
      if (value < 0) value = 0;
      if (value > 1023) value = 1023;
      beats[s / 16][10 * (s % 16) +: 10] = 10'(value);
    end
    return beats;
  endfunction

  // the bench's sample generator against the model's beats of the lane case
  logic [63:0] lane_descriptor [1024];
  logic [159:0] lane_beat [4096];
  logic [63:0] lane_expected [4096];

  function automatic void check_generator();
    string folder = {cases_folder(), "lane/"};
    int descriptors = 0;
    int blocks = 0;
    int directed;
    int mismatches = 0;
    if (!read_vectors({folder, "descriptors.hex"}) || !read_vectors({folder, "beats.hex"}) || !read_vectors({folder, "expected.hex"}))
      return;
    for (int i = 0; i < 1024; i++) lane_descriptor[i] = '1;
    for (int i = 0; i < 4096; i++) lane_expected[i] = '1;
    $readmemh({folder, "descriptors.hex"}, lane_descriptor);
    $readmemh({folder, "beats.hex"}, lane_beat);
    $readmemh({folder, "expected.hex"}, lane_expected);
    while (descriptors < 1024 && lane_descriptor[descriptors] != '1) descriptors++;
    while (3 * blocks < 4096 && lane_expected[3 * blocks] != '1) blocks++;
    directed = blocks - descriptors;
    if (descriptors == 0 || directed < 0 || 4 * blocks > 4096) begin
      fail($sformatf("lane case: %0d descriptors for %0d blocks", descriptors, blocks));
      return;
    end
    for (int d = 0; d < descriptors; d++) begin
      beat_set_t beats = block_beats(lane_descriptor[d]);
      for (int b = 0; b < 4; b++)
        if (beats[b] !== lane_beat[4 * (directed + d) + b]) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("sample generator: %0d of %0d beats differ from the lane case", mismatches, 4 * descriptors));
    else note($sformatf("sample generator matches the lane case on %0d blocks", descriptors));
  endfunction

  // corrector steering
  localparam longint DEV_LIMIT = (longint'(1) << 39) - 1;

  function automatic logic [31:0] deviation_word(longint dev);
    if (dev > 64'sh7FFF_FFFF) return 32'h7FFF_FFFF;
    if (dev < -64'sh8000_0000) return 32'h8000_0000;
    return 32'(dev);
  endfunction

  // PLAN_END bits 15:0 after `ended` plan ends since rst_n: 0 before the first, then 1 to
  // 65,535 and round again from 1
  function automatic logic [15:0] plan_end_count(longint ended);
    if (ended <= 0) return 16'd0;
    return 16'((ended - 1) % 65535 + 1);
  endfunction

  function automatic int steer(longint dev, longint rem);
    if (dev > 0) begin
      if (dev >= (rem >>> 1)) return 3;
      if (dev >= (rem >>> 2)) return 2;
      if (dev >= (rem >>> 3)) return 1;
    end else if (dev < 0) begin
      if (-dev >= (rem >>> 1)) return -3;
      if (-dev >= (rem >>> 2)) return -2;
      if (-dev >= (rem >>> 3)) return -1;
    end
    return 0;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // working and shadow settings as the register writes and frame starts leave them
  class settings_model;
    setting_set_t shadow;
    setting_set_t working;
    bit pending;
    bit refused;

    function new();
      reset();
    endfunction

    function void reset();
      shadow = SETTING_DEFAULT;
      working = SETTING_DEFAULT;
      pending = 1'b0;
      refused = 1'b0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      int index = setting_index(address);
      if (index >= 0) shadow[index] = data & SETTING_MASK[index];
      else if ({address[11:2], 2'b00} == REG_CONTROL && data[0]) pending = 1'b1;
    endfunction

    // whether a commit was pending and is made
    function bit frame_start();
      if (!pending) return 1'b0;
      pending = 1'b0;
      for (int i = 1; i < SETTINGS; i++) working[i] = shadow[i];
      if (geometry_fits(shadow[0])) begin
        working[0] = shadow[0];
        refused = 1'b0;
      end else begin
        refused = 1'b1;
      end
      return 1'b1;
    endfunction
  endclass

  // the QP answers, plans and reports as the specification gives them
  typedef struct {
    int position;
    int frame;
    setting_set_t settings;
    longint end_edge;
  } plan_entry_t;

  typedef struct {
    longint may_edge;
    longint must_edge;
    bit loaded;
    int position;
    int frame;
    int delta;
    int low;
    int high;
    int fallback;
    int count;
  } answer_state_t;

  typedef enum int {ANSWER_REQUIRED, ANSWER_OPTIONAL, ANSWER_FORBIDDEN} answer_mode_t;

  // a plan end as DEVIATION and PLAN_END record it
  typedef struct {
    longint fall_edge;
    longint written;
    logic [31:0] deviation;
    logic [31:0] plan_end;
  } plan_end_t;

  localparam int CHOICE_LIMIT = 16;
  localparam int REQUEST_RING = 16;

  typedef struct {
    bit valid;
    longint at;
    int frame;
    int ctu;
    answer_mode_t mode;
    int choices;
    logic [CHOICE_LIMIT-1:0][6:0] choice;
    string model_state;
  } request_entry_t;

  // Register words as a read served at a clk edge returns them. A field written at edge e is
  // returned by a read served at e + 1 or later, so a change is kept with the first serving edge
  // that shows it. A change whose edge the bench knows only within a span shows from `first` at
  // the earliest and from `last` at the latest, and a lost field is unknown until it is set again
  // by a reset or an acknowledged write.
  typedef struct {
    longint first;
    longint last;
    logic [31:0] mask;
    logic [31:0] value;
    bit lose;
  } word_change_t;

  localparam longint EDGE_NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  class register_image;
    word_change_t changes [logic [11:0]][$];
    logic [31:0] lost [logic [11:0]];

    // core resets, rst_n falling after edge reset_fall[i] and rising after reset_rise[i]
    longint reset_fall [$];
    longint reset_rise [$];

    function bit tracked(logic [11:0] address);
      logic [11:0] word = {address[11:2], 2'b00};
      return word inside {REG_CONTROL, REG_STATUS, REG_STALE, REG_GAP, REG_OFFSET, REG_PLAN_TOTAL,
                          REG_FRAMES, REG_DEVIATION, REG_PLAN_END};
    endfunction

    // the bits a read is compared on; the phase field of STATUS is not modelled
    function logic [31:0] compared(logic [11:0] address);
      return {address[11:2], 2'b00} == REG_STATUS ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF;
    endfunction

    function void insert(logic [11:0] address, word_change_t c);
      int i;
      if (!changes.exists(address)) changes[address] = {};
      i = changes[address].size();
      while (i > 0 && changes[address][i - 1].first > c.first) i--;
      changes[address].insert(i, c);
    endfunction

    function void change(logic [11:0] address, longint first, longint last, logic [31:0] mask, logic [31:0] value);
      word_change_t c;
      logic [31:0] unknown = lost.exists(address) ? lost[address] & mask : '0;
      c.first = first;
      c.last = last < first ? first : last;
      c.value = value & mask & ~unknown;
      c.mask = mask & ~unknown;
      c.lose = 1'b0;
      if (c.mask != '0) insert(address, c);
      if (unknown != '0) begin
        c.mask = unknown;
        c.value = '0;
        c.lose = 1'b1;
        insert(address, c);
      end
    endfunction

    function void set(logic [11:0] address, longint first, logic [31:0] mask, logic [31:0] value);
      change(address, first, first, mask, value);
    endfunction

    // the field follows writes that the bench does not model until `resync`
    function void lose(logic [11:0] address, longint first, logic [31:0] mask);
      word_change_t c;
      c.first = first;
      c.last = first;
      c.mask = mask;
      c.value = '0;
      c.lose = 1'b1;
      insert(address, c);
      lost[address] = (lost.exists(address) ? lost[address] : '0) | mask;
    endfunction

    function void resync(logic [11:0] address, longint first, longint last, logic [31:0] mask, logic [31:0] value);
      if (lost.exists(address)) lost[address] &= ~mask;
      change(address, first, last, mask, value);
    endfunction

    // a change made earlier than the bench first took it
    function void retime(logic [11:0] address, longint old_first, longint new_first);
      if (!changes.exists(address)) return;
      for (int i = changes[address].size() - 1; i >= 0; i--) begin
        if (changes[address][i].first == old_first && !changes[address][i].lose) begin
          word_change_t c = changes[address][i];
          changes[address].delete(i);
          c.first = new_first;
          c.last = new_first;
          insert(address, c);
          return;
        end
      end
    endfunction

    // rst_n fell after edge `edge0`: the core is in reset from edge0 + 4
    function void core_reset_fall(longint edge0);
      reset_fall.push_back(edge0);
      reset_rise.push_back(EDGE_NEVER);
      foreach (lost[a]) lost[a] = '0;
      // changes still due from before the reset never take place
      foreach (changes[a])
        for (int i = changes[a].size() - 1; i >= 0; i--)
          if (changes[a][i].first > edge0 + 5) changes[a].delete(i);
      set(REG_CONTROL, edge0 + 5, '1, '0);
      set(REG_STATUS, edge0 + 5, '1, '0);
      set(REG_STALE, edge0 + 5, '1, '0);
      set(REG_GAP, edge0 + 5, '1, '0);
      set(REG_OFFSET, edge0 + 5, '1, '0);
      set(REG_PLAN_TOTAL, edge0 + 5, '1, '0);
      set(REG_FRAMES, edge0 + 5, '1, '0);
      set(REG_DEVIATION, edge0 + 5, '1, '0);
      set(REG_PLAN_END, edge0 + 5, '1, '0);
    endfunction

    function void core_reset_rise(longint edge0);
      if (reset_rise.size() > 0) reset_rise[$] = edge0;
    endfunction

    // The core end serves no request at edges edge0 + 4 to rise + 3 of a core reset, and one
    // that is due there is served at rise + 4.
    function longint serving_edge(longint due);
      foreach (reset_fall[i])
        if (due >= reset_fall[i] + 4 && due <= reset_rise[i] + 3) return reset_rise[i] + 4;
      return due;
    endfunction

    function void word_at(logic [11:0] address, longint serve, output logic [31:0] word, output logic [31:0] known);
      logic [11:0] key = {address[11:2], 2'b00};
      word = '0;
      known = '0;
      if (!changes.exists(key)) return;
      foreach (changes[key][i]) begin
        word_change_t c = changes[key][i];
        if (c.first > serve) break;
        if (c.lose) begin
          known &= ~c.mask;
        end else if (c.last <= serve) begin
          word = (word & ~c.mask) | c.value;
          known |= c.mask;
        end else begin
          known &= ~(c.mask & (word ^ c.value));
        end
      end
    endfunction

    // whether a read served at edge `first` or `last` may return `data`, and the serving edge
    // that matched
    function bit holds(logic [11:0] address, longint first, longint last, logic [31:0] data, output longint at);
      logic [31:0] word;
      logic [31:0] known;
      for (longint s = first; s <= last; s += (last - first > 1 ? last - first : 1)) begin
        word_at(address, s, word, known);
        known &= compared(address);
        if (((data ^ word) & known) == '0 && !$isunknown(data & known)) begin
          at = s;
          return 1'b1;
        end
      end
      at = -1;
      return 1'b0;
    endfunction

    // whether the bits under `mask` are alike at both serving edges: no change is due between
    // them, known or within a span, and a lost bit is lost at both
    function bit steady(logic [11:0] address, longint first, longint last, logic [31:0] mask);
      logic [31:0] word [2];
      logic [31:0] known [2];
      word_at(address, first, word[0], known[0]);
      word_at(address, last, word[1], known[1]);
      return ((known[0] ^ known[1]) & mask) == '0 && ((word[0] ^ word[1]) & known[0] & mask) == '0;
    endfunction

    function string expected_text(logic [11:0] address, longint first, longint last);
      string text = "";
      logic [31:0] word;
      logic [31:0] known;
      for (longint s = first; s <= last; s += (last - first > 1 ? last - first : 1)) begin
        word_at(address, s, word, known);
        known &= compared(address);
        text = {text, $sformatf("%s0x%08h at edge %0d (known bits 0x%08h)", s == first ? "" : ", ", word, s, known)};
      end
      return text;
    endfunction

    // changes that every later read shows are folded into one
    function void forget(longint edge0);
      foreach (changes[a]) begin
        word_change_t kept [$];
        word_change_t base;
        int folded = 0;
        base.first = 0;
        base.mask = '0;
        base.value = '0;
        base.lose = 1'b0;
        foreach (changes[a][i]) begin
          word_change_t c = changes[a][i];
          if (c.last < edge0) begin
            if (c.lose) base.mask &= ~c.mask;
            else base.mask |= c.mask;
            base.value = (base.value & ~c.mask) | c.value;
            base.first = c.first;
            folded++;
          end else begin
            kept.push_back(c);
          end
        end
        if (folded > 1) begin
          base.last = base.first;
          base.value &= base.mask;
          changes[a] = kept;
          insert(a, base);
        end
      end
    endfunction
  endclass

  class answer_scoreboard;
    settings_model settings;
    register_image image;
    bit trace;

    plan_entry_t expected [$];
    answer_state_t states [$];
    request_entry_t requests [REQUEST_RING];
    logic [6:0] script_answer [longint];

    bit loaded;
    plan_entry_t plan;
    longint dev;
    longint rem;
    int delta;
    int last_fallback;
    int stale;
    int frames_planned;
    int plans_loaded;
    int loaded_position;
    longint loaded_edge;
    longint release_edge;
    bit release_pending;
    bit register_release;
    bit previous_ready;

    longint reset_edge;
    longint rise_edge;
    bit in_reset;

    int reports_applied;
    int reports_stale;
    int answers_checked;
    int latency_max;

    // plan ends since the last rst_n, and the reports that reached the loaded plan
    plan_end_t plan_ends [$];
    longint applied_edge [$];
    longint applied_dev [$];

    function new(settings_model settings);
      this.settings = settings;
      image = new();
      trace = $test$plusargs("trace");
      for (int i = 0; i < REQUEST_RING; i++) requests[i].valid = 1'b0;
      reset_edge = -100;
      rise_edge = -100;
      in_reset = 1'b0;
      answers_checked = 0;
      latency_max = 0;
      reports_applied = 0;
      reports_stale = 0;
      plans_loaded = 0;
      loaded_position = -1;
      loaded_edge = -1;
      previous_ready = 1'b0;
      clear_state();
    endfunction

    function void clear_state();
      answer_state_t idle;
      loaded = 1'b0;
      expected.delete();
      states.delete();
      idle.may_edge = -1000;
      idle.must_edge = -1000;
      idle.loaded = 1'b0;
      idle.position = -1;
      idle.frame = -1;
      idle.delta = 0;
      idle.low = 0;
      idle.high = 63;
      idle.fallback = fallback_qp(SETTING_DEFAULT);
      idle.count = 0;
      states.push_back(idle);
      dev = 0;
      rem = 0;
      delta = 0;
      last_fallback = fallback_qp(SETTING_DEFAULT);
      stale = 0;
      frames_planned = 0;
      release_pending = 1'b0;
      register_release = 1'b0;
      plan_ends.delete();
      applied_edge.delete();
      applied_dev.delete();
    endfunction

    function void expect_plan(plan_entry_t entry);
      expected.push_back(entry);
    endfunction

    function void push_state(longint may_edge, longint must_edge);
      answer_state_t s;
      if (states.size() > 0 && may_edge < states[states.size() - 1].may_edge)
        may_edge = states[states.size() - 1].may_edge;
      s.may_edge = may_edge;
      s.must_edge = must_edge;
      s.loaded = loaded;
      s.position = plan.position;
      s.frame = plan.frame;
      s.delta = delta;
      s.low = qp_min(plan.settings);
      s.high = qp_max(plan.settings);
      s.fallback = fallback_qp(plan.settings);
      s.count = ctu_count(plan.settings);
      states.push_back(s);
    endfunction

    function bit in_reset_window(longint at);
      return at > reset_edge && (in_reset || at <= rise_edge + 5);
    endfunction

    // a transfer accepted at one of the four edges after rst_n falls is dropped
    function bit dropped(longint at);
      return at > reset_edge && at <= reset_edge + 4;
    endfunction

    function void add_choice(inout request_entry_t r, input logic [6:0] answer);
      for (int i = 0; i < r.choices; i++)
        if (r.choice[i] == answer) return;
      if (r.choices < CHOICE_LIMIT) begin
        r.choice[r.choices] = answer;
        r.choices++;
      end
    endfunction

    function void request_accepted(longint at, int frame, int ctu);
      request_entry_t r;
      int low = 0;
      int high = 0;
      for (int i = 0; i < states.size(); i++) begin
        if (states[i].must_edge <= at) low = i;
        if (states[i].may_edge <= at) high = i;
      end
      if (high < low) high = low;
      r.valid = 1'b1;
      r.at = at;
      r.frame = frame;
      r.ctu = ctu;
      r.mode = dropped(at) ? ANSWER_FORBIDDEN : ANSWER_REQUIRED;
      r.choices = 0;
      r.choice = '0;
      r.model_state = "no plan loaded";
      if (states[high].loaded && frame == states[high].frame && ctu < states[high].count)
        r.model_state = $sformatf("plan qp %0d, model delta %0d, dev %0d, rem %0d after %0d reports",
                              plan_qp(states[high].position, ctu), states[high].delta, dev, rem, reports_applied);
      for (int i = low; i <= high; i++) begin
        answer_state_t s = states[i];
        if (s.loaded && frame == s.frame && ctu < s.count)
          add_choice(r, {1'b0, 6'(clamp(plan_qp(s.position, ctu) + s.delta, s.low, s.high))});
        else if (s.loaded)
          add_choice(r, {1'b1, 6'(s.fallback)});
        else begin
          add_choice(r, {1'b1, 6'(fallback_qp(settings.working))});
          add_choice(r, {1'b1, 6'(last_fallback)});
        end
      end
      if (trace) note($sformatf("request at edge %0d frame %0d CTU %0d:%s", at, frame, ctu, choice_text(r)));
      for (int i = 0; i < low; i++) void'(states.pop_front());
      requests[int'(at % REQUEST_RING)] = r;
    endfunction

    function void expect_script_answer(longint at, logic [6:0] answer);
      script_answer[at] = answer;
    endfunction

    function string choice_text(request_entry_t r);
      string text = "";
      for (int i = 0; i < r.choices; i++) begin
        if (i > 0) text = {text, " or"};
        text = {text, $sformatf(" qp %0d fallback %0d", r.choice[i][5:0], r.choice[i][6])};
      end
      return text;
    endfunction

    function void response_seen(longint at, logic valid, logic [5:0] qp, logic fallback);
      longint origin = at - 6;
      int slot = int'(origin % REQUEST_RING);
      request_entry_t r;
      bit matched;
      if (origin < 0) return;
      r = requests[slot];
      matched = r.valid && r.at == origin;
      if (matched) requests[slot].valid = 1'b0;

      if (valid === 1'b1) begin
        if (!matched) begin
          longint oldest = -1;
          for (int i = 0; i < REQUEST_RING; i++)
            if (requests[i].valid && requests[i].at < origin && (oldest < 0 || requests[i].at < oldest))
              oldest = requests[i].at;
          if (oldest >= 0 && at - 1 - oldest > latency_max) latency_max = int'(at - 1 - oldest);
          fail($sformatf("qp_rsp_valid after edge %0d with no request accepted at edge %0d (qp %0d fallback %0d)",
                         at - 1, origin, qp, fallback));
          return;
        end
        if (r.mode == ANSWER_FORBIDDEN) begin
          fail($sformatf("answer after edge %0d to a request accepted at edge %0d, inside the reset window of rst_n (fell after edge %0d)",
                         at - 1, origin, reset_edge));
          return;
        end
        if (latency_max < 5) latency_max = 5;
        answers_checked++;
        if (trace) note($sformatf("answer at edge %0d to frame %0d CTU %0d: qp %0d fallback %0d (%s)", at, r.frame, r.ctu, qp, fallback, r.model_state));
        begin
          bit found = 1'b0;
          for (int i = 0; i < r.choices; i++)
            if (r.choice[i] == {fallback, qp}) found = 1'b1;
          if (!found)
            fail($sformatf("answer to frame %0d CTU %0d accepted at edge %0d: expected%s, seen qp %0d fallback %0d (%s)",
                           r.frame, r.ctu, origin, choice_text(r), qp, fallback, r.model_state));
        end
        if (script_answer.exists(origin)) begin
          if (script_answer[origin] != {fallback, qp})
            fail($sformatf("answer to frame %0d CTU %0d accepted at edge %0d: script expects qp %0d fallback %0d, seen qp %0d fallback %0d",
                           r.frame, r.ctu, origin, script_answer[origin][5:0], script_answer[origin][6], qp, fallback));
          script_answer.delete(origin);
        end
      end else if (valid !== 1'b0) begin
        fail($sformatf("qp_rsp_valid is %b after edge %0d", valid, at - 1));
      end else if (matched && r.mode == ANSWER_REQUIRED) begin
        fail($sformatf("no answer after edge %0d to the request for frame %0d CTU %0d accepted at edge %0d",
                       at - 1, r.frame, r.ctu, origin));
        if (script_answer.exists(origin)) script_answer.delete(origin);
      end else if (matched && script_answer.exists(origin)) begin
        script_answer.delete(origin);
      end
    endfunction

    function void report_accepted(longint at, int frame, int ctu, longint count, bit last);
      if (dropped(at)) return;
      if (loaded && frame == plan.frame && ctu < ctu_count(plan.settings)) begin
        longint pred = plan_pred(plan.position, ctu);
        dev = dev + count - pred;
        if (dev > DEV_LIMIT) dev = DEV_LIMIT;
        if (dev < -DEV_LIMIT) dev = -DEV_LIMIT;
        rem = rem - pred;
        if (rem < 0) rem = 0;
        delta = steer(dev, rem);
        if (trace) note($sformatf("report at edge %0d frame %0d CTU %0d count %0d: pred %0d dev %0d rem %0d delta %0d",
                                  at, frame, ctu, count, pred, dev, rem, delta));
        reports_applied++;
        applied_edge.push_back(at);
        applied_dev.push_back(dev);
        if (last) begin
          loaded = 1'b0;
          release_pending = 1'b1;
          release_edge = at;
        end
        push_state(at, at + 8);
      end else begin
        if (stale < 65535) stale++;
        reports_stale++;
        image.set(REG_STALE, at + 3, 32'hFFFF, 32'(stale));
        if (trace) note($sformatf("report at edge %0d frame %0d CTU %0d count %0d: stale %0d", at, frame, ctu, count, stale));
      end
    endfunction

    function void plan_seen(longint at, logic ready, logic [1:0] frame);
      if (ready === 1'b1 && previous_ready !== 1'b1) begin
        if (in_reset_window(at)) begin
          fail($sformatf("qp_plan_ready high at edge %0d while the core is in reset", at));
        end else if (expected.size() == 0) begin
          fail($sformatf("qp_plan_ready rose at edge %0d (frame %0d) with no measured frame waiting for a plan", at, frame));
        end else if (release_pending || loaded) begin
          fail($sformatf("qp_plan_ready rose at edge %0d before the previous plan was released", at));
        end else begin
          plan = expected.pop_front();
          if (frame !== 2'(plan.frame))
            fail($sformatf("qp_plan_frame is %0d at edge %0d, the plan of frame position %0d has frame number %0d",
                           frame, at, plan.position, plan.frame));
          loaded = 1'b1;
          if (plan_ends.size() > 0 && plan_ends[$].written > at - 1) begin
            image.retime(REG_DEVIATION, plan_ends[$].written + 1, at);
            image.retime(REG_PLAN_END, plan_ends[$].written + 1, at);
            plan_ends[$].written = at - 1;
          end
          applied_edge.delete();
          applied_dev.delete();
          dev = 0;
          rem = longint'(frame_plan_total[plan.position]);
          delta = 0;
          frames_planned++;
          plans_loaded++;
          last_fallback = fallback_qp(plan.settings);
          loaded_position = plan.position;
          loaded_edge = at;
          push_state(at - 8, at);
          // qp_plan_ready and STATUS are written at edge at - 1, the plan's figures one edge earlier
          image.set(REG_STATUS, at, 32'h70, {25'd0, 2'(plan.frame), 1'b1, 4'd0});
          image.set(REG_GAP, at - 1, '1, at - plan.end_edge > 131071 ? 32'd131071 : 32'(at - plan.end_edge));
          image.set(REG_OFFSET, at - 1, '1, 32'(frame_offset[plan.position]));
          image.set(REG_PLAN_TOTAL, at - 1, '1, frame_total_register[plan.position]);
          image.set(REG_FRAMES, at - 1, '1, {16'd0, 16'(frames_planned)});
          if (!quiet)
            note($sformatf("plan of frame position %0d (frame %0d) loaded at edge %0d, %0d edges after its frame end",
                           plan.position, plan.frame, at, at - plan.end_edge));
        end
      end else if (ready !== 1'b1 && previous_ready === 1'b1) begin
        if (!in_reset_window(at)) image.set(REG_STATUS, at, 32'h10, '0);
        if (in_reset_window(at)) begin
          loaded = 1'b0;
        end else if (release_pending && at == release_edge + 8) begin
          release_pending = 1'b0;
          register_release = 1'b0;
          end_plan(at, 1'b0, release_edge);
        end else if (register_release) begin
          // the write came first, so a report still in the entry is dropped as stale
          register_release = 1'b0;
          release_pending = 1'b0;
          loaded = 1'b0;
          push_state(at - 16, at + 8);
          end_plan(at, 1'b1, at - 3);
        end else if (release_pending) begin
          fail($sformatf("qp_plan_ready fell at edge %0d, the bits_last report accepted at edge %0d releases at edge %0d",
                         at, release_edge, release_edge + 8));
          release_pending = 1'b0;
          end_plan(at, 1'b0, release_edge);
        end else begin
          fail($sformatf("qp_plan_ready fell at edge %0d with no bits_last report, release write or reset", at));
          loaded = 1'b0;
        end
      end else if (ready === 1'b1) begin
        if (frame !== 2'(plan.frame) && (loaded || release_pending))
          fail($sformatf("qp_plan_frame changed to %0d at edge %0d while the plan of frame %0d is loaded", frame, at, plan.frame));
        if (release_pending && at == release_edge + 64)
          fail($sformatf("qp_plan_ready still high at edge %0d, 64 edges after the bits_last report", at));
      end
      if (ready !== 1'b1 && ready !== 1'b0 && !in_reset_window(at))
        fail($sformatf("qp_plan_ready is %b at edge %0d", ready, at));
      previous_ready = ready;
    endfunction

    // The plan fell at edge `at`. Reports accepted after `cutoff` never reached it and count as
    // stale. The registers are written once the last report that did reach it has been applied.
    function void end_plan(longint at, bit by_control, longint cutoff);
      plan_end_t entry;
      string cause = by_control ? "CONTROL" : "bits_last";
      longint final_dev = 0;
      longint last_update = -1;
      longint cut [$];
      while (applied_edge.size() > 0 && applied_edge[$] > cutoff) begin
        cut.push_front(applied_edge.pop_back());
        void'(applied_dev.pop_back());
        reports_applied--;
        reports_stale++;
      end
      // the reports cut off count at their own check, in order
      foreach (cut[i]) begin
        if (stale < 65535) stale++;
        image.set(REG_STALE, cut[i] + 3, 32'hFFFF, 32'(stale));
      end
      if (applied_edge.size() > 0) begin
        final_dev = applied_dev[$];
        last_update = applied_edge[$] + 8;
      end
      entry.fall_edge = at;
      entry.written = at > last_update ? at : last_update;
      entry.deviation = deviation_word(final_dev);
      entry.plan_end = {13'd0, by_control, 2'(plan.frame), plan_end_count(plan_ends.size() + 1)};
      plan_ends.push_back(entry);
      image.set(REG_DEVIATION, entry.written + 1, '1, entry.deviation);
      image.set(REG_PLAN_END, entry.written + 1, '1, entry.plan_end);
      applied_edge.delete();
      applied_dev.delete();
      if (!quiet)
        note($sformatf("plan of frame %0d ended at edge %0d by %s: DEVIATION 0x%08h, PLAN_END 0x%08h from edge %0d",
                       plan.frame, at, cause, entry.deviation, entry.plan_end, entry.written));
    endfunction

    // plan ends written before edge `limit`
    function int plan_ends_before(longint limit);
      int count = 0;
      foreach (plan_ends[i])
        if (plan_ends[i].written < limit) count = i + 1;
      return count;
    endfunction

    function logic [31:0] plan_end_value(int count, bit deviation);
      if (count == 0) return 32'h0;
      return deviation ? plan_ends[count - 1].deviation : plan_ends[count - 1].plan_end;
    endfunction

    // rst_n fell between edge0 and edge0 + 1
    function void core_reset_fall(longint edge0);
      reset_edge = edge0;
      in_reset = 1'b1;
      image.core_reset_fall(edge0);
      for (int i = 0; i < REQUEST_RING; i++)
        if (requests[i].valid && requests[i].at >= edge0 - 1 && requests[i].at <= edge0)
          requests[i].mode = ANSWER_OPTIONAL;
    endfunction

    function void core_reset_effective();
      clear_state();
    endfunction

    // rst_n rose between edge0 and edge0 + 1
    function void core_reset_rise(longint edge0);
      rise_edge = edge0;
      in_reset = 1'b0;
      image.core_reset_rise(edge0);
    endfunction
  endclass

  // frame store model
  class stream_driver;
    virtual nrc_port_if port;
    settings_model settings;
    answer_scoreboard score;

    random_source random;
    int stall_percent;
    int active;
    bit abort;
    bit halt_on_abort;
    bit frame_open;
    int open_position;
    int open_frame;
    setting_set_t open_settings;
    longint beats_accepted;
    int blocks_sent;
    int frames_ended;
    longint last_accept_edge;

    bit start_seen [FRAME_LIMIT];
    longint start_edge [FRAME_LIMIT];
    longint end_edge [FRAME_LIMIT];
    realtime start_time [FRAME_LIMIT];
    realtime end_time [FRAME_LIMIT];
    longint sample_count [FRAME_LIMIT];

    function new(virtual nrc_port_if port, settings_model settings, answer_scoreboard score);
      this.port = port;
      this.settings = settings;
      this.score = score;
      random = new(1);
      stall_percent = 0;
      active = 0;
      abort = 1'b0;
      halt_on_abort = 1'b0;
      frame_open = 1'b0;
      open_position = -1;
      open_frame = 0;
      beats_accepted = 0;
      blocks_sent = 0;
      frames_ended = 0;
      last_accept_edge = -1;
      for (int i = 0; i < FRAME_LIMIT; i++) begin
        start_seen[i] = 1'b0;
        start_edge[i] = -1;
        end_edge[i] = -1;
        sample_count[i] = 0;
      end
    endfunction

    function void beat_accepted(longint at, int beat, logic [15:0] mark, int position);
      beats_accepted++;
      last_accept_edge = at;
      if (score.dropped(at)) return;
      if (beat == 0 && mark[15]) begin
        frame_open = 1'b1;
        open_position = position;
        open_frame = int'(mark[13:12]);
        // the commit is made at edge at + 2, and the pending bit cleared with it
        if (settings.frame_start()) score.image.set(REG_STATUS, at + 3, 32'h100, 32'(settings.refused) << 8);
        score.image.resync(REG_CONTROL, at + 3, at + 3, 32'h1, '0);
        open_settings = settings.working;
        start_seen[position] = 1'b1;
        start_edge[position] = at;
        start_time[position] = $realtime;
        sample_count[position] = 0;
        if (open_settings != case_settings[position])
          fail($sformatf("settings at the start of frame position %0d differ from the case's (bench programming)", position));
      end
      if (frame_open && position == open_position) begin
        sample_count[position] += 16;
        end_edge[position] = at;
        end_time[position] = $realtime;
      end
      if (beat == 3 && mark[14] && frame_open) begin
        plan_entry_t entry;
        entry.position = open_position;
        entry.frame = open_frame;
        entry.settings = open_settings;
        entry.end_edge = at;
        score.expect_plan(entry);
        frame_open = 1'b0;
        frames_ended++;
      end
    endfunction

    function void core_reset();
      frame_open = 1'b0;
      if (active > 0) abort = 1'b1;
    endfunction

    task send_block(int index, int position);
      beat_set_t beats = block_beats(block_word[index]);
      logic [15:0] mark = block_word[index][63:48];
      for (int b = 0; b < 4; b++) begin
        bit accepted = 1'b0;
        port.smp_data = beats[b];
        port.smp_mark = mark;
        while (!accepted) begin
          if (abort) begin
            port.smp_valid = 1'b0;
            return;
          end
          port.smp_valid = stall_percent == 0 || random.range(0, 99) >= stall_percent;
          @(posedge port.clk);
          accepted = port.smp_valid && port.smp_ready === 1'b1;
          if (accepted) beat_accepted(port.cycle, b, mark, position);
          #(port.skew);
        end
      end
      blocks_sent++;
    endtask

    // blocks first .. last as frame position `position`, then valid drops
    // active is counted up and down, not set and cleared: Verilator drops a member store
    // that the same task overwrites after a call into another method that waits
    task send_blocks(int first, int last, int position);
      active++;
      abort = 1'b0;
      // A caller that returns on a reg_clk edge can start the stream in the time step of a
      // clk edge, where the block takes a beat that this driver does not count. Such a start
      // waits for the skew after the next clk edge, and a start at that skew, as after
      // the previous batch, goes on at once so that frames can follow back to back.
      if ($realtime < port.clk_edge_time + port.skew - 0.002 || $realtime > port.clk_edge_time + port.skew + 0.002) begin
        @(posedge port.clk);
        #(port.skew);
      end
      for (int i = first; i <= last; i++) begin
        send_block(i, position);
        if (abort) begin
          abort = 1'b0;
          if (halt_on_abort) break;
        end
      end
      port.smp_valid = 1'b0;
      active--;
    endtask

    task send_frame(int position);
      send_blocks(frame_first_block[position], frame_last_block[position], position);
    endtask

    function real sample_rate(int position, real period_ns);
      longint edges = end_edge[position] - start_edge[position] + 1;
      if (edges <= 0) return 0.0;
      return real'(sample_count[position]) / (real'(edges) * period_ns);
    endfunction
  endclass

  // register host
  class register_driver;
    virtual nrc_port_if port;
    settings_model settings;
    answer_scoreboard score;
    int busy;
    bit abort;
    int timeout;
    realtime ack_time;
    longint request_edge;
    longint ack_edge;
    longint sample_reg_edge;
    longint ack_reg_edge;
    longint clear_reg_edge;
    longint serve_first;
    longint serve_last;
    longint served_at;
    longint raised;
    longint accesses;
    logic [31:0] first_plan_end;

    function new(virtual nrc_port_if port, settings_model settings, answer_scoreboard score);
      this.port = port;
      this.settings = settings;
      this.score = score;
      busy = 0;
      abort = 1'b0;
      timeout = 20000;
      accesses = 0;
      raised = 0;
    endfunction

    task access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata, output bit done);
      int waited = 0;
      while (busy > 0) @(posedge port.reg_clk);
      busy++;
      done = 1'b0;
      rdata = '0;
      @(posedge port.reg_clk);
      #(port.reg_skew);
      port.reg_we = write;
      port.reg_addr = address;
      port.reg_wdata = data;
      port.reg_req = 1'b1;
      request_edge = port.cycle;
      sample_reg_edge = port.reg_cycle;
      clear_reg_edge = -1;
      // served at the third clk edge after reg_clk edge 1, or the fourth if the synchronizer
      // resolves late, and after a core reset that is due then
      serve_first = port.clk_edge_after(port.reg_edge_time(sample_reg_edge + 1)) + 2;
      serve_last = serve_first + 1;
      score.image.forget(request_edge);
      raised++;
      if (write && {address[11:2], 2'b00} == REG_CONTROL) begin
        if (data[1] && score.loaded) score.register_release = 1'b1;
        if (data[2]) begin
          score.stale = 0;
          score.frames_planned = 0;
        end
      end
      while (!abort) begin
        @(posedge port.reg_clk);
        if (abort) break;
        if (port.reg_ack === 1'b1) begin
          done = 1'b1;
          break;
        end
        waited++;
        if (waited == timeout) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%03h", timeout, write ? "write" : "read", address));
          break;
        end
      end
      serve_first = score.image.serving_edge(serve_first);
      serve_last = score.image.serving_edge(serve_last);
      if (done) begin
        rdata = port.reg_rdata;
        ack_time = $realtime;
        ack_edge = port.cycle;
        ack_reg_edge = port.reg_cycle;
        accesses++;
        if (write) settings.write(address, data);
        if (write && {address[11:2], 2'b00} == REG_CONTROL) begin
          if (data[0]) score.image.change(REG_CONTROL, serve_first + 1, serve_last + 1, 32'h1, 32'h1);
          // a clear acts one edge after it is served
          if (data[2]) begin
            score.image.resync(REG_STALE, serve_first + 2, serve_last + 2, '1, '0);
            score.image.resync(REG_FRAMES, serve_first + 2, serve_last + 2, '1, '0);
          end
        end
        if (!write && score.image.tracked(address)) begin
          if (!score.image.holds(address, serve_first, serve_last, rdata, served_at))
            fail($sformatf("register 0x%03h reads 0x%08h, served at clk edge %0d or %0d, where the model holds %s",
                           address, rdata, serve_first, serve_last, score.image.expected_text(address, serve_first, serve_last)));
          else if (score.trace && serve_first != serve_last && served_at == serve_last)
            note($sformatf("register 0x%03h read as served at the later edge %0d", address, served_at));
        end
        if (score.trace) note($sformatf("register %s 0x%03h: 0x%08h", write ? "write" : "read", address, write ? data : rdata));
      end else if (write && {address[11:2], 2'b00} == REG_CONTROL) begin
        // a write cut off by reg_rst_n may have acted or not
        if (data[0]) score.image.lose(REG_CONTROL, serve_first + 1, 32'h1);
        if (data[2]) begin
          score.image.lose(REG_STALE, serve_first + 2, '1);
          score.image.lose(REG_FRAMES, serve_first + 2, '1);
        end
      end
      #(port.reg_skew);
      port.reg_req = 1'b0;
      waited = 0;
      while (done && !abort) begin
        @(posedge port.reg_clk);
        if (abort) break;
        if (port.reg_ack === 1'b0) begin
          clear_reg_edge = port.reg_cycle;
          break;
        end
        waited++;
        if (waited == timeout) begin
          fail($sformatf("reg_ack stays high %0d reg_clk cycles after reg_req fell (0x%03h)", timeout, address));
          break;
        end
      end
      busy--;
    endtask

    task read(logic [11:0] address, output logic [31:0] data);
      bit done;
      access(1'b0, address, '0, data, done);
    endtask

    task write(logic [11:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit done;
      access(1'b1, address, data, ignored, done);
    endtask

    // whether the model's bits under `mask` are alike at both serving edges of the last read
    function bit steady(logic [11:0] address, logic [31:0] mask);
      return !score.image.tracked(address) || score.image.steady(address, serve_first, serve_last, mask);
    endfunction

    // A read that meets a change of a modelled register is held to the model's word at its
    // serving edge alone, since the value the caller names holds on one side of the change only.
    task expect_value(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] data;
      read(address, data);
      if (!steady(address, mask)) begin
        note($sformatf("%s: the read of 0x%03h met a change at clk edge %0d or %0d", what, address, serve_first, serve_last));
        return;
      end
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
    endtask

    // a read of PLAN_END or DEVIATION must show the plan ends written before one of its two
    // serving edges
    task read_plan_end(bit deviation, output logic [31:0] data, output int count, input string what);
      string name = deviation ? "DEVIATION" : "PLAN_END";
      int low;
      int high;
      read(deviation ? REG_DEVIATION : REG_PLAN_END, data);
      low = score.plan_ends_before(serve_first);
      high = score.plan_ends_before(serve_last);
      count = -1;
      for (int n = low; n <= high; n++)
        if (data === score.plan_end_value(n, deviation)) count = n;
      if (count < 0)
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h after %0d plan ends%s", what,
                       name, data, score.plan_end_value(high, deviation), high,
                       high > low ? $sformatf(" or an earlier value from %0d on", low) : ""));
    endtask

    // PLAN_END, DEVIATION and PLAN_END as software reads them, kept when both counts agree
    task check_plan_end(string what, bit settle = 1'b1);
      logic [31:0] first;
      logic [31:0] deviation;
      logic [31:0] second;
      int first_count;
      int deviation_count;
      int second_count;
      int waited = 0;

      // a plan end under way is waited for, so that the reads must show it
      while (settle && (score.release_pending || score.register_release) && waited < 4000) begin
        @(posedge port.clk);
        waited++;
      end
      if (waited == 4000) fail($sformatf("%s: no plan end 4000 cycles after its release", what));
      while (settle && score.plan_ends.size() > 0 && port.cycle <= score.plan_ends[$].written) @(posedge port.clk);

      for (int attempt = 0; attempt < 4; attempt++) begin
        read_plan_end(1'b0, first, first_count, what);
        read_plan_end(1'b1, deviation, deviation_count, what);
        read_plan_end(1'b0, second, second_count, what);
        if (attempt == 0) first_plan_end = first;
        if (first[15:0] !== second[15:0]) continue;
        if (first_count >= 0 && deviation !== score.plan_end_value(first_count, 1'b1))
          fail($sformatf("%s: DEVIATION reads 0x%08h between two PLAN_END reads of 0x%08h, 0x%08h expected",
                         what, deviation, first, score.plan_end_value(first_count, 1'b1)));
        if (score.trace) note($sformatf("%s: PLAN_END 0x%08h DEVIATION 0x%08h", what, first, deviation));
        return;
      end
      fail($sformatf("%s: the PLAN_END count changed between the reads of four attempts", what));
    endtask

    // every setting that differs from the current shadow value, then the commit
    task program_settings(setting_set_t target);
      for (int i = 0; i < SETTINGS; i++)
        if (settings.shadow[i] != target[i]) write(REG_GEOMETRY + 12'(4 * i), target[i]);
      write(REG_CONTROL, CONTROL_COMMIT);
    endtask

    task apply_case_writes(int position);
      for (int w = 0; w < write_total; w++)
        if (int'(write_word[w][55:48]) == position) write(write_word[w][43:32], write_word[w][31:0]);
    endtask
  endclass

  // encoder model: QP requests and bit reports
  class encoder_driver;
    virtual nrc_port_if port;
    answer_scoreboard score;
    register_driver registers;
    random_source random;
    int timeout;
    int section_pace [FRAME_LIMIT];
    bit sweep_on_wait;
    bit check_registers_on_wait;
    bit halt;
    longint report_edge;
    bit plan_checked [longint];

    function new(virtual nrc_port_if port, answer_scoreboard score, register_driver registers);
      this.port = port;
      this.score = score;
      this.registers = registers;
      random = new(2);
      timeout = 400000;
      for (int i = 0; i < FRAME_LIMIT; i++) section_pace[i] = 0;
      sweep_on_wait = 1'b1;
      check_registers_on_wait = 1'b1;
      halt = 1'b0;
      report_edge = -100;
    endfunction

    task step(int cycles);
      repeat (cycles) @(posedge port.clk);
      #(port.skew);
    endtask

    task request(int frame, int ctu, output longint at);
      int waited = 0;
      // A start in the time step of a clk edge, as after a register access, races the port
      // register, which may take the request at that edge or the next. It waits for the skew.
      if (port.at_clk_edge()) #(port.skew);
      port.qp_req_frame = 2'(frame);
      port.qp_req_ctu = 11'(ctu);
      port.qp_req_valid = 1'b1;
      at = -1;
      while (1) begin
        @(posedge port.clk);
        if (port.qp_req_ready === 1'b1) begin
          at = port.cycle;
          break;
        end
        waited++;
        if (halt || waited == timeout) begin
          if (!halt) fail($sformatf("QP request for frame %0d CTU %0d not accepted in %0d cycles", frame, ctu, timeout));
          break;
        end
      end
      #(port.skew);
      port.qp_req_valid = 1'b0;
    endtask

    task report(int frame, int ctu, longint count, bit last, output longint at);
      int waited = 0;
      if (port.at_clk_edge()) #(port.skew);
      port.bits_frame = 2'(frame);
      port.bits_ctu = 11'(ctu);
      port.bits_count = 24'(count);
      port.bits_last = last;
      port.bits_valid = 1'b1;
      at = -1;
      while (1) begin
        @(posedge port.clk);
        if (port.bits_ready === 1'b1) begin
          at = port.cycle;
          report_edge = at;
          break;
        end
        waited++;
        if (halt || waited == timeout) begin
          if (!halt) fail($sformatf("bit report for frame %0d CTU %0d not accepted in %0d cycles", frame, ctu, timeout));
          break;
        end
      end
      #(port.skew);
      port.bits_valid = 1'b0;
      port.bits_last = 1'b0;
    endtask

    task wait_plan(int frame);
      int waited = 0;
      while (!(port.qp_plan_ready === 1'b1 && port.qp_plan_frame === 2'(frame) && score.loaded && score.plan.frame == frame)) begin
        @(posedge port.clk);
        if (halt) break;
        waited++;
        if (waited == timeout * 4) begin
          fail($sformatf("no plan of frame %0d within %0d cycles", frame, timeout * 4));
          halt = 1'b1;
          break;
        end
      end
      #(port.skew);
    endtask

    // every CTU of the loaded plan, one request a cycle, before any report
    task sweep(int frame, int count);
      longint at;
      for (int c = 0; c < count && !halt; c++) request(frame, c, at);
    endtask

    // registers that belong to the plan just loaded
    task check_plan_registers();
      int position = score.loaded_position;
      logic [31:0] data;
      if (position < 0) return;
      plan_checked[score.loaded_edge] = 1'b1;
      registers.expect_value(REG_OFFSET, 32'(frame_offset[position]), '1, $sformatf("OFFSET of frame position %0d", position));
      registers.expect_value(REG_PLAN_TOTAL, frame_total_register[position], '1, $sformatf("PLAN_TOTAL of frame position %0d", position));
      registers.expect_value(REG_FRAMES, 32'(score.frames_planned), 32'hFFFF, "FRAMES");
      // plan loaded, plan frame, refused flag and GAP are held to the model at the serving edge
      // by every read
      registers.read(REG_STATUS, data);
      if (data[STATUS_BIST_ACTIVE] !== 1'b0)
        fail($sformatf("STATUS 0x%08h shows BIST active during a frame", data));
      registers.read(REG_GAP, data);
    endtask

    task wait_report_spacing();
      while (port.cycle < report_edge + 8) @(posedge port.clk);
      #(port.skew);
    endtask

    // the case's corrector script, with a sweep at each plan
    task run_script();
      int section = -1;
      int pace = 0;
      bit end_due = 1'b0;
      longint at;
      for (int i = 0; i < script_total && !halt; i++) begin
        logic [63:0] w = script_word[i];
        int kind = int'(w[63:60]);
        int frame = int'(w[57:56]);
        case (kind)
          1: begin
            wait_plan(frame);
            section++;
            end_due = section > 0;
            pace = section < FRAME_LIMIT ? section_pace[section] : 0;
            if (check_registers_on_wait) check_plan_registers();
            if (sweep_on_wait && score.loaded) sweep(frame, ctu_count(score.plan.settings));
          end
          2: begin
            report(frame, int'(w[42:32]), longint'(w[23:0]), w[52], at);
            // the previous plan's end, read once the first report of this plan has been applied
            if (end_due) begin
              wait_report_spacing();
              registers.check_plan_end($sformatf("plan end before script event %0d", i));
              end_due = 1'b0;
            end
            if (pace > 0) step(pace);
          end
          3: begin
            wait_report_spacing();
            request(frame, int'(w[42:32]), at);
            if (at >= 0) score.expect_script_answer(at, {w[8], w[5:0]});
            if (pace > 0) step(pace);
          end
          4: begin
            logic [31:0] data;
            while (port.cycle < report_edge + 16) @(posedge port.clk);
            registers.read(REG_STALE, data);
            if (registers.steady(REG_STALE, 32'hFFFF) && data[15:0] !== w[15:0])
              fail($sformatf("STALE reads %0d at script event %0d, the script expects %0d", data[15:0], i, w[15:0]));
            if (registers.steady(REG_STALE, 32'hFFFF) && data[15:0] !== 16'(score.stale))
              fail($sformatf("STALE reads %0d at script event %0d, the bench counted %0d", data[15:0], i, score.stale));
          end
          default: fail($sformatf("script event %0d has unknown kind %0d", i, kind));
        endcase
      end
      if (!halt) begin
        wait_report_spacing();
        registers.check_plan_end("plan end after the script");
      end
    endtask

    // a final pass of the bench's own: a request and a report for every CTU
    task code_frame(int frame, int count, int pace, bit release_plan, int stale_percent);
      longint at;
      for (int c = 0; c < count && !halt; c++) begin
        longint pred = 1000;
        longint bits;
        if (score.loaded && score.plan.frame == frame && c < CTU_LIMIT) pred = plan_pred(score.plan.position, c);
        bits = c < count / 2 ? pred * 3 / 2 : pred / 2;
        bits = bits + random.range(-int'(bits / 4), int'(bits / 4));
        if (bits < 0) bits = 0;
        if (bits > 24'hFFFFFF) bits = 24'hFFFFFF;
        request(frame, c, at);
        if (stale_percent > 0 && random.range(0, 99) < stale_percent) begin
          if (count < 2048 && random.range(0, 1)) report(frame, 2047, bits, 1'b0, at);
          else report((frame + 1) % 4, c, bits, 1'b0, at);
        end
        report(frame, c, bits, release_plan && c == count - 1, at);
        if (pace > 0) step(pace);
      end
    endtask
  endclass

  // tap controller states
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR,
    STATE_UNKNOWN
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          return STATE_UNKNOWN;
    endcase
  endfunction

  // the TMS value that moves one step from `state` towards `target`
  function automatic logic tap_route(tap_state_t state, tap_state_t target);
    tap_state_t frontier [$];
    tap_state_t parent [17];
    logic parent_tms [17];
    bit seen [17];
    tap_state_t s;
    for (int i = 0; i < 17; i++) seen[i] = 1'b0;
    frontier.push_back(state);
    seen[state] = 1'b1;
    while (frontier.size() > 0) begin
      s = frontier.pop_front();
      for (int t = 0; t < 2; t++) begin
        tap_state_t n = tap_next(s, logic'(t));
        if (!seen[n]) begin
          seen[n] = 1'b1;
          parent[n] = s;
          parent_tms[n] = logic'(t);
          frontier.push_back(n);
        end
      end
    end
    s = target;
    while (parent[s] != state) s = parent[s];
    return parent_tms[s];
  endfunction

  class tap_driver;
    virtual nrc_port_if port;
    random_source random;
    tap_state_t state;
    int high_run;

    function new(virtual nrc_port_if port);
      this.port = port;
      random = new(3);
      state = STATE_UNKNOWN;
      high_run = 0;
    endfunction

    // one TCK cycle: inputs change after the falling edge, TDO is read at the rising one
    task clock(logic tms, logic tdi, output logic tdo);
      @(negedge port.tck);
      port.tms = tms;
      port.tdi = tdi;
      @(posedge port.tck);
      tdo = port.tdo;
      high_run = tms ? high_run + 1 : 0;
      state = high_run >= 5 ? TEST_LOGIC_RESET : tap_next(state, tms);
    endtask

    task reset();
      logic tdo;
      repeat (5) clock(1'b1, 1'b0, tdo);
    endtask

    task goto(tap_state_t target);
      logic tdo;
      if (state == STATE_UNKNOWN) reset();
      while (state != target) clock(tap_route(state, target), 1'b0, tdo);
    endtask

    task idle();
      goto(RUN_TEST_IDLE);
    endtask

    task shift_ir(logic [3:0] code, output logic [3:0] captured);
      logic tdo;
      goto(SHIFT_IR);
      for (int i = 0; i < 4; i++) begin
        clock(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      goto(RUN_TEST_IDLE);
    endtask

    task load_ir(logic [3:0] code);
      logic [3:0] captured;
      shift_ir(code, captured);
    endtask

    // shifts `length` bits, least significant first, and passes Update-DR
    task shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
      logic tdo;
      data_out = '0;
      goto(SHIFT_DR);
      for (int i = 0; i < length; i++) begin
        clock(i == length - 1, data_in[i], tdo);
        data_out[i] = tdo;
      end
      goto(RUN_TEST_IDLE);
    endtask

    task random_walk(int cycles);
      logic tdo;
      for (int i = 0; i < cycles; i++) clock(logic'(random.range(0, 2) == 0), logic'(random.range(0, 1)), tdo);
    endtask

    task bist_start();
      logic [63:0] ignored;
      load_ir(IR_BIST_CONTROL);
      shift_dr(1, 64'h0, ignored);
      shift_dr(1, 64'h1, ignored);
    endtask

    task bist_status(output logic [BIST_STATUS_LENGTH-1:0] status);
      logic [63:0] data;
      load_ir(IR_BIST_STATUS);
      shift_dr(BIST_STATUS_LENGTH, 64'h0, data);
      status = data[BIST_STATUS_LENGTH-1:0];
    endtask
  endclass

endpackage
