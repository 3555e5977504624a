`timescale 1ns/1ps

module ipoh_txf_tb;

  import txf_tb_pkg::*;

  // PORTS
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic ohp_clk = 1'b0;
  logic ohp_rst_n = 1'b1;
  logic [383:0] spe_data = '0;
  logic spe_valid = 1'b0;
  wire spe_ready;
  wire spe_fp;
  wire [383:0] line_data;
  wire line_fp;
  logic [63:0] ohp_in_data = '0;
  logic ohp_in_last = 1'b0;
  logic ohp_in_valid = 1'b0;
  wire ohp_in_ready;
  wire [31:0] ohp_rd_data;
  wire ohp_rd_valid;
  logic ohp_rd_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ipoh_txf dut (
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .ohp_clk(ohp_clk),
    .ohp_rst_n(ohp_rst_n),
    .spe_data(spe_data),
    .spe_valid(spe_valid),
    .spe_ready(spe_ready),
    .spe_fp(spe_fp),
    .line_data(line_data),
    .line_fp(line_fp),
    .ohp_in_data(ohp_in_data),
    .ohp_in_last(ohp_in_last),
    .ohp_in_valid(ohp_in_valid),
    .ohp_in_ready(ohp_in_ready),
    .ohp_rd_data(ohp_rd_data),
    .ohp_rd_valid(ohp_rd_valid),
    .ohp_rd_ready(ohp_rd_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real tx_period = 9.645;
  real ohp_period = 16.0;
  real sample_delay = 1.0;
  real minimum_reset = 310.0;
  bit judge = 1'b0;
  int errors = 0;
  bit digest_on = 1'b0;

  // CLOCK EDGES
  longint tx_cycle = 0;
  realtime tx_edge_time = 0;
  realtime ohp_edge_time = 0;

  always @(posedge tx_clk) begin
    tx_cycle++;
    tx_edge_time = $realtime;
  end

  always @(posedge ohp_clk) begin
    ohp_edge_time = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %s at %0.3f ns, tx cycle %0d: %s", test_name, $realtime, tx_cycle, message);
    end
  endfunction

  // KEYSTREAM
  logic [383:0] keystream [KEY_WORDS];

  function automatic void build_keystream();
    logic [6:0] history;
    logic [383:0] word;
    bit bit_value;
    int count;
    history = '0;
    count = 0;
    for (int i = 0; i < KEY_WORDS; i++) begin
      for (int b = 383; b >= 0; b--) begin
        bit_value = (count < 7) ? 1'b1 : (history[5] ^ history[6]);
        history = {history[5:0], bit_value};
        count++;
        word[b] = bit_value;
      end
      keystream[i] = word;
    end
  endfunction

  // TEMPLATE SHADOW
  localparam int TEMPLATE_SLOTS = 2 * PAGE_WORDS * SLICES;
  logic [63:0] template_value [TEMPLATE_SLOTS];
  logic [63:0] template_other [TEMPLATE_SLOTS];
  bit template_unsure [TEMPLATE_SLOTS];
  bit template_loaded [TEMPLATE_SLOTS];
  int template_pending [TEMPLATE_SLOTS];
  bit unloaded_reported = 1'b0;

  typedef struct {
    int slot;
    longint serial;
  } pending_write_t;

  pending_write_t pending_writes[$];
  longint fences[$];

  function automatic int slot_of(int page, int address, int slice);
    return (page * PAGE_WORDS + address) * SLICES + slice;
  endfunction

  function automatic void template_write(int page, int address, int slice, logic [63:0] data, longint serial);
    int slot;
    pending_write_t entry;
    slot = slot_of(page, address, slice);
    template_other[slot] = template_loaded[slot] ? template_value[slot] : data;
    template_value[slot] = data;
    template_unsure[slot] = 1'b1;
    template_loaded[slot] = 1'b1;
    template_pending[slot]++;
    entry.slot = slot;
    entry.serial = serial;
    pending_writes.push_back(entry);
  endfunction

  // A write that a reset may have cut stays uncertain until the slot is written again.
  function automatic void lose_pending_writes();
    foreach (pending_writes[i]) begin
      template_pending[pending_writes[i].slot] = 0;
    end
    pending_writes.delete();
    fences.delete();
  endfunction

  // SETTINGS IN FLIGHT
  typedef struct {
    logic [7:0] index;
    logic [31:0] value;
    longint serial;
    longint accepted;
    longint confirmed;
    bit maybe;
    bit bounded;
  } setting_t;

  setting_t settings[$];
  control_t base_control = CONTROL_RESET;
  logic [23:0] base_mask = '0;

  // REGISTER SHADOW IN COMMAND ORDER
  control_t shadow_control = CONTROL_RESET;
  logic [23:0] shadow_mask = '0;
  bit control_has_other = 1'b0;
  control_t control_other = '0;
  bit mask_has_other = 1'b0;
  logic [23:0] mask_other = '0;
  bit shadow_error = 1'b0;
  bit error_known = 1'b1;
  bit underrun_expect = 1'b0;
  bit underrun_active = 1'b0;
  longint frames_counted = 0;

  // READ REPLIES
  typedef enum int {REPLY_VALUE, REPLY_FRAMES, REPLY_LOST} reply_kind_t;

  typedef struct {
    reply_kind_t kind;
    logic [7:0] index;
    logic [31:0] value;
    logic [31:0] care;
    bit has_other;
    logic [31:0] other;
    bit lost_allowed;
    longint serial;
    longint frames_low;
  } reply_t;

  reply_t replies[$];
  bit lost_run = 1'b0;
  longint replies_taken = 0;

  // PACKET DECODER MODEL
  typedef enum int {DECODE_HEADER, DECODE_TEMPLATE, DECODE_DROP, DECODE_CUT} decode_t;

  decode_t decode_state = DECODE_HEADER;
  int cursor_page = 0;
  int cursor_row = 0;
  int cursor_word = 0;
  int cursor_slice = 0;
  bit cursor_past = 1'b0;
  bit tx_epoch = 1'b0;
  longint beat_sequence = 0;
  longint confirmed_sequence = 0;

  // HOST
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STRETCH} ready_mode_t;

  host_packets host = new();
  beat_t host_beat;
  bit host_presenting = 1'b0;
  bit host_open = 1'b0;
  bit host_hold = 1'b0;
  int host_gap_percent = 0;
  ready_mode_t read_ready_mode = READY_HIGH;
  int stretch_left = 0;
  bit stretch_level = 1'b1;
  bit in_pending = 1'b0;
  bit read_pending = 1'b0;
  logic [31:0] read_seen = '0;
  realtime pending_time = 0;
  longint beats_accepted = 0;
  longint ready_low_cycles = 0;
  int row_low = 0;
  int row_low_max = 0;
  int peer_edges = 0;
  bit reply_held = 1'b0;
  logic [31:0] held_data = '0;
  int packets_cut = 0;
  bit reopen_watch = 1'b0;
  int reopen_edges = 0;
  realtime release_time = 0;
  realtime tx_reset_time = 0;
  string released = "";
  bit start_watch = 1'b0;
  longint start_watch_frames = 0;
  int start_run = 0;
  int start_longest = 0;
  int start_episodes = 0;
  int start_gaps = 0;
  longint control_accepted = 0;

  // SPE SOURCE
  typedef struct {
    longint taken_edge;
    logic [383:0] data;
    bit underrun;
    bit fp;
  } spe_record_t;

  spe_record_t spe_records[$];
  longint spe_base = -1;
  longint spe_index = 0;
  longint spe_frame = 0;
  int spe_slot = 0;
  bit late_source = 1'b0;
  bit underrun_plan [longint];
  logic [383:0] spe_last = '0;

  // LINE SCOREBOARD
  typedef enum int {LINE_IDLE, LINE_FRAME, LINE_BOUNDARY} line_state_t;
  localparam int CANDIDATES = 4;

  line_state_t line_state = LINE_IDLE;
  int position = 0;
  longint frames_started = 0;
  longint frames_completed = 0;
  longint last_fp_cycle = 0;
  longint frame_length = 0;
  bit frame_length_bad = 1'b0;
  realtime fp_times [$];
  int latency_seen = -1;
  bit start_late_reported = 1'b0;
  logic [7:0] next_b1 = '0;
  logic [383:0] next_b2 [GROUPS];
  bit previous_page = 1'b0;
  bit previous_page_mode = 1'b0;
  logic [7:0] frame_b1 = '0;
  logic [383:0] frame_b2 [GROUPS];
  logic [383:0] frame_xor = '0;
  logic [63:0] frame_digest = '0;
  int candidate_count = 0;
  bit candidate_alive [CANDIDATES];
  int candidate_applied [CANDIDATES];
  control_t candidate_control [CANDIDATES];
  logic [23:0] candidate_mask [CANDIDATES];
  bit candidate_page [CANDIDATES];
  logic [383:0] candidate_b2 [CANDIDATES][GROUPS];
  longint idle_words_bad = 0;
  longint ais_frames = 0;
  bit frame_ais = 1'b0;

  // OHP SIDE MONITOR
  always @(ohp_in_ready or ohp_rd_valid) begin
    if (judge && ohp_rst_n && $realtime != ohp_edge_time) begin
      fail($sformatf("ohp_in_ready or ohp_rd_valid changed between ohp_clk edges (ready %b, valid %b)", ohp_in_ready, ohp_rd_valid));
    end
  end

  // TX SIDE MONITOR
  always @(spe_ready or spe_fp or line_fp or line_data) begin
    if (judge && tx_rst_n && $realtime != tx_edge_time) begin
      fail("spe_ready, spe_fp, line_fp or line_data changed between tx_clk edges");
    end
  end

  // RESET EVENTS
  always @(negedge tx_rst_n) begin
    tx_reset_begin();
  end

  always @(negedge tx_rst_n) begin
    #0.01;
    if (judge && !tx_rst_n && (line_data != '0 || line_fp || spe_ready || spe_fp)) begin
      fail("line and SPE outputs not low at once in tx_rst_n");
    end
  end

  always @(posedge tx_rst_n) begin
    tx_epoch = 1'b0;
    if (decode_state == DECODE_CUT) packets_cut++;
    if (ohp_rst_n) begin
      reopen_watch = 1'b1;
      reopen_edges = 0;
      release_time = $realtime;
      released = (ohp_edge_time == $realtime) ? "tx_rst_n at an ohp_clk edge" : "tx_rst_n";
    end
  end

  always @(negedge ohp_rst_n) begin
    ohp_reset_begin();
  end

  always @(negedge ohp_rst_n) begin
    #0.01;
    if (judge && !ohp_rst_n && (ohp_in_ready || ohp_rd_valid)) begin
      fail("ohp_in_ready or ohp_rd_valid not low at once in ohp_rst_n");
    end
  end

  always @(posedge ohp_rst_n) begin
    if (tx_rst_n) begin
      reopen_watch = 1'b1;
      reopen_edges = 0;
      release_time = $realtime;
      released = "ohp_rst_n";
    end
  end

  function automatic void line_reset();
    line_state = LINE_IDLE;
    spe_records.delete();
    spe_base = -1;
    spe_frame = 0;
    candidate_count = 0;
  endfunction

  // A transfer whose edge came previous_value the reset still counts.
  function automatic void settle_transfers();
    if (ohp_edge_time > pending_time) begin
      if (in_pending) accept_beat();
      if (read_pending) take_reply(read_seen);
      in_pending = 1'b0;
      read_pending = 1'b0;
    end
  endfunction

  function automatic void tx_reset_begin();
    settle_transfers();
    tx_epoch = 1'b1;
    tx_reset_time = $realtime;
    peer_edges = 0;
    reopen_watch = 1'b0;
    if (decode_state != DECODE_HEADER) begin
      decode_state = DECODE_CUT;
    end
    foreach (replies[i]) begin
      replies[i].lost_allowed = 1'b1;
      if (replies[i].kind == REPLY_FRAMES) begin
        replies[i].kind = REPLY_VALUE;
        replies[i].care = '0;
      end
    end
    settings.delete();
    base_control = CONTROL_RESET;
    base_mask = '0;
    shadow_control = CONTROL_RESET;
    shadow_mask = '0;
    control_has_other = 1'b0;
    mask_has_other = 1'b0;
    shadow_error = 1'b0;
    error_known = 1'b1;
    underrun_expect = 1'b0;
    frames_counted = 0;
    lose_pending_writes();
    line_reset();
  endfunction

  function automatic void ohp_reset_begin();
    logic [31:0] previous_value;
    settle_transfers();
    in_pending = 1'b0;
    read_pending = 1'b0;
    reopen_watch = 1'b0;

    // host drops its open packet
    if (host_open) begin
      if (host_presenting && !host_beat.last) begin
        while (host.beats.size() != 0) begin
          beat_t dropped;
          dropped = host.beats.pop_front();
          if (dropped.last) begin
            break;
          end
        end
      end
      host_presenting = 1'b0;
      host_open = 1'b0;
    end

    decode_state = DECODE_HEADER;
    replies.delete();
    lost_run = 1'b0;
    if (beat_sequence > confirmed_sequence) begin
      error_known = 1'b0;
    end
    lose_pending_writes();

    // Settings in flight may or may not have reached the registers.
    for (int i = 0; i < settings.size(); i++) begin
      if (settings[i].confirmed < 0 && !settings[i].maybe) begin
        previous_value = setting_before(i);
        if (previous_value == settings[i].value) begin
          settings[i].confirmed = tx_cycle;
        end else begin
          settings[i].maybe = 1'b1;
          if (settings[i].index == REG_CONTROL) begin
            if (control_has_other) fail("bench: two uncertain CONTROL writes");
            control_has_other = 1'b1;
            control_other = previous_value[6:0];
          end else begin
            if (mask_has_other) fail("bench: two uncertain MASK writes");
            mask_has_other = 1'b1;
            mask_other = previous_value[23:0];
          end
        end
      end
    end
  endfunction

  function automatic logic [31:0] setting_before(int position_in_queue);
    logic [31:0] value;
    value = (settings[position_in_queue].index == REG_CONTROL) ? 32'(base_control) : 32'(base_mask);
    for (int i = 0; i < position_in_queue; i++) begin
      if (settings[i].index == settings[position_in_queue].index) begin
        value = settings[i].value;
      end
    end
    return value;
  endfunction

  // REGISTER AND COMMAND MODEL
  function automatic void command_error();
    shadow_error = 1'b1;
    error_known = 1'b1;
  endfunction

  function automatic void add_setting(logic [7:0] index, logic [31:0] value, longint now);
    setting_t entry;
    entry.index = index;
    entry.value = value;
    entry.serial = beat_sequence;
    entry.accepted = now;
    entry.confirmed = -1;
    entry.maybe = 1'b0;
    entry.bounded = 1'b1;
    settings.push_back(entry);
  endfunction

  function automatic void register_write(logic [7:0] index, logic [31:0] value, bit malformed, longint now);
    if (index == REG_CONTROL || index == REG_MASK || index == REG_STATUS) fences.push_back(beat_sequence);
    case (index)
      REG_CONTROL: begin
        control_accepted = now;
        add_setting(index, 32'(value[6:0]), now);
        shadow_control = value[6:0];
        control_has_other = 1'b0;
      end
      REG_MASK: begin
        add_setting(index, {8'h0, value[23:0]}, now);
        shadow_mask = value[23:0];
        mask_has_other = 1'b0;
      end
      REG_STATUS: begin
        if (value[0]) underrun_expect = 1'b0;
        if (value[1]) begin
          shadow_error = 1'b0;
          error_known = !malformed;
        end
      end
      default: command_error();
    endcase
  endfunction

  function automatic void register_read(logic [7:0] index, bit malformed);
    reply_t reply;
    reply.kind = REPLY_VALUE;
    reply.index = index;
    reply.value = '0;
    reply.care = '1;
    reply.has_other = 1'b0;
    reply.other = '0;
    reply.lost_allowed = 1'b0;
    reply.serial = beat_sequence;
    reply.frames_low = 0;
    case (index)
      REG_ID: reply.value = ID_VALUE;
      REG_CONTROL: begin
        reply.value = 32'(shadow_control);
        reply.has_other = control_has_other;
        reply.other = 32'(control_other);
      end
      REG_MASK: begin
        reply.value = {8'h0, shadow_mask};
        reply.has_other = mask_has_other;
        reply.other = {8'h0, mask_other};
      end
      REG_STATUS: begin
        reply.value = {30'h0, shadow_error, underrun_expect};
        reply.care[1] = error_known && !malformed;
        reply.care[0] = !underrun_active;
      end
      REG_FRAME_COUNT: begin
        reply.kind = REPLY_FRAMES;
        reply.frames_low = frames_counted;
      end
      default: begin
        reply.value = '0;
        command_error();
      end
    endcase
    replies.push_back(reply);
  endfunction

  function automatic void lost_reply();
    reply_t reply;
    reply.kind = REPLY_LOST;
    reply.index = '0;
    reply.value = LOST_READ;
    reply.care = '1;
    reply.has_other = 1'b0;
    reply.other = '0;
    reply.lost_allowed = 1'b1;
    reply.serial = beat_sequence;
    reply.frames_low = 0;
    replies.push_back(reply);
  endfunction

  function automatic void step_cursor();
    cursor_slice++;
    if (cursor_slice == SLICES) begin
      cursor_slice = 0;
      cursor_word++;
      if (cursor_word == TOH_WORDS) begin
        cursor_word = 0;
        cursor_row++;
        if (cursor_row == ROWS) begin
          cursor_past = 1'b1;
        end
      end
    end
  endfunction

  function automatic void decode_header(beat_t beat, longint now);
    logic [3:0] opcode;
    logic [7:0] index;
    int row;
    int word;
    int slice;
    opcode = beat.data[63:60];
    index = beat.data[39:32];
    case (opcode)
      OP_TEMPLATE: begin
        row = int'(beat.data[51:48]);
        word = int'(beat.data[45:40]);
        slice = int'(beat.data[34:32]);
        if (beat.last) begin
          command_error();
        end else if (row >= ROWS || word >= TOH_WORDS || slice >= SLICES) begin
          command_error();
          decode_state = DECODE_DROP;
        end else begin
          cursor_page = int'(beat.data[56]);
          cursor_row = row;
          cursor_word = word;
          cursor_slice = slice;
          cursor_past = 1'b0;
          decode_state = DECODE_TEMPLATE;
        end
      end
      OP_WRITE: begin
        if (!beat.last && index == REG_STATUS) error_known = 1'b0;
        register_write(index, beat.data[31:0], !beat.last, now);
        if (!beat.last) begin
          if (index != REG_STATUS) command_error();
          decode_state = DECODE_DROP;
        end
      end
      OP_READ: begin
        register_read(index, !beat.last);
        if (!beat.last) begin
          command_error();
          decode_state = DECODE_DROP;
        end
      end
      default: begin
        command_error();
        if (!beat.last) decode_state = DECODE_DROP;
      end
    endcase
  endfunction

  function automatic void decode(beat_t beat);
    longint now;
    now = tx_cycle - 1;

    // Beats taken while the tx side is in reset are lost.
    if (tx_epoch) begin
      if (decode_state == DECODE_HEADER) begin
        if (beat.data[63:60] == OP_READ && beat.last) lost_reply();
        if (!beat.last) decode_state = DECODE_CUT;
      end else if (beat.last) begin
        decode_state = DECODE_HEADER;
      end
      return;
    end

    case (decode_state)
      DECODE_HEADER: decode_header(beat, now);
      DECODE_TEMPLATE: begin
        if (cursor_past) begin
          command_error();
          decode_state = beat.last ? DECODE_HEADER : DECODE_DROP;
        end else begin
          template_write(cursor_page, cursor_row * TOH_WORDS + cursor_word, cursor_slice, beat.data, beat_sequence);
          step_cursor();
          if (beat.last) decode_state = DECODE_HEADER;
        end
      end
      default: begin
        if (beat.last) decode_state = DECODE_HEADER;
      end
    endcase
  endfunction

  longint template_fence = 0;

  function automatic void confirm(longint serial);
    longint fence;
    if (serial > confirmed_sequence) confirmed_sequence = serial;
    foreach (settings[i]) begin
      if (!settings[i].maybe && settings[i].confirmed < 0 && settings[i].serial < serial) begin
        settings[i].confirmed = tx_cycle;
      end
    end
    // Only a register write waits for the template writes ahead of it.
    fence = 0;
    while (fences.size() != 0 && fences[0] < serial) fence = fences.pop_front();
    if (fence > template_fence) template_fence = fence;
    while (pending_writes.size() != 0 && pending_writes[0].serial < template_fence) begin
      int slot;
      slot = pending_writes[0].slot;
      if (template_pending[slot] > 0) template_pending[slot]--;
      if (template_pending[slot] == 0) template_unsure[slot] = 1'b0;
      void'(pending_writes.pop_front());
    end
  endfunction

  function automatic void resolve_maybe(logic [7:0] index, bit applied);
    for (int i = 0; i < settings.size(); i++) begin
      if (settings[i].maybe && settings[i].index == index) begin
        if (!applied) begin
          settings[i].value = setting_before(i);
          if (index == REG_CONTROL) shadow_control = control_other;
          else shadow_mask = mask_other;
        end
        settings[i].maybe = 1'b0;
        settings[i].confirmed = tx_cycle;
        break;
      end
    end
    if (index == REG_CONTROL) control_has_other = 1'b0;
    else mask_has_other = 1'b0;
  endfunction

  function automatic void take_reply(logic [31:0] data);
    reply_t reply;
    bit match;
    bit match_other;
    if (replies.size() == 0) begin
      fail($sformatf("read reply %08h with no read outstanding", data));
      return;
    end
    reply = replies.pop_front();
    replies_taken++;

    if (reply.kind == REPLY_LOST) begin
      if (data != LOST_READ) fail($sformatf("read lost to tx_rst_n answered %08h, expected %08h", data, LOST_READ));
      lost_run = 1'b1;
      return;
    end
    if (reply.lost_allowed) begin
      if (data == LOST_READ) begin
        lost_run = 1'b1;
        return;
      end
      if (lost_run) fail($sformatf("read answered %08h after an earlier read was answered %08h", data, LOST_READ));
    end else begin
      lost_run = 1'b0;
    end

    if (reply.kind == REPLY_FRAMES) begin
      if (64'(data) < reply.frames_low || 64'(data) > frames_counted + 1) begin
        fail($sformatf("FRAME_COUNT read %0d, expected %0d to %0d", data, reply.frames_low, frames_counted + 1));
      end
    end else begin
      match = ((data ^ reply.value) & reply.care) == 0;
      match_other = reply.has_other && (((data ^ reply.other) & reply.care) == 0);
      if (!match && !match_other) begin
        if (reply.has_other) begin
          fail($sformatf("register %0d read %08h, expected %08h or %08h", reply.index, data, reply.value, reply.other));
        end else begin
          fail($sformatf("register %0d read %08h, expected %08h (compared bits %08h)", reply.index, data, reply.value, reply.care));
        end
      end
      if (reply.has_other && !reply.lost_allowed) resolve_maybe(reply.index, match);
    end
    if (!reply.lost_allowed) confirm(reply.serial);
  endfunction

  function automatic void accept_beat();
    beat_t beat;
    beat = host_beat;
    host_presenting = 1'b0;
    beat_sequence++;
    beats_accepted++;
    host_open = !beat.last;
    decode(beat);
  endfunction

  // OHP SAMPLER
  task automatic ohp_sample();
    if (in_pending) accept_beat();
    if (read_pending) take_reply(read_seen);
    in_pending = 1'b0;
    read_pending = 1'b0;

    // ports held in reset
    if (judge) begin
      if (!ohp_rst_n && (ohp_in_ready || ohp_rd_valid)) fail("ohp port open in ohp_rst_n");
      if (!tx_rst_n && ohp_edge_time > tx_reset_time) begin
        peer_edges++;
        if (peer_edges > PEER_RESET_OHP_CYCLES && (ohp_in_ready || ohp_rd_valid)) fail("ohp port open in tx_rst_n");

        // Reads still unanswered once the copy of tx_rst_n is in must be answered as lost.
        if (peer_edges == PEER_RESET_OHP_CYCLES + 1) begin
          foreach (replies[i]) begin
            if (replies[i].lost_allowed) replies[i].kind = REPLY_LOST;
          end
        end
      end
      if (reopen_watch && tx_rst_n && ohp_rst_n && ohp_edge_time > release_time) begin
        reopen_edges++;
        if (ohp_in_ready) begin
          reopen_watch = 1'b0;
        end else if (reopen_edges >= REOPEN_OHP_CYCLES) begin
          fail($sformatf("ohp_in_ready still low %0d ohp_clk edges after the release of %s at %0.3f ns", reopen_edges, released, release_time));
          reopen_watch = 1'b0;
        end
      end
    end

    // next beat
    if (!host_presenting && host.beats.size() != 0 && !host_hold) begin
      if (host_gap_percent == 0 || $urandom_range(99) >= host_gap_percent) begin
        host_beat = host.beats.pop_front();
        host_presenting = 1'b1;
      end
    end
    ohp_in_valid = host_presenting;
    ohp_in_data = host_presenting ? host_beat.data : {$urandom, $urandom};
    ohp_in_last = host_presenting ? host_beat.last : 1'($urandom);
    if (host_presenting) begin
      if (ohp_in_ready) begin
        in_pending = ohp_rst_n;
      end else begin
        ready_low_cycles++;
        row_low++;
      end
    end

    // ready-low runs across a start
    if (start_watch) begin
      if (!host_presenting) start_gaps++;
      if (!ohp_in_ready) begin
        start_run++;
        if (start_run == 1) start_episodes++;
        if (start_run > start_longest) start_longest = start_run;
      end else begin
        start_run = 0;
        if (frames_started > start_watch_frames) start_watch = 1'b0;
      end
    end

    // reply held until taken
    if (judge && reply_held && ohp_rst_n && !tx_epoch && (!ohp_rd_valid || ohp_rd_data != held_data)) begin
      fail($sformatf("reply %08h withdrawn or changed to %08h (valid %b) before it was taken", held_data, ohp_rd_data, ohp_rd_valid));
    end

    // reply side
    case (read_ready_mode)
      READY_HIGH: ohp_rd_ready = 1'b1;
      READY_LOW: ohp_rd_ready = 1'b0;
      READY_RANDOM: ohp_rd_ready = 1'($urandom);
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          stretch_left = stretch_level ? $urandom_range(1, 20) : $urandom_range(20, 300);
        end
        stretch_left--;
        ohp_rd_ready = stretch_level;
      end
    endcase
    read_pending = ohp_rd_valid && ohp_rd_ready && ohp_rst_n;
    read_seen = ohp_rd_data;
    reply_held = ohp_rd_valid && !ohp_rd_ready && ohp_rst_n && tx_rst_n;
    held_data = ohp_rd_data;
    pending_time = $realtime;

    // The command latency holds only while ohp_rd_ready stays high.
    if (!ohp_rd_ready) begin
      foreach (settings[i]) begin
        if (settings[i].confirmed < 0 && tx_cycle <= settings[i].accepted + 1 + COMMAND_LATENCY) settings[i].bounded = 1'b0;
      end
    end
  endtask

  // SPE DRIVER
  function automatic void spe_drive(longint t, bit ready, bit first);
    spe_record_t record;
    bit missed;
    if (!ready) begin
      spe_valid = 1'b1;
      spe_data = ~spe_last;
      return;
    end
    if (first) begin
      spe_frame = (spe_base < 0) ? 0 : spe_frame + 1;
      spe_base = (spe_base < 0) ? 0 : spe_base + SPE_WORDS;
      spe_index = spe_base;
      spe_slot = 0;
    end
    missed = spe_base >= 0 && underrun_plan.exists(spe_frame * SPE_WORDS + spe_slot);
    record.taken_edge = t + 1;
    record.fp = first;
    record.underrun = missed;
    record.data = spe_word(spe_index);
    spe_valid = !missed;
    spe_data = missed ? ~record.data : record.data;
    spe_last = record.data;
    spe_records.push_back(record);
    if (missed) underrun_expect = 1'b1;
    if (!missed || !late_source) spe_index++;
    spe_slot++;
  endfunction

  // FRAME SETTINGS
  function automatic void settings_after(int count, output control_t control, output logic [23:0] mask);
    control = base_control;
    mask = base_mask;
    for (int i = 0; i < count; i++) begin
      if (settings[i].index == REG_CONTROL) control = settings[i].value[6:0];
      else mask = settings[i].value[23:0];
    end
  endfunction

  // Cycle by which a setting has surely reached the registers, or -1.
  function automatic longint reach_bound(int i);
    longint bound;
    bound = settings[i].confirmed;
    if (settings[i].bounded && (bound < 0 || settings[i].accepted + 1 + COMMAND_LATENCY < bound)) begin
      bound = settings[i].accepted + 1 + COMMAND_LATENCY;
    end
    if (settings[i].maybe) bound = -1;
    return bound;
  endfunction

  // A write that surely reached the registers SETTING_LEAD cycles previous_value the frame start must apply, one taken after it must not.
  function automatic void frame_window(longint t, output int low, output int high);
    low = 0;
    high = 0;
    for (int i = 0; i < settings.size(); i++) begin
      if (settings[i].maybe) break;
      if (settings[i].accepted < t) high = i + 1;
    end
    for (int i = 0; i < high; i++) begin
      if (reach_bound(i) < 0 || reach_bound(i) > t - SETTING_LEAD) break;
      low = i + 1;
    end
    if (high < settings.size() && settings[high].maybe && settings[high].accepted < t) begin
      fail("bench: frame start with a setting of unknown outcome");
    end
  endfunction

  function automatic void absorb(int count);
    for (int i = 0; i < count; i++) begin
      if (settings[0].index == REG_CONTROL) base_control = settings[0].value[6:0];
      else base_mask = settings[0].value[23:0];
      void'(settings.pop_front());
    end
  endfunction

  function automatic bit choose_page(control_t control, bit consecutive);
    if (!control[PAGE_MODE] || !consecutive || !previous_page_mode) return control[PAGE_SELECT];
    return !previous_page;
  endfunction

  function automatic void start_frame(longint t, bit consecutive);
    int low;
    int high;
    control_t control;
    logic [23:0] mask;
    frame_window(t, low, high);
    if (high - low + 1 > CANDIDATES) fail("bench: too many settings in flight at a frame start");
    candidate_count = 0;
    for (int k = low; k <= high && candidate_count < CANDIDATES; k++) begin
      settings_after(k, control, mask);
      if (control[TX_ENABLE]) begin
        candidate_applied[candidate_count] = k;
        candidate_control[candidate_count] = control;
        candidate_mask[candidate_count] = mask;
        candidate_count++;
      end
    end
    if (candidate_count == 0) begin
      fail("line_fp while every allowed setting has transmit enable low");
      settings_after(high, control, mask);
      candidate_applied[0] = high;
      candidate_control[0] = control;
      candidate_mask[0] = mask;
      candidate_count = 1;
    end
    for (int c = 0; c < candidate_count; c++) begin
      candidate_alive[c] = 1'b1;
      candidate_page[c] = choose_page(candidate_control[c], consecutive);
      for (int g = 0; g < GROUPS; g++) candidate_b2[c][g] = '0;
    end

    frame_b1 = consecutive ? next_b1 : 8'h00;
    for (int g = 0; g < GROUPS; g++) frame_b2[g] = consecutive ? next_b2[g] : '0;

    if (consecutive) begin
      frame_length = t - last_fp_cycle;
      if (frame_length != FRAME_WORDS && !frame_length_bad) begin
        fail($sformatf("frame length %0d cycles", frame_length));
        frame_length_bad = 1'b1;
      end
    end
    last_fp_cycle = t;
    fp_times.push_back($realtime);
    frames_counted++;
    frames_started++;
    position = 0;
    frame_xor = '0;
    frame_digest = '0;
    line_state = LINE_FRAME;
  endfunction

  function automatic void stop_frames(longint t);
    int low;
    int high;
    int chosen;
    control_t control;
    logic [23:0] mask;
    frame_window(t, low, high);
    chosen = -1;
    for (int k = high; k >= low; k--) begin
      settings_after(k, control, mask);
      if (!control[TX_ENABLE]) begin
        chosen = k;
        break;
      end
    end
    if (chosen < 0) begin
      fail("no line_fp after a frame while transmit enable is high");
      chosen = high;
    end
    absorb(chosen);
    start_late_reported = 1'b0;
  endfunction

  function automatic void end_frame();
    int best;
    best = 0;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_alive[c]) best = c;
    end
    if (candidate_count > 1) begin
      for (int i = candidate_applied[0]; i < candidate_applied[candidate_count - 1]; i++) begin
        $display("frame %0d: write to register %0d taken at line_fp %0d cycles %s", frames_started - 1, settings[i].index,
                 settings[i].accepted - last_fp_cycle, (i < candidate_applied[best]) ? "applies" : "waits for the next frame");
      end
    end
    absorb(candidate_applied[best]);
    next_b1 = fold(frame_xor);
    for (int g = 0; g < GROUPS; g++) next_b2[g] = candidate_b2[best][g];
    previous_page = candidate_page[best];
    previous_page_mode = candidate_control[best][PAGE_MODE];
    frame_ais = candidate_control[best][AIS_LINE];

    // Every B2 group of an AIS frame folds an odd count of all-ones words.
    if (frame_ais) begin
      ais_frames++;
      for (int g = 0; g < GROUPS; g++) begin
        if (next_b2[g] != '1) fail($sformatf("frame %0d: B2 group %0d over the AIS frame is not all ones", frames_started - 1, g));
      end
    end
    if (digest_on) $display("DIGEST %0d %016h", frames_completed, frame_digest);
    frames_completed++;
    line_state = LINE_BOUNDARY;
  endfunction

  // EXPECTED TRANSPORT OVERHEAD
  function automatic void template_word(int page, int address, output logic [383:0] expect_word, output logic [383:0] other_word, output logic [5:0] other_chunks);
    int slot;
    for (int s = 0; s < SLICES; s++) begin
      slot = slot_of(page, address, s);
      if (!template_loaded[slot] && !unloaded_reported) begin
        fail($sformatf("bench: frame reads template page %0d word %0d slice %0d that the run never loaded", page, address, s));
        unloaded_reported = 1'b1;
      end
      expect_word[383 - 64 * s -: 64] = template_value[slot];
      other_word[383 - 64 * s -: 64] = template_unsure[slot] ? template_other[slot] : template_value[slot];
      other_chunks[s] = template_unsure[slot];
    end
  endfunction

  // B2 leaves the accumulators only through the copy at each group's last update, after 800 reads of the
  // group in every frame. An accumulator bit inverted on every read cancels over that even count, so no input can show it.
  function automatic void toh_expect(int c, int row, int column, output logic [383:0] expect_word, output logic [383:0] other_word, output logic [5:0] other_chunks);
    control_t control;
    logic [7:0] a_mask;
    logic [7:0] b1_mask;
    logic [7:0] b2_mask;
    control = candidate_control[c];
    a_mask = candidate_mask[c][7:0];
    b1_mask = candidate_mask[c][15:8];
    b2_mask = candidate_mask[c][23:16];
    other_chunks = '0;
    if (row == 0 && column < 16) begin
      expect_word = {48{8'hF6 ^ a_mask}};
      other_word = expect_word;
    end else if (row == 0 && column < 32) begin
      expect_word = {48{8'h28 ^ a_mask}};
      other_word = expect_word;
    end else if (row == 4 && column < GROUPS && !control[B2_SOURCE]) begin
      expect_word = frame_b2[column] ^ {48{b2_mask}};
      other_word = expect_word;
    end else begin
      template_word(candidate_page[c], row * TOH_WORDS + column, expect_word, other_word, other_chunks);
      if (row == 4 && column < GROUPS) begin
        expect_word ^= {48{b2_mask}};
        other_word ^= {48{b2_mask}};
      end
      if (row == 1 && column == 0) begin
        if (!control[B1_SOURCE]) begin
          expect_word[383:376] = frame_b1 ^ b1_mask;
          other_word[383:376] = frame_b1 ^ b1_mask;
        end else begin
          expect_word[383:376] ^= b1_mask;
          other_word[383:376] ^= b1_mask;
        end
      end
    end
  endfunction

  function automatic bit word_matches(logic [383:0] word, logic [383:0] expect_word, logic [383:0] other_word, logic [5:0] other_chunks);
    for (int s = 0; s < SLICES; s++) begin
      if (chunk(word, s) != chunk(expect_word, s)) begin
        if (!other_chunks[s] || chunk(word, s) != chunk(other_word, s)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(logic [383:0] word, logic [383:0] expect_word);
    for (int lane = 0; lane < 48; lane++) begin
      if (word[383 - 8 * lane -: 8] != expect_word[383 - 8 * lane -: 8]) begin
        return $sformatf("first difference lane %0d: expected %02h got %02h; chunk %0d expected %016h got %016h",
                         lane, expect_word[383 - 8 * lane -: 8], word[383 - 8 * lane -: 8],
                         lane / 8, chunk(expect_word, lane / 8), chunk(word, lane / 8));
      end
    end
    return "no difference";
  endfunction

  function automatic void stray_spe(longint t);
    int latency;
    latency = (latency_seen >= 0) ? latency_seen : LATENCY;
    while (spe_records.size() != 0 && spe_records[0].taken_edge + latency <= t) begin
      fail($sformatf("SPE word taken at edge %0d lands outside an SPE slot", spe_records[0].taken_edge));
      void'(spe_records.pop_front());
    end
  endfunction

  // LINE WORD CHECK
  function automatic void check_word(longint t, logic [383:0] word);
    int row;
    int column;
    bit spe_slot;
    bit scrambled;
    int survivors;
    int first_dead;
    int latency;
    logic [383:0] key;
    logic [383:0] pre_spe;
    logic [383:0] expect_word;
    logic [383:0] other_word;
    logic [383:0] dead_expect;
    logic [5:0] other_chunks;
    spe_record_t record;

    row = position / ROW_WORDS;
    column = position % ROW_WORDS;
    spe_slot = column >= TOH_WORDS;
    key = (position >= TOH_WORDS) ? keystream[position - TOH_WORDS] : '0;
    pre_spe = '1;

    // SPE slot alignment
    if (spe_slot) begin
      if (spe_records.size() == 0) begin
        fail($sformatf("frame %0d row %0d word %0d: no SPE word was taken for this slot", frames_started - 1, row + 1, column));
      end else begin
        record = spe_records.pop_front();
        if (row == 0 && column == TOH_WORDS && latency_seen < 0) begin
          latency_seen = int'(t - record.taken_edge);
          if (latency_seen != LATENCY) fail($sformatf("SPE latency %0d cycles, the specification gives %0d", latency_seen, LATENCY));
        end
        latency = (latency_seen >= 0) ? latency_seen : LATENCY;
        if (record.taken_edge + latency != t) begin
          fail($sformatf("frame %0d row %0d word %0d: SPE word taken at edge %0d, latency %0d instead of %0d",
                         frames_started - 1, row + 1, column, record.taken_edge, t - record.taken_edge, latency));
        end
        if (record.fp != (row == 0 && column == TOH_WORDS)) begin
          fail($sformatf("frame %0d row %0d word %0d: spe_fp %b in this slot", frames_started - 1, row + 1, column, record.fp));
        end
        pre_spe = record.underrun ? '1 : record.data;
      end
    end else begin
      stray_spe(t);
    end

    // every setting still possible for this frame
    survivors = 0;
    first_dead = -1;
    dead_expect = '0;
    for (int c = 0; c < candidate_count; c++) begin
      if (!candidate_alive[c]) continue;
      if (candidate_control[c][AIS_LINE] && (spe_slot || row >= 3)) begin
        expect_word = '1;
        other_word = '1;
        other_chunks = '0;
      end else if (spe_slot) begin
        expect_word = pre_spe;
        other_word = pre_spe;
        other_chunks = '0;
      end else begin
        toh_expect(c, row, column, expect_word, other_word, other_chunks);
      end
      scrambled = candidate_control[c][SCRAMBLE_ENABLE] && position >= TOH_WORDS;
      if (scrambled) begin
        expect_word ^= key;
        other_word ^= key;
      end
      if (!word_matches(word, expect_word, other_word, other_chunks)) begin
        candidate_alive[c] = 1'b0;
        if (first_dead < 0) begin
          first_dead = c;
          dead_expect = expect_word;
        end
      end else begin
        survivors++;
        if (row >= 3 || spe_slot) candidate_b2[c][column % GROUPS] ^= scrambled ? (word ^ key) : word;
      end
    end

    if (survivors == 0) begin
      scrambled = candidate_control[first_dead][SCRAMBLE_ENABLE] && position >= TOH_WORDS;
      fail($sformatf("frame %0d row %0d word %0d (page %0d, control %02h, mask %06h): %s; before scrambling %s",
                     frames_started - 1, row + 1, column, candidate_page[first_dead], candidate_control[first_dead],
                     candidate_mask[first_dead], describe(word, dead_expect),
                     describe(scrambled ? word ^ key : word, scrambled ? dead_expect ^ key : dead_expect)));
      candidate_alive[candidate_count - 1] = 1'b1;
      scrambled = candidate_control[candidate_count - 1][SCRAMBLE_ENABLE] && position >= TOH_WORDS;
      if (row >= 3 || spe_slot) candidate_b2[candidate_count - 1][column % GROUPS] ^= scrambled ? (word ^ key) : word;
    end

    // Ready-low windows are centred on the TOH bursts, which straddle the row boundary.
    if (column == ROW_WORDS / 2) begin
      if (row_low > row_low_max) row_low_max = row_low;
      row_low = 0;
    end

    frame_xor ^= word;
    for (int j = 0; j < SLICES; j++) frame_digest = splitmix64(frame_digest ^ chunk(word, j));
    position++;
    if (position == FRAME_WORDS) end_frame();
  endfunction

  // The first frame must start within START_LIMIT cycles of the enable reaching the register.
  function automatic void idle_checks(longint t);
    control_t control;
    control = base_control;
    foreach (settings[i]) begin
      if (reach_bound(i) < 0 || reach_bound(i) + START_LIMIT >= t) break;
      if (settings[i].index == REG_CONTROL) control = settings[i].value[6:0];
    end
    if (control[TX_ENABLE] && !start_late_reported) begin
      fail("no line_fp 64 cycles after transmit enable was set");
      start_late_reported = 1'b1;
    end
  endfunction

  function automatic void idle_word_error();
    idle_words_bad++;
    if (idle_words_bad <= 3) fail("line_data not zero while idle");
  endfunction

  function automatic void line_check(longint t, logic [383:0] word, bit pulse);
    case (line_state)
      LINE_IDLE: begin
        if (pulse) begin
          start_frame(t, 1'b0);
          check_word(t, word);
        end else begin
          if (word != '0) idle_word_error();
          idle_checks(t);
          stray_spe(t);
        end
      end
      LINE_FRAME: begin
        if (pulse) fail($sformatf("line_fp at frame position %0d", position));
        check_word(t, word);
      end
      default: begin
        if (pulse) begin
          start_frame(t, 1'b1);
          check_word(t, word);
        end else begin
          stop_frames(t);
          line_state = LINE_IDLE;
          if (word != '0) idle_word_error();
          stray_spe(t);
        end
      end
    endcase
  endfunction

  // TX SAMPLER
  task automatic tx_sample();
    logic [383:0] word;
    bit pulse;
    bit ready;
    bit first;
    longint t;
    word = line_data;
    pulse = line_fp;
    ready = spe_ready;
    first = spe_fp;
    t = tx_cycle;
    if (judge && first && !ready) fail("spe_fp high without spe_ready");

    // The timer's first slot stage reloads from reset registers in every cycle and feeds only a stage held in
    // reset, so after the first tx_clk edge of a reset no output depends on whether that stage is reset itself.
    if (!tx_rst_n) begin
      if (judge && (word != '0 || pulse || ready || first)) fail("line or SPE output high in tx_rst_n");
      spe_drive(t, 1'b0, 1'b0);
      return;
    end
    line_check(t, word, pulse);
    spe_drive(t, ready, first);
  endtask

  // HOST TASKS
  task automatic host_drain();
    int waited;
    waited = 0;
    while (host.beats.size() != 0 || host_presenting || replies.size() != 0 || in_pending || read_pending) begin
      @(posedge ohp_clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("host stalled with %0d beats queued and %0d reads outstanding", host.beats.size(), replies.size()));
        break;
      end
    end
    @(posedge ohp_clk);
  endtask

  task automatic set_control(control_t control);
    host.send_write(REG_CONTROL, 32'(control));
    host.send_read(REG_CONTROL);
    host_drain();
  endtask

  task automatic wait_tx(int cycles);
    repeat (cycles) @(posedge tx_clk);
  endtask

  task automatic wait_ohp(int cycles);
    repeat (cycles) @(posedge ohp_clk);
  endtask

  // Wait until frame number frame (counted from the first line_fp of the run) reaches word position.
  task automatic wait_frame(longint frame, int word_position);
    longint waited;
    waited = 0;
    while (!(frames_started - 1 > frame || (frames_started - 1 == frame && line_state == LINE_FRAME && position >= word_position))) begin
      @(posedge tx_clk);
      waited++;
      if (waited > 4 * FRAME_WORDS) begin
        fail($sformatf("frame %0d position %0d never reached", frame, word_position));
        break;
      end
    end
  endtask

  task automatic wait_idle();
    longint waited;
    waited = 0;
    while (line_state != LINE_IDLE) begin
      @(posedge tx_clk);
      waited++;
      if (waited > 2 * FRAME_WORDS) begin
        fail("line never went idle");
        break;
      end
    end
  endtask

  task automatic reset_pulse(bit tx, bit ohp);
    if (tx) tx_rst_n = 1'b0;
    if (ohp) ohp_rst_n = 1'b0;
    #(minimum_reset);
    if (tx) tx_rst_n = 1'b1;
    if (ohp) ohp_rst_n = 1'b1;
  endtask

  task automatic random_phase(real span);
    #($urandom_range(0, int'(span * 1000.0) - 1) / 1000.0);
  endtask

  // Hold a write and its read-back until the acceptance lands near target (a tx cycle).
  task automatic timed_write(logic [7:0] index, logic [31:0] value, longint target);
    while (host.beats.size() != 0 || host_presenting) @(posedge ohp_clk);
    host_hold = 1'b1;
    host.send_write(index, value);
    host.send_read(index);
    while (tx_cycle < target - 3) @(posedge tx_clk);
    host_hold = 1'b0;
    while (host.beats.size() != 0 || host_presenting) @(posedge ohp_clk);
  endtask

  // Page refresh with the data already loaded, as long as refresh_on holds.
  bit refresh_on = 1'b0;
  int page_generation [2] = '{0, 0};

  task automatic refresh_pages();
    int page;
    int row;
    page = 0;
    row = 0;
    while (refresh_on) begin
      while (refresh_on && host.beats.size() > 400) @(posedge ohp_clk);
      if (!refresh_on) break;
      host.send_row(page, row, page_generation[page]);
      row++;
      if (row == ROWS) begin
        row = 0;
        page = 1 - page;
      end
    end
  endtask

  function automatic int slot_position(int slot);
    return (slot / (ROW_WORDS - TOH_WORDS)) * ROW_WORDS + TOH_WORDS + slot % (ROW_WORDS - TOH_WORDS);
  endfunction

  // TESTS
  task automatic test_workload();
    realtime span;
    longint low_start;
    string ais_text;
    int ais_first;
    int ais_count;
    digest_on = 1'b1;
    ais_first = 0;
    ais_count = 0;
    if ($value$plusargs("ais=%s", ais_text)) begin
      if ($sscanf(ais_text, "%d:%d", ais_first, ais_count) != 2 || ais_first < 1 || ais_count < 1) begin
        fail($sformatf("bench: +ais=%s is not FIRST:COUNT with FIRST and COUNT at least 1", ais_text));
        ais_count = 0;
      end
    end
    low_start = ready_low_cycles;
    host.load_page(0);
    host.load_page(1);
    host_drain();
    if (ready_low_cycles != low_start) fail($sformatf("idle template held the port off for %0d cycles", ready_low_cycles - low_start));
    host.send_write(REG_CONTROL, 32'h0000_0007);
    host.send_write(REG_MASK, 32'h0000_0000);
    host.send_read(REG_CONTROL);
    host_drain();

    // line AIS from frame ais_first for ais_count frames, each write in the middle of the frame before
    if (ais_count > 0) begin
      wait_frame(ais_first - 1, 4 * ROW_WORDS);
      set_control(7'h47);
      wait_frame(ais_first + ais_count - 1, 4 * ROW_WORDS);
      set_control(7'h07);
    end

    wait_frame(3, 0);
    span = fp_times[3] - fp_times[0];
    $display("FIGURE line_gbps %0.3f", 384.0 * 3.0 * FRAME_WORDS / span);
    $display("FIGURE frame_cycles %0d", frame_length);
    $display("FIGURE latency_cycles %0d", latency_seen);
    if (ais_count > 0) wait_frame(ais_first + ais_count + 1, 0);
  endtask

  task automatic test_reset_tx();
    host.load_page(0);
    set_control(6'h03);
    wait_frame(0, 6000);

    // MID-TRAFFIC RESET WITH READS OUTSTANDING
    read_ready_mode = READY_LOW;
    host.send_read(REG_ID);
    host.send_read(REG_CONTROL);
    host.send_read(REG_MASK);
    host.send_read(REG_FRAME_COUNT);
    host.send_row(1, 3);
    host.send_read(REG_STATUS);
    host.send_read(REG_ID);
    wait_ohp(60);
    random_phase(ohp_period);
    tx_rst_n = 1'b0;
    #(minimum_reset / 2.0);
    host.send_read(REG_ID);
    #(minimum_reset / 2.0);
    tx_rst_n = 1'b1;
    wait_ohp(8);
    read_ready_mode = READY_HIGH;
    host_drain();

    // FIRST ACCESS AFTER THE RESET
    host_hold = 1'b1;
    host.send_read(REG_CONTROL);
    random_phase(ohp_period);
    tx_rst_n = 1'b0;
    wait_ohp(PEER_RESET_OHP_CYCLES + 2);
    host_hold = 1'b0;
    #(minimum_reset);
    tx_rst_n = 1'b1;
    host_drain();

    // RESET AT EVERY PHASE AROUND THE LAST BEAT
    for (int step = 0; step < 80; step++) begin
      host_drain();
      host_hold = 1'b1;
      host.push_beat(template_header(1, 8, 47, 2), 1'b0);
      for (int i = 0; i < 3; i++) host.push_beat(write_header(REG_MASK, 32'h00A5_0000 + i), i == 2);
      @(posedge ohp_clk);
      host_hold = 1'b0;
      #(step * 1.0 + 0.5);
      reset_pulse(1'b1, 1'b0);
      host.send_read(REG_MASK);
      host.send_read(REG_ID);
      host_drain();
    end

    // LINE AFTER THE RESETS
    set_control(6'h03);
    wait_frame(frames_started + 1, 6 * ROW_WORDS);

    // RESET IN AN AIS FRAME
    // tx_rst_n clears ais_line with the rest of CONTROL, and the next start sends its first frame as usual.
    set_control(7'h43);
    wait_frame(frames_started, 3000);
    if (frame_ais_now() != 1) fail("frame cut by tx_rst_n was not an AIS frame");
    reset_pulse(1'b1, 1'b0);
    host.send_read(REG_CONTROL);
    host_drain();
    set_control(6'h03);
    wait_frame(frames_started, 6 * ROW_WORDS);
  endtask

  task automatic test_reset_ohp();
    longint target;
    host.load_page(0);
    set_control(6'h03);
    wait_frame(0, 1500);

    // CUT TEMPLATE WRITE WITH READS OUTSTANDING
    read_ready_mode = READY_LOW;
    host.send_read(REG_ID);
    host.send_read(REG_CONTROL);
    host.send_read(REG_MASK);
    host.push_beat(template_header(1, 2, 0, 0), 1'b0);
    for (int i = 0; i < 12; i++) host.push_beat(template_slice(0, 5, i, 3) ^ 64'hFF, i == 11);
    host.send_write(REG_MASK, 32'h0042_2418);
    host.send_read(REG_MASK);
    target = beats_accepted + 3 + 1 + 6;
    while (beats_accepted < target) @(posedge ohp_clk);
    random_phase(ohp_period);
    reset_pulse(1'b0, 1'b1);
    read_ready_mode = READY_HIGH;
    host_drain();

    // REPLIES QUEUED ON BOTH SIDES
    read_ready_mode = READY_LOW;
    for (int i = 0; i < 10; i++) host.send_read(8'(i % 5));
    target = beats_accepted + 7;
    while (beats_accepted < target) @(posedge ohp_clk);
    wait_ohp(20);
    random_phase(ohp_period);
    reset_pulse(1'b0, 1'b1);
    read_ready_mode = READY_HIGH;
    host.send_read(REG_ID);
    host.send_read(REG_MASK);
    host_drain();

    // FIRST ACCESS AFTER THE RESET
    host_hold = 1'b1;
    host.send_write(REG_MASK, 32'h0042_2418);
    host.send_read(REG_CONTROL);
    random_phase(ohp_period);
    ohp_rst_n = 1'b0;
    host_hold = 1'b0;
    #(minimum_reset);
    ohp_rst_n = 1'b1;
    host_drain();

    wait_frame(2, 6 * ROW_WORDS);
  endtask

  task automatic random_traffic(int count);
    int choice;
    int word;
    int beats;
    for (int i = 0; i < count; i++) begin
      choice = $urandom_range(0, 9);
      if (choice < 4) begin
        host.send_read(8'($urandom_range(0, 4)));
      end else if (choice < 8) begin
        word = $urandom_range(0, PAGE_WORDS - 1);
        beats = $urandom_range(1, 12);
        host.push_beat(template_header(1, word / TOH_WORDS, word % TOH_WORDS, 0), 1'b0);
        for (int b = 0; b < beats; b++) host.push_beat({$urandom, $urandom}, b == beats - 1);
      end else begin
        host.send_write(REG_MASK, 32'h0);
      end
    end
  endtask

  task automatic test_reset_min();
    int kind;
    logic [31:0] value;
    host.load_page(0);
    host.load_page(1);
    set_control(6'h03);

    // RANDOM START STATES
    for (int round = 0; round < 6; round++) begin
      kind = $urandom_range(0, 2);
      $display("reset_min: random start round %0d, %s", round, kind == 0 ? "tx_rst_n" : kind == 1 ? "ohp_rst_n" : "both resets");
      host_gap_percent = 30;
      read_ready_mode = READY_RANDOM;
      random_traffic($urandom_range(5, 40));
      wait_tx($urandom_range(100, 2500));
      random_phase(tx_period * ohp_period);
      reset_pulse(kind != 1, kind != 0);
      host_gap_percent = 0;
      read_ready_mode = READY_HIGH;
      host_drain();
      if (kind != 1) set_control(6'h03);
      wait_tx($urandom_range(50, 400));
    end

    // STALE COMMANDS AFTER AN EMPTY FIFO
    set_control(6'h02);
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      $display("reset_min: stale commands, %s", round == 0 ? "tx_rst_n" : round == 1 ? "ohp_rst_n" : "both resets");
      for (int i = 0; i < 32; i++) begin
        host.send_write(REG_MASK, 32'h005A_5A5A);
        host.push_beat(template_header(0, 8, 47, 5), 1'b0);
        host.push_beat(~template_slice(0, 8, 47, 5), 1'b1);
      end
      host.push_beat(template_header(0, 8, 47, 5), 1'b0);
      host.push_beat(template_slice(0, 8, 47, 5), 1'b1);
      host.send_write(REG_MASK, 32'h0);
      host.send_read(REG_MASK);
      host_drain();
      wait_tx(20);
      random_phase(tx_period);
      reset_pulse(round != 1, round != 0);
      wait_tx(100);
      host.send_read(REG_MASK);
      host.send_read(REG_CONTROL);
      host_drain();
    end

    // EACH CYCLE OF A CROSSING
    for (int round = 0; round < 3; round++) begin
      $display("reset_min: crossing sweep, %s", round == 0 ? "tx_rst_n" : round == 1 ? "ohp_rst_n" : "both resets");
      for (int k = 0; k < 16; k++) begin
        host_drain();
        value = 32'h0000_0100 * (k + 1) + round;
        host_hold = 1'b1;
        host.send_write(REG_MASK, value);
        host.send_read(REG_MASK);
        @(posedge ohp_clk);
        host_hold = 1'b0;
        #(ohp_period + k * tx_period);
        random_phase(tx_period);
        reset_pulse(round != 1, round != 0);
        host.send_read(REG_MASK);
        host.send_read(REG_ID);
        host_drain();
      end
    end

    // LINE AFTER THE RESETS
    set_control(6'h03);
    wait_frame(frames_started + 1, 0);
  endtask

  task automatic test_masks();
    host.load_page(0);
    set_control(6'h03);
    wait_frame(0, 1000);
    host.send_write(REG_MASK, 32'h003C_8118);
    host.send_read(REG_MASK);
    host_drain();
    wait_frame(1, 1000);
    host.send_write(REG_CONTROL, 32'h0000_0013);
    host.send_write(REG_MASK, 32'h00C3_7EE7);
    host.send_read(REG_CONTROL);
    host.send_read(REG_MASK);
    host_drain();
    wait_frame(2, 6 * ROW_WORDS);

    // LINE AIS HELD FOR TWO FRAMES WITH EVERY MASK
    // Frames 3 and 4 are AIS frames. Frame 5 carries B1 over frame 4 and B2 of 0xFF, each XOR a new mask.
    host.send_write(REG_CONTROL, 32'h0000_0043);
    host.send_write(REG_MASK, 32'h0066_990F);
    host.send_read(REG_CONTROL);
    host.send_read(REG_MASK);
    host_drain();
    wait_frame(4, 1000);
    host.send_write(REG_CONTROL, 32'h0000_0003);
    host.send_write(REG_MASK, 32'h0024_4200);
    host.send_read(REG_CONTROL);
    host.send_read(REG_MASK);
    host_drain();
    wait_frame(6, 0);
  endtask

  task automatic test_sources();
    longint boundary;
    longint first;
    host.load_page(0);
    host.load_page(1);
    set_control(6'h03);

    // FRAME 0 TO 1
    wait_frame(0, 12000);
    boundary = last_fp_cycle + FRAME_WORDS;
    timed_write(REG_CONTROL, 32'h0B, boundary - 40);
    timed_write(REG_CONTROL, 32'h2B, boundary - 18);
    timed_write(REG_MASK, 32'h5A_0000, boundary - 13);
    host_drain();

    // FRAME 1 TO 2
    wait_frame(1, 12000);
    boundary = last_fp_cycle + FRAME_WORDS;
    timed_write(REG_CONTROL, 32'h13, boundary - 30);
    timed_write(REG_CONTROL, 32'h1B, boundary - 15);
    timed_write(REG_MASK, 32'h00_A500, boundary - 7);
    host_drain();

    // FRAME 2 TO 3
    wait_frame(2, 12000);
    boundary = last_fp_cycle + FRAME_WORDS;
    timed_write(REG_CONTROL, 32'h27, boundary - 24);
    timed_write(REG_CONTROL, 32'h2F, boundary - 11);
    timed_write(REG_CONTROL, 32'h13, boundary - 2);
    host_drain();

    wait_frame(4, 0);
    set_control(7'h03);
    ais_sweep();

    // LINE AIS WITH BOTH SOURCES FROM THE TEMPLATE
    // The AIS frame takes B1 from the page, the frame after it takes B1 and B2 from the page, each XOR its mask.
    first = frames_started - 1;
    wait_frame(first, 3000);
    host.send_write(REG_MASK, 32'h005A_A500);
    set_control(7'h73);
    wait_frame(first + 1, 3000);
    set_control(7'h33);
    wait_frame(first + 2, 3000);
    set_control(7'h03);
    wait_frame(first + 3, 0);
  endtask

  // ais_line of the frame in progress once the words sent so far leave one choice, else -1
  function automatic int frame_ais_now();
    int value;
    value = -1;
    for (int c = 0; c < candidate_count; c++) begin
      if (!candidate_alive[c]) continue;
      if (value >= 0 && value != int'(candidate_control[c][AIS_LINE])) return -1;
      value = int'(candidate_control[c][AIS_LINE]);
    end
    return value;
  endfunction

  // Set ais_line at one frame end and clear it at the next, each write accepted at the same offset from the
  // line_fp. Offsets from -16 to -10 bring the write to the registers around the cut of the frame set, so both
  // outcomes must occur there, and each must switch whole frames.
  task automatic ais_sweep();
    int offsets [$];
    longint boundary;
    longint current;
    int outcome;
    int near_applied;
    int near_waited;
    string verdict;
    control_t control;
    offsets = '{-300, -16, -15, -14, -13, -12, -11, -10, 8};
    near_applied = 0;
    near_waited = 0;
    foreach (offsets[i]) begin
      for (int step = 0; step < 2; step++) begin
        control = (step == 0) ? 7'h43 : 7'h03;
        current = frames_started - 1;
        wait_frame(current, FRAME_WORDS - 600);
        boundary = last_fp_cycle + FRAME_WORDS;
        timed_write(REG_CONTROL, 32'(control), boundary + offsets[i]);
        host_drain();
        wait_frame(current + 1, 2 * TOH_WORDS);
        outcome = frame_ais_now();
        if (outcome == int'(control[AIS_LINE])) verdict = "applies at F";
        else verdict = "applies from the next frame";
        $display("sources: ais_line %0d accepted at F%s, %s", control[AIS_LINE], relative(control_accepted - boundary), verdict);
        if (offsets[i] >= -SETTING_LEAD && offsets[i] < 0) begin
          if (outcome == int'(control[AIS_LINE])) near_applied++;
          else near_waited++;
        end
      end
    end
    if (near_applied == 0 || near_waited == 0) begin
      fail($sformatf("bench: AIS writes near the frame set applied %0d times and waited %0d times, so the sweep missed the cut", near_applied, near_waited));
    end
  endtask

  task automatic test_pages();
    host.load_page(0);
    host.load_page(1);
    set_control(6'h0F);
    refresh_on = 1'b1;
    fork
      refresh_pages();
    join_none

    // NEW DATA IN THE PAGE NOT IN USE
    // Frame 0 sends page 1 while page 0 gets new data, and frame 1 sends page 0 while page 1 gets new data.
    // Rows 1 to 8 of the page are each sent as one packet that straddles the TOH burst of frame rows 2 to 9,
    // so beats arrive while a slice write is held off by the insertion reads. The bursts meet the beats at
    // an ohp_clk phase that moves 0.8 ns a row and 7.2 ns a frame, so the two frames cover every phase.
    // No refresh runs until frames 1 and 2 have sent the new pages, because a refresh with the same data would repair a lost write.
    wait_frame(0, 100);
    refresh_on = 1'b0;
    host_drain();
    for (int page = 0; page < 2; page++) begin
      wait_frame(page, 100);
      host.send_row(page, 0, 1);
      for (int row = 1; row < ROWS; row++) begin
        longint target;
        target = last_fp_cycle + row * ROW_WORDS - 240;
        while (host.beats.size() != 0 || host_presenting) @(posedge ohp_clk);
        host_hold = 1'b1;
        host.send_row(page, row, 1);
        while (tx_cycle < target) @(posedge tx_clk);
        host_hold = 1'b0;
      end
      host.send_write(REG_MASK, 32'h0);
      host.send_read(REG_ID);
      host_drain();
      page_generation[page] = 1;
      if (line_state != LINE_FRAME || frames_started != page + 1) fail($sformatf("bench: page %0d rewrite did not finish inside frame %0d", page, page));
      if (pending_writes.size() != 0) fail($sformatf("bench: page %0d rewrite not confirmed before frame %0d", page, page + 1));
    end

    wait_frame(2, 3000);
    host.send_write(REG_CONTROL, 32'h03);
    host.send_read(REG_CONTROL);
    host_drain();

    // refresh across the ends of frames 2 and 3
    wait_frame(2, (ROWS - 1) * ROW_WORDS + TOH_WORDS);
    refresh_on = 1'b1;
    fork
      refresh_pages();
    join_none
    wait_frame(3, 3000);
    host.send_write(REG_CONTROL, 32'h07);
    host.send_read(REG_CONTROL);
    wait_frame(4, 100);
    refresh_on = 1'b0;
    host_drain();

    // Each write of word 47 lands in the TOH burst of its row, followed by a register write and a read. The register
    // write waits until the template write is taken, so once the read is answered the line must show the new word 47.
    for (int row = 2; row < ROWS - 1; row++) begin
      longint target;
      target = last_fp_cycle + row * ROW_WORDS - 6 + 4 * (row - 2);
      while (host.beats.size() != 0 || host_presenting) @(posedge ohp_clk);
      host_hold = 1'b1;
      host.push_beat(template_header(0, row, 47, 0), 1'b0);
      for (int slice = 0; slice < SLICES; slice++) host.push_beat(generation_slice(0, row, 47, slice, 2), slice == SLICES - 1);
      host.send_write(REG_MASK, 32'h0);
      host.send_read(REG_ID);
      while (tx_cycle < target - 3) @(posedge tx_clk);
      host_hold = 1'b0;
    end
    host.send_write(REG_CONTROL, 32'h03);
    host.send_read(REG_CONTROL);
    host_drain();
    wait_frame(6, 0);

    // LINE AIS WITH ALTERNATING PAGES
    // Frames 7 and 8 are AIS frames on pages 1 and 0, and frame 9 is sent as usual on page 1. Row 6 of page 1,
    // written in frame 7, must show in frame 9 only.
    wait_frame(6, 3000);
    set_control(7'h4F);
    wait_frame(7, 3000);
    host.send_row(1, 5, 3);
    host.send_write(REG_MASK, 32'h0);
    host.send_read(REG_ID);
    host_drain();
    wait_frame(8, 3000);
    set_control(7'h0F);
    wait_frame(10, 0);
  endtask

  task automatic test_noscramble();
    host.load_page(0);
    set_control(6'h01);
    wait_frame(1, 6 * ROW_WORDS);

    // LINE AIS WITH THE SCRAMBLER OFF
    set_control(7'h41);
    wait_frame(2, 6 * ROW_WORDS);
    set_control(7'h01);
    wait_frame(4, 0);
  endtask

  task automatic test_underrun();
    int slots [$];
    host.load_page(0);

    // FRAME 0: A SOURCE THAT DROPS THE WORD IT MISSED
    slots = '{0, 1, 2, 1391, 1392, 12527};
    foreach (slots[i]) underrun_plan[slots[i]] = 1'b1;
    for (int s = 5000; s <= 5010; s++) underrun_plan[s] = 1'b1;
    underrun_active = 1'b1;
    set_control(6'h03);
    wait_frame(1, 200);
    underrun_active = 1'b0;
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h1);
    host.send_read(REG_STATUS);
    host_drain();

    // FRAME 1: A SOURCE THAT PRESENTS THE MISSED WORD LATE
    late_source = 1'b1;
    underrun_active = 1'b1;
    slots = '{6000, 6100, 6101, 6102, 6103, 6104, 6105, 12527};
    foreach (slots[i]) underrun_plan[SPE_WORDS + slots[i]] = 1'b1;
    wait_frame(2, 100);
    underrun_active = 1'b0;
    late_source = 1'b0;
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h1);
    host.send_read(REG_STATUS);
    host_drain();

    // FRAME 2: CLEAR DURING A BURST
    for (int s = 3000; s <= 3400; s++) underrun_plan[2 * SPE_WORDS + s] = 1'b1;
    wait_frame(2, slot_position(3100));
    host.send_write(REG_STATUS, 32'h1);
    host_drain();
    wait_tx(150);
    host.send_read(REG_STATUS);
    host_drain();
    wait_frame(2, slot_position(3500));
    host.send_write(REG_STATUS, 32'h1);
    host.send_read(REG_STATUS);
    host_drain();
    wait_frame(2, 6 * ROW_WORDS);

    // FRAME 3: UNDERRUNS IN AN AIS FRAME
    // The line is all ones there anyway, but the underrun bit must still be set.
    slots = '{0, 700, 1391, 5000, 5001, 5002, 12527};
    foreach (slots[i]) underrun_plan[3 * SPE_WORDS + slots[i]] = 1'b1;
    set_control(7'h43);
    underrun_active = 1'b1;
    wait_frame(3, 6 * ROW_WORDS);
    set_control(7'h03);
    wait_frame(4, 200);
    underrun_active = 1'b0;
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h1);
    host.send_read(REG_STATUS);
    host_drain();
    wait_frame(5, 0);
  endtask

  task automatic test_packets();
    host.load_page(0);
    host_drain();

    // TEMPLATE HEADER WITHOUT DATA
    host.push_beat(template_header(0, 3, 5, 0), 1'b1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.send_read(REG_STATUS);

    // HEADERS OUT OF RANGE
    host.push_beat(template_header(0, 9, 0, 0), 1'b0);
    for (int i = 0; i < 3; i++) host.push_beat(write_header(REG_MASK, 32'h0011_1111 * (i + 1)), i == 2);
    host.push_beat(template_header(0, 15, 63, 7), 1'b0);
    host.push_beat(write_header(REG_MASK, 32'h0012_3456), 1'b1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.push_beat(template_header(0, 0, 48, 0), 1'b0);
    host.push_beat(64'hDEAD_BEEF_0000_0001, 1'b0);
    host.push_beat(64'hDEAD_BEEF_0000_0002, 1'b1);
    host.push_beat(template_header(0, 1, 63, 0), 1'b0);
    host.push_beat(64'hDEAD_BEEF_0000_0003, 1'b1);
    host.push_beat(template_header(0, 1, 0, 6), 1'b0);
    host.push_beat(64'hDEAD_BEEF_0000_0004, 1'b0);
    host.push_beat(64'hDEAD_BEEF_0000_0005, 1'b1);
    host.push_beat(template_header(0, 1, 0, 7), 1'b0);
    host.push_beat(64'hDEAD_BEEF_0000_0006, 1'b1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.send_read(REG_STATUS);

    // INVALID OPCODES
    host.push_beat(64'h0000_0002_0000_0000, 1'b1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.push_beat({4'h4, 60'h0}, 1'b0);
    host.push_beat(write_header(REG_MASK, 32'h0077_7777), 1'b0);
    host.push_beat(read_header(REG_ID), 1'b1);
    host.push_beat({4'hF, 28'h0, 32'h0000_0001}, 1'b0);
    host.push_beat(write_header(REG_CONTROL, 32'h0000_003F), 1'b1);
    host.push_beat({4'h8, 60'h0}, 1'b1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.send_read(REG_MASK);
    host.send_read(REG_CONTROL);

    // STEPPING PAST THE LAST WORD
    host.push_beat(template_header(0, 8, 47, 3), 1'b0);
    host.push_beat(~template_slice(0, 8, 47, 3), 1'b0);
    host.push_beat(~template_slice(0, 8, 47, 4), 1'b0);
    host.push_beat(~template_slice(0, 8, 47, 5), 1'b0);
    host.push_beat(write_header(REG_MASK, 32'h0099_9999), 1'b0);
    host.push_beat(template_header(0, 0, 0, 0), 1'b1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);

    // STEPPING ACROSS A WORD AND A ROW
    host.push_beat(template_header(0, 2, 47, 5), 1'b0);
    host.push_beat(~template_slice(0, 2, 47, 5), 1'b0);
    host.push_beat(~template_slice(0, 3, 0, 0), 1'b0);
    host.push_beat(~template_slice(0, 3, 0, 1), 1'b1);
    host.push_beat(template_header(1, 4, 47, 5), 1'b0);
    host.push_beat(template_slice(0, 5, 0, 0), 1'b0);
    host.push_beat(template_slice(0, 5, 0, 1), 1'b1);
    host.send_read(REG_STATUS);

    // REGISTER PACKETS WITH EXTRA BEATS
    host.push_beat(write_header(REG_MASK, 32'h0000_0024), 1'b0);
    host.push_beat(write_header(REG_MASK, 32'h0066_6666), 1'b0);
    host.push_beat(read_header(REG_CONTROL), 1'b1);
    host.send_read(REG_MASK);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.push_beat(read_header(REG_ID), 1'b0);
    host.push_beat(read_header(REG_CONTROL), 1'b0);
    host.push_beat(write_header(REG_MASK, 32'h0055_5555), 1'b1);
    host.send_read(REG_MASK);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);

    // UNMAPPED AND READ-ONLY INDICES
    host.send_read(8'd5);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h2);
    host.send_read(8'h80);
    host.send_read(8'hFF);
    host.send_write(REG_ID, 32'h1234_5678);
    host.send_read(REG_ID);
    host.send_write(REG_FRAME_COUNT, 32'h0000_0100);
    host.send_read(REG_FRAME_COUNT);
    host.send_write(8'd7, 32'h0000_0001);
    host.send_write(8'hFF, 32'h0000_0001);
    host.send_read(REG_STATUS);

    // UNMAPPED INDICES ONE BIT FROM A MAPPED ONE
    for (int mapped = 0; mapped <= 4; mapped++) begin
      for (int b = 0; b < 8; b++) begin
        logic [7:0] index;
        index = 8'(mapped) ^ (8'h01 << b);
        if (index <= REG_FRAME_COUNT) continue;
        host.send_write(REG_STATUS, 32'h2);
        host.send_write(index, 32'h00FF_FF3E);
        host.send_read(REG_STATUS);
        host.send_write(REG_STATUS, 32'h2);
        host.send_read(index);
        host.send_read(REG_STATUS);
      end
    end
    host.send_read(REG_CONTROL);
    host.send_read(REG_MASK);

    // STATUS WRITE ONE TO CLEAR
    host.send_write(REG_STATUS, 32'h0);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'h1);
    host.send_read(REG_STATUS);
    host.send_write(REG_STATUS, 32'hFFFF_FFFE);
    host.send_read(REG_STATUS);

    // FIELDS THAT READ ZERO
    host.send_write(REG_CONTROL, 32'hFFFF_FFC2);
    host.send_read(REG_CONTROL);
    host.send_write(REG_MASK, 32'hFF00_0024);
    host.send_read(REG_MASK);
    host_drain();

    // AIS BIT ACROSS EACH RESET
    // CONTROL holds 0x42, so ais_line is set while the line is idle. Only tx_rst_n clears it.
    reset_pulse(1'b0, 1'b1);
    host.send_read(REG_CONTROL);
    host_drain();
    reset_pulse(1'b1, 1'b0);
    host.send_read(REG_CONTROL);
    host_drain();

    set_control(6'h03);
    wait_frame(1, 2 * ROW_WORDS);
  endtask

  task automatic test_backpressure();
    longint beats_start;
    longint low_start;
    host.load_page(0);
    host.load_page(1);
    set_control(6'h07);

    // FULL-RATE REFRESH
    refresh_on = 1'b1;
    fork
      refresh_pages();
    join_none
    wait_frame(1, 0);
    beats_start = beats_accepted;
    low_start = ready_low_cycles;
    row_low_max = 0;
    wait_frame(2, 0);
    $display("FIGURE ohp_beats_per_frame %0d", beats_accepted - beats_start);
    $display("FIGURE ohp_ready_low_per_row %0d", row_low_max);
    $display("overhead port: ready low %0d cycles in the frame, at most %0d in a row", ready_low_cycles - low_start, row_low_max);
    if (beats_accepted - beats_start < PORT_BEATS_PER_FRAME) fail($sformatf("overhead port took %0d beats in a frame, the specification asks %0d", beats_accepted - beats_start, PORT_BEATS_PER_FRAME));
    if (row_low_max > READY_LOW_ROW_BASE - FIFO_DEPTH) fail($sformatf("ohp_in_ready low %0d cycles in a row, the specification allows %0d", row_low_max, READY_LOW_ROW_BASE - FIFO_DEPTH));
    refresh_on = 1'b0;
    host_drain();

    // READ BACK-PRESSURE
    read_ready_mode = READY_LOW;
    beats_start = beats_accepted;
    for (int i = 0; i < 60; i++) begin
      host.send_read(8'(i % 5));
      if (i % 10 == 0) host.send_row(i % 2, 4);
    end
    wait_ohp(2000);
    if (beats_accepted - beats_start >= 60 + 6 * 289) fail("every read was taken with ohp_rd_ready low");
    if (ohp_in_ready) fail("ohp_in_ready high with the response and command FIFOs full");
    read_ready_mode = READY_STRETCH;
    host_drain();
    read_ready_mode = READY_HIGH;
    wait_frame(3, 6 * ROW_WORDS);
  endtask

  function automatic string relative(longint cycles);
    return (cycles < 0) ? $sformatf("-%0d", -cycles) : $sformatf("+%0d", cycles);
  endfunction

  // Stop at the end of the frame in progress and set tx_enable again, accepted offset cycles after F, the
  // line_fp position that the stop skips. A set accepted after F must not apply to the frame at F.
  task automatic restart_at(int offset, control_t control, logic [23:0] mask);
    longint boundary;
    longint current;
    current = frames_started - 1;
    wait_frame(current, FRAME_WORDS - 1800);
    boundary = last_fp_cycle + FRAME_WORDS;
    timed_write(REG_CONTROL, 32'(control & ~7'h01), boundary - 1500);
    host.send_write(REG_MASK, {8'h0, mask});
    host.send_read(REG_MASK);
    host_drain();
    timed_write(REG_CONTROL, 32'(control), boundary + offset);
    host_drain();
    wait_frame(current + 1, 4 * ROW_WORDS + GROUPS);
    if (last_fp_cycle == boundary) begin
      $display("enable: set accepted at F%s runs on without a stop", relative(control_accepted - boundary));
      if (control_accepted >= boundary) fail($sformatf("set accepted at F%s applied to the frame at F", relative(control_accepted - boundary)));
    end else begin
      $display("enable: set accepted at F%s, restart line_fp at F+%0d, mask %06h", relative(control_accepted - boundary), last_fp_cycle - boundary, mask);
    end
  endtask

  // Clear and set again in the frame in progress, each accepted lead cycles before the next line_fp.
  task automatic clear_and_set(int clear_lead, int set_lead, bit must_run_on);
    longint boundary;
    longint current;
    current = frames_started - 1;
    wait_frame(current, FRAME_WORDS - clear_lead - 300);
    boundary = last_fp_cycle + FRAME_WORDS;
    timed_write(REG_CONTROL, 32'h02, boundary - clear_lead);
    timed_write(REG_CONTROL, 32'h03, boundary - set_lead);
    host_drain();
    wait_frame(current + 1, 100);
    if (last_fp_cycle == boundary) begin
      $display("enable: clear at F-%0d and set at F-%0d, next frame on time", clear_lead, set_lead);
    end else begin
      $display("enable: clear at F-%0d and set at F-%0d, restart line_fp at F+%0d", clear_lead, set_lead, last_fp_cycle - boundary);
      if (must_run_on) fail($sformatf("clear and set accepted by F-%0d stopped the timer", set_lead));
    end
  endtask

  task automatic test_enable();
    int hold_limit;
    wait_tx(2000);
    host.load_page(0);
    host_drain();
    wait_tx(500);

    // START UNDER FULL-RATE TEMPLATE WRITES
    // The start sequence takes the template port for 16 tx_clk cycles once. The row limit covers a 48-read
    // burst plus a crossing margin, and the same margin is allowed on top of the 16-cycle hold.
    hold_limit = int'($ceil(16.0 * tx_period / ohp_period)) + READY_LOW_ROW_BASE - int'($ceil(48.0 * tx_period / ohp_period)) - FIFO_DEPTH;
    host.send_write(REG_CONTROL, 32'h03);
    for (int row = 0; row < ROWS; row++) host.send_row(0, row, 3);
    host.send_row(0, 0, 4);
    host.send_row(0, 1, 4);
    host.send_write(REG_MASK, 32'h0);
    host.send_read(REG_ID);
    start_watch_frames = frames_started;
    start_watch = 1'b1;
    wait_frame(0, 0);
    while (start_watch) @(posedge ohp_clk);
    $display("enable: start under full-rate writes, ohp_in_ready low %0d times, longest %0d cycles, limit %0d", start_episodes, start_longest, hold_limit);
    if (start_gaps != 0) fail($sformatf("bench: %0d cycles without a beat across the start", start_gaps));
    if (start_episodes > 1) fail($sformatf("ohp_in_ready fell %0d times across a start from idle", start_episodes));
    if (start_longest > hold_limit) fail($sformatf("ohp_in_ready low %0d cycles across a start from idle, limit %0d", start_longest, hold_limit));
    host_drain();
    if (frames_started != 1 || pending_writes.size() != 0) fail("bench: template writes of the start not confirmed inside frame 0");

    // STOP AT A FRAME END AND SET AGAIN
    // Acceptances from F-16 to F+10 bring the set to the registers from before the frame set is taken
    // to more than 20 cycles after it. The port shows where the frame set lies: the last offset that runs on.
    for (int offset = -16; offset <= 10; offset++) begin
      logic [23:0] mask;
      control_t control;
      mask = (offset % 6 == 0) ? 24'h0 : {8'h3C ^ 8'(offset), 8'hA5 ^ 8'(offset), 8'(offset & 8'h0F)};
      control = (offset % 8 == 4) ? 6'h01 : 6'h03;
      restart_at(offset, control, mask);
    end

    // CLEAR AND SET INSIDE ONE FRAME
    clear_and_set(2000, 1000, 1'b1);
    clear_and_set(400, COMMAND_LATENCY + SETTING_LEAD + 6, 1'b1);
    clear_and_set(40, 30, 1'b0);
    clear_and_set(24, 14, 1'b0);

    // LONG IDLE, THEN A RESTART WITH MASKS
    wait_frame(frames_started - 1, 3000);
    set_control(6'h02);
    wait_idle();
    wait_tx(1500);
    host.send_write(REG_MASK, 32'h0044_2211);
    set_control(6'h03);
    wait_frame(frames_started, 6 * ROW_WORDS);

    // SET AND CLEAR BEFORE THE FIRST FRAME
    // Both writes can reach the registers inside the start sequence, and from the port either outcome is allowed.
    set_control(6'h02);
    wait_idle();
    wait_tx(200);
    host.send_write(REG_CONTROL, 32'h03);
    host.send_write(REG_CONTROL, 32'h02);
    host.send_read(REG_CONTROL);
    host_drain();
    wait_tx(300);
    if (line_state == LINE_IDLE) begin
      $display("enable: set and clear from idle, no frame");
    end else begin
      $display("enable: set and clear from idle, one frame");
      wait_idle();
    end
    set_control(6'h03);
    wait_frame(frames_started, 6 * ROW_WORDS);

    // LINE AIS FROM THE START
    // tx_enable and ais_line in one write give an AIS frame first, which a stop then ends. The idle line after it
    // stays zero, and the next start sends B1 and B2 of zero, not the all-ones B2 of the AIS frame.
    wait_frame(frames_started - 1, 3000);
    set_control(7'h02);
    wait_idle();
    wait_tx(500);
    set_control(7'h43);
    wait_frame(frames_started, 3000);
    set_control(7'h42);
    wait_idle();
    if (!frame_ais) fail("first frame after tx_enable and ais_line in one write was not an AIS frame");
    wait_tx(500);
    set_control(7'h03);
    wait_frame(frames_started, 6 * ROW_WORDS);
  endtask

  // WATCHDOG
  real watchdog_us = 2000.0;

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    int tx_whole;
    real tx_high;
    real ohp_start;
    logic [63:0] probe;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", tx_period));
    void'($urandom(seed));
    tx_whole = int'(tx_period * 1000.0);
    tx_high = (tx_whole / 2) / 1000.0;
    ohp_start = $urandom_range(0, 15999) / 1000.0;
    minimum_reset = $ceil(1000.0 * ((RESET_TX_CYCLES * tx_period > RESET_OHP_CYCLES * ohp_period) ?
                                    RESET_TX_CYCLES * tx_period : RESET_OHP_CYCLES * ohp_period)) / 1000.0;

    // clocks
    fork
      forever begin
        #(tx_period - tx_high) tx_clk = 1'b1;
        #(tx_high) tx_clk = 1'b0;
      end
      begin
        #(ohp_start);
        forever begin
          #(ohp_period / 2.0) ohp_clk = 1'b1;
          #(ohp_period / 2.0) ohp_clk = 1'b0;
        end
      end
    join_none

    // model state
    build_keystream();
    if (keystream[0][383:320] != 64'hFE04_1851_E459_D4FA) fail("bench: keystream does not start FE 04 18 51 E4 59 D4 FA");
    probe = splitmix64(64'h0);
    if (probe != 64'hE220_A839_7B1D_CDAF) fail("bench: splitmix64 self-check");
    for (int i = 0; i < TEMPLATE_SLOTS; i++) begin
      template_value[i] = '0;
      template_other[i] = '0;
      template_unsure[i] = 1'b0;
      template_loaded[i] = 1'b0;
      template_pending[i] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      next_b2[g] = '0;
      frame_b2[g] = '0;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_alive[c] = 1'b0;
      candidate_applied[c] = 0;
      candidate_control[c] = '0;
      candidate_mask[c] = '0;
      candidate_page[c] = 1'b0;
      for (int g = 0; g < GROUPS; g++) candidate_b2[c][g] = '0;
    end

    case (test_name)
      "workload": watchdog_us = 1000.0;
      "reset_min": watchdog_us = 1500.0;
      "enable": watchdog_us = 6000.0;
      "sources": watchdog_us = 4500.0;
      "pages": watchdog_us = 2000.0;
      default: watchdog_us = 1200.0;
    endcase

    // samplers
    fork
      forever begin
        @(posedge tx_clk);
        #(sample_delay);
        tx_sample();
      end
      forever begin
        @(posedge ohp_clk);
        #(sample_delay);
        ohp_sample();
      end
    join_none

    // power-on reset
    #0.5;
    tx_rst_n = 1'b0;
    ohp_rst_n = 1'b0;
    #100.0;
    judge = 1'b1;
    #(2.0 * minimum_reset);
    random_phase(tx_period);
    tx_rst_n = 1'b1;
    ohp_rst_n = 1'b1;
    wait_ohp(6);

    case (test_name)
      "workload": test_workload();
      "reset_tx": test_reset_tx();
      "reset_ohp": test_reset_ohp();
      "reset_min": test_reset_min();
      "masks": test_masks();
      "sources": test_sources();
      "pages": test_pages();
      "noscramble": test_noscramble();
      "underrun": test_underrun();
      "packets": test_packets();
      "backpressure": test_backpressure();
      "enable": test_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // END OF RUN
    host_drain();
    wait_tx(4);
    if (replies.size() != 0) fail($sformatf("%0d reads never answered", replies.size()));
    $display("FIGURE cycles %0d", tx_cycle);
    $display("run %s: %0d frames checked, %0d with line AIS, %0d beats, %0d replies, %0d packets cut by tx_rst_n, %0d errors",
             test_name, frames_completed, ais_frames, beats_accepted, replies_taken, packets_cut, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
