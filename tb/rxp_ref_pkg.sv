// ============================================================================
// rxp_ref_pkg.sv : untimed reference model of the receive port
// ============================================================================

package rxp_ref_pkg;

  import kamenz_pkg::*;

  typedef logic [8*FLIT_BYTES-1:0] flit_t;
  typedef logic [SLOT_W-1:0]       slot_t;

  typedef enum int {
    VERDICT_GOOD,
    VERDICT_CORRECTED,
    VERDICT_FEC_BAD,
    VERDICT_CRC_BAD
  } verdict_t;

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [7:0]  gf_exp    [0:509];
  int          gf_log    [0:255];
  logic [63:0] crc_table [0:255];

  function automatic void init_tables();
    logic [8:0]  element;
    logic [63:0] remainder;

    element = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i]                = element[7:0];
      gf_exp[i + 255]          = element[7:0];
      gf_log[int'(element[7:0])] = i;
      element = element << 1;
      if (element[8])
        element = element ^ {1'b1, GF_POLY};
    end
    gf_log[0] = -1;

    for (int i = 0; i < 256; i++) begin
      remainder = {i[7:0], 56'd0};
      for (int k = 0; k < 8; k++)
        remainder = remainder[63] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
      crc_table[i] = remainder;
    end
  endfunction

  // ==========================================================================
  // Byte and slot access
  // ==========================================================================

  function automatic logic [7:0] get_byte(flit_t flit, int index);
    return flit[8*index +: 8];
  endfunction

  function automatic flit_t set_byte(flit_t flit, int index, logic [7:0] value);
    flit[8*index +: 8] = value;
    return flit;
  endfunction

  // Slot 0 is 14 bytes long and comes out zero-extended to 128 bits.
  function automatic slot_t get_slot(flit_t flit, int slot);
    if (slot == 0)
      return {16'd0, flit[8*2 +: 112]};
    return flit[8*16*slot +: 128];
  endfunction

  function automatic flit_t set_slot(flit_t flit, int slot, slot_t value);
    if (slot == 0)
      flit[8*2 +: 112] = value[111:0];
    else
      flit[8*16*slot +: 128] = value;
    return flit;
  endfunction

  function automatic logic [1:0] flit_type(flit_t flit);
    return flit[1:0];
  endfunction

  function automatic logic [9:0] flit_seq(flit_t flit);
    return flit[15:6];
  endfunction

  function automatic logic [15:0] flit_credit(flit_t flit);
    return flit[8*240 +: 16];
  endfunction

  function automatic flit_t set_header(flit_t flit, logic [1:0] kind, logic [9:0] seq);
    flit[15:0] = {seq, 4'd0, kind};
    return flit;
  endfunction

  function automatic flit_t set_credit(flit_t flit, logic [15:0] credit);
    flit[8*240 +: 16] = credit;
    return flit;
  endfunction

  // ==========================================================================
  // GF(2^8) arithmetic
  // ==========================================================================

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0)
      return 8'd0;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  // ==========================================================================
  // FEC
  // ==========================================================================

  function automatic int codeword_length(int codeword);
    return (codeword == 0) ? 86 : 85;
  endfunction

  function automatic int byte_position(int index);
    return codeword_length(index % 3) - 1 - index / 3;
  endfunction

  function automatic int position_byte(int codeword, int position);
    return 3 * (codeword_length(codeword) - 1 - position) + codeword;
  endfunction

  // The loops over a flit's bytes carry 'verilator unroll_disable'. The
  // simulator inlines these functions into every caller, about 90 copies in
  // the test sequence. Unrolled there, these loops and the slot loop of the
  // bench's build_payload made the bench's C++ 253 MB and its compile 71
  // minutes on a 2.0 GHz core; kept rolled, 48 MB and 41 minutes, and every
  // run prints the same lines.
  function automatic void syndromes(flit_t flit, int codeword,
                                    output logic [7:0] s0, output logic [7:0] s1);
    logic [7:0] value;
    int         position;

    s0 = 8'd0;
    s1 = 8'd0;
    position = codeword_length(codeword) - 1;
    /* verilator unroll_disable */
    for (int index = codeword; index < FLIT_BYTES; index += 3) begin
      value = flit[8*index +: 8];
      s0 ^= value;
      s1 ^= gf_mul(value, gf_exp[position]);
      position--;
    end
  endfunction

  // Check symbols solve c1 + c0 = S0' and alpha*c1 + c0 = S1' over the data,
  // so c1 = (S0' + S1') / (alpha + 1) and c0 = S0' + c1.
  function automatic flit_t fec_encode(flit_t flit);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] c1;
    logic [7:0] c0;

    for (int index = 250; index < FLIT_BYTES; index++)
      flit[8*index +: 8] = 8'd0;
    /* verilator unroll_disable */
    for (int codeword = 0; codeword < 3; codeword++) begin
      syndromes(flit, codeword, s0, s1);
      c1 = gf_div(s0 ^ s1, 8'd3);
      c0 = s0 ^ c1;
      flit[8*position_byte(codeword, 1) +: 8] = c1;
      flit[8*position_byte(codeword, 0) +: 8] = c0;
    end
    return flit;
  endfunction

  // Returns the number of corrected bytes, or -1 when a codeword is uncorrectable.
  function automatic int fec_decode(inout flit_t flit);
    logic [7:0] s0;
    logic [7:0] s1;
    int         position;
    int         corrected;

    corrected = 0;
    /* verilator unroll_disable */
    for (int codeword = 0; codeword < 3; codeword++) begin
      syndromes(flit, codeword, s0, s1);
      if (s0 == 0 && s1 == 0)
        continue;
      if (s0 == 0 || s1 == 0)
        return -1;
      position = gf_log[gf_div(s1, s0)];
      if (position >= codeword_length(codeword))
        return -1;
      position = position_byte(codeword, position);
      flit[8*position +: 8] ^= s0;
      corrected++;
    end
    return corrected;
  endfunction

  // ==========================================================================
  // CRC-64
  // ==========================================================================

  // Bytes 242 to 255 enter as zeros, which is the engine's one-step-per-beat form.
  function automatic logic [63:0] crc64(flit_t flit);
    logic [63:0] crc;
    logic [7:0]  value;

    crc = 64'd0;
    /* verilator unroll_disable */
    for (int index = 0; index < FLIT_BYTES; index++) begin
      value = (index < 242) ? flit[8*index +: 8] : 8'd0;
      crc = (crc << 8) ^ crc_table[crc[63:56] ^ value];
    end
    return crc;
  endfunction

  function automatic logic [63:0] crc64_bitwise(flit_t flit, int length);
    logic [63:0] crc;
    logic        feedback;

    crc = 64'd0;
    /* verilator unroll_disable */
    for (int index = 0; index < length; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[63] ^ ((index < 242) ? flit[8*index + bit_index] : 1'b0);
        crc = crc << 1;
        if (feedback)
          crc ^= CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] stored_crc(flit_t flit);
    logic [63:0] crc;

    for (int i = 0; i < 8; i++)
      crc[63 - 8*i -: 8] = flit[8*(242 + i) +: 8];
    return crc;
  endfunction

  // CRC first, then FEC over everything including the CRC bytes
  function automatic flit_t seal_flit(flit_t flit);
    logic [63:0] crc;

    crc = crc64(flit);
    for (int i = 0; i < 8; i++)
      flit[8*(242 + i) +: 8] = crc[63 - 8*i -: 8];
    return fec_encode(flit);
  endfunction

  // ==========================================================================
  // Receive check
  // ==========================================================================

  function automatic verdict_t check_flit(flit_t received, output flit_t corrected);
    int fixes;

    corrected = received;
    fixes = fec_decode(corrected);
    if (fixes < 0)
      return VERDICT_FEC_BAD;
    if (crc64(corrected) != stored_crc(corrected))
      return VERDICT_CRC_BAD;
    return (fixes > 0) ? VERDICT_CORRECTED : VERDICT_GOOD;
  endfunction

  function automatic bit verdict_bad(verdict_t verdict);
    return verdict == VERDICT_FEC_BAD || verdict == VERDICT_CRC_BAD;
  endfunction

  // ==========================================================================
  // Slot classifier
  // ==========================================================================

  // Queue order puts every RWD header directly ahead of its four data slots.
  // A RWD header in slot 0 that finds data still owed by the previous flit
  // therefore enters its queue after the last of that data.
  class slot_classifier;
    int owed;
    int slot_class [16];
    bit slot_header [16];
    int queue_order [$];

    function new();
      owed = 0;
    endfunction

    function void reset();
      owed = 0;
    endfunction

    // Slot 0 is a header even while data is owed. A RWD header adds its
    // data slots to whatever is still owed.
    function void classify(flit_t flit);
      slot_t value;
      int    owed_before;
      int    deferred_left;

      owed_before   = owed;
      deferred_left = 0;
      queue_order.delete();
      for (int slot = 0; slot < SLOTS_PER_FLIT; slot++) begin
        value = get_slot(flit, slot);
        slot_header[slot] = (slot == 0 || owed == 0);
        if (slot != 0 && owed > 0) begin
          slot_class[slot] = int'(CLASS_RWD);
          owed--;
        end else begin
          case (value[1:0])
            FMT_REQ: slot_class[slot] = int'(CLASS_REQ);
            FMT_RWD: begin
              slot_class[slot] = int'(CLASS_RWD);
              owed += RWD_DATA_SLOTS;
            end
            FMT_RSP: slot_class[slot] = int'(CLASS_RSP);
            default: slot_class[slot] = -1;
          endcase
        end

        // Queue order
        if (slot_class[slot] < 0)
          continue;
        if (slot == 0 && slot_class[0] == int'(CLASS_RWD) && owed_before > 0) begin
          deferred_left = owed_before;
          continue;
        end
        queue_order.push_back(slot);
        if (deferred_left > 0 && !slot_header[slot]) begin
          deferred_left--;
          if (deferred_left == 0)
            queue_order.push_back(0);
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Sequence tracker
  // ==========================================================================

  typedef enum int {
    TRACK_IGNORED,
    TRACK_ACCEPT,
    TRACK_STORE,
    TRACK_HELD,
    TRACK_JAMMED,
    TRACK_DUPLICATE,
    TRACK_BEYOND,
    TRACK_BAD
  } track_result_t;

  typedef enum int {
    REQUEST_NONE,
    REQUEST_NAK,
    REQUEST_REPLAY,
    REQUEST_EITHER
  } request_t;

  // Decisions follow arrival order alone. The free-entry count and the
  // busy time after a release depend on timing, so the model carries an
  // upper bound on entries still releasing. Inside that bound a NAK and a
  // standard replay are both accepted. A store into an entry that may still
  // be releasing clears exact, after which only the invariants are checked.
  // The one decision taken from time is an in-order PAYLOAD flit that
  // arrives less than RELEASE_HOLD cycles after E passed a stored PAYLOAD
  // flit in its entry. That entry is either not yet released or within its
  // hold at any release time, so the flit is dropped.
  class sequence_tracker;
    int       entries;
    int       threshold;
    int       hold_arrivals;
    int       expected;
    bit       received [32];
    int       releasing [32];
    bit       stored [32];
    longint   passed_cycle [32];
    bit       outstanding;
    bit       exact;

    track_result_t result;
    request_t      request;
    int            request_seq;
    bit            ack;
    int            ack_seq;
    bit            credit_report;

    function new(int window_entries, int replay_threshold, int flit_cycles);
      entries   = window_entries;
      threshold = replay_threshold;
      hold_arrivals = (RELEASE_HOLD + 16 + flit_cycles - 1) / flit_cycles + 1;
      reset();
    endfunction

    function void reset();
      expected    = 0;
      outstanding = 0;
      exact       = 1;
      for (int i = 0; i < 32; i++) begin
        received[i]     = 0;
        releasing[i]    = 0;
        stored[i]       = 0;
        passed_cycle[i] = -1000;
      end
    endfunction

    function int stored_count();
      int count;

      count = 0;
      for (int i = 0; i < entries; i++)
        count += received[i];
      return count;
    endfunction

    function int releasing_count();
      int count;

      count = 0;
      for (int i = 0; i < entries; i++)
        count += (releasing[i] > 0) ? 1 : 0;
      return count;
    endfunction

    function request_t choose_request();
      int free_most;
      int free_least;

      free_most  = entries - stored_count();
      free_least = free_most - releasing_count();
      if (free_least >= threshold)
        return REQUEST_NAK;
      if (free_most < threshold)
        return REQUEST_REPLAY;
      return REQUEST_EITHER;
    endfunction

    function void ask(request_t kind);
      if (outstanding)
        return;
      request     = kind;
      request_seq = expected;
      outstanding = 1;
    endfunction

    function void step(bit bad, logic [1:0] kind, logic [9:0] seq, longint cycle);
      int distance;
      int entry;
      int released;
      bit certain;

      result        = TRACK_IGNORED;
      request       = REQUEST_NONE;
      ack           = 0;
      credit_report = 0;

      // A flit time passes on every arrival, so releases age here.
      for (int i = 0; i < entries; i++)
        if (releasing[i] > 0)
          releasing[i]--;

      if (bad) begin
        result = TRACK_BAD;
        ask(choose_request());
        return;
      end
      if (kind == FLIT_IDLE || kind == 2'd3)
        return;

      distance = (int'(seq) - expected + 1024) % 1024;
      entry    = int'(seq) % entries;

      if (distance == 0 && kind == FLIT_PAYLOAD && cycle - passed_cycle[entry] < RELEASE_HOLD) begin
        result = TRACK_JAMMED;
        ask(REQUEST_REPLAY);
      end else if (distance == 0) begin
        if (releasing[entry] > 0 && stored_count() > 0)
          exact = 0;
        // At x16 an in-order flit is certainly stored only behind others
        certain       = entries < 32 || stored_count() > 0;
        result        = TRACK_ACCEPT;
        credit_report = 1;
        released      = 0;
        expected      = (expected + 1) % 1024;
        while (received[expected % entries]) begin
          received[expected % entries]  = 0;
          releasing[expected % entries] = hold_arrivals + released;
          if (stored[expected % entries])
            passed_cycle[expected % entries] = cycle;
          stored[expected % entries] = 0;
          released++;
          expected = (expected + 1) % 1024;
        end
        releasing[entry] = hold_arrivals + released;
        if (kind == FLIT_PAYLOAD && certain)
          passed_cycle[entry] = cycle;
        outstanding = 0;
        ack         = 1;
        ack_seq     = (expected + 1023) % 1024;
      end else if (distance >= 512) begin
        result = TRACK_DUPLICATE;
      end else if (distance >= entries) begin
        result = TRACK_BEYOND;
        ask(REQUEST_REPLAY);
      end else begin
        if (received[entry]) begin
          result = TRACK_HELD;
        end else begin
          if (releasing[entry] > 0)
            exact = 0;
          result          = TRACK_STORE;
          received[entry] = 1;
          stored[entry]   = kind == FLIT_PAYLOAD;
          credit_report   = 1;
        end
        ask(choose_request());
      end
    endfunction
  endclass

  // ==========================================================================
  // Model self-check
  // ==========================================================================

  // Returns an empty string when every check passed.
  function automatic string self_check(int seed);
    flit_t       flit;
    flit_t       damaged;
    flit_t       repaired;
    logic [7:0]  s0;
    logic [7:0]  s1;
    logic [31:0] state;
    int          index;
    int          fixes;
    verdict_t    verdict;

    init_tables();

    // CRC-64/ECMA-182 check value over "123456789"
    flit = '0;
    for (int i = 0; i < 9; i++)
      flit[8*i +: 8] = 8'h31 + i;
    if (crc64_bitwise(flit, 9) != 64'h6C40_DF5F_0B49_7347)
      return "CRC-64 check value of 123456789 is wrong";

    state = seed;
    for (int trial = 0; trial < 24; trial++) begin
      for (int i = 0; i < FLIT_BYTES / 4; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        flit[32*i +: 32] = state;
      end

      // Table CRC against bitwise CRC with the zero tail
      if (crc64(flit) != crc64_bitwise(flit, FLIT_BYTES))
        return "table CRC differs from bitwise CRC";

      flit = seal_flit(flit);
      for (int codeword = 0; codeword < 3; codeword++) begin
        syndromes(flit, codeword, s0, s1);
        if (s0 != 0 || s1 != 0)
          return "encoded codeword has a nonzero syndrome";
      end
      if (check_flit(flit, repaired) != VERDICT_GOOD)
        return "clean flit not judged good";

      // One byte per codeword, every codeword, anywhere including check bytes
      damaged = flit;
      for (int codeword = 0; codeword < 3; codeword++) begin
        index = position_byte(codeword, (trial * 7 + codeword * 29) % codeword_length(codeword));
        damaged[8*index +: 8] ^= 8'h01 << ((trial + codeword) % 8);
      end
      repaired = damaged;
      fixes = fec_decode(repaired);
      if (fixes != 3 || repaired != flit)
        return "single-byte errors not corrected";
      if (check_flit(damaged, repaired) != VERDICT_CORRECTED)
        return "corrected flit not judged corrected";

      // Equal errors at two positions of one codeword leave S0 at zero
      damaged = flit;
      index = position_byte(1, 3);
      damaged[8*index +: 8] ^= 8'h5A;
      index = position_byte(1, 40);
      damaged[8*index +: 8] ^= 8'h5A;
      repaired = damaged;
      if (fec_decode(repaired) != -1)
        return "double error with zero S0 not flagged";

      // Double errors judged against a search over every single-error position
      damaged = flit;
      index = position_byte(trial % 3, 2 + trial);
      damaged[8*index +: 8] ^= 8'(trial * 37 + 1);
      index = position_byte(trial % 3, 50 + trial);
      damaged[8*index +: 8] ^= 8'(trial * 11 + 3);
      syndromes(damaged, trial % 3, s0, s1);
      fixes = -1;
      for (int position = 0; position < codeword_length(trial % 3); position++)
        if (s0 != 0 && gf_mul(s0, gf_exp[position]) == s1)
          fixes = 1;
      repaired = damaged;
      if (fec_decode(repaired) != fixes)
        return "double error decided differently from the position search";

      // Payload change with fresh check bytes leaves only the CRC to fail
      damaged = flit;
      damaged[8*(20 + trial) +: 8] ^= 8'h80;
      damaged = fec_encode(damaged);
      verdict = check_flit(damaged, repaired);
      if (verdict != VERDICT_CRC_BAD)
        return "payload change not caught by the CRC";
    end

    // A header slot of each format and data slots owed across a flit
    begin
      slot_classifier classifier;
      classifier = new();
      flit = '0;
      flit = set_slot(flit, 0, 128'h1);
      flit = set_slot(flit, 13, 128'h2);
      flit = set_slot(flit, 14, 128'h3);
      classifier.classify(flit);
      if (classifier.slot_class[0] != 0 || classifier.slot_class[13] != 1 ||
          classifier.slot_class[14] != 1 || classifier.owed != 3)
        return "classifier misreads a request with data at slot 13";
      flit = '0;
      flit = set_slot(flit, 0, 128'h2);
      flit = set_slot(flit, 1, 128'h3);
      classifier.classify(flit);
      if (classifier.slot_class[0] != 1 || classifier.slot_class[1] != 1 ||
          classifier.slot_class[7] != 1 || classifier.slot_class[8] != -1 ||
          classifier.owed != 0)
        return "classifier misreads data owed into slot 0";
      if (classifier.queue_order.size() != 8 || classifier.queue_order[0] != 1 ||
          classifier.queue_order[2] != 3 || classifier.queue_order[3] != 0 ||
          classifier.queue_order[4] != 4)
        return "classifier queues a slot-0 header ahead of data still owed";
    end

    return "";
  endfunction

endpackage
