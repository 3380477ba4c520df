// ============================================================================
// kamenz_rxp_tb.sv : self-checking top-level testbench of the receive port
// ============================================================================

`timescale 1ns/1ps

module kamenz_rxp_tb;

  import kamenz_pkg::*;
  import rxp_ref_pkg::*;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_QSPLIT        = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] REG_COUNTER       = 12'h040;

  localparam logic [31:0] KEPT_CTRL         = 32'h0000_0903;
  localparam logic [31:0] KEPT_QSPLIT       = 32'h0000_3010;
  localparam logic [31:0] FIELD_MASK        = 32'h0000_3F07;

  localparam int MAX_ERRORS    = 12;
  localparam int AHB_TIMEOUT   = 200;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        link_clk;
  logic                        fabric_clk;
  logic                        link_rst_n;
  logic                        fabric_rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [TOP_SCAN_CHAINS-1:0]  scan_in;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;
  logic [1023:0]               phy_rx_data;
  logic [15:0]                 phy_rx_valid;
  logic [15:0]                 phy_rx_flit_start;
  logic [3:0]                  tx_ack_valid;
  logic [39:0]                 tx_ack_seq;
  logic [3:0]                  tx_nak_valid;
  logic [39:0]                 tx_nak_seq;
  logic [3:0]                  tx_replay_valid;
  logic [39:0]                 tx_replay_seq;
  logic [3:0]                  tx_credit_valid;
  logic [47:0]                 tx_credit_count;
  logic [3:0]                  tx_rx_credit_valid;
  logic [63:0]                 tx_rx_credit;
  logic [7:0]                  xbar_slot_valid;
  logic [1023:0]               xbar_slot_data;
  logic [15:0]                 xbar_slot_link;
  logic [15:0]                 xbar_slot_class;
  logic [3:0]                  xbar_flush;
  logic [11:0]                 xbar_credit_valid;
  logic [47:0]                 xbar_credit_count;
  logic                        ahb_hsel;
  logic [11:0]                 ahb_haddr;
  logic [1:0]                  ahb_htrans;
  logic                        ahb_hwrite;
  logic [2:0]                  ahb_hsize;
  logic [31:0]                 ahb_hwdata;
  logic                        ahb_hready;
  logic [31:0]                 ahb_hrdata;
  logic                        ahb_hreadyout;
  logic                        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  kamenz_rxp dut (
    .link_clk           (link_clk),
    .fabric_clk         (fabric_clk),
    .link_rst_n         (link_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_flit_start  (phy_rx_flit_start),
    .tx_ack_valid       (tx_ack_valid),
    .tx_ack_seq         (tx_ack_seq),
    .tx_nak_valid       (tx_nak_valid),
    .tx_nak_seq         (tx_nak_seq),
    .tx_replay_valid    (tx_replay_valid),
    .tx_replay_seq      (tx_replay_seq),
    .tx_credit_valid    (tx_credit_valid),
    .tx_credit_count    (tx_credit_count),
    .tx_rx_credit_valid (tx_rx_credit_valid),
    .tx_rx_credit       (tx_rx_credit),
    .xbar_slot_valid    (xbar_slot_valid),
    .xbar_slot_data     (xbar_slot_data),
    .xbar_slot_link     (xbar_slot_link),
    .xbar_slot_class    (xbar_slot_class),
    .xbar_flush         (xbar_flush),
    .xbar_credit_valid  (xbar_credit_valid),
    .xbar_credit_count  (xbar_credit_count),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================

  string    test_name;
  int       seed;
  int       credit_grant;
  bit       trace;
  real      link_period;
  real      fabric_period;
  int       error_count;
  string    first_error;
  bit       checks_armed;
  longint   link_cycle;
  longint   fabric_cycle;
  logic [63:0] random_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.1f ns link cycle %0d: %s", $realtime, link_cycle, message);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  function automatic slot_t random_slot();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    link_clk = 1'b0;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(0.3);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Link configuration
  // ==========================================================================

  int link_count;
  int link_lanes;
  int flit_words;
  int flit_cycles;
  int window_entries;
  int banks_per_link;
  int width_code;
  int replay_threshold;
  int queue_rows [4];

  function automatic void set_width(int code);
    width_code = code;
    case (code)
      0: link_count = 4;
      1: link_count = 2;
      default: link_count = 1;
    endcase
    link_lanes     = LANES / link_count;
    flit_words     = FLIT_BYTES / (8 * link_lanes);
    flit_cycles    = flit_words;
    window_entries = 32 / link_count;
    banks_per_link = CREDIT_BANKS / link_count;
  endfunction

  function automatic int queue_capacity(int class_index);
    return queue_rows[class_index] * banks_per_link;
  endfunction

  // ==========================================================================
  // Link partner state
  // ==========================================================================

  typedef struct {
    flit_t bytes;
    int    abs;
    int    uid;
    int    pause;
  } copy_t;

  typedef struct {
    slot_t data;
    int    uid;
    int    epoch;
    int    slot;
    bit    header;
  } expected_slot_t;

  typedef struct {
    longint due;
    int     kind;
    int     abs;
  } response_t;

  typedef struct {
    int kind;
    int seq;
  } request_record_t;

  bit               partner_up      [4];
  int               epoch           [4];
  int               next_abs        [4];
  int               ack_abs         [4];
  longint           last_progress   [4];
  int               credits         [4][4];
  int               generator_owed  [4];
  int               new_flit_count  [4];
  int               flits_to_send   [4];
  int               max_outstanding [4];
  int               credit_serial   [4];
  copy_t            current         [4];
  bit               current_busy    [4];
  int               current_word    [4];
  int               gap_left        [4];
  int               resend_queue    [4][$];
  copy_t            inject_queue    [4][$];
  response_t        response_queue  [4][$];
  flit_t            sent_flit       [4][int];
  int               sent_uid        [4][int];
  bit               arrived_good    [4][int];
  int               credit_owner    [4][int];
  bit               credit_reported [4][int];
  expected_slot_t   expected_queue  [4][4][$];
  int               expected_ack    [4][$];
  int               expected_kind   [4][$];
  int               expected_seq    [4][$];
  int               expected_credit [4][$];
  int               expected_events [4][EVENTS];
  int               observed_naks   [4];
  int               observed_replays[4];
  request_record_t  request_log     [4][$];
  int               returned        [4][4];
  int               delivered       [4][4];
  longint           down_cycle      [4];
  bit               flush_needed    [4];
  bit               flush_seen      [4];
  int               arrival_phase   [4][4];
  sequence_tracker  tracker         [4];
  slot_classifier   classifier      [4];

  // Traffic profile, per link
  int mix_request  [4];
  int mix_data     [4];
  int mix_response [4];
  int mix_empty    [4];
  int filler_rate  [4];
  int nop_share    [4];
  int gap_rate     [4];
  int gap_max      [4];
  bit phy_silent   [4];
  int error_correct[4];
  int error_fec    [4];
  int error_crc    [4];
  int repeat_rate  [4];
  int type3_rate   [4];
  int nak_delay_min[4];
  int nak_delay_max[4];
  int replay_timeout[4];

  // Flit bookkeeping by uid
  int     next_uid;
  int     slots_left    [int];
  real    pin_time      [int];
  real    done_time     [int];
  bit     measured      [int];
  int     uid_link      [int];
  int     measure_from  [4];
  int     watch_uid;
  int     good_arrivals;
  int     arrivals_at_failure;
  int     arrivals_at_replay;
  int     measure_count [4];

  // Credit round trip, by queue position of each flit's last slot per class
  int     queued_slots  [4][4];
  int     credit_mark   [3][int];
  real    credit_time   [int];
  int     credit_wait   [4][$];

  // Stimulus coverage counts
  int     rwd_header_at [4][16];
  int     rwd_slot0_owed[4];
  int     last_rwd_slot [4];
  int     rwd_tail_slot0[4];
  int     seen_bad_repeat;
  int     seen_held;
  int     seen_jammed;
  int     seen_duplicate;
  int     seen_idle;
  int     seen_nop;
  int     nop_credit_reports;
  int     credit_reports  [4];
  int     rwd_headers_seen[4];
  int     rwd_data_seen   [4];
  int     bad_repeat_uid  [$];
  int     reset_mid_message;
  int     flushed_partial;

  function automatic void set_profile(int link);
    mix_request[link]    = 30;
    mix_data[link]       = 20;
    mix_response[link]   = 30;
    mix_empty[link]      = 0;
    filler_rate[link]    = 0;
    nop_share[link]      = 500;
    gap_rate[link]       = 0;
    gap_max[link]        = 0;
    phy_silent[link]     = 0;
    error_correct[link]  = 0;
    error_fec[link]      = 0;
    error_crc[link]      = 0;
    repeat_rate[link]    = 0;
    type3_rate[link]     = 0;
    nak_delay_min[link]  = 2;
    nak_delay_max[link]  = 4;
    flits_to_send[link]  = 0;
    measure_from[link]   = -1;
    measure_count[link]  = 0;
  endfunction

  function automatic void reset_partner(int link);
    epoch[link]++;
    partner_up[link]     = 0;
    next_abs[link]       = 0;
    ack_abs[link]        = -1;
    generator_owed[link] = 0;
    last_rwd_slot[link]  = -1;
    new_flit_count[link] = 0;
    current_busy[link]   = 0;
    current_word[link]   = 0;
    gap_left[link]       = 0;
    resend_queue[link].delete();
    inject_queue[link].delete();
    response_queue[link].delete();
    sent_flit[link].delete();
    sent_uid[link].delete();
    arrived_good[link].delete();
    expected_ack[link].delete();
    expected_kind[link].delete();
    expected_seq[link].delete();
    expected_credit[link].delete();
    observed_naks[link]    = 0;
    observed_replays[link] = 0;
    credit_reports[link]   = 0;
    request_log[link].delete();
    credit_wait[link].delete();
    for (int e = 0; e < EVENTS; e++)
      expected_events[link][e] = 0;
    for (int c = 0; c < 3; c++) begin
      credits[link][c]      = queue_capacity(c);
      returned[link][c]     = 0;
      delivered[link][c]    = 0;
      queued_slots[link][c] = 0;
    end
    max_outstanding[link] = window_entries + window_entries / 2;
    replay_timeout[link]  = 80 * flit_cycles;
    tracker[link]    = new(window_entries, replay_threshold, flit_cycles);
    classifier[link].reset();
  endfunction

  // Link down: partner restarts at sequence 0, old slots may be lost to the flush
  function automatic void link_down(int link);
    if (partner_up[link]) begin
      flush_needed[link] = 1;
      flush_seen[link]   = 0;
    end
    if (partial_owed[link] > 0)
      reset_mid_message++;
    down_cycle[link] = link_cycle;
    reset_partner(link);
  endfunction

  function automatic void link_down_all();
    for (int link = 0; link < 4; link++)
      link_down(link);
  endfunction

  // ==========================================================================
  // Flit building
  // ==========================================================================

  // The tag {link, slot, uid} is masked with random bits [87:48] of its own
  // slot. Bare, its upper bits would be zero in every slot sent, and a stuck
  // bit there anywhere in the datapath would pass unseen.
  function automatic slot_t tagged_slot(int uid, int slot, int link);
    slot_t       value;
    logic [39:0] tag;

    value       = random_slot();
    tag         = {link[7:0], slot[7:0], uid[23:0]};
    value[47:8] = tag ^ value[87:48];
    return value;
  endfunction

  // Tag fields of a received slot
  function automatic logic [39:0] slot_tag(slot_t value);
    return value[47:8] ^ value[87:48];
  endfunction

  function automatic int tag_uid(slot_t value);
    logic [39:0] tag;

    tag = slot_tag(value);
    return int'(tag[23:0]);
  endfunction

  function automatic int tag_position(slot_t value);
    logic [39:0] tag;

    tag = slot_tag(value);
    return int'(tag[31:24]);
  endfunction

  function automatic int choose_format(int link);
    int total;
    int pick;

    total = mix_request[link] + mix_data[link] + mix_response[link] + mix_empty[link];
    pick  = random_below(total);
    if (pick < mix_request[link])
      return int'(FMT_REQ);
    pick -= mix_request[link];
    if (pick < mix_data[link])
      return int'(FMT_RWD);
    pick -= mix_data[link];
    if (pick < mix_response[link])
      return int'(FMT_RSP);
    return int'(FMT_EMPTY);
  endfunction

  // Credits are taken when a header is placed, five for a request with data.
  function automatic bit build_payload(int link, output flit_t flit, output int uid);
    int    owed;
    int    placed;
    int    format;
    int    spend [4];
    slot_t value;

    flit   = '0;
    uid    = next_uid;
    owed   = generator_owed[link];
    placed = 0;
    spend  = '{0, 0, 0, 0};

    // Kept rolled in the simulator, as the byte loops of rxp_ref_pkg are
    /* verilator unroll_disable */
    for (int slot = 0; slot < SLOTS_PER_FLIT; slot++) begin
      if (slot != 0 && owed > 0) begin
        flit = set_slot(flit, slot, tagged_slot(uid, slot, link));
        owed--;
        placed++;
        continue;
      end
      format = (flits_to_send[link] > 0) ? choose_format(link) : int'(FMT_EMPTY);
      if (format == int'(FMT_REQ) && credits[link][0] - spend[0] < 1)
        format = int'(FMT_EMPTY);
      if (format == int'(FMT_RSP) && credits[link][2] - spend[2] < 1)
        format = int'(FMT_EMPTY);
      if (format == int'(FMT_RWD) && credits[link][1] - spend[1] < 1 + RWD_DATA_SLOTS)
        format = int'(FMT_EMPTY);
      if (format == int'(FMT_EMPTY))
        continue;
      value = tagged_slot(uid, slot, link);
      value[1:0] = format[1:0];
      if (slot == 0)
        value[127:112] = 16'd0;
      flit = set_slot(flit, slot, value);
      placed++;
      case (format)
        int'(FMT_REQ): spend[0]++;
        int'(FMT_RSP): spend[2]++;
        default: begin
          spend[1] += 1 + RWD_DATA_SLOTS;
          if (slot == 0 && owed > 0)
            rwd_slot0_owed[link]++;
          if (slot == 0 && owed > 0 && last_rwd_slot[link] >= SLOTS_PER_FLIT - 2)
            rwd_tail_slot0[link]++;
          rwd_header_at[link][slot]++;
          last_rwd_slot[link] = slot;
          owed += RWD_DATA_SLOTS;
        end
      endcase
    end

    if (placed == 0)
      return 0;
    next_uid++;
    generator_owed[link] = owed;
    for (int c = 0; c < 3; c++)
      credits[link][c] -= spend[c];
    return 1;
  endfunction

  function automatic flit_t finish_flit(flit_t flit, logic [1:0] kind, int abs, logic [15:0] credit);
    flit = set_header(flit, kind, abs[9:0]);
    flit = set_credit(flit, credit);
    return seal_flit(flit);
  endfunction

  // Record a new sequenced flit and its expected slots
  function automatic void register_flit(int link, flit_t flit, int uid);
    int abs;
    int count;
    int slot;
    int class_slots [3];
    expected_slot_t entry;

    abs = next_abs[link];
    if (outstanding(link) == 0)
      last_progress[link] = link_cycle;
    next_abs[link]++;
    sent_flit[link][abs] = flit;
    sent_uid[link][abs]  = uid;
    credit_owner[link][int'(flit_credit(flit))] = abs + (epoch[link] << 20);
    uid_link[uid] = link;
    count = 0;
    class_slots = '{0, 0, 0};
    if (flit_type(flit) == FLIT_PAYLOAD) begin
      classifier[link].classify(flit);
      foreach (classifier[link].queue_order[i]) begin
        slot        = classifier[link].queue_order[i];
        entry.data  = get_slot(flit, slot);
        entry.uid   = uid;
        entry.epoch = epoch[link];
        entry.slot  = slot;
        entry.header = classifier[link].slot_header[slot];
        expected_queue[link][classifier[link].slot_class[slot]].push_back(entry);
        class_slots[classifier[link].slot_class[slot]]++;
        count++;
      end
      if (classifier[link].owed != generator_owed[link])
        fail($sformatf("bench: builder and classifier disagree on owed data, link %0d", link));
    end
    slots_left[uid] = count;
    measured[uid]   = 0;
    for (int c = 0; c < 3; c++) begin
      queued_slots[link][c] += class_slots[c];
      credit_mark[c][uid]    = (class_slots[c] > 0) ? queued_slots[link][c] : 0;
    end
    if (flit_type(flit) == FLIT_PAYLOAD) begin
      if (measure_from[link] >= 0 && new_flit_count[link] >= measure_from[link] &&
          new_flit_count[link] < measure_from[link] + measure_count[link])
        measured[uid] = 1;
      new_flit_count[link]++;
    end
    if (measured[uid] && count > 0)
      credit_wait[link].push_back(uid);
  endfunction

  // The serial is multiplied by an odd constant, which keeps the values of
  // every link distinct and toggles all 16 bits, the top ones included.
  function automatic logic [15:0] next_credit_value(int link);
    credit_serial[link] = (credit_serial[link] + 1) % 65536;
    return 16'(credit_serial[link] * 32'h9E3B);
  endfunction

  function automatic copy_t new_sequenced(int link, bit payload);
    copy_t copy;
    flit_t flit;
    int    uid;

    copy.abs   = next_abs[link];
    copy.pause = 0;
    if (payload && build_payload(link, flit, uid)) begin
      copy.bytes = finish_flit(flit, FLIT_PAYLOAD, copy.abs, next_credit_value(link));
      copy.uid   = uid;
    end else begin
      copy.uid   = next_uid;
      next_uid++;
      copy.bytes = finish_flit('0, FLIT_NOP, copy.abs, next_credit_value(link));
    end
    register_flit(link, copy.bytes, copy.uid);
    return copy;
  endfunction

  function automatic copy_t idle_copy(int link);
    copy_t copy;

    copy.abs   = -1;
    copy.uid   = -1;
    copy.pause = 0;
    copy.bytes = finish_flit('0, chance(type3_rate[link]) ? 2'd3 : FLIT_IDLE, 0, 16'hA5A5);
    return copy;
  endfunction

  function automatic copy_t resend_copy(int link, int abs);
    copy_t copy;

    copy.abs   = abs;
    copy.uid   = sent_uid[link][abs];
    copy.pause = 0;
    copy.bytes = sent_flit[link][abs];
    return copy;
  endfunction

  // Flits lost on the wire, so that the next new flit lands past them
  function automatic void lose_flits(int link, int count);
    copy_t copy;

    for (int i = 0; i < count; i++) begin
      copy = new_sequenced(link, 1);
      if (flit_type(copy.bytes) == FLIT_PAYLOAD && flits_to_send[link] > 0)
        flits_to_send[link]--;
    end
  endfunction

  // ==========================================================================
  // Error injection
  // ==========================================================================

  function automatic flit_t damage_correctable(flit_t flit, int codewords);
    int first;
    int position;
    int index;

    first = random_below(3);
    for (int i = 0; i < codewords; i++) begin
      position = random_below(codeword_length((first + i) % 3));
      index    = position_byte((first + i) % 3, position);
      flit[8*index +: 8] ^= 8'(1 + random_below(255));
    end
    return flit;
  endfunction

  function automatic flit_t damage_uncorrectable(flit_t flit);
    int codeword;
    int first;
    int second;
    logic [7:0] pattern;

    codeword = random_below(3);
    first    = random_below(codeword_length(codeword));
    second   = (first + 1 + random_below(codeword_length(codeword) - 1)) % codeword_length(codeword);
    pattern  = 8'(1 + random_below(255));
    first  = position_byte(codeword, first);
    second = position_byte(codeword, second);
    flit[8*first +: 8]  ^= pattern;
    if (random_below(2) != 0)
      pattern = 8'(1 + random_below(255));
    flit[8*second +: 8] ^= pattern;
    return flit;
  endfunction

  // Two bytes of one codeword with different patterns can be miscorrected,
  // so the damage is drawn again until the decoder must refuse it
  function automatic flit_t damage_fec_bad(flit_t flit);
    flit_t damaged;
    flit_t repaired;

    for (int attempt = 0; attempt < 16; attempt++) begin
      damaged = damage_uncorrectable(flit);
      if (check_flit(damaged, repaired) == VERDICT_FEC_BAD)
        return damaged;
    end
    fail("bench: no uncorrectable damage found in 16 draws");
    return damaged;
  endfunction

  function automatic flit_t damage_crc(flit_t flit);
    int index;

    index = random_below(242);
    flit[8*index +: 8] ^= 8'(1 + random_below(255));
    return fec_encode(flit);
  endfunction

  function automatic flit_t random_damage(int link, flit_t flit);
    int pick;

    pick = random_below(1000);
    if (pick < error_correct[link])
      return damage_correctable(flit, 1 + random_below(3));
    pick -= error_correct[link];
    if (pick < error_fec[link])
      return damage_uncorrectable(flit);
    pick -= error_fec[link];
    if (pick < error_crc[link])
      return damage_crc(flit);
    return flit;
  endfunction

  // ==========================================================================
  // Link partner transmitter
  // ==========================================================================

  function automatic int outstanding(int link);
    return next_abs[link] - 1 - ack_abs[link];
  endfunction

  function automatic void schedule_response(int link, int kind, int abs);
    response_t response;

    response.due  = link_cycle + nak_delay_min[link] +
                    random_below(nak_delay_max[link] - nak_delay_min[link] + 1);
    response.kind = kind;
    response.abs  = abs;
    response_queue[link].push_back(response);
  endfunction

  function automatic void start_replay(int link, int from_abs);
    resend_queue[link].delete();
    for (int abs = from_abs; abs < next_abs[link]; abs++)
      resend_queue[link].push_back(abs);
  endfunction

  function automatic void serve_responses(int link);
    bit queued;

    while (response_queue[link].size() > 0 && response_queue[link][0].due <= link_cycle) begin
      response_t response;
      response = response_queue[link].pop_front();
      if (response.abs <= ack_abs[link] || response.abs >= next_abs[link])
        continue;
      if (response.kind == 0) begin
        queued = 0;
        foreach (resend_queue[link][i])
          if (resend_queue[link][i] == response.abs)
            queued = 1;
        if (!queued)
          resend_queue[link].push_front(response.abs);
      end else begin
        start_replay(link, response.abs);
      end
    end

    // Replay timer, as a transmitter would run it when a NAK is lost
    if (outstanding(link) > 0 && resend_queue[link].size() == 0 &&
        link_cycle - last_progress[link] > replay_timeout[link]) begin
      start_replay(link, ack_abs[link] + 1);
      last_progress[link] = link_cycle;
    end
  endfunction

  function automatic copy_t choose_copy(int link);
    copy_t copy;
    int    abs;
    bit    room;

    if (inject_queue[link].size() > 0)
      return inject_queue[link].pop_front();

    while (resend_queue[link].size() > 0) begin
      abs = resend_queue[link].pop_front();
      if (abs > ack_abs[link] && abs < next_abs[link]) begin
        copy = resend_copy(link, abs);
        copy.bytes = random_damage(link, copy.bytes);
        return copy;
      end
    end

    // Repeat of a flit already sent, stored or acknowledged
    if (repeat_rate[link] > 0 && next_abs[link] > 2 && chance(repeat_rate[link])) begin
      abs  = next_abs[link] - 1 - random_below(next_abs[link] < 40 ? next_abs[link] : 40);
      copy = resend_copy(link, abs);
      if (chance(500))
        copy.bytes = damage_uncorrectable(copy.bytes);
      return copy;
    end

    // A message left open at the end of a stretch is closed with its data
    room = outstanding(link) < max_outstanding[link];
    if (room && flits_to_send[link] == 0 && generator_owed[link] > 0) begin
      copy = new_sequenced(link, 1);
    end else if (room && flits_to_send[link] > 0 && !chance(filler_rate[link])) begin
      copy = new_sequenced(link, 1);
      if (flit_type(copy.bytes) == FLIT_PAYLOAD)
        flits_to_send[link]--;
    end else if (room && flits_to_send[link] > 0 && chance(nop_share[link])) begin
      copy = new_sequenced(link, 0);
    end else begin
      copy = idle_copy(link);
    end
    if (copy.abs >= 0)
      copy.bytes = random_damage(link, copy.bytes);
    return copy;
  endfunction

  // A complete flit has reached the pins: judge it and step the model
  function automatic void arrive(int link, copy_t copy);
    flit_t    corrected;
    verdict_t verdict;

    verdict = check_flit(copy.bytes, corrected);
    if (trace)
      $display("TRACE %0.1f arrive link %0d seq %0d type %0d uid %0d verdict %s", $realtime, link,
               flit_seq(corrected), flit_type(corrected), copy.uid, verdict.name());
    case (verdict)
      VERDICT_CORRECTED: expected_events[link][EVENT_CORRECTED]++;
      VERDICT_FEC_BAD:   expected_events[link][EVENT_UNCORRECTABLE]++;
      VERDICT_CRC_BAD:   expected_events[link][EVENT_CRC_ERROR]++;
      default: ;
    endcase
    if (!verdict_bad(verdict) && copy.abs >= 0) begin
      arrived_good[link][copy.abs] = 1;
      good_arrivals++;
      if (copy.uid == watch_uid)
        arrivals_at_replay = good_arrivals;
    end
    if (verdict_bad(verdict) && copy.uid == watch_uid)
      arrivals_at_failure = good_arrivals;

    if (verdict_bad(verdict) && copy.abs >= 0 && copy.abs > ack_abs[link] + 1 &&
        arrived_good[link].exists(copy.abs)) begin
      seen_bad_repeat++;
      if (copy.uid >= 0 && slots_left.exists(copy.uid) && slots_left[copy.uid] > 0)
        bad_repeat_uid.push_back(copy.uid);
    end
    tracker[link].step(verdict_bad(verdict), flit_type(corrected), flit_seq(corrected), link_cycle);
    case (tracker[link].result)
      TRACK_HELD:      seen_held++;
      TRACK_JAMMED:    seen_jammed++;
      TRACK_DUPLICATE: seen_duplicate++;
      TRACK_IGNORED:   seen_idle++;
      default: ;
    endcase
    if (!verdict_bad(verdict) && flit_type(corrected) == FLIT_NOP)
      seen_nop++;
    if (!tracker[link].exact) begin
      expected_ack[link].delete();
      expected_kind[link].delete();
      expected_seq[link].delete();
      expected_credit[link].delete();
      return;
    end
    if (tracker[link].ack)
      expected_ack[link].push_back(tracker[link].ack_seq);
    if (tracker[link].request != REQUEST_NONE) begin
      expected_kind[link].push_back(int'(tracker[link].request));
      expected_seq[link].push_back(tracker[link].request_seq);
    end
    if (tracker[link].credit_report)
      expected_credit[link].push_back(int'(flit_credit(corrected)));
  endfunction

  // One link clock of one link: returns its lane words through the arguments
  function automatic void partner_cycle(int link, inout logic [1023:0] data,
                                       inout logic [15:0] valid, inout logic [15:0] start);
    int base;
    int q;
    int index;

    base = link * link_lanes;
    serve_responses(link);
    if (!partner_up[link])
      return;

    if (!current_busy[link]) begin
      if (gap_left[link] > 0) begin
        gap_left[link]--;
        return;
      end
      if (gap_rate[link] > 0 && chance(gap_rate[link])) begin
        gap_left[link] = random_below(gap_max[link]) ;
        if (gap_left[link] > 0) begin
          gap_left[link]--;
          return;
        end
      end

      // Link cycles without a lane word before an injected flit
      if (inject_queue[link].size() > 0 && inject_queue[link][0].pause > 0) begin
        inject_queue[link][0].pause--;
        return;
      end
      current[link] = choose_copy(link);

      // A silent PHY sends no word in place of an IDLE flit, so nothing
      // behind the last flit pushes it through the port
      if (current[link].abs < 0 && phy_silent[link])
        return;
      current_busy[link] = 1;
      current_word[link] = 0;
      if (current[link].uid >= 0)
        pin_time[current[link].uid] = $realtime + link_period;
      arrival_phase[link][(link_cycle + 1) % 4]++;
    end

    for (int lane = 0; lane < link_lanes; lane++) begin
      for (int j = 0; j < 8; j++) begin
        q     = 8 * current_word[link] + j;
        index = q * link_lanes + lane;
        data[64*(base + lane) + 8*j +: 8] = current[link].bytes[8*index +: 8];
      end
      valid[base + lane] = 1'b1;
      start[base + lane] = (current_word[link] == 0);
    end
    current_word[link]++;
    if (current_word[link] == flit_words) begin
      current_busy[link] = 0;
      arrive(link, current[link]);
    end
  endfunction

  // ==========================================================================
  // Transmit-layer monitor
  // ==========================================================================

  function automatic void take_ack(int link, logic [9:0] seq);
    int distance;
    int new_abs;

    distance = (int'(seq) - ((ack_abs[link] + 1024) % 1024) + 1024) % 1024;
    new_abs  = ack_abs[link] + distance;
    if (distance == 0 || new_abs >= next_abs[link]) begin
      fail($sformatf("link %0d acknowledged %0d, outside the flits sent (last ack %0d, sent %0d)",
                     link, seq, ack_abs[link], next_abs[link]));
      return;
    end
    for (int abs = ack_abs[link] + 1; abs <= new_abs; abs++)
      if (!arrived_good[link].exists(abs)) begin
        fail($sformatf("link %0d acknowledged sequence %0d before a good copy arrived", link, abs % 1024));
        break;
      end
    if (tracker[link].exact) begin
      if (expected_ack[link].size() == 0)
        fail($sformatf("link %0d acknowledged %0d, the model expected none", link, seq));
      else if (expected_ack[link].pop_front() != int'(seq))
        fail($sformatf("link %0d acknowledged %0d, the model expected another value", link, seq));
    end
    ack_abs[link]       = new_abs;
    last_progress[link] = link_cycle;
  endfunction

  function automatic void take_request(int link, int kind, logic [9:0] seq);
    int              expected_kind_value;
    string           name;
    request_record_t record;

    record.kind = kind;
    record.seq  = int'(seq);
    request_log[link].push_back(record);
    if (kind == 0)
      name = "NAK";
    else
      name = "replay request";
    if (int'(seq) != (ack_abs[link] + 1) % 1024)
      fail($sformatf("link %0d %s names %0d, the next expected is %0d", link,
                     name, seq, (ack_abs[link] + 1) % 1024));
    if (tracker[link].exact) begin
      if (expected_kind[link].size() == 0) begin
        fail($sformatf("link %0d %s for %0d, the model expected none", link,
                       name, seq));
      end else begin
        expected_kind_value = expected_kind[link].pop_front();
        if (expected_seq[link].pop_front() != int'(seq) ||
            (expected_kind_value == int'(REQUEST_NAK) && kind != 0) ||
            (expected_kind_value == int'(REQUEST_REPLAY) && kind != 1))
          fail($sformatf("link %0d %s for %0d differs from the model", link,
                         name, seq));
      end
    end
    if (kind == 0)
      observed_naks[link]++;
    else
      observed_replays[link]++;
    schedule_response(link, kind, ack_abs[link] + 1);
  endfunction

  function automatic void take_rx_credit(int link, logic [15:0] value);
    int key;

    if (!credit_owner[link].exists(int'(value)) ||
        (credit_owner[link][int'(value)] >> 20) != epoch[link]) begin
      fail($sformatf("link %0d reported credit return %04h of no flit sent since reset", link, value));
      return;
    end
    key = credit_owner[link][int'(value)];
    if (credit_reported[link].exists(key))
      fail($sformatf("link %0d reported the credit return of sequence %0d twice", link,
                     (key & 20'hFFFFF) % 1024));
    credit_reported[link][key] = 1;
    credit_reports[link]++;
    if (sent_flit[link].exists(key & 20'hFFFFF) &&
        flit_type(sent_flit[link][key & 20'hFFFFF]) == FLIT_NOP)
      nop_credit_reports++;
    if (!arrived_good[link].exists(key & 20'hFFFFF))
      fail($sformatf("link %0d reported a credit return before the flit arrived good", link));
    if (tracker[link].exact) begin
      if (expected_credit[link].size() == 0 || expected_credit[link].pop_front() != int'(value))
        fail($sformatf("link %0d credit return %04h out of the model's order", link, value));
    end
  endfunction

  function automatic void take_tx_credit(int link, logic [11:0] counts);
    for (int c = 0; c < 3; c++) begin
      credits[link][c]  += int'(counts[4*c +: 4]);
      returned[link][c] += int'(counts[4*c +: 4]);
      if (returned[link][c] > delivered[link][c])
        fail($sformatf("link %0d class %0d freed %0d credits with %0d slots drained", link, c,
                       returned[link][c], delivered[link][c]));
      if (credits[link][c] > queue_capacity(c))
        fail($sformatf("link %0d class %0d credits exceed the queue", link, c));
    end

    // A measured flit's round trip ends with the count that frees its last slot
    for (int i = credit_wait[link].size() - 1; i >= 0; i--) begin
      int  uid;
      bit  freed;

      uid   = credit_wait[link][i];
      freed = 1;
      for (int c = 0; c < 3; c++)
        freed &= returned[link][c] >= credit_mark[c][uid];
      if (freed) begin
        credit_time[uid] = $realtime;
        credit_wait[link].delete(i);
      end
    end
  endfunction

  function automatic void monitor_transmit();
    if (!checks_armed)
      return;
    for (int link = 0; link < 4; link++) begin
      bit any;
      any = tx_ack_valid[link] | tx_nak_valid[link] | tx_replay_valid[link] |
            tx_credit_valid[link] | tx_rx_credit_valid[link];
      if (!any)
        continue;
      if (trace)
        $display("TRACE %0.1f link %0d ack %0d:%0d nak %0d:%0d replay %0d:%0d rx_credit %0d:%04h credit %0d:%03h",
                 $realtime, link, tx_ack_valid[link], tx_ack_seq[10*link +: 10],
                 tx_nak_valid[link], tx_nak_seq[10*link +: 10],
                 tx_replay_valid[link], tx_replay_seq[10*link +: 10],
                 tx_rx_credit_valid[link], tx_rx_credit[16*link +: 16],
                 tx_credit_valid[link], tx_credit_count[12*link +: 12]);
      if (link >= link_count) begin
        fail($sformatf("transmit-layer output of idle link %0d", link));
        continue;
      end
      if (!partner_up[link] && link_cycle - down_cycle[link] > 16) begin
        fail($sformatf("transmit-layer output of link %0d while its domain is in reset", link));
        continue;
      end
      if (!partner_up[link])
        continue;
      if (tx_ack_valid[link])
        take_ack(link, tx_ack_seq[10*link +: 10]);
      if (tx_nak_valid[link])
        take_request(link, 0, tx_nak_seq[10*link +: 10]);
      if (tx_replay_valid[link])
        take_request(link, 1, tx_replay_seq[10*link +: 10]);
      if (tx_rx_credit_valid[link])
        take_rx_credit(link, tx_rx_credit[16*link +: 16]);
      if (tx_credit_valid[link])
        take_tx_credit(link, tx_credit_count[12*link +: 12]);
    end
  endfunction

  // ==========================================================================
  // Link clock process: resets, PHY striper, partners, monitor
  // ==========================================================================

  int   link_reset_request;
  int   link_reset_left;
  int   link_release_count;
  bit   link_release_seen;
  bit   release_on_link_reset [16];
  event link_reset_released;

  always @(posedge link_clk) begin
    logic [1023:0] data;
    logic [15:0]   valid;
    logic [15:0]   start;

    link_cycle++;
    monitor_transmit();

    if (link_reset_request > 0) begin
      link_rst_n        <= 1'b0;
      link_reset_left    = link_reset_request;
      link_reset_request = 0;
      link_down_all();
    end else if (link_reset_left > 0) begin
      link_reset_left--;
      if (link_reset_left == 0) begin
        link_rst_n        <= 1'b1;
        link_release_count = 3;
      end
    end else if (link_release_count > 0) begin
      link_release_count--;

      // The reset releases on the second edge after the one that samples the
      // pin. The partners drive their first word to be taken on that edge.
      if (link_release_count == 1)
        for (int link = 0; link < link_count; link++) begin
          reset_partner(link);
          last_progress[link] = link_cycle;
          partner_up[link]    = 1;
        end
      if (link_release_count == 0) begin
        link_release_seen = 1;
        -> link_reset_released;
      end
    end

    data  = '0;
    valid = '0;
    start = '0;
    for (int link = 0; link < link_count; link++)
      partner_cycle(link, data, valid, start);
    phy_rx_data       <= data;
    phy_rx_valid      <= valid;
    phy_rx_flit_start <= start;
  end

  // ==========================================================================
  // Crossbar model (fabric clock)
  // ==========================================================================

  int   xbar_credit [16];
  int   trickle     [16];
  int   return_due  [16];
  bit   hold_class  [16];
  int   partial_owed[4];
  int   reference_owed[4];
  int   message_uid [4];
  int   message_slot[4];
  int   boundary_losses;
  bit   boundary_reported[4];
  int   fabric_reset_request;
  int   fabric_reset_left;
  int   fabric_release_count;
  bit   fabric_in_reset;
  bit   fabric_reset_pending;
  int   fabric_reset_age;
  event fabric_reset_released;

  function automatic void match_slot(int link, int class_index, slot_t data);
    expected_slot_t head;
    bit             out_of_order;

    // Slots of an earlier epoch may be lost at the tail only. A RWD slot
    // found a few places early is taken out of turn, so that one misplaced
    // header is reported once and the slots behind it are still matched.
    out_of_order = 0;
    while (expected_queue[link][class_index].size() > 0) begin
      head = expected_queue[link][class_index][0];
      if (head.data == data)
        break;
      if (class_index == int'(CLASS_RWD))
        for (int i = 1; i <= RWD_DATA_SLOTS && i < expected_queue[link][class_index].size(); i++)
          if (expected_queue[link][class_index][i].data == data &&
              expected_queue[link][class_index][i].epoch == head.epoch) begin
            head = expected_queue[link][class_index][i];
            expected_queue[link][class_index].delete(i);
            out_of_order = 1;
            break;
          end
      if (out_of_order)
        break;
      if (head.epoch == epoch[link]) begin
        fail($sformatf("link %0d class %0d slot differs: expected flit %0d slot %0d, got %s flit %0d slot %0d",
                       link, class_index, head.uid % (1 << 24), head.slot,
                       (slot_tag(head.data) == slot_tag(data)) ? "corrupted" : "tag of", tag_uid(data),
                       tag_position(data)));
        expected_queue[link][class_index].pop_front();
        return;
      end
      expected_queue[link][class_index].pop_front();
    end
    if (expected_queue[link][class_index].size() == 0 && !out_of_order) begin
      fail($sformatf("link %0d class %0d unexpected slot (flit %0d slot %0d)", link, class_index,
                     tag_uid(data), tag_position(data)));
      return;
    end
    if (!out_of_order)
      head = expected_queue[link][class_index].pop_front();

    // Slot 0 is a header of its own format, whatever data is owed
    if (tag_position(data) == 0 && class_index != int'(data[1:0]) - 1)
      fail($sformatf("link %0d slot 0 of flit %0d delivered in class %0d, its format is %0d", link,
                     tag_uid(data), class_index, data[1:0]));

    // A reset link sends nothing new until the crossbar has seen its flush
    if (head.epoch == epoch[link] && flush_needed[link] && !flush_seen[link])
      fail($sformatf("link %0d slot of flit %0d sent after a link reset before any flush", link,
                     tag_uid(data)));

    if (head.epoch == epoch[link]) begin
      delivered[link][class_index]++;
      if (class_index == int'(CLASS_RWD)) begin
        if (head.header)
          rwd_headers_seen[link]++;
        else
          rwd_data_seen[link]++;
      end
    end
    if (class_index == int'(CLASS_RWD))
      count_message(link, head, out_of_order);
    slots_left[head.uid]--;
    if (slots_left[head.uid] == 0)
      done_time[head.uid] = $realtime;
  endfunction

  function automatic void purge_epoch(int link);
    for (int c = 0; c < 3; c++)
      while (expected_queue[link][c].size() > 0 && expected_queue[link][c][0].epoch != epoch[link])
        void'(expected_queue[link][c].pop_front());
  endfunction

  // Request-with-data messages as a crossbar finds them: data slots carry no
  // format, so a RWD slot is a header exactly when no data is owed, and each
  // header owes four. The reference model's mark of the slot must agree.
  // After a miss the count is set to the reference's, so each misplaced slot
  // is counted once.
  function automatic void count_message(int link, expected_slot_t slot, bit out_of_order);
    bit    counted_header;
    string message;

    counted_header = (partial_owed[link] == 0);
    if (counted_header) begin
      partial_owed[link] = RWD_DATA_SLOTS;
      message_uid[link]  = slot.uid;
      message_slot[link] = slot.slot;
    end else begin
      partial_owed[link]--;
    end
    reference_owed[link] += slot.header ? RWD_DATA_SLOTS : -1;

    if (counted_header != slot.header) begin
      if (slot.header)
        message = $sformatf("crossbar: link %0d takes the request-with-data header of flit %0d slot %0d as data, with %0d data slots still owed to flit %0d slot %0d (message boundary lost)",
                            link, slot.uid % (1 << 24), slot.slot, partial_owed[link] + 1,
                            message_uid[link] % (1 << 24), message_slot[link]);
      else
        message = $sformatf("crossbar: link %0d takes data slot %0d of flit %0d as a request-with-data header (message boundary lost)",
                            link, slot.slot, slot.uid % (1 << 24));
      boundary_losses++;
      if (!boundary_reported[link])
        fail(message);
      boundary_reported[link] = 1;
      partial_owed[link] = reference_owed[link];
    end else if (out_of_order) begin
      fail($sformatf("link %0d class 1 slot of flit %0d slot %0d arrived out of order", link,
                     slot.uid % (1 << 24), slot.slot));
    end
  endfunction

  always @(posedge fabric_clk) begin
    logic [11:0] valid_out;
    logic [47:0] count_out;
    int          link;
    int          class_index;
    int          send;

    fabric_cycle++;

    // Held credits go back in the first fabric cycle after a link reset ends
    if (link_release_seen) begin
      link_release_seen = 0;
      for (int i = 0; i < 12; i++)
        if (release_on_link_reset[i]) begin
          hold_class[i]            = 0;
          release_on_link_reset[i] = 0;
        end
    end

    // Fabric reset sequencing
    if (fabric_reset_request > 0) begin
      fabric_rst_n         <= 1'b0;
      fabric_reset_left     = fabric_reset_request;
      fabric_reset_request  = 0;
      fabric_in_reset       = 1;
      fabric_reset_pending  = 1;
      fabric_reset_age      = 0;
      link_down_all();
    end else if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      fabric_reset_age++;
      if (fabric_reset_left == 0) begin
        fabric_rst_n        <= 1'b1;
        fabric_release_count = 2;
      end
    end else if (fabric_release_count > 0) begin
      fabric_release_count--;
      if (fabric_release_count == 0) begin
        fabric_in_reset = 0;
        -> fabric_reset_released;
      end
    end

    // Slots offered
    for (int lane = 0; lane < 8; lane++) begin
      if (!checks_armed || !xbar_slot_valid[lane])
        continue;
      link        = int'(xbar_slot_link[2*lane +: 2]);
      class_index = int'(xbar_slot_class[2*lane +: 2]);
      if (fabric_in_reset && fabric_reset_age > 3) begin
        fail("crossbar slot offered during the fabric reset");
        continue;
      end
      if (link >= link_count || class_index > 2) begin
        fail($sformatf("crossbar lane %0d carries link %0d class %0d", lane, link, class_index));
        continue;
      end
      if (xbar_flush[link]) begin
        fail($sformatf("crossbar slot offered for link %0d while it is flushed", link));
        continue;
      end
      if (xbar_credit[3*link + class_index] == 0 && !fabric_in_reset)
        fail($sformatf("crossbar slot for link %0d class %0d without a credit", link, class_index));
      else
        xbar_credit[3*link + class_index]--;
      return_due[3*link + class_index]++;
      if (trace)
        $display("TRACE %0.1f xbar lane %0d link %0d class %0d flit %0d slot %0d", $realtime, lane,
                 link, class_index, tag_uid(xbar_slot_data[128*lane +: 128]),
                 tag_position(xbar_slot_data[128*lane +: 128]));
      match_slot(link, class_index, xbar_slot_data[128*lane +: 128]);
    end

    // Credits restart only after the slots seen on the release edge, because
    // a one-cycle reset acts on that edge and those slots used older credits
    if (fabric_reset_pending && !fabric_in_reset) begin
      fabric_reset_pending = 0;
      for (int i = 0; i < 12; i++) begin
        xbar_credit[i] = 0;
        return_due[i]  = credit_grant;
      end
    end

    // Flush closes a link's port and ends its old epoch
    for (int l = 0; l < 4; l++)
      if (checks_armed && xbar_flush[l]) begin
        flush_seen[l] = 1;
        purge_epoch(l);
        if (partial_owed[l] > 0)
          flushed_partial++;
        partial_owed[l]   = 0;
        reference_owed[l] = 0;
      end

    // Credits back at full rate, except classes held
    valid_out = '0;
    count_out = '0;
    if (!fabric_in_reset)
      for (int i = 0; i < 12; i++) begin
        if (return_due[i] == 0 || (hold_class[i] && trickle[i] == 0))
          continue;
        send = (return_due[i] > 8) ? 8 : return_due[i];
        if (hold_class[i] && send > trickle[i])
          send = trickle[i];
        if (hold_class[i])
          trickle[i] -= send;
        return_due[i]  -= send;
        xbar_credit[i] += send;
        valid_out[i]     = 1'b1;
        count_out[4*i +: 4] = 4'(send);
      end
    // Credits offered on the two edges that still see the fabric reset must
    // be ignored, so the model does not count them.
    if (fabric_release_count > 0) begin
      valid_out = 12'hFFF;
      count_out = {12{4'd8}};
    end
    xbar_credit_valid <= valid_out;
    xbar_credit_count <= count_out;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic [31:0] ahb_read_data;
  bit          ahb_error;
  int          ahb_wait;

  // Starts at the current fabric edge, so the caller must be aligned to one.
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, input logic [2:0] size);
    int  waited;
    bit  early_error;

    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase at %03h never accepted", address));
        return;
      end
    end while (!ahb_hreadyout);

    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;

    waited      = 0;
    early_error = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      if (!ahb_hreadyout && ahb_hresp)
        early_error = 1;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB data phase at %03h never completed", address));
        return;
      end
    end while (!ahb_hreadyout);

    ahb_read_data = ahb_hrdata;
    ahb_error     = ahb_hresp;
    ahb_wait      = waited - 1;
    if (ahb_error && !early_error)
      fail($sformatf("AHB error response at %03h lacks its first cycle", address));
  endtask

  // Four word transfers, each address phase in the data phase of the one
  // before. Only registers that answer without wait states may be named.
  // Read data come back in place of the write data.
  task automatic ahb_back_to_back(input bit write [4], input logic [11:0] address [4],
                                  inout logic [31:0] value [4]);
    for (int i = 0; i <= 4; i++) begin
      if (i < 4) begin
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr  <= address[i];
        ahb_hwrite <= write[i];
        ahb_hsize  <= 3'd2;
      end else begin
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      if (i > 0)
        ahb_hwdata <= value[i - 1];
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("AHB transfer %0d of a back-to-back sequence was not answered at once", i));
      if (i > 0 && !write[i - 1])
        value[i - 1] = ahb_hrdata;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    @(posedge fabric_clk);
    ahb_transfer(1'b1, address, value, 3'd2);
    if (ahb_error)
      fail($sformatf("AHB write of %03h answered with ERROR", address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    @(posedge fabric_clk);
    ahb_transfer(1'b0, address, 32'd0, 3'd2);
    if (ahb_error)
      fail($sformatf("AHB read of %03h answered with ERROR", address));
    value = ahb_read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                                 string what);
    logic [31:0] value;

    ahb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, value, expected, mask));
  endtask

  function automatic logic [11:0] counter_address(int link, int event_index);
    return REG_COUNTER + 12'(4 * (EVENTS * link + event_index));
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_link_cycles(int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_status(bit in_reset);
    logic [31:0] value;

    for (int i = 0; i < 200; i++) begin
      ahb_read(REG_STATUS, value);
      if (value[0] == in_reset)
        return;
    end
    fail($sformatf("STATUS LINK_IN_RESET never reached %0d", in_reset));
  endtask

  function automatic logic [31:0] ctrl_value(bit enable, int width, int threshold);
    return {18'd0, 6'(threshold), 5'd0, 2'(width), enable};
  endfunction

  task automatic power_on_reset();
    link_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_in_reset = 1;
    repeat (16) @(posedge fabric_clk);
    @(posedge link_clk);
    link_rst_n <= 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n    <= 1'b1;
    fabric_in_reset  = 0;

    // Both domains have now held their reset for more than ten cycles, and
    // the synchronizers keep it for two more, so every register judged from
    // here on has taken its reset value.
    checks_armed = 1;
    $asserton;
    repeat (8) @(posedge fabric_clk);
    for (int i = 0; i < 12; i++) begin
      xbar_credit[i] = 0;
      return_due[i]  = credit_grant;
    end
  endtask

  // Software start: fields while held in reset, enable, then wait for the link
  task automatic enable_link(int width, int threshold);
    wait_status(1'b1);
    set_width(width);
    replay_threshold = threshold;
    ahb_write(REG_CTRL, ctrl_value(1'b1, width, threshold));
    wait_status(1'b0);
    partners_up();
  endtask

  // Partners start from sequence 0 a few link cycles after STATUS shows the link running
  task automatic partners_up();
    wait_link_cycles(4);
    @(posedge link_clk);
    for (int link = 0; link < 4; link++) begin
      reset_partner(link);
      last_progress[link] = link_cycle;
    end
    for (int link = 0; link < link_count; link++)
      partner_up[link] = 1;
  endtask

  task automatic disable_link();
    ahb_write(REG_CTRL, ctrl_value(1'b0, width_code, replay_threshold));
    @(posedge link_clk);
    link_down_all();
    wait_status(1'b1);
  endtask

  function automatic bit link_quiet(int link);
    if (!partner_up[link])
      return 1;
    if (flits_to_send[link] > 0 || generator_owed[link] > 0 ||
        (current_busy[link] && current[link].abs >= 0) ||
        resend_queue[link].size() > 0 ||
        inject_queue[link].size() > 0 || outstanding(link) > 0)
      return 0;
    for (int c = 0; c < 3; c++)
      if (expected_queue[link][c].size() > 0)
        return 0;
    return 1;
  endfunction

  // Wait until every flit is acknowledged and every slot has left
  task automatic drain(int limit_cycles, string what);
    wait_quiet(limit_cycles, what);
    wait_link_cycles(30);
  endtask

  task automatic wait_quiet(int limit_cycles, string what);
    bit quiet;

    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      @(posedge link_clk);
      quiet = 1;
      for (int link = 0; link < link_count; link++)
        quiet &= link_quiet(link);
      if (quiet)
        return;
    end
    for (int link = 0; link < link_count; link++)
      if (!link_quiet(link))
        fail($sformatf("%s: link %0d not drained (to send %0d, outstanding %0d, slots %0d/%0d/%0d)",
                       what, link, flits_to_send[link], outstanding(link),
                       expected_queue[link][0].size(), expected_queue[link][1].size(),
                       expected_queue[link][2].size()));
  endtask

  // Everything that must hold once a link is drained
  task automatic check_drained(string what);
    int key;

    for (int link = 0; link < link_count; link++) begin
      for (int c = 0; c < 3; c++)
        if (returned[link][c] != delivered[link][c])
          fail($sformatf("%s: link %0d class %0d freed %0d credits for %0d slots drained", what,
                         link, c, returned[link][c], delivered[link][c]));
      for (int abs = 0; abs <= ack_abs[link]; abs++) begin
        key = abs + (epoch[link] << 20);
        if (!credit_reported[link].exists(key)) begin
          fail($sformatf("%s: link %0d never reported the credit return of sequence %0d", what,
                         link, abs % 1024));
          break;
        end
      end
      if (credit_reports[link] != ack_abs[link] + 1)
        fail($sformatf("%s: link %0d reported %0d credit returns for %0d flits accepted", what,
                       link, credit_reports[link], ack_abs[link] + 1));
      if (partial_owed[link] != 0)
        fail($sformatf("%s: link %0d left a request with data %0d slots short at the crossbar", what,
                       link, partial_owed[link]));
      if (tracker[link].exact) begin
        if (expected_ack[link].size() != 0 || expected_kind[link].size() != 0 ||
            expected_credit[link].size() != 0)
          fail($sformatf("%s: link %0d left model events unanswered (ack %0d, request %0d, credit %0d)",
                         what, link, expected_ack[link].size(), expected_kind[link].size(),
                         expected_credit[link].size()));
      end
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    int          expected;

    for (int link = 0; link < link_count; link++)
      for (int e = 0; e < EVENTS; e++) begin
        case (e)
          EVENT_NAK:    expected = observed_naks[link];
          EVENT_REPLAY: expected = observed_replays[link];
          default:      expected = expected_events[link][e];
        endcase
        ahb_read(counter_address(link, e), value);
        if (value != expected)
          fail($sformatf("%s: counter of link %0d event %0d reads %0d, expected %0d", what, link,
                         e, value, expected));
      end
  endtask

  task automatic check_flushes(string what);
    for (int link = 0; link < 4; link++)
      if (flush_needed[link] && !flush_seen[link])
        fail($sformatf("%s: link %0d went down without a crossbar flush", what, link));
  endtask

  // Throughput over the measured flits of each link, in link cycles per flit:
  // the pin spacing plus the least-squares growth of latency per flit. A link
  // that keeps up shows no growth, and one that falls behind builds a backlog.
  // The tolerance is three standard errors of the slope, because single
  // delivery times scatter with the read side's scheduling and the fabric clock.
  function automatic real cycles_per_flit(int link, output real latency_max, output real tolerance);
    real pins    [$];
    real latency [$];
    real mean_index;
    real mean_latency;
    real sum_xx;
    real sum_xy;
    real sum_rr;
    real slope;
    real residual;
    int  count;

    latency_max = 0.0;
    tolerance   = 0.0;
    foreach (measured[uid]) begin
      if (!measured[uid] || uid_link[uid] != link)
        continue;
      if (!done_time.exists(uid) || slots_left[uid] != 0)
        continue;
      pins.push_back(pin_time[uid]);
      latency.push_back((done_time[uid] - pin_time[uid]) / link_period);
      if (latency[$] > latency_max)
        latency_max = latency[$];
      if (trace)
        $display("TRACE measured link %0d flit %0d pin %0.1f latency %0.2f", link, uid,
                 pin_time[uid], latency[$]);
    end
    count = pins.size();
    if (count < 24 || count != measure_count[link])
      return -1.0;

    mean_index   = (count - 1) / 2.0;
    mean_latency = 0.0;
    foreach (latency[i])
      mean_latency += latency[i] / count;
    sum_xx = 0.0;
    sum_xy = 0.0;
    foreach (latency[i]) begin
      sum_xx += (i - mean_index) * (i - mean_index);
      sum_xy += (i - mean_index) * (latency[i] - mean_latency);
    end
    slope  = sum_xy / sum_xx;
    sum_rr = 0.0;
    foreach (latency[i]) begin
      residual = latency[i] - mean_latency - slope * (i - mean_index);
      sum_rr  += residual * residual;
    end
    tolerance = 3.0 * $sqrt(sum_rr / (count - 2) / sum_xx);
    return (pins[count - 1] - pins[0]) / link_period / (count - 1) + slope;
  endfunction

  function automatic void start_measure(int link, int skip, int count);
    foreach (measured[uid])
      if (uid_link[uid] == link)
        measured[uid] = 0;
    measure_from[link]  = new_flit_count[link] + skip;
    measure_count[link] = count;
    credit_wait[link].delete();
  endfunction

  // Port's own part of the credit round trip, from the first lane word of a
  // measured flit at the pins to the tx_credit_count that frees its last slot
  function automatic void report_round_trip();
    real trip;
    real total;
    real least;
    real most;
    int  count;

    for (int link = 0; link < link_count; link++) begin
      total = 0.0;
      least = 1.0e9;
      most  = 0.0;
      count = 0;
      foreach (measured[uid]) begin
        if (!measured[uid] || uid_link[uid] != link || slots_left[uid] != 0 || !done_time.exists(uid))
          continue;
        if (!credit_time.exists(uid)) begin
          fail($sformatf("credit round trip: link %0d never freed the slots of flit %0d", link, uid));
          continue;
        end
        trip   = (credit_time[uid] - pin_time[uid]) / link_period;
        total += trip;
        count++;
        if (trip < least)
          least = trip;
        if (trip > most)
          most = trip;
      end
      if (count > 0)
        $display("credit_round_trip x%0d link %0d: mean %0.2f, least %0.2f, most %0.2f link cycles over %0d flits",
                 LANES / link_count, link, total / count, least, most, count);
    end
  endfunction

  function automatic void set_all_profiles();
    for (int link = 0; link < 4; link++)
      set_profile(link);
  endfunction

  // Full flits back to back, then a measured stretch
  task automatic sustained_burst(int flits, int warmup, string figure, real line_rate, output real worst);
    real rate;
    real latency;
    real tolerance;

    for (int link = 0; link < link_count; link++) begin
      set_profile(link);
      mix_empty[link]     = 0;
      filler_rate[link]   = 0;
      start_measure(link, warmup, flits - warmup - 4);
      flits_to_send[link] = flits;
    end
    drain(flits * flit_cycles * 4 + 2000, figure);
    worst = 0.0;
    for (int link = 0; link < link_count; link++) begin
      rate = cycles_per_flit(link, latency, tolerance);
      $display("%s link %0d: %0.4f within %0.4f", figure, link, rate, tolerance);
      if (rate < 0.0)
        fail($sformatf("%s: link %0d measured flits incomplete", figure, link));
      if (rate > line_rate + tolerance)
        fail($sformatf("%s: link %0d falls behind the line at %0.4f cycles per flit, line rate %0.2f within %0.4f",
                       figure, link, rate, line_rate, tolerance));
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE %s %0.2f", figure, worst);
    report_round_trip();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real rate;
    real worst_latency;
    real tolerance;

    enable_link(2, 6);
    set_all_profiles();
    mix_empty[0]     = 10;
    filler_rate[0]   = 50;
    nop_share[0]     = 500;
    flits_to_send[0] = 40;
    drain(4000, "workload warm-up");

    set_profile(0);
    start_measure(0, 96, 240);
    flits_to_send[0] = 352;
    drain(6000, "workload");
    rate = cycles_per_flit(0, worst_latency, tolerance);
    $display("x16_cycles_per_flit link 0: %0.4f within %0.4f", rate, tolerance);
    if (rate < 0.0)
      fail("workload: measured flits incomplete");
    $display("FIGURE x16_cycles_per_flit %0.2f", rate);
    $display("FIGURE x16_latency_cycles %0.2f", worst_latency);
    report_round_trip();
    // A backlog that grows means the port falls behind the line. The goals on
    // both figures are judged by sign-off from the printed values.
    if (rate > 2.0 + tolerance)
      fail($sformatf("x16 link falls behind the line: %0.4f cycles per flit, line rate 2 within %0.4f", rate, tolerance));

    check_drained("workload");
    check_counters("workload");
  endtask

  task automatic run_x8_stream();
    real worst;

    enable_link(1, 6);
    set_all_profiles();
    for (int link = 0; link < 2; link++) begin
      gap_rate[link]      = 300;
      gap_max[link]       = 4;
      phy_silent[link]    = 1;
      mix_empty[link]     = 20;
      filler_rate[link]   = 60;
      flits_to_send[link] = 32;
    end
    drain(3000, "x8 phases");
    for (int link = 0; link < 2; link++)
      for (int phase = 0; phase < 2; phase++)
        if (arrival_phase[link][phase] + arrival_phase[link][phase + 2] == 0)
          fail($sformatf("x8 stimulus never started link %0d in merge phase %0d", link, phase));
    sustained_burst(80, 16, "x8_cycles_per_flit", 4.0, worst);
    check_drained("x8_stream");
    check_counters("x8_stream");
  endtask

  task automatic run_x4_phases();
    real   worst;
    copy_t copy;
    int    count;

    enable_link(0, 6);
    set_all_profiles();
    for (int link = 0; link < 4; link++) begin
      gap_rate[link]      = 400;
      gap_max[link]       = 4;
      phy_silent[link]    = 1;
      mix_empty[link]     = 20;
      filler_rate[link]   = 80;
      flits_to_send[link] = 24;
    end
    drain(5000, "x4 phases");
    for (int link = 0; link < 4; link++)
      for (int phase = 0; phase < 4; phase++)
        if (arrival_phase[link][phase] == 0)
          fail($sformatf("x4 stimulus never started link %0d in merge phase %0d", link, phase));
    sustained_burst(44, 8, "x4_cycles_per_flit", 8.0, worst);
    check_drained("x4_phases");
    check_counters("x4_phases");

    // From here the PHY sends no word between flits. The last flit of a
    // window backlog is then the last beat through its engine, and its
    // release must not wait for a beat behind it.
    for (int link = 0; link < 4; link++)
      phy_silent[link] = 1;

    // Every error kind and a lost window on every link, once per round, so
    // that each counter reaches 4
    for (int round = 0; round < 4; round++) begin
      wait_link_cycles(4);
      @(posedge link_clk);
      for (int link = 0; link < 4; link++) begin
        flits_to_send[link] = 8;
        copy = new_sequenced(link, 1);
        copy.bytes = damage_correctable(copy.bytes, 3);
        inject_queue[link].push_back(copy);
        copy = new_sequenced(link, 1);
        copy.bytes = damage_fec_bad(copy.bytes);
        inject_queue[link].push_back(copy);
        copy = new_sequenced(link, 1);
        copy.bytes = damage_crc(copy.bytes);
        inject_queue[link].push_back(copy);
      end
      wait_quiet(3000, $sformatf("x4 errors round %0d", round));

      wait_link_cycles(4);
      @(posedge link_clk);
      for (int link = 0; link < 4; link++) begin
        flits_to_send[link] = window_entries + 4;
        lose_flits(link, window_entries);
      end
      wait_quiet(3000, $sformatf("x4 lost window round %0d", round));
    end
    wait_link_cycles(40);

    // Each counter must pass 4 before the exact reads below
    for (int link = 0; link < 4; link++)
      for (int e = 0; e < EVENTS; e++) begin
        case (e)
          EVENT_NAK:    count = observed_naks[link];
          EVENT_REPLAY: count = observed_replays[link];
          default:      count = expected_events[link][e];
        endcase
        if (count < 4)
          fail($sformatf("x4 errors: link %0d event %0d seen only %0d times", link, e, count));
      end
    check_drained("x4 errors");
    check_counters("x4 errors");

    // Every counter has passed 4, and a link reset clears them all
    @(posedge link_clk);
    link_reset_request = 1;
    @(link_reset_released);
    check_counters("x4 counters after a link reset");
  endtask

  // Errors are placed far apart so that every NAK is predictable
  task automatic run_fec_crc();
    copy_t copy;
    int    kind;

    enable_link(2, 6);
    set_all_profiles();
    nak_delay_min[0] = 4;
    nak_delay_max[0] = 12;
    flits_to_send[0] = 24;
    drain(2000, "fec_crc start");

    for (int round = 0; round < 12; round++) begin
      kind = round % 6;
      flits_to_send[0] = 8;
      wait_link_cycles(4);
      @(posedge link_clk);
      copy = new_sequenced(0, 1);
      flits_to_send[0]--;
      case (kind)
        0: copy.bytes = damage_correctable(copy.bytes, 1);
        1: copy.bytes = damage_correctable(copy.bytes, 3);
        2: copy.bytes = damage_uncorrectable(copy.bytes);
        3: copy.bytes = damage_crc(copy.bytes);
        4: begin
          // Correctable error in the header and the CRC bytes at once
          copy.bytes[8*0 +: 8]   ^= 8'h40;
          copy.bytes[8*244 +: 8] ^= 8'h11;
        end
        default: begin
          // Bad flit whose first replay is bad again: the NAK stays outstanding
          copy.bytes = damage_uncorrectable(copy.bytes);
          error_fec[0] = 1000;
        end
      endcase
      inject_queue[0].push_back(copy);
      wait_link_cycles(16);
      error_fec[0] = 0;
      wait_quiet(3000, $sformatf("fec_crc round %0d", round));
    end
    wait_link_cycles(40);

    if (expected_events[0][EVENT_CORRECTED] == 0 || expected_events[0][EVENT_UNCORRECTABLE] == 0 ||
        expected_events[0][EVENT_CRC_ERROR] == 0 || observed_naks[0] == 0)
      fail("fec_crc stimulus missed an error kind");
    check_drained("fec_crc");
    check_counters("fec_crc");
  endtask

  task automatic run_replay_load();
    copy_t copy;
    real   baseline;
    real   after;
    real   worst_after;
    int    bad_uid;
    int    later;
    int    held;
    int    count;
    real   early;
    real   settled;
    real   probe;
    real   tolerance;

    enable_link(2, 6);
    set_all_profiles();
    start_measure(0, 8, 80);
    flits_to_send[0] = 400;
    nak_delay_min[0] = 10;
    nak_delay_max[0] = 12;
    while (new_flit_count[0] < 99)
      @(posedge link_clk);

    // Flit 100 fails under full load and the following flits are held
    copy = new_sequenced(0, 1);
    flits_to_send[0]--;
    bad_uid   = copy.uid;
    watch_uid = copy.uid;
    copy.bytes = damage_uncorrectable(copy.bytes);
    inject_queue[0].push_back(copy);
    wait_link_cycles(60);
    filler_rate[0]   = 200;
    nop_share[0]     = 1000;
    flits_to_send[0] = 200;
    drain(8000, "replay_load");
    void'(cycles_per_flit(0, baseline, tolerance));

    // Latency right after the replay and once it has settled under load
    worst_after = 0.0;
    early       = 0.0;
    settled     = 0.0;
    later       = 0;
    for (int uid = bad_uid; uid < next_uid; uid++)
      if (done_time.exists(uid) && uid_link[uid] == 0)
        later++;
    count = 0;
    for (int uid = bad_uid; uid < next_uid; uid++) begin
      if (!done_time.exists(uid) || uid_link[uid] != 0)
        continue;
      after = (done_time[uid] - pin_time[uid]) / link_period;
      if (after > worst_after)
        worst_after = after;
      if (count < 32)
        early += after / 32.0;
      if (count >= later - 32)
        settled += after / 32.0;
      count++;
    end
    held = arrivals_at_replay - arrivals_at_failure - 1;
    $display("FIGURE replay_held_flits %0d", held);
    $display("FIGURE replay_latency_cycles %0.2f", worst_after);
    $display("FIGURE replay_settled_latency_cycles %0.2f", settled);
    if (observed_naks[0] == 0 || held <= 0)
      fail("replay_load: the failed flit drew no NAK or held no flits");
    if (later < 100 || settled > early)
      fail($sformatf("replay_load: latency grew from %0.2f to %0.2f cycles after the replay", early, settled));

    // After an idle stretch the window is empty and flits bypass it again
    start_measure(0, 4, 24);
    flits_to_send[0] = 32;
    filler_rate[0]   = 0;
    drain(2000, "replay_load probe");
    void'(cycles_per_flit(0, probe, tolerance));
    $display("FIGURE replay_probe_latency_cycles %0.2f", probe);
    if (probe > baseline + 2.0)
      fail($sformatf("replay_load: latency %0.2f after the window emptied, %0.2f before the failure",
                     probe, baseline));
    check_drained("replay_load");
    check_counters("replay_load");
  endtask

  // A whole window taken behind a hole. The good copy of the hole takes E
  // past every entry at once, and the flit after it arrives four flit times
  // later, while its entry is either not yet released or within its
  // RELEASE_HOLD at any release time. It must be dropped unaccepted, with a
  // standard replay from it. The NAK answer is held back until the hole
  // has been filled by the bench.
  task automatic held_entry();
    copy_t refill;
    copy_t copy;
    int    naks_before;
    int    replays_before;
    int    jammed_before;
    int    data_share;

    naks_before      = observed_naks[0];
    replays_before   = observed_replays[0];
    jammed_before    = seen_jammed;
    nak_delay_min[0] = 200;
    nak_delay_max[0] = 200;
    @(posedge link_clk);

    // No request with data, so that no message stays open behind the window
    data_share       = mix_data[0];
    mix_data[0]      = 0;
    flits_to_send[0] = 2;
    refill = new_sequenced(0, 1);
    copy   = refill;
    copy.bytes = damage_fec_bad(copy.bytes);
    inject_queue[0].push_back(copy);
    for (int i = 1; i < window_entries; i++)
      inject_queue[0].push_back(new_sequenced(0, 0));
    inject_queue[0].push_back(refill);
    for (int i = 0; i < 3; i++)
      inject_queue[0].push_back(idle_copy(0));
    copy = new_sequenced(0, 1);
    inject_queue[0].push_back(copy);
    flits_to_send[0] = 0;
    mix_data[0]      = data_share;
    if (flit_type(refill.bytes) != FLIT_PAYLOAD || flit_type(copy.bytes) != FLIT_PAYLOAD)
      fail("bench: held_entry built a NOP where it needs a PAYLOAD flit");

    for (int cycle = 0; cycle < 200 && observed_naks[0] == naks_before; cycle++)
      @(posedge link_clk);
    nak_delay_min[0] = 2;
    nak_delay_max[0] = 4;
    drain(3000, "window_full held entry");
    if (seen_jammed != jammed_before + 1 || observed_naks[0] != naks_before + 1 ||
        observed_replays[0] != replays_before + 1)
      fail($sformatf("window_full: a flit on an entry within its hold drew %0d NAKs and %0d standard replays, expected 1 and 1 (model drops %0d)",
                     observed_naks[0] - naks_before, observed_replays[0] - replays_before,
                     seen_jammed - jammed_before));
  endtask

  // Flit s is stored in order behind 25 NOP flits received out of order, so
  // E jumps past all of them and s is released no earlier than three cycles
  // after its beat 1 leaves the engine. Six NOP flits in order and a
  // one-cycle pause bring PAYLOAD flit s+32, on the same entry, to the pins
  // 15 cycles after s. Its beat 0 then leaves the engine at most 14 cycles
  // after beat 1 of s, within the hold of that release, so it must be
  // dropped with a standard replay from it. The model cannot place the
  // release in time, so the bench judges the answer itself.
  task automatic hold_after_jump();
    copy_t held;
    copy_t copy;
    int    data_share;
    string answer;

    data_share       = mix_data[0];
    mix_data[0]      = 0;
    nak_delay_min[0] = 2;
    nak_delay_max[0] = 4;
    wait_link_cycles(RELEASE_HOLD);
    @(posedge link_clk);
    flits_to_send[0] = 2;
    held = new_sequenced(0, 1);
    for (int i = 0; i < 25; i++)
      inject_queue[0].push_back(new_sequenced(0, 0));
    inject_queue[0].push_back(held);
    for (int i = 0; i < 6; i++)
      inject_queue[0].push_back(new_sequenced(0, 0));
    copy = new_sequenced(0, 1);
    copy.pause = 1;
    inject_queue[0].push_back(copy);
    flits_to_send[0] = 0;
    mix_data[0]      = data_share;
    request_log[0].delete();
    tracker[0].exact = 0;
    if (flit_type(held.bytes) != FLIT_PAYLOAD || flit_type(copy.bytes) != FLIT_PAYLOAD)
      fail("bench: hold_after_jump built a NOP where it needs a PAYLOAD flit");
    drain(3000, "window_full hold after jump");

    if (request_log[0].size() == 2 && request_log[0][0].kind == 0 &&
        request_log[0][0].seq == held.abs % 1024 && request_log[0][1].kind == 1 &&
        request_log[0][1].seq == copy.abs % 1024)
      return;
    answer = "";
    foreach (request_log[0][i]) begin
      if (request_log[0][i].kind == 0)
        answer = {answer, $sformatf(" NAK %0d", request_log[0][i].seq)};
      else
        answer = {answer, $sformatf(" replay %0d", request_log[0][i].seq)};
    end
    fail($sformatf("window_full: flit %0d on the entry of %0d, 15 cycles after it at the pins, drew%s; a NAK for %0d and then a standard replay from %0d are due",
                   copy.abs % 1024, held.abs % 1024, answer, held.abs % 1024, copy.abs % 1024));
  endtask

  task automatic run_window_full();
    copy_t copy;
    int    replays_before;

    enable_link(2, 6);
    set_all_profiles();
    flits_to_send[0] = 40;
    drain(2000, "window_full start");

    // A whole window lost on the wire: the next flit is beyond it
    flits_to_send[0] = window_entries + 8;
    @(posedge link_clk);
    lose_flits(0, window_entries);
    drain(3000, "window_full beyond");
    if (observed_replays[0] != 1)
      fail($sformatf("window_full: a flit beyond the window drew %0d standard replays, expected 1",
                     observed_replays[0]));
    replays_before = observed_replays[0];
    held_entry();
    replays_before = observed_replays[0];

    // A NAK answered late lets the window fill and flits run past it
    max_outstanding[0] = 3 * window_entries;
    nak_delay_min[0]   = 90;
    nak_delay_max[0]   = 100;
    @(posedge link_clk);
    copy = new_sequenced(0, 1);
    copy.bytes = damage_uncorrectable(copy.bytes);
    inject_queue[0].push_back(copy);
    flits_to_send[0] = 160;
    drain(12000, "window_full");
    if (observed_replays[0] == replays_before)
      fail("window_full: no standard replay was requested");
    hold_after_jump();

    // Every NAK turns into a standard replay above the window size
    disable_link();
    enable_link(2, 40);
    set_all_profiles();
    flits_to_send[0] = 30;
    error_fec[0]     = 40;
    drain(8000, "window_full threshold");
    check_drained("window_full");
    check_counters("window_full");

    run_nak_room();
  endtask

  // ==========================================================================
  // NAK or standard replay after E jumps
  // ==========================================================================

  // Flit s is held back while the next PAYLOAD flits are stored, then s
  // takes E past all of them, NOP flits follow in order and the next flit
  // fails FEC. It is judged within a few flit times of s, so every stored
  // entry is still waiting or within its hold, and each NOP keeps its entry
  // until the release pointer skips it. The free entries are the window less
  // the stored and NOP entries, and the answer to the failed flit follows.
  //
  // A case with first_entry at 0 or more puts s on that entry, behind one
  // NOP in order whose entry the release pointer has passed long before the
  // failure. The failed flit then waits pause link cycles after the last NOP.
  task automatic nak_room(int width, int stored, int nops, int threshold, int first_entry, int pause);
    copy_t hole   [4];
    copy_t lead   [4];
    copy_t copy;
    int    failed [4];
    int    pads;
    int    free_entries;
    int    due_kind;
    string what;
    string answer;
    string due;

    what = $sformatf("nak_room x%0d threshold %0d", 16 >> (2 - width), threshold);
    disable_link();
    enable_link(width, threshold);
    set_all_profiles();
    for (int link = 0; link < link_count; link++) begin
      mix_data[link]      = 0;
      flits_to_send[link] = window_entries + 3;
    end
    wait_quiet(2000, what);

    // NOP flits up to the entry before the lead NOP
    if (first_entry >= 0) begin
      @(posedge link_clk);
      for (int link = 0; link < link_count; link++) begin
        pads = (first_entry - 1 - next_abs[link] % window_entries + 2 * window_entries) % window_entries;
        for (int i = 0; i < pads; i++)
          inject_queue[link].push_back(new_sequenced(link, 0));
      end
      wait_quiet(2000, what);
      wait_link_cycles(RELEASE_HOLD);
    end

    @(posedge link_clk);
    for (int link = 0; link < link_count; link++) begin
      if (first_entry >= 0) begin
        lead[link] = new_sequenced(link, 0);
        inject_queue[link].push_back(lead[link]);
      end
      flits_to_send[link] = stored + 2;
      hole[link] = new_sequenced(link, 1);
      for (int i = 0; i < stored; i++)
        inject_queue[link].push_back(new_sequenced(link, 1));
      inject_queue[link].push_back(hole[link]);
      for (int i = 0; i < nops; i++)
        inject_queue[link].push_back(new_sequenced(link, 0));
      copy = new_sequenced(link, 1);
      copy.bytes = damage_fec_bad(copy.bytes);
      copy.pause = pause;
      inject_queue[link].push_back(copy);
      failed[link]        = copy.abs;
      flits_to_send[link] = 0;
      request_log[link].delete();
      for (int abs = hole[link].abs; abs <= hole[link].abs + stored; abs++)
        if (flit_type(sent_flit[link][abs]) != FLIT_PAYLOAD)
          fail($sformatf("bench: %s built a NOP where it needs a PAYLOAD flit", what));
      if (first_entry >= 0 && hole[link].abs % window_entries != first_entry)
        fail($sformatf("bench: %s put the held flit on entry %0d, not %0d", what,
                       hole[link].abs % window_entries, first_entry));
    end
    drain(3000, what);

    free_entries = window_entries - (stored + 1) - nops;
    due_kind     = (free_entries >= threshold) ? 0 : 1;
    for (int link = 0; link < link_count; link++) begin
      if (request_log[link].size() == 0 || request_log[link][0].kind != 0 ||
          request_log[link][0].seq != hole[link].abs % 1024) begin
        fail($sformatf("%s: link %0d sent no NAK for the flit %0d held back", what, link,
                       hole[link].abs % 1024));
        continue;
      end
      if (request_log[link].size() == 2 && request_log[link][1].kind == due_kind &&
          request_log[link][1].seq == failed[link] % 1024)
        continue;
      if (request_log[link].size() < 2)
        answer = "nothing";
      else if (request_log[link][1].kind == 0)
        answer = $sformatf("a NAK for %0d", request_log[link][1].seq);
      else
        answer = $sformatf("a standard replay from %0d", request_log[link][1].seq);
      if (due_kind == 0)
        due = $sformatf("a NAK for %0d", failed[link] % 1024);
      else
        due = $sformatf("a standard replay from %0d", failed[link] % 1024);
      fail($sformatf("%s: link %0d answered the bad flit %0d (entry %0d, pause %0d) after %0d stored and %0d NOP flits with %s (%0d requests in all), %0d of %0d entries free; %s is due",
                     what, link, failed[link] % 1024, failed[link] % window_entries, pause, stored + 1,
                     nops, answer, request_log[link].size(), free_entries, window_entries, due));
    end
    check_drained(what);
  endtask

  // Free entries exactly at the threshold and one below it. Entry 5 is free
  // in the first case and the last NOP entry in the second. Each case runs
  // again with a one-cycle pause before the failed flit, so that the count
  // is also judged one cycle later against the flits before it.
  task automatic run_nak_room();
    nak_room(1, 5, 3, 10, -1, 0);
    nak_room(2, 9, 5, 22, -1, 0);
    for (int pause = 0; pause < 2; pause++) begin
      nak_room(1, 5, 1, 9, 6, pause);
      nak_room(1, 5, 1, 10, 15, pause);
      nak_room(2, 9, 3, 19, 6, pause);
      nak_room(2, 9, 3, 20, 25, pause);
    end
  endtask

  task automatic run_rwd_cross();
    for (int width = 2; width >= 0; width--) begin
      if (width != 2)
        disable_link();
      enable_link(width, 6);
      set_all_profiles();
      for (int link = 0; link < link_count; link++) begin
        mix_request[link]   = 15;
        mix_data[link]      = 50;
        mix_response[link]  = 15;
        mix_empty[link]     = 20;
        rwd_slot0_owed[link] = 0;
        rwd_tail_slot0[link] = 0;
        rwd_headers_seen[link] = 0;
        rwd_data_seen[link]    = 0;
        for (int slot = 0; slot < SLOTS_PER_FLIT; slot++)
          rwd_header_at[link][slot] = 0;
        flits_to_send[link] = (width == 2) ? 100 : 36;
        gap_rate[link]      = 100;
        gap_max[link]       = 3;
      end
      drain(8000, "rwd_cross");
      for (int link = 0; link < link_count; link++) begin
        if (rwd_header_at[link][5] + rwd_header_at[link][6] + rwd_header_at[link][7] == 0)
          fail($sformatf("rwd_cross: width %0d link %0d never had data across a beat", width, link));
        if (rwd_header_at[link][12] + rwd_header_at[link][13] + rwd_header_at[link][14] == 0)
          fail($sformatf("rwd_cross: width %0d link %0d never had data across a flit", width, link));
        if (rwd_slot0_owed[link] == 0)
          fail($sformatf("rwd_cross: width %0d link %0d never had a header in slot 0 with data owed",
                         width, link));
        if (rwd_tail_slot0[link] == 0)
          fail($sformatf("rwd_cross: width %0d link %0d never had a header in slot 0 with data owed by slot 13 or 14",
                         width, link));
        if (rwd_data_seen[link] != RWD_DATA_SLOTS * rwd_headers_seen[link])
          fail($sformatf("rwd_cross: width %0d link %0d delivered %0d data slots for %0d headers",
                         width, link, rwd_data_seen[link], rwd_headers_seen[link]));
      end
      check_drained("rwd_cross");
      check_counters("rwd_cross");
    end
  endtask

  // Withheld classes stop at exactly the crossbar's credits while the rest flow
  task automatic run_class_hold();
    int baseline [4][4];
    int during [4][4];

    enable_link(0, 6);
    set_all_profiles();
    for (int link = 0; link < 4; link++) begin
      mix_empty[link]     = 10;
      flits_to_send[link] = 100;
    end
    wait_link_cycles(100);
    hold_class[3*1 + int'(CLASS_RWD)] = 1;
    hold_class[3*3 + int'(CLASS_REQ)] = 1;
    for (int link = 0; link < 4; link++)
      for (int c = 0; c < 3; c++)
        baseline[link][c] = delivered[link][c];
    wait_link_cycles(450);
    for (int link = 0; link < 4; link++)
      for (int c = 0; c < 3; c++)
        during[link][c] = delivered[link][c] - baseline[link][c];
    for (int link = 0; link < 4; link++)
      for (int c = 0; c < 3; c++) begin
        if (hold_class[3*link + c]) begin
          if (xbar_credit[3*link + c] != 0)
            fail($sformatf("class_hold: link %0d class %0d stopped with %0d crossbar credits unused",
                           link, c, xbar_credit[3*link + c]));
        end else if (during[link][c] < 20) begin
          fail($sformatf("class_hold: link %0d class %0d moved only %0d slots while others were held",
                         link, c, during[link][c]));
        end
      end
    hold_class[3*1 + int'(CLASS_RWD)] = 0;
    hold_class[3*3 + int'(CLASS_REQ)] = 0;
    drain(12000, "class_hold");
    check_drained("class_hold");
    check_counters("class_hold");
  endtask

  // The read starts in the fabric cycle after link_rst_n falls, before the
  // link-reset status has crossed, so its request is still raised when the
  // one-cycle reset ends. It must end with OKAY and 0, although the read
  // just before it left a nonzero count in the crossing register. The status
  // reaches the fabric clock within about seven fabric cycles of the pin, so
  // eight wait cycles are allowed. The read after the reset must count only
  // events that followed it.
  task automatic one_cycle_reset_read();
    logic [31:0] value;

    error_correct[0] = 300;
    wait_link_cycles(40);
    ahb_read(counter_address(0, EVENT_CORRECTED), value);
    if (value == 0 || int'(value) > expected_events[0][EVENT_CORRECTED])
      fail($sformatf("link_reset: corrected counter reads %0d before the one-cycle reset, %0d events arrived",
                     value, expected_events[0][EVENT_CORRECTED]));

    @(posedge link_clk);
    link_reset_request = 1;
    wait (link_rst_n === 1'b0);
    @(posedge fabric_clk);
    ahb_transfer(1'b0, counter_address(0, EVENT_CORRECTED), 32'd0, 3'd2);
    if (ahb_error || ahb_read_data != 32'd0 || ahb_wait > 8)
      fail($sformatf("link_reset: counter read pending across a one-cycle reset gave %08h with HRESP %0d after %0d wait cycles",
                     ahb_read_data, ahb_error, ahb_wait));
    wait_status(1'b0);
    ahb_read(counter_address(0, EVENT_CORRECTED), value);
    if (int'(value) > expected_events[0][EVENT_CORRECTED])
      fail($sformatf("link_reset: first counter read after a one-cycle reset gave %0d with %0d events since the reset",
                     value, expected_events[0][EVENT_CORRECTED]));
    error_correct[0] = 0;
  endtask

  task automatic run_link_reset();
    logic [31:0] value;
    bit          read_done;
    int          double_reset_gap [] = '{1, 3, 5, 7, 9, 11, 13, 16, 20, 24};

    enable_link(2, 6);
    set_all_profiles();
    flits_to_send[0] = 2000;
    error_correct[0] = 30;
    wait_link_cycles(200);

    // Counter read in flight when the link reset starts
    hold_class[int'(CLASS_REQ)]            = 1;
    release_on_link_reset[int'(CLASS_REQ)] = 1;
    read_done = 0;
    fork
      begin
        ahb_read(counter_address(0, EVENT_CORRECTED), value);
        read_done = 1;
      end
    join_none
    @(posedge fabric_clk);
    link_reset_request = 10;
    @(link_reset_released);

    // First fabric cycle after the reset: held credits return, STATUS is read.
    // The partner has sent its first word into the first link cycle already.
    @(posedge fabric_clk);
    if (!read_done) begin
      fail("link_reset: counter read pending at the reset start has not ended");
      wait (read_done);
      @(posedge fabric_clk);
    end
    ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2);
    if (ahb_error)
      fail("link_reset: STATUS read after the reset answered with ERROR");
    if (ahb_wait > 0)
      fail($sformatf("link_reset: STATUS read waited %0d cycles", ahb_wait));
    set_all_profiles();
    flits_to_send[0] = 120;
    error_correct[0] = 30;
    drain(6000, "link_reset");
    check_flushes("link_reset");
    credit_audit("link_reset");
    check_drained("link_reset");
    check_counters("link_reset");

    // Two one-cycle link resets in traffic, the second a few fabric cycles
    // after the first ends, so that it can meet the end of the first flush
    set_all_profiles();
    flits_to_send[0] = 3000;
    foreach (double_reset_gap[i]) begin
      wait_link_cycles(60);
      @(posedge link_clk);
      link_reset_request = 1;
      wait (link_rst_n === 1'b0);
      wait (link_rst_n === 1'b1);
      repeat (double_reset_gap[i]) @(posedge fabric_clk);
      @(posedge link_clk);
      link_reset_request = 1;
      @(link_reset_released);
    end

    // Counter read pending across a one-cycle link reset
    one_cycle_reset_read();

    flits_to_send[0] = 60;
    drain(6000, "link_reset double");
    if (reset_mid_message == 0 || flushed_partial == 0)
      fail($sformatf("link_reset: no reset met a partial request with data (at reset %0d, at flush %0d)",
                     reset_mid_message, flushed_partial));
    check_flushes("link_reset double");
    check_drained("link_reset double");
    check_counters("link_reset double");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;

    enable_link(2, 6);
    set_all_profiles();
    flits_to_send[0] = 2000;
    wait_link_cycles(200);

    fabric_reset_request = 10;
    @(fabric_reset_released);

    // First cycle after the release: the model grants credits and STATUS is read
    ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2);
    if (ahb_error)
      fail("fabric_reset: STATUS read after the reset answered with ERROR");
    if (ahb_read_data[0] !== 1'b1)
      fail($sformatf("fabric_reset: STATUS reads %08h after the reset, the link is held in reset",
                     ahb_read_data));
    if (ahb_wait > 2)
      fail($sformatf("fabric_reset: STATUS read waited %0d cycles while the link is in reset", ahb_wait));
    expect_register(REG_CTRL, 32'h0000_3F07, 32'h0000_0604, "fabric_reset CTRL default");
    expect_register(counter_address(0, EVENT_CORRECTED), 32'hFFFF_FFFF, 32'd0,
                    "fabric_reset counter while in reset");

    // Software enables the link again, now as four x4 links
    enable_link(0, 6);
    set_all_profiles();
    for (int link = 0; link < 4; link++)
      flits_to_send[link] = 24;
    drain(6000, "fabric_reset");
    check_flushes("fabric_reset");
    credit_audit("fabric_reset");
    check_drained("fabric_reset");
    check_counters("fabric_reset");

    // Short fabric resets that find the link running keep the fields, and
    // the last one leaves the defaults with the link held in reset
    config_hold();
    enable_link(2, 6);
    set_all_profiles();
    flits_to_send[0] = 60;
    drain(6000, "fabric_reset short");
    check_flushes("fabric_reset short");
    check_drained("fabric_reset short");
    check_counters("fabric_reset short");

    // A counter read in the first cycle after a one-cycle fabric reset is
    // answered at once, before the link-reset status has crossed back
    fabric_reset_request = 1;
    @(fabric_reset_released);
    ahb_transfer(1'b0, counter_address(0, EVENT_CORRECTED), 32'd0, 3'd2);
    if (ahb_error || ahb_wait > 0 || ahb_read_data != 32'd0)
      fail($sformatf("fabric_reset: counter read after a short reset gave %08h after %0d wait cycles",
                     ahb_read_data, ahb_wait));
    ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2);
    if (ahb_read_data[0] !== 1'b1)
      fail($sformatf("fabric_reset: STATUS reads %08h just after a short reset", ahb_read_data));
  endtask

  // ==========================================================================
  // Configuration through a fabric reset
  // ==========================================================================

  // x8 links, threshold 9, 16 REQ and 48 RWD rows, written with the lock open
  task automatic kept_bring_up();
    disable_link();
    ahb_write(REG_QSPLIT, KEPT_QSPLIT);
    queue_rows[0] = 16;
    queue_rows[1] = 48;
    queue_rows[2] = CREDIT_DEPTH - 64;
    enable_link(1, 9);
  endtask

  task automatic expect_kept(string what, output bit kept);
    logic [31:0] ctrl;
    logic [31:0] qsplit;

    ahb_read(REG_CTRL, ctrl);
    ahb_read(REG_QSPLIT, qsplit);
    kept = ((ctrl & FIELD_MASK) == KEPT_CTRL) && (qsplit[15:0] == KEPT_QSPLIT[15:0]);
    if (!kept)
      fail($sformatf("%s: CTRL reads %08h and QSPLIT %08h with the link enabled, expected %08h and %08h",
                     what, ctrl, qsplit, KEPT_CTRL, KEPT_QSPLIT));
  endtask

  // The link domain has passed through its own reset. A link found with
  // other fields is brought up again with the kept ones, so that each case
  // that follows is judged on its own.
  task automatic kept_link_up(string what);
    bit kept;

    wait_status(1'b0);
    expect_kept(what, kept);
    if (kept)
      partners_up();
    else
      kept_bring_up();
    kept_traffic(what);
  endtask

  task automatic kept_traffic(string what);
    bit kept;

    for (int link = 0; link < link_count; link++)
      flits_to_send[link] = 4;
    drain(3000, what);
    check_flushes(what);
    check_drained(what);
    expect_kept($sformatf("%s, after traffic", what), kept);
  endtask

  task automatic start_kept_traffic();
    set_all_profiles();
    for (int link = 0; link < link_count; link++)
      flits_to_send[link] = 400;
    wait_link_cycles(30);
  endtask

  // Software sets LINK_ENABLE again, with the same fields, before the
  // link-reset status of a short fabric reset has arrived
  task automatic enable_in_gap(int reset_cycles, int delay);
    string what;

    what = $sformatf("config_hold enable %0d cycles after a %0d-cycle fabric reset", delay, reset_cycles);
    start_kept_traffic();
    fabric_reset_request = reset_cycles;
    @(fabric_reset_released);
    repeat (delay) @(posedge fabric_clk);
    ahb_transfer(1'b1, REG_CTRL, KEPT_CTRL, 3'd2);
    ahb_transfer(1'b0, REG_CTRL, 32'd0, 3'd2);
    if ((ahb_read_data & FIELD_MASK) != KEPT_CTRL)
      fail($sformatf("%s: CTRL reads back %08h", what, ahb_read_data));
    kept_link_up(what);
  endtask

  // Software runs the whole enable sequence while the status is still on
  // its way, with back-to-back transfers. The field writes are ignored, but
  // they equal the kept values, so the read-back matches and nothing may
  // change after it.
  task automatic sequence_in_gap(int reset_cycles, int delay);
    string       what;
    bit          write    [4] = '{1'b1, 1'b1, 1'b0, 1'b0};
    logic [11:0] address  [4] = '{REG_CTRL, REG_QSPLIT, REG_CTRL, REG_QSPLIT};
    logic [31:0] value    [4];

    what = $sformatf("config_hold sequence %0d cycles after a %0d-cycle fabric reset", delay, reset_cycles);
    start_kept_traffic();
    fabric_reset_request = reset_cycles;
    @(fabric_reset_released);
    repeat (delay) @(posedge fabric_clk);
    value[0] = KEPT_CTRL & ~32'd1;
    value[1] = KEPT_QSPLIT;
    value[2] = 32'd0;
    value[3] = 32'd0;
    ahb_back_to_back(write, address, value);
    if ((value[2] & FIELD_MASK) != (KEPT_CTRL & ~32'd1) || value[3][15:0] != KEPT_QSPLIT[15:0])
      fail($sformatf("%s: CTRL and QSPLIT read back %08h and %08h", what, value[2], value[3]));
    ahb_transfer(1'b1, REG_CTRL, KEPT_CTRL, 3'd2);
    kept_link_up(what);
  endtask

  // Another split written in the first cycle after a one-cycle fabric reset
  // is refused, and once the status has arrived the fields are still kept
  task automatic refused_in_gap();
    string what;

    what = "config_hold write in the first cycle after a one-cycle fabric reset";
    start_kept_traffic();
    fabric_reset_request = 1;
    @(fabric_reset_released);
    ahb_transfer(1'b1, REG_QSPLIT, 32'h0000_3030, 3'd2);
    ahb_transfer(1'b0, REG_QSPLIT, 32'd0, 3'd2);
    if (ahb_read_data[15:0] != KEPT_QSPLIT[15:0])
      fail($sformatf("%s: QSPLIT reads %08h", what, ahb_read_data));
    repeat (20) @(posedge fabric_clk);
    expect_register(REG_CTRL, FIELD_MASK, KEPT_CTRL & ~32'd1, what);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, KEPT_QSPLIT, what);
    enable_link(1, 9);
    kept_traffic(what);
  endtask

  // RSP held at the crossbar while the partners spend every RSP credit. The
  // default split gives RSP half the rows of the kept one, so a port left at
  // the defaults would overrun the waiting slots.
  task automatic split_fill(string what);
    bit spent;

    set_all_profiles();
    for (int link = 0; link < link_count; link++) begin
      hold_class[3*link + int'(CLASS_RSP)] = 1;
      mix_request[link]   = 0;
      mix_data[link]      = 0;
      flits_to_send[link] = queue_capacity(int'(CLASS_RSP)) / SLOTS_PER_FLIT + 4;
    end
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge link_clk);
      spent = 1;
      for (int link = 0; link < link_count; link++)
        spent &= credits[link][int'(CLASS_RSP)] == 0;
      if (spent)
        break;
    end
    wait_link_cycles(60);
    for (int link = 0; link < link_count; link++) begin
      if (expected_queue[link][int'(CLASS_RSP)].size() <= (CREDIT_DEPTH - 96) * banks_per_link)
        fail($sformatf("bench: %s left only %0d RSP slots waiting on link %0d", what,
                       expected_queue[link][int'(CLASS_RSP)].size(), link));
      hold_class[3*link + int'(CLASS_RSP)] = 0;
      flits_to_send[link] = 0;
    end
    drain(4000, what);
    check_drained(what);
  endtask

  // A fabric reset that finds the link domain in reset loads the defaults
  task automatic defaults_in_reset();
    string what;

    what = "config_hold fabric reset with the link domain in reset";
    disable_link();
    fabric_reset_request = 1;
    @(fabric_reset_released);
    expect_register(REG_CTRL, FIELD_MASK, 32'h0000_0604, what);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_4020, what);
    queue_rows[0] = 32;
    queue_rows[1] = 64;
    queue_rows[2] = CREDIT_DEPTH - 96;
  endtask

  task automatic config_hold();
    int enable_reset   [] = '{1, 2, 1};
    int enable_delay   [] = '{0, 1, 2};
    int sequence_reset [] = '{1, 2, 1};
    int sequence_delay [] = '{0, 2, 4};

    kept_bring_up();
    foreach (enable_delay[i])
      enable_in_gap(enable_reset[i], enable_delay[i]);
    split_fill("config_hold enable in the gap");
    foreach (sequence_delay[i])
      sequence_in_gap(sequence_reset[i], sequence_delay[i]);
    split_fill("config_hold sequence in the gap");
    refused_in_gap();
    defaults_in_reset();
  endtask

  // Hold every class and send more: a queue with slots still waiting must
  // have sent exactly the granted number, so lost or invented credits show.
  task automatic credit_audit(string what);
    int granted  [16];
    int baseline [16];

    for (int i = 0; i < 12; i++) begin
      hold_class[i] = 1;
    end
    wait_link_cycles(20);
    for (int i = 0; i < 12; i++) begin
      granted[i] = xbar_credit[i];
      baseline[i]  = (i / 3 < link_count) ? delivered[i / 3][i % 3] : 0;
    end
    for (int link = 0; link < link_count; link++) begin
      mix_request[link]   = 30;
      mix_data[link]      = 20;
      mix_response[link]  = 30;
      flits_to_send[link] = 20;
    end

    // Until the last flit has left the partners, then long enough for its
    // slots to reach the credit buffers through the window at x4
    for (int cycle = 0; cycle < 300; cycle++) begin
      bit busy;

      @(posedge link_clk);
      busy = 0;
      for (int link = 0; link < link_count; link++)
        busy |= flits_to_send[link] > 0 || generator_owed[link] > 0 ||
                (current_busy[link] && current[link].abs >= 0);
      if (!busy)
        break;
    end
    wait_link_cycles(80);
    audit_sent(what, granted, baseline);

    // Returns of one to three credits, each spent at once while slots wait.
    // The queue heads move by the amounts returned, so each queue stops at
    // seven of its eight head banks at x16.
    for (int step = 0; step < 8; step++) begin
      for (int i = 0; i < 3 * link_count; i++) begin
        trickle[i]  = 1 + (step + i) % 3;
        granted[i] += trickle[i];
      end
      wait_link_cycles(12);
      audit_sent($sformatf("%s return %0d", what, step), granted, baseline);
    end
    for (int i = 0; i < 12; i++)
      hold_class[i] = 0;
    drain(6000, what);
  endtask

  function automatic void audit_sent(string what, int granted [16], int baseline [16]);
    int index;
    int sent;

    for (int link = 0; link < link_count; link++)
      for (int c = 0; c < 3; c++) begin
        index = 3 * link + c;
        sent  = delivered[link][c] - baseline[index];
        if (sent > granted[index] || (expected_queue[link][c].size() > 0 && sent != granted[index]))
          fail($sformatf("%s: link %0d class %0d sent %0d slots on %0d crossbar credits with %0d waiting",
                         what, link, c, sent, granted[index], expected_queue[link][c].size()));
      end
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    int          threshold;
    int          clear_cycle;
    int          after_clear;
    int          before_clear;

    // Defaults, held in reset
    wait_status(1'b1);
    expect_register(REG_CTRL,   32'h0000_3F07, 32'h0000_0604, "CTRL default");
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_4020, "QSPLIT default");
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS held in reset");
    expect_register(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 32'd0, "COUNTER_CLEAR reads zero");
    for (int i = 0; i < LINKS * EVENTS; i++) begin
      ahb_read(REG_COUNTER + 12'(4 * i), value);
      if (value != 0 || ahb_wait > 2)
        fail($sformatf("counter %0d in reset reads %0d after %0d wait cycles", i, value, ahb_wait));
    end

    // Unmapped addresses and the size check
    ahb_write(12'h020, 32'hFFFF_FFFF);
    expect_register(12'h020, 32'hFFFF_FFFF, 32'd0, "unmapped address");
    expect_register(12'h0A0, 32'hFFFF_FFFF, 32'd0, "unmapped address above the counters");
    @(posedge fabric_clk);
    ahb_transfer(1'b1, REG_CTRL, 32'h0000_0002, 3'd0);
    if (!ahb_error)
      fail("byte write to CTRL not answered with ERROR");
    @(posedge fabric_clk);
    ahb_transfer(1'b0, REG_QSPLIT, 32'd0, 3'd1);
    if (!ahb_error)
      fail("halfword read of QSPLIT not answered with ERROR");
    expect_register(REG_CTRL, 32'h0000_3F07, 32'h0000_0604, "CTRL after refused byte write");

    // Field checks while the link is held in reset
    ahb_write(REG_CTRL, ctrl_value(1'b0, 3, 6));
    expect_register(REG_CTRL, 32'h0000_3F07, ctrl_value(1'b0, 2, 6), "WIDTH 3 refused");
    ahb_write(REG_QSPLIT, 32'h0000_1E64);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_4020, "QSPLIT with sum above 120 refused");
    ahb_write(REG_QSPLIT, 32'h0000_4003);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_4020, "QSPLIT field below 4 refused");
    ahb_write(REG_QSPLIT, 32'h0000_5010);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_5010, "QSPLIT taken");
    queue_rows[0] = 16;
    queue_rows[1] = 80;
    queue_rows[2] = CREDIT_DEPTH - 96;

    // Enable and fields in one write, then the lock
    enable_link(2, 12);
    expect_register(REG_CTRL, 32'h0000_3F07, ctrl_value(1'b1, 2, 12), "CTRL enable with fields");
    ahb_write(REG_CTRL, ctrl_value(1'b1, 0, 30));
    expect_register(REG_CTRL, 32'h0000_3F07, ctrl_value(1'b1, 2, 12), "CTRL fields locked");
    ahb_write(REG_QSPLIT, 32'h0000_4020);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_5010, "QSPLIT locked");
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0000, "STATUS out of reset");

    // Traffic on the new split, every flit corrected, and a clear in mid-stream
    set_all_profiles();
    error_correct[0] = 1000;
    flits_to_send[0] = 120;
    wait_link_cycles(100);
    @(posedge fabric_clk);
    before_clear = expected_events[0][EVENT_CORRECTED];
    ahb_transfer(1'b1, REG_COUNTER_CLEAR, 32'h0000_0001, 3'd2);
    clear_cycle = expected_events[0][EVENT_CORRECTED];
    drain(4000, "registers clear");
    after_clear = expected_events[0][EVENT_CORRECTED];
    ahb_read(counter_address(0, EVENT_CORRECTED), value);
    if (int'(value) > after_clear - before_clear + 10 || int'(value) < after_clear - clear_cycle - 10)
      fail($sformatf("corrected counter reads %0d after a clear in mid-stream, expected %0d to %0d",
                     value, after_clear - clear_cycle - 10, after_clear - before_clear + 10));
    expected_events[0][EVENT_CORRECTED] = int'(value);
    check_drained("registers x16");
    check_counters("registers x16");

    // Fields written with LINK_ENABLE cleared, and a split written before
    // the link domain enters reset, are both ignored
    @(posedge fabric_clk);
    ahb_transfer(1'b1, REG_CTRL, ctrl_value(1'b0, 0, 30), 3'd2);
    ahb_transfer(1'b1, REG_QSPLIT, 32'h0000_3030, 3'd2);
    ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2);
    if (ahb_read_data[0] !== 1'b0)
      fail("registers: the link domain was seen in reset before the split write ended");
    expect_register(REG_CTRL, 32'h0000_3F07, ctrl_value(1'b0, 2, 12), "CTRL fields with the enable cleared");
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_5010, "QSPLIT before the link domain is in reset");
    @(posedge link_clk);
    link_down_all();
    wait_status(1'b1);
    enable_link(2, 12);
    expect_register(REG_QSPLIT, 32'h0000_FFFF, 32'h0000_5010, "QSPLIT after the link reset");

    // Width x16 to x8 to x4 through a link reset. The threshold is the
    // whole window at x8 and one above it at x4, and the x4 traffic meets a
    // one-cycle link reset.
    for (int width = 1; width >= 0; width--) begin
      threshold = (width == 1) ? 16 : 9;
      disable_link();
      expect_register(REG_CTRL, 32'h0000_0001, 32'd0, "CTRL disabled");
      enable_link(width, threshold);
      expect_register(REG_CTRL, 32'h0000_3F07, ctrl_value(1'b1, width, threshold), "CTRL new width");
      set_all_profiles();
      for (int link = 0; link < link_count; link++) begin
        flits_to_send[link] = 12;
        error_correct[link] = 100;
      end
      if (width == 0) begin
        wait_link_cycles(60);
        @(posedge link_clk);
        link_reset_request = 1;
        @(link_reset_released);
        for (int link = 0; link < link_count; link++)
          flits_to_send[link] = 4;
      end
      drain(6000, "registers width");
      check_flushes("registers width");
      check_drained("registers width");
      check_counters("registers width");
      loss_draws_replay("registers width", threshold);
    end
  endtask

  // One flit lost on every link once its window is idle. The flit after it
  // is stored before the free entries are counted, so with the threshold at
  // or above the whole window every link must ask for a standard replay.
  task automatic loss_draws_replay(string what, int threshold);
    int naks [4];
    int replays [4];

    wait_link_cycles(30);
    @(posedge link_clk);
    for (int link = 0; link < link_count; link++) begin
      naks[link]    = observed_naks[link];
      replays[link] = observed_replays[link];
      flits_to_send[link] = 4;
      lose_flits(link, 1);
    end
    drain(3000, what);
    for (int link = 0; link < link_count; link++)
      if (observed_naks[link] != naks[link] || observed_replays[link] != replays[link] + 1)
        fail($sformatf("%s: link %0d answered a lost flit with %0d NAKs and %0d standard replays, threshold %0d with %0d of %0d entries free after the store",
                       what, link, observed_naks[link] - naks[link], observed_replays[link] - replays[link],
                       threshold, window_entries - 1, window_entries));
    check_drained(what);
    check_counters(what);
  endtask

  // A hole, then flits stored behind it, then a bad and a good copy of one
  // of them before the hole is filled
  task automatic stored_repeat();
    copy_t copy;
    int    stored;
    int    saved_min;
    int    saved_max;

    saved_min = nak_delay_min[0];
    saved_max = nak_delay_max[0];
    nak_delay_min[0] = 40;
    nak_delay_max[0] = 40;
    @(posedge link_clk);
    copy = new_sequenced(0, 1);
    flits_to_send[0]--;
    copy.bytes = damage_uncorrectable(copy.bytes);
    inject_queue[0].push_back(copy);
    stored = next_abs[0] + 1;
    wait (next_abs[0] > stored + 2);
    wait_link_cycles(4 * flit_cycles);
    @(posedge link_clk);
    copy = resend_copy(0, stored);
    copy.bytes = damage_uncorrectable(copy.bytes);
    inject_queue[0].push_back(copy);
    inject_queue[0].push_back(resend_copy(0, stored));
    nak_delay_min[0] = saved_min;
    nak_delay_max[0] = saved_max;
  endtask

  task automatic run_random();
    enable_link(2, 6);
    set_all_profiles();
    mix_empty[0]      = 15;
    filler_rate[0]    = 80;
    nop_share[0]      = 600;
    gap_rate[0]       = 10;
    gap_max[0]        = 3;
    error_correct[0]  = 30;
    error_fec[0]      = 8;
    error_crc[0]      = 8;
    repeat_rate[0]    = 15;
    type3_rate[0]     = 100;
    nak_delay_min[0]  = 1;
    nak_delay_max[0]  = 30;
    flits_to_send[0]  = 1000;
    while (flits_to_send[0] > 600)
      @(posedge link_clk);
    stored_repeat();
    drain(40000, "random");
    if (next_abs[0] < 1030)
      fail("random: sequence numbers did not wrap");
    if (seen_bad_repeat == 0 || seen_held == 0 || seen_duplicate == 0 || seen_idle == 0 || seen_nop == 0)
      fail($sformatf("random: stimulus missed a case (bad repeats %0d, held %0d, duplicates %0d, idle %0d, NOP %0d)",
                     seen_bad_repeat, seen_held, seen_duplicate, seen_idle, seen_nop));
    if (bad_repeat_uid.size() == 0)
      fail("random: no bad copy of a stored payload flit arrived while it waited");
    foreach (bad_repeat_uid[i])
      if (slots_left[bad_repeat_uid[i]] != 0)
        fail($sformatf("random: flit %0d lost %0d slots after a bad copy arrived while it was stored",
                       bad_repeat_uid[i], slots_left[bad_repeat_uid[i]]));
    if (nop_credit_reports == 0)
      fail("random: no credit return of a NOP flit was reported");
    if (rwd_tail_slot0[0] == 0)
      fail("random: no header in slot 0 with data owed by slot 13 or 14");
    check_drained("random");
    check_counters("random");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string model_fault;
    real   period_ns;

    // A gate-level run starts every flop and memory at random or at all
    // ones, so the RTL assertions and the port checks stay off until the
    // power-on reset has acted.
    $assertoff;
    checks_armed = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("credit_grant=%d", credit_grant))
      credit_grant = 32;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    link_period   = period_ns;
    fabric_period = 0.909;
    random_state  = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    error_count   = 0;
    first_error   = "";
    link_cycle    = 0;
    fabric_cycle  = 0;
    next_uid      = 1;
    watch_uid     = -1;
    good_arrivals = 0;
    seen_bad_repeat = 0;
    seen_held       = 0;
    seen_jammed     = 0;
    seen_duplicate  = 0;
    seen_idle       = 0;
    seen_nop        = 0;
    nop_credit_reports = 0;
    reset_mid_message  = 0;
    flushed_partial    = 0;
    boundary_losses    = 0;
    for (int link = 0; link < 4; link++) begin
      for (int phase = 0; phase < 4; phase++)
        arrival_phase[link][phase] = 0;
      partial_owed[link]      = 0;
      reference_owed[link]    = 0;
      boundary_reported[link] = 0;
      last_rwd_slot[link]     = -1;
      rwd_tail_slot0[link]    = 0;
    end

    queue_rows[0] = 32;
    queue_rows[1] = 64;
    queue_rows[2] = CREDIT_DEPTH - 96;
    set_width(2);
    replay_threshold = 6;
    for (int link = 0; link < 4; link++) begin
      classifier[link]    = new();
      credit_serial[link] = 4096 * link;
      epoch[link]         = 0;
      flush_needed[link]  = 0;
      flush_seen[link]    = 0;
      down_cycle[link]    = 0;
      partner_up[link]    = 0;
      set_profile(link);
      reset_partner(link);
    end
    for (int i = 0; i < 12; i++) begin
      hold_class[i] = 0;
      trickle[i]    = 0;
      return_due[i] = 0;
      xbar_credit[i] = 0;
    end
    link_reset_request   = 0;
    link_reset_left      = 0;
    link_release_seen    = 0;
    link_release_count   = 0;
    fabric_release_count = 0;
    for (int i = 0; i < 12; i++)
      release_on_link_reset[i] = 0;
    fabric_reset_request = 0;
    fabric_reset_left    = 0;
    fabric_reset_pending = 0;
    fabric_reset_age     = 0;

    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    phy_rx_data       = '0;
    phy_rx_valid      = '0;
    phy_rx_flit_start = '0;
    xbar_credit_valid = '0;
    xbar_credit_count = '0;
    ahb_hsel          = 1'b0;
    ahb_haddr         = '0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = '0;

    model_fault = self_check(seed);
    if (model_fault != "")
      fail($sformatf("reference model: %s", model_fault));

    power_on_reset();

    case (test_name)
      "workload":     run_workload();
      "x8_stream":    run_x8_stream();
      "x4_phases":    run_x4_phases();
      "fec_crc":      run_fec_crc();
      "replay_load":  run_replay_load();
      "window_full":  run_window_full();
      "rwd_cross":    run_rwd_cross();
      "class_hold":   run_class_hold();
      "link_reset":   run_link_reset();
      "fabric_reset": run_fabric_reset();
      "registers":    run_registers();
      "random":       run_random();
      "config_hold":  config_hold();
      "nak_room":     run_nak_room();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    if (boundary_losses > 0)
      $display("crossbar: %0d request-with-data message boundaries lost in all", boundary_losses);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // Watchdog on simulated time and on the error count
  initial begin
    #(20000.0);
    fail($sformatf("watchdog: run %s did not finish", test_name));
    finish_run();
  end

  always @(posedge link_clk)
    if (error_count > MAX_ERRORS)
      finish_run();

endmodule
