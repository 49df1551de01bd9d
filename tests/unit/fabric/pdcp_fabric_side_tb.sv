`timescale 1ps / 1ps

// Unit testbench of pdcp_fabric_side: traffic through every crossing and resets of either pin at any time
module pdcp_fabric_side_tb;

  // channels
  localparam int CMD = 0;
  localparam int CPL = 1;
  localparam int AR = 2;
  localparam int R = 3;
  localparam int AW = 4;
  localparam int B = 5;
  localparam int W = 6;
  localparam int CHANNELS = 7;

  // reset kinds
  localparam int CORE_PIN = 0;
  localparam int FABRIC_PIN = 1;
  localparam int BOTH_PINS = 2;

  typedef struct {
    logic [63:0]  key;
    logic [271:0] payload;
    int           epoch;
  } item_t;

  typedef struct {
    logic [7:0]  id;
    logic [34:0] serial;
    int          len;
    int          beat;
    int          epoch;
    longint      due;
  } burst_t;

  // clocks and pins
  int   core_period;
  int   fabric_period;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // DUT ports
  logic         core_rst_n_sync;
  logic         fabric_rst_n_sync;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_last = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [5:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [1:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [1:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [63:0]  cpl_data;
  logic         cmdq_valid;
  logic         cmdq_ready;
  logic         cmdq_last;
  logic [63:0]  cmdq_data;
  logic         cplq_valid;
  logic         cplq_ready;
  logic [63:0]  cplq_data = '0;
  logic [3:0]   cpl_departed;
  logic         ar_valid;
  logic         ar_ready;
  logic [5:0]   ar_id = '0;
  logic [39:0]  ar_addr = '0;
  logic [1:0]   ar_len = '0;
  logic         r_valid;
  logic         r_ready;
  logic [5:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         aw_valid;
  logic         aw_ready;
  logic [1:0]   aw_id = '0;
  logic [39:0]  aw_addr = '0;
  logic [1:0]   aw_len = '0;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data = '0;
  logic [31:0]  w_strb = '0;
  logic         w_last = 1'b0;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_id;
  logic [1:0]   b_resp;

  pdcp_fabric_side dut (.*);

  // run control
  int     errors = 0;
  int     core_epoch = 0;
  int     fabric_epoch = 0;
  bit     sources_on = 1'b0;
  int     gap_percent = 0;
  int     stall_percent = 0;
  int     memory_stall_percent = 0;
  bit     core_sinks_stall = 1'b0;
  bit     strict_ready = 1'b0;
  bit     core_reset_seen = 1'b0;
  bit     fabric_reset_seen = 1'b0;
  int     max_len = 3;
  int     packet_max = 6;
  int     read_latency_min = 4;
  int     read_latency_max = 40;
  int     write_latency_min = 4;
  int     write_latency_max = 40;
  int     minimum_reset;
  longint port_count [CHANNELS];
  longint delivered [CHANNELS];
  item_t  expected_cmd [$];
  item_t  expected_cpl [$];
  item_t  expected_ar [$];
  item_t  expected_r [$];
  item_t  expected_aw [$];
  item_t  expected_b [$];
  int     read_epoch [longint];
  int     write_epoch [longint];

  // coverage
  int     first_cycle_core [CHANNELS];
  int     first_cycle_cmd = 0;
  int     packets_cut = 0;
  int     words_dropped = 0;
  int     zero_strobe_beats = 0;
  int     raised_addresses_kept = 0;
  int     dropped_r_beats = 0;
  int     dropped_b_responses = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
    if (errors == 200) begin
      $display("ERRORS %0d, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // payload generators
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(logic [34:0] serial, int beat);
    logic [63:0] seed;
    seed = {27'd0, serial, 2'(beat)};
    return {mix(seed ^ 64'h1), mix(seed ^ 64'h2), mix(seed ^ 64'h3), serial[31:0], 8'(beat), 24'h5a5a5a};
  endfunction

  function automatic logic [31:0] beat_strobes(logic [34:0] serial, int beat);
    logic [63:0] value;
    value = mix({27'd0, serial, 2'(beat)} ^ 64'h77);
    return value[31:0] | 32'h1;
  endfunction

  function automatic logic [1:0] response_code(logic [34:0] serial, int beat);
    logic [63:0] value;
    value = mix({27'd0, serial, 2'(beat)} ^ 64'h99);
    return value[1:0];
  endfunction

  // scoreboard: a sink may see a subsequence of what was sent, and every gap must be an aborted item
  function automatic void expect_item(ref item_t queue [$], input logic [63:0] key, input logic [271:0] payload,
                                      input int epoch);
    item_t item;
    item.key = key;
    item.payload = payload;
    item.epoch = epoch;
    queue.push_back(item);
  endfunction

  function automatic void receive(ref item_t queue [$], input int channel, input logic [63:0] key,
                                  input logic [271:0] payload, input int sink_epoch, input bit allow_old);
    int index;
    index = -1;
    for (int i = 0; i < queue.size(); i++) begin
      if (queue[i].key == key) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("channel %0d: unexpected item %h", channel, key));
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (queue[0].epoch >= sink_epoch) begin
        fail($sformatf("channel %0d: item %h lost", channel, queue[0].key));
      end
      void'(queue.pop_front());
    end
    if (queue[0].epoch != sink_epoch && !(allow_old && queue[0].epoch < sink_epoch)) begin
      fail($sformatf("channel %0d: stale item %h of epoch %0d in epoch %0d", channel, key, queue[0].epoch, sink_epoch));
    end
    if (queue[0].payload != payload) begin
      fail($sformatf("channel %0d: item %h corrupted", channel, key));
    end
    void'(queue.pop_front());
    delivered[channel]++;
  endfunction

  function automatic void receive_in_order(ref item_t queue [$], input int channel, input logic [271:0] payload,
                                           input int sink_epoch);
    while (queue.size() > 0 && queue[0].epoch < sink_epoch) begin
      void'(queue.pop_front());
    end
    if (queue.size() == 0) begin
      fail($sformatf("channel %0d: unexpected item", channel));
      return;
    end
    if (queue[0].epoch != sink_epoch) begin
      fail($sformatf("channel %0d: item of epoch %0d in epoch %0d", channel, queue[0].epoch, sink_epoch));
    end
    if (queue[0].payload != payload) begin
      fail($sformatf("channel %0d: item %h corrupted", channel, queue[0].key));
    end
    void'(queue.pop_front());
    delivered[channel]++;
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99, 0) < percent;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("core_period=%d", core_period)) begin
      core_period = 943;
    end
    if (!$value$plusargs("fabric_period=%d", fabric_period)) begin
      fabric_period = 1250;
    end
  end

  initial begin
    #1;
    #($urandom_range(core_period - 1, 0));
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    #1;
    #($urandom_range(fabric_period - 1, 0));
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2);
      fabric_clk = 1'b0;
      #(fabric_period - fabric_period / 2);
    end
  end

  // One epoch per domain reset; an item may only reach a sink in the epoch it was sent in
  always @(negedge core_rst_n_sync) begin
    core_epoch++;
  end

  always @(negedge fabric_rst_n_sync) begin
    fabric_epoch++;
  end

  // Until a domain has been in reset once its state is random, so nothing is checked there
  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n_sync && !dut.fabric_only_rst_n) begin
      fabric_reset_seen <= 1'b1;
    end
  end

  // command sender, reset with the fabric
  logic [31:0] cmd_serial = '0;
  int          packet_left = 0;
  int          packet_epoch = 0;
  bit          packet_started = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cmd_valid <= 1'b0;
      packet_left = 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        if (!packet_started) begin
          packet_epoch = fabric_epoch;
          packet_started = 1'b1;
        end
        expect_item(expected_cmd, {32'd0, cmd_data[63:32]}, {207'd0, cmd_last, cmd_data}, packet_epoch);
        port_count[CMD]++;
        if (dut.u_command_ingress.discarding) begin
          words_dropped++;
        end
        packet_left--;
      end
      if (!(cmd_valid && !cmd_ready)) begin
        if (packet_left == 0 && sources_on) begin
          packet_left = $urandom_range(packet_max, 1);
          packet_started = 1'b0;
        end
        if (packet_left > 0 && !chance(gap_percent)) begin
          cmd_valid <= 1'b1;
          cmd_data <= {cmd_serial, 32'(mix({32'd0, cmd_serial}))};
          cmd_last <= packet_left == 1;
          cmd_serial++;
        end else begin
          cmd_valid <= 1'b0;
        end
      end
    end
  end

  // parser stand-in
  logic cmdq_ready_want = 1'b1;
  assign cmdq_ready = cmdq_ready_want && core_rst_n_sync;

  always @(posedge core_clk) begin
    if (cmdq_valid && cmdq_ready && core_reset_seen) begin
      receive(expected_cmd, CMD, {32'd0, cmdq_data[63:32]}, {207'd0, cmdq_last, cmdq_data}, core_epoch, 1'b0);
    end
    cmdq_ready_want <= !chance(stall_percent);
  end

  // completion source
  logic        cpl_present = 1'b0;
  logic [31:0] cpl_serial = '0;
  assign cplq_valid = cpl_present && core_rst_n_sync;

  always @(posedge core_clk) begin
    if (cplq_valid && cplq_ready) begin
      expect_item(expected_cpl, {32'd0, cplq_data[63:32]}, {208'd0, cplq_data}, core_epoch);
    end
    if (!cpl_present || (cplq_valid && cplq_ready)) begin
      if (sources_on && !chance(gap_percent)) begin
        cpl_present <= 1'b1;
        cplq_data <= {cpl_serial, 32'(mix({32'd1, cpl_serial}))};
        cpl_serial++;
      end else begin
        cpl_present <= 1'b0;
      end
    end
  end

  // completion sink
  int cpl_hold = 0;

  // Under back-pressure cpl_ready is also held low for long stretches, so that the egress fills and
  // departures fall well behind the completions it has taken
  always @(posedge fabric_clk) begin
    if (cpl_valid && cpl_ready && fabric_reset_seen) begin
      receive(expected_cpl, CPL, {32'd0, cpl_data[63:32]}, {208'd0, cpl_data}, fabric_epoch, 1'b0);
      port_count[CPL]++;
    end
    if (cpl_hold > 0) begin
      cpl_hold--;
    end else if (stall_percent > 0 && chance(2)) begin
      cpl_hold = $urandom_range(60, 10);
    end
    cpl_ready <= cpl_hold == 0 && !chance(stall_percent);
  end

  // read request source
  logic        ar_present = 1'b0;
  logic [34:0] ar_serial = '0;
  assign ar_valid = ar_present && core_rst_n_sync;

  always @(posedge core_clk) begin
    if (ar_valid && ar_ready) begin
      expect_item(expected_ar, {29'd0, ar_addr[39:5]}, {264'd0, ar_id, ar_len}, core_epoch);
      read_epoch[longint'(ar_addr[39:5])] = core_epoch;
    end
    if (!ar_present || (ar_valid && ar_ready)) begin
      if (sources_on && !chance(gap_percent)) begin
        ar_present <= 1'b1;
        ar_id <= 6'($urandom());
        ar_len <= 2'($urandom_range(max_len, 0));
        ar_addr <= {ar_serial, 5'd0};
        ar_serial++;
      end else begin
        ar_present <= 1'b0;
      end
    end
  end

  // read data sink
  logic r_ready_want = 1'b1;
  assign r_ready = r_ready_want && core_rst_n_sync;

  always @(posedge core_clk) begin
    if (r_valid && r_ready && core_reset_seen) begin
      receive(expected_r, R, {24'd0, r_data[63:24]}, {7'd0, r_id, r_data, r_resp, r_last}, core_epoch, 1'b0);
    end
    r_ready_want <= !(core_sinks_stall && chance(stall_percent));
  end

  // write source: AW first, then its beats, as the write packer issues them
  logic        aw_present = 1'b0;
  logic [34:0] aw_serial = '0;
  logic        w_present = 1'b0;
  burst_t      w_todo [$];
  assign aw_valid = aw_present && core_rst_n_sync;
  assign w_valid = w_present && core_rst_n_sync;

  always @(posedge core_clk) begin
    burst_t burst;
    if (!core_rst_n_sync) begin
      w_todo.delete();
      w_present <= 1'b0;
    end else begin
      if (aw_valid && aw_ready) begin
        expect_item(expected_aw, {29'd0, aw_addr[39:5]}, {268'd0, aw_id, aw_len}, core_epoch);
        write_epoch[longint'(aw_addr[39:5])] = core_epoch;
        burst.id = {6'd0, aw_id};
        burst.serial = aw_addr[39:5];
        burst.len = int'(aw_len);
        burst.beat = 0;
        burst.epoch = core_epoch;
        burst.due = 0;
        w_todo.push_back(burst);
      end
      if (w_valid && w_ready) begin
        w_todo[0].beat++;
        if (w_todo[0].beat > w_todo[0].len) begin
          void'(w_todo.pop_front());
        end
      end
      if (!aw_present || (aw_valid && aw_ready)) begin
        if (sources_on && !chance(gap_percent)) begin
          aw_present <= 1'b1;
          aw_id <= 2'($urandom());
          aw_len <= 2'($urandom_range(max_len, 0));
          aw_addr <= {aw_serial, 5'd0};
          aw_serial++;
        end else begin
          aw_present <= 1'b0;
        end
      end
      if (!w_present || (w_valid && w_ready)) begin
        if (w_todo.size() > 0 && !chance(gap_percent)) begin
          w_present <= 1'b1;
          w_data <= beat_data(w_todo[0].serial, w_todo[0].beat);
          w_strb <= beat_strobes(w_todo[0].serial, w_todo[0].beat);
          w_last <= w_todo[0].beat == w_todo[0].len;
        end else begin
          w_present <= 1'b0;
        end
      end
    end
  end

  // write response sink
  logic b_ready_want = 1'b1;
  assign b_ready = b_ready_want && core_rst_n_sync;

  always @(posedge core_clk) begin
    if (b_valid && b_ready && core_reset_seen) begin
      receive_in_order(expected_b, B, {268'd0, b_id, b_resp}, core_epoch);
    end
    b_ready_want <= !(core_sinks_stall && chance(stall_percent));
  end

  // memory model, reset with the fabric pin
  burst_t      reads [$];
  burst_t      writes [$];
  burst_t      responses [$];
  logic [34:0] read_shown;
  logic [34:0] response_shown;
  bit          abort_seen = 1'b0;
  bit          ar_raised = 1'b0;
  bit          aw_raised = 1'b0;
  bit          w_raised = 1'b0;
  logic [39:0] ar_raised_addr;
  logic [39:0] aw_raised_addr;

  function automatic bit fixed_fields_wrong(logic [7:0] len, logic [2:0] size, logic [1:0] burst, logic [3:0] cache,
                                            logic [2:0] prot, logic [4:0] low_addr);
    return len > 8'd3 || size != 3'd5 || burst != 2'd1 || cache != 4'd3 || prot != 3'd0 || low_addr != 5'd0;
  endfunction

  function automatic int pick_ready(ref burst_t list [$]);
    logic [255:0] seen;
    int           pick;
    int           candidates;
    seen = '0;
    pick = -1;
    candidates = 0;
    for (int i = 0; i < list.size(); i++) begin
      if (!seen[list[i].id]) begin
        seen[list[i].id] = 1'b1;
        if (list[i].due <= $time) begin
          candidates++;
          if (pick < 0 || $urandom_range(candidates - 1, 0) == 0) begin
            pick = i;
          end
        end
      end
    end
    return pick;
  endfunction

  always @(posedge fabric_clk) begin
    burst_t burst;
    int     index;
    bit     old;
    if (!fabric_rst_n) begin
      reads.delete();
      writes.delete();
      responses.delete();
      ar_raised = 1'b0;
      aw_raised = 1'b0;
      w_raised = 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      // first cycle of a fabric domain reset: what is raised now may still leave
      if (!fabric_rst_n_sync && !abort_seen) begin
        ar_raised = m_axi_arvalid;
        ar_raised_addr = m_axi_araddr;
        aw_raised = m_axi_awvalid;
        aw_raised_addr = m_axi_awaddr;
        w_raised = m_axi_wvalid;
      end

      // read address
      if (m_axi_arvalid && m_axi_arready) begin
        port_count[AR]++;
        if (fixed_fields_wrong(m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_araddr[4:0])) begin
          fail("AR fixed fields wrong");
        end
        if (ar_raised && m_axi_araddr == ar_raised_addr) begin
          raised_addresses_kept++;
        end
        receive(expected_ar, AR, {29'd0, m_axi_araddr[39:5]}, {264'd0, m_axi_arid, m_axi_arlen[1:0]}, fabric_epoch,
                ar_raised && m_axi_araddr == ar_raised_addr);
        ar_raised = 1'b0;
        burst.id = {2'd0, m_axi_arid};
        burst.serial = m_axi_araddr[39:5];
        burst.len = int'(m_axi_arlen);
        burst.beat = 0;
        burst.epoch = read_epoch.exists(longint'(m_axi_araddr[39:5])) ? read_epoch[longint'(m_axi_araddr[39:5])] : -1;
        burst.due = $time + longint'($urandom_range(read_latency_max, read_latency_min)) * fabric_period;
        reads.push_back(burst);
      end

      // read data
      if (m_axi_rvalid && m_axi_rready) begin
        port_count[R]++;
        index = -1;
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].serial == read_shown) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          fail("memory lost its own read");
        end else begin
          if (reads[index].epoch < fabric_epoch) begin
            dropped_r_beats++;
          end
          expect_item(expected_r, {24'd0, m_axi_rdata[63:24]}, {7'd0, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}, reads[index].epoch);
          reads[index].beat++;
          if (reads[index].beat > reads[index].len) begin
            reads.delete(index);
          end
        end
      end

      // write data, always for a burst whose address was already taken
      if (m_axi_wvalid && m_axi_wready) begin
        port_count[W]++;
        if (writes.size() == 0) begin
          fail("W beat with no address");
        end else begin
          old = writes[0].epoch < fabric_epoch;
          if (m_axi_wlast != (writes[0].beat == writes[0].len)) begin
            fail("wlast on the wrong beat");
          end
          if (m_axi_wstrb == '0) begin
            zero_strobe_beats++;
            if (!old) begin
              fail("zero strobes in a live burst");
            end
          end else begin
            if (old && !w_raised) begin
              fail("aborted burst finished with live strobes");
            end
            if (m_axi_wdata != beat_data(writes[0].serial, writes[0].beat) ||
                m_axi_wstrb != beat_strobes(writes[0].serial, writes[0].beat)) begin
              fail("W beat corrupted");
            end
          end
          w_raised = 1'b0;
          writes[0].beat++;
          if (writes[0].beat > writes[0].len) begin
            burst = writes[0];
            burst.due = $time + longint'($urandom_range(write_latency_max, write_latency_min)) * fabric_period;
            responses.push_back(burst);
            void'(writes.pop_front());
          end
        end
      end

      // write address
      if (m_axi_awvalid && m_axi_awready) begin
        port_count[AW]++;
        if (fixed_fields_wrong(m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot, m_axi_awaddr[4:0])) begin
          fail("AW fixed fields wrong");
        end
        if (aw_raised && m_axi_awaddr == aw_raised_addr) begin
          raised_addresses_kept++;
        end
        receive(expected_aw, AW, {29'd0, m_axi_awaddr[39:5]}, {268'd0, m_axi_awid, m_axi_awlen[1:0]}, fabric_epoch,
                aw_raised && m_axi_awaddr == aw_raised_addr);
        aw_raised = 1'b0;
        burst.id = {6'd0, m_axi_awid};
        burst.serial = m_axi_awaddr[39:5];
        burst.len = int'(m_axi_awlen);
        burst.beat = 0;
        burst.epoch = write_epoch.exists(longint'(m_axi_awaddr[39:5])) ? write_epoch[longint'(m_axi_awaddr[39:5])] : -1;
        burst.due = 0;
        writes.push_back(burst);
      end

      // write response
      if (m_axi_bvalid && m_axi_bready) begin
        port_count[B]++;
        index = -1;
        for (int i = 0; i < responses.size(); i++) begin
          if (responses[i].serial == response_shown) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          fail("memory lost its own response");
        end else begin
          if (responses[index].epoch < fabric_epoch) begin
            dropped_b_responses++;
          end
          expect_item(expected_b, {29'd0, responses[index].serial}, {268'd0, m_axi_bid, m_axi_bresp}, responses[index].epoch);
          responses.delete(index);
        end
      end

      // drive read data
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        index = pick_ready(reads);
        if (index >= 0 && !chance(memory_stall_percent)) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= reads[index].id[5:0];
          m_axi_rdata <= beat_data(reads[index].serial, reads[index].beat);
          m_axi_rresp <= response_code(reads[index].serial, reads[index].beat);
          m_axi_rlast <= reads[index].beat == reads[index].len;
          read_shown = reads[index].serial;
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end

      // drive write response
      if (!(m_axi_bvalid && !m_axi_bready)) begin
        index = pick_ready(responses);
        if (index >= 0 && !chance(memory_stall_percent)) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= responses[index].id[1:0];
          m_axi_bresp <= response_code(responses[index].serial, 0);
          response_shown = responses[index].serial;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end

      m_axi_arready <= !chance(memory_stall_percent);
      m_axi_awready <= !chance(memory_stall_percent);
      m_axi_wready <= writes.size() > 0 && !chance(memory_stall_percent);
    end
    abort_seen = !fabric_rst_n_sync;
  end

  // port rules on the fabric side
  int          core_low_samples = 0;
  bit          fabric_running_before = 1'b0;
  bit          ar_waiting = 1'b0;
  bit          aw_waiting = 1'b0;
  bit          w_waiting = 1'b0;
  bit          cpl_waiting = 1'b0;
  logic [48:0] ar_held;
  logic [43:0] aw_held;
  logic [288:0] w_held;
  logic [63:0] cpl_held;
  bit          cmd_ready_before = 1'b0;
  bit          discarding_before = 1'b0;

  always @(posedge fabric_clk) begin
    core_low_samples = core_rst_n_sync ? 0 : core_low_samples + 1;
    if (!fabric_reset_seen) begin
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      cpl_waiting = 1'b0;
    end

    // nothing is taken or offered while the logic behind the port is in reset
    if (fabric_reset_seen && (!fabric_rst_n_sync || core_low_samples >= 3) && (cmd_ready || cpl_valid)) begin
      fail("command or completion port open while a domain is in reset");
    end
    if (fabric_reset_seen && !dut.fabric_only_rst_n && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready)) begin
      fail("AXI port active in reset");
    end
    if (strict_ready && dut.fabric_only_rst_n && (!m_axi_rready || !m_axi_bready)) begin
      fail("rready or bready dropped outside reset");
    end

    // a raised address or beat stays until taken
    if (fabric_reset_seen && dut.fabric_only_rst_n && fabric_rst_n) begin
      if (ar_waiting && (!m_axi_arvalid || ar_held != {m_axi_arid, m_axi_araddr, m_axi_arlen[2:0]})) begin
        fail("AR withdrawn or changed before it was taken");
      end
      if (aw_waiting && (!m_axi_awvalid || aw_held != {m_axi_awid, m_axi_awaddr, m_axi_awlen[1:0]})) begin
        fail("AW withdrawn or changed before it was taken");
      end
      if (w_waiting && (!m_axi_wvalid || w_held != {m_axi_wlast, m_axi_wstrb, m_axi_wdata})) begin
        fail("W beat withdrawn or changed before it was taken");
      end
    end
    if (fabric_reset_seen && fabric_rst_n_sync && cpl_waiting && (!cpl_valid || cpl_held != cpl_data)) begin
      fail("completion withdrawn or changed before it was taken");
    end
    ar_waiting = m_axi_arvalid && !m_axi_arready;
    ar_held = {m_axi_arid, m_axi_araddr, m_axi_arlen[2:0]};
    aw_waiting = m_axi_awvalid && !m_axi_awready;
    aw_held = {m_axi_awid, m_axi_awaddr, m_axi_awlen[1:0]};
    w_waiting = m_axi_wvalid && !m_axi_wready;
    w_held = {m_axi_wlast, m_axi_wstrb, m_axi_wdata};
    cpl_waiting = cpl_valid && !cpl_ready;
    cpl_held = cpl_data;

    // the command port stays closed until nothing from before the reset is owed
    if (cmd_ready) begin
      foreach (reads[i]) begin
        if (reads[i].epoch < fabric_epoch) begin
          fail("command port open while read beats are owed");
          break;
        end
      end
      foreach (writes[i]) begin
        if (writes[i].epoch < fabric_epoch) begin
          fail("command port open while a write burst is unfinished");
          break;
        end
      end
      foreach (responses[i]) begin
        if (responses[i].epoch < fabric_epoch) begin
          fail("command port open while a write response is owed");
          break;
        end
      end
      if (m_axi_arvalid && read_epoch[longint'(m_axi_araddr[39:5])] < fabric_epoch) begin
        fail("command port open while an old read address is raised");
      end
      if (m_axi_awvalid && write_epoch[longint'(m_axi_awaddr[39:5])] < fabric_epoch) begin
        fail("command port open while an old write address is raised");
      end
    end

    // coverage
    if (cmd_ready && !cmd_ready_before && cmd_valid) begin
      first_cycle_cmd++;
    end
    if (dut.u_command_ingress.discarding && !discarding_before) begin
      packets_cut++;
    end
    cmd_ready_before = cmd_ready;
    discarding_before = dut.u_command_ingress.discarding;
  end

  // port rules on the core side
  bit     core_running_before = 1'b0;
  longint core_fall_time = 0;

  always @(negedge core_rst_n_sync) begin
    core_fall_time = $time;
  end

  // The fabric side learns of a core reset up to two fabric cycles after the core domain does
  always @(posedge core_clk) begin
    if (fabric_reset_seen && !core_rst_n_sync && $time - core_fall_time > 2 * fabric_period && (cmd_ready || cpl_valid)) begin
      fail("command or completion port open while the core domain is in reset");
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_seen && !core_rst_n_sync && (cmdq_valid || r_valid || b_valid || cplq_ready || ar_ready || aw_ready || w_ready)) begin
      fail("core-side port active in reset");
    end
    if (core_rst_n_sync && !core_running_before) begin
      if (cplq_valid && cplq_ready) begin
        first_cycle_core[CPL]++;
      end
      if (ar_valid && ar_ready) begin
        first_cycle_core[AR]++;
      end
      if (aw_valid && aw_ready) begin
        first_cycle_core[AW]++;
      end
    end
    core_running_before = core_rst_n_sync;
  end

  // completion departures
  longint cpl_beats = 0;
  longint cpl_reported = 0;
  longint cpl_entered = 0;
  longint cpl_quiet_since = 0;
  longint cpl_checked_since = -1;
  longint departures_total = 0;
  longint egress_held_worst = 0;
  int     cpl_stall_run = 0;
  int     cpl_stall_longest = 0;
  int     quiet_checks = 0;
  int     quiet_point_checks = 0;
  bit     departures_ahead = 1'b0;
  bit     departures_wrong = 1'b0;

  function automatic bit departures_counted();
    return core_reset_seen && fabric_reset_seen && core_rst_n_sync && fabric_rst_n_sync;
  endfunction

  function automatic longint departure_settle();
    return 8 * longint'(core_period) + 8 * longint'(fabric_period);
  endfunction

  // A reset of either domain aborts every completion, so both counts restart once both domains are out of it
  always @(posedge fabric_clk) begin
    if (!departures_counted()) begin
      cpl_beats = 0;
      cpl_quiet_since = $time;
    end else if (cpl_valid && cpl_ready) begin
      cpl_beats++;
      cpl_quiet_since = $time;
    end
    cpl_stall_run = (cpl_valid && !cpl_ready) ? cpl_stall_run + 1 : 0;
    if (cpl_stall_run > cpl_stall_longest) begin
      cpl_stall_longest = cpl_stall_run;
    end
  end

  always @(posedge core_clk) begin
    if (!departures_counted()) begin
      cpl_reported = 0;
      cpl_entered = 0;
      cpl_quiet_since = $time;
      departures_ahead = 1'b0;
    end else begin
      cpl_reported += longint'(cpl_departed);
      departures_total += longint'(cpl_departed);
      if (cplq_valid && cplq_ready) begin
        cpl_entered++;
      end
      if (cpl_entered - cpl_beats > egress_held_worst) begin
        egress_held_worst = cpl_entered - cpl_beats;
      end

      // never ahead of the port
      if (cpl_reported > cpl_beats && !departures_ahead) begin
        fail($sformatf("%0d completion departures reported, only %0d taken at the port", cpl_reported, cpl_beats));
      end
      departures_ahead = cpl_reported > cpl_beats;

      // all reported once the port is quiet
      if ($time - cpl_quiet_since >= departure_settle()) begin
        if (cpl_checked_since != cpl_quiet_since) begin
          cpl_checked_since = cpl_quiet_since;
          departures_wrong = 1'b0;
          quiet_checks++;
        end
        if (cpl_reported != cpl_beats && !departures_wrong) begin
          fail($sformatf("%0d completion departures reported for %0d taken at the port, %0d ps after the last",
                         cpl_reported, cpl_beats, $time - cpl_quiet_since));
          departures_wrong = 1'b1;
        end
      end
    end
  end

  task automatic check_departures(string point);
    int cycles;
    cycles = 0;
    do begin
      @(posedge core_clk);
      #1;
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: completion port never went quiet", point));
        return;
      end
    end while ($time - cpl_quiet_since < departure_settle());
    if (cpl_reported != cpl_beats) begin
      fail($sformatf("%s: %0d completion departures reported for %0d taken at the port", point, cpl_reported, cpl_beats));
    end
    quiet_point_checks++;
  endtask

  // sequence helpers
  task automatic fabric_cycles(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic traffic(int gap, int stall, int memory_stall, bit sink_stall, int longest);
    gap_percent = gap;
    stall_percent = stall;
    memory_stall_percent = memory_stall;
    core_sinks_stall = sink_stall;
    max_len = longest;
  endtask

  longint release_time;

  task automatic pulse(int kind, int length, int skew_assert, int skew_release);
    if (kind == CORE_PIN) begin
      core_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
    end else if (kind == FABRIC_PIN) begin
      fabric_rst_n = 1'b0;
      #(length);
      fabric_rst_n = 1'b1;
    end else begin
      if (skew_assert >= 0) begin
        core_rst_n = 1'b0;
        #(skew_assert);
        fabric_rst_n = 1'b0;
      end else begin
        fabric_rst_n = 1'b0;
        #(-skew_assert);
        core_rst_n = 1'b0;
      end
      #(length);
      if (skew_release >= 0) begin
        core_rst_n = 1'b1;
        #(skew_release);
        fabric_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b1;
        #(-skew_release);
        core_rst_n = 1'b1;
      end
    end
    release_time = $time;
  endtask

  // time from the later pin release to the first cmd_ready, in ps
  task automatic wait_ready(output longint delay);
    int cycles;
    cycles = 0;
    while (cmd_ready !== 1'b1) begin
      @(posedge fabric_clk);
      #1;
      cycles++;
      if (cycles > 20000) begin
        fail("cmd_ready never came back after a reset");
        $display("BENCH FAIL");
        $finish;
      end
    end
    delay = $time - 1 - release_time;
  endtask

  longint ready_worst [4];
  longint ready_best [4];
  int     events [4];
  longint drain_worst = 0;
  int     owed_beats_worst = 0;
  int     owed_responses_worst = 0;

  // slot 3 holds core resets with nothing owed
  task automatic reset_event(int kind, int slot, int length, int skew_assert, int skew_release, output longint delay);
    pulse(kind, length, skew_assert, skew_release);
    wait_ready(delay);
    events[slot]++;
    if (delay > ready_worst[slot]) begin
      ready_worst[slot] = delay;
    end
    if (ready_best[slot] == 0 || delay < ready_best[slot]) begin
      ready_best[slot] = delay;
    end
    if (core_epoch != fabric_epoch) begin
      fail($sformatf("domains counted %0d and %0d resets", core_epoch, fabric_epoch));
    end
  endtask

  task automatic measure_rates(string label, int cycles, bit enforce);
    longint start [CHANNELS];
    real    rate;
    for (int c = 0; c < CHANNELS; c++) begin
      start[c] = port_count[c];
    end
    fabric_cycles(cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      rate = real'(port_count[c] - start[c]) / real'(cycles);
      $display("RATE %s %s %.3f per fabric cycle", label, channel_name(c), rate);
      if (enforce && rate < 0.99 && (label == "single" || c == R || c == W || c == CMD || c == CPL)) begin
        fail($sformatf("%s %s rate %.3f below full rate", label, channel_name(c), rate));
      end
    end
  endtask

  function automatic string channel_name(int channel);
    case (channel)
      CMD: return "cmd";
      CPL: return "cpl";
      AR: return "ar";
      R: return "r";
      AW: return "aw";
      B: return "b";
      default: return "w";
    endcase
  endfunction

  function automatic void check_delivered(ref item_t queue [$], input int channel);
    foreach (queue[i]) begin
      if (queue[i].epoch == core_epoch) begin
        fail($sformatf("%s item %h never arrived", channel_name(channel), queue[i].key));
        break;
      end
    end
  endfunction

  // sequence
  int     kind;
  int     length;
  longint delay;

  initial begin
    #2;
    minimum_reset = 4 * (core_period > fabric_period ? core_period : fabric_period)
                  + (core_period > fabric_period ? fabric_period : core_period);
    void'($value$plusargs("reset_length=%d", minimum_reset));
    $display("CLOCKS core %0d ps fabric %0d ps, minimum reset %0d ps", core_period, fabric_period, minimum_reset);

    // power-up from a random state, at the minimum length, both pins or the fabric pin alone
    if ($urandom_range(1, 0) == 1) begin
      core_rst_n = 1'b1;
    end
    #(minimum_reset);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_time = $time;
    wait_ready(delay);
    fabric_cycles(4);
    core_epoch = 0;
    fabric_epoch = 0;
    $display("POWERUP release to cmd_ready %.2f ns", real'(delay) / 1000.0);

    // full rate, single-beat bursts so that every channel can move once a cycle
    strict_ready = core_period <= fabric_period;
    traffic(0, 0, 0, 1'b0, 0);
    read_latency_min = 8;
    read_latency_max = 8;
    write_latency_min = 4;
    write_latency_max = 4;
    sources_on = 1'b1;
    fabric_cycles(300);
    measure_rates("single", 3000, core_period <= fabric_period);
    traffic(0, 0, 0, 1'b0, 3);
    fabric_cycles(300);
    measure_rates("burst", 3000, core_period <= fabric_period);

    // random traffic with back-pressure everywhere
    strict_ready = 1'b0;
    read_latency_min = 4;
    read_latency_max = 60;
    write_latency_min = 4;
    write_latency_max = 60;
    traffic(30, 30, 30, 1'b1, 3);
    fabric_cycles(4000);

    // each reset alone and both together, asserted at every offset across several cycles
    for (int pass = 0; pass < 240; pass++) begin
      kind = pass % 3;
      if ((pass / 3) % 2 == 0) begin
        traffic(0, 0, 0, 1'b0, (pass / 6) % 4);
      end else begin
        traffic(30, 30, 30, 1'b1, 3);
      end
      fabric_cycles($urandom_range(300, 60));
      @(posedge fabric_clk);
      #(((pass / 3) * 211) % (6 * fabric_period));
      length = (pass % 5 == 4) ? minimum_reset + $urandom_range(4 * fabric_period, 0) : minimum_reset;
      reset_event(kind, kind, length, $urandom_range(4000, 0) - 2000, $urandom_range(4000, 0) - 2000, delay);
    end

    // drain after a core reset with many reads and writes outstanding
    traffic(10, 10, 0, 1'b0, 3);
    read_latency_min = 300;
    read_latency_max = 500;
    write_latency_min = 300;
    write_latency_max = 500;
    for (int pass = 0; pass < 4; pass++) begin
      fabric_cycles(700);
      if (int'(dut.u_axi_read.owed_beats) > owed_beats_worst) begin
        owed_beats_worst = int'(dut.u_axi_read.owed_beats);
      end
      if (int'(dut.u_axi_write.owed_responses) > owed_responses_worst) begin
        owed_responses_worst = int'(dut.u_axi_write.owed_responses);
      end
      reset_event(CORE_PIN, CORE_PIN, minimum_reset, 0, 0, delay);
      if (delay > drain_worst) begin
        drain_worst = delay;
      end
    end
    read_latency_min = 4;
    read_latency_max = 60;
    write_latency_min = 4;
    write_latency_max = 60;

    // packets cut by a core reset
    traffic(50, 20, 20, 1'b1, 3);
    packet_max = 10;
    for (int pass = 0; pass < 16; pass++) begin
      fabric_cycles($urandom_range(80, 20));
      while (!dut.u_command_ingress.in_packet) begin
        @(posedge fabric_clk);
      end
      #($urandom_range(2 * fabric_period, 0));
      reset_event(CORE_PIN, CORE_PIN, minimum_reset, 0, 0, delay);
    end
    packet_max = 6;

    // core resets with nothing owed, then a command in the first open cycle
    for (int pass = 0; pass < 12; pass++) begin
      sources_on = 1'b0;
      fabric_cycles(400);
      check_departures("idle before a core reset");
      #($urandom_range(fabric_period, 0));
      sources_on = 1'b1;
      reset_event(CORE_PIN, 3, minimum_reset, 0, 0, delay);
    end

    // wind down and account for everything of the last epoch
    traffic(0, 0, 0, 1'b0, 3);
    fabric_cycles(500);
    sources_on = 1'b0;
    fabric_cycles(3000);
    check_delivered(expected_cmd, CMD);
    check_delivered(expected_cpl, CPL);
    check_delivered(expected_ar, AR);
    check_delivered(expected_r, R);
    check_delivered(expected_aw, AW);
    check_delivered(expected_b, B);
    if (reads.size() != 0 || writes.size() != 0 || responses.size() != 0) begin
      fail("memory still has work at the end");
    end
    if (dut.u_axi_read.owed_beats != 0 || dut.u_axi_write.owed_responses != 0) begin
      fail("owed counters not zero at the end");
    end
    check_departures("end");

    // summary
    for (int k = 0; k < 4; k++) begin
      $display("RESET %s events %0d release to cmd_ready %.2f to %.2f ns (%.1f to %.1f fabric cycles)",
               k == CORE_PIN ? "core" : (k == FABRIC_PIN ? "fabric" : (k == BOTH_PINS ? "both" : "core-idle")), events[k],
               real'(ready_best[k]) / 1000.0, real'(ready_worst[k]) / 1000.0,
               real'(ready_best[k]) / real'(fabric_period), real'(ready_worst[k]) / real'(fabric_period));
    end
    $display("DRAIN owed beats up to %0d, owed responses up to %0d, release to cmd_ready up to %.1f ns",
             owed_beats_worst, owed_responses_worst, real'(drain_worst) / 1000.0);
    $display("DROP r beats %0d, b responses %0d, zero-strobe beats %0d, raised addresses kept %0d",
             dropped_r_beats, dropped_b_responses, zero_strobe_beats, raised_addresses_kept);
    $display("CUT packets %0d, words dropped %0d", packets_cut, words_dropped);
    $display("FIRST cycle after reset: cmd %0d, cplq %0d, ar %0d, aw %0d",
             first_cycle_cmd, first_cycle_core[CPL], first_cycle_core[AR], first_cycle_core[AW]);
    $display("DELIVERED cmd %0d, cpl %0d, ar %0d, r %0d, aw %0d, b %0d, w beats %0d",
             delivered[CMD], delivered[CPL], delivered[AR], delivered[R], delivered[AW], delivered[B], port_count[W]);
    $display("DEPARTED %0d reported, %0d quiet checks and %0d at set points, egress held up to %0d, cpl_ready low up to %0d fabric cycles",
             departures_total, quiet_checks, quiet_point_checks, egress_held_worst, cpl_stall_longest);
    if (packets_cut == 0 || words_dropped == 0 || zero_strobe_beats == 0 || dropped_r_beats == 0 || dropped_b_responses == 0) begin
      fail("a reset case was not reached");
    end
    if (first_cycle_cmd == 0 || first_cycle_core[CPL] == 0 || first_cycle_core[AR] == 0 || first_cycle_core[AW] == 0) begin
      fail("no access in the first cycle after a reset");
    end
    if (quiet_checks == 0 || egress_held_worst < 4 || cpl_stall_longest < 16) begin
      fail("completion departures were not held back");
    end
    $display("ERRORS %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
