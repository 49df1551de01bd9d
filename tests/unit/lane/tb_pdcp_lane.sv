// Unit testbench of pdcp_lane, driven and checked at the lane pins

module tb_pdcp_lane;
  import lane_ref_pkg::*;

  localparam int INPUT_WORDS = 128;
  localparam int OUTPUT_CREDITS = 8;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane pins
  logic         wo_valid = 1'b0;
  logic [3:0]   wo_ctx = '0;
  logic [6:0]   wo_tag = '0;
  logic [1:0]   wo_cipher = '0;
  logic [1:0]   wo_integ = '0;
  logic [31:0]  wo_count = '0;
  logic [4:0]   wo_bearer = '0;
  logic         wo_dir = 1'b0;
  logic [1:0]   wo_hdr_len = '0;
  logic [13:0]  wo_length = '0;
  logic [1:0]   wo_cipher_entry = '0;
  logic [1:0]   wo_integ_entry = '0;
  logic         rk_valid = 1'b0;
  logic         rk_inval = 1'b0;
  logic [1:0]   rk_entry = '0;
  logic [3:0]   rk_row = '0;
  logic [127:0] rk_data = '0;
  logic         in_valid = 1'b0;
  logic [3:0]   in_ctx = '0;
  logic [63:0]  in_data = '0;
  logic [3:0]   in_bytes = '0;
  logic         in_last = 1'b0;
  logic         in_credit;
  logic         out_valid;
  logic [3:0]   out_ctx;
  logic [63:0]  out_data;
  logic [7:0]   out_strb;
  logic         out_last;
  logic         out_credit = 1'b0;
  logic         done_valid;
  logic [3:0]   done_ctx;
  logic [6:0]   done_tag;
  logic [1:0]   done_status;
  logic [31:0]  done_maci;
  logic [7:0]   scan_out;

  pdcp_lane dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .wo_valid        (wo_valid),
    .wo_ctx          (wo_ctx),
    .wo_tag          (wo_tag),
    .wo_cipher       (wo_cipher),
    .wo_integ        (wo_integ),
    .wo_count        (wo_count),
    .wo_bearer       (wo_bearer),
    .wo_dir          (wo_dir),
    .wo_hdr_len      (wo_hdr_len),
    .wo_length       (wo_length),
    .wo_cipher_entry (wo_cipher_entry),
    .wo_integ_entry  (wo_integ_entry),
    .rk_valid        (rk_valid),
    .rk_inval        (rk_inval),
    .rk_entry        (rk_entry),
    .rk_row          (rk_row),
    .rk_data         (rk_data),
    .in_valid        (in_valid),
    .in_ctx          (in_ctx),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_last         (in_last),
    .in_credit       (in_credit),
    .out_valid       (out_valid),
    .out_ctx         (out_ctx),
    .out_data        (out_data),
    .out_strb        (out_strb),
    .out_last        (out_last),
    .out_credit      (out_credit),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_tag        (done_tag),
    .done_status     (done_status),
    .done_maci       (done_maci),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // one PDU, or a key fill when fill_entry is set
  class Pdu;
    string       name;
    int          fill_entry = -1;
    bit [127:0]  fill_key;
    int          ctx;
    int          tag;
    int          cipher;
    int          integ;
    bit [31:0]   count;
    int          bearer;
    int          dir;
    int          hdr;
    int          length;
    int          cipher_entry;
    int          integ_entry;
    byte_queue_t payload;
    int          split [$];
    byte_queue_t expected;
    bit [31:0]   maci;
    int          status;
    byte_queue_t published;
    int          published_bits;
    bit          published_mac_valid;
    bit [31:0]   published_mac;
    bit          measure;
    int          compared_bytes = -1;
  endclass

  int          errors = 0;
  int          checked_pdus = 0;

  bit [127:0]  entry_key [4];

  Pdu          schedule [$];
  Pdu          active [16];
  int          active_count = 0;
  longint      wo_cycle [16];
  bit [68:0]   pending_words [16][$];
  byte_queue_t received [16];
  bit          out_finished [16];
  longint      out_last_cycle [16];
  int          next_tag = 0;

  longint      credits_returned = 0;
  longint      words_sent = 0;
  int          out_outstanding = 0;
  longint      credit_due [$];
  longint      measure_times [$];

  // traffic shape
  int          burst_max = 0;
  int          in_gap_percent = 0;
  int          credit_delay_max = 0;
  int          max_active = 16;
  int          send_ctx = -1;
  int          burst_left = 0;

  // fill state
  int          fill_step = -1;
  Pdu          fill_item;
  bit [127:0]  fill_round_keys [11];

  task automatic fail(string message);
    errors++;
    $display("ERROR %0d @%0d: %s", errors, cycle, message);
  endtask

  // expected ciphertext, MAC-I and status
  function automatic void compute_expected(Pdu p);
    byte_queue_t stream;
    int total = p.payload.size();
    int data = total > p.hdr ? total - p.hdr : 0;
    bit [31:0] mac = 0;
    if (p.cipher == 1) begin
      stream = eea1_keystream(entry_key[p.cipher_entry], p.count, p.bearer, p.dir, data + 4);
    end else if (p.cipher == 2) begin
      stream = eea2_keystream(entry_key[p.cipher_entry], p.count, p.bearer, p.dir, data + 4);
    end else begin
      for (int i = 0; i < data + 4; i++) begin
        stream.push_back(8'h00);
      end
    end
    p.expected.delete();
    for (int i = 0; i < total; i++) begin
      p.expected.push_back(i < p.hdr ? p.payload[i] : p.payload[i] ^ stream[i - p.hdr]);
    end
    if (p.integ == 1) begin
      mac = eia1_mac(entry_key[p.integ_entry], p.count, p.bearer, p.dir, p.payload);
    end else if (p.integ == 2) begin
      mac = eia2_mac(entry_key[p.integ_entry], p.count, p.bearer, p.dir, p.payload);
    end
    p.maci = 0;
    if (p.integ != 0) begin
      p.maci = mac ^ {stream[data], stream[data + 1], stream[data + 2], stream[data + 3]};
    end
    p.status = total == p.length ? 0 : 3;
  endfunction

  function automatic Pdu make_pdu(string name, int cipher, int integ, int length, int hdr, int split_mode);
    Pdu p = new();
    int left;
    int piece;
    p.name = name;
    p.cipher = cipher;
    p.integ = integ;
    p.count = $urandom();
    p.bearer = $urandom_range(31);
    p.dir = $urandom_range(1);
    p.hdr = hdr;
    p.length = length;
    p.cipher_entry = $urandom_range(3);
    p.integ_entry = $urandom_range(3);
    for (int i = 0; i < length; i++) begin
      p.payload.push_back(8'($urandom()));
    end
    left = length;
    while (left > 0) begin
      case (split_mode)
        0: piece = 8;
        1: piece = $urandom_range(8, 1);
        default: piece = $urandom_range(9) < 2 ? $urandom_range(8, 1) : 8;
      endcase
      if (piece > left) begin
        piece = left;
      end
      p.split.push_back(piece);
      left -= piece;
    end
    return p;
  endfunction

  function automatic Pdu make_fill(int entry, bit [127:0] key);
    Pdu p = new();
    p.name = $sformatf("fill entry %0d", entry);
    p.fill_entry = entry;
    p.fill_key = key;
    return p;
  endfunction

  function automatic bit [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit entry_in_use(int entry);
    for (int c = 0; c < 16; c++) begin
      if (active[c] != null && (active[c].cipher_entry == entry || active[c].integ_entry == entry)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // words of a PDU in order, {last, bytes, data}
  function automatic void queue_words(Pdu p);
    int position = 0;
    foreach (p.split[w]) begin
      bit [63:0] data = {$urandom(), $urandom()};
      for (int b = 0; b < p.split[w]; b++) begin
        data[8 * b +: 8] = p.payload[position + b];
      end
      position += p.split[w];
      pending_words[p.ctx].push_back({w == p.split.size() - 1, 4'(p.split[w]), data});
    end
  endfunction

  // monitor at the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_credit) begin
        credits_returned++;
      end

      if (out_valid) begin
        int bytes;
        bytes = $countones(out_strb);
        if (out_strb != 8'((9'h1 << bytes) - 1)) begin
          fail($sformatf("out_strb %b is not contiguous from bit 0", out_strb));
        end
        if (active[out_ctx] == null || out_finished[out_ctx]) begin
          fail($sformatf("out word for context %0d with no PDU waiting for it", out_ctx));
        end else begin
          if (bytes != 8 && !out_last) begin
            fail($sformatf("short out word of %0d bytes before the end, context %0d", bytes, out_ctx));
          end
          for (int b = 0; b < bytes; b++) begin
            received[out_ctx].push_back(out_data[8 * b +: 8]);
          end
          if (out_last) begin
            out_finished[out_ctx] = 1'b1;
            out_last_cycle[out_ctx] = cycle;
          end
          if (active[out_ctx].measure) begin
            measure_times.push_back(cycle);
          end
        end
        out_outstanding++;
        if (out_outstanding > OUTPUT_CREDITS) begin
          fail("out word sent without a credit");
        end
        credit_due.push_back(cycle + $urandom_range(credit_delay_max));
      end

      if (done_valid) begin
        Pdu p;
        p = active[done_ctx];
        if (p == null) begin
          fail($sformatf("done for idle context %0d", done_ctx));
        end else begin
          check_done(p);
          active[done_ctx] = null;
          active_count--;
        end
      end
    end
  end

  task automatic check_done(Pdu p);
    checked_pdus++;
    if (!out_finished[p.ctx] || out_last_cycle[p.ctx] >= cycle) begin
      fail($sformatf("%s: done before its last out word", p.name));
    end
    if (done_tag != 7'(p.tag)) begin
      fail($sformatf("%s: tag %0d, expected %0d", p.name, done_tag, p.tag));
    end
    if (done_status != 2'(p.status)) begin
      fail($sformatf("%s: status %0d, expected %0d", p.name, done_status, p.status));
    end
    if (p.status == 0 && done_maci != p.maci) begin
      fail($sformatf("%s: MAC-I %08h, expected %08h", p.name, done_maci, p.maci));
    end
    if (p.published_mac_valid && done_maci != p.published_mac) begin
      fail($sformatf("%s: MAC-I %08h, published %08h", p.name, done_maci, p.published_mac));
    end
    if (received[p.ctx].size() != p.expected.size()) begin
      fail($sformatf("%s: %0d bytes out, expected %0d", p.name, received[p.ctx].size(), p.expected.size()));
    end else begin
      foreach (p.expected[i]) begin
        if (p.compared_bytes >= 0 && i >= p.compared_bytes) begin
          break;
        end
        if (received[p.ctx][i] != p.expected[i]) begin
          fail($sformatf("%s: byte %0d is %02h, expected %02h", p.name, i, received[p.ctx][i], p.expected[i]));
          break;
        end
      end
    end
    if (p.published.size() != 0) begin
      for (int i = 0; i < (p.published_bits + 7) / 8; i++) begin
        byte unsigned mask = 8'hff;
        if (8 * (i + 1) > p.published_bits) begin
          mask = 8'hff << (8 * (i + 1) - p.published_bits);
        end
        if ((received[p.ctx][i] & mask) != (p.published[i] & mask)) begin
          fail($sformatf("%s: byte %0d is %02h, published %02h", p.name, i, received[p.ctx][i], p.published[i]));
          break;
        end
      end
    end
  endtask

  // Coverage of the suspension and subkey paths, probed inside the lane. Define PINS_ONLY to leave
  // the probes out when the lane is a netlist, as in the sign-off mutant runs.
  int saves [3][4];
  int restores = 0;
  int saves_mid_cmac_block = 0;
  int saves_with_held_bytes = 0;
  int resumes_mid_ctr_block = 0;
  int snow_restores = 0;
  int eia1_restores = 0;
  int derivations = 0;
  int derivations_under_traffic = 0;
  int tail_fetches = 0;
  int cancelled_subkeys = 0;

`ifndef PINS_ONLY
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.state_write && dut.u_sequencer.save_last) begin
        saves[dut.run_order.cipher][dut.run_order.integ]++;
        if (dut.run_order.integ == 2 && dut.word_index[0] == 1'b0 && dut.word_index != 0) begin
          saves_mid_cmac_block++;
        end
        if (dut.pack_count != 0) begin
          saves_with_held_bytes++;
        end
      end
      if (dut.position_restore) begin
        restores++;
        if (dut.run_order.cipher == 2 && dut.position_restored.word_index[0]) begin
          resumes_mid_ctr_block++;
        end
      end
      if (dut.snow_restore) begin
        snow_restores++;
      end
      if (dut.eia1_restore) begin
        eia1_restores++;
      end
      if (dut.derive_start) begin
        derivations++;
        if (dut.phase_active) begin
          derivations_under_traffic++;
        end
      end
      if (dut.u_framing.tail_take) begin
        tail_fetches++;
      end
      if (dut.derive_done && dut.u_key_cache.active_cancel) begin
        cancelled_subkeys++;
      end
    end
  end
`endif

  task automatic report_coverage(bit enforce);
    int total_saves = 0;
    string line = "saves by cipher/integrity:";
`ifdef PINS_ONLY
    $display("internal path counts left out (PINS_ONLY)");
    return;
`endif
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 4; i++) begin
        line = {line, $sformatf(" %0d/%0d=%0d", c, i, saves[c][i])};
        total_saves += saves[c][i];
        if (enforce && saves[c][i] == 0) begin
          fail($sformatf("no suspension of a PDU with cipher %0d and integrity %0d", c, i));
        end
      end
    end
    $display("%s", line);
    $display("restores %0d, mid CMAC block %0d, with held bytes %0d, mid CTR block %0d, SNOW 3G %0d, EIA1 %0d",
             restores, saves_mid_cmac_block, saves_with_held_bytes, resumes_mid_ctr_block, snow_restores,
             eia1_restores);
    $display("subkey derivations %0d, %0d of them during traffic, %0d cancelled; MAC-I keystream fetches %0d",
             derivations, derivations_under_traffic, cancelled_subkeys, tail_fetches);
    // the mid-traffic reset drops up to sixteen suspended PDUs that are never resumed
    if (enforce && (restores > total_saves || total_saves - restores > 16 || saves_mid_cmac_block == 0 || saves_with_held_bytes == 0
                    || resumes_mid_ctr_block == 0 || snow_restores == 0 || eia1_restores == 0
                    || derivations_under_traffic == 0 || cancelled_subkeys == 0 || tail_fetches == 0)) begin
      fail("a suspension or subkey path was not exercised");
    end
  endtask

  // drivers at the falling edge
  task automatic drive_idle();
    wo_valid   = 1'b0;
    rk_valid   = 1'b0;
    rk_inval   = 1'b0;
    in_valid   = 1'b0;
    out_credit = 1'b0;
  endtask

  task automatic send_work_order(Pdu p);
    int free [$];
    for (int c = 0; c < 16; c++) begin
      if (active[c] == null) begin
        free.push_back(c);
      end
    end
    free.shuffle();
    p.ctx = free[0];
    p.tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    compute_expected(p);
    active[p.ctx] = p;
    active_count++;
    received[p.ctx].delete();
    out_finished[p.ctx] = 1'b0;
    wo_cycle[p.ctx] = cycle;
    queue_words(p);
    wo_valid        = 1'b1;
    wo_ctx          = 4'(p.ctx);
    wo_tag          = 7'(p.tag);
    wo_cipher       = 2'(p.cipher);
    wo_integ        = 2'(p.integ);
    wo_count        = p.count;
    wo_bearer       = 5'(p.bearer);
    wo_dir          = 1'(p.dir);
    wo_hdr_len      = 2'(p.hdr);
    wo_length       = 14'(p.length);
    wo_cipher_entry = 2'(p.cipher_entry);
    wo_integ_entry  = 2'(p.integ_entry);
  endtask

  // one cycle of traffic: key fills, work orders, input words and output credits
  task automatic traffic_cycle();
    drive_idle();

    if (fill_step >= 0) begin
      if (fill_step == 0) begin
        rk_inval = 1'b1;
        rk_entry = 2'(fill_item.fill_entry);
        fill_step = 1;
      end else if ($urandom_range(3) != 0) begin
        rk_valid = 1'b1;
        rk_entry = 2'(fill_item.fill_entry);
        rk_row   = 4'(fill_step - 1);
        rk_data  = fill_round_keys[fill_step - 1];
        fill_step++;
        if (fill_step == 12) begin
          entry_key[fill_item.fill_entry] = fill_item.fill_key;
          fill_step = -1;
        end
      end
    end else if (schedule.size() != 0) begin
      Pdu head = schedule[0];
      if (head.fill_entry >= 0) begin
        if (!entry_in_use(head.fill_entry)) begin
          void'(schedule.pop_front());
          fill_item = head;
          aes_expand(head.fill_key, fill_round_keys);
          fill_step = 0;
        end
      end else if (active_count < max_active) begin
        void'(schedule.pop_front());
        send_work_order(head);
      end
    end

    if (words_sent < INPUT_WORDS + credits_returned && $urandom_range(99) >= in_gap_percent) begin
      int ready [$];
      for (int c = 0; c < 16; c++) begin
        if (pending_words[c].size() != 0 && wo_cycle[c] < cycle) begin
          ready.push_back(c);
        end
      end
      if (ready.size() != 0) begin
        bit stay = 1'b0;
        foreach (ready[i]) begin
          if (ready[i] == send_ctx && burst_left > 0) begin
            stay = 1'b1;
          end
        end
        if (!stay) begin
          ready.shuffle();
          send_ctx = ready[0];
          burst_left = burst_max == 0 ? 1 << 30 : $urandom_range(burst_max, 1);
        end
        begin
          bit [68:0] word = pending_words[send_ctx].pop_front();
          in_valid = 1'b1;
          in_ctx   = 4'(send_ctx);
          in_data  = word[63:0];
          in_bytes = word[67:64];
          in_last  = word[68];
          words_sent++;
          burst_left--;
          if (word[68]) begin
            burst_left = 0;
          end
        end
      end
    end

    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      out_credit = 1'b1;
      out_outstanding--;
    end
  endtask

  bit traffic_on = 1'b0;

  always @(negedge clk) begin
    if (traffic_on) begin
      traffic_cycle();
    end
  end

  task automatic run_schedule(string title, int timeout_cycles);
    longint start = cycle;
    while (schedule.size() != 0 || active_count != 0 || fill_step >= 0) begin
      @(negedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: timed out with %0d PDUs open and %0d waiting", title, active_count, schedule.size()));
        for (int c = 0; c < 16; c++) begin
          if (active[c] != null) begin
            $display("  open: %s in context %0d, %0d words unsent, %0d bytes out", active[c].name, c,
                     pending_words[c].size(), received[c].size());
          end
        end
        break;
      end
    end
    repeat (20) @(negedge clk);
    $display("%s: done at cycle %0d, %0d errors so far", title, cycle, errors);
  endtask

  task automatic reset_lane(int cycles);
    @(negedge clk);
    traffic_on = 1'b0;
    #0.1;
    rst_n = 1'b0;
    drive_idle();
    repeat (cycles) @(negedge clk);
    for (int c = 0; c < 16; c++) begin
      active[c] = null;
      pending_words[c].delete();
      received[c].delete();
      wo_cycle[c] = 0;
    end
    schedule.delete();
    active_count = 0;
    credits_returned = 0;
    words_sent = 0;
    out_outstanding = 0;
    credit_due.delete();
    fill_step = -1;
    send_ctx = -1;
    burst_left = 0;
    rst_n = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic load_all_keys();
    for (int e = 0; e < 4; e++) begin
      schedule.push_back(make_fill(e, random_key()));
    end
    run_schedule("key fill", 1000);
  endtask

  function automatic byte_queue_t hex_bytes(string text);
    byte_queue_t result;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      result.push_back(8'(text.substr(i, i + 1).atohex()));
    end
    return result;
  endfunction

  function automatic bit [127:0] hex_key(string text);
    byte_queue_t key_bytes = hex_bytes(text);
    bit [127:0] key = 0;
    foreach (key_bytes[i]) begin
      key[127 - 8 * i -: 8] = key_bytes[i];
    end
    return key;
  endfunction

  // published test set as one PDU with no header
  function automatic Pdu published_pdu(string name, int cipher, int integ, string key, bit [31:0] count,
                                       int bearer, int dir, string message, int bits, string cipher_text,
                                       bit [31:0] mac);
    Pdu p = new();
    p.name = name;
    p.cipher = cipher;
    p.integ = integ;
    p.count = count;
    p.bearer = bearer;
    p.dir = dir;
    p.hdr = 0;
    p.cipher_entry = 0;
    p.integ_entry = 0;
    p.payload = hex_bytes(message);
    p.length = p.payload.size();
    for (int left = p.length; left > 0; left -= 8) begin
      p.split.push_back(left > 8 ? 8 : left);
    end
    p.published = hex_bytes(cipher_text);
    p.published_bits = bits;
    p.published_mac_valid = integ != 0;
    p.published_mac = mac;
    p.fill_key = hex_key(key);
    return p;
  endfunction

  // Published test data typed in from: FIPS-197 Appendix C.1; 3GPP TS 33.401 Annex C, 128-EEA2
  // test set 1 (C.1), 128-EIA2 test sets 2 and 5 (C.2), 128-EEA1 test set 1 (C.3) and 128-EIA1
  // test sets 1 and 4 (C.4); Specification of the 3GPP Confidentiality and Integrity Algorithms
  // UEA2 & UIA2, Document 3: Implementors' Test Data, SNOW 3G test set 1.
  localparam string EIA2_SET5_MESSAGE =
    {"35c68716633c66fb750c266865d53c11ea05b1e9fa49c8398d48e1efa5909d39",
     "47902837f5ae96d5a05bc8d61ca8dbef1b13a4b4abfe4fb1006045b674bb5472",
     "9304c382be53a5af05556176f6eaa2ef1d05e4b083181ee674cda5a485f74d7a"};

  task automatic check_reference();
    bit [31:0] words [$];
    byte_queue_t stream;
    if (aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        != 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      fail("reference AES-128 disagrees with FIPS-197 C.1");
    end
    // The SNOW 3G test data lists k0 and IV0 first, and the model takes K3 and IV3 first.
    snow3g_words(128'h4881ff48952c491082c5b3002bd6459f, 128'h1c0bf45fdf1f9b25ad5c4d84ea024714, 2, words);
    if (words[0] != 32'habee9704 || words[1] != 32'h7ac31373) begin
      fail($sformatf("reference SNOW 3G gives %08h %08h", words[0], words[1]));
    end
    if (eia2_mac(hex_key("d3c5d592327fb11c4035c6680af8c6d1"), 32'h398a59b4, 5'h1a, 1,
                 hex_bytes("484583d5afe082ae")) != 32'hb93787e6) begin
      fail("reference 128-EIA2 disagrees with test set 2");
    end
    if (eia1_mac(hex_key("2bd6459f82c5b300952c49104881ff48"), 32'h38a6f056, 5'h1f, 0,
                 hex_bytes("3332346263393861373479")) != 32'h731f1165) begin
      fail("reference 128-EIA1 disagrees with test set 1");
    end
    stream = eea2_keystream(hex_key("d3c5d592327fb11c4035c6680af8c6d1"), 32'h398a59b4, 5'h15, 1, 4);
    if ({stream[0], stream[1], stream[2], stream[3]} != (32'h981ba682 ^ 32'he9fed8a6)) begin
      fail("reference 128-EEA2 disagrees with test set 1");
    end
    stream = eea1_keystream(hex_key("d3c5d592327fb11c4035c6680af8c6d1"), 32'h398a59b4, 5'h15, 1, 4);
    if ({stream[0], stream[1], stream[2], stream[3]} != (32'h981ba682 ^ 32'h5d5bfe75)) begin
      fail("reference 128-EEA1 disagrees with test set 1");
    end
    $display("reference model: checked against the published test data, %0d errors", errors);
  endtask

  task automatic run_published();
    Pdu sets [$];
    sets.push_back(published_pdu("128-EEA2 set 1", 2, 0, "d3c5d592327fb11c4035c6680af8c6d1", 32'h398a59b4,
      5'h15, 1, "981ba6824c1bfb1ab485472029b71d808ce33e2cc3c0b5fc1f3de8a6dc66b1f0", 253,
      "e9fed8a63d155304d71df20bf3e82214b20ed7dad2f233dc3c22d7bdeeed8e78", 0));
    sets.push_back(published_pdu("128-EEA1 set 1", 1, 0, "d3c5d592327fb11c4035c6680af8c6d1", 32'h398a59b4,
      5'h15, 1, "981ba6824c1bfb1ab485472029b71d808ce33e2cc3c0b5fc1f3de8a6dc66b1f0", 253,
      "5d5bfe75eb04f68ce0a12377ea00b37d47c6a0ba06309155086a859c4341b378", 0));
    sets.push_back(published_pdu("128-EIA2 set 2", 0, 2, "d3c5d592327fb11c4035c6680af8c6d1", 32'h398a59b4,
      5'h1a, 1, "484583d5afe082ae", 0, "", 32'hb93787e6));
    sets.push_back(published_pdu("128-EIA2 set 5", 0, 2, "83fd23a244a74cf358da3019f1722635", 32'h36af6144,
      5'h0f, 1, EIA2_SET5_MESSAGE, 0, "", 32'he657e182));
    sets.push_back(published_pdu("128-EIA1 set 1", 0, 1, "2bd6459f82c5b300952c49104881ff48", 32'h38a6f056,
      5'h1f, 0, "3332346263393861373479", 0, "", 32'h731f1165));
    sets.push_back(published_pdu("128-EIA1 set 4", 0, 1, "83fd23a244a74cf358da3019f1722635", 32'h36af6144,
      5'h0f, 1, EIA2_SET5_MESSAGE, 0, "", 32'hbba74492));
    foreach (sets[i]) begin
      schedule.push_back(make_fill(0, sets[i].fill_key));
      run_schedule({"fill for ", sets[i].name}, 1000);
      schedule.push_back(sets[i]);
      run_schedule(sets[i].name, 5000);
    end
  endtask

  // every cipher and integrity code, one PDU at a time, lengths around the word and block edges
  task automatic run_combinations();
    int lengths [$] = '{1, 2, 3, 4, 5, 7, 8, 9, 11, 12, 13, 15, 16, 17, 23, 24, 25, 31, 32, 33, 40, 41, 63, 64, 65,
                        100, 257, 1500};
    burst_max = 0;
    in_gap_percent = 10;
    credit_delay_max = 3;
    for (int cipher = 0; cipher < 3; cipher++) begin
      for (int integ = 0; integ < 4; integ++) begin
        foreach (lengths[i]) begin
          int hdr = $urandom_range(3);
          if (hdr > lengths[i]) begin
            hdr = lengths[i];
          end
          schedule.push_back(make_pdu($sformatf("combination %0d/%0d length %0d", cipher, integ, lengths[i]),
                                  cipher, integ, lengths[i], hdr, i % 3));
        end
      end
    end
    max_active = 1;
    run_schedule("combinations one at a time", 400000);
    max_active = 16;
  endtask

  // sixteen contexts with words interleaved in short bursts, so PDUs are suspended and resumed
  task automatic run_interleaved(string title, int pdus, int burst, int max_length);
    burst_max = burst;
    in_gap_percent = 5;
    credit_delay_max = 6;
    for (int i = 0; i < pdus; i++) begin
      int length = $urandom_range(max_length, 1);
      int hdr = $urandom_range(3);
      if (hdr > length) begin
        hdr = length;
      end
      schedule.push_back(make_pdu($sformatf("%s %0d", title, i), $urandom_range(2), $urandom_range(3), length, hdr,
                              $urandom_range(2)));
    end
    run_schedule(title, 2000000);
  endtask

  // output credits returned late, so the lane stalls on them while PDUs are suspended
  task automatic run_backpressure();
    credit_delay_max = 40;
    in_gap_percent = 30;
    burst_max = 5;
    for (int i = 0; i < 150; i++) begin
      int length = $urandom_range(400, 1);
      schedule.push_back(make_pdu($sformatf("backpressure %0d", i), $urandom_range(2), $urandom_range(3), length,
                              length < 3 ? 0 : $urandom_range(3), $urandom_range(2)));
    end
    run_schedule("backpressure", 2000000);
    credit_delay_max = 6;
  endtask

  // input bytes that do not add up to the length: the PDU completes with status 3
  task automatic run_length_mismatch();
    burst_max = 3;
    for (int i = 0; i < 24; i++) begin
      int length = $urandom_range(80, 4);
      Pdu p = make_pdu($sformatf("length mismatch %0d", i), $urandom_range(2), $urandom_range(3), length,
                       $urandom_range(3), 1);
      if (i % 2 == 0) begin
        p.length = length + $urandom_range(20, 1);
      end else begin
        p.length = length - $urandom_range(length - 3, 1);
      end
      schedule.push_back(p);
      schedule.push_back(make_pdu($sformatf("after mismatch %0d", i), $urandom_range(2), $urandom_range(3),
                              $urandom_range(60, 1), 0, 2));
    end
    run_schedule("length mismatch", 400000);
  endtask

  // new keys in the cache while other entries carry traffic, so subkeys are derived between CTR blocks
  task automatic run_key_refresh();
    burst_max = 4;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 6; i++) begin
        schedule.push_back(make_pdu($sformatf("refresh %0d PDU %0d", round, i), 2, 2, $urandom_range(400, 100),
                                $urandom_range(3), 2));
      end
      schedule.push_back(make_fill($urandom_range(3), random_key()));
    end
    run_schedule("key refresh", 1000000);

    // a refill right behind a fill, while the first subkey is still being derived
    for (int round = 0; round < 8; round++) begin
      int entry = $urandom_range(3);
      schedule.push_back(make_fill(entry, random_key()));
      schedule.push_back(make_fill(entry, random_key()));
      for (int i = 0; i < 3; i++) begin
        Pdu p = make_pdu($sformatf("refill %0d PDU %0d", round, i), $urandom_range(2), 2, $urandom_range(100, 1),
                         0, 1);
        p.integ_entry = entry;
        schedule.push_back(p);
      end
    end
    run_schedule("refill during derivation", 200000);
  endtask

  // PDUs at the 14-bit length limit, and input that runs past it. A PDU of 16,383 bytes takes
  // word indices up to 2,047 and must end with status 0. One of 16,384 + k bytes against a
  // wo_length of k brings the 11-bit word index back to k / 8, so only the wrap flag, which is
  // saved and restored with the position, can give it status 3. Its bytes are compared only up
  // to the wrap, because the lane then takes word 2,048 for word 0 again (header bypass, CTR block
  // on a resume), and the ciphertext of a PDU with status 3 is not defined.
  task automatic run_length_limits();
    int pairs [4][2] = '{'{2, 2}, '{1, 1}, '{0, 2}, '{2, 1}};
    burst_max = 6;
    in_gap_percent = 5;
    credit_delay_max = 4;
    foreach (pairs[i]) begin
      Pdu p;
      int extra = 8 * $urandom_range(12, 1) - $urandom_range(7);
      schedule.push_back(make_pdu($sformatf("longest PDU %0d/%0d", pairs[i][0], pairs[i][1]), pairs[i][0],
                                  pairs[i][1], 16383, $urandom_range(3), i % 2 == 0 ? 0 : 2));
      p = make_pdu($sformatf("%0d bytes against a length of %0d, %0d/%0d", 16384 + extra, extra,
                             pairs[i][0], pairs[i][1]), pairs[i][0], pairs[i][1], 16384 + extra,
                   $urandom_range(3), 0);
      p.length = extra;
      p.compared_bytes = 16384;
      schedule.push_back(p);
      for (int k = 0; k < 12; k++) begin
        schedule.push_back(make_pdu($sformatf("beside the long PDUs %0d.%0d", i, k), $urandom_range(2),
                                    $urandom_range(3), $urandom_range(200, 1), 0, 1));
      end
    end
    run_schedule("length limits", 600000);
  endtask

  // rows 0 to 10 of a key behind its invalidate, one a cycle, while the traffic driver is off
  task automatic fill_at_full_rate(int entry, bit [127:0] key);
    bit [127:0] rows [11];
    aes_expand(key, rows);
    @(negedge clk);
    drive_idle();
    rk_inval = 1'b1;
    rk_entry = 2'(entry);
    for (int r = 0; r < 11; r++) begin
      @(negedge clk);
      drive_idle();
      rk_valid = 1'b1;
      rk_entry = 2'(entry);
      rk_row   = 4'(r);
      rk_data  = rows[r];
    end
    @(negedge clk);
    drive_idle();
    entry_key[entry] = key;
  endtask

  // A refill of an entry whose subkey is still being derived must cancel that derivation, so an
  // EIA2 PDU sent right behind the refill gets the new key's K1. The gap sweeps the refill over
  // the whole derivation, from the cycle it starts to after it ends.
  task automatic run_subkey_cancel();
    burst_max = 0;
    in_gap_percent = 0;
    credit_delay_max = 2;
    for (int gap = 0; gap < 36; gap++) begin
      int entry = gap % 4;
      Pdu p;
      traffic_on = 1'b0;
      fill_at_full_rate(entry, random_key());
      repeat (gap) @(negedge clk);
      fill_at_full_rate(entry, random_key());
      p = make_pdu($sformatf("EIA2 behind a refill %0d cycles after the fill", gap), $urandom_range(2), 2,
                   $urandom_range(64, 16), $urandom_range(3), 0);
      p.integ_entry = entry;
      schedule.push_back(p);
      traffic_on = 1'b1;
      run_schedule(p.name, 5000);
    end
  endtask

  // one long PDU of whole words at full input rate, timed at the out pins in cycles per word
  task automatic measure(string title, int cipher, int integ, output real cycles_per_word);
    Pdu p;
    int count;
    burst_max = 0;
    in_gap_percent = 0;
    credit_delay_max = 0;
    measure_times.delete();
    p = make_pdu({"throughput ", title}, cipher, integ, 9216, 2, 0);
    p.measure = 1'b1;
    schedule.push_back(p);
    run_schedule({"throughput ", title}, 200000);
    // skip the start and the end of the PDU, and time a whole number of 8-word periods
    count = ((measure_times.size() - 80) / 8) * 8;
    cycles_per_word = 0.0;
    if (count > 200) begin
      cycles_per_word = real'(measure_times[64 + count] - measure_times[64]) / real'(count);
    end
  endtask

  task automatic check_figure(string figure, real value, real goal);
    $display("FIGURE %s %0.3f", figure, value);
    if (value > goal + 0.001 || value == 0.0) begin
      fail($sformatf("%s is %0.3f, the goal is %0.3f", figure, value, goal));
    end
  endtask

  task automatic run_throughput();
    real per_word;
    measure("EEA2 and EIA2", 2, 2, per_word);
    check_figure("aes_cycles_per_block", 2.0 * per_word, 22.0);
    measure("EEA2", 2, 0, per_word);
    check_figure("eea2_cycles_per_block", 2.0 * per_word, 22.0);
    measure("EIA2", 0, 2, per_word);
    check_figure("eia2_cycles_per_block", 2.0 * per_word, 22.0);
    measure("EEA1", 1, 0, per_word);
    check_figure("eea1_cycles_per_word", per_word / 2.0, 1.0);
    measure("EIA1", 0, 1, per_word);
    check_figure("eia1_cycles_per_block", per_word, 4.0);
    measure("EEA1 and EIA1", 1, 1, per_word);
    check_figure("eea1_eia1_cycles_per_block", per_word, 4.0);
`ifndef PINS_ONLY
    $display("FIGURE sboxes_per_round %0d", dut.SBOXES_PER_ROUND);
`endif
  endtask

  initial begin
    string only;
    only = "";
    void'($value$plusargs("only=%s", only));
    init_tables();
    check_reference();
    drive_idle();
    reset_lane(10);

    if (only == "" || only == "published") begin
      load_all_keys();
      run_published();
    end
    if (only == "" || only == "random") begin
      load_all_keys();
      run_combinations();
      run_interleaved("interleaved short", 600, 2, 120);
      run_interleaved("interleaved long", 200, 16, 2000);
      run_interleaved("interleaved single words", 300, 1, 60);
      run_backpressure();
      run_length_mismatch();
      run_key_refresh();
    end
    if (only == "" || only == "limits") begin
      load_all_keys();
      run_length_limits();
    end
    if (only == "" || only == "subkey") begin
      load_all_keys();
      run_subkey_cancel();
    end
    if (only == "" || only == "throughput") begin
      load_all_keys();
      run_throughput();
    end
    if (only == "" || only == "reset") begin
      load_all_keys();
      run_interleaved_background();
      reset_lane(4);
      load_all_keys();
      run_interleaved("after reset", 60, 3, 300);
    end

    report_coverage(only == "");
    $display("PDUs checked: %0d, errors: %0d", checked_pdus, errors);
    if (errors == 0 && checked_pdus > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  task automatic run_interleaved_background();
    burst_max = 2;
    for (int i = 0; i < 40; i++) begin
      schedule.push_back(make_pdu($sformatf("cut by reset %0d", i), $urandom_range(2), $urandom_range(3),
                              $urandom_range(300, 1), 0, 1));
    end
    repeat (3000) @(negedge clk);
    $display("reset in mid-traffic at cycle %0d with %0d PDUs open", cycle, active_count);
  endtask

endmodule
