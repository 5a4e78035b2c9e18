// ============================================================================
// vf_tb.sv    Self-checking top-level testbench of the victim filter
// ============================================================================

module vf_tb;

  import vf_tb_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and run control
  // ==========================================================================

  localparam real    RING_PERIOD_NS = 10.0;
  localparam longint WATCHDOG_NS    = 400000;

  real    period_ns;
  logic   clk;
  logic   ring_clk;
  logic   rst_n;
  logic   ring_rst_n;
  logic   test_mode;
  string  test_name;
  bit     trace_on;
  int     seed;
  longint cycle;
  int     errors;
  bit     failed;

  initial begin
    real half_high;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - half_high);
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
    end
  end

  // The ring clock starts at a phase that depends on the seed, because the
  // two clocks drift by only 1 ps per ring cycle.
  initial begin
    int phase_seed;
    phase_seed = 0;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_clk = 1'b0;
    #(3.3 + 0.137 * (phase_seed % 60));
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0]  req_valid;
  logic [55:0] req_data [4];
  logic [3:0]  req_ready;
  logic [1:0]  dec_valid;
  logic [47:0] dec_data [2];
  logic [1:0]  dec_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [4:0]  scan_out;

  vf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .dec0_valid     (dec_valid[0]),
    .dec0_data      (dec_data[0]),
    .dec0_ready     (dec_ready[0]),
    .dec1_valid     (dec_valid[1]),
    .dec1_data      (dec_data[1]),
    .dec1_ready     (dec_ready[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (5'b00000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // $finish ends the run at the end of the time step, so nothing after a
  // failure may print a verdict
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    end
    $finish;
  endfunction

  function automatic void error(string message);
    if (failed) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= 20) begin
      fail("too many errors");
    end
  endfunction

  function automatic string decision_text(logic [47:0] word);
    string action;
    case (word[47:46])
      FILL:     action = "FILL";
      SKIP:     action = "SKIP";
      REINSERT: action = "REINSERT";
      default:  action = "DROP";
    endcase
    return $sformatf("%s tracked %0d parity %0d llc %0d txn %0d line %08h",
                     action, word[45], word[44], word[43:41], word[40:31], word[30:0]);
  endfunction

  // ==========================================================================
  // Request channels
  // ==========================================================================

  typedef struct packed {
    logic [5:0]  gap;
    logic [55:0] word;
  } item_t;

  item_t       chan_queue      [4][$];
  bit          chan_busy       [4];
  logic [55:0] chan_word       [4];
  int          chan_idle       [4];
  bit          chan_wait_ready [4];
  longint      chan_blocked    [4];
  longint      chan_last_blocked [4];
  longint      chan_last_accept  [4];
  longint      chan_accept_cycle [4][$];
  bit          accept_log;

  // generator
  localparam int GEN_OFF = 0;
  localparam int GEN_MIX = 1;
  localparam int GEN_HOT = 2;

  int          gen_mode;
  int          gen_slices;
  int          gen_channels;
  int          gen_gap_pct;
  int          gen_gap_max;
  int          gen_lookup_pct;
  int          gen_reserved_pct;
  int          gen_hot_pct;
  int          hot_set_count;
  int          hot_tag_count;
  logic [7:0]  hot_set [4][4];
  logic [25:0] hot_tag_base;
  logic [12:0] tag_next;

  // reaction to one acceptance, for races
  bit          react_on;
  int          react_from;
  int          react_to;
  logic [55:0] react_word;
  item_t       react_items [$];
  longint      react_cycle;
  bit          react_blocked;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  localparam int TAGS = 8192;

  bit          out_valid  [TAGS];
  logic [47:0] out_expect [TAGS];
  longint      out_accept [TAGS];
  longint      out_first  [TAGS];
  bit          out_lost   [TAGS];
  int          out_slice  [TAGS];
  bit          tag_busy   [TAGS];

  int          outstanding;
  int          slice_outstanding [4];
  longint      accepted_count;
  longint      decision_count;
  longint      stall_count;
  longint      accepted_total;
  longint      slice_decided [4];
  longint      predicted_parity;
  longint      predicted_disabled;
  longint      predicted_hits;
  longint      lost_total;
  bit          in_reset;
  bit          first_ready_wait;
  longint      release_cycle;
  longint      ready_delay;
  int          first_ready_transfers;
  longint      accepted_at_ring_reset;

  // decision channels
  localparam int DEC_READY   = 0;
  localparam int DEC_RANDOM  = 1;
  localparam int DEC_STOPPED = 2;

  int          dec_mode [2];
  int          dec_ready_pct;
  bit          dec_force;
  bit          dec_stalled [2];
  logic [47:0] dec_held    [2];

  // latency
  bit          lat_on;
  int          lat_max;
  int          lat_min;
  int          lat_count;

  // ==========================================================================
  // Acceptance and decisions
  // ==========================================================================

  function automatic void accept(int ch, logic [55:0] word);
    logic [47:0] expect_word;
    logic [12:0] tag;
    int          s;
    accepted_count++;
    accepted_total++;
    chan_last_accept[ch] = cycle;
    if (accept_log) begin
      chan_accept_cycle[ch].push_back(cycle);
    end
    if (trace_on) begin
      $display("TRACE A %0d %0d %014h", cycle, ch, word);
    end
    s = int'(word[5:4]);
    if (execute(word, expect_word)) begin
      tag = word[52:40];
      if (out_valid[tag]) begin
        error($sformatf("llc %0d txn %0d accepted again while outstanding", tag[12:10], tag[9:0]));
      end
      out_valid[tag]  = 1'b1;
      out_expect[tag] = expect_word;
      out_accept[tag] = cycle;
      out_first[tag]  = -1;
      out_lost[tag]   = 1'b0;
      out_slice[tag]  = s;
      outstanding++;
      slice_outstanding[s]++;
      if (expect_word[44]) begin
        predicted_parity++;
      end
      if (expect_word[45]) begin
        predicted_hits++;
      end
      if (!enable[s]) begin
        predicted_disabled++;
      end
    end
    if (react_on && ch == react_from && word == react_word) begin
      react_on = 1'b0;
      react_cycle = cycle;
      react_blocked = cycle - chan_last_blocked[ch] <= 2;
      while (react_items.size() > 0) begin
        chan_queue[react_to].push_front(react_items.pop_back());
      end
    end
  endfunction

  function automatic void take_decision(int d, logic [47:0] word);
    logic [12:0] tag;
    int          latency;
    tag = word[43:31];
    decision_count++;
    slice_decided[word[5:4]]++;
    if (trace_on) begin
      $display("TRACE D %0d %0d %012h", cycle, d, word);
    end
    if (!out_valid[tag]) begin
      if (out_lost[tag]) begin
        error($sformatf("dec%0d: decision for a lookup lost at a clk reset: %s", d, decision_text(word)));
      end else begin
        error($sformatf("dec%0d: decision without a lookup: %s", d, decision_text(word)));
      end
      return;
    end
    if (word !== out_expect[tag]) begin
      error($sformatf("dec%0d: decision mismatch, accepted in cycle %0d: expected %s, observed %s",
                      d, out_accept[tag], decision_text(out_expect[tag]), decision_text(word)));
    end
    latency = int'(out_first[tag] - out_accept[tag]);
    if (lat_on) begin
      lat_count++;
      if (latency > lat_max) begin
        lat_max = latency;
      end
      if (latency < lat_min) begin
        lat_min = latency;
      end
    end
    out_valid[tag] = 1'b0;
    tag_busy[tag]  = 1'b0;
    outstanding--;
    slice_outstanding[out_slice[tag]]--;
  endfunction

  // dec*_valid may fall with rst_n, so a held decision is only checked
  // while rst_n is 1
  function automatic void watch_decisions(bit check_held);
    logic [12:0] tag;
    for (int d = 0; d < 2; d++) begin
      if (check_held && dec_stalled[d] && (dec_valid[d] !== 1'b1 || dec_data[d] !== dec_held[d])) begin
        error($sformatf("dec%0d withdrew or changed a decision before its transfer", d));
      end
      dec_stalled[d] = 1'b0;
      if (dec_valid[d] === 1'b1) begin
        tag = dec_data[d][43:31];
        if (out_valid[tag] && out_first[tag] < 0) begin
          out_first[tag] = cycle;
        end
        if (dec_ready[d]) begin
          take_decision(d, dec_data[d]);
        end else begin
          dec_stalled[d] = 1'b1;
          dec_held[d]    = dec_data[d];
        end
      end else if (dec_valid[d] !== 1'b0) begin
        error($sformatf("dec%0d_valid is unknown", d));
      end
    end
  endfunction

  function automatic void clk_reset_seen();
    int lost;
    lost = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (out_valid[tag]) begin
        out_valid[tag] = 1'b0;
        out_lost[tag]  = 1'b1;
        lost++;
      end
    end
    lost_total += lost;
    outstanding = 0;
    for (int s = 0; s < 4; s++) begin
      slice_outstanding[s] = 0;
    end
    reset_clk();
    accepted_count = 0;
    decision_count = 0;
    stall_count    = 0;
    dec_stalled[0] = 1'b0;
    dec_stalled[1] = 1'b0;
    first_ready_wait = 1'b1;
    first_ready_transfers = 0;
    if (trace_on) begin
      $display("TRACE R CLK %0d", cycle);
    end
  endfunction

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic logic [12:0] new_tag();
    for (int tries = 0; tries < TAGS; tries++) begin
      tag_next = tag_next + 13'd1;
      if (!tag_busy[tag_next] && !out_lost[tag_next] && !out_valid[tag_next]) begin
        tag_busy[tag_next] = 1'b1;
        return tag_next;
      end
    end
    fail("no free transaction tag");
    return '0;
  endfunction

  function automatic logic [55:0] lookup_request(logic [2:0] opcode, logic [39:0] line);
    logic [12:0] tag;
    tag = new_tag();
    return make_request(opcode, tag[12:10], tag[9:0], line);
  endfunction

  function automatic logic [55:0] update_request(logic [2:0] opcode, logic [39:0] line);
    return make_request(opcode, 3'($urandom), 10'($urandom), line);
  endfunction

  function automatic logic [55:0] any_request(logic [2:0] opcode, logic [39:0] line);
    if (opcode == LOOKUP_FILL || opcode == LOOKUP_VICTIM) begin
      return lookup_request(opcode, line);
    end
    return update_request(opcode, line);
  endfunction

  function automatic int pick_slice();
    int choices [$];
    for (int s = 0; s < 4; s++) begin
      if (gen_slices[s]) begin
        choices.push_back(s);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic logic [39:0] random_line(int s);
    logic [39:0] line;
    line = {8'($urandom), 32'($urandom)};
    line[5:4] = 2'(s);
    return line;
  endfunction

  function automatic logic [39:0] hot_line(int s);
    logic [7:0] set_index;
    if ($urandom_range(99) < gen_hot_pct) begin
      set_index = hot_set[s][$urandom_range(hot_set_count - 1)];
    end else begin
      set_index = 8'($urandom);
    end
    return make_line(hot_tag_base + 26'($urandom_range(hot_tag_count - 1)), set_index, 2'(s),
                     4'($urandom_range(3)));
  endfunction

  // Even mix: half lookups and half allocations, ALLOC_SKIPPED and
  // ALLOC_FILLED in equal parts, each at an independent random line
  function automatic logic [55:0] mix_request(int s);
    int roll;
    roll = $urandom_range(3);
    case (roll)
      0:       return lookup_request(LOOKUP_FILL, random_line(s));
      1:       return lookup_request(LOOKUP_VICTIM, random_line(s));
      2:       return update_request(ALLOC_SKIPPED, random_line(s));
      default: return update_request(ALLOC_FILLED, random_line(s));
    endcase
  endfunction

  function automatic logic [55:0] hot_request(int s);
    int          roll;
    logic [39:0] line;
    line = hot_line(s);
    roll = $urandom_range(99);
    if (roll < gen_lookup_pct) begin
      return lookup_request(3'($urandom_range(1)), line);
    end
    if (roll < gen_lookup_pct + gen_reserved_pct) begin
      return update_request(RESERVED, line);
    end
    if ($urandom_range(99) < 55) begin
      return update_request(3'(ALLOC_SKIPPED + $urandom_range(1)), line);
    end
    return update_request(3'(RELEASE_DROPPED + $urandom_range(2)), line);
  endfunction

  function automatic void generate_item(int ch);
    item_t item;
    int    s;
    s = pick_slice();
    if (s < 0) begin
      return;
    end
    item.gap = '0;
    if (gen_gap_max > 0 && $urandom_range(99) < gen_gap_pct) begin
      item.gap = 6'($urandom_range(gen_gap_max, 1));
    end
    if (gen_mode == GEN_MIX) begin
      item.word = mix_request(s);
    end else begin
      item.word = hot_request(s);
    end
    chan_queue[ch].push_back(item);
  endfunction

  // ==========================================================================
  // Main clock monitor and drivers
  // ==========================================================================

  function automatic void drive_channels(logic [3:0] transferred);
    item_t head;
    for (int ch = 0; ch < 4; ch++) begin
      if (transferred[ch]) begin
        chan_idle[ch] = 0;
      end else if (!chan_busy[ch] && chan_idle[ch] < 1000) begin
        chan_idle[ch]++;
      end
      if (!chan_busy[ch]) begin
        if (chan_queue[ch].size() == 0 && gen_mode != GEN_OFF && gen_channels[ch]) begin
          generate_item(ch);
        end
        if (chan_queue[ch].size() > 0) begin
          head = chan_queue[ch][0];
          if (chan_wait_ready[ch] && head.gap != 0 && req_ready[ch] === 1'b1) begin
            chan_wait_ready[ch] = 1'b0;
            chan_idle[ch] = 1;
          end
          if ((chan_wait_ready[ch] && head.gap == 0) || (!chan_wait_ready[ch] && chan_idle[ch] >= int'(head.gap))) begin
            chan_busy[ch] = 1'b1;
            chan_word[ch] = head.word;
            void'(chan_queue[ch].pop_front());
          end
        end
      end
      req_valid[ch] <= chan_busy[ch];
      req_data[ch]  <= chan_busy[ch] ? chan_word[ch] : {24'($urandom), 32'($urandom)};
    end
  endfunction

  always @(posedge clk) begin
    logic [3:0] transferred;
    bit         stalled;
    cycle++;
    transferred = '0;
    if (rst_n !== 1'b1) begin
      for (int ch = 0; ch < 4; ch++) begin
        if (req_valid[ch] && req_ready[ch] === 1'b1) begin
          error($sformatf("channel %0d accepted a request at an edge with rst_n at 0", ch));
        end
      end
      if (!in_reset) begin
        watch_decisions(1'b0);
        clk_reset_seen();
        in_reset = 1'b1;
      end else if (dec_valid !== 2'b00) begin
        error("dec_valid is not 0 while rst_n is 0");
      end
    end else begin
      if (in_reset) begin
        release_cycle = cycle;
      end
      in_reset = 1'b0;
      if ($isunknown(req_ready)) begin
        error("req_ready is unknown");
      end
      watch_decisions(1'b1);
      for (int ch = 0; ch < 4; ch++) begin
        if (req_valid[ch] && req_ready[ch] === 1'b1) begin
          if (!chan_busy[ch]) begin
            fail("bench fault: transfer on an idle channel");
          end
          accept(ch, chan_word[ch]);
          chan_busy[ch]       = 1'b0;
          chan_wait_ready[ch] = 1'b0;
          transferred[ch]     = 1'b1;
        end else if (req_valid[ch]) begin
          chan_blocked[ch]++;
          chan_last_blocked[ch] = cycle;
        end
      end
      if (first_ready_wait && req_ready === 4'hF) begin
        first_ready_wait = 1'b0;
        first_ready_transfers = $countones(transferred);
        if (cycle - release_cycle < 256) begin
          error($sformatf("req_ready rose %0d cycles after rst_n rose, initialization takes 256",
                          cycle - release_cycle));
        end
        if (cycle - release_cycle != ready_delay) begin
          ready_delay = cycle - release_cycle;
          $display("INFO req_ready rises %0d cycles after rst_n rises", ready_delay);
        end
      end
      stalled = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (dec_valid[d] && !dec_ready[d]) begin
          stalled = 1'b1;
        end
      end
      if (stalled) begin
        stall_count++;
      end
    end
    drive_channels(transferred);
    for (int d = 0; d < 2; d++) begin
      if (dec_force || dec_mode[d] == DEC_READY) begin
        dec_ready[d] <= 1'b1;
      end else if (dec_mode[d] == DEC_RANDOM) begin
        dec_ready[d] <= ($urandom_range(99) < dec_ready_pct);
      end else begin
        dec_ready[d] <= 1'b0;
      end
    end
  end

  // req*_ready must fall with rst_n, before any clk edge
  always @(negedge rst_n) begin
    if (cycle > 0) begin
      #0.001;
      if (req_ready !== 4'b0000) begin
        error($sformatf("req_ready is %b 1 ps after rst_n fell", req_ready));
      end
    end
  end

  // ==========================================================================
  // Register ring driver and monitor
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [7:0]  data;
    logic [15:0] id;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  longint      ring_edge;
  longint      ring_check_from;
  logic [15:0] ring_drive_id;
  logic [15:0] ring_id_next;
  bit          ring_seen_reset_edge;

  // After a ring reset the input opens once the third edge has passed and a
  // 0 has been sampled since. The reset drops every byte already inside.
  int          gate_edges;
  bit          gate_open;
  longint      ring_reset_edge;
  bit          in_taken [64];

  logic        in_valid [64];
  logic [7:0]  in_data  [64];
  logic [15:0] in_id    [64];
  int          in_pos   [64];
  logic [7:0]  in_head  [64];

  bit          ring_done  [256];
  bit          ring_ack   [256];
  logic [7:0]  ring_rdata [256];
  longint      ring_data_edge [256];

  // counts of the bench at every ring edge, for snapshot age
  logic [15:0] accepted_history [128];
  logic [15:0] decided_history  [128];

  // Output at edge m + 6 against the input sampled at edge m
  function automatic void ring_compare(longint m, logic out_valid_bit, logic [7:0] out_byte);
    int         i;
    int         pos;
    bit         full;
    bit         to_node;
    logic [7:0] head;
    logic [7:0] byte_in;
    i = int'(m % 64);
    if (out_valid_bit !== in_valid[i]) begin
      error($sformatf("ring_out_valid %b at ring edge %0d, input valid %b six edges before",
                      out_valid_bit, m + 6, in_valid[i]));
      return;
    end
    if (!in_valid[i]) begin
      return;
    end
    pos     = in_pos[i];
    head    = in_head[i];
    byte_in = in_data[i];
    to_node = head[2:0] <= 3'd4;
    if (pos == 0) begin
      full = in_valid[(m + 1) % 64] && in_valid[(m + 2) % 64];
      if (full && to_node) begin
        if (out_byte !== (byte_in | 8'h80)) begin
          error($sformatf("ring header %02h returned as %02h, acknowledge expected", byte_in, out_byte));
        end
      end else if (full) begin
        if (out_byte !== byte_in) begin
          error($sformatf("ring header %02h to no node returned as %02h", byte_in, out_byte));
        end
      end else if (out_byte[6:0] !== byte_in[6:0]) begin
        error($sformatf("ring header %02h of a short run returned as %02h", byte_in, out_byte));
      end
      if (in_id[i] != 0) begin
        ring_ack[in_id[i] % 256] = out_byte[7];
      end
    end else if (pos == 2 && to_node && !head[6]) begin
      ring_rdata[in_id[i] % 256] = out_byte;
    end else if (out_byte !== byte_in) begin
      error($sformatf("ring byte %0d of a packet with header %02h changed from %02h to %02h",
                      pos, head, byte_in, out_byte));
    end
    if (pos == 2 && in_id[i] != 0) begin
      ring_data_edge[in_id[i] % 256] = m;
      if (!to_node) begin
        ring_rdata[in_id[i] % 256] = out_byte;
      end
      ring_done[in_id[i] % 256] = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_item_t item;
    int         i;
    int         p;
    ring_edge++;
    accepted_history[ring_edge % 128] = 16'(accepted_count);
    decided_history[ring_edge % 128]  = 16'(decision_count);
    i = int'(ring_edge % 64);
    p = int'((ring_edge - 1) % 64);
    in_valid[i] = ring_in_valid;
    in_data[i]  = ring_in_data;
    in_id[i]    = ring_drive_id;
    if (ring_in_valid) begin
      in_pos[i]  = in_valid[p] ? in_pos[p] + 1 : 0;
      in_head[i] = in_valid[p] ? in_head[p] : ring_in_data;
    end else begin
      in_pos[i]  = -1;
      in_head[i] = '0;
    end
    if (ring_rst_n !== 1'b1) begin
      gate_edges      = 0;
      gate_open       = 1'b0;
      ring_reset_edge = ring_edge;
      in_taken[i]     = 1'b0;
    end else begin
      in_taken[i] = ring_in_valid === 1'b1 && gate_open;
      gate_edges++;
      if (gate_edges > 3 && ring_in_valid !== 1'b1) begin
        gate_open = 1'b1;
      end
    end
    if (ring_rst_n !== 1'b1) begin
      if (ring_seen_reset_edge && ring_out_valid !== 1'b0) begin
        error("ring_out_valid is not 0 while ring_rst_n is 0");
      end
      ring_seen_reset_edge = 1'b1;
    end else begin
      ring_seen_reset_edge = 1'b0;

      // nothing leaves for a byte that was ignored or cut by a reset
      if (ring_edge > 6 && ring_out_valid !== 1'b0 &&
          !(in_taken[(ring_edge - 6) % 64] && ring_reset_edge < ring_edge - 6)) begin
        error($sformatf("ring_out_valid %b at ring edge %0d, but no byte entered six edges before",
                        ring_out_valid, ring_edge));
      end

      if (ring_edge - 6 >= ring_check_from) begin
        ring_compare(ring_edge - 6, ring_out_valid, ring_out_data);
      end
    end
    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid <= item.valid;
      ring_in_data  <= item.data;
      ring_drive_id  = item.id;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'($urandom);
      ring_drive_id  = '0;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ring_issue(input int node, input bit write, input logic [7:0] address,
                            input logic [7:0] data, output logic [15:0] id);
    ring_id_next = ring_id_next + 16'd1;
    if (ring_id_next == 0) begin
      ring_id_next = 16'd1;
    end
    id = ring_id_next;
    ring_done[id % 256] = 1'b0;
    ring_queue.push_back({1'b1, {1'b0, write, 3'b000, 3'(node)}, id});
    ring_queue.push_back({1'b1, address, 16'd0});
    ring_queue.push_back({1'b1, data, id});
    ring_queue.push_back({1'b0, 8'h00, 16'd0});
  endtask

  task automatic ring_wait(input logic [15:0] id, output bit ack, output logic [7:0] data);
    int waited;
    waited = 0;
    while (!ring_done[id % 256]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 3000) begin
        fail("a ring packet did not return");
      end
    end
    ack  = ring_ack[id % 256];
    data = ring_rdata[id % 256];
  endtask

  task automatic reg_access(input int node, input bit write, input logic [7:0] address,
                            input logic [7:0] data, output logic [7:0] value);
    logic [15:0] id;
    bit          ack;
    ring_issue(node, write, address, data, id);
    ring_wait(id, ack, value);
    if (ack !== (node <= 4)) begin
      error($sformatf("ring %s of node %0d address %02h: acknowledge %0d", write ? "write" : "read",
                      node, address, ack));
    end
  endtask

  task automatic reg_read(input int node, input logic [7:0] address, output logic [7:0] value);
    reg_access(node, 1'b0, address, 8'h00, value);
  endtask

  task automatic reg_expect(input int node, input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    reg_read(node, address, value);
    if (value !== expected) begin
      error($sformatf("node %0d register %02h reads %02h, expected %02h", node, address, value, expected));
    end
  endtask

  task automatic reg_write(input int node, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    reg_access(node, 1'b1, address, data, value);
  endtask

  // A setting is in force in the clk domain 8 ring cycles after its packet
  // has passed, so the model takes it then. The slice must be quiet.
  task automatic setting_write(input int node, input logic [7:0] address, input logic [7:0] data);
    reg_write(node, address, data);
    repeat (9) @(posedge ring_clk);
    ring_write(node, address, data);
    if (trace_on) begin
      $display("TRACE W %0d %02h %02h", node, address, data);
    end
  endtask

  // Every register of every node against the model, with traffic drained
  task automatic check_registers(input bit blocked_zero);
    logic [15:0] ids      [$];
    int          nodes    [$];
    logic [7:0]  addrs    [$];
    int          expected [$];
    logic [15:0] id;
    logic [7:0]  value;
    bit          ack;
    int unsigned count;
    logic [7:0]  blocked_low;
    logic [7:0]  blocked_high;
    logic [7:0]  slice_regs [10] = '{REG_ID, REG_CONTROL, REG_COMMAND, REG_STATUS, 8'h0C, 8'h40,
                                     REG_LOOKUPS, REG_UPDATES, REG_PARITY, REG_RESERVED};
    repeat (20) @(posedge ring_clk);
    for (int node = 0; node <= 4; node++) begin
      for (int r = 0; r < 10; r++) begin
        if (node == 0 && r == 6) begin
          break;
        end
        if (r < 6) begin
          ring_issue(node, 1'b0, slice_regs[r], 8'h00, id);
          ids.push_back(id);
          nodes.push_back(node);
          addrs.push_back(slice_regs[r]);
          case (slice_regs[r])
            REG_ID:      expected.push_back(node);
            REG_CONTROL: expected.push_back(node == 0 ? 0 : int'(enable[node - 1]));
            REG_STATUS:  expected.push_back(node == 0 ? 0 : 1);
            default:     expected.push_back(0);
          endcase
        end else begin
          count = slice_counter(node - 1, slice_regs[r]) & 16'hFFFF;
          for (int half = 0; half < 2; half++) begin
            ring_issue(node, 1'b0, slice_regs[r] + 8'(half), 8'h00, id);
            ids.push_back(id);
            nodes.push_back(node);
            addrs.push_back(slice_regs[r] + 8'(half));
            expected.push_back(half ? int'(count[15:8]) : int'(count[7:0]));
          end
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      count = (r == 0) ? accepted_count & 16'hFFFF : (r == 1) ? decision_count & 16'hFFFF
            : (r == 3) ? stall_count & 16'hFFFF : 0;
      for (int half = 0; half < 2; half++) begin
        ring_issue(0, 1'b0, REG_ACCEPTED + 8'(2 * r + half), 8'h00, id);
        ids.push_back(id);
        nodes.push_back(0);
        addrs.push_back(REG_ACCEPTED + 8'(2 * r + half));
        expected.push_back(r == 2 ? -1 : half ? int'(count[15:8]) : int'(count[7:0]));
      end
    end
    for (int k = 0; k < ids.size(); k++) begin
      ring_wait(ids[k], ack, value);
      if (ack !== 1'b1) begin
        error($sformatf("node %0d register %02h read without acknowledge", nodes[k], addrs[k]));
      end
      if (expected[k] >= 0) begin
        if (trace_on) begin
          $display("TRACE Q %0d %02h %02h", nodes[k], addrs[k], value);
        end
        if (value !== 8'(expected[k])) begin
          error($sformatf("node %0d register %02h reads %02h, expected %02h", nodes[k], addrs[k], value,
                          expected[k]));
        end
      end else if (addrs[k][0]) begin
        blocked_high = value;
      end else begin
        blocked_low = value;
      end
    end
    if (blocked_zero && {blocked_high, blocked_low} != 16'h0000) begin
      error($sformatf("BLOCKED_CYCLES is %0d without contention", {blocked_high, blocked_low}));
    end
    $display("INFO registers checked: accepted %0d, decisions %0d, stall cycles %0d, blocked cycles %0d",
             accepted_count, decision_count, stall_count, {blocked_high, blocked_low});
  endtask

  task automatic read_counter(input int node, input logic [7:0] address, output logic [15:0] value);
    logic [15:0] low_id;
    logic [15:0] high_id;
    bit          ack;
    ring_issue(node, 1'b0, address, 8'h00, low_id);
    ring_issue(node, 1'b0, address + 8'd1, 8'h00, high_id);
    ring_wait(low_id, ack, value[7:0]);
    ring_wait(high_id, ack, value[15:8]);
  endtask

  // A top counter read while it changes. The low byte passes node 0 one edge
  // after the pin samples it, and the counter lags the pins by a few clk
  // cycles, so the oldest value allowed is taken one edge earlier still.
  task automatic check_fresh(input logic [7:0] address);
    logic [15:0] low_id;
    logic [15:0] high_id;
    logic [15:0] value;
    logic [15:0] oldest;
    logic [15:0] newest;
    longint      passed;
    bit          ack;
    ring_issue(0, 1'b0, address, 8'h00, low_id);
    ring_issue(0, 1'b0, address + 8'd1, 8'h00, high_id);
    ring_wait(low_id, ack, value[7:0]);
    ring_wait(high_id, ack, value[15:8]);
    passed = ring_data_edge[low_id % 256] + 1;
    if (address == REG_ACCEPTED) begin
      oldest = accepted_history[(passed - 17) % 128];
      newest = accepted_history[passed % 128];
    end else begin
      oldest = decided_history[(passed - 17) % 128];
      newest = decided_history[passed % 128];
    end
    if (oldest == newest) begin
      error($sformatf("top register %02h did not change in the 16 ring cycles before its read", address));
    end
    if (16'(value - oldest) > 16'(newest - oldest)) begin
      error($sformatf("top register %02h reads %0d, counted %0d 16 ring cycles before and %0d when it passed",
                      address, value, oldest, newest));
    end
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit slice_pending(int mask);
    for (int ch = 0; ch < 4; ch++) begin
      if (chan_busy[ch] && mask[chan_word[ch][5:4]]) begin
        return 1'b1;
      end
      foreach (chan_queue[ch][k]) begin
        if (mask[chan_queue[ch][k].word[5:4]]) begin
          return 1'b1;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (mask[s] && slice_outstanding[s] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Updates leave no trace at the pins, so a quiet slice is one with no
  // request left to send or to answer, and then 200 more cycles.
  task automatic wait_slices_idle(input int mask);
    int waited;
    waited = 0;
    dec_force = 1'b1;
    while (slice_pending(mask)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("requests for slices %b not finished, %0d lookups outstanding", 4'(mask), outstanding));
      end
    end
    clk_cycles(200);
    dec_force = 1'b0;
  endtask

  task automatic quiet_slices(input int mask);
    gen_slices = gen_slices & ~mask;
    wait_slices_idle(mask);
  endtask

  task automatic open_slices(input int mask);
    gen_slices = gen_slices | mask;
  endtask

  task automatic drain();
    gen_mode = GEN_OFF;
    wait_slices_idle(4'hF);
  endtask

  task automatic send(input int ch, input int gap, input logic [55:0] word);
    item_t item;
    item.gap  = 6'(gap);
    item.word = word;
    chan_queue[ch].push_back(item);
  endtask

  task automatic send_op(input int ch, input logic [2:0] opcode, input logic [39:0] line);
    send(ch, 0, any_request(opcode, line));
  endtask

  // The monitor marks the first edge after a clk reset with req_ready at 1
  task automatic wait_ready_all();
    int waited;
    waited = 0;
    while (first_ready_wait) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("req_ready did not return after reset");
      end
    end
  endtask

  task automatic clk_reset(input real assert_offset_ns, input real hold_ns);
    @(posedge clk);
    #(assert_offset_ns);
    rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  // Resumes the ring checks once every node counts packets again
  task automatic ring_resume();
    ring_cycles(12);
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    ring_cycles(2);
    ring_check_from = ring_edge + 1;
  endtask

  // Defaults reach the clk domain 8 ring cycles after the release, and the
  // slices whose settings change are quiet until then
  task automatic ring_model_reset();
    reset_ring();
    if (trace_on) begin
      $display("TRACE R RING %0d", cycle);
    end
  endtask

  task automatic raw_ring(input logic [7:0] bytes [$]);
    foreach (bytes[k]) begin
      ring_queue.push_back({1'b1, bytes[k], 16'd0});
    end
    ring_queue.push_back({1'b0, 8'h00, 16'd0});
  endtask

  task automatic hot_setup(input int sets, input int tags);
    hot_set_count = sets;
    hot_tag_count = tags;
    hot_tag_base  = 26'($urandom);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        hot_set[s][k] = 8'($urandom);
      end
    end
  endtask

  // ALLOC then two lookups of one fresh line: shows ENABLE and parity injection
  task automatic probe(input int ch, input int s, input logic [2:0] alloc);
    logic [39:0] line;
    line = make_line(26'($urandom), 8'($urandom), 2'(s), 4'($urandom));
    send_op(ch, alloc, line);
    send_op(ch, LOOKUP_FILL, line);
    send_op(ch, LOOKUP_VICTIM, line);
  endtask

  // ==========================================================================
  // Directed cases, read from the project's root
  // ==========================================================================

  localparam int CASE_COUNT = 9;

  string case_files [CASE_COUNT] = '{
    "tests/cases/same_cycle_one_line.mem",
    "tests/cases/race_behind_backlog.mem",
    "tests/cases/line_race_full_voq.mem",
    "tests/cases/order_queue_full.mem",
    "tests/cases/full_set_replacement.mem",
    "tests/cases/release_miss_and_empty_sector.mem",
    "tests/cases/reserved_in_line_order.mem",
    "tests/cases/set_hazard_chain.mem",
    "tests/cases/set_hazard_back_to_back.mem"
  };

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    longint      start_accepted;
    longint      start_cycle;
    logic [15:0] first_read;
    logic [7:0]  high_alone;
    real         ops;
    gen_mode     = GEN_MIX;
    gen_slices   = 4'hF;
    gen_channels = 4'hF;
    gen_gap_max  = 0;

    // top counter snapshots while the counters run
    for (int k = 0; k < 8; k++) begin
      check_fresh(REG_ACCEPTED);
      check_fresh(REG_DECISIONS);
    end

    // The input queues fill within a few hundred cycles, but the share of
    // each slice in them drifts for thousands, so the window is long
    clk_cycles(3000);
    start_accepted = accepted_total;
    start_cycle    = cycle;
    clk_cycles(10000);

    // stored high byte of LOOKUPS, read in mid-run
    read_counter(1, REG_LOOKUPS, first_read);
    clk_cycles(10000);
    ops = real'(accepted_total - start_accepted) / real'(cycle - start_cycle);
    reg_read(1, REG_LOOKUPS + 8'd1, high_alone);
    if (high_alone !== first_read[15:8]) begin
      error($sformatf("LOOKUPS high byte read alone gives %02h, the last low read stored %02h",
                      high_alone, first_read[15:8]));
    end
    drain();
    $display("FIGURE ops_per_cycle %0.4f", ops);
    if (ops < 2.6) begin
      error($sformatf("even mix sustains %0.4f operations per cycle, below 2.6", ops));
    end
    check_registers(1'b0);
    if (8'(slice_counter(0, REG_LOOKUPS) >> 8) == first_read[15:8]) begin
      error("the LOOKUPS high byte did not move after the low read, so the stored byte was not shown");
    end
  endtask

  task automatic test_latency();
    logic [39:0] tracked_line [4];
    logic [2:0]  opcode;
    logic [39:0] line;
    for (int s = 0; s < 4; s++) begin
      tracked_line[s] = make_line(26'($urandom), 8'($urandom), 2'(s), 4'($urandom));
      send_op(s, ALLOC_FILLED, tracked_line[s]);
      clk_cycles(30);
    end
    lat_on  = 1'b1;
    lat_max = 0;
    lat_min = 1000;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int ch = 0; ch < 4; ch++) begin
          opcode = 3'((ch + round) % 2);
          line = ((ch + s) % 2 == 0) ? tracked_line[s] : random_line(s);
          send_op(ch, opcode, line);
          clk_cycles(24);
          send_op(ch, ALLOC_SKIPPED, random_line(s));
          clk_cycles(24);
          if (outstanding != 0) begin
            error("an uncontended lookup had no decision within 24 cycles");
          end
        end
      end
    end
    lat_on = 1'b0;
    drain();
    $display("FIGURE uncontended_latency_cycles %0d", lat_max);
    $display("INFO latency of %0d uncontended lookups from %0d to %0d cycles", lat_count, lat_min, lat_max);
    if (lat_count != 32) begin
      error($sformatf("%0d lookups measured, 32 sent", lat_count));
    end
    if (lat_max > 11) begin
      error($sformatf("uncontended latency %0d cycles exceeds 11", lat_max));
    end
    check_registers(1'b1);
  endtask

  task automatic stream_window(input int s, input int channels);
    longint start;
    int     window;
    window = 300;
    gen_mode       = GEN_HOT;
    gen_slices     = 1 << s;
    gen_channels   = channels;
    gen_gap_max    = 0;
    gen_lookup_pct = 100;
    gen_hot_pct    = 60;
    clk_cycles(120);
    start = slice_decided[s];
    clk_cycles(window);
    $display("INFO stream to slice %0d from channels %b: %0d decisions in %0d cycles", s, 4'(channels),
             slice_decided[s] - start, window);
    if (slice_decided[s] - start < window - 2) begin
      error($sformatf("stream of lookups to slice %0d returns %0d decisions in %0d cycles", s,
                      slice_decided[s] - start, window));
    end
    drain();
  endtask

  task automatic test_stream();
    logic [15:0] blocked;
    hot_setup(4, 4);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 4; t++) begin
          send_op(t, ALLOC_SKIPPED, make_line(hot_tag_base + 26'(t), hot_set[s][k], 2'(s), 4'(k)));
        end
      end
    end
    wait_slices_idle(4'hF);
    for (int s = 0; s < 4; s++) begin
      stream_window(s, 4'hF);
    end
    stream_window(0, 4'b0001);
    stream_window(3, 4'b1000);
    check_registers(1'b0);
    read_counter(0, REG_BLOCKED, blocked);
    if (blocked == 0) begin
      error("BLOCKED_CYCLES is 0 after four channels streamed to one slice");
    end
  endtask

  // Channel backlog_ch sends updates for slice s until it has been blocked
  // in 8 cycles, so its queue for s is full, then one update of line x. The
  // other channel sends two lookups of x from the cycle after that update is
  // accepted.
  task automatic test_races();
    logic [2:0]  writers [8] = '{ALLOC_FILLED, ALLOC_SKIPPED, RELEASE_REINSERTED, ALLOC_SKIPPED,
                                 RELEASE_DIRTY, ALLOC_FILLED, RELEASE_DROPPED, ALLOC_SKIPPED};
    int          pairs [4][2] = '{'{0, 1}, '{3, 0}, '{1, 2}, '{2, 3}};
    int          backlog_ch;
    int          other_ch;
    int          s;
    int          exact;
    int          blocked;
    int          sent;
    longint      start_blocked;
    logic [39:0] x;
    logic [55:0] writer;
    logic [55:0] reader [2];
    item_t       item;
    exact   = 0;
    blocked = 0;
    for (int iteration = 0; iteration < 16; iteration++) begin
      backlog_ch = pairs[iteration % 4][0];
      other_ch   = pairs[iteration % 4][1];
      s          = (iteration / 4) % 2 == 0 ? 2 : 1;
      x          = make_line(26'h1234 + 26'(s), 8'h5A, 2'(s), 4'(iteration % 3));
      sent       = 0;
      start_blocked = chan_blocked[backlog_ch];
      while (chan_blocked[backlog_ch] - start_blocked < 8 || cycle - chan_last_blocked[backlog_ch] > 2) begin
        if (chan_queue[backlog_ch].size() < 2) begin
          send(backlog_ch, 0, update_request(ALLOC_SKIPPED,
                                             make_line(26'($urandom), 8'(sent % 64), 2'(s), 4'(sent))));
          sent++;
          if (sent > 400) begin
            fail("400 back-to-back updates to one slice never blocked the channel");
          end
        end
        @(posedge clk);
      end
      writer = update_request(writers[iteration % 8], x);
      send(backlog_ch, 0, writer);
      reader[0] = lookup_request(LOOKUP_VICTIM, x);
      reader[1] = lookup_request(LOOKUP_FILL, x);
      react_items.delete();
      for (int k = 0; k < 2; k++) begin
        item.gap  = '0;
        item.word = reader[k];
        react_items.push_back(item);
      end
      react_from = backlog_ch;
      react_to   = other_ch;
      react_word = writer;
      react_on   = 1'b1;
      while (react_on) begin
        @(posedge clk);
      end
      if (react_blocked) begin
        blocked++;
      end
      wait_slices_idle(4'hF);
      if (out_accept[reader[0][52:40]] == react_cycle + 1) begin
        exact++;
      end
    end
    $display("INFO races: %0d of 16 with the backlog channel blocked, %0d with the lookup accepted in the next cycle",
             blocked, exact);
    if (blocked < 16) begin
      error("the backlog channel was not blocked before the update in every race");
    end
    if (exact == 0) begin
      error("no race had its lookup accepted in the cycle after the update");
    end
    check_registers(1'b0);
  endtask

  // Bytes pushed between edges e - 1 and e are sampled from edge e + 1 on
  task automatic test_ring_reset();
    logic [7:0]  cut [$];
    logic [15:0] id;
    bit          ack;
    logic [7:0]  value;
    longint      edge0;
    int          ignored_node;
    int          counted_node;

    // traffic on slices 0 and 3, settings change on 1 and 2
    hot_setup(3, 6);
    gen_mode         = GEN_HOT;
    gen_slices       = 4'b1001;
    gen_channels     = 4'hF;
    gen_gap_pct      = 30;
    gen_gap_max      = 3;
    gen_lookup_pct   = 45;
    gen_reserved_pct = 5;
    gen_hot_pct      = 80;
    clk_cycles(300);

    // a packet cut after its first byte, its tail running on without a gap
    // in which every third byte would address a slice setting
    @(negedge ring_clk);
    cut = '{8'h42, 8'h01, 8'h00, 8'h43, 8'h02, 8'h01, 8'h42, 8'h01, 8'h00, 8'h43, 8'h01, 8'h00,
            8'h43, 8'h02, 8'h01, 8'h42, 8'h02, 8'h01, 8'h42, 8'h01, 8'h00, 8'h43, 8'h01, 8'h00};
    raw_ring(cut);
    ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    accepted_at_ring_reset = accepted_total;
    ring_cycles(4);
    #2.5;
    ring_rst_n = 1'b1;
    if (accepted_total == accepted_at_ring_reset) begin
      error("no request accepted while ring_rst_n was 0");
    end
    ring_resume();
    ring_model_reset();
    reg_expect(2, REG_CONTROL, 8'h01);
    reg_expect(3, REG_CONTROL, 8'h01);
    probe(1, 1, ALLOC_FILLED);
    probe(2, 2, ALLOC_FILLED);
    wait_slices_idle(4'b0110);

    // runs of one and two bytes are ignored whole, and bytes after the third
    // of a run are not decoded
    @(negedge ring_clk);
    raw_ring('{8'h42, REG_CONTROL});
    raw_ring('{8'h00});
    raw_ring('{8'h43});
    raw_ring('{8'h43, REG_COMMAND});
    raw_ring('{8'h01, 8'h00, 8'h00});
    raw_ring('{8'h43, REG_CONTROL, 8'h00, 8'h42, REG_CONTROL, 8'h00, 8'h43, REG_COMMAND, 8'h01, 8'h42});
    ring_cycles(30);
    ring_write(3, REG_CONTROL, 8'h00);
    if (trace_on) begin
      $display("TRACE W 3 %02h 00", REG_CONTROL);
    end
    reg_expect(2, REG_CONTROL, 8'h01);
    reg_expect(3, REG_CONTROL, 8'h00);
    reg_expect(3, REG_COMMAND, 8'h00);
    probe(1, 1, ALLOC_FILLED);
    probe(2, 2, ALLOC_FILLED);
    wait_slices_idle(4'b0110);
    setting_write(3, REG_CONTROL, 8'h01);
    probe(2, 2, ALLOC_FILLED);
    wait_slices_idle(4'b0110);

    // a packet in the first cycle after the release is ignored, and the one
    // after a single idle cycle counts
    for (int variant = 0; variant < 2; variant++) begin
      ignored_node = variant == 0 ? 2 : 3;
      counted_node = variant == 0 ? 3 : 2;
      ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      @(posedge ring_clk);
      #3.7;
      ring_rst_n = 1'b0;
      ring_cycles(3);
      if (variant == 0) begin
        // sampled at edges 1 to 3 after the release
        #2.0;
        edge0 = ring_edge + 1;
        raw_ring('{8'h40 | 8'(ignored_node), REG_CONTROL, 8'h00});
        ring_issue(counted_node, 1'b1, REG_CONTROL, 8'h00, id);
        @(posedge ring_clk);
        #4.0;
        ring_rst_n = 1'b1;
        ring_check_from = edge0 + 4;
      end else begin
        // sampled at edges 2 to 4 after the release
        @(posedge ring_clk);
        #4.0;
        edge0 = ring_edge;
        ring_rst_n = 1'b1;
        #1.0;
        raw_ring('{8'h40 | 8'(ignored_node), REG_CONTROL, 8'h00});
        ring_issue(counted_node, 1'b1, REG_CONTROL, 8'h00, id);
        ring_check_from = edge0 + 5;
      end
      ring_wait(id, ack, value);
      if (ack !== 1'b1) begin
        error($sformatf("variant %0d: the first packet that counts after a ring reset was not acknowledged", variant));
      end
      ring_cycles(9);
      ring_model_reset();
      ring_write(counted_node, REG_CONTROL, 8'h00);
      if (trace_on) begin
        $display("TRACE W %0d %02h %02h", counted_node, REG_CONTROL, 8'h00);
      end
      reg_expect(ignored_node, REG_CONTROL, 8'h01);
      reg_expect(counted_node, REG_CONTROL, 8'h00);
      probe(1, ignored_node - 1, ALLOC_FILLED);
      probe(2, counted_node - 1, ALLOC_FILLED);
      wait_slices_idle(4'b0110);
      setting_write(counted_node, REG_CONTROL, 8'h01);
    end

    // the shortest ring reset, two edges, just after the first byte of a
    // packet entered, so the packet is dropped and no byte of it leaves
    ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    @(negedge ring_clk);
    raw_ring('{8'h42, REG_CONTROL, 8'h00});
    @(posedge ring_clk);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    ring_cycles(2);
    #4.0;
    ring_rst_n = 1'b1;
    ring_resume();
    ring_model_reset();
    reg_expect(2, REG_CONTROL, 8'h01);

    // counters kept their values through the ring resets
    drain();
    check_registers(1'b0);
  endtask

  task automatic test_resets();
    logic [15:0] ids [$];
    logic [7:0]  value;
    bit          ack;
    logic [15:0] id;
    logic [7:0]  addresses [6] = '{REG_ID, REG_STATUS, REG_LOOKUPS, REG_PARITY + 8'd1, 8'h0C, 8'hFF};
    longint      functional_delay;

    hot_setup(3, 6);
    gen_mode         = GEN_HOT;
    gen_slices       = 4'hF;
    gen_channels     = 4'hF;
    gen_gap_pct      = 30;
    gen_gap_max      = 3;
    gen_lookup_pct   = 45;
    gen_reserved_pct = 5;
    gen_hot_pct      = 80;
    dec_mode[0]      = DEC_RANDOM;
    dec_mode[1]      = DEC_RANDOM;
    dec_ready_pct    = 80;
    clk_cycles(300);

    // settings before the clk reset: slices 1 and 3 disabled, slice 2
    // injection used, slice 3 injection armed
    quiet_slices(4'b0010);
    setting_write(2, REG_CONTROL, 8'h00);
    open_slices(4'b0010);
    quiet_slices(4'b0100);
    setting_write(3, REG_COMMAND, 8'h01);
    probe(0, 2, ALLOC_FILLED);
    wait_slices_idle(4'b0100);
    open_slices(4'b0100);
    quiet_slices(4'b1000);
    setting_write(4, REG_CONTROL, 8'h00);
    setting_write(4, REG_COMMAND, 8'h01);
    clk_cycles(200);

    // clk reset alone, every channel presenting when it ends
    gen_gap_max = 0;
    clk_cycles(10);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    ring_cycles(8);

    // STATUS read no earlier than 16 ring cycles after the assertion
    for (int node = 1; node <= 4; node++) begin
      ring_issue(node, 1'b0, REG_STATUS, 8'h00, id);
      ids.push_back(id);
    end
    ring_cycles(12);
    #3.3;
    rst_n = 1'b1;
    gen_slices = 4'hF;

    // an injection armed during initialization hits the first update after it
    ring_cycles(1);
    ring_issue(1, 1'b1, REG_COMMAND, 8'h01, id);
    ids.push_back(id);
    ring_issue(1, 1'b0, REG_UPDATES, 8'h00, id);
    ids.push_back(id);
    ring_issue(0, 1'b0, REG_ACCEPTED, 8'h00, id);
    ids.push_back(id);
    for (int k = 0; k < 5; k++) begin
      ring_wait(ids[k], ack, value);
    end
    ring_cycles(9);
    if (!first_ready_wait) begin
      fail("bench fault: initialization finished before the injection was in force");
    end
    ring_write(1, REG_COMMAND, 8'h01);
    if (trace_on) begin
      $display("TRACE W 1 %02h 01", REG_COMMAND);
    end
    foreach (ids[k]) begin
      ring_wait(ids[k], ack, value);
      if (k != 4 && value !== 8'h00) begin
        error($sformatf("read %0d during a clk reset or initialization gives %02h, expected 0", k, value));
      end
    end
    probe(0, 1, ALLOC_FILLED);
    probe(1, 3, ALLOC_SKIPPED);
    probe(2, 2, ALLOC_FILLED);
    probe(3, 0, ALLOC_SKIPPED);
    wait_ready_all();
    if (first_ready_transfers != 4) begin
      error($sformatf("%0d of 4 presenting channels transferred in the first cycle with req_ready at 1",
                      first_ready_transfers));
    end
    gen_gap_max = 3;
    clk_cycles(400);
    drain();
    check_registers(1'b0);

    // ring reset alone: slice 1 disabled, slice 0 injection used, slice 3
    // injection armed, traffic on slices 0 and 2
    gen_mode   = GEN_HOT;
    gen_slices = 4'b0100;
    setting_write(4, REG_CONTROL, 8'h01);
    setting_write(1, REG_COMMAND, 8'h01);
    probe(0, 0, ALLOC_FILLED);
    wait_slices_idle(4'b0001);
    setting_write(4, REG_COMMAND, 8'h01);
    open_slices(4'b0001);
    clk_cycles(100);
    ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b0;
    accepted_at_ring_reset = accepted_total;
    ring_cycles(6);
    #4.0;
    ring_rst_n = 1'b1;
    if (accepted_total == accepted_at_ring_reset) begin
      error("no request accepted while ring_rst_n was 0");
    end
    #1.0;
    raw_ring('{8'h02, REG_CONTROL, 8'h00});
    ring_resume();
    ring_model_reset();
    for (int node = 1; node <= 4; node++) begin
      reg_expect(node, REG_CONTROL, 8'h01);
      reg_expect(node, REG_COMMAND, 8'h00);
      reg_expect(node, REG_STATUS, 8'h01);
    end
    probe(1, 1, ALLOC_FILLED);
    probe(2, 3, ALLOC_FILLED);
    probe(3, 0, ALLOC_SKIPPED);
    wait_slices_idle(4'b1010);
    open_slices(4'hF);
    clk_cycles(300);

    // writes to read-only and unused addresses change nothing
    for (int node = 0; node <= 4; node++) begin
      foreach (addresses[k]) begin
        reg_write(node, addresses[k], 8'hFF);
      end
      reg_write(node, REG_COMMAND, 8'hFE);
      reg_write(node, REG_CONTROL, 8'hFF);
    end
    for (int node = 5; node <= 7; node++) begin
      reg_write(node, REG_CONTROL, 8'h00);
      reg_read(node, REG_ID, value);
    end
    for (int s = 0; s < 4; s++) begin
      probe(s, s, ALLOC_FILLED);
    end
    drain();
    check_registers(1'b0);

    // clk reset released in test mode, which bypasses the two-stage
    // synchronizers of both levels, so req_ready rises four cycles sooner
    functional_delay = ready_delay;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n     = 1'b0;
    test_mode = 1'b1;
    clk_cycles(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // Test mode is left before the initialization sweep ends, because it
    // holds every clock gate open and the gated pseudo-LRU groups would then
    // store on every cycle
    clk_cycles(100);
    #(period_ns * 0.5);
    test_mode = 1'b0;
    wait_ready_all();
    if (ready_delay != functional_delay - 4) begin
      error($sformatf("req_ready rose %0d cycles after a release in test mode, expected %0d",
                      ready_delay, functional_delay - 4));
    end

    // traffic after test mode
    gen_mode = GEN_HOT;
    clk_cycles(300);
    drain();
    check_registers(1'b0);
  endtask

  task automatic test_reset_edge();
    real fractions [6] = '{0.98, 0.9, 0.7, 0.5, 0.25, 0.05};
    hot_setup(3, 6);
    gen_mode         = GEN_HOT;
    gen_slices       = 4'hF;
    gen_channels     = 4'hF;
    gen_gap_max      = 0;
    gen_lookup_pct   = 50;
    gen_reserved_pct = 5;
    gen_hot_pct      = 80;
    dec_mode[0]      = DEC_RANDOM;
    dec_mode[1]      = DEC_RANDOM;
    dec_ready_pct    = 85;
    for (int k = 0; k < 6; k++) begin
      clk_cycles(150 + 37 * k);
      @(posedge clk);
      #(period_ns * fractions[k]);
      if (req_valid !== 4'hF) begin
        fail("bench fault: a channel is not presenting when rst_n falls");
      end
      rst_n = 1'b0;
      #(12.0 + 3.3 * k);
      rst_n = 1'b1;
      wait_ready_all();
      if (first_ready_transfers != 4) begin
        error($sformatf("%0d of 4 presenting channels transferred in the first cycle with req_ready at 1",
                        first_ready_transfers));
      end
    end
    $display("INFO %0d lookups lost to clk resets", lost_total);
    clk_cycles(300);
    drain();
    check_registers(1'b0);
  endtask

  // Lookups from one channel fill slice s while no decision is taken, until
  // that channel has waited 40 cycles, so the slice takes no more requests
  task automatic choke_slice(input int s, input int filler);
    longint start;
    int     waited;
    start  = cycle;
    waited = 0;
    dec_mode[0] = DEC_STOPPED;
    dec_mode[1] = DEC_STOPPED;
    while (!chan_busy[filler] || chan_last_accept[filler] <= start || cycle - chan_last_accept[filler] < 40) begin
      if (chan_queue[filler].size() < 2) begin
        send_op(filler, LOOKUP_FILL, random_line(s));
      end
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("channel %0d never stopped accepting for slice %0d", filler, s));
      end
    end
  endtask

  // Every other channel presents length updates for the choked slice back to
  // back. Three are taken in consecutive cycles and no more. A burst of
  // three leaves the write index of each queue flipped, so two phases in a
  // row see both queue entries first.
  task automatic voq_phase(input int s, input int filler, input int length);
    choke_slice(s, filler);
    for (int ch = 0; ch < 4; ch++) begin
      chan_accept_cycle[ch].delete();
    end
    accept_log = 1'b1;
    for (int ch = 0; ch < 4; ch++) begin
      if (ch != filler) begin
        for (int k = 0; k < length; k++) begin
          send(ch, 0, update_request(3'(ALLOC_SKIPPED + k % 2), random_line(s)));
        end
      end
    end
    clk_cycles(60);
    accept_log = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      if (ch != filler) begin
        if (chan_accept_cycle[ch].size() != 3) begin
          error($sformatf("channel %0d took %0d of %0d requests for slice %0d, which takes none, expected 3",
                          ch, chan_accept_cycle[ch].size(), length, s));
        end else if (chan_accept_cycle[ch][2] - chan_accept_cycle[ch][0] != 2) begin
          error($sformatf("channel %0d took three requests for slice %0d, which takes none, in cycles %0d, %0d, %0d",
                          ch, s, chan_accept_cycle[ch][0], chan_accept_cycle[ch][1], chan_accept_cycle[ch][2]));
        end
      end
    end
    dec_mode[0] = DEC_READY;
    dec_mode[1] = DEC_READY;
    wait_slices_idle(4'hF);
  endtask

  // An allocation and a lookup of its line arrive back to back behind n
  // lookups whose decisions are held, so over the sweep the allocation takes
  // every in-flight entry. The lookup must wait for the allocation's write.
  task automatic hazard_sweep(input int s);
    logic [39:0] line;
    int          waited;
    for (int n = 0; n < 32; n++) begin
      dec_mode[0] = DEC_STOPPED;
      dec_mode[1] = DEC_STOPPED;
      for (int k = 0; k < n; k++) begin
        send_op(0, LOOKUP_VICTIM, random_line(s));
      end
      clk_cycles(n + 40);
      line = random_line(s);
      send_op(1, ALLOC_FILLED, line);
      send_op(1, LOOKUP_FILL, line);
      clk_cycles(40);
      dec_mode[0] = DEC_READY;
      dec_mode[1] = DEC_READY;
      waited = 0;
      while (slice_pending(1 << s)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("hazard sweep on slice %0d did not drain", s));
        end
      end
      clk_cycles(8);
    end
  endtask

  task automatic test_stalls();
    longint accepted_mark;

    // queue depth of each channel for a slice that takes nothing
    for (int s = 0; s < 4; s++) begin
      for (int pair = 0; pair < 2; pair++) begin
        voq_phase(s, (s + 1 + pair) % 4, 3);
        voq_phase(s, (s + 1 + pair) % 4, 4);
      end
    end

    // set hazard through every in-flight entry
    for (int s = 0; s < 4; s++) begin
      hazard_sweep(s);
    end

    hot_setup(4, 6);
    gen_mode         = GEN_HOT;
    gen_slices       = 4'hF;
    gen_channels     = 4'hF;
    gen_gap_pct      = 20;
    gen_gap_max      = 2;
    gen_lookup_pct   = 60;
    gen_reserved_pct = 3;
    gen_hot_pct      = 70;
    dec_mode[0]      = DEC_RANDOM;
    dec_mode[1]      = DEC_RANDOM;
    dec_ready_pct    = 50;
    clk_cycles(1500);

    // both channels stopped: every queue and in-flight table fills
    dec_mode[0] = DEC_STOPPED;
    dec_mode[1] = DEC_STOPPED;
    clk_cycles(300);
    accepted_mark = accepted_total;
    clk_cycles(100);
    if (accepted_total != accepted_mark) begin
      error($sformatf("%0d requests accepted in the 100 cycles after 300 with no decision taken",
                      accepted_total - accepted_mark));
    end
    dec_mode[0] = DEC_RANDOM;
    dec_mode[1] = DEC_RANDOM;
    clk_cycles(300);

    // one channel stopped at a time
    dec_mode[0] = DEC_STOPPED;
    dec_mode[1] = DEC_READY;
    clk_cycles(600);
    dec_mode[0] = DEC_READY;
    dec_mode[1] = DEC_STOPPED;
    clk_cycles(600);
    dec_mode[0] = DEC_RANDOM;
    dec_mode[1] = DEC_RANDOM;
    dec_ready_pct = 90;
    clk_cycles(800);
    drain();
    check_registers(1'b0);
  endtask

  // Two COMMAND writes to slice s whose last bytes are 'spacing' ring cycles
  // apart. The slice rewrites one line of a set untouched since reset, so a
  // word with bad tag parity sits in way 0 and the next allocation finds it,
  // counts it in PARITY_ERRORS and writes way 0 again. The model therefore
  // keeps the directory right without knowing which words were inverted, and
  // only the counter shows how many were.
  task automatic command_pair(input int s, input int spacing, input bit busy);
    logic [39:0] line;
    logic [15:0] first_id;
    logic [15:0] second_id;
    logic [15:0] count;
    longint      stop_edge;
    int          expected;
    string       mode;

    line = make_line(26'h3C_0000 + 26'(s), 8'h71 + 8'(s), 2'(s), 4'd9);
    expected = busy ? 2 : 1;
    mode = busy ? "during writes" : "while quiet";
    send_op(s, ALLOC_SKIPPED, line);
    wait_slices_idle(1 << s);

    // busy: an allocation about every 4 cycles throughout
    if (busy) begin
      for (int k = 0; k < 4; k++) begin
        send(s, 3, update_request(ALLOC_SKIPPED, line));
      end
    end

    ring_issue(s + 1, 1'b1, REG_COMMAND, 8'h01, first_id);
    repeat (spacing - 4) begin
      ring_queue.push_back({1'b0, 8'h00, 16'd0});
    end
    ring_issue(s + 1, 1'b1, REG_COMMAND, 8'h01, second_id);

    stop_edge = -1;
    while (stop_edge < 0 || ring_edge < stop_edge) begin
      @(posedge clk);
      if (stop_edge < 0 && ring_done[second_id % 256]) begin
        stop_edge = ring_edge + 10;
      end
      if (busy && chan_queue[s].size() < 4) begin
        send(s, 3, update_request(ALLOC_SKIPPED, line));
      end
    end
    if (ring_data_edge[second_id % 256] - ring_data_edge[first_id % 256] != spacing) begin
      fail($sformatf("bench fault: COMMAND packets %0d ring cycles apart, %0d intended",
                     ring_data_edge[second_id % 256] - ring_data_edge[first_id % 256], spacing));
    end

    for (int k = 0; k < 4; k++) begin
      send(s, 3, update_request(ALLOC_SKIPPED, line));
    end
    wait_slices_idle(1 << s);
    read_counter(s + 1, REG_PARITY, count);
    if (count != 16'(parity_errors[s] + expected)) begin
      error($sformatf("slice %0d: two COMMAND writes %0d ring cycles apart %s inverted %0d words, expected %0d",
                      s, spacing, mode, int'(16'(count - parity_errors[s])), expected));
    end
    parity_errors[s] = count;
  endtask

  task automatic test_parity();
    logic [25:0] tags [6];
    logic [7:0]  set_a;
    logic [7:0]  set_b;
    logic [7:0]  set_c;

    // two COMMAND writes at the shortest spacing and one more
    for (int s = 0; s < 4; s++) begin
      command_pair(s, 4, 1'b1);
      command_pair(s, 5, 1'b1);
      command_pair(s, 4, 1'b0);
    end

    hot_setup(3, 6);
    gen_mode         = GEN_HOT;
    gen_slices       = 4'hF;
    gen_channels     = 4'hF;
    gen_gap_pct      = 30;
    gen_gap_max      = 3;
    gen_lookup_pct   = 45;
    gen_reserved_pct = 3;
    gen_hot_pct      = 80;
    dec_mode[0]      = DEC_RANDOM;
    dec_mode[1]      = DEC_RANDOM;
    dec_ready_pct    = 90;
    clk_cycles(200);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 6; k++) begin
        tags[k] = 26'h2A_5000 + 26'(16 * s + k);
      end
      set_a = 8'hC1 + 8'(s);
      set_b = 8'hD1 + 8'(s);
      set_c = 8'hE1 + 8'(s);
      quiet_slices(1 << s);

      // a hit written with bad parity: the way misses until replaced
      for (int k = 0; k < 4; k++) begin
        send_op(s, ALLOC_SKIPPED, make_line(tags[k], set_a, 2'(s), 4'd1));
      end
      wait_slices_idle(1 << s);
      setting_write(s + 1, REG_COMMAND, 8'h01);
      send_op(s, RELEASE_DIRTY, make_line(tags[1], set_a, 2'(s), 4'd1));
      send_op(s, LOOKUP_FILL, make_line(tags[1], set_a, 2'(s), 4'd1));
      send_op(s, LOOKUP_FILL, make_line(tags[0], set_a, 2'(s), 4'd1));
      send_op(s, ALLOC_FILLED, make_line(tags[1], set_a, 2'(s), 4'd5));
      send_op(s, ALLOC_FILLED, make_line(tags[4], set_a, 2'(s), 4'd2));
      send_op(s, LOOKUP_VICTIM, make_line(tags[4], set_a, 2'(s), 4'd2));
      send_op(s, LOOKUP_VICTIM, make_line(tags[1], set_a, 2'(s), 4'd5));
      send_op(s, LOOKUP_FILL, make_line(tags[3], set_a, 2'(s), 4'd1));
      wait_slices_idle(1 << s);

      // lookups, release misses and reserved opcodes leave the injection armed
      setting_write(s + 1, REG_COMMAND, 8'h01);
      send_op(s, LOOKUP_VICTIM, make_line(tags[5], set_b, 2'(s), 4'd0));
      send_op(s, RELEASE_DIRTY, make_line(tags[5], set_b, 2'(s), 4'd0));
      send_op(s, RESERVED, make_line(tags[5], set_b, 2'(s), 4'd0));
      send_op(s, ALLOC_FILLED, make_line(tags[5], set_b, 2'(s), 4'd3));
      send_op(s, LOOKUP_VICTIM, make_line(tags[5], set_b, 2'(s), 4'd3));
      send_op(s, ALLOC_FILLED, make_line(tags[5], set_b, 2'(s), 4'd3));
      send_op(s, LOOKUP_VICTIM, make_line(tags[5], set_b, 2'(s), 4'd3));
      send_op(s, ALLOC_SKIPPED, make_line(tags[2], set_b, 2'(s), 4'd3));
      send_op(s, LOOKUP_FILL, make_line(tags[2], set_b, 2'(s), 4'd3));
      wait_slices_idle(1 << s);

      // ENABLE at 0 hides the parity flag, and the counter still counts
      setting_write(s + 1, REG_COMMAND, 8'h01);
      send_op(s, ALLOC_SKIPPED, make_line(tags[0], set_c, 2'(s), 4'd0));
      wait_slices_idle(1 << s);
      setting_write(s + 1, REG_CONTROL, 8'h00);
      send_op(s, LOOKUP_FILL, make_line(tags[0], set_c, 2'(s), 4'd0));
      send_op(s, RELEASE_DROPPED, make_line(tags[0], set_c, 2'(s), 4'd0));
      wait_slices_idle(1 << s);
      setting_write(s + 1, REG_CONTROL, 8'h01);
      send_op(s, LOOKUP_FILL, make_line(tags[0], set_c, 2'(s), 4'd0));
      send_op(s, ALLOC_FILLED, make_line(tags[1], set_c, 2'(s), 4'd0));
      send_op(s, LOOKUP_VICTIM, make_line(tags[1], set_c, 2'(s), 4'd0));
      wait_slices_idle(1 << s);
      open_slices(1 << s);
      clk_cycles(200);
    end
    drain();
    $display("INFO %0d decisions with the parity flag", predicted_parity);
    if (predicted_parity < 16) begin
      error("too few parity flags predicted to show the parity path");
    end
    check_registers(1'b0);
  endtask

  task automatic test_reserved();
    hot_setup(2, 5);
    gen_mode         = GEN_HOT;
    gen_slices       = 4'hF;
    gen_channels     = 4'hF;
    gen_gap_pct      = 25;
    gen_gap_max      = 3;
    gen_lookup_pct   = 40;
    gen_reserved_pct = 15;
    gen_hot_pct      = 90;
    dec_mode[0]      = DEC_RANDOM;
    dec_mode[1]      = DEC_RANDOM;
    dec_ready_pct    = 90;
    clk_cycles(1200);
    quiet_slices(4'b0100);
    setting_write(3, REG_CONTROL, 8'h00);
    open_slices(4'b0100);
    clk_cycles(1200);
    quiet_slices(4'b0100);
    setting_write(3, REG_CONTROL, 8'h01);
    open_slices(4'b0100);
    clk_cycles(800);
    drain();
    $display("INFO %0d reserved opcodes, %0d lookups answered with ENABLE at 0",
             reserved_ops[0] + reserved_ops[1] + reserved_ops[2] + reserved_ops[3], predicted_disabled);
    if (predicted_disabled < 50 || reserved_ops[2] < 50) begin
      error("too few reserved opcodes or disabled lookups to show their behaviour");
    end
    check_registers(1'b0);
  endtask

  task automatic test_cases();
    logic [63:0] words [1024];
    int          count;
    for (int f = 0; f < CASE_COUNT; f++) begin
      for (int k = 0; k < 1024; k++) begin
        words[k] = '1;
      end
      $readmemh(case_files[f], words);
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      clk_cycles(4);
      count = 0;
      while (count < 1024 && words[count] !== '1) begin
        if ($isunknown(words[count])) begin
          fail($sformatf("%s: unreadable word %0d", case_files[f], count));
        end
        send(int'(words[count][63:62]), int'(words[count][61:56]), words[count][55:0]);
        count++;
      end
      if (count == 0 || count == 1024) begin
        fail($sformatf("%s: no requests or no end marker", case_files[f]));
      end
      for (int ch = 0; ch < 4; ch++) begin
        chan_wait_ready[ch] = 1'b1;
      end
      #(period_ns * 0.3);
      rst_n = 1'b1;
      wait_ready_all();
      wait_slices_idle(4'hF);
      $display("INFO case %s: %0d requests", case_files[f], count);
    end
    check_registers(1'b0);
  endtask

  // Every set of every slice is filled, then takes four more sectors, whose
  // ways follow the pseudo-LRU state through ways 0, 2, 1 and 3, so every
  // state bit is read at 0 and at 1. A hit and one more allocation follow,
  // and lookups of all nine sectors show where each one went.
  task automatic sweep_sets();
    logic [25:0] base;
    logic [2:0]  opcode;
    base = 26'($urandom);
    for (int set_index = 0; set_index < 256; set_index++) begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 8; t++) begin
          send_op(s, 3'(ALLOC_SKIPPED + t % 2), make_line(base + 26'(t), 8'(set_index), 2'(s), 4'(t)));
        end
        send_op(s, RELEASE_DIRTY, make_line(base + 26'(4 + (set_index + s) % 4), 8'(set_index), 2'(s),
                                            4'((set_index + s) % 4)));
        send_op(s, ALLOC_FILLED, make_line(base + 26'd8, 8'(set_index), 2'(s), 4'd8));
        for (int t = 0; t < 9; t++) begin
          opcode = (t % 2 == 0) ? LOOKUP_FILL : LOOKUP_VICTIM;
          send_op(s, opcode, make_line(base + 26'(t), 8'(set_index), 2'(s), 4'(t)));
        end
      end
      while (chan_queue[0].size() > 40) begin
        @(posedge clk);
      end
    end
    wait_slices_idle(4'hF);
  endtask

  task automatic test_random();
    int s;
    dec_mode[0]   = DEC_RANDOM;
    dec_mode[1]   = DEC_RANDOM;
    dec_ready_pct = 80;
    sweep_sets();
    hot_setup(1 + $urandom_range(2), 5 + $urandom_range(2));
    gen_mode         = GEN_HOT;
    gen_slices       = 4'hF;
    gen_channels     = 4'hF;
    gen_gap_pct      = $urandom_range(60);
    gen_gap_max      = 1 + $urandom_range(4);
    gen_lookup_pct   = 30 + $urandom_range(30);
    gen_reserved_pct = $urandom_range(10);
    gen_hot_pct      = 70 + $urandom_range(30);
    dec_mode[0]      = DEC_RANDOM;
    dec_mode[1]      = DEC_RANDOM;
    for (int segment = 0; segment < 4; segment++) begin
      dec_ready_pct = 40 + $urandom_range(60);
      clk_cycles(1200);
      s = $urandom_range(3);
      quiet_slices(1 << s);
      if ($urandom_range(1)) begin
        setting_write(s + 1, REG_CONTROL, 8'(!enable[s]));
      end else begin
        setting_write(s + 1, REG_COMMAND, 8'h01);
      end
      open_slices(1 << s);
    end
    clk_cycles(800);
    drain();
    $display("INFO %0d lookups predicted to hit", predicted_hits);
    if (predicted_hits < 500) begin
      error("too few hits to exercise the directory");
    end
    check_registers(1'b0);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    errors          = 0;
    failed          = 1'b0;
    cycle           = 0;
    ring_edge       = 0;
    ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    gate_edges      = 0;
    gate_open       = 1'b0;
    ring_reset_edge = 0;
    for (int k = 0; k < 64; k++) begin
      in_taken[k] = 1'b0;
    end
    ring_id_next    = '0;
    ring_drive_id   = '0;
    tag_next        = '0;
    gen_mode        = GEN_OFF;
    gen_slices      = 4'hF;
    gen_channels    = 4'hF;
    gen_gap_pct     = 0;
    gen_gap_max     = 0;
    gen_lookup_pct  = 50;
    gen_reserved_pct = 0;
    gen_hot_pct     = 100;
    react_on        = 1'b0;
    accept_log      = 1'b0;
    dec_force       = 1'b0;
    dec_ready_pct   = 100;
    lat_on          = 1'b0;
    lat_count       = 0;
    lat_max         = 0;
    lat_min         = 0;
    in_reset        = 1'b0;
    first_ready_wait       = 1'b0;
    release_cycle          = 0;
    ready_delay            = 0;
    first_ready_transfers  = 0;
    accepted_at_ring_reset = 0;
    outstanding     = 0;
    accepted_count  = 0;
    decision_count  = 0;
    stall_count     = 0;
    accepted_total  = 0;
    predicted_parity   = 0;
    predicted_disabled = 0;
    predicted_hits     = 0;
    lost_total      = 0;
    react_cycle     = 0;
    react_blocked   = 1'b0;
    hot_set_count   = 1;
    hot_tag_count   = 1;
    hot_tag_base    = '0;
    for (int s = 0; s < 4; s++) begin
      slice_outstanding[s] = 0;
      slice_decided[s]     = 0;
      for (int k = 0; k < 4; k++) begin
        hot_set[s][k] = '0;
      end
    end
    ring_seen_reset_edge = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      chan_busy[ch]       = 1'b0;
      chan_idle[ch]       = 0;
      chan_wait_ready[ch] = 1'b1;
      chan_blocked[ch]    = 0;
      chan_last_blocked[ch] = 0;
      chan_last_accept[ch]  = 0;
      req_valid[ch]       = 1'b0;
      req_data[ch]        = '0;
    end
    for (int d = 0; d < 2; d++) begin
      dec_mode[d]    = DEC_READY;
      dec_ready[d]   = 1'b1;
      dec_stalled[d] = 1'b0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      out_valid[tag] = 1'b0;
      out_lost[tag]  = 1'b0;
      tag_busy[tag]  = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      ring_done[k] = 1'b0;
    end
    for (int k = 0; k < 64; k++) begin
      in_valid[k] = 1'b0;
      in_pos[k]   = -1;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    reset_all();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trace_on = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    test_mode  = 1'b0;
    #40.3;
    ring_rst_n = 1'b1;
    #7.1;
    rst_n = 1'b1;
    ring_resume();
    wait_ready_all();

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "stream":     test_stream();
      "races":      test_races();
      "ring_reset": test_ring_reset();
      "resets":     test_resets();
      "reset_edge": test_reset_edge();
      "stalls":     test_stalls();
      "parity":     test_parity();
      "reserved":   test_reserved();
      "cases":      test_cases();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (outstanding != 0) begin
      error($sformatf("%0d lookups without a decision at the end", outstanding));
    end
    if (errors != 0) begin
      fail($sformatf("%0d errors", errors));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
