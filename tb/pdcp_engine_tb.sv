// Self-checking top-level testbench of pdcp_engine; +test=NAME selects the run.
module pdcp_engine_tb;
  import pdcp_ref_pkg::*;

  typedef longint unsigned address_t;

  // Reset figures: the minimum length of either reset, the longest wait from the release of
  // the later reset (or the end of the drain) to the first cmd_ready, and the fabric cycles
  // that the synchronized assertion may lag the pin, in which a port may still move a word.
  localparam real RESET_MIN_NS = 8.5;
  localparam real READY_AFTER_RELEASE_NS = 8.8;
  localparam int RESET_ASSERT_CYCLES = 3;

  localparam int FABRIC_PERIOD_PS = 1250;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real READ_LATENCY_BOUND_NS = 188.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  real core_period_ns = 0.943;
  int core_high_ps = 471;
  int core_low_ps = 472;

  // command and completion streams
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_last;
  logic [63:0] cmd_data;
  logic        cpl_valid;
  logic        cpl_ready;
  logic [63:0] cpl_data;

  // AXI4 master
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [1:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  // test pins
  logic        test_mode = 1'b0;
  logic [63:0] scan_out;

  pdcp_engine dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_last      (cmd_last),
    .cmd_data      (cmd_data),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (64'd0),
    .scan_out      (scan_out)
  );

  pdcp_axi_memory memory (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .core_rst_n (core_rst_n),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arcache    (m_axi_arcache),
    .arprot     (m_axi_arprot),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .awid       (m_axi_awid),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .awsize     (m_axi_awsize),
    .awburst    (m_axi_awburst),
    .awcache    (m_axi_awcache),
    .awprot     (m_axi_awprot),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .bid        (m_axi_bid),
    .bresp      (m_axi_bresp),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready)
  );

  pdcp_cmd_driver driver (
    .clk       (fabric_clk),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_last  (cmd_last),
    .cmd_data  (cmd_data)
  );

  pdcp_cpl_monitor monitor (
    .clk          (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

  pdcp_scoreboard scoreboard ();

  // clock generation
  initial begin
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(FABRIC_PERIOD_PS / 2 * 1ps) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_PS / 2 * 1ps) fabric_clk = 1'b0;
    end
  end

  // run state
  pdcp_ref_engine model = new();
  string test_name = "";
  int seed = 1;
  int next_packet_id = 1;
  address_t next_address = 64'h01_2000_0000;
  bit ports_armed = 1'b0;
  bit junk_bits = 1'b1;
  realtime reset_fall_ns = -1.0;
  bit reset_core_only = 1'b0;
  int dropped_packets = 0;
  bit finishing = 1'b0;

  function automatic realtime now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    scoreboard.fail("bench", message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns [%s] %s", $realtime / 1ns, test_name, message);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Packets whose first word was taken before a core-only reset and whose last word came
  // after it are dropped by the engine without a completion.
  function automatic void packet_taken(pdcp_packet packet, realtime first_word_ns);
    pdcp_expectation expectation;
    if (reset_fall_ns >= 0 && first_word_ns < reset_fall_ns) begin
      if (!reset_core_only) begin
        fail($sformatf("packet %0d (%s) finished across a fabric reset", packet.id, packet.label));
      end
      dropped_packets++;
      note($sformatf("packet %0d (%s) cut by the reset, expected to be dropped", packet.id,
                     packet.label));
      return;
    end
    expectation = model.accept(packet);
    scoreboard.accepted(expectation);
  endfunction

  function automatic void finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (scoreboard.errors == 0) begin
      $display("%0.1f ns [%s] completions %0d, PDUs %0d, read beats %0d, write beats %0d (%0d before their address)",
               $realtime / 1ns, test_name, scoreboard.completions, scoreboard.pdu_completions,
               memory.read_beats, memory.write_beats, memory.early_write_beats);
      $display("BENCH PASS");
    end else begin
      if (memory.rready_low_cycles > 0 || memory.bready_low_cycles > 0) begin
        note($sformatf("rready low in %0d and bready low in %0d cycles with a beat waiting",
                       memory.rready_low_cycles, memory.bready_low_cycles));
      end
      $display("%0.1f ns [%s] %0d errors", $realtime / 1ns, test_name, scoreboard.errors);
      $display("BENCH FAIL");
      $error("bench run %s failed with %0d errors", test_name, scoreboard.errors);
    end
    $finish;
  endfunction

  // ports while a reset is asserted, and the return of cmd_ready after it
  bit in_reset = 1'b0;
  int edges_in_reset = 0;
  int reset_lag_cycles = RESET_ASSERT_CYCLES;
  realtime pin_fall_ns = 0;
  bit waiting_ready = 1'b0;
  realtime release_ns = 0;
  realtime drain_ns = 0;
  int ready_checks = 0;
  int first_cycle_accesses = 0;
  realtime last_ready_wait_ns = 0;

  always @(posedge fabric_clk) begin
    if (ports_armed) begin
      if (!core_rst_n || !fabric_rst_n) begin
        if (cmd_ready && edges_in_reset >= reset_lag_cycles) begin
          fail($sformatf("cmd_ready high %0d fabric cycles into a reset", edges_in_reset + 1));
        end
        if (cpl_valid && edges_in_reset >= reset_lag_cycles) begin
          fail($sformatf("cpl_valid high %0d fabric cycles into a reset", edges_in_reset + 1));
        end
        edges_in_reset++;
        in_reset = 1'b1;
        waiting_ready = 1'b0;
      end else begin
        edges_in_reset = 0;
        if (in_reset) begin
          in_reset = 1'b0;
          waiting_ready = 1'b1;
          release_ns = now_ns();
          drain_ns = now_ns();
        end
        if (waiting_ready) begin
          if (!memory.idle()) begin
            drain_ns = now_ns();
          end
          if (cmd_ready) begin
            if (memory.owed_reads() != 0 || memory.owed_writes() != 0 || m_axi_arvalid
                || m_axi_awvalid) begin
              fail($sformatf("cmd_ready raised after a reset with %0d read beats and %0d write responses owed",
                             memory.owed_reads(), memory.owed_writes()));
            end
            last_ready_wait_ns = now_ns() - release_ns;
            ready_checks++;
            if (cmd_valid) begin
              first_cycle_accesses++;
            end
            waiting_ready = 1'b0;
          end else if (now_ns() - drain_ns > READY_AFTER_RELEASE_NS) begin
            fail($sformatf("cmd_ready still low %0.1f ns after the release and the end of the drain",
                           READY_AFTER_RELEASE_NS));
            waiting_ready = 1'b0;
          end
        end
      end
    end
  end

  // A reset pin that changes in the same time step as a clock edge races with the flops
  // that sample it, so every reset edge is moved off the edges of both clocks.
  function automatic bit on_clock_edge(longint unsigned ps);
    longint unsigned core_period = longint'(core_high_ps + core_low_ps);
    return ps % longint'(FABRIC_PERIOD_PS / 2) == 0 || ps % core_period == 0
           || ps % core_period == longint'(core_low_ps);
  endfunction

  task automatic move_off_edges();
    longint unsigned ps = longint'($realtime / 1ps);
    while (on_clock_edge(ps) || on_clock_edge(ps + 1) || on_clock_edge(ps - 1)) begin
      #(1ps);
      ps = longint'($realtime / 1ps);
    end
  endtask

  // Words and completions that move while the assertion passes the synchronizers belong to
  // the time before the reset, so the model and the scoreboard drop everything after them.
  task automatic assert_reset(bit core, bit fabric);
    move_off_edges();
    pin_fall_ns = now_ns();
    reset_core_only = core && !fabric;
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      driver.abandon();
    end
    repeat (RESET_ASSERT_CYCLES) @(posedge fabric_clk);
    #(0.1ns);
    reset_fall_ns = now_ns();
    model.reset();
    scoreboard.engine_reset();
  endtask

  task automatic release_reset(real length_ns);
    #((pin_fall_ns + length_ns - now_ns()) * 1ns);
    move_off_edges();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    driver.held_in_reset = 1'b0;
  endtask

  task automatic pulse_reset(bit core, bit fabric, real length_ns);
    assert_reset(core, fabric);
    release_reset(length_ns);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_ready_after_reset();
    wait_fabric(2);
    while (waiting_ready || in_reset) begin
      @(posedge fabric_clk);
    end
  endtask

  // Waits until every queued packet has gone, every completion has come and the memory is idle.
  task automatic wait_quiet(real timeout_ns, string what);
    realtime start = now_ns();
    while (driver.busy() || !scoreboard.all_done() || !memory.idle()) begin
      if (now_ns() - start > timeout_ns) begin
        fail($sformatf("%s: not finished after %0.0f ns (%0d packets queued, %0d completions owed, %0d read beats and %0d writes owed)",
                       what, timeout_ns, driver.backlog(), scoreboard.pending.size(),
                       memory.owed_reads(), memory.owed_writes()));
        return;
      end
      wait_fabric(8);
    end
  endtask

  task automatic wait_completed(pdcp_packet packet, real timeout_ns);
    realtime start = now_ns();
    while (!scoreboard.completed(packet.id)) begin
      if (now_ns() - start > timeout_ns) begin
        fail($sformatf("%s not completed after %0.0f ns", packet.label, timeout_ns));
        return;
      end
      wait_fabric(1);
    end
  endtask

  // memory layout
  function automatic address_t allocate(int bytes, int placement);
    address_t start;
    case (placement)
      1: start = (next_address + 31) & ~address_t'(31);
      2: start = (next_address + 4095) & ~address_t'(4095);
      3: start = ((next_address + 4095) & ~address_t'(4095)) + address_t'(4096 - pick(1, 40));
      default: start = ((next_address + 31) & ~address_t'(31)) + address_t'(pick(0, 31));
    endcase
    next_address = ((start + address_t'(bytes) + 95) & ~address_t'(31)) + address_t'(32 * pick(0, 3));
    return start;
  endfunction

  function automatic byte_queue_t random_bytes(int bytes);
    byte_queue_t data;
    for (int i = 0; i < bytes; i++) begin
      data.push_back(byte_t'($urandom));
    end
    return data;
  endfunction

  // packet builders; unnamed bits carry random values
  function automatic logic [63:0] junk(logic [63:0] mask);
    return junk_bits ? ({$urandom, $urandom} & mask) : 64'd0;
  endfunction

  function automatic pdcp_packet new_packet(string label);
    pdcp_packet packet = new();
    packet.id = next_packet_id++;
    packet.label = label;
    return packet;
  endfunction

  function automatic pdcp_packet key_load(int slot, logic [127:0] key);
    pdcp_packet packet = new_packet($sformatf("key load %0d", slot));
    packet.words = {key_load_word0(slot) | junk(64'h0ff0_ffff_ffff_ffff), key[127:64], key[63:0]};
    return packet;
  endfunction

  function automatic pdcp_packet bearer_write(int index, logic [4:0] bearer, logic direction,
                                              logic [1:0] cipher, logic [1:0] integ,
                                              int cipher_slot, int integ_slot, int header_bytes);
    pdcp_packet packet = new_packet($sformatf("bearer %0d", index));
    packet.words = {bearer_word0(index) | junk(64'h0f80_ffff_ffff_ffff),
                    bearer_word1(bearer, direction, cipher, integ, cipher_slot, integ_slot,
                                 header_bytes) | junk(64'hffff_ffff_fc00_ccc0)};
    return packet;
  endfunction

  // Cuts a length into segments of random sizes, none empty
  function automatic void split_length(int length, int count, output int lengths[$]);
    int left = length;
    int remaining;
    int longest;
    lengths = {};
    if (count > length) begin
      count = length;
    end
    for (int s = 0; s < count - 1; s++) begin
      remaining = count - s;
      longest = left - (remaining - 1);
      if (longest > 2 * left / remaining) begin
        longest = 2 * left / remaining;
      end
      lengths.push_back(pick(1, longest < 1 ? 1 : longest));
      left -= lengths[$];
    end
    lengths.push_back(left);
  endfunction

  // A PDU with its plaintext placed in memory and its bytes registered with the scoreboard
  function automatic pdcp_packet pdu_packet(int index, int lengths[$], int placement,
                                            byte_queue_t plain, logic [31:0] count);
    pdcp_packet packet = new_packet($sformatf("PDU on %0d", index));
    address_t sources[$];
    address_t destination;
    int total = 0;
    byte_queue_t piece;
    foreach (lengths[s]) begin
      total += lengths[s];
    end
    if (plain.size() == 0) begin
      plain = random_bytes(total);
    end
    packet.plain = plain;
    packet.words = {pdu_word0(index, lengths.size(), count) | junk(64'h0f80_f8ff_0000_0000)};
    total = 0;
    foreach (lengths[s]) begin
      sources.push_back(allocate(lengths[s], placement));
      piece = plain[total:total + lengths[s] - 1];
      memory.store_bytes(sources[s], piece);
      total += lengths[s];
    end
    destination = allocate(total, placement);
    packet.destination = 40'(destination);
    packet.words.push_back({24'd0, 40'(destination)} | junk(64'hffff_ff00_0000_0000));
    foreach (lengths[s]) begin
      packet.words.push_back(segment_word(40'(sources[s]), lengths[s]) | junk(64'hffc0_0000_0000_0000));
    end
    scoreboard.register_pdu(packet.id, destination, total, sources, lengths);
    packet.label = $sformatf("PDU %0d on bearer %0d, %0d bytes in %0d", packet.id, index, total,
                             lengths.size());
    return packet;
  endfunction

  function automatic pdcp_packet random_pdu(int index, int length, int segments, int placement);
    int lengths[$];
    byte_queue_t none;
    split_length(length, segments, lengths);
    return pdu_packet(index, lengths, placement, none, $urandom);
  endfunction

  function automatic void send(pdcp_packet packet);
    driver.send(packet);
  endfunction

  function automatic int random_length();
    int roll = pick(0, 99);
    if (roll < 55) begin
      return pick(1, 160);
    end else if (roll < 85) begin
      return pick(161, 1600);
    end
    return pick(1601, 9000);
  endfunction

  // Memory and stream settings
  function automatic void memory_profile(int latency_min, int latency_max, int ready_percent,
                                         int gap_percent);
    memory.latency_min_ns = latency_min;
    memory.latency_max_ns = latency_max;
    memory.ar_ready_percent = ready_percent;
    memory.aw_ready_percent = ready_percent;
    memory.w_ready_percent = ready_percent;
    memory.r_gap_percent = gap_percent;
  endfunction

  // Bearer contexts that cover every algorithm pair, on six key slots
  task automatic configure_all_pairs(int first_index, output int indices[$]);
    int slot = 0;
    indices = {};
    for (int slot_index = 0; slot_index < 6; slot_index++) begin
      send(key_load(slot_index, random_key()));
    end
    for (int cipher = 0; cipher < 3; cipher++) begin
      for (int integ = 0; integ < 4; integ++) begin
        send(bearer_write(first_index + indices.size(), 5'($urandom), 1'($urandom),
                          2'(cipher), 2'(integ), slot % 6, (slot + 1) % 6, pick(0, 3)));
        indices.push_back(first_index + indices.size());
        slot++;
      end
    end
  endtask

  // Ports are judged only once the first reset has reached every register behind them.
  task automatic start_engine();
    assert_reset(1'b1, 1'b1);
    memory.armed = 1'b1;
    monitor.armed = 1'b1;
    ports_armed = 1'b1;
    release_reset(RESET_MIN_NS);
    wait_ready_after_reset();
  endtask

  // Published test sets through the engine
  task automatic cipher_sets(string path, logic [1:0] cipher, string name, inout int slot,
                             inout int index);
    test_set_file sets = new(path);
    int records = sets.next_int();
    pdcp_packet packet;
    int lengths[$];
    byte_queue_t header;
    byte_queue_t plain;
    for (int r = 0; r < records; r++) begin
      logic [127:0] key = 128'(sets.next());
      logic [31:0] count = 32'(sets.next());
      logic [4:0] bearer = 5'(sets.next());
      logic direction = 1'(sets.next());
      int bits = sets.next_int();
      byte_queue_t message = sets.next_bytes((bits + 7) / 8);
      byte_queue_t expected = sets.next_bytes((bits + 7) / 8);

      // whole PDU as data, one segment
      send(key_load(slot, key));
      send(bearer_write(index, bearer, direction, cipher, 2'd0, slot, slot, 0));
      lengths = {message.size()};
      packet = pdu_packet(index, lengths, 0, message, count);
      packet.label = $sformatf("%s set %0d", name, r + 1);
      scoreboard.expect_published(packet.id, 0, expected, bits, '0, 1'b0);
      send(packet);

      // behind a 2-byte header, in three segments, with EIA0
      send(bearer_write(index + 1, bearer, direction, cipher, 2'd3, slot, 15, 2));
      header = random_bytes(2);
      plain = {header, message};
      split_length(plain.size(), 3, lengths);
      packet = pdu_packet(index + 1, lengths, 0, plain, count);
      packet.label = $sformatf("%s set %0d behind a header", name, r + 1);
      scoreboard.expect_published(packet.id, 2, expected, bits, '0, 1'b0);
      send(packet);
      slot = (slot + 1) % 16;
      index += 2;
    end
  endtask

  // The thesis file opens with CMAC subkey records, which only the model self-test reads.
  task automatic mac_sets(string path, logic [1:0] integ, string name, bit subkeys_first,
                          inout int slot, inout int index);
    test_set_file sets = new(path);
    int records;
    pdcp_packet packet;
    int lengths[$];
    if (subkeys_first) begin
      records = sets.next_int();
      repeat (3 * records) void'(sets.next());
    end
    records = sets.next_int();
    for (int r = 0; r < records; r++) begin
      logic [127:0] key = 128'(sets.next());
      logic [31:0] count = 32'(sets.next());
      logic [4:0] bearer = 5'(sets.next());
      logic direction = 1'(sets.next());
      int bits = sets.next_int();
      byte_queue_t message = sets.next_bytes((bits + 7) / 8);
      logic [31:0] mac = 32'(sets.next());
      byte_queue_t none;

      // the engine takes whole bytes only
      if (bits % 8 != 0) begin
        continue;
      end
      send(key_load(slot, key));
      send(bearer_write(index, bearer, direction, 2'd0, integ, 0, slot, 0));
      split_length(message.size(), message.size() > 20 ? 4 : 2, lengths);
      packet = pdu_packet(index, lengths, 0, message, count);
      packet.label = $sformatf("%s set %0d", name, r + 1);
      scoreboard.expect_published(packet.id, 0, none, 0, mac, 1'b1);
      send(packet);
      slot = (slot + 1) % 16;
      index++;
    end
  endtask

  task automatic test_vectors();
    int slot = 0;
    int index = 0;
    start_engine();
    memory_profile(20, 100, 80, 10);
    driver.gap_percent = 10;
    cipher_sets("tests/cases/eea2_sets.hex", 2'd2, "128-EEA2", slot, index);
    cipher_sets("tests/cases/eea1_sets.hex", 2'd1, "128-EEA1", slot, index);
    mac_sets("tests/cases/eia2_sets.hex", 2'd2, "128-EIA2", 1'b0, slot, index);
    mac_sets("tests/cases/eia1_sets.hex", 2'd1, "128-EIA1", 1'b0, slot, index);
    mac_sets("tests/cases/thesis_sets.hex", 2'd2, "thesis", 1'b1, slot, index);
    wait_quiet(60000.0, "published sets");
    note($sformatf("%0d published ciphertexts and MAC-Is compared at the ports",
                   scoreboard.published_checks));
  endtask

  // Random mixed traffic over four lanes
  task automatic inject_errors(pdcp_packet packet, int read_percent, int write_percent);
    address_t line;
    if (chance(read_percent)) begin
      line = address_t'(packet.words[2 + pick(0, packet.words.size() - 3)][39:0]) >> 5;
      memory.read_error_line[line] = 1'b1;
      packet.injected_status = STATUS_READ_ERROR;
    end
    if (chance(write_percent)) begin
      line = (address_t'(packet.destination) + address_t'(pick(0, packet.plain.size() - 1))) >> 5;
      memory.write_error_line[line] = 1'b1;
      if (packet.injected_status == STATUS_DONE) begin
        packet.injected_status = STATUS_WRITE_ERROR;
      end
    end
  endtask

  function automatic pdcp_packet malformed_packet();
    pdcp_packet packet = new_packet("malformed");
    int kind = pick(0, 3);
    case (kind)
      0: packet.words = {{4'(pick(4, 15)), 60'($urandom)}, 64'($urandom)};
      1: packet.words = {key_load_word0(pick(0, 15)), 64'($urandom)};
      2: packet.words = {bearer_word0(pick(0, 127)), 64'($urandom), 64'($urandom)};
      default: packet.words = {pdu_word0(pick(0, 127), 3, $urandom), 64'($urandom),
                               segment_word(40'h0, 0)};
    endcase
    packet.label = $sformatf("malformed packet of kind %0d", kind);
    return packet;
  endfunction

  task automatic random_traffic(int pdus, int indices[$], int error_percent, int malformed_percent,
                                int backlog);
    pdcp_packet packet;
    int index;
    for (int i = 0; i < pdus; i++) begin
      if (chance(4)) begin
        index = indices[pick(0, indices.size() - 1)];
        send(bearer_write(index, 5'($urandom), 1'($urandom), 2'(pick(0, 2)), 2'(pick(0, 3)),
                          pick(0, 5), pick(0, 5), pick(0, 3)));
      end
      if (chance(3)) begin
        send(key_load(pick(0, 5), random_key()));
      end
      if (chance(malformed_percent)) begin
        send(malformed_packet());
      end
      index = indices[pick(0, indices.size() - 1)];
      packet = random_pdu(index, random_length(), pick(1, 8), chance(70) ? 0 : pick(1, 3));
      inject_errors(packet, error_percent, error_percent);
      send(packet);
      while (driver.backlog() > backlog) begin
        wait_fabric(16);
      end
    end
  endtask

  task automatic test_random();
    int indices[$];
    int pdus = 70;
    void'($value$plusargs("pdus=%d", pdus));
    start_engine();
    if (seed % 2 == 0) begin
      memory_profile(120, 420, 60, 25);
      monitor.ready_percent = 60;
      driver.gap_percent = 40;
    end else begin
      memory_profile(10, 170, 80, 10);
      monitor.ready_percent = 85;
      driver.gap_percent = 15;
    end
    configure_all_pairs(20, indices);
    random_traffic(pdus, indices, 3, 4, 12);
    wait_quiet(150000.0, "random traffic");
  endtask

  // Sustained workload on all four lanes
  task automatic measure_phase(string name, logic [1:0] cipher, logic [1:0] integ, int bytes,
                               int pdus, real unit_bytes, output real worst);
    pdcp_packet packets[$];
    real lane_worst[4];
    bit lane_seen[4];
    real nanoseconds;
    int window_bytes;
    int lane;
    for (int i = 0; i < pdus; i++) begin
      send(bearer_write(100 + i, 5'(i), 1'b0, cipher, integ, 0, 1, 0));
    end
    memory.max_lane_owed_beats = 0;
    for (int i = 0; i < pdus; i++) begin
      packets.push_back(random_pdu(100 + i, bytes, 1, 1));
      send(packets[$]);
    end
    wait_quiet(200000.0, name);
    note($sformatf("%s: at most %0d read beats owed to one lane", name,
                   memory.max_lane_owed_beats));
    worst = 0.0;
    foreach (lane_seen[l]) begin
      lane_seen[l] = 1'b0;
      lane_worst[l] = 0.0;
    end
    foreach (packets[i]) begin
      lane = scoreboard.pdu_read_id[packets[i].id] / 16;
      nanoseconds = scoreboard.nanoseconds_per_byte(packets[i].id, window_bytes);
      if (nanoseconds <= 0.0) begin
        fail($sformatf("%s: no steady state seen in %s", name, packets[i].label));
        continue;
      end
      lane_seen[lane] = 1'b1;
      if (nanoseconds * unit_bytes / core_period_ns > lane_worst[lane]) begin
        lane_worst[lane] = nanoseconds * unit_bytes / core_period_ns;
      end
    end
    foreach (lane_seen[l]) begin
      if (!lane_seen[l]) begin
        fail($sformatf("%s: lane %0d carried none of the %0d PDUs", name, l, pdus));
      end else begin
        note($sformatf("%s: lane %0d %0.2f cycles per %0.0f bytes", name, l, lane_worst[l],
                       unit_bytes));
        if (lane_worst[l] > worst) begin
          worst = lane_worst[l];
        end
      end
    end
  endtask

  task automatic test_workload();
    real aes_both;
    real aes_ctr;
    real eea1;
    real eia1;
    real eea1_beyond;
    int sboxes;
    start_engine();
    // At most 64 beats are owed at once, so queueing on R keeps every read inside the
    // bound while 64 beats over 80 ns still carry more than four lanes need.
    memory_profile(80, 80, 100, 0);
    memory.max_owed_beats = 64;
    memory.response_min_ns = 20;
    memory.response_max_ns = 20;
    monitor.ready_percent = 100;
    driver.gap_percent = 0;
    junk_bits = 1'b0;
    send(key_load(0, random_key()));
    send(key_load(1, random_key()));

    measure_phase("EEA2 with EIA2", 2'd2, 2'd2, 3200, 4, 16.0, aes_both);
    measure_phase("EEA2 alone", 2'd2, 2'd0, 2400, 4, 16.0, aes_ctr);
    measure_phase("EEA1 alone", 2'd1, 2'd0, 6000, 4, 4.0, eea1);
    measure_phase("EEA1 with EIA1", 2'd1, 2'd1, 4000, 4, 8.0, eia1);
    if (memory.max_read_latency_ns >= READ_LATENCY_BOUND_NS) begin
      fail($sformatf("read latency reached %0.1f ns, not inside the %0.0f ns bound (rready low in %0d cycles)",
                     memory.max_read_latency_ns, READ_LATENCY_BOUND_NS, memory.rready_low_cycles));
    end
    note($sformatf("longest read latency %0.1f ns", memory.max_read_latency_ns));

    // With 16 S-boxes CTR and CMAC blocks run side by side at the CTR rate; with 8 they
    // alternate, so EEA2 with EIA2 takes twice as long a block as EEA2 alone.
    sboxes = aes_both < 1.5 * aes_ctr ? 16 : 8;
    $display("FIGURE aes_cycles_per_block %0.2f", aes_both);
    $display("FIGURE sboxes_per_round %0d", sboxes);
    $display("FIGURE eea1_cycles_per_word %0.2f", eea1);
    $display("FIGURE eia1_cycles_per_block %0.2f", eia1);

    memory_profile(400, 400, 100, 0);
    memory.max_owed_beats = 1000000;
    measure_phase("EEA1 beyond the latency bound", 2'd1, 2'd0, 6000, 4, 4.0, eea1_beyond);
    $display("FIGURE eea1_cycles_per_word_at_400ns %0.2f", eea1_beyond);
  endtask

  // Four PDUs of 9,000 bytes in eight segments each must run on four lanes at once.
  task automatic parallel_lanes();
    pdcp_packet packets[$];
    bit lane_used[4];
    realtime start;
    realtime finish;
    realtime overlap_start = 0;
    realtime overlap_end = 1.0e12;
    realtime shortest = 1.0e12;
    int lane;
    send(key_load(2, random_key()));
    send(key_load(3, random_key()));
    for (int i = 0; i < 4; i++) begin
      send(bearer_write(60 + i, 5'(i + 3), 1'b1, 2'd1, 2'd1, 2, 3, 1));
    end
    for (int i = 0; i < 4; i++) begin
      packets.push_back(random_pdu(60 + i, 9000, 8, 0));
      send(packets[$]);
    end
    wait_quiet(100000.0, "four 9,000-byte PDUs");
    foreach (packets[i]) begin
      lane = scoreboard.pdu_read_id[packets[i].id] / 16;
      if (lane < 0 || lane_used[lane]) begin
        fail($sformatf("%s shares lane %0d with another of the four", packets[i].label, lane));
      end else begin
        lane_used[lane] = 1'b1;
      end
      start = scoreboard.pdu_first_read_ns[packets[i].id];
      finish = scoreboard.pdu_last_write_ns[packets[i].id];
      if (start > overlap_start) begin
        overlap_start = start;
      end
      if (finish < overlap_end) begin
        overlap_end = finish;
      end
      if (finish - start < shortest) begin
        shortest = finish - start;
      end
      note($sformatf("%s on lane %0d from %0.0f to %0.0f ns", packets[i].label, lane, start,
                     finish));
    end
    if (overlap_end - overlap_start < 0.5 * shortest) begin
      fail($sformatf("the four PDUs overlap for %0.0f ns only, the shortest took %0.0f ns",
                     overlap_end - overlap_start, shortest));
    end
  endtask

  // Page-aligned and unaligned single segments of 1,500 and 9,000 bytes
  task automatic long_segments();
    int lengths[$];
    byte_queue_t none;
    send(key_load(4, random_key()));
    send(key_load(5, random_key()));
    send(bearer_write(70, 5'd1, 1'b0, 2'd2, 2'd2, 4, 5, 2));
    send(bearer_write(71, 5'd2, 1'b1, 2'd1, 2'd1, 5, 4, 0));
    for (int i = 0; i < 8; i++) begin
      lengths = {(i % 4) < 2 ? 1500 : 9000};
      send(pdu_packet(i < 4 ? 70 : 71, lengths, i % 2 == 0 ? 2 : 3, none, $urandom));
    end
    wait_quiet(100000.0, "long single segments");
  endtask

  // Scattered PDUs with uneven latency, so that lanes suspend and resume contexts
  task automatic scattered_suspension();
    pdcp_packet packet;
    memory_profile(10, 700, 90, 5);
    send(key_load(6, random_key()));
    send(key_load(7, random_key()));
    send(bearer_write(72, 5'd3, 1'b0, 2'd2, 2'd2, 6, 7, 1));
    send(bearer_write(73, 5'd4, 1'b1, 2'd1, 2'd1, 7, 6, 3));
    send(bearer_write(74, 5'd5, 1'b0, 2'd2, 2'd0, 7, 6, 0));
    for (int i = 0; i < 32; i++) begin
      send(random_pdu(72 + i % 3, pick(200, 1200), 8, 0));
    end
    wait_quiet(100000.0, "scattered PDUs");
    note($sformatf("read beats of two contexts interleaved on one lane %0d times",
                   scoreboard.lane_interleaves));
    if (scoreboard.lane_interleaves == 0) begin
      fail("no lane had reads of two of its contexts interleaved, so no suspension was forced");
    end
  endtask

  task automatic test_scatter();
    start_engine();
    memory_profile(20, 120, 90, 5);
    parallel_lanes();
    memory_profile(20, 160, 80, 10);
    long_segments();
    scattered_suspension();
  endtask

  // Resets: alone, together, in mid-traffic, from a random start, with an access at once, and
  // in test mode
  int completions_before_reset = 0;

  task automatic send_setup(int slot, int index, int length);
    send(key_load(slot, random_key()));
    send(bearer_write(index, 5'($urandom), 1'($urandom), 2'd2, 2'd2, slot, slot, 1));
    send(random_pdu(index, length, 2, 0));
  endtask

  task automatic reset_in_traffic(bit core, bit fabric, string what);
    int indices[$];
    note($sformatf("%s in mid-traffic", what));
    configure_all_pairs(0, indices);
    random_traffic(14, indices, 0, 0, 40);
    while (memory.owed_reads() == 0 || scoreboard.pdu_completions == completions_before_reset) begin
      wait_fabric(4);
    end
    wait_fabric(pick(0, 40));
    #(pick(0, 1249) * 1ps);
    note($sformatf("%s asserted with %0d read beats and %0d write responses owed", what,
                   memory.owed_reads(), memory.owed_writes()));
    assert_reset(core, fabric);
    driver.queue.delete();

    // a PDU as the first access finds every bearer context invalid
    send(random_pdu(indices[0], 64, 1, 0));
    send_setup(3, 9, 300);
    release_reset(RESET_MIN_NS);
    wait_ready_after_reset();
    note($sformatf("cmd_ready back %0.1f ns after the release", last_ready_wait_ns));
    wait_quiet(40000.0, what);
    completions_before_reset = scoreboard.pdu_completions;
  endtask

  task automatic cut_packet();
    pdcp_packet packet;
    int indices[$];
    note("core reset with a packet part-way through");
    send_setup(4, 40, 200);
    wait_quiet(20000.0, "setup before the cut");
    driver.gap_percent = 70;
    packet = random_pdu(40, 600, 8, 0);
    send(packet);
    while (!driver.mid_packet()) begin
      @(posedge fabric_clk);
    end
    wait_fabric(pick(1, 5));
    assert_reset(1'b1, 1'b0);
    driver.gap_percent = 0;
    send_setup(4, 40, 200);
    release_reset(RESET_MIN_NS);
    wait_quiet(20000.0, "after the cut");
    driver.gap_percent = 10;
    if (dropped_packets == 0) begin
      fail("the cut packet was not finished by the sender after the reset");
    end
  endtask

  task automatic test_resets();
    // random start state, then both resets together at their minimum length
    #(30ns);
    assert_reset(1'b1, 1'b1);
    memory.armed = 1'b1;
    monitor.armed = 1'b1;
    ports_armed = 1'b1;
    send_setup(1, 5, 100);
    release_reset(RESET_MIN_NS);
    wait_ready_after_reset();
    wait_quiet(20000.0, "first PDU after the reset from a random start");
    completions_before_reset = scoreboard.pdu_completions;
    memory_profile(150, 400, 85, 10);
    monitor.ready_percent = 90;
    reset_in_traffic(1'b1, 1'b0, "core reset");
    reset_in_traffic(1'b0, 1'b1, "fabric reset");
    reset_in_traffic(1'b1, 1'b1, "both resets");
    reset_in_traffic(1'b1, 1'b0, "second core reset");
    memory_profile(20, 60, 90, 10);
    cut_packet();
    note($sformatf("%0d resets checked for the return of cmd_ready, %0d with a command word in its first cycle",
                   ready_checks, first_cycle_accesses));
    if (first_cycle_accesses < ready_checks) begin
      fail("a command word was not waiting when cmd_ready first rose after a reset");
    end
    test_mode_resets();
  endtask

  // In test mode each domain reset follows the pins, so the ports must close at the first
  // fabric edge after a pin falls rather than after the synchronizers.
  task automatic test_mode_resets();
    move_off_edges();
    test_mode = 1'b1;
    reset_lag_cycles = 0;
    note("test_mode high");
    memory_profile(150, 400, 85, 10);
    reset_in_traffic(1'b1, 1'b0, "core reset in test mode");
    reset_in_traffic(1'b0, 1'b1, "fabric reset in test mode");
    reset_in_traffic(1'b1, 1'b1, "both resets in test mode");
    move_off_edges();
    test_mode = 1'b0;
    reset_lag_cycles = RESET_ASSERT_CYCLES;
    note("test_mode low");
    send_setup(6, 42, 120);
    wait_quiet(20000.0, "first PDU after test mode");
  endtask

  // Each reset alone, asserted in every cycle around each transfer through a crossing
  realtime port_events[$];
  bit record_events = 1'b0;

  always @(posedge fabric_clk) begin
    if (record_events) begin
      if ((cmd_valid && cmd_ready) || (m_axi_arvalid && m_axi_arready) || (m_axi_rvalid && m_axi_rready)
          || (m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready)
          || (m_axi_bvalid && m_axi_bready) || (cpl_valid && cpl_ready)) begin
        port_events.push_back(now_ns());
      end
    end
  end

  task automatic sweep_reset(bit core, bit fabric, string what);
    pdcp_packet first;
    int offsets[$];
    bit wanted[int];
    int window = 6;
    realtime start;
    int stride = 1;
    int runs = 0;
    void'($value$plusargs("sweep_stride=%d", stride));

    // timeline of one setup and PDU, fresh after a reset
    assert_reset(1'b1, 1'b1);
    first = key_load(2, random_key());
    send(first);
    send(bearer_write(7, 5'd9, 1'b1, 2'd2, 2'd2, 2, 2, 1));
    send(random_pdu(7, 80, 2, 0));
    release_reset(RESET_MIN_NS);
    wait_ready_after_reset();
    port_events.delete();
    record_events = 1'b1;
    wait_quiet(20000.0, {what, " timeline"});
    record_events = 1'b0;
    start = first.first_taken_ns;
    foreach (port_events[i]) begin
      for (int k = -window; k <= window; k++) begin
        int cycle = int'((port_events[i] - start) / FABRIC_PERIOD_NS + 0.5) + k;
        if (cycle >= 0) begin
          wanted[cycle] = 1'b1;
        end
      end
    end
    foreach (wanted[cycle]) begin
      offsets.push_back(cycle);
    end
    note($sformatf("%s: %0d port transfers, %0d reset points", what, port_events.size(),
                   offsets.size()));

    // one reset per point; the next setup waits on the stream so that it goes in the first cycle
    first = key_load(2, random_key());
    send(first);
    send(bearer_write(7, 5'($urandom), 1'b1, 2'd2, 2'd2, 2, 2, 1));
    send(random_pdu(7, 80, 2, 0));
    for (int i = 0; i < offsets.size(); i += stride) begin
      while (first.first_taken_ns < 0) begin
        @(posedge fabric_clk);
      end
      #((offsets[i] * FABRIC_PERIOD_NS + (i % 7) * 0.17) * 1ns);
      assert_reset(core, fabric);
      driver.queue.delete();
      first = key_load(2, random_key());
      send(first);
      send(bearer_write(7, 5'($urandom), 1'b1, 2'd2, 2'd2, 2, 2, 1));
      send(random_pdu(7, 80, 2, 0));
      release_reset(RESET_MIN_NS);
      runs++;
    end

    wait_ready_after_reset();
    wait_quiet(20000.0, {what, " after the sweep"});
    note($sformatf("%s: %0d resets swept, %0d with a command word in the first cycle of cmd_ready",
                   what, runs, first_cycle_accesses));
  endtask

  task automatic test_reset_sweep();
    start_engine();
    memory_profile(8, 8, 100, 0);
    memory.response_min_ns = 4;
    memory.response_max_ns = 4;
    sweep_reset(1'b1, 1'b0, "core reset");
    sweep_reset(1'b0, 1'b1, "fabric reset");
  endtask

  // AXI error responses
  task automatic test_errors();
    pdcp_packet packet;
    pdcp_packet error_packet;
    int indices[$];
    start_engine();
    memory_profile(20, 150, 85, 10);
    send(key_load(0, random_key()));
    send(key_load(1, random_key()));
    send(bearer_write(10, 5'd1, 1'b0, 2'd2, 2'd2, 0, 1, 2));
    send(bearer_write(11, 5'd2, 1'b1, 2'd1, 2'd1, 1, 0, 0));

    // SLVERR on one read beat, on one B response, and on both
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < 2; i++) begin
        packet = random_pdu(10 + i, pick(300, 1500), pick(1, 4), 0);
        if (kind != 1) begin
          memory.read_error_line[address_t'(packet.words[2 + pick(0, packet.words.size() - 3)][39:0]) >> 5] = 1'b1;
          packet.injected_status = STATUS_READ_ERROR;
        end
        if (kind != 0) begin
          memory.write_error_line[(address_t'(packet.destination) + address_t'(pick(0, packet.plain.size() - 1))) >> 5] = 1'b1;
          if (kind == 1) begin
            packet.injected_status = STATUS_WRITE_ERROR;
          end
        end
        packet.label = {packet.label, kind == 0 ? " with a read error" : kind == 1 ? " with a write error"
                                                                                   : " with both errors"};
        send(packet);
        send(random_pdu(10 + i, pick(16, 200), 1, 0));
      end
    end
    wait_quiet(60000.0, "single error responses");

    // A lane context freed by an error completion is reused at once; its last reads come
    // back long after the error, so early reuse would mix them into the next PDU.
    memory_profile(40, 600, 90, 5);
    for (int round = 0; round < 3; round++) begin
      error_packet = random_pdu(10 + round % 2, 9000, 8, 0);
      memory.read_error_line[address_t'(error_packet.words[2][39:0]) >> 5] = 1'b1;
      error_packet.injected_status = STATUS_READ_ERROR;
      error_packet.label = {error_packet.label, " with an error on its first beat"};
      send(error_packet);
      wait_completed(error_packet, 60000.0);
      for (int i = 0; i < 24; i++) begin
        send(random_pdu(10 + i % 2, pick(16, 400), pick(1, 3), 0));
      end
      wait_quiet(100000.0, "context reuse after an error");
    end

    // errors mixed into random traffic with back-pressure
    memory_profile(20, 300, 70, 15);
    monitor.ready_percent = 70;
    configure_all_pairs(20, indices);
    random_traffic(30, indices, 12, 0, 12);
    wait_quiet(100000.0, "errors in random traffic");
    memory.clear_errors();
  endtask

  // Framing and ordering of command packets
  function automatic pdcp_packet raw_packet(string label, logic [63:0] words[$]);
    pdcp_packet packet = new_packet(label);
    packet.words = words;
    return packet;
  endfunction

  task automatic test_framing();
    pdcp_packet packet;
    int lengths[$];
    byte_queue_t none;
    logic [127:0] key = random_key();
    start_engine();
    memory_profile(20, 100, 85, 10);
    driver.gap_percent = 0;

    // opcodes outside 1 to 3
    send(raw_packet("opcode 0", {64'h0}));
    for (int op = 4; op < 16; op++) begin
      send(raw_packet($sformatf("opcode %0d", op), {{4'(op), 60'($urandom)}, 64'($urandom)}));
    end

    // short and long key loads and bearer writes leave their slot and context untouched
    send(raw_packet("short key load", {key_load_word0(3), key[127:64]}));
    send(raw_packet("long key load", {key_load_word0(3), key[127:64], key[63:0], 64'h1}));
    send(raw_packet("key load cut after one word", {key_load_word0(3)}));
    send(bearer_write(30, 5'd1, 1'b0, 2'd2, 2'd0, 3, 3, 0));
    send(random_pdu(30, 100, 1, 0));
    send(key_load(3, key));
    send(random_pdu(30, 100, 1, 0));
    send(raw_packet("short bearer write", {bearer_word0(31)}));
    send(raw_packet("long bearer write", {bearer_word0(31), bearer_word1(5'd1, 1'b0, 2'd0, 2'd0, 0, 0, 0),
                                          64'h0}));
    send(random_pdu(31, 50, 1, 0));

    // a key load whose opcode is corrupted to a bearer write must not write a context
    send(raw_packet("key load with a bearer opcode", {bearer_word0(30) | 64'h3, key[127:64], key[63:0]}));
    send(random_pdu(30, 100, 2, 0));

    // PDUs with too few or too many segments
    packet = random_pdu(30, 300, 3, 0);
    packet.words[0][42:40] = 3'd3;
    packet.label = {packet.label, ", four segments promised"};
    send(packet);
    packet = random_pdu(30, 300, 3, 0);
    packet.words[0][42:40] = 3'd1;
    packet.label = {packet.label, ", two segments promised"};
    send(packet);
    send(raw_packet("PDU of one word", {pdu_word0(30, 1, 32'h1)}));

    // field rules
    packet = random_pdu(30, 300, 3, 0);
    packet.words[3][53:40] = 14'd0;
    packet.label = {packet.label, " with an empty segment"};
    send(packet);
    lengths = {4000, 5000, 216};
    send(pdu_packet(30, lengths, 0, none, $urandom));
    lengths = {4000, 5000, 217};
    packet = pdu_packet(30, lengths, 0, none, $urandom);
    packet.label = {packet.label, " of 9,217 bytes"};
    send(packet);
    send(bearer_write(32, 5'd7, 1'b1, 2'd2, 2'd2, 3, 3, 3));
    send(random_pdu(32, 2, 1, 0));
    send(random_pdu(32, 3, 1, 0));
    send(random_pdu(32, 4, 2, 0));
    send(random_pdu(33, 40, 1, 0));
    send(bearer_write(34, 5'd7, 1'b1, 2'd3, 2'd0, 3, 3, 0));
    send(random_pdu(34, 40, 1, 0));
    send(bearer_write(35, 5'd7, 1'b1, 2'd1, 2'd0, 9, 3, 0));
    send(random_pdu(35, 40, 1, 0));
    send(bearer_write(36, 5'd7, 1'b1, 2'd0, 2'd1, 3, 9, 0));
    send(random_pdu(36, 40, 1, 0));
    send(bearer_write(37, 5'd7, 1'b1, 2'd0, 2'd3, 9, 9, 0));
    send(random_pdu(37, 40, 1, 0));
    send(bearer_write(38, 5'd7, 1'b1, 2'd0, 2'd0, 9, 9, 2));
    send(random_pdu(38, 40, 1, 0));
    wait_quiet(60000.0, "malformed packets");

    // a bearer-context write applies to the very next PDU and to none before it
    memory_profile(300, 600, 85, 10);
    send(key_load(4, random_key()));
    send(key_load(5, random_key()));
    for (int i = 0; i < 12; i++) begin
      send(bearer_write(40, 5'(i), 1'(i), 2'(i % 3), 2'(i % 4), 4 + i % 2, 5 - i % 2, i % 4));
      send(random_pdu(40, pick(8, 900), pick(1, 4), 0));
      send(random_pdu(40, pick(8, 300), 1, 0));
    end
    wait_quiet(60000.0, "bearer writes followed at once by PDUs");

    // a key load waits for the PDUs that use its slot; the PDU right after it uses the new key
    for (int i = 0; i < 4; i++) begin
      send(bearer_write(41, 5'd3, 1'b0, 2'd2, 2'd2, 6, 6, 1));
      send(key_load(6, random_key()));
      send(random_pdu(41, 2000, 4, 0));
      send(random_pdu(41, 300, 2, 0));
      send(key_load(6, random_key()));
      send(random_pdu(41, 100, 1, 0));
    end
    wait_quiet(60000.0, "key loads behind PDUs");

    // packets that end during a stall: the sender waits before the last word, and the
    // engine holds the stream behind a key load that waits for its slot
    memory_profile(20, 100, 85, 10);
    for (int i = 0; i < 3; i++) begin
      packet = random_pdu(41, 500, 5, 0);
      packet.hold_before_last = 300;
      send(packet);
      packet = raw_packet("short key load held before its last word", {key_load_word0(7), 64'h5});
      packet.hold_before_last = 200;
      send(packet);
      send(random_pdu(41, 9000, 8, 0));
      send(key_load(6, random_key()));
      send(raw_packet("short PDU behind a stalled key load", {pdu_word0(41, 2, 32'h7), 64'h0,
                                                             segment_word(40'h10, 40)}));
      send(random_pdu(41, 64, 3, 0));
    end
    wait_quiet(80000.0, "packets that end during a stall");
  endtask

  // Every round-key entry of every lane is pinned by a PDU whose write responses are held back.
  // A PDU on any of the sixteen cached keys must then hit its entry and go out at once.
  task automatic pinned_entries();
    pdcp_packet holders[$];
    pdcp_packet probes[$];
    int per_lane[4];
    int responses;
    int response_min = memory.response_min_ns;
    int response_max = memory.response_max_ns;
    int waiting;
    realtime start;
    memory.response_min_ns = 6000;
    memory.response_max_ns = 6000;
    for (int slot = 0; slot < 16; slot++) begin
      send(key_load(slot, random_key()));
    end
    for (int i = 0; i < 8; i++) begin
      send(bearer_write(80 + i, 5'(i), 1'b0, 2'd2, 2'd2, 2 * i, 2 * i + 1, 0));
      send(bearer_write(88 + i, 5'(i), 1'b1, 2'd2, 2'd0, 2 * i, 0, 1));
      send(bearer_write(96 + i, 5'(i), 1'b0, 2'd0, 2'd2, 0, 2 * i + 1, 2));
    end
    for (int i = 0; i < 8; i++) begin
      holders.push_back(random_pdu(80 + i, 64, 1, 0));
      send(holders[$]);
    end

    // each goes to the least loaded lane, so every lane takes two
    foreach (per_lane[l]) begin
      per_lane[l] = 0;
    end
    start = now_ns();
    foreach (holders[i]) begin
      while (scoreboard.pdu_read_id[holders[i].id] < 0 && now_ns() - start < 10000.0) begin
        wait_fabric(4);
      end
      if (scoreboard.pdu_read_id[holders[i].id] < 0) begin
        fail($sformatf("%s not sent to a lane", holders[i].label));
      end else begin
        per_lane[scoreboard.pdu_read_id[holders[i].id] / 16]++;
      end
    end
    foreach (per_lane[l]) begin
      if (per_lane[l] != 2) begin
        fail($sformatf("lane %0d took %0d of the eight PDUs that pin the round-key entries",
                       l, per_lane[l]));
      end
    end

    // one PDU on each cipher key and one on each integrity key
    responses = memory.write_responses;
    for (int i = 0; i < 8; i++) begin
      probes.push_back(random_pdu(88 + i, 48, 1, 0));
      send(probes[$]);
      probes.push_back(random_pdu(96 + i, 48, 1, 0));
      send(probes[$]);
    end
    start = now_ns();
    waiting = probes.size();
    while (waiting > 0) begin
      waiting = 0;
      foreach (probes[i]) begin
        if (scoreboard.pdu_read_id[probes[i].id] < 0) begin
          waiting++;
        end
      end
      if (waiting > 0 && (memory.write_responses != responses || now_ns() - start > 20000.0)) begin
        fail($sformatf("%0d PDUs on cached keys not sent before the PDUs holding the entries were done",
                       waiting));
        break;
      end
      wait_fabric(1);
    end
    note($sformatf("%0d PDUs on cached keys sent within %0.0f ns while every entry was pinned",
                   probes.size(), now_ns() - start));
    memory.response_min_ns = response_min;
    memory.response_max_ns = response_max;
    wait_quiet(40000.0, "PDUs on pinned entries");
  endtask

  // Key slots: every cache entry pinned, three key pairs on one lane, repeated reloads, a PDU
  // right after a load
  task automatic test_keys();
    logic [127:0] key;
    start_engine();
    memory_profile(20, 120, 90, 5);
    driver.gap_percent = 0;
    pinned_entries();

    // every lane caches the first schedule of slot 3, then the slot is reloaded many times
    send(key_load(3, random_key()));
    send(key_load(4, random_key()));
    send(bearer_write(50, 5'd1, 1'b0, 2'd2, 2'd2, 3, 4, 0));
    send(bearer_write(51, 5'd2, 1'b1, 2'd2, 2'd2, 4, 3, 1));
    for (int i = 0; i < 8; i++) begin
      send(random_pdu(50 + i % 2, 1200, 2, 0));
    end
    wait_quiet(40000.0, "first schedules cached");
    for (int reload = 0; reload < 40; reload++) begin
      send(key_load(3, random_key()));
      send(random_pdu(50, pick(16, 120), 1, 0));
      if (reload % 10 == 9) begin
        for (int i = 0; i < 4; i++) begin
          send(random_pdu(50 + i % 2, 400, 2, 0));
        end
      end
    end
    wait_quiet(60000.0, "repeated reloads of one slot");

    // three key pairs on scattered PDUs with uneven latency
    memory_profile(10, 500, 85, 10);
    scoreboard.track_keys = 1'b1;
    for (int slot = 8; slot < 15; slot++) begin
      send(key_load(slot, random_key()));
    end
    send(bearer_write(52, 5'd1, 1'b0, 2'd2, 2'd2, 8, 9, 1));
    send(bearer_write(53, 5'd3, 1'b0, 2'd2, 2'd0, 10, 10, 2));
    send(bearer_write(54, 5'd4, 1'b0, 2'd2, 2'd2, 11, 12, 2));
    send(bearer_write(55, 5'd5, 1'b1, 2'd1, 2'd1, 13, 14, 0));
    for (int i = 0; i < 80; i++) begin
      send(random_pdu(52 + pick(0, 3), pick(40, 1200), pick(2, 8), 0));
      if (i % 20 == 19) begin
        key = random_key();
        send(key_load(10, key));
      end
    end
    wait_quiet(100000.0, "three key pairs");
    note($sformatf("at most %0d keys live on one lane", scoreboard.max_keys_live_on_lane));
    if (scoreboard.max_keys_live_on_lane < 3) begin
      fail($sformatf("no lane held PDUs of three keys at once (at most %0d)",
                     scoreboard.max_keys_live_on_lane));
    end
    scoreboard.track_keys = 1'b0;
  endtask

  // Back-pressure: completions held past 128 PDUs and then taken one at a time, one PDU at a
  // time over every tag, long stalls on every channel, a command stream without gaps into a
  // draining queue, and a full descriptor pool, held on AR and then wrapped onto an entry in use
  task automatic test_stalls();
    int indices[$];
    int taken;
    int completions_before;
    pdcp_packet packet;
    realtime start;
    start_engine();
    memory_profile(10, 80, 95, 5);
    driver.gap_percent = 0;
    send(key_load(0, random_key()));
    send(key_load(1, random_key()));
    send(bearer_write(1, 5'd1, 1'b0, 2'd2, 2'd2, 0, 1, 1));
    send(bearer_write(2, 5'd2, 1'b1, 2'd1, 2'd1, 1, 0, 0));

    // tag stall
    monitor.hold_until_ns = 1.0e9;
    for (int i = 0; i < 160; i++) begin
      send(random_pdu(1 + i % 2, pick(16, 64), 1, 0));
    end
    start = now_ns();
    while (!memory.idle() || now_ns() - start < 3000.0) begin
      wait_fabric(16);
      if (now_ns() - start > 60000.0) begin
        break;
      end
    end
    wait_fabric(400);
    taken = scoreboard.pending.size();
    note($sformatf("%0d PDUs taken with every completion held back", taken));
    if (taken < 128 || taken >= 160) begin
      fail($sformatf("%0d PDUs taken while completions were held, expected at least 128 and a stall",
                     taken));
    end
    if (cmd_ready) begin
      fail("cmd_ready high while 128 PDUs are in flight");
    end

    // The completion FIFO stays full while its read pointer wraps. One completion is taken
    // every 24 fabric cycles, which gives the writer time to refill the slot it frees.
    completions_before = scoreboard.completions;
    monitor.ready_every = 24;
    monitor.hold_until_ns = 0;
    start = now_ns();
    while (scoreboard.completions < completions_before + 24) begin
      if (now_ns() - start > 5000.0) begin
        fail("completions taken one at a time did not arrive");
        break;
      end
      wait_fabric(1);
    end
    monitor.ready_every = 0;
    wait_quiet(60000.0, "tag stall");

    // one PDU at a time over every tag, so that the reorder waits on each tag for its own status
    memory_profile(5, 20, 100, 0);
    for (int i = 0; i < 130; i++) begin
      packet = random_pdu(1 + i % 2, pick(1, 32), 1, 0);
      send(packet);
      wait_completed(packet, 5000.0);
    end
    memory_profile(10, 80, 95, 5);

    // long stalls on completions and on every AXI channel in random traffic
    configure_all_pairs(20, indices);
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          wait_fabric(pick(400, 1600));
          case (i % 4)
            0: monitor.hold_until_ns = now_ns() + pick(1000, 3000);
            1: memory.ar_hold_until_ns = now_ns() + pick(1000, 3000);
            2: memory.aw_hold_until_ns = now_ns() + pick(1000, 3000);
            default: memory.w_hold_until_ns = now_ns() + pick(1000, 3000);
          endcase
        end
      end
    join_none
    random_traffic(40, indices, 0, 3, 10);
    wait_quiet(150000.0, "long back-pressure");

    // a command stream without gaps, packets of 1 to 10 words, into a queue that drains
    memory_profile(5, 40, 100, 0);
    monitor.ready_percent = 100;
    for (int i = 0; i < 240; i++) begin
      case (pick(0, 9))
        0: send(key_load(pick(0, 5), random_key()));
        1: send(bearer_write(indices[pick(0, indices.size() - 1)], 5'($urandom), 1'($urandom),
                             2'(pick(0, 2)), 2'(pick(0, 3)), pick(0, 5), pick(0, 5), pick(0, 3)));
        default: send(random_pdu(indices[pick(0, indices.size() - 1)], pick(4, 200), pick(1, 8), 0));
      endcase
    end
    wait_quiet(150000.0, "streamed commands");
    pool_stall();
    pool_wrap();
  endtask

  // With AR held, PDUs of up to eight segments fill the 256 pool entries long before 128 tags
  // are in flight, so the stream must stall on the pool alone and then resume.
  task automatic pool_stall();
    int sent = 90;
    int taken_before = driver.packets_sent;
    int taken;
    memory_profile(10, 80, 95, 5);
    monitor.ready_percent = 100;
    memory.ar_hold_until_ns = now_ns() + 5000.0;
    for (int i = 0; i < sent; i++) begin
      send(random_pdu(1 + i % 2, pick(16, 96), i % 4 == 3 ? pick(1, 7) : 8, 0));
    end
    wait_fabric(3200);
    taken = driver.packets_sent - taken_before;
    note($sformatf("%0d of %0d PDUs of up to eight segments taken while AR was held", taken, sent));
    if (taken >= sent || cmd_ready) begin
      fail($sformatf("%0d of %0d PDUs taken with AR held, expected a stall on the descriptor pool",
                     taken, sent));
    end
    wait_quiet(100000.0, "descriptor pool stall");
  endtask

  // The pool writer must wait on an entry in use even after the dispatcher has read the header
  // that it holds. After a reset the ring starts at entry 0. 63 PDUs without keys take entries 0
  // to 126 and finish, and 8 PDUs on 15 key slots take entries 127 to 142 and pin all sixteen
  // round-key entries on delayed write responses. The next PDU, on a sixteenth slot, has its header
  // in entry 143 and finds no lane that can take its key. 50 PDUs of five entries fill the ring up
  // to entry 141, and the one after them takes entry 142 and stalls the stream at its segment word,
  // which needs entry 143. From that word on the port takes 11 words: 8 into the crossing, one
  // into the register in front of the parser and two into its buffer.
  task automatic pool_wrap();
    pdcp_packet holders[$];
    pdcp_packet oldest;
    pdcp_packet packet;
    int per_lane[4];
    int responses;
    int quiet;
    int base;
    int ahead;
    int taken;
    int stable;
    realtime start;
    int response_min = memory.response_min_ns;
    int response_max = memory.response_max_ns;
    note("descriptor pool wrapped onto an entry still in use");
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    wait_ready_after_reset();
    memory_profile(10, 60, 100, 0);
    for (int slot = 0; slot < 16; slot++) begin
      send(key_load(slot, random_key()));
    end
    send(bearer_write(3, 5'd3, 1'b0, 2'd0, 2'd0, 0, 0, 0));
    for (int i = 0; i < 7; i++) begin
      send(bearer_write(80 + i, 5'(i), 1'b0, 2'd2, 2'd2, 2 * i, 2 * i + 1, 0));
    end
    send(bearer_write(87, 5'd7, 1'b0, 2'd2, 2'd2, 14, 0, 0));
    send(bearer_write(4, 5'd4, 1'b1, 2'd2, 2'd2, 15, 15, 1));
    for (int i = 0; i < 63; i++) begin
      send(random_pdu(3, pick(16, 64), i < 62 ? 1 : 3, 0));
    end
    wait_quiet(40000.0, "PDUs ahead of the pool wrap");

    // two holders a lane, gathered, so their entries are free again
    memory.response_min_ns = 20000;
    memory.response_max_ns = 20000;
    responses = memory.write_responses;
    for (int i = 0; i < 8; i++) begin
      holders.push_back(random_pdu(80 + i, 48, 1, 0));
      send(holders[$]);
    end
    start = now_ns();
    quiet = 0;
    while (quiet < 100) begin
      quiet = memory.owed_reads() == 0 && !driver.busy() ? quiet + 1 : 0;
      foreach (holders[i]) begin
        if (scoreboard.pdu_read_id[holders[i].id] < 0) begin
          quiet = 0;
        end
      end
      if (now_ns() - start > 10000.0) begin
        fail("the PDUs that pin the round-key entries were not all gathered");
        break;
      end
      wait_fabric(1);
    end
    foreach (per_lane[l]) begin
      per_lane[l] = 0;
    end
    foreach (holders[i]) begin
      if (scoreboard.pdu_read_id[holders[i].id] >= 0) begin
        per_lane[scoreboard.pdu_read_id[holders[i].id] / 16]++;
      end
    end
    foreach (per_lane[l]) begin
      if (per_lane[l] != 2) begin
        fail($sformatf("lane %0d took %0d of the eight PDUs that pin the round-key entries", l, per_lane[l]));
      end
    end

    // words ahead of the one that needs entry 143
    base = driver.words_sent;
    oldest = random_pdu(4, 2000, 8, 0);
    oldest.label = {oldest.label, ", header in pool entry 143"};
    send(oldest);
    ahead = oldest.words.size();
    for (int i = 0; i < 50; i++) begin
      packet = random_pdu(4, pick(40, 200), 8, 0);
      ahead += packet.words.size();
      send(packet);
    end
    send(random_pdu(4, pick(8, 64), 1, 0));
    ahead += 2;
    for (int i = 0; i < 3; i++) begin
      send(random_pdu(4, pick(40, 200), 8, 0));
    end

    stable = 0;
    taken = driver.words_sent;
    while (stable < 800 && memory.write_responses == responses) begin
      wait_fabric(1);
      stable = driver.words_sent == taken ? stable + 1 : 0;
      taken = driver.words_sent;
    end
    if (stable < 800) begin
      fail("the command stream did not stall on the full descriptor pool");
    end else if (scoreboard.pdu_read_id[oldest.id] >= 0) begin
      fail($sformatf("%s was dispatched while every round-key entry was pinned", oldest.label));
    end else if (taken - base - ahead != 11) begin
      fail($sformatf("%0d words taken from the one that needs pool entry 143, which is still in use; expected 11",
                     taken - base - ahead));
    end
    note($sformatf("stream stalled on pool entry 143 with %0d words taken from the one that needs it",
                   taken - base - ahead));
    memory.response_min_ns = response_min;
    memory.response_max_ns = response_max;
    wait_quiet(100000.0, "descriptor pool wrapped onto an entry still in use");
  endtask

  // Bursts of the PDUs that reuse a tag, seen before the first completion has left the port.
  // Each burst is matched to its PDU by address, since an ID names only a lane and a context.
  bit watch_tags = 1'b0;
  bit completion_left = 1'b0;
  int first_reuse_id = 0;
  int first_stream_id = 0;
  bit early_read[int];
  bit early_write[int];

  function automatic int destination_owner_of(address_t address, int beats);
    for (int i = 0; i < 32 * beats; i++) begin
      if (scoreboard.destination_owner.exists(address + address_t'(i))) begin
        return scoreboard.destination_owner[address + address_t'(i)];
      end
    end
    return -1;
  endfunction

  function automatic string reuse_label(int pdu);
    int tag = scoreboard.expectation_of.exists(pdu) ? scoreboard.expectation_of[pdu].tag : -1;
    return $sformatf("PDU %0d (number %0d in the stream, tag %0d)", pdu, pdu - first_stream_id + 1,
                     tag);
  endfunction

  always @(posedge fabric_clk) begin
    int owner;
    bit found;
    if (watch_tags && !completion_left) begin
      if (m_axi_arvalid) begin
        owner = scoreboard.owner_of_line(address_t'(m_axi_araddr), found);
        if (found && owner >= first_reuse_id && !early_read.exists(owner)) begin
          if (early_read.size() == 0) begin
            fail($sformatf("AR of %s at %010x raised while no completion had left the port",
                           reuse_label(owner), m_axi_araddr));
          end
          early_read[owner] = 1'b1;
        end
      end
      if (m_axi_awvalid) begin
        owner = destination_owner_of(address_t'(m_axi_awaddr), int'(m_axi_awlen) + 1);
        if (owner >= first_reuse_id && !early_write.exists(owner)) begin
          if (early_write.size() == 0) begin
            fail($sformatf("AW of %s at %010x raised while no completion had left the port",
                           reuse_label(owner), m_axi_awaddr));
          end
          early_write[owner] = 1'b1;
        end
      end
      if (cpl_valid && cpl_ready) begin
        completion_left = 1'b1;
      end
    end
  end

  // Tag reuse: 150 ten-word PDUs against completions held at the port. The 129th takes tag 0
  // again, so it may be taken but not read or written until the first completion has left, and
  // the command buffers behind it hold at most one more packet of ten words.
  task automatic test_tag_reuse();
    pdcp_packet pdus[$];
    int taken;
    int stable;
    int words;
    realtime start;
    start_engine();
    memory_profile(10, 40, 100, 0);
    driver.gap_percent = 0;
    monitor.hold_until_ns = 1.0e9;
    send(bearer_write(0, 5'd3, 1'b0, 2'd0, 2'd0, 0, 0, 0));

    // eight one-byte segments each, every source in its own beat
    for (int i = 0; i < 150; i++) begin
      pdus.push_back(random_pdu(0, 8, 8, 0));
      send(pdus[$]);
    end
    first_stream_id = pdus[0].id;
    first_reuse_id = pdus[128].id;
    completion_left = 1'b0;
    watch_tags = 1'b1;

    // held until the stream and the memory have been still for a microsecond
    start = now_ns();
    stable = 0;
    words = driver.words_sent;
    while (stable < 800) begin
      wait_fabric(1);
      stable = driver.words_sent == words && memory.idle() ? stable + 1 : 0;
      words = driver.words_sent;
      if (now_ns() - start > 20000.0) begin
        fail("the command stream did not come to rest with every completion held");
        break;
      end
    end
    taken = scoreboard.pending.size();
    note($sformatf("%0d of 150 PDUs taken with every completion held; %0d past the 128th read and %0d written",
                   taken, early_read.size(), early_write.size()));
    if (taken < 128 || taken > 130) begin
      fail($sformatf("%0d PDUs taken while no completion could leave, expected 128 to 130", taken));
    end
    if (cmd_ready) begin
      fail("cmd_ready high with every tag in flight and the command buffers full");
    end
    if (completion_left) begin
      fail("a completion left the port while cpl_ready was held low");
    end

    // completions released
    monitor.hold_until_ns = 0;
    wait_quiet(40000.0, "completions held over the tag wrap");
    watch_tags = 1'b0;
    note($sformatf("%0d completions in order after the release", scoreboard.pdu_completions));
  endtask

  task automatic run_test(string name);
    case (name)
      "vectors": test_vectors();
      "random": test_random();
      "workload": test_workload();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "errors": test_errors();
      "framing": test_framing();
      "keys": test_keys();
      "stalls": test_stalls();
      "scatter": test_scatter();
      "tags": test_tag_reuse();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // run selection
  initial begin
    real period;
    int limit_us = 400;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    core_high_ps = int'(core_period_ns * 1000.0) / 2;
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "vectors";
    end
    scoreboard.test_name = test_name;
    note($sformatf("core clock %0d ps, fabric clock %0d ps, seed %0d", core_high_ps + core_low_ps,
                   FABRIC_PERIOD_PS, seed));
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: run not finished after %0d us", limit_us));
        finish_run();
      end
    join_none
    run_test(test_name);
    scoreboard.final_check();
    finish_run();
  end

endmodule
