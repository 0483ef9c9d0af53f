`timescale 1ns/1ps

package iecc_model_pkg;

  localparam int REGIONS = 16;
  localparam int RESET_DRAIN_CYCLES = 64;

  typedef logic [511:0] line_t;
  typedef logic [127:0] beat_t;
  typedef logic [25:0] line_addr_t;

  localparam int MODE_OFF = 0;
  localparam int MODE_PLAIN = 1;
  localparam int MODE_PACKED = 2;
  localparam int MODE_RAW = 3;

  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // A control transfer is answered with SLVERR, and has no effect, when core_rst_n is low in
  // any cycle of its window: from CAUGHT_BEFORE cycles before its first handshake to
  // WRITE_CAUGHT_AFTER cycles after the last handshake of a write, or READ_CAUGHT_AFTER cycles after
  // the AR handshake of a read.
  localparam int CAUGHT_BEFORE      = 4;
  localparam int WRITE_CAUGHT_AFTER = 2;
  localparam int READ_CAUGHT_AFTER  = 2;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CE_COUNT = 12'h010;
  localparam logic [11:0] REG_UE_COUNT = 12'h014;
  localparam logic [11:0] REG_PROT_COUNT = 12'h018;
  localparam logic [11:0] REG_CE_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_LOG_STATUS = 12'h020;
  localparam logic [11:0] REG_LOG_ADDR = 12'h024;
  localparam logic [11:0] REG_INFO = 12'h028;
  localparam logic [11:0] REG_REGION = 12'h100;

  localparam logic [7:0] MAP_VERSION = 8'h02;

  localparam int IRQ_CE = 0;
  localparam int IRQ_UE = 1;
  localparam int IRQ_PROTOCOL = 2;
  localparam int IRQ_PHASE = 3;
  localparam int IRQ_UNMAPPED = 4;

  // CODE TABLES
  int plain_position [64];
  int packed_position [128];
  int plain_data_bit [128];
  int packed_data_bit [256];
  logic [63:0] plain_cover [7];
  logic [127:0] packed_cover [8];

  function automatic bit is_power_of_two(int value);
    return value > 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic void build_code_tables();
    int position;

    for (int s = 0; s < 128; s++) plain_data_bit[s] = -1;
    for (int s = 0; s < 256; s++) packed_data_bit[s] = -1;

    position = 1;
    for (int j = 0; j < 64; j++) begin
      while (is_power_of_two(position)) position++;
      plain_position[j] = position;
      plain_data_bit[position] = j;
      position++;
    end

    position = 1;
    for (int j = 0; j < 128; j++) begin
      while (is_power_of_two(position)) position++;
      packed_position[j] = position;
      packed_data_bit[position] = j;
      position++;
    end

    for (int i = 0; i < 7; i++) begin
      plain_cover[i] = '0;
      for (int j = 0; j < 64; j++) plain_cover[i][j] = plain_position[j][i];
    end
    for (int i = 0; i < 8; i++) begin
      packed_cover[i] = '0;
      for (int j = 0; j < 128; j++) packed_cover[i][j] = packed_position[j][i];
    end
  endfunction

  // ENCODERS
  function automatic logic [7:0] encode_plain(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^(data & plain_cover[i]);
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [8:0] encode_packed(logic [127:0] data);
    logic [8:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & packed_cover[i]);
    check[8] = (^data) ^ (^check[7:0]);
    return check;
  endfunction

  // DECODERS
  typedef struct {
    logic [127:0] data;
    int result;
    logic [8:0] syndrome;
  } decode_t;

  function automatic decode_t decode_plain(logic [63:0] data, logic [7:0] check);
    decode_t outcome;
    logic [7:0] recomputed;
    logic [6:0] syndrome;
    logic parity;

    recomputed = encode_plain(data);
    syndrome = check[6:0] ^ recomputed[6:0];
    parity = (^data) ^ (^check);
    outcome.data = {64'h0, data};
    outcome.syndrome = {1'b0, parity, syndrome};
    if (!parity && syndrome == 0) begin
      outcome.result = CLEAN;
    end else if (parity && int'(syndrome) <= 71) begin
      outcome.result = CORRECTED;
      if (plain_data_bit[syndrome] >= 0) outcome.data[plain_data_bit[syndrome]] = ~data[plain_data_bit[syndrome]];
    end else begin
      outcome.result = UNCORRECTABLE;
    end
    return outcome;
  endfunction

  function automatic decode_t decode_packed(logic [127:0] data, logic [8:0] check);
    decode_t outcome;
    logic [8:0] recomputed;
    logic [7:0] syndrome;
    logic parity;

    recomputed = encode_packed(data);
    syndrome = check[7:0] ^ recomputed[7:0];
    parity = (^data) ^ (^check);
    outcome.data = data;
    outcome.syndrome = {parity, syndrome};
    if (!parity && syndrome == 0) begin
      outcome.result = CLEAN;
    end else if (parity && int'(syndrome) <= 136) begin
      outcome.result = CORRECTED;
      if (packed_data_bit[syndrome] >= 0) outcome.data[packed_data_bit[syndrome]] = ~data[packed_data_bit[syndrome]];
    end else begin
      outcome.result = UNCORRECTABLE;
    end
    return outcome;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // The bench draws from its own generator so that a reseeded $urandom cannot change a run.
  class iecc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int bound);
      longint unsigned value;
      if (bound <= 1) return 0;
      value = next64() >> 16;
      return int'(value % longint'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic line_t hashed_line(longint unsigned seed, longint unsigned key);
    line_t value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = mix64(seed ^ (key * 64'd8 + longint'(i)));
    return value;
  endfunction

  // LAYOUT TABLE
  class iecc_layout;
    line_addr_t base [REGIONS];
    line_addr_t limit [REGIONS];
    line_addr_t check [REGIONS];
    logic [1:0] mode [REGIONS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < REGIONS; r++) begin
        base[r] = '0;
        limit[r] = '0;
        check[r] = '0;
        mode[r] = '0;
      end
    endfunction

    function iecc_layout copy();
      iecc_layout other;
      other = new();
      for (int r = 0; r < REGIONS; r++) begin
        other.base[r] = base[r];
        other.limit[r] = limit[r];
        other.check[r] = check[r];
        other.mode[r] = mode[r];
      end
      return other;
    endfunction

    function bit same(iecc_layout other);
      for (int r = 0; r < REGIONS; r++) begin
        if (other.base[r] != base[r] || other.limit[r] != limit[r]) return 0;
        if (other.check[r] != check[r] || other.mode[r] != mode[r]) return 0;
      end
      return 1;
    endfunction

    function void set_region(int r, line_addr_t first, line_addr_t last, line_addr_t check_first, int kind);
      base[r] = first;
      limit[r] = last;
      check[r] = check_first;
      mode[r] = kind[1:0];
    endfunction

    function int lookup(line_addr_t line);
      for (int r = 0; r < REGIONS; r++) begin
        if (mode[r] != 2'd0 && base[r] <= line && line <= limit[r]) return r;
      end
      return -1;
    endfunction

    function int lines_per_check(int r);
      return (mode[r] == 2'd2) ? 14 : 8;
    endfunction

    function line_addr_t check_line(int r, line_addr_t line);
      line_addr_t offset;
      offset = line - base[r];
      return check[r] + line_addr_t'(int'(offset) / lines_per_check(r));
    endfunction

    function int field(int r, line_addr_t line);
      line_addr_t offset;
      offset = line - base[r];
      return int'(offset) % lines_per_check(r);
    endfunction

    // Check line that the DRAM image uses for a line, or -1 when the line is not protected.
    function longint protecting_check_line(line_addr_t line);
      int r;
      r = lookup(line);
      if (r < 0 || mode[r] == 2'd3) return -1;
      return longint'(check_line(r, line));
    endfunction

    function logic [31:0] read_register(logic [11:0] address);
      int r;
      r = int'(address[7:4]);
      case (address[3:2])
        2'd0: return {6'h0, base[r]};
        2'd1: return {6'h0, limit[r]};
        2'd2: return {6'h0, check[r]};
        default: return {30'h0, mode[r]};
      endcase
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int r;
      logic [31:0] lanes;
      logic [31:0] value;
      r = int'(address[7:4]);
      for (int i = 0; i < 4; i++) lanes[8*i +: 8] = {8{strobe[i]}};
      value = read_register(address);
      value = (value & ~lanes) | (data & lanes);
      case (address[3:2])
        2'd0: base[r] = value[25:0];
        2'd1: limit[r] = value[25:0];
        2'd2: check[r] = value[25:0];
        default: mode[r] = value[1:0];
      endcase
    endfunction
  endclass

  // MEMORY IMAGE
  // Data lines default to a hash of their address. Check lines are derived from the data
  // image through the layout that the DRAM contents follow, which may differ from the
  // programmed table.
  class iecc_memory;
    longint unsigned seed;
    line_t written [int unsigned];
    iecc_layout dram;

    function new(longint unsigned image_seed);
      seed = image_seed;
      dram = new();
    endfunction

    function line_t data(line_addr_t line);
      if (written.exists(int'(line))) return written[int'(line)];
      return hashed_line(seed, longint'(line));
    endfunction

    function void write(line_addr_t line, line_t value);
      written[int'(line)] = value;
    endfunction

    function line_t check_image(line_addr_t address);
      line_t content;
      content = hashed_line(seed ^ 64'h5A5A_0000_C0DE_0000, longint'(address));
      for (int r = REGIONS - 1; r >= 0; r--) begin
        int kind;
        int per;
        longint lines;
        longint checks;
        longint relative;
        kind = int'(dram.mode[r]);
        if (kind != MODE_PLAIN && kind != MODE_PACKED) continue;
        if (dram.limit[r] < dram.base[r]) continue;
        per = (kind == MODE_PACKED) ? 14 : 8;
        lines = longint'(dram.limit[r]) - longint'(dram.base[r]) + 1;
        checks = (lines + per - 1) / per;
        relative = longint'(line_addr_t'(address - dram.check[r]));
        if (relative >= checks) continue;
        for (int f = 0; f < per; f++) begin
          longint candidate;
          line_t value;
          candidate = longint'(dram.base[r]) + relative * per + f;
          if (candidate > longint'(dram.limit[r])) continue;
          if (dram.lookup(line_addr_t'(candidate)) != r) continue;
          value = data(line_addr_t'(candidate));
          if (kind == MODE_PLAIN) begin
            for (int j = 0; j < 8; j++) content[64*f + 8*j +: 8] = encode_plain(value[64*j +: 64]);
          end else begin
            for (int b = 0; b < 4; b++) content[36*f + 9*b +: 9] = encode_packed(value[128*b +: 128]);
          end
        end
      end
      return content;
    endfunction
  endclass

  // EXPECTED OUTCOME OF ONE REQUEST
  class iecc_expect;
    int region;
    int mode;
    bit unmapped;
    line_addr_t check_line;
    int field;
    longint check_key;
    beat_t beat [4];
    logic [1:0] resp [4];
    int event_result [$];
    int event_beat [$];
    int event_word [$];
    logic [8:0] event_syndrome [$];

    function bit protected_line();
      return mode == MODE_PLAIN || mode == MODE_PACKED;
    endfunction

    function bit same(iecc_expect other);
      for (int b = 0; b < 4; b++) begin
        if (beat[b] != other.beat[b] || resp[b] != other.resp[b]) return 0;
      end
      if (event_result.size() != other.event_result.size()) return 0;
      foreach (event_result[i]) begin
        if (event_result[i] != other.event_result[i] || event_beat[i] != other.event_beat[i]) return 0;
        if (event_word[i] != other.event_word[i] || event_syndrome[i] != other.event_syndrome[i]) return 0;
      end
      return unmapped == other.unmapped && mode == other.mode;
    endfunction
  endclass

  // ONE READ REQUEST
  class iecc_request;
    int number;
    int generation;
    logic [7:0] id;
    logic [31:0] address;
    line_addr_t line;
    line_t flips;
    bit hold_data;
    int slot;
    int present_cycle;
    int accept_cycle;
    line_t returned;
    iecc_expect outcomes [$];
    int check_epoch [$];
    int data_beats;
    int data_done_cycle;
    int first_r_cycle;
    int latency;

    function new(logic [7:0] request_id, logic [31:0] byte_address, line_t data_flips);
      id = request_id;
      address = byte_address;
      line = byte_address[31:6];
      flips = data_flips;
      hold_data = 0;
      slot = -1;
      present_cycle = -1;
      accept_cycle = -1;
      data_beats = 0;
      data_done_cycle = -1;
      first_r_cycle = -1;
      latency = -1;
    endfunction
  endclass

  // CHECK-LINE FETCH SEEN ON chk_req
  class iecc_fetch;
    bit hold;
    int slot;
    line_addr_t address;
    longint key;
    int epoch;
    int generation;
    int accept_cycle;
    int beats;
    int fourth_cycle;
    line_t content;
  endclass

  // LINE OR BEAT WAITING ON THE PHY
  class iecc_return;
    bit is_check;
    logic [6:0] tag;
    line_t content;
    int beats;            // beats in this item, 4 for a line and 1 for a stray beat
    int earliest;
    bit stale;            // issued before a core reset
    bit any_free_slot;    // stray data beat aimed at whichever slot is empty when it is sent
    iecc_request request;
    iecc_fetch fetch;

    function new(bit check_line, logic [6:0] return_tag, line_t data, int ready_cycle);
      is_check = check_line;
      tag = return_tag;
      content = data;
      beats = 4;
      earliest = ready_cycle;
      stale = 0;
      any_free_slot = 0;
      request = null;
      fetch = null;
    endfunction
  endclass

  // WRITE-PATH UPDATE OF ONE CHECK LINE
  class iecc_write;
    bit change_data;
    line_addr_t line;
    line_t value;
    line_addr_t check_address;
    line_t check_flips;
    int done_cycle;
    int apply_cycle;                  // cycle in which the scheduler takes the data and the update

    function new();
      apply_cycle = -1;
      change_data = 0;
      line = '0;
      value = '0;
      check_address = '0;
      check_flips = '0;
      done_cycle = -1;
    endfunction
  endclass

  // SOFTWARE-VISIBLE STATE
  class iecc_status;
    int window_depth;
    bit table_enable;
    logic [4:0] irq_status;
    logic [4:0] irq_enable;
    longint unsigned ce_count;
    longint unsigned ue_count;
    longint unsigned prot_count;
    logic [15:0] ce_threshold;
    bit ce_timed;                 // CE count and CE bit follow ce_cycle() instead of add_event()
    bit log_valid;
    bit log_overflow;
    bit log_overflow_open;
    bit log_cleared;
    bit log_class;
    bit log_packed;
    bit log_word;
    logic [1:0] log_beat;
    logic [8:0] log_syndrome;
    logic [7:0] log_id;
    line_addr_t log_address;
    longint log_beat_key;

    function new(int depth);
      window_depth = depth;
      reset();
    endfunction

    function void reset();
      table_enable = 0;
      irq_status = '0;
      irq_enable = '0;
      ce_count = 0;
      ue_count = 0;
      prot_count = 0;
      ce_threshold = '0;
      log_valid = 0;
      log_overflow = 0;
      log_overflow_open = 0;
      log_cleared = 0;
      log_class = 0;
      log_packed = 0;
      log_word = 0;
      log_beat = '0;
      log_syndrome = '0;
      log_id = '0;
      log_address = '0;
      log_beat_key = -1;
    endfunction

    function longint unsigned saturate(longint unsigned value);
      return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
    endfunction

    // Two events of one plain beat log word 0. Whether the second one also sets OVERFLOW
    // is left open by the interface note, so such a beat leaves OVERFLOW unchecked
    // until a later event settles it.
    function void add_event(int result, bit packed_mode, int word, int beat, logic [8:0] syndrome,
                            logic [7:0] id, line_addr_t address, longint beat_key);
      if (result == CORRECTED) begin
        if (!ce_timed) ce_cycle(1);
      end else begin
        ue_count = saturate(ue_count + 1);
        irq_status[IRQ_UE] = 1'b1;
      end
      if (!log_valid) begin
        log_valid = 1;
        log_class = (result == UNCORRECTABLE);
        log_packed = packed_mode;
        log_word = word[0];
        log_beat = beat[1:0];
        log_syndrome = syndrome;
        log_id = id;
        log_address = address;
        log_beat_key = beat_key;
      end else if (beat_key == log_beat_key && !log_overflow) begin
        log_overflow_open = 1;
      end else begin
        log_overflow = 1;
        log_overflow_open = 0;
      end
    endfunction

    // CE events of one cycle, judged together against the threshold held before the cycle.
    function void ce_cycle(int events);
      if (events == 0) return;
      ce_count = saturate(ce_count + longint'(events));
      if (ce_count >= longint'(ce_threshold)) irq_status[IRQ_CE] = 1'b1;
    endfunction

    function void write_threshold(logic [31:0] data, logic [3:0] strobe);
      if (strobe[0]) ce_threshold[7:0] = data[7:0];
      if (strobe[1]) ce_threshold[15:8] = data[15:8];
    endfunction

    function void dropped_beat();
      prot_count = saturate(prot_count + 1);
      irq_status[IRQ_PROTOCOL] = 1'b1;
    endfunction

    function void unmapped_request();
      irq_status[IRQ_UNMAPPED] = 1'b1;
    endfunction

    function void phase_error();
      irq_status[IRQ_PHASE] = 1'b1;
    endfunction

    function logic [31:0] log_status();
      return {8'h0, log_id, log_syndrome, log_beat, log_word, log_packed, log_class, log_overflow, log_valid};
    endfunction

    // Expected read value and the bits that are not compared.
    function logic [31:0] read_register(logic [11:0] address, iecc_layout layout, output logic [31:0] ignore);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      ignore = '0;
      if (word >= REG_REGION && word < REG_REGION + 12'h100) return layout.read_register(word);
      case (word)
        REG_CTRL: return {31'h0, table_enable};
        REG_STATUS: begin
          ignore = 32'h3;
          return 32'h0;
        end
        REG_IRQ_STATUS: return {27'h0, irq_status};
        REG_IRQ_ENABLE: return {27'h0, irq_enable};
        REG_CE_COUNT: return ce_count[31:0];
        REG_UE_COUNT: return ue_count[31:0];
        REG_PROT_COUNT: return prot_count[31:0];
        REG_CE_THRESHOLD: return {16'h0, ce_threshold};
        REG_LOG_STATUS: begin
          // After a clear only VALID and OVERFLOW are defined.
          if (log_overflow_open) ignore = 32'h2;
          if (!log_valid && log_cleared) ignore = 32'hFFFF_FFFC;
          return log_status();
        end
        REG_LOG_ADDR: return {6'h0, log_address};
        REG_INFO: return {16'h0, MAP_VERSION, 1'b0, 7'(window_depth)};
        default: return 32'h0;
      endcase
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, iecc_layout layout);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word >= REG_REGION && word < REG_REGION + 12'h100) begin
        layout.write_register(word, data, strobe);
        return;
      end
      case (word)
        REG_CTRL: if (strobe[0]) table_enable = data[0];
        REG_IRQ_STATUS: if (strobe[0]) irq_status = irq_status & ~data[4:0];
        REG_IRQ_ENABLE: if (strobe[0]) irq_enable = data[4:0];
        REG_CE_COUNT: ce_count = 0;
        REG_UE_COUNT: ue_count = 0;
        REG_PROT_COUNT: prot_count = 0;
        REG_CE_THRESHOLD: write_threshold(data, strobe);
        REG_LOG_STATUS: begin
          if (strobe[0] && data[0]) begin
            log_valid = 0;
            log_overflow = 0;
            log_overflow_open = 0;
            log_cleared = 1;
            log_beat_key = -1;
          end
        end
        default: ;
      endcase
    endfunction

    function bit irq_line();
      return |(irq_status & irq_enable);
    endfunction
  endclass

  // REFERENCE MODEL
  class iecc_model;
    iecc_memory memory;
    iecc_layout table_now;
    iecc_status status;
    int generation;
    int epoch_count;
    int epoch [int unsigned];
    line_t epoch_flips [int unsigned];

    function new(longint unsigned image_seed, int depth);
      build_code_tables();
      memory = new(image_seed);
      table_now = new();
      status = new(depth);
      generation = 0;
      epoch_count = 0;
    endfunction

    // Core reset: table, registers and every buffered check line are gone.
    function void core_reset();
      table_now.clear();
      status.reset();
      generation++;
      epoch.delete();
      epoch_flips.delete();
    endfunction

    function int epoch_of(line_addr_t address);
      if (epoch.exists(int'(address))) return epoch[int'(address)];
      return 0;
    endfunction

    function longint check_key(line_addr_t address);
      return (longint'(generation) << 48) | (longint'(epoch_of(address)) << 26) | longint'(address);
    endfunction

    // An invalidation starts a new epoch of the check line. Every copy fetched in the
    // epoch returns the same flipped bits, so every request of the epoch sees them.
    function void invalidate(line_addr_t address, line_t flips);
      epoch_count++;
      epoch[int'(address)] = epoch_count;
      epoch_flips[int'(address)] = flips;
    endfunction

    function line_t check_copy(line_addr_t address);
      line_t content;
      content = memory.check_image(address);
      if (epoch_flips.exists(int'(address))) content = content ^ epoch_flips[int'(address)];
      return content;
    endfunction

    function iecc_expect predict(iecc_layout layout, line_addr_t line, line_t received);
      iecc_expect outcome;
      int r;
      line_t copy;

      outcome = new();
      r = layout.lookup(line);
      outcome.region = r;
      outcome.unmapped = (r < 0);
      outcome.mode = (r < 0) ? MODE_OFF : int'(layout.mode[r]);
      outcome.check_line = '0;
      outcome.field = 0;
      outcome.check_key = -1;
      for (int b = 0; b < 4; b++) begin
        outcome.beat[b] = received[128*b +: 128];
        outcome.resp[b] = RESP_OKAY;
      end
      if (!outcome.protected_line()) return outcome;

      outcome.check_line = layout.check_line(r, line);
      outcome.field = layout.field(r, line);
      outcome.check_key = check_key(outcome.check_line);
      copy = check_copy(outcome.check_line);

      if (outcome.mode == MODE_PLAIN) begin
        logic [63:0] field_bits;
        field_bits = copy[64*outcome.field +: 64];
        for (int j = 0; j < 8; j++) begin
          decode_t word;
          word = decode_plain(received[64*j +: 64], field_bits[8*j +: 8]);
          outcome.beat[j/2][64*(j%2) +: 64] = word.data[63:0];
          if (word.result == UNCORRECTABLE) outcome.resp[j/2] = RESP_SLVERR;
          if (word.result != CLEAN) begin
            outcome.event_result.push_back(word.result);
            outcome.event_beat.push_back(j / 2);
            outcome.event_word.push_back(j % 2);
            outcome.event_syndrome.push_back(word.syndrome);
          end
        end
      end else begin
        logic [35:0] field_bits;
        field_bits = copy[36*outcome.field +: 36];
        for (int b = 0; b < 4; b++) begin
          decode_t codeword;
          codeword = decode_packed(received[128*b +: 128], field_bits[9*b +: 9]);
          outcome.beat[b] = codeword.data;
          if (codeword.result == UNCORRECTABLE) outcome.resp[b] = RESP_SLVERR;
          if (codeword.result != CLEAN) begin
            outcome.event_result.push_back(codeword.result);
            outcome.event_beat.push_back(b);
            outcome.event_word.push_back(0);
            outcome.event_syndrome.push_back(codeword.syndrome);
          end
        end
      end
      return outcome;
    endfunction

    // Events of a retired request, in beat and word order.
    function void retire(iecc_request request, iecc_expect outcome);
      if (outcome.unmapped) status.unmapped_request();
      foreach (outcome.event_result[i]) begin
        status.add_event(outcome.event_result[i], outcome.mode == MODE_PACKED, outcome.event_word[i],
                         outcome.event_beat[i], outcome.event_syndrome[i], request.id, request.line,
                         longint'(request.number) * 4 + outcome.event_beat[i]);
      end
    endfunction
  endclass

endpackage
