// =============================================================================
// tse_top_tb.sv : self-checking testbench of the scoring block
// =============================================================================

`timescale 1ns / 1ps

module tse_top_tb;

  import tse_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string   test_name;
  int      seed;
  real     clock_period;
  real     ring_period;
  real     reset_ns;
  longint  watchdog_ns;
  bit      test_run;
  real     test_period;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.66667;
    if (!$value$plusargs("ring_ns=%f", ring_period))
      ring_period = 4.0;
    if (!$value$plusargs("test_ns=%f", test_period))
      test_period = 5.0;

    // Test mode: the bench's own clocks follow the test clock
    test_run = test_name == "testmode";
    if (test_run) begin
      clock_period = test_period;
      ring_period  = test_period;
    end
    reset_ns = 16.0 * ring_period;
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         ev_valid = 0;
  logic [7:0]   ev_instrument = '0;
  logic [15:0]  ev_tag = '0;
  logic [511:0] ev_features = '0;
  logic         sc_valid;
  logic [15:0]  sc_tag;
  logic [23:0]  sc_score;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         functional_clk;
  logic         functional_ring_clk;
  logic         test_clk;

  // Functional clocks stopped in test mode
  assign test_mode           = test_run;
  assign functional_clk      = test_mode ? 1'b0 : clk;
  assign functional_ring_clk = test_mode ? 1'b0 : ring_clk;
  assign test_clk            = test_mode ? ring_clk : 1'b0;

  tse_top dut (
    .clk            (functional_clk),
    .rst_n          (rst_n),
    .ring_clk       (functional_ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ev_valid       (ev_valid),
    .ev_instrument  (ev_instrument),
    .ev_tag         (ev_tag),
    .ev_features    (ev_features),
    .sc_valid       (sc_valid),
    .sc_tag         (sc_tag),
    .sc_score       (sc_score),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_clk0      (test_clk),
    .test_clk1      (test_clk),
    .test_clk2      (test_clk),
    .test_clk3      (test_clk),
    .test_clk4      (test_clk),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Edges are placed on an absolute time grid, so the 1 ps rounding of each
  // half period does not accumulate. In test mode both follow the test
  // clock, which rises at every multiple of its period.
  initial begin
    realtime next_edge;
    #0.1;
    next_edge = test_run ? test_period / 2.0 : 0.5;
    forever begin
      next_edge = next_edge + clock_period / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    realtime next_edge;
    #0.1;
    next_edge = test_run ? test_period / 2.0 : 1.37;
    forever begin
      next_edge = next_edge + ring_period / 2.0;
      #(next_edge - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ---------------------------------------------------------------------------
  // Failure reporting and watchdog
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL t=%0t ns cycle=%0d : %s", $time, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #1;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 2_000_000;
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Acceptance model
  // ---------------------------------------------------------------------------
  // Scoring and core states are uncertain while a switch crosses the
  // synchronizers; events issued then may be accepted or dropped.
  typedef enum int {OFF, ON, UNSURE} enable_state_t;
  typedef enum int {RUNNING, IN_RESET, SETTLING} core_state_t;

  typedef struct {
    logic [15:0] tag;
    logic [23:0] score;
    bit          known;
    bit          optional;
    longint      edge0;
    int          epoch;
  } pending_t;

  enable_state_t score_state = OFF;
  core_state_t   core_state  = IN_RESET;
  pending_t      pending[$];
  bit            checking = 0;
  int            epoch = 0;
  longint        last_accept = -100;
  longint        last_possible = -100;
  logic [15:0]   next_tag = 16'h0100;

  int sure_accepted = 0;
  int sure_overrun = 0;
  int sure_disabled = 0;
  int optional_total = 0;
  int optional_accepted = 0;
  int scores_seen = 0;
  int scores_checked = 0;
  int scores_unknown = 0;
  longint first_score_cycle = -1;
  longint last_score_cycle = -1;
  int measured_latency = -1;

  function automatic void clear_counter_model();
    sure_accepted     = 0;
    sure_overrun      = 0;
    sure_disabled     = 0;
    optional_total    = 0;
    optional_accepted = 0;
    epoch++;
  endfunction

  // ---------------------------------------------------------------------------
  // Event driver
  // ---------------------------------------------------------------------------
  task automatic issue(logic [511:0] features, logic [7:0] instrument);
    pending_t entry;
    longint   edge0;
    bit       known;
    edge0          = cycle + 1;
    ev_valid      = 1;
    ev_instrument = instrument;
    ev_tag        = next_tag;
    ev_features   = features;

    entry.tag      = next_tag;
    entry.score    = expected_score(features, instrument, known);
    entry.known    = known;
    entry.optional = 0;
    entry.edge0    = edge0;
    entry.epoch    = epoch;
    next_tag++;

    if (core_state == IN_RESET) begin
    end
    else if (core_state == SETTLING || score_state == UNSURE) begin
      if (edge0 - last_possible < 4 || edge0 - last_accept < 4)
        fail("bench spacing rule broken in an uncertain window");
      entry.optional = 1;
      optional_total++;
      last_possible = edge0;
      pending.push_back(entry);
    end
    else if (score_state == OFF)
      sure_disabled++;
    else if (edge0 - last_accept >= 4) begin
      if (edge0 - last_possible < 4)
        fail("bench spacing rule broken after an uncertain window");
      sure_accepted++;
      last_accept = edge0;
      pending.push_back(entry);
    end
    else
      sure_overrun++;

    @(posedge clk);
    @(negedge clk);
    ev_valid      = 0;
    ev_features   = features ^ {16{32'h5a5a_a5a5}};
    ev_instrument = ~instrument;
  endtask

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  // Instruments that carry a loaded model
  logic [7:0] instruments[$];

  function automatic logic [7:0] pick_instrument();
    return instruments[$urandom_range(instruments.size() - 1, 0)];
  endfunction

  bit traffic_stop = 0;
  bit traffic_running = 0;
  int traffic_min = 4;
  int traffic_max = 6;
  int traffic_missing = 8;

  task automatic traffic();
    traffic_running = 1;
    while (!traffic_stop) begin
      int spacing;
      spacing = $urandom_range(traffic_max, traffic_min);
      issue(random_features(traffic_missing), pick_instrument());
      idle(spacing - 1);
    end
    traffic_running = 0;
  endtask

  task automatic start_traffic(int min_spacing, int max_spacing);
    traffic_stop = 0;
    traffic_min  = min_spacing;
    traffic_max  = max_spacing;
    fork
      traffic();
    join_none
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(negedge clk);
    idle(LATENCY + 8);
  endtask

  // ---------------------------------------------------------------------------
  // Score checker
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (checking) begin
      if (sc_valid === 1'b1) begin
        while (pending.size() > 0 && pending[0].optional && pending[0].tag != sc_tag)
          void'(pending.pop_front());
        if (core_state == IN_RESET)
          fail("score output during core reset");
        if (pending.size() == 0)
          fail($sformatf("unexpected score tag %04x", sc_tag));
        else begin
          pending_t entry;
          entry = pending.pop_front();
          scores_seen++;
          if (entry.tag != sc_tag)
            fail($sformatf("score tag %04x, expected %04x", sc_tag, entry.tag));
          else begin
            if (entry.optional && entry.epoch == epoch)
              optional_accepted++;
            if (cycle - entry.edge0 != LATENCY)
              fail($sformatf("tag %04x latency %0d cycles, expected %0d", sc_tag, cycle - entry.edge0, LATENCY));
            if (measured_latency < 0)
              measured_latency = int'(cycle - entry.edge0);
            if (first_score_cycle < 0)
              first_score_cycle = cycle;
            last_score_cycle = cycle;
            if (!entry.known)
              scores_unknown++;
            else if (sc_score !== entry.score)
              fail($sformatf("tag %04x score %06x, expected %06x", sc_tag, sc_score, entry.score));
            else
              scores_checked++;
          end
        end
      end
      else if (sc_valid !== 1'b0 && core_state == RUNNING)
        fail("sc_valid unknown");
      while (pending.size() > 0 && cycle - pending[0].edge0 >= LATENCY) begin
        if (!pending[0].optional)
          fail($sformatf("no score for tag %04x", pending[0].tag));
        void'(pending.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring host
  // ---------------------------------------------------------------------------
  byte_queue_t empty_data;

  logic [7:0] receive_bytes[$];
  logic [7:0] receive_store[$];
  int         receive_lengths[$];
  longint     receive_first_cycle[$];
  bit         ring_listening = 0;

  always @(negedge ring_clk) begin
    if (ring_listening) begin
      if (ring_out_valid === 1'b1) begin
        if (receive_bytes.size() == 0)
          receive_first_cycle.push_back(ring_cycle);
        receive_bytes.push_back(ring_out_data);
      end
      else if (receive_bytes.size() > 0) begin
        receive_lengths.push_back(receive_bytes.size());
        foreach (receive_bytes[i])
          receive_store.push_back(receive_bytes[i]);
        receive_bytes.delete();
      end
    end
  end

  function automatic void flush_received();
    receive_bytes.delete();
    receive_store.delete();
    receive_lengths.delete();
    receive_first_cycle.delete();
  endfunction

  longint send_first_cycle = 0;

  // Bytes change after the falling edge; with immediate set the first byte
  // is driven at once, for an access in the first cycle after a reset.
  task automatic ring_send(byte_queue_t frame, bit immediate = 0);
    if (!immediate)
      @(negedge ring_clk);
    send_first_cycle = ring_cycle + 1;
    foreach (frame[i]) begin
      ring_in_valid = 1;
      ring_in_data  = frame[i];
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data  = 8'($urandom());
  endtask

  int receive_latency;

  task automatic ring_receive(output byte_queue_t reply, output bit received, input int timeout);
    int waited;
    waited = 0;
    reply.delete();
    while (receive_lengths.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    received = receive_lengths.size() > 0;
    if (received) begin
      int length;
      length = receive_lengths.pop_front();
      receive_latency = int'(receive_first_cycle.pop_front() - send_first_cycle);
      repeat (length)
        reply.push_back(receive_store.pop_front());
    end
  endtask

  int ring_timeout = 1024;

  task automatic transact(byte_queue_t frame, output byte_queue_t reply, output bit received);
    if (receive_lengths.size() > 0) begin
      fail($sformatf("%0d stray frames at the ring output", receive_lengths.size()));
      flush_received();
    end
    ring_send(frame);
    ring_receive(reply, received, ring_timeout);
    if (!received)
      fail($sformatf("no reply to frame %s", hex_frame(frame)));
  endtask

  // Reply has the request's bytes and the given status; data bytes of reads
  // are returned to the caller.
  task automatic exchange_body(byte_queue_t frame, logic [7:0] status, bit is_read, output byte_queue_t reply,
                               output bit ok);
    bit received;
    ok = 0;
    transact(frame, reply, received);
    if (!received)
      return;
    if (reply.size() != frame.size()) begin
      fail($sformatf("reply length %0d to frame %s", reply.size(), hex_frame(frame)));
      return;
    end
    for (int i = 0; i < 4; i++)
      if (reply[i] !== frame[i]) begin
        fail($sformatf("reply %s to frame %s changed byte %0d", hex_frame(reply), hex_frame(frame), i));
        return;
      end
    if (!is_read || status != done_bits(frame[0][3:0]))
      for (int i = 4; i < frame.size() - 1; i++)
        if (reply[i] !== frame[i]) begin
          fail($sformatf("reply %s to frame %s changed data", hex_frame(reply), hex_frame(frame)));
          return;
        end
    if (reply[reply.size() - 1] !== status) begin
      fail($sformatf("reply %s to frame %s: status %02x, expected %02x", hex_frame(reply), hex_frame(frame),
                     reply[reply.size() - 1], status));
      return;
    end
    ok = 1;
  endtask

  // One process carries every checked exchange, so that the many callers
  // below stay small when the simulator expands tasks at each call.
  byte_queue_t server_frame;
  byte_queue_t server_reply;
  logic [7:0]  server_status;
  bit          server_is_read;
  bit          server_ok;
  bit          server_request = 0;

  always begin
    wait (server_request);
    exchange_body(server_frame, server_status, server_is_read, server_reply, server_ok);
    server_request = 0;
  end

  task automatic exchange(byte_queue_t frame, logic [7:0] status, bit is_read, output byte_queue_t reply,
                          output bit ok);
    server_frame   = frame;
    server_status  = status;
    server_is_read = is_read;
    server_request = 1;
    wait (!server_request);
    reply = server_reply;
    ok    = server_ok;
  endtask

  // ---------------------------------------------------------------------------
  // Frame operations
  // ---------------------------------------------------------------------------
  task automatic write_words(logic [3:0] node, logic [3:0] target, logic [3:0] lane, int address,
                             word_queue_t words, logic [7:0] status);
    byte_queue_t frame;
    byte_queue_t reply;
    bit          ok;
    frame = make_frame(node, OP_WRITE, target, lane, 8'(address), words_to_bytes(words, word_bytes(target)));
    exchange(frame, status, 0, reply, ok);
    if (ok && status == done_bits(node))
      apply_write(node, target, lane, address, words);
  endtask

  task automatic read_words(logic [3:0] node, logic [3:0] target, logic [3:0] lane, int address, int count,
                            logic [7:0] status, output word_queue_t words, output bit ok);
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t data;
    repeat (count * word_bytes(target))
      data.push_back(8'h00);
    frame = make_frame(node, OP_READ, target, lane, 8'(address), data);
    exchange(frame, status, 1, reply, ok);
    if (ok)
      words = bytes_to_words(reply, 4, count, word_bytes(target));
  endtask

  // Read back and compare with the model
  task automatic check_words(logic [3:0] node, logic [3:0] target, logic [3:0] lane, int address, int count);
    word_queue_t words;
    bit          ok;
    read_words(node, target, lane, address, count, done_bits(node), words, ok);
    if (!ok)
      return;
    for (int i = 0; i < count; i++) begin
      logic [127:0] expected;
      bit           known;
      known = 1;
      if (node == 4'd0 && target == TARGET_WEIGHT) begin
        expected = weight_mem[lane][address + i];
        known    = weight_known[lane][address + i];
      end
      else if (node == 4'd0) begin
        expected = {64'd0, bias_mem[address + i]};
        known    = bias_known[address + i];
      end
      else
        expected = part_word(node - 1, lane, target, address + i, known);
      if (known && words[i] !== expected)
        fail($sformatf("node %0d target %0d lane %0d word %0d reads %0h, expected %0h", node, target, lane,
                       address + i, words[i], expected));
    end
  endtask

  task automatic read_registers(logic [3:0] node, int address, int count, output byte_queue_t values);
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t data;
    bit          ok;
    repeat (count)
      data.push_back(8'h00);
    frame = make_frame(node, OP_REG_READ, 4'd0, 4'd0, 8'(address), data);
    exchange(frame, done_bits(node), 1, reply, ok);
    values.delete();
    if (ok)
      for (int i = 0; i < count; i++)
        values.push_back(reply[4 + i]);
    else
      repeat (count)
        values.push_back(8'hxx);
  endtask

  task automatic write_register(logic [3:0] node, int address, logic [7:0] value, logic [7:0] status);
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t data;
    bit          ok;
    data.push_back(value);
    frame = make_frame(node, OP_REG_WRITE, 4'd0, 4'd0, 8'(address), data);
    exchange(frame, status, 0, reply, ok);
  endtask

  task automatic start_bist(logic [3:0] node, logic [7:0] status);
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t data;
    bit          ok;
    frame = make_frame(node, OP_BIST, 4'd0, 4'd0, 8'd0, data);
    exchange(frame, status, 0, reply, ok);
  endtask

  // Scoring switch: uncertain from the frame's start until its reply has
  // crossed into the core domain.
  task automatic set_scoring(bit enable, logic [7:0] status);
    score_state = UNSURE;
    write_register(4'd0, 0, {7'd0, enable}, status);
    idle(12);
    if (status == done_bits(4'd0))
      score_state = enable ? ON : OFF;
    else
      score_state = OFF;
  endtask

  task automatic check_drops(logic [3:0] node, int expected);
    byte_queue_t values;
    read_registers(node, node == 0 ? 16 : 0, 1, values);
    if (values[0] !== 8'(expected))
      fail($sformatf("node %0d frame drops %0d, expected %0d", node, values[0], expected));
  endtask

  function automatic int unsigned bytes_to_int(byte_queue_t values, int first);
    return {values[first + 3], values[first + 2], values[first + 1], values[first]};
  endfunction

  task automatic check_counters(string where);
    byte_queue_t values;
    int unsigned accepted;
    int unsigned overrun;
    int unsigned disabled;
    int          dropped;
    read_registers(4'd0, 4, 12, values);
    accepted = bytes_to_int(values, 0);
    overrun  = bytes_to_int(values, 4);
    disabled = bytes_to_int(values, 8);
    dropped  = optional_total - optional_accepted;
    if (accepted != sure_accepted + optional_accepted)
      fail($sformatf("%s: accepted counter %0d, expected %0d", where, accepted, sure_accepted + optional_accepted));
    if (overrun != sure_overrun)
      fail($sformatf("%s: overrun counter %0d, expected %0d", where, overrun, sure_overrun));
    if (disabled < sure_disabled || disabled > sure_disabled + dropped)
      fail($sformatf("%s: disabled counter %0d, expected %0d to %0d", where, disabled, sure_disabled,
                     sure_disabled + dropped));
    $display("counters at %s: accepted %0d overrun %0d disabled %0d", where, accepted, overrun, disabled);
  endtask

  // ---------------------------------------------------------------------------
  // Model loading
  // ---------------------------------------------------------------------------
  task automatic write_range(logic [3:0] node, logic [3:0] target, logic [3:0] lane, int first,
                             word_queue_t words);
    int per_frame;
    per_frame = 16 / word_bytes(target);
    for (int i = 0; i < words.size(); i += per_frame) begin
      word_queue_t chunk;
      for (int j = i; j < i + per_frame && j < words.size(); j++)
        chunk.push_back(words[j]);
      write_words(node, target, lane, first + i, chunk, done_bits(node));
    end
  endtask

  function automatic word_queue_t random_words(logic [3:0] target, int count);
    word_queue_t words;
    repeat (count)
      if (target <= 4'd5)
        words.push_back(random_node());
      else
        words.push_back(random_leaf());
    return words;
  endfunction

  // Each random word followed by its complement
  function automatic word_queue_t complement_pairs(logic [3:0] target, int count);
    word_queue_t words;
    repeat (count) begin
      logic [127:0] word;
      word = {$urandom(), $urandom(), $urandom(), $urandom()} & word_mask(target);
      words.push_back(word);
      words.push_back(~word & word_mask(target));
    end
    return words;
  endfunction

  task automatic load_instruments(int count);
    instruments.delete();
    for (int i = 0; i < count; i++) begin
      logic [7:0] code;
      code = 8'(i * 37 + 5);
      instruments.push_back(code);
      for (int m = 0; m < 4; m++)
        write_range(4'd0, TARGET_WEIGHT, 4'(m), code, '{random_weights()});
      write_range(4'd0, TARGET_BIAS, 4'd0, code, '{random_bias(i % 3)});
    end
  endtask

  // Node flops for every lane, then root words of its own in every lane, or
  // in one lane of each partition for the short load
  task automatic load_flops(bit every_lane);
    for (logic [3:0] k = 0; k < 3; k++)
      write_range(NODE_ALL, k, LANE_ALL, 0, random_words(k, 4 << k));
    for (int p = 0; p < PARTITIONS; p++)
      for (int l = 0; l < LANES; l++)
        if (every_lane || l == (p * 3 + 1) % LANES)
          write_range(4'(p + 1), 4'd0, 4'(l), 0, random_words(4'd0, 4));
  endtask

  // The SRAMs hold zeros from BIST, so a part of their words is enough to
  // leave the whole model known.
  task automatic load_srams();
    write_range(NODE_ALL, 4'd3, LANE_ALL, 0, random_words(4'd3, 32));
    write_range(NODE_ALL, 4'd4, LANE_ALL, 0, random_words(4'd4, 64));
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++)
        write_range(NODE_ALL, TARGET_LEAF, LANE_ALL, t * 64 + i * 16 + t * 4, random_words(TARGET_LEAF, 4));
  endtask

  // One write frame for each partition, sent back to back from the last
  // partition to the first. Each frame passes the partitions before its own
  // while they hold nothing, the four execute side by side, and the frames
  // return in the order sent.
  task automatic write_partitions(logic [3:0] target, logic [3:0] lane, int address,
                                  word_queue_t words[PARTITIONS]);
    byte_queue_t frames[PARTITIONS];
    if (receive_lengths.size() > 0) begin
      fail($sformatf("%0d stray frames at the ring output", receive_lengths.size()));
      flush_received();
    end
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      frames[p] = make_frame(4'(p + 1), OP_WRITE, target, lane, 8'(address),
                             words_to_bytes(words[p], word_bytes(target)));
      ring_send(frames[p]);
    end
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      byte_queue_t reply;
      bit          received;
      bit          same;
      ring_receive(reply, received, ring_timeout);
      same = received && reply.size() == frames[p].size() && reply[reply.size() - 1] === done_bits(4'(p + 1));
      for (int i = 0; same && i < reply.size() - 1; i++)
        same = reply[i] === frames[p][i];
      if (same)
        apply_write(4'(p + 1), target, lane, address, words[p]);
      else
        fail($sformatf("reply %s to frame %s", received ? hex_frame(reply) : "none", hex_frame(frames[p])));
    end
  endtask

  // Every node word and leaf of every lane of every partition, each its own
  // random word
  task automatic load_complete();
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k <= int'(TARGET_LEAF); k++) begin
        word_queue_t model[PARTITIONS];
        int          depth;
        int          per_frame;
        depth     = target_depth(4'(k));
        per_frame = 16 / word_bytes(4'(k));
        for (int p = 0; p < PARTITIONS; p++)
          model[p] = random_words(4'(k), depth);
        for (int i = 0; i < depth; i += per_frame) begin
          word_queue_t chunk[PARTITIONS];
          for (int p = 0; p < PARTITIONS; p++)
            for (int j = i; j < i + per_frame && j < depth; j++)
              chunk[p].push_back(model[p][j]);
          write_partitions(4'(k), 4'(l), i, chunk);
        end
      end
  endtask

  task automatic load_sram_sample();
    write_range(NODE_ALL, 4'd3, LANE_ALL, 0, random_words(4'd3, 15));
    for (int t = 0; t < 4; t++)
      write_range(NODE_ALL, TARGET_LEAF, LANE_ALL, t * 68, random_words(TARGET_LEAF, 4));
    for (int p = 0; p < PARTITIONS; p++)
      write_range(4'(p + 1), 4'd5, 4'(p + 1), 5 * p, random_words(4'd5, 5));
  endtask

  task automatic load_short(int instruments_used);
    run_bist_all();
    load_flops(0);
    load_sram_sample();
    load_instruments(instruments_used);
  endtask

  // Poll one node until its BIST is done, then check its fail bits
  task automatic wait_bist(int node);
    byte_queue_t values;
    int          polls;
    logic [39:0] fails;
    polls = 0;
    do begin
      idle(100);
      if (node == 0)
        read_registers(4'd0, 17, 1, values);
      else
        read_registers(4'(node), 1, 6, values);
      polls++;
    end while (polls < 40 && values[node == 0 ? 0 : 4][0] !== 1'b1);
    if (node == 0) begin
      if (values[0][0] !== 1'b1 || values[0][6] !== 1'b0)
        fail($sformatf("top BIST register %02x after the run", values[0]));
      else if (values[0][5:1] !== 5'd0)
        fail($sformatf("top BIST fail bits %b", values[0][5:1]));
      bist_top_clears();
    end
    else begin
      fails = {values[5], values[3], values[2], values[1], values[0]};
      if (values[4][1:0] !== 2'b01)
        fail($sformatf("BIST register of node %0d is %02x after the run", node, values[4]));
      else if (fails !== 32'd0)
        fail($sformatf("BIST of node %0d fail bits %h", node, fails));
      bist_partition_clears(node - 1);
    end
  endtask

  task automatic run_bist_all();
    for (int node = 0; node <= 4; node++)
      start_bist(4'(node), done_bits(4'(node)));
    for (int node = 0; node <= 4; node++)
      wait_bist(node);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic power_on();
    checking       = 0;
    ring_listening = 0;
    rst_n          = 0;
    ring_rst_n     = 0;
    score_state    = OFF;
    core_state     = IN_RESET;
    #(reset_ns + 3.1);
    rst_n      = 1;
    ring_rst_n = 1;
    core_state = SETTLING;
    repeat (8) @(negedge ring_clk);
    flush_received();
    ring_listening = 1;
    pending.delete();
    clear_counter_model();
    checking   = 1;
    core_state = RUNNING;
  endtask

  // Pending events become optional, because the reset may or may not catch them
  function automatic void release_pending();
    foreach (pending[i])
      pending[i].optional = 1;
  endfunction

  task automatic core_reset(realtime length);
    release_pending();
    core_state = SETTLING;
    rst_n      = 0;
    fork
      begin
        idle(12);
        if (!rst_n)
          core_state = IN_RESET;
      end
    join_none
    #(length);
    rst_n         = 1;
    core_state    = SETTLING;
    last_accept   = -100;
    last_possible = -100;
    clear_counter_model();
    fork
      begin
        idle(16);
        core_state = RUNNING;
      end
    join_none
  endtask

  // A ring reset clears the scoring enable, which reaches the core domain
  // through the reset and enable synchronizers.
  task automatic ring_reset(realtime length);
    if (score_state != OFF)
      score_state = UNSURE;
    ring_rst_n = 0;
    fork
      begin
        idle(48);
        score_state = OFF;
      end
    join_none
    #(length);
    ring_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int     events;
    longint first_issue;
    if (!$value$plusargs("events=%d", events))
      events = 1000;
    run_bist_all();
    load_flops(1);
    load_srams();
    load_instruments(6);
    check_words(4'd3, 4'd5, 4'd2, 120, 5);
    set_scoring(1, done_bits(4'd0));
    first_issue = cycle;
    full_rate_events(events, "workload end");
    if (scores_seen > 1)
      $display("FIGURE cycles_per_event %0.2f", real'(last_score_cycle - first_score_cycle) / real'(scores_seen - 1));
    $display("FIGURE latency_cycles %0d", measured_latency);
  endtask

  // The activity run of the peak power: the workload run with a complete
  // random model, each lane's own words in every node and leaf memory
  task automatic test_peak();
    int events;
    if (!$value$plusargs("events=%d", events))
      events = 1000;
    run_bist_all();
    load_complete();
    load_instruments(6);
    check_words(4'd3, 4'd5, 4'd2, 120, 5);
    check_words(4'd4, TARGET_LEAF, 4'd6, 252, 4);
    set_scoring(1, done_bits(4'd0));
    full_rate_events(events, "peak end");
  endtask

  // Events at full rate, one every 4 cycles, with random features of which
  // 8% are missing; every score and the counters are checked
  task automatic full_rate_events(int events, string where);
    repeat (events) begin
      issue(random_features(8), pick_instrument());
      idle(3);
    end
    idle(LATENCY + 8);
    check_counters(where);
    if (scores_seen != events)
      fail($sformatf("%0d scores for %0d events", scores_seen, events));
  endtask

  task automatic test_spacing();
    logic [511:0] features;
    load_short(4);
    set_scoring(1, done_bits(4'd0));
    repeat (400) begin
      issue(random_features(10), pick_instrument());
      idle($urandom_range(8, 1) - 1);
    end
    idle(LATENCY + 8);
    check_counters("random spacing");

    set_scoring(0, done_bits(4'd0));
    repeat (40) begin
      issue(random_features(10), pick_instrument());
      idle($urandom_range(5, 1) - 1);
    end
    idle(8);
    check_counters("scoring off");

    // Missing feature in every position, then all missing, at every instrument
    set_scoring(1, done_bits(4'd0));
    for (int i = 0; i < 33; i++) begin
      features = random_features(0);
      if (i < 32)
        features[16 * i +: 16] = MISSING;
      else
        features = {32{MISSING}};
      issue(features, instruments[i % instruments.size()]);
      idle(3);
    end
    foreach (instruments[i]) begin
      issue(random_features(30), instruments[i]);
      idle($urandom_range(4, 1) - 1);
    end
    idle(LATENCY + 8);
    check_counters("missing features");
  endtask

  task automatic test_model();
    word_queue_t words;
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t values;
    bit          ok;
    bit          received;

    // Single lane, every target, first and last words
    for (logic [3:0] k = 0; k < 7; k++) begin
      int depth;
      int count;
      int p;
      int l;
      p     = k % PARTITIONS;
      l     = (k * 5 + 1) % LANES;
      depth = target_depth(k);
      count = 16 / word_bytes(k);
      if (count > depth)
        count = depth;
      write_range(4'(p + 1), k, 4'(l), 0, random_words(k, count));
      write_range(4'(p + 1), k, 4'(l), depth - count, random_words(k, count));
      check_words(4'(p + 1), k, 4'(l), 0, count);
      check_words(4'(p + 1), k, 4'(l), depth - count, count);
    end

    // All lanes of one partition, all partitions, all partitions one lane
    write_range(4'd3, TARGET_LEAF, LANE_ALL, 100, random_words(TARGET_LEAF, 4));
    write_range(NODE_ALL, 4'd4, LANE_ALL, 30, random_words(4'd4, 5));
    write_range(NODE_ALL, 4'd5, 4'd2, 60, random_words(4'd5, 5));
    write_range(NODE_ALL, 4'd2, LANE_ALL, 11, random_words(4'd2, 5));
    for (int p = 0; p < PARTITIONS; p++)
      for (int l = 0; l < LANES; l++) begin
        if (l == p || l == LANES - 1 - p)
          check_words(4'(p + 1), TARGET_LEAF, 4'(l), 100, 4);
        if (l == (p + 1) % LANES)
          check_words(4'(p + 1), 4'd4, 4'(l), 30, 5);
        if (l == 2 || l == (p + 3) % LANES)
          check_words(4'(p + 1), 4'd5, 4'(l), 60, 5);
        if (l == (p + 4) % LANES)
          check_words(4'(p + 1), 4'd2, 4'(l), 11, 5);
      end

    // Top memories, one and all weight memories, bias words in pairs
    write_range(4'd0, TARGET_WEIGHT, 4'd2, 0, '{random_weights()});
    write_range(4'd0, TARGET_WEIGHT, LANE_ALL, 255, '{random_weights()});
    write_range(4'd0, TARGET_WEIGHT, 4'd1, 77, '{random_weights()});
    write_range(4'd0, TARGET_BIAS, 4'd0, 254, '{random_bias(0), random_bias(2)});
    write_range(4'd0, TARGET_BIAS, 4'd0, 0, '{random_bias(1), random_bias(0), random_bias(1)});
    for (int m = 0; m < 4; m++) begin
      check_words(4'd0, TARGET_WEIGHT, 4'(m), 0, 1);
      check_words(4'd0, TARGET_WEIGHT, 4'(m), 255, 1);
      check_words(4'd0, TARGET_WEIGHT, 4'(m), 77, 1);
    end
    check_words(4'd0, TARGET_BIAS, 4'd0, 254, 2);
    check_words(4'd0, TARGET_BIAS, 4'd0, 0, 2);
    check_words(4'd0, TARGET_BIAS, 4'd0, 2, 1);

    // Bad requests change nothing
    write_words(4'd2, 4'd3, 4'd1, 31, random_words(4'd3, 2), STATUS_BAD);
    write_words(4'd2, 4'd0, 4'd1, 2, random_words(4'd0, 3), STATUS_BAD);
    write_words(4'd2, 4'd2, 4'(LANES), 0, random_words(4'd2, 1), STATUS_BAD);
    write_words(4'd3, 4'd7, 4'd0, 0, random_words(4'd6, 1), STATUS_BAD);
    write_words(4'd3, TARGET_WEIGHT, 4'd0, 0, '{random_weights()}, STATUS_BAD);
    write_words(4'd0, 4'd3, 4'd0, 0, random_words(4'd3, 1), STATUS_BAD);
    write_words(4'd0, TARGET_BIAS, 4'd0, 255, '{random_bias(0), random_bias(0)}, STATUS_BAD);
    write_words(4'd0, TARGET_WEIGHT, 4'd4, 0, '{random_weights()}, STATUS_BAD);
    read_words(4'd2, TARGET_LEAF, LANE_ALL, 0, 1, STATUS_BAD, words, ok);
    read_words(4'd0, TARGET_WEIGHT, LANE_ALL, 0, 1, STATUS_BAD, words, ok);
    frame = make_frame(4'd4, OP_WRITE, 4'd6, 4'd0, 8'd0, '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66});
    exchange(frame, STATUS_BAD, 0, reply, ok);
    exchange(make_frame(4'd1, 4'd0, 4'd0, 4'd0, 8'd0, empty_data), STATUS_BAD, 0, reply, ok);
    exchange(make_frame(4'd0, 4'd6, 4'd0, 4'd0, 8'd0, empty_data), STATUS_BAD, 0, reply, ok);
    exchange(make_frame(4'd2, OP_REG_READ, 4'd0, 4'd0, 8'd6, '{8'h00, 8'h00, 8'h00}), STATUS_BAD, 1, reply, ok);
    exchange(make_frame(4'd2, OP_REG_WRITE, 4'd0, 4'd0, 8'd0, '{8'h00}), STATUS_BAD, 0, reply, ok);
    exchange(make_frame(4'd0, OP_REG_WRITE, 4'd0, 4'd0, 8'd1, '{8'h03}), STATUS_BAD, 0, reply, ok);
    exchange(make_frame(4'd0, OP_REG_READ, 4'd0, 4'd0, 8'd30, '{8'h00, 8'h00, 8'h00}), STATUS_BAD, 1, reply, ok);
    exchange(make_frame(NODE_ALL, OP_WRITE, 4'd1, 4'd0, 8'd0, empty_data), STATUS_BAD, 0, reply, ok);
    check_words(4'd2, 4'd3, 4'd1, 30, 2);
    check_words(4'd2, 4'd0, 4'd1, 0, 4);
    check_words(4'd4, TARGET_LEAF, 4'd0, 0, 2);
    check_words(4'd0, TARGET_BIAS, 4'd0, 254, 2);
    check_words(4'd0, TARGET_WEIGHT, 4'd0, 0, 1);

    // Reads at node 15 are bad requests and return the host's bytes
    read_words(NODE_ALL, 4'd4, 4'd2, 30, 5, STATUS_BAD, words, ok);
    exchange(make_frame(NODE_ALL, OP_REG_READ, 4'd0, 4'd0, 8'd0, '{8'h00, 8'h00}), STATUS_BAD, 1, reply, ok);

    // Every lane of every partition, with each bit read as 0 and as 1
    write_range(NODE_ALL, 4'd0, LANE_ALL, 0, complement_pairs(4'd0, 2));
    write_range(NODE_ALL, 4'd5, LANE_ALL, 62, complement_pairs(4'd5, 2));
    write_range(NODE_ALL, TARGET_LEAF, LANE_ALL, 120, complement_pairs(TARGET_LEAF, 1));
    for (int p = 0; p < PARTITIONS; p++)
      for (int l = 0; l < LANES; l++) begin
        check_words(4'(p + 1), 4'd0, 4'(l), 0, 4);
        check_words(4'(p + 1), 4'd5, 4'(l), 62, 4);
        check_words(4'(p + 1), TARGET_LEAF, 4'(l), 120, 2);
      end

    // A frame for no node passes unchanged
    frame = make_frame(4'd9, OP_WRITE, 4'd1, 4'd0, 8'd0, '{8'h12, 8'h34, 8'h56});
    exchange(frame, 8'h00, 0, reply, ok);
    if (ok && receive_latency != 10)
      fail($sformatf("frame for no node took %0d ring cycles", receive_latency));

    // Frames dropped: too long, cut short, and meeting a node that holds one
    frame = make_frame(4'd2, OP_WRITE, TARGET_LEAF, 4'd0, 8'd0,
                       words_to_bytes('{random_leaf(), random_leaf(), random_leaf(), random_leaf(), random_leaf()}, 4));
    ring_send(frame);
    frame = make_frame(4'd0, OP_WRITE, TARGET_BIAS, 4'd0, 8'd8, words_to_bytes('{random_bias(0)}, 8));
    frame = frame[0:frame.size() - 3];
    ring_send(frame);
    frame = make_frame(4'd3, OP_WRITE, TARGET_LEAF, 4'd0, 8'd0, words_to_bytes('{random_leaf()}, 4));
    frame = frame[0:5];
    ring_send(frame);
    ring_receive(reply, received, 200);
    if (received)
      fail($sformatf("dropped frame returned as %s", hex_frame(reply)));
    check_words(4'd2, TARGET_LEAF, 4'd0, 0, 4);
    check_words(4'd0, TARGET_BIAS, 4'd0, 8, 2);
    check_drops(4'd0, 1);
    check_drops(4'd2, 1);
    check_drops(4'd3, 1);

    // The second and third frames run into node 3 while it holds the first
    words = random_words(4'd4, 5);
    frame = make_frame(4'd3, OP_WRITE, 4'd4, 4'd2, 8'd40, words_to_bytes(words, 3));
    ring_send(frame);
    ring_send(make_frame(4'd1, OP_REG_READ, 4'd0, 4'd0, 8'd0, '{8'h00}));
    ring_send(make_frame(4'd0, OP_REG_READ, 4'd0, 4'd0, 8'd16, '{8'h00}));
    ring_receive(reply, received, ring_timeout);
    if (!received || reply.size() != frame.size() || reply[reply.size() - 1] !== done_bits(4'd3))
      fail($sformatf("held frame came back as %s", hex_frame(reply)));
    else
      apply_write(4'd3, 4'd4, 4'd2, 40, words);
    ring_receive(reply, received, 200);
    if (received)
      fail($sformatf("frame sent behind a held frame returned as %s", hex_frame(reply)));
    check_drops(4'd3, 3);
    check_drops(4'd1, 0);
    check_words(4'd3, 4'd4, 4'd2, 40, 5);

    words = '{random_weights()};
    frame = make_frame(4'd0, OP_WRITE, TARGET_WEIGHT, 4'd3, 8'd200, words_to_bytes(words, 16));
    ring_send(frame);
    ring_send(make_frame(4'd4, OP_REG_READ, 4'd0, 4'd0, 8'd0, '{8'h00}));
    ring_receive(reply, received, ring_timeout);
    if (!received || reply.size() != frame.size() || reply[reply.size() - 1] !== done_bits(4'd0))
      fail($sformatf("held top frame came back as %s", hex_frame(reply)));
    else
      apply_write(4'd0, TARGET_WEIGHT, 4'd3, 200, words);
    ring_receive(reply, received, 200);
    if (received)
      fail($sformatf("frame sent behind a held top frame returned as %s", hex_frame(reply)));
    check_drops(4'd0, 2);
    check_drops(4'd4, 0);
    check_words(4'd0, TARGET_WEIGHT, 4'd3, 200, 1);

    // Refused while scoring, served again after
    instruments.delete();
    instruments.push_back(8'd0);
    set_scoring(1, done_bits(4'd0));
    write_words(4'd1, TARGET_LEAF, 4'd0, 100, random_words(TARGET_LEAF, 2), STATUS_REFUSED);
    write_words(NODE_ALL, 4'd0, LANE_ALL, 0, random_words(4'd0, 1), STATUS_REFUSED);
    write_words(4'd0, TARGET_WEIGHT, 4'd0, 0, '{random_weights()}, STATUS_REFUSED);
    read_words(4'd2, 4'd3, 4'd1, 30, 2, STATUS_REFUSED, words, ok);
    read_registers(4'd0, 0, 2, values);
    if (values[0][0] !== 1'b1)
      fail("control register does not show scoring enabled");
    set_scoring(0, done_bits(4'd0));
    check_words(4'd1, TARGET_LEAF, 4'd0, 100, 2);
    for (int p = 0; p < PARTITIONS; p++)
      check_words(4'(p + 1), 4'd0, 4'd0, 0, 4);
    check_words(4'd0, TARGET_WEIGHT, 4'd0, 0, 1);

    check_vectors();

    // BIST start ignores its length and returns its data bytes unchanged;
    // checked last, because the run it starts refuses every later access
    exchange(make_frame(4'd2, OP_BIST, 4'd0, 4'd0, 8'd0, '{8'h5a}), done_bits(4'd2), 0, reply, ok);
    exchange(make_frame(4'd0, OP_BIST, 4'd0, 4'd0, 8'd0, '{8'ha5}), done_bits(4'd0), 0, reply, ok);
    idle(40);
    read_registers(4'd2, 5, 1, values);
    if (values[0][1] !== 1'b1)
      fail($sformatf("node 2 BIST register %02x after a BIST start with data", values[0]));
    read_registers(4'd0, 17, 1, values);
    if (values[0][6] !== 1'b1)
      fail($sformatf("top BIST register %02x after a BIST start with data", values[0]));
  endtask

  task automatic test_bist();
    byte_queue_t values;
    word_queue_t words;
    bit          ok;

    load_flops(0);
    write_range(NODE_ALL, TARGET_LEAF, LANE_ALL, 20, random_words(TARGET_LEAF, 4));
    write_range(4'd0, TARGET_BIAS, 4'd0, 20, '{random_bias(0), random_bias(0)});

    // BIST start refused while scoring
    instruments.delete();
    instruments.push_back(8'd20);
    set_scoring(1, done_bits(4'd0));
    start_bist(4'd2, STATUS_REFUSED);
    start_bist(4'd0, STATUS_REFUSED);
    set_scoring(0, done_bits(4'd0));

    // Refusals while a run is going
    start_bist(4'd2, done_bits(4'd2));
    read_registers(4'd2, 5, 1, values);
    if (values[0][1] !== 1'b1 || values[0][0] !== 1'b0)
      fail($sformatf("node 2 BIST state %02x while running", values[0]));
    read_registers(4'd0, 1, 1, values);
    if (values[0][0] !== 1'b1)
      fail($sformatf("top status %02x while a partition runs BIST", values[0]));
    write_words(4'd2, TARGET_LEAF, 4'd1, 8, random_words(TARGET_LEAF, 1), STATUS_REFUSED);
    start_bist(4'd2, STATUS_REFUSED);
    set_scoring(1, STATUS_REFUSED);
    read_registers(4'd0, 0, 1, values);
    if (values[0][0] !== 1'b0)
      fail("scoring enabled during BIST");

    // A core reset aborts the run and clears its results
    core_reset(reset_ns);
    idle(40);
    read_registers(4'd2, 5, 1, values);
    if (values[0][1:0] !== 2'b00)
      fail($sformatf("node 2 BIST state %02x after a core reset", values[0]));
    for (int l = 0; l < LANES; l++) begin
      for (int k = 3; k < 6; k++)
        for (int a = 0; a < (4 << k); a++)
          node_known[1][l][k][a] = 0;
      for (int a = 0; a < 256; a++)
        leaf_known[1][l][a] = 0;
    end

    // Second start refused, then full runs at every node
    start_bist(4'd0, done_bits(4'd0));
    start_bist(4'd0, STATUS_REFUSED);
    write_words(4'd0, TARGET_BIAS, 4'd0, 20, '{random_bias(0)}, STATUS_REFUSED);
    read_registers(4'd0, 1, 1, values);
    if (values[0][1] !== 1'b1)
      fail($sformatf("top status %02x while the top runs BIST", values[0]));
    read_registers(4'd0, 17, 1, values);
    if (values[0][6] !== 1'b1 || values[0][0] !== 1'b0)
      fail($sformatf("top BIST register %02x while running", values[0]));
    wait_bist(0);
    run_bist_all();

    // Memories read zero, node flops keep their words
    for (int p = 0; p < PARTITIONS; p++) begin
      check_words(4'(p + 1), 4'(p + 3), 4'(p), 29, 3);
      check_words(4'(p + 1), 4'd5, 4'(p + 2), p == 0 ? 0 : 123, 5);
      check_words(4'(p + 1), TARGET_LEAF, 4'(p), 20, 4);
      check_words(4'(p + 1), 4'(p % 3), 4'(LANES - 1 - p), 0, 4);
    end
    for (int m = 0; m < 4; m++)
      check_words(4'd0, TARGET_WEIGHT, 4'(m), 20 + m, 1);
    check_words(4'd0, TARGET_BIAS, 4'd0, 20, 2);

    // Reload and score
    load_sram_sample();
    load_instruments(6);
    set_scoring(1, done_bits(4'd0));
    repeat (100) begin
      issue(random_features(8), pick_instrument());
      idle($urandom_range(5, 4) - 1);
    end
    idle(LATENCY + 8);
    check_counters("after BIST");
    if (scores_unknown != 0)
      fail($sformatf("%0d scores unknown to the model after the reload", scores_unknown));
  endtask

  task automatic test_switch();
    byte_queue_t values;
    load_short(3);
    set_scoring(1, done_bits(4'd0));
    start_traffic(4, 6);
    for (int round = 0; round < 2; round++) begin
      idle($urandom_range(200, 60));
      set_scoring(0, done_bits(4'd0));
      write_words(4'(round % 4 + 1), TARGET_LEAF, LANE_ALL, 64 * (round % 4) + round, random_words(TARGET_LEAF, 3),
                  done_bits(4'(round % 4 + 1)));
      write_words(4'd0, TARGET_BIAS, 4'd0, instruments[round], '{random_bias(round % 3)}, done_bits(4'd0));
      idle($urandom_range(100, 20));
      set_scoring(1, done_bits(4'd0));
      write_words(4'(round % 4 + 1), 4'd2, LANE_ALL, 0, random_words(4'd2, 2), STATUS_REFUSED);
    end
    stop_traffic();
    check_counters("switching");

    // Enabling refused while a partition or the top runs BIST
    set_scoring(0, done_bits(4'd0));
    start_traffic(4, 7);
    start_bist(4'd4, done_bits(4'd4));
    set_scoring(1, STATUS_REFUSED);
    read_registers(4'd0, 0, 1, values);
    if (values[0][0] !== 1'b0)
      fail("scoring enabled while node 4 runs BIST");
    stop_traffic();
    wait_bist(4);
    start_bist(4'd0, done_bits(4'd0));
    set_scoring(1, STATUS_REFUSED);
    wait_bist(0);
    load_sram_sample();
    load_instruments(4);
    set_scoring(1, done_bits(4'd0));
    start_traffic(4, 5);
    idle(300);
    stop_traffic();
    check_counters("after BIST refusals");
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-transfer
  // ---------------------------------------------------------------------------
  // The model write is sent, and the reset begins after the given number of
  // ring cycles. Each word must then read back as its old or its new value.
  task automatic write_under_reset(bit core, bit ring, int delay, bit close);
    word_queue_t old_words;
    word_queue_t new_words;
    word_queue_t seen;
    byte_queue_t frame;
    byte_queue_t reply;
    bit          received;
    bit          ok;
    logic [3:0]  node;
    logic [3:0]  target;
    int          lane;
    int          address;

    node    = 4'($urandom_range(4, 0));
    target  = node == 0 ? TARGET_WEIGHT : 4'($urandom_range(6, 0));
    lane    = node == 0 ? $urandom_range(3, 0) : $urandom_range(LANES - 1, 0);
    address = $urandom_range(target_depth(target) - 16 / word_bytes(target), 0);
    if (target_depth(target) < 16 / word_bytes(target))
      address = 0;
    for (int i = 0; i < 16 / word_bytes(target) && address + i < target_depth(target); i++)
      new_words.push_back(target == TARGET_WEIGHT ? random_weights() : random_words(target, 1)[0]);
    read_words(node, target, 4'(lane), address, new_words.size(), done_bits(node), old_words, ok);

    frame = make_frame(node, OP_WRITE, target, 4'(lane), 8'(address), words_to_bytes(new_words, word_bytes(target)));
    fork
      ring_send(frame);
      begin
        repeat (delay) @(negedge ring_clk);
        #($urandom_range(3900, 0) / 1000.0);
        if (core) begin
          if (close) begin
            core_reset(reset_ns);
            #1.0;
            ring_reset(reset_ns);
          end
          else begin
            fork
              core_reset(reset_ns);
              if (ring)
                ring_reset(reset_ns);
            join
          end
        end
        else
          ring_reset(reset_ns);
      end
    join
    ring_receive(reply, received, ring ? 60 : ring_timeout);
    if (received && !ring && reply[reply.size() - 1] !== done_bits(node) &&
        reply[reply.size() - 1] !== STATUS_RESET)
      fail($sformatf("write under core reset returned status %02x", reply[reply.size() - 1]));
    if (!received && !ring)
      fail("write frame lost under a core reset");
    repeat (30) @(negedge ring_clk);
    flush_received();
    score_state = OFF;

    read_words(node, target, 4'(lane), address, new_words.size(), done_bits(node), seen, ok);
    if (!ok)
      return;
    foreach (seen[i]) begin
      if (seen[i] !== new_words[i] && (ok && seen[i] !== old_words[i]))
        fail($sformatf("node %0d target %0d word %0d is %0h after reset, neither old %0h nor new %0h", node,
                       target, address + i, seen[i], old_words[i], new_words[i]));
      if (received && !ring && reply[reply.size() - 1] == done_bits(node) && seen[i] !== new_words[i])
        fail($sformatf("node %0d word %0d not written although the frame reports done", node, address + i));
      if (node == 0)
        apply_write(node, target, 4'(lane), address + i, '{seen[i]});
      else
        store_part_word(node - 1, lane, target, address + i, seen[i], 1);
    end
  endtask

  // Node 0 picks a partition at random
  task automatic read_under_reset(bit core, bit ring, int delay, int chosen_node = 0);
    word_queue_t expected;
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t data;
    bit          received;
    bit          ok;
    logic [3:0]  node;
    logic [3:0]  target;
    int          lane;
    int          count;

    node   = chosen_node == 0 ? 4'($urandom_range(4, 1)) : 4'(chosen_node);
    target = TARGET_LEAF;
    lane   = $urandom_range(LANES - 1, 0);
    count  = 4;
    read_words(node, target, 4'(lane), 68, count, done_bits(node), expected, ok);
    repeat (count * 4)
      data.push_back(8'h00);
    frame = make_frame(node, OP_READ, target, 4'(lane), 8'd68, data);
    fork
      ring_send(frame);
      begin
        repeat (delay) @(negedge ring_clk);
        #($urandom_range(3900, 0) / 1000.0);
        fork
          if (core)
            core_reset(reset_ns);
          if (ring)
            ring_reset(reset_ns);
        join
      end
    join
    ring_receive(reply, received, ring ? 60 : ring_timeout);
    if (!received && !ring)
      fail("read frame lost under a core reset");
    if (received && !ring && reply.size() == frame.size()) begin
      if (reply[reply.size() - 1] == done_bits(node)) begin
        word_queue_t seen;
        seen = bytes_to_words(reply, 4, count, 4);
        for (int i = 0; i < count; i++)
          if (seen[i] !== expected[i])
            fail($sformatf("read under core reset returned %s, word %0d was %0h", hex_frame(reply), i,
                           expected[i]));
      end
      else if (reply[reply.size() - 1] !== STATUS_RESET)
        fail($sformatf("read under core reset returned status %02x", reply[reply.size() - 1]));
    end
    repeat (30) @(negedge ring_clk);
    flush_received();
    score_state = OFF;
  endtask

  // Frame in the first ring cycle after the reset ends. After a ring reset
  // its first byte meets the top's ring logic still in reset, so the whole
  // frame is ignored.
  task automatic frame_after_reset(bit core, bit ring);
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t values;
    bit          received;
    bit          ok;
    word_queue_t words;
    words = random_words(4'd1, 5);
    frame = make_frame(4'd2, OP_WRITE, 4'd1, 4'd3, 8'd2, words_to_bytes(words, 3));
    fork
      if (core)
        core_reset(reset_ns);
      if (ring)
        ring_reset(reset_ns);
    join
    if (!ring) begin
      exchange(frame, done_bits(4'd2), 0, reply, ok);
      if (ok)
        apply_write(4'd2, 4'd1, 4'd3, 2, words);
    end
    else begin
      ring_send(frame, 1);
      ring_receive(reply, received, 200);
      if (received)
        fail($sformatf("frame sent as a ring reset ended returned as %s", hex_frame(reply)));
      check_drops(4'd0, 0);
      check_drops(4'd2, 0);
    end
    check_words(4'd2, 4'd1, 4'd3, 0, 4);
    check_words(4'd2, 4'd1, 4'd3, 4, 4);
  endtask

  // Events around the end of a core reset. The pin rises just after a
  // falling clock edge, so the next rising edge is edge 1. Events at edges 1
  // and 2 are ignored and not counted, one at edge 3 may be taken, and from
  // edge 4 on events are taken as usual. Bit n of the pattern puts an event
  // at edge n.
  task automatic event_after_reset(int pattern);
    release_pending();
    core_state = SETTLING;
    @(negedge clk);
    rst_n = 0;
    idle(12);
    core_state = IN_RESET;
    idle(100);
    #0.1;
    rst_n         = 1;
    last_accept   = -100;
    last_possible = -100;
    clear_counter_model();
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      if (edge_number <= 2)
        core_state = IN_RESET;
      else if (edge_number == 3)
        core_state = SETTLING;
      else
        core_state = RUNNING;
      if (pattern[edge_number])
        issue(random_features(5), pick_instrument());
      else
        idle(1);
    end
    idle(LATENCY + 8);
  endtask

  // Register reads during a core reset, with scoring on. Ring-domain bytes
  // are served and core-domain bytes read 0, although each answer register
  // still holds the word read just before.
  task automatic registers_during_reset();
    byte_queue_t drops;
    byte_queue_t part_drops;
    byte_queue_t frame;
    byte_queue_t reply;
    byte_queue_t data;
    bit          received;
    word_queue_t words;
    bit          ok;
    int          node;
    int          first;
    read_registers(4'd0, 16, 1, drops);
    read_registers(4'd2, 0, 1, part_drops);
    read_words(4'd0, TARGET_WEIGHT, 4'd1, instruments[0], 1, done_bits(4'd0), words, ok);
    check_words(4'd2, TARGET_LEAF, 4'd0, 68, 1);
    set_scoring(1, done_bits(4'd0));
    // Top bytes 0 to 15 and 16 to 17, then partition bytes 0 to 6. The top
    // status byte is left out, because its busy bits during a core reset
    // are not given.
    fork
      core_reset(reset_ns * 16);
      for (int step = 0; step < 3; step++) begin
        node  = step < 2 ? 0 : 2;
        first = step == 1 ? 16 : 0;
        data.delete();
        repeat (step == 0 ? 16 : step == 1 ? 2 : 7)
          data.push_back(8'hff);
        idle(4);
        frame = make_frame(4'(node), OP_REG_READ, 4'd0, 4'd0, 8'(first), data);
        transact(frame, reply, received);
        if (received) begin
          if (reply.size() != frame.size() || reply[reply.size() - 1] !== STATUS_RESET)
            fail($sformatf("register read of node %0d during a core reset returned %s", node, hex_frame(reply)));
          for (int i = 0; i + 5 < reply.size(); i++) begin
            logic [7:0] expected;
            expected = 8'h00;
            if (node == 0 && first + i == 0)
              expected = 8'h01;
            else if (node == 0 && first + i == 16)
              expected = drops[0];
            else if (node == 2 && i == 0)
              expected = part_drops[0];
            if (!(node == 0 && first + i == 1) && reply[4 + i] !== expected)
              fail($sformatf("node %0d register %0d reads %02x during a core reset", node, first + i, reply[4 + i]));
          end
        end
      end
    join
  endtask

  // A one-word write is sent while the core reset is held, and the reset is
  // released the given number of core cycles after the frame starts. The
  // frame returns done with the word written, or with bit 7 and nothing
  // written, because a request taken during the reset is never executed.
  task automatic release_probe(logic [3:0] node, int release_cycles, output bit in_reset);
    byte_queue_t frame;
    byte_queue_t reply;
    word_queue_t words;
    bit          received;
    logic [3:0]  target;
    logic [3:0]  lane;
    target   = node == 0 ? TARGET_BIAS : TARGET_LEAF;
    lane     = node == 0 ? 4'd0 : 4'(node + 1);
    words    = node == 0 ? '{random_bias(0)} : random_words(TARGET_LEAF, 1);
    frame    = make_frame(node, OP_WRITE, target, lane, 8'd250, words_to_bytes(words, word_bytes(target)));
    in_reset = 0;
    fork
      core_reset(reset_ns + release_cycles * clock_period);
      begin
        #(reset_ns);
        transact(frame, reply, received);
      end
    join
    if (received && reply.size() == frame.size() && reply[reply.size() - 1] === done_bits(node))
      apply_write(node, target, lane, 250, words);
    else if (received && reply.size() == frame.size() && reply[reply.size() - 1] === STATUS_RESET)
      in_reset = 1;
    else
      fail($sformatf("write as a core reset ends returned %s", hex_frame(reply)));
    idle(20);
    check_words(node, target, lane, 250, 1);
  endtask

  // Binary search for the first release that answers in reset, where the
  // request meets the last reset cycle
  task automatic release_sweep(logic [3:0] node);
    int low;
    int high;
    bit in_reset;
    low  = 0;
    high = 320;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      release_probe(node, middle, in_reset);
      if (in_reset)
        high = middle;
      else
        low = middle;
    end
    if (high == 320)
      fail($sformatf("no release answered in reset at node %0d", node));
  endtask

  task automatic reset_setup();
    load_short(3);
  endtask

  task automatic traffic_with_reset(bit core, bit ring);
    set_scoring(1, done_bits(4'd0));
    start_traffic(4, 6);
    idle($urandom_range(120, 40));
    fork
      if (core)
        core_reset(reset_ns);
      if (ring)
        ring_reset(reset_ns);
    join
    idle($urandom_range(80, 30));
    stop_traffic();
    idle(60);
    score_state = ring ? OFF : score_state;
    check_counters("traffic with reset");
  endtask

  task automatic test_reset_core();
    reset_setup();
    for (int i = 0; i < 2; i++)
      traffic_with_reset(1, 0);

    // Events in the first cycles after the reset, with scoring on and off
    set_scoring(1, done_bits(4'd0));
    event_after_reset('b1_0001_0110);
    check_counters("events at edges 1, 2, 4 and 8");
    event_after_reset('b1000_1000);
    check_counters("events at edges 3 and 7");
    set_scoring(0, done_bits(4'd0));
    event_after_reset('b1_0001_0110);
    check_counters("events at edges 1, 2, 4 and 8, scoring off");
    registers_during_reset();
    set_scoring(0, done_bits(4'd0));
    for (int node = 0; node <= 4; node++)
      release_sweep(4'(node));

    for (int delay = 10; delay < 40; delay += 3) begin
      write_under_reset(1, 0, delay, 0);
      read_under_reset(1, 0, delay + 30, delay % 4 + 1);
    end
    frame_after_reset(1, 0);
  endtask

  task automatic test_reset_ring();
    byte_queue_t values;
    reset_setup();
    for (int i = 0; i < 2; i++)
      traffic_with_reset(0, 1);
    for (int delay = 10; delay < 40; delay += 4) begin
      write_under_reset(0, 1, delay, 0);
      read_under_reset(0, 1, delay + 1);
    end
    frame_after_reset(0, 1);
    read_registers(4'd0, 0, 1, values);
    if (values[0][0] !== 1'b0)
      fail("scoring still enabled after a ring reset");
  endtask

  task automatic test_reset_both();
    reset_setup();
    traffic_with_reset(1, 1);
    for (int delay = 10; delay < 40; delay += 4)
      write_under_reset(1, 1, delay, delay % 8 == 2);
    for (int delay = 12; delay < 36; delay += 8)
      read_under_reset(1, 1, delay);
    frame_after_reset(1, 1);
    set_scoring(1, done_bits(4'd0));
    start_traffic(4, 8);
    idle(200);
    stop_traffic();
    check_counters("after resets");
  endtask

  // ---------------------------------------------------------------------------
  // Reference vectors
  // ---------------------------------------------------------------------------
  // The vector file, where present, holds a model image and scored events
  // from the reference model. Its image replaces the bench's, so this check
  // runs last, and it compares the two models without the design.
  // Capture mode with the functional clocks stopped. Every register runs on
  // the test clocks, so a node whose clock select picked its functional
  // clock returns no frame.
  task automatic test_testmode();
    byte_queue_t frame;
    byte_queue_t reply;
    bit          ok;
    logic [7:0]  code;
    int          events;

    // Register reads at every node. Both domains of a node share one clock
    // here, so a one-byte read takes a fixed 29 ring cycles around the ring,
    // and a clock inverted at any node changes it.
    for (int node = 0; node <= PARTITIONS; node++) begin
      check_drops(4'(node), 0);
      if (receive_latency != 29)
        fail($sformatf("register read at node %0d took %0d ring cycles, expected 29", node, receive_latency));
    end
    check_counters("test mode start");

    frame = make_frame(4'd9, OP_WRITE, 4'd1, 4'd0, 8'd0, '{8'h12, 8'h34, 8'h56});
    exchange(frame, 8'h00, 0, reply, ok);
    if (ok && receive_latency != 10)
      fail($sformatf("frame for no node took %0d ring cycles", receive_latency));

    // Write and read-back at every partition
    for (int p = 0; p < PARTITIONS; p++) begin
      write_range(4'(p + 1), TARGET_LEAF, 4'(p + 2), 40 * p + 3, random_words(TARGET_LEAF, 2));
      write_range(4'(p + 1), 4'(p + 2), 4'(p), 3 * p + 1, random_words(4'(p + 2), 1));
      check_words(4'(p + 1), TARGET_LEAF, 4'(p + 2), 40 * p + 3, 2);
      check_words(4'(p + 1), 4'(p + 2), 4'(p), 3 * p + 1, 1);
    end

    // Weights and bias of one instrument
    code = 8'h2c;
    instruments.delete();
    instruments.push_back(code);
    for (int m = 0; m < 4; m++) begin
      write_range(4'd0, TARGET_WEIGHT, 4'(m), code, '{random_weights()});
      check_words(4'd0, TARGET_WEIGHT, 4'(m), code, 1);
    end
    write_range(4'd0, TARGET_BIAS, 4'd0, code, '{random_bias(1)});
    check_words(4'd0, TARGET_BIAS, 4'd0, code, 1);

    // With every feature missing each tree follows its default directions,
    // so only the words on those paths need to be known.
    for (int t = 0; t < 4; t++) begin
      int index;
      index = 0;
      for (int k = 0; k < LEVELS; k++) begin
        logic [127:0] word;
        word = random_node();
        write_range(NODE_ALL, 4'(k), LANE_ALL, (t << k) | index, '{word});
        index = (index << 1) | int'(word[21]);
      end
      write_range(NODE_ALL, TARGET_LEAF, LANE_ALL, t * 64 + index, random_words(TARGET_LEAF, 1));
    end

    // Events
    set_scoring(1, done_bits(4'd0));
    events = 6;
    repeat (events) begin
      issue({32{MISSING}}, code);
      idle($urandom_range(5, 3));
    end
    idle(LATENCY + 8);
    if (scores_checked != events)
      fail($sformatf("%0d scores checked for %0d events", scores_checked, events));
    check_counters("test mode end");
  endtask

  task automatic check_vectors();
    int           file;
    int           events;
    int           mismatches;
    string        line;
    logic [511:0] features;
    logic [127:0] word;
    logic [23:0]  score;
    logic [23:0]  expected;
    int           p;
    int           l;
    int           k;
    int           a;
    int           instrument;
    int           tag;
    bit           known;
    file = $fopen("tests/cases/vectors.hex", "r");
    if (file == 0) begin
      $display("no reference vectors, comparison skipped");
      return;
    end
    forget_all();
    events     = 0;
    mismatches = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      case (line.substr(0, 0))
        "N": begin
          if ($sscanf(line, "N %h %h %h %h %h", p, l, k, a, word) == 5 && l < LANES)
            store_part_word(p, l, 4'(k), a, word, 1);
        end
        "L": begin
          if ($sscanf(line, "L %h %h %h %h", p, l, a, word) == 4 && l < LANES)
            store_part_word(p, l, TARGET_LEAF, a, word, 1);
        end
        "W": begin
          if ($sscanf(line, "W %h %h %h", p, a, word) == 3) begin
            weight_mem[p][a]   = word;
            weight_known[p][a] = 1;
          end
        end
        "B": begin
          if ($sscanf(line, "B %h %h", a, word) == 2) begin
            bias_mem[a]   = word[63:0];
            bias_known[a] = 1;
          end
        end
        "E": begin
          if ($sscanf(line, "E %h %h %h %h", instrument, tag, features, score) == 4) begin
            events++;
            expected = expected_score(features, 8'(instrument), known);
            if (!known || expected !== score) begin
              mismatches++;
              if (mismatches <= 5)
                fail($sformatf("vector %0d: bench model gives %06x, reference model %06x", events, expected, score));
            end
          end
        end
        default: ;
      endcase
    end
    $fclose(file);
    if (events == 0)
      fail("vector file holds no events");
    $display("reference vectors: %0d events, %0d mismatches", events, mismatches);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    forget_all();
    #1;
    $display("run %s seed %0d clk %0.5f ns ring_clk %0.3f ns", test_name, seed, clock_period, ring_period);
    power_on();
    case (test_name)
      "workload":   test_workload();
      "peak":       test_peak();
      "spacing":    test_spacing();
      "model":      test_model();
      "bist":       test_bist();
      "switch":     test_switch();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "testmode":   test_testmode();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    idle(40);
    if (pending.size() > 0 && !pending[0].optional)
      fail($sformatf("%0d scores outstanding at the end", pending.size()));
    $display("scores seen %0d checked %0d unknown %0d, %0d ns simulated", scores_seen, scores_checked,
             scores_unknown, $time);
    finish_run();
  end

endmodule
