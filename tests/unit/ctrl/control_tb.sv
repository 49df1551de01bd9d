// Unit testbench of pdcp_control, with behavioural lanes and data path around it
`timescale 1ns / 1ps

module control_tb;
  import pdcp_pkg::*;
  import control_model_pkg::*;

  localparam longint TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT ports
  logic                   cmdq_valid = 1'b0;
  logic                   cmdq_ready;
  logic                   cmdq_last = 1'b0;
  logic [63:0]            cmdq_data = '0;
  logic                   cplq_valid;
  logic                   cplq_ready = 1'b0;
  logic [63:0]            cplq_data;
  logic [3:0]             cpl_departed = 4'd0;
  logic                   disp_valid;
  logic                   disp_ready = 1'b0;
  logic [1:0]             disp_lane;
  logic [3:0]             disp_ctx;
  logic [6:0]             disp_tag;
  logic [39:0]            disp_dest;
  logic [7:0]             disp_seg_ptr;
  logic [3:0]             disp_nseg;
  logic [13:0]            disp_length;
  logic                   seg_req_valid = 1'b0;
  logic                   seg_req_ready;
  logic [7:0]             seg_req_ptr = '0;
  logic                   seg_req_last = 1'b0;
  logic                   seg_rsp_valid;
  logic [127:0]           seg_rsp_data;
  logic                   iodone_valid = 1'b0;
  logic [1:0]             iodone_lane = '0;
  logic [3:0]             iodone_ctx = '0;
  logic [1:0]             iodone_status = '0;
  logic [LANES-1:0]       wo_valid;
  logic [3:0]             wo_ctx;
  logic [6:0]             wo_tag;
  logic [1:0]             wo_cipher;
  logic [1:0]             wo_integ;
  logic [31:0]            wo_count;
  logic [4:0]             wo_bearer;
  logic                   wo_dir;
  logic [1:0]             wo_hdr_len;
  logic [13:0]            wo_length;
  logic [1:0]             wo_cipher_entry;
  logic [1:0]             wo_integ_entry;
  logic [LANES-1:0]       rk_valid;
  logic [LANES-1:0]       rk_inval;
  logic [LANES-1:0][1:0]  rk_entry;
  logic [3:0]             rk_row;
  logic [127:0]           rk_data;
  logic [LANES-1:0]       done_valid = '0;
  logic [LANES-1:0][3:0]  done_ctx = '0;
  logic [LANES-1:0][6:0]  done_tag = '0;
  logic [LANES-1:0][1:0]  done_status = '0;
  logic [LANES-1:0][31:0] done_maci = '0;

  pdcp_control dut (.*);

  // bench state
  longint cycle = 0;
  int     errors = 0;
  Packet  packets [int];
  int     next_seq = 0;
  int     delivered = 0;
  int     accepted_packets = 0;

  logic [64:0] cmd_words [$];
  bit          cmd_tight [$];
  bit          cmd_counts [$];
  int          words_pushed = 0;
  int          words_taken = 0;
  longint      taken_at [int];

  real p_command = 0.8;
  real p_cpl_ready = 0.8;
  real p_disp_ready = 0.7;
  real p_seg_request = 0.7;

  // reference state of the engine
  logic [127:0] slot_key [16];
  bit           slot_loaded [16];
  schedule_t    slot_schedule [16];
  logic [63:0]  context_word [128];
  bit           context_written [128];

  // lane models
  bit          lane_ctx_busy [4][16];
  bit          lane_ctx_running [4][16];
  logic [3:0]  lane_ctx_pins [4][16];
  int          lane_ctx_seq [4][16];
  logic [127:0] cache [4][4][11];
  logic [10:0] cache_rows [4][4];
  int          cache_next [4][4];
  int          lane_pending [4][$];
  longint      last_mac [4];
  int          inval_count [4];
  int          fill_count [4];
  int          dispatched_to [4];
  int          double_finish = 0;
  int          work_orders = 0;
  longint      last_work_order = 0;
  int          max_in_flight = 0;

  // data path model
  int          jobs [$];
  int          job_next [int];
  int          job_entries [int];
  logic [7:0]  job_ptr [int];
  bit          request_up = 1'b0;
  int          request_seq;
  int          request_index;
  int          response_seq [$];
  int          response_index [$];
  int          io_pending [$];

  function automatic void fail(input string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic bit chance(input real p);
    return ($urandom_range(0, 999) < int'(p * 1000.0));
  endfunction

  // command words
  function automatic void push_word(input logic [63:0] data, input bit last, input bit tight, input bit counts);
    cmd_words.push_back({last, data});
    cmd_tight.push_back(tight);
    cmd_counts.push_back(counts && last);
    words_pushed++;
  endfunction

  function automatic logic [63:0] noise();
    return {$urandom(), $urandom()};
  endfunction

  function automatic Packet new_record(input bit bad);
    Packet p = new();
    p.seq = next_seq;
    p.bad = bad;
    p.nseg = 0;
    p.length = 0;
    p.lane_status = STATUS_DONE;
    p.io_status = STATUS_DONE;
    p.done_delay = $urandom_range(4, 60);
    p.io_delay = $urandom_range(2, 60);
    p.done_held = 0;
    p.io_held = 0;
    p.dispatched = 0;
    p.done_sent = 0;
    p.io_sent = 0;
    p.lane = -1;
    p.completion = {STATUS_BAD_COMMAND, 7'(next_seq), 55'd0};
    packets[next_seq] = p;
    next_seq++;
    return p;
  endfunction

  // packets
  function automatic void key_load(input int slot, input logic [127:0] key, input bit tight);
    push_word({4'd1, noise()[59:52], 4'(slot), noise()[47:0]}, 1'b0, tight, 1'b0);
    push_word(key[127:64], 1'b0, 1'b0, 1'b0);
    push_word(key[63:0], 1'b1, 1'b0, 1'b0);
    slot_key[slot] = key;
    slot_loaded[slot] = 1;
    slot_schedule[slot] = expand_key(key);
  endfunction

  function automatic logic [63:0] context_fields(input logic [1:0] cipher, input logic [1:0] integ,
                                                 input int cipher_slot, input int integ_slot,
                                                 input int hdr_len, input int bearer, input bit dir);
    logic [63:0] word;
    word = noise();
    word[4:0] = 5'(bearer);
    word[5] = dir;
    word[9:8] = cipher;
    word[13:12] = integ;
    word[19:16] = 4'(cipher_slot);
    word[23:20] = 4'(integ_slot);
    word[25:24] = 2'(hdr_len);
    return word;
  endfunction

  function automatic void bearer_write(input int ctx, input logic [63:0] fields, input bit tight);
    push_word({4'd2, noise()[59:55], 7'(ctx), noise()[47:0]}, 1'b0, tight, 1'b0);
    push_word(fields, 1'b1, 1'b0, 1'b0);
    context_word[ctx] = fields;
    context_written[ctx] = 1;
  endfunction

  // A PDU with the given segment lengths. The record says whether the engine must reject it.
  function automatic Packet pdu(input int ctx, input int lengths [], input bit tight);
    Packet p;
    logic [63:0] fields;
    bit bad;
    int total;
    int nseg;
    bit needs_cipher;
    bit needs_integ;

    nseg = lengths.size();
    total = 0;
    bad = 0;
    foreach (lengths[i]) begin
      total += lengths[i];
      if (lengths[i] == 0) begin
        bad = 1;
      end
    end
    fields = context_word[ctx];
    needs_cipher = fields[9:8] != 2'd0;
    needs_integ = fields[13:12] == 2'd1 || fields[13:12] == 2'd2;
    if (!context_written[ctx] || fields[9:8] == 2'd3) begin
      bad = 1;
    end
    if (context_written[ctx] && needs_cipher && !slot_loaded[fields[19:16]]) begin
      bad = 1;
    end
    if (context_written[ctx] && needs_integ && !slot_loaded[fields[23:20]]) begin
      bad = 1;
    end
    if (total > MAX_PDU_BYTES || total < int'(fields[25:24])) begin
      bad = 1;
    end

    p = new_record(bad);
    p.ctx = 7'(ctx);
    p.count = $urandom();
    p.dest = {$urandom(), $urandom()};
    p.nseg = nseg;
    p.length = total;
    p.cipher = fields[9:8];
    p.integ = fields[13:12];
    p.cipher_slot = fields[19:16];
    p.integ_slot = fields[23:20];
    p.hdr_len = fields[25:24];
    p.bearer = fields[4:0];
    p.dir = fields[5];
    p.cipher_schedule = slot_schedule[fields[19:16]];
    p.integ_schedule = slot_schedule[fields[23:20]];
    if ($urandom_range(0, 19) == 0) begin
      p.lane_status = STATUS_BAD_COMMAND;
    end
    if ($urandom_range(0, 29) == 0) begin
      p.io_status = 2'($urandom_range(1, 2));
    end
    if (!bad) begin
      logic [1:0]  status;
      logic [31:0] maci;
      status = p.io_status != STATUS_DONE ? p.io_status : p.lane_status;
      maci = (p.lane_status == STATUS_DONE && needs_integ) ? lane_maci(7'(p.seq), p.count) : 32'd0;
      p.completion = {status, 7'(p.seq), 23'd0, maci};
    end

    push_word({4'd3, noise()[59:55], 7'(ctx), noise()[47:43], 3'(nseg - 1), noise()[39:32], p.count}, 1'b0, tight, 1'b0);
    push_word({noise()[63:40], p.dest}, nseg == 0, 1'b0, nseg == 0);
    foreach (lengths[i]) begin
      p.segments[i] = {noise()[63:54], 14'(lengths[i]), {$urandom(), $urandom()}[39:0]};
      push_word(p.segments[i], i == nseg - 1, 1'b0, 1'b1);
    end
    return p;
  endfunction

  function automatic Packet random_pdu(input int ctx, input bit tight);
    int nseg;
    int lengths [];
    int budget;
    nseg = $urandom_range(1, 8);
    lengths = new[nseg];
    budget = $urandom_range(1, 4) == 1 ? 9216 : 600;
    foreach (lengths[i]) begin
      lengths[i] = $urandom_range(1, budget / nseg);
    end
    if (lengths[0] < 3) begin
      lengths[0] = 3;
    end
    return pdu(ctx, lengths, tight);
  endfunction

  // malformed packets of every kind
  function automatic void bad_opcode(input int words);
    logic [63:0] word;
    void'(new_record(1));
    for (int i = 0; i < words; i++) begin
      word = noise();
      if (i == 0) begin
        word[63:60] = 4'($urandom_range(4, 15));
        if ($urandom_range(0, 3) == 0) begin
          word[63:60] = 4'd0;
        end
      end
      push_word(word, i == words - 1, 1'b0, i == words - 1);
    end
  endfunction

  // A packet cut after `keep` words. Words that would have been written are never seen.
  function automatic void short_packet(input int opcode, input int keep);
    logic [63:0] word;
    void'(new_record(1));
    for (int i = 0; i < keep; i++) begin
      word = noise();
      if (i == 0) begin
        word[63:60] = 4'(opcode);
        word[42:40] = 3'd7;
      end else if (i >= 2) begin
        word[53:40] = 14'd100;
      end
      push_word(word, i == keep - 1, 1'b0, i == keep - 1);
    end
  endfunction

  // A well-formed packet followed by `extra` words before its cmd_last.
  function automatic void long_packet(input int opcode, input int extra);
    logic [63:0] word;
    int length;
    length = opcode == 1 ? 3 : opcode == 2 ? 2 : 3;
    void'(new_record(1));
    for (int i = 0; i < length + extra; i++) begin
      word = noise();
      if (i == 0) begin
        word[63:60] = 4'(opcode);
        word[54:48] = 7'd127;
        word[42:40] = 3'd0;
      end else if (opcode == 3 && i == 2) begin
        word[53:40] = 14'd64;
      end
      push_word(word, i == length + extra - 1, 1'b0, i == length + extra - 1);
    end
  endfunction

  function automatic int seq_of_tag(input logic [6:0] tag);
    return delivered + int'(7'(tag - 7'(delivered)));
  endfunction

  function automatic bit schedule_matches(input int lane, input int entry, input schedule_t schedule);
    if (cache_rows[lane][entry] != 11'h7ff) begin
      return 0;
    end
    for (int r = 0; r < 11; r++) begin
      if (cache[lane][entry][r] !== schedule[r]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void release_context(input Packet p);
    if (p.done_sent && p.io_sent) begin
      lane_ctx_busy[p.lane][p.lane_ctx] = 0;
    end
  endfunction

  // command driver and acceptance log
  always @(posedge clk) begin
    if (rst_n && cmdq_valid && cmdq_ready) begin
      taken_at[words_taken] = cycle;
      words_taken++;
      if (cmd_counts[0]) begin
        accepted_packets++;
      end
      void'(cmd_words.pop_front());
      void'(cmd_tight.pop_front());
      void'(cmd_counts.pop_front());
    end
    if (rst_n && (!cmdq_valid || cmdq_ready)) begin
      if (cmd_words.size() != 0 && (cmd_tight[0] || chance(p_command))) begin
        cmdq_valid <= 1'b1;
        cmdq_last <= cmd_words[0][64];
        cmdq_data <= cmd_words[0][63:0];
      end else begin
        cmdq_valid <= 1'b0;
      end
    end
    if (accepted_packets - delivered > max_in_flight) begin
      max_in_flight = accepted_packets - delivered;
    end
  end

  // lanes: work orders and round keys
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < LANES; l++) begin
      // a work order must find its rows complete before this cycle's fill lands
      if (rst_n && wo_valid[l]) begin
        Packet p;
        int seq;
        int c;
        seq = seq_of_tag(wo_tag);
        c = int'(wo_ctx);
        if (!packets.exists(seq)) begin
          fail($sformatf("work order for unknown tag %0d", wo_tag));
        end else begin
          p = packets[seq];
          if (p.bad || p.dispatched) begin
            fail($sformatf("work order for tag %0d that is bad or already sent", wo_tag));
          end
          if (lane_ctx_busy[l][c]) begin
            fail($sformatf("lane %0d context %0d reused before its done and I/O done", l, c));
          end
          if (wo_cipher !== p.cipher || wo_integ !== p.integ || wo_count !== p.count || wo_bearer !== p.bearer
              || wo_dir !== p.dir || wo_hdr_len !== p.hdr_len || wo_length !== 14'(p.length)) begin
            fail($sformatf("work order fields of tag %0d", wo_tag));
          end
          lane_ctx_pins[l][c] = 4'd0;
          if (p.cipher != 2'd0) begin
            if (!schedule_matches(l, int'(wo_cipher_entry), p.cipher_schedule)) begin
              fail($sformatf("tag %0d cipher key in lane %0d entry %0d is not the schedule of slot %0d", wo_tag, l, wo_cipher_entry, p.cipher_slot));
            end
            lane_ctx_pins[l][c][wo_cipher_entry] = 1'b1;
          end
          if (p.integ == 2'd1 || p.integ == 2'd2) begin
            if (!schedule_matches(l, int'(wo_integ_entry), p.integ_schedule)) begin
              fail($sformatf("tag %0d integrity key in lane %0d entry %0d is not the schedule of slot %0d", wo_tag, l, wo_integ_entry, p.integ_slot));
            end
            lane_ctx_pins[l][c][wo_integ_entry] = 1'b1;
          end
          p.dispatched = 1;
          p.lane = l;
          p.lane_ctx = 4'(c);
          lane_ctx_busy[l][c] = 1;
          lane_ctx_running[l][c] = 1;
          lane_ctx_seq[l][c] = seq;
          dispatched_to[l]++;
          work_orders++;
          last_work_order = cycle;
          p.done_due = p.done_held ? 64'h7fff_ffff_ffff_ffff : cycle + p.done_delay;
          lane_pending[l].push_back(seq);
        end
      end
      if (rst_n && rk_valid[l]) begin
        int e;
        e = int'(rk_entry[l]);
        fill_count[l]++;
        for (int c = 0; c < 16; c++) begin
          if (lane_ctx_running[l][c] && lane_ctx_pins[l][c][e]) begin
            fail($sformatf("lane %0d entry %0d refilled while context %0d uses it", l, e, c));
          end
        end
        if (rk_row == 4'd0) begin
          cache_rows[l][e] = 11'd0;
        end else if (cache_next[l][e] != int'(rk_row)) begin
          fail($sformatf("lane %0d entry %0d row %0d out of order", l, e, rk_row));
        end
        if (rk_row > 4'd10) begin
          fail("round-key row above 10");
        end else begin
          cache[l][e][rk_row] = rk_data;
          cache_rows[l][e][rk_row] = 1'b1;
        end
        cache_next[l][e] = int'(rk_row) + 1;
      end
      if (rst_n && rk_inval[l]) begin
        int e;
        e = int'(rk_entry[l]);
        inval_count[l]++;
        for (int c = 0; c < 16; c++) begin
          if (lane_ctx_running[l][c] && lane_ctx_pins[l][c][e]) begin
            fail($sformatf("lane %0d entry %0d invalidated while context %0d uses it", l, e, c));
          end
        end
        cache_rows[l][e] = 11'd0;
      end
      if (rst_n && rk_valid[l] && rk_inval[l]) begin
        fail("fill and invalidate in one cycle");
      end
      if (rst_n && $countones(wo_valid) > 1) begin
        fail("two work orders in one cycle");
      end
    end
  end

  // lanes: completions, one a cycle each, with MAC-I results at least 24 cycles apart
  always @(posedge clk) begin
    int finishing;
    finishing = 0;
    for (int l = 0; l < LANES; l++) begin
      int pick;
      pick = -1;
      for (int i = 0; i < lane_pending[l].size(); i++) begin
        Packet p;
        bit with_mac;
        p = packets[lane_pending[l][i]];
        with_mac = p.lane_status == STATUS_DONE && (p.integ == 2'd1 || p.integ == 2'd2);
        if (p.done_due <= cycle && !(with_mac && cycle - last_mac[l] < 24)) begin
          if (pick < 0 || p.done_due < packets[lane_pending[l][pick]].done_due) begin
            pick = i;
          end
        end
      end
      if (rst_n && pick >= 0) begin
        Packet p;
        p = packets[lane_pending[l][pick]];
        lane_pending[l].delete(pick);
        done_valid[l] <= 1'b1;
        done_ctx[l] <= p.lane_ctx;
        done_tag[l] <= 7'(p.seq);
        done_status[l] <= p.lane_status;
        if (p.lane_status != STATUS_DONE) begin
          done_maci[l] <= 32'hdead_beef;
        end else if (p.integ == 2'd1 || p.integ == 2'd2) begin
          done_maci[l] <= lane_maci(7'(p.seq), p.count);
          last_mac[l] = cycle;
        end else begin
          done_maci[l] <= 32'd0;
        end
        p.done_sent = 1;
        p.done_time = cycle;
        lane_ctx_running[l][p.lane_ctx] = 0;
        release_context(p);
        finishing++;
      end else begin
        done_valid[l] <= 1'b0;
        done_maci[l] <= {$urandom(), 1'b1};
      end
    end
    if (finishing > 1) begin
      double_finish++;
    end
  end

  // data path: dispatch, segment reads and I/O done
  always @(posedge clk) begin
    if (rst_n && disp_valid && disp_ready) begin
      Packet p;
      int seq;
      seq = seq_of_tag(disp_tag);
      p = packets[seq];
      if (!p.dispatched || p.lane != int'(disp_lane) || p.lane_ctx !== disp_ctx) begin
        fail($sformatf("dispatch of tag %0d before its work order or to another context", disp_tag));
      end
      if (disp_dest !== p.dest || disp_nseg !== 4'(p.nseg) || disp_length !== 14'(p.length)) begin
        fail($sformatf("dispatch fields of tag %0d", disp_tag));
      end
      jobs.push_back(seq);
      job_next[seq] = 0;
      job_entries[seq] = (p.nseg + 1) / 2;
      job_ptr[seq] = disp_seg_ptr;
    end
    disp_ready <= chance(p_disp_ready);

    if (rst_n && seg_req_valid && seg_req_ready) begin
      response_seq.push_back(request_seq);
      response_index.push_back(request_index);
      job_next[request_seq]++;
      request_up = 0;
    end
    if (rst_n && seg_rsp_valid) begin
      Packet p;
      int seq;
      int k;
      if (response_seq.size() == 0) begin
        fail("segment response with no request");
      end else begin
        seq = response_seq.pop_front();
        k = response_index.pop_front();
        p = packets[seq];
        if (seg_rsp_data[53:0] !== p.segments[2 * k][53:0]) begin
          fail($sformatf("segment %0d of tag %0d", 2 * k, seq % 128));
        end
        if (2 * k + 1 < p.nseg && seg_rsp_data[117:64] !== p.segments[2 * k + 1][53:0]) begin
          fail($sformatf("segment %0d of tag %0d", 2 * k + 1, seq % 128));
        end
        if (k == job_entries[seq] - 1) begin
          p.io_due = p.io_held ? 64'h7fff_ffff_ffff_ffff : cycle + p.io_delay;
          io_pending.push_back(seq);
        end
      end
    end
    if (rst_n && !request_up && jobs.size() != 0 && chance(p_seg_request)) begin
      int j;
      j = $urandom_range(0, jobs.size() - 1);
      request_seq = jobs[j];
      request_index = job_next[request_seq];
      request_up = 1;
      seg_req_ptr <= job_ptr[request_seq] + 8'(request_index);
      seg_req_last <= request_index == job_entries[request_seq] - 1;
      if (request_index == job_entries[request_seq] - 1) begin
        jobs.delete(j);
      end
    end
    seg_req_valid <= request_up;

    begin
      int pick;
      pick = -1;
      for (int i = 0; i < io_pending.size(); i++) begin
        if (packets[io_pending[i]].io_due <= cycle) begin
          if (pick < 0 || packets[io_pending[i]].io_due < packets[io_pending[pick]].io_due) begin
            pick = i;
          end
        end
      end
      if (rst_n && pick >= 0) begin
        Packet p;
        p = packets[io_pending[pick]];
        io_pending.delete(pick);
        iodone_valid <= 1'b1;
        iodone_lane <= 2'(p.lane);
        iodone_ctx <= p.lane_ctx;
        iodone_status <= p.io_status;
        p.io_sent = 1;
        p.io_time = cycle;
        release_context(p);
      end else begin
        iodone_valid <= 1'b0;
      end
    end
  end

  // completions
  always @(posedge clk) begin
    if (rst_n && cplq_valid && cplq_ready) begin
      if (delivered >= next_seq) begin
        fail("completion with nothing outstanding");
      end else begin
        Packet p;
        p = packets[delivered];
        if (cplq_data !== p.completion) begin
          fail($sformatf("completion %0d: got %h, expected %h", delivered, cplq_data, p.completion));
        end
        if (!p.bad && !(p.done_sent && p.io_sent)) begin
          fail($sformatf("completion of tag %0d before its done and I/O done", delivered % 128));
        end
        delivered++;
      end
    end
    cplq_ready <= chance(p_cpl_ready);
    cpl_departed <= {3'd0, rst_n && cplq_valid && cplq_ready};
  end

  // waits
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    longint start;
    start = cycle;
    while ((delivered < next_seq || cmd_words.size() != 0) && cycle - start < TIMEOUT) begin
      @(posedge clk);
    end
    if (delivered < next_seq || cmd_words.size() != 0) begin
      fail($sformatf("%s: %0d of %0d completions after %0d cycles", phase, delivered, next_seq, TIMEOUT));
    end
    $display("%s: %0d completions by cycle %0d", phase, delivered, cycle);
  endtask

  task automatic wait_dispatched(input Packet p, input int limit);
    longint start;
    start = cycle;
    while (!p.dispatched && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  function automatic void release_lane(input int lane);
    for (int i = 0; i < next_seq; i++) begin
      if (packets[i].lane == lane && packets[i].done_held && !packets[i].done_sent) begin
        packets[i].done_held = 0;
        packets[i].done_due = cycle;
      end
    end
  endfunction

  function automatic void release_all();
    for (int i = 0; i < next_seq; i++) begin
      if (packets[i].done_held && !packets[i].done_sent) begin
        packets[i].done_held = 0;
        packets[i].done_due = cycle;
      end
    end
  endfunction

  function automatic int lane_load(input int lane);
    int count;
    count = 0;
    for (int c = 0; c < 16; c++) begin
      count += lane_ctx_busy[lane][c];
    end
    return count;
  endfunction

  // a context on every algorithm pair, with keys in slots 0 to 5
  task automatic setup_contexts();
    for (int s = 0; s < 6; s++) begin
      key_load(s, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    end
    for (int c = 0; c < 16; c++) begin
      logic [1:0] cipher;
      logic [1:0] integ;
      cipher = 2'(c % 3);
      integ = 2'((c / 3) % 4);
      bearer_write(c, context_fields(cipher, integ, c % 6, (c + 1) % 6, c % 4, c, c[0]), 0);
    end
  endtask

  task automatic test_known_vector();
    // FIPS 197, Appendix A.1: round key 10 of 2b7e1516 28aed2a6 abf71588 09cf4f3c
    schedule_t rows;
    rows = expand_key(128'h2b7e1516_28aed2a6_abf71588_09cf4f3c);
    if (rows[10] !== 128'hd014f9a8_c9ee2589_e13f0cc8_b6630ca6) begin
      fail("reference key expansion disagrees with FIPS 197 A.1");
    end
    key_load(6, 128'h2b7e1516_28aed2a6_abf71588_09cf4f3c, 0);
    bearer_write(30, context_fields(2'd2, 2'd0, 6, 0, 0, 3, 0), 0);
    void'(pdu(30, '{16}, 0));
    drain("known vector");
  endtask

  task automatic test_parser();
    int lengths [];
    // well formed, short and long packets in every position
    for (int round = 0; round < 3; round++) begin
      void'(random_pdu($urandom_range(0, 15), 0));
      bad_opcode($urandom_range(1, 4));
      void'(random_pdu($urandom_range(0, 15), 0));
      short_packet(1, 1);
      short_packet(1, 2);
      short_packet(2, 1);
      short_packet(3, 1);
      short_packet(3, 2);
      short_packet(3, 5);
      void'(random_pdu($urandom_range(0, 15), 1));
      long_packet(1, 1);
      long_packet(2, 3);
      long_packet(3, 2);
      void'(random_pdu($urandom_range(0, 15), 1));
    end
    // the dropped bearer write to context 127 and key load into slot 15 left both unset
    void'(pdu(127, '{50}, 0));
    bearer_write(105, context_fields(2'd2, 2'd0, 15, 0, 0, 1, 0), 0);
    void'(pdu(105, '{50}, 0));
    // checks that only a PDU has
    void'(pdu(0, '{10, 0, 10}, 0));
    void'(pdu(1, '{4000, 4000, 1217}, 0));
    void'(pdu(1, '{4000, 4000, 1216}, 0));
    void'(pdu(3, '{2}, 0));
    void'(pdu(3, '{3}, 0));
    void'(pdu(100, '{50}, 0));
    bearer_write(101, context_fields(2'd3, 2'd0, 0, 0, 0, 1, 0), 0);
    void'(pdu(101, '{50}, 0));
    bearer_write(102, context_fields(2'd2, 2'd0, 9, 0, 0, 1, 0), 0);
    void'(pdu(102, '{50}, 0));
    bearer_write(103, context_fields(2'd0, 2'd2, 0, 9, 0, 1, 0), 0);
    void'(pdu(103, '{50}, 0));
    bearer_write(104, context_fields(2'd0, 2'd3, 9, 9, 0, 1, 0), 0);
    void'(pdu(104, '{50}, 0));
    lengths = new[8];
    foreach (lengths[i]) begin
      lengths[i] = 1;
    end
    lengths[7] = 1144;
    void'(pdu(2, lengths, 0));
    drain("parser");
  endtask

  // A bearer write followed at once by a PDU on the same context, and the write after it
  task automatic test_bearer_bypass();
    Packet first;
    Packet second;
    Packet earlier;
    bearer_write(20, context_fields(2'd1, 2'd1, 0, 1, 1, 7, 1), 0);
    earlier = pdu(20, '{40}, 0);
    bearer_write(20, context_fields(2'd2, 2'd2, 2, 3, 2, 9, 0), 1);
    first = pdu(20, '{41}, 1);
    bearer_write(20, context_fields(2'd0, 2'd3, 4, 5, 3, 11, 1), 1);
    second = pdu(20, '{42}, 1);
    drain("bearer bypass");
    if (earlier.cipher != 2'd1 || first.cipher != 2'd2 || second.cipher != 2'd0) begin
      fail("bearer bypass records");
    end
  endtask

  // A key load into a slot that a running PDU uses stalls the stream until that PDU is complete.
  task automatic test_key_stall();
    Packet running;
    Packet after;
    int load_last;
    int after_last;
    longint held_until;
    key_load(7, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    bearer_write(21, context_fields(2'd2, 2'd2, 7, 7, 0, 2, 0), 0);
    running = pdu(21, '{100, 100}, 0);
    running.done_held = 1;
    wait_dispatched(running, 2000);
    key_load(7, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    load_last = words_pushed - 1;
    after = pdu(21, '{60}, 1);
    after_last = words_pushed - 1;
    wait_cycles(400);
    if (cmdq_ready) begin
      fail("command stream not stalled behind a key load into a slot in use");
    end
    if (!taken_at.exists(load_last) || taken_at.exists(after_last)) begin
      fail("key load stall at the wrong word");
    end
    held_until = cycle;
    running.done_held = 0;
    running.done_due = cycle;
    drain("key load stall");
    if (taken_at[after_last] < held_until) begin
      fail("PDU behind the key load was taken before the running PDU finished");
    end
  endtask

  // a PDU in the cycle after a key load on its slot
  task automatic test_pdu_after_load();
    bearer_write(22, context_fields(2'd2, 2'd2, 8, 8, 0, 4, 1), 0);
    for (int i = 0; i < 6; i++) begin
      key_load(8, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
      void'(pdu(22, '{$urandom_range(1, 200)}, 1));
      void'(pdu(22, '{$urandom_range(1, 200)}, 1));
    end
    drain("PDU after key load");
  endtask

  // Hold 16 PDUs on every lane, then free one lane so that all later work must go there.
  task automatic fill_lanes(input int ctx, input int count);
    Packet held [$];
    for (int i = 0; i < count; i++) begin
      held.push_back(pdu(ctx, '{8}, 0));
      held[i].done_held = 1;
      held[i].lane_status = STATUS_DONE;
      held[i].io_status = STATUS_DONE;
      held[i].completion[63:62] = STATUS_DONE;
    end
    foreach (held[i]) begin
      wait_dispatched(held[i], 5000);
    end
    wait_cycles(100);
  endtask

  task automatic test_three_pairs();
    Packet pair_a;
    Packet pair_b;
    Packet pair_c;
    key_load(10, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    key_load(11, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    key_load(12, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    key_load(13, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    key_load(14, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    key_load(15, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    bearer_write(40, context_fields(2'd2, 2'd2, 10, 11, 1, 5, 0), 0);
    bearer_write(41, context_fields(2'd1, 2'd1, 12, 13, 2, 6, 1), 0);
    bearer_write(42, context_fields(2'd2, 2'd1, 14, 15, 0, 7, 0), 0);
    bearer_write(43, context_fields(2'd1, 2'd0, 0, 0, 0, 8, 0), 0);
    drain("three pairs setup");

    fill_lanes(43, 64);
    for (int l = 0; l < LANES; l++) begin
      if (lane_load(l) != 16) begin
        fail($sformatf("lane %0d holds %0d contexts after 64 PDUs", l, lane_load(l)));
      end
    end
    release_lane(0);
    wait_cycles(300);

    pair_a = pdu(40, '{30}, 0);
    pair_a.done_held = 1;
    pair_b = pdu(41, '{30}, 0);
    pair_b.done_held = 1;
    pair_c = pdu(42, '{30}, 0);
    wait_cycles(800);
    if (pair_a.lane != 0 || pair_b.lane != 0) begin
      fail("pairs A and B did not go to the only lane with free contexts");
    end
    if (pair_c.dispatched) begin
      fail("third key pair was placed while both others pinned every entry");
    end
    pair_a.done_held = 0;
    pair_a.done_due = cycle;
    wait_dispatched(pair_c, 2000);
    if (!pair_c.dispatched || pair_c.lane != 0) begin
      fail("third key pair not placed on lane 0 after pair A finished");
    end
    pair_b.done_held = 0;
    pair_b.done_due = cycle;

    for (int i = 0; i < 40; i++) begin
      Packet p;
      p = pdu(40 + $urandom_range(0, 2), '{$urandom_range(10, 300)}, 0);
      p.done_delay = $urandom_range(4, 300);
    end
    while (cmd_words.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(3000);
    release_all();
    drain("three key pairs on one lane");
  endtask

  // One lane keeps a stale copy of slot 9 while the slot is reloaded many times.
  task automatic test_reloads();
    Packet probe;
    int earlier;
    bearer_write(44, context_fields(2'd2, 2'd0, 9, 0, 0, 9, 0), 0);
    bearer_write(46, context_fields(2'd0, 2'd0, 0, 0, 0, 12, 1), 0);
    key_load(9, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
    drain("reload setup");

    fill_lanes(43, 64);
    release_lane(3);
    wait_cycles(300);
    probe = pdu(44, '{20}, 0);
    while (!(probe.done_sent && probe.io_sent) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    wait_cycles(50);
    if (probe.lane != 3) begin
      fail("slot 9 probe did not go to lane 3");
    end
    fill_lanes(46, 16);
    if (lane_load(3) != 16) begin
      fail("lane 3 not full of held work");
    end
    begin
      bit cached;
      cached = 0;
      for (int e = 0; e < 4; e++) begin
        cached |= schedule_matches(3, e, slot_schedule[9]);
      end
      if (!cached) begin
        fail("lane 3 does not hold slot 9 before the reloads");
      end
    end
    release_lane(0);
    release_lane(1);
    release_lane(2);

    earlier = inval_count[3];
    for (int i = 0; i < 40; i++) begin
      key_load(9, {$urandom(), $urandom(), $urandom(), $urandom()}, 0);
      void'(pdu(44, '{$urandom_range(1, 100)}, 0));
    end
    while (cmd_words.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(500);
    if (inval_count[3] == earlier) begin
      fail("idle lane 3 never had its copy of slot 9 invalidated");
    end
    release_lane(3);
    wait_cycles(300);
    earlier = dispatched_to[3];
    for (int i = 0; i < 12; i++) begin
      void'(pdu(44, '{$urandom_range(1, 100)}, 0));
    end
    drain("reloads of one slot");
    if (dispatched_to[3] == earlier) begin
      fail("no slot 9 PDU reached lane 3 after the reloads");
    end
  endtask

  // Every lane full and segment reads held back, so that queued PDUs fill the pool and the writer
  // must wait on busy entries.
  task automatic test_pool_full();
    int lengths [];
    lengths = new[8];
    bearer_write(45, context_fields(2'd0, 2'd0, 0, 0, 0, 10, 0), 0);
    drain("pool setup");
    fill_lanes(45, 64);
    p_seg_request = 0.0;
    for (int i = 0; i < 60; i++) begin
      foreach (lengths[k]) begin
        lengths[k] = $urandom_range(1, 1000);
      end
      void'(pdu(45, lengths, 0));
    end
    wait_cycles(3000);
    if (cmd_words.size() == 0) begin
      fail("pool never filled");
    end
    release_all();
    wait_cycles(2000);
    p_seg_request = 0.1;
    wait_cycles(3000);
    p_seg_request = 0.8;
    drain("pool full");
  endtask

  // 128 completions held back stall the stream
  task automatic test_tag_stall();
    p_cpl_ready = 0.0;
    wait_cycles(5);
    for (int i = 0; i < 140; i++) begin
      void'(pdu($urandom_range(0, 15), '{$urandom_range(3, 64)}, 0));
    end
    wait_cycles(6000);
    if (dut.u_parser.in_flight != 8'd128) begin
      fail($sformatf("%0d tags in flight with completions held back", dut.u_parser.in_flight));
    end
    if (accepted_packets - delivered != 129 || cmdq_ready) begin
      fail($sformatf("%0d packets taken past the last completion, ready %0d", accepted_packets - delivered, cmdq_ready));
    end
    p_cpl_ready = 0.8;
    drain("tag stall");
  endtask

  // lanes finishing out of order, two of them in one cycle
  task automatic test_out_of_order();
    Packet first;
    Packet second;
    int earlier;
    earlier = double_finish;
    for (int i = 0; i < 6; i++) begin
      first = pdu(0, '{20}, 0);
      first.done_held = 1;
      second = pdu(9, '{20}, 0);
      second.done_held = 1;
      for (int k = 0; k < 6; k++) begin
        Packet p;
        p = pdu($urandom_range(0, 15), '{$urandom_range(3, 200)}, 0);
        p.done_delay = $urandom_range(1, 400);
      end
      wait_dispatched(first, 3000);
      wait_dispatched(second, 3000);
      wait_cycles(500);
      if (first.lane == second.lane) begin
        fail("out-of-order probe landed on one lane");
      end
      first.done_held = 0;
      second.done_held = 0;
      first.done_due = cycle + 5;
      second.done_due = cycle + 5;
    end
    drain("out of order");
    if (double_finish == earlier) begin
      fail("no two lanes finished in one cycle");
    end
  endtask

  // PDUs on cached keys with nothing else holding them back
  task automatic test_dispatch_rate();
    int first_orders;
    longint start;
    p_command = 1.0;
    p_disp_ready = 1.0;
    p_seg_request = 1.0;
    p_cpl_ready = 1.0;
    for (int i = 0; i < 200; i++) begin
      Packet p;
      p = pdu(i % 2 == 0 ? 2 : 12, '{64}, 1);
      p.done_delay = 1;
      p.io_delay = 1;
    end
    wait_cycles(300);
    first_orders = work_orders;
    start = cycle;
    wait_cycles(600);
    $display("dispatch rate: %0d work orders in %0d cycles", work_orders - first_orders, cycle - start);
    drain("dispatch rate");
  endtask

  task automatic test_soak(input int count);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 80) begin
        Packet p;
        p = random_pdu($urandom_range(0, 15), $urandom_range(0, 3) == 0);
        p.done_delay = $urandom_range(1, 200);
        p.io_delay = $urandom_range(1, 200);
      end else if (pick < 84) begin
        bad_opcode($urandom_range(1, 5));
      end else if (pick < 87) begin
        short_packet($urandom_range(1, 3), 1);
      end else if (pick < 90) begin
        long_packet($urandom_range(1, 3), $urandom_range(1, 3));
      end else if (pick < 95) begin
        int c;
        c = $urandom_range(0, 15);
        bearer_write(c, context_fields(2'($urandom_range(0, 2)), 2'($urandom_range(0, 3)), $urandom_range(0, 5),
                                       $urandom_range(0, 5), $urandom_range(0, 3), c, $urandom_range(0, 1)), $urandom_range(0, 1));
      end else begin
        key_load($urandom_range(0, 5), {$urandom(), $urandom(), $urandom(), $urandom()}, $urandom_range(0, 1));
      end
      if (i % 64 == 63) begin
        p_command = real'($urandom_range(3, 10)) / 10.0;
        p_cpl_ready = real'($urandom_range(2, 10)) / 10.0;
        p_disp_ready = real'($urandom_range(2, 10)) / 10.0;
        p_seg_request = real'($urandom_range(2, 10)) / 10.0;
        while (cmd_words.size() > 200) begin
          @(posedge clk);
        end
      end
    end
    drain("soak");
  endtask

  // after reset every valid and ready is known and low
  task automatic check_reset_outputs();
    if ($isunknown({cmdq_ready, cplq_valid, disp_valid, seg_req_ready, seg_rsp_valid, wo_valid, rk_valid, rk_inval})) begin
      fail("unknown control output after reset");
    end
    if (cplq_valid || disp_valid || seg_rsp_valid || wo_valid != '0 || rk_valid != '0 || rk_inval != '0) begin
      fail("valid output high after reset");
    end
  endtask

  initial begin
    for (int l = 0; l < LANES; l++) begin
      last_mac[l] = -100;
      for (int e = 0; e < 4; e++) begin
        cache_rows[l][e] = 11'd0;
        cache_next[l][e] = 0;
      end
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    check_reset_outputs();

    test_known_vector();
    setup_contexts();
    drain("setup");
    test_parser();
    test_bearer_bypass();
    test_key_stall();
    test_pdu_after_load();
    test_three_pairs();
    test_reloads();
    test_pool_full();
    test_tag_stall();
    test_out_of_order();
    test_dispatch_rate();
    test_soak(3000);

    $display("packets %0d, fills %0d %0d %0d %0d, invalidates %0d %0d %0d %0d, double finishes %0d, most in flight %0d",
             next_seq, fill_count[0], fill_count[1], fill_count[2], fill_count[3],
             inval_count[0], inval_count[1], inval_count[2], inval_count[3], double_finish, max_in_flight);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 4);
    $display("global timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
