// Scoreboard: completions in order, every written byte and every read against the model
module pdcp_scoreboard;
  import pdcp_ref_pkg::*;

  typedef longint unsigned address_t;

  localparam int PDU_REGISTERED = 0;
  localparam int PDU_ACCEPTED = 1;
  localparam int PDU_ABORTED = 2;
  localparam int PDU_COMPLETED = 3;
  localparam int ERROR_LIMIT = 40;

  typedef struct {
    int pdu;
    address_t address;
    int length;
  } segment_t;

  typedef struct {
    int pdu;
    int beats;
  } read_owner_t;

  typedef struct {
    int pdu;
    realtime accepted_ns;
    int bytes;
  } production_t;

  string test_name = "setup";
  int errors = 0;
  int completions = 0;
  int pdu_completions = 0;
  int published_checks = 0;

  // expectations
  pdcp_expectation pending[$];
  pdcp_expectation expectation_of[int];
  segment_t segments[$];
  int pdu_state[int];
  realtime pdu_abort_ns[int];
  address_t pdu_destination[int];
  int pdu_length[int];
  byte_queue_t published_data[int];
  int published_bits[int];
  int published_offset[int];
  logic [31:0] published_maci[int];

  // ownership of memory bytes
  int source_owner[address_t];
  int destination_owner[address_t];
  bit source_read[address_t];
  int destination_written[address_t];
  bit destination_acked[address_t];

  // traffic seen per PDU and per read ID
  int pdu_read_id[int];
  int pdu_outstanding[int];
  realtime pdu_first_read_ns[int];
  realtime pdu_last_write_ns[int];
  int pdu_mismatches[int];
  read_owner_t id_owners[64][$];
  int last_beat_id[4];
  int lane_interleaves = 0;
  int max_keys_live_on_lane = 0;
  bit track_keys = 1'b0;
  production_t production[$];

  function automatic realtime now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string source, string message);
    errors++;
    $display("%0.1f ns ERROR [%s] %s: %s", $realtime / 1ns, test_name, source, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0.1f ns ERROR [%s] too many errors, stopping", $realtime / 1ns, test_name);
      pdcp_engine_tb.finish_run();
    end
  endfunction

  // PDUs are registered before their packet is queued, so every byte has an owner.
  function automatic void register_pdu(int pdu, address_t destination, int length,
                                       address_t sources[$], int lengths[$]);
    segment_t segment;
    pdu_state[pdu] = PDU_REGISTERED;
    pdu_destination[pdu] = destination;
    pdu_length[pdu] = length;
    pdu_read_id[pdu] = -1;
    pdu_outstanding[pdu] = 0;
    pdu_mismatches[pdu] = 0;
    for (int i = 0; i < length; i++) begin
      if (destination_owner.exists(destination + address_t'(i))) begin
        fail("bench", $sformatf("destination %010x given twice", destination + address_t'(i)));
      end
      destination_owner[destination + address_t'(i)] = pdu;
      destination_written[destination + address_t'(i)] = 0;
      destination_acked[destination + address_t'(i)] = 1'b0;
    end
    foreach (sources[s]) begin
      segment.pdu = pdu;
      segment.address = sources[s];
      segment.length = lengths[s];
      segments.push_back(segment);
      for (int i = 0; i < lengths[s]; i++) begin
        source_owner[sources[s] + address_t'(i)] = pdu;
        source_read[sources[s] + address_t'(i)] = 1'b0;
      end
    end
  endfunction

  function automatic void expect_published(int pdu, int offset, byte_queue_t data, int bits,
                                           logic [31:0] maci, bit check_maci);
    published_data[pdu] = data;
    published_bits[pdu] = bits;
    published_offset[pdu] = offset;
    if (check_maci) begin
      published_maci[pdu] = maci;
    end
  endfunction

  function automatic void accepted(pdcp_expectation expectation);
    if (expectation.has_completion) begin
      pending.push_back(expectation);
    end
    if (expectation.is_pdu) begin
      expectation_of[expectation.packet_id] = expectation;
      pdu_state[expectation.packet_id] = PDU_ACCEPTED;
    end
  endfunction

  // Every PDU and completion still in the engine is aborted by a reset of either domain.
  function automatic void engine_reset();
    foreach (pdu_state[pdu]) begin
      if (pdu_state[pdu] == PDU_ACCEPTED) begin
        pdu_state[pdu] = PDU_ABORTED;
        pdu_abort_ns[pdu] = now_ns();
      end
    end
    pending.delete();
  endfunction

  function automatic void memory_reset();
    for (int id = 0; id < 64; id++) begin
      foreach (id_owners[id][i]) begin
        pdu_outstanding[id_owners[id][i].pdu] -= id_owners[id][i].beats;
      end
      id_owners[id].delete();
    end
  endfunction

  function automatic int owner_of_line(address_t line, output bit found);
    int owner = -1;
    found = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (source_owner.exists(line + address_t'(i))) begin
        found = 1'b1;
        owner = source_owner[line + address_t'(i)];
      end
    end
    return owner;
  endfunction

  function automatic void count_live_keys(int lane);
    bit used[int];
    pdcp_expectation expectation;
    foreach (pdu_state[pdu]) begin
      if (pdu_state[pdu] == PDU_ACCEPTED && pdu_read_id[pdu] >= 0 && pdu_read_id[pdu] / 16 == lane
          && expectation_of.exists(pdu)) begin
        expectation = expectation_of[pdu];
        if (expectation.cipher != 2'd0) begin
          used[expectation.cipher_slot] = 1'b1;
        end
        if (expectation.integ == 2'd1 || expectation.integ == 2'd2) begin
          used[expectation.integ_slot] = 1'b1;
        end
      end
    end
    if (used.size() > max_keys_live_on_lane) begin
      max_keys_live_on_lane = used.size();
    end
  endfunction

  // read address: one PDU, its own ID, only lines holding segment bytes
  function automatic void read_address(int id, address_t address, int beats, realtime raised_ns);
    int owner = -1;
    int line_owner;
    bit found;
    read_owner_t entry;
    for (int b = 0; b < beats; b++) begin
      line_owner = owner_of_line(address + 32 * address_t'(b), found);
      if (!found) begin
        fail("read", $sformatf("AR id %0d at %010x beat %0d holds no byte of any segment", id,
                               address, b));
      end else if (owner >= 0 && line_owner != owner) begin
        fail("read", $sformatf("AR id %0d at %010x spans segments of two PDUs", id, address));
      end else begin
        owner = line_owner;
      end
    end
    if (owner < 0) begin
      return;
    end
    if (pdu_state[owner] == PDU_REGISTERED) begin
      fail("read", $sformatf("AR id %0d at %010x for PDU %0d, which was not taken as a PDU", id,
                             address, owner));
    end else if (pdu_state[owner] == PDU_COMPLETED) begin
      fail("read", $sformatf("AR id %0d at %010x for PDU %0d after its completion", id, address,
                             owner));
    end else if (pdu_state[owner] == PDU_ABORTED && raised_ns > pdu_abort_ns[owner]) begin
      fail("read", $sformatf("AR id %0d at %010x for PDU %0d raised %0.2f ns after the reset that aborted it",
                             id, address, owner, raised_ns - pdu_abort_ns[owner]));
    end
    if (pdu_read_id[owner] < 0) begin
      pdu_read_id[owner] = id;
      pdu_first_read_ns[owner] = now_ns();
    end else if (pdu_read_id[owner] != id) begin
      fail("read", $sformatf("PDU %0d read under ID %0d and ID %0d", owner, pdu_read_id[owner], id));
    end
    foreach (id_owners[id][i]) begin
      if (id_owners[id][i].pdu != owner) begin
        fail("read", $sformatf("AR id %0d for PDU %0d while PDU %0d still has reads owed on it", id,
                               owner, id_owners[id][i].pdu));
        break;
      end
    end
    entry.pdu = owner;
    entry.beats = beats;
    id_owners[id].push_back(entry);
    pdu_outstanding[owner] += beats;
    if (track_keys) begin
      count_live_keys(id / 16);
    end
  endfunction

  function automatic void read_beat(int id, address_t line, logic [1:0] resp);
    int owner;
    if (id_owners[id].size() == 0) begin
      fail("read", $sformatf("R beat on id %0d with nothing owed", id));
      return;
    end
    owner = id_owners[id][0].pdu;
    for (int i = 0; i < 32; i++) begin
      if (source_owner.exists(line + address_t'(i)) && source_owner[line + address_t'(i)] == owner) begin
        source_read[line + address_t'(i)] = 1'b1;
      end
    end
    if (last_beat_id[id / 16] != id && last_beat_id[id / 16] >= 0
        && id_owners[last_beat_id[id / 16]].size() > 0) begin
      lane_interleaves++;
    end
    last_beat_id[id / 16] = id;
    id_owners[id][0].beats--;
    pdu_outstanding[owner]--;
    if (id_owners[id][0].beats == 0) begin
      void'(id_owners[id].pop_front());
    end
  endfunction

  function automatic void write_byte(int id, address_t address, byte_t value, realtime raised_ns,
                                     realtime accepted_ns);
    int owner;
    pdcp_expectation expectation;
    int offset;
    if (!destination_owner.exists(address)) begin
      fail("write", $sformatf("byte %010x written outside every destination (id %0d)", address, id));
      return;
    end
    owner = destination_owner[address];
    offset = int'(address - pdu_destination[owner]);
    if (pdu_state[owner] == PDU_REGISTERED) begin
      fail("write", $sformatf("byte %010x of PDU %0d written, which was not taken as a PDU", address,
                              owner));
    end else if (pdu_state[owner] == PDU_COMPLETED) begin
      fail("write", $sformatf("byte %010x of PDU %0d written after its completion", address, owner));
    end else if (pdu_state[owner] == PDU_ABORTED && raised_ns > pdu_abort_ns[owner]) begin
      fail("write", $sformatf("byte %010x of aborted PDU %0d in a burst raised %0.2f ns after the reset",
                              address, owner, raised_ns - pdu_abort_ns[owner]));
    end
    if (pdu_read_id[owner] >= 0 && pdu_read_id[owner] / 16 != id) begin
      fail("write", $sformatf("PDU %0d read on lane %0d but written with id %0d", owner,
                              pdu_read_id[owner] / 16, id));
    end
    destination_written[address]++;
    if (destination_written[address] > 1) begin
      fail("write", $sformatf("byte %010x of PDU %0d written %0d times", address, owner,
                              destination_written[address]));
    end
    pdu_last_write_ns[owner] = now_ns();
    if (production.size() > 0 && production[$].pdu == owner
        && production[$].accepted_ns == accepted_ns) begin
      production[$].bytes++;
    end else begin
      production.push_back('{owner, accepted_ns, 1});
    end
    if (pdu_state[owner] == PDU_ACCEPTED && expectation_of.exists(owner)) begin
      expectation = expectation_of[owner];
      if (expectation.check_output && expectation.output_bytes[offset] != value) begin
        pdu_mismatches[owner]++;
        if (pdu_mismatches[owner] <= 4) begin
          fail("write", $sformatf("PDU %0d (%s) byte %0d at %010x expected %02x seen %02x", owner,
                                  expectation.label, offset, address,
                                  expectation.output_bytes[offset], value));
        end
      end
    end
  endfunction

  function automatic void write_response(int id, logic [1:0] resp, address_t strobed[$]);
    foreach (strobed[i]) begin
      if (destination_owner.exists(strobed[i])) begin
        destination_acked[strobed[i]] = 1'b1;
      end
    end
  endfunction

  function automatic void check_pdu_memory(pdcp_expectation expectation, logic [1:0] status);
    int pdu = expectation.packet_id;
    address_t destination = pdu_destination[pdu];
    int unwritten = 0;
    int unacked = 0;
    int unread = 0;
    byte_t value;
    int data_bytes;
    for (int i = 0; i < pdu_length[pdu]; i++) begin
      if (destination_written[destination + address_t'(i)] == 0) begin
        unwritten++;
      end else if (!destination_acked[destination + address_t'(i)]) begin
        unacked++;
      end
    end
    if (unwritten > 0) begin
      fail("completion", $sformatf("PDU %0d (%s) completed with %0d of %0d bytes unwritten", pdu,
                                   expectation.label, unwritten, pdu_length[pdu]));
    end
    if (unacked > 0) begin
      fail("completion", $sformatf("PDU %0d (%s) completed before the B response of %0d bytes", pdu,
                                   expectation.label, unacked));
    end
    if (status != STATUS_READ_ERROR) begin
      foreach (segments[s]) begin
        if (segments[s].pdu == pdu) begin
          for (int i = 0; i < segments[s].length; i++) begin
            if (!source_read[segments[s].address + address_t'(i)]) begin
              unread++;
            end
          end
        end
      end
      if (unread > 0 || pdu_outstanding[pdu] != 0) begin
        fail("completion", $sformatf("PDU %0d (%s) completed with %0d source bytes unread and %0d beats owed",
                                     pdu, expectation.label, unread, pdu_outstanding[pdu]));
      end
    end

    // published ciphertext, compared on its own bits only
    if (published_data.exists(pdu) && published_bits[pdu] > 0) begin
      published_checks++;
      data_bytes = (published_bits[pdu] + 7) / 8;
      for (int i = 0; i < data_bytes; i++) begin
        value = pdcp_engine_tb.memory.read_byte(destination + address_t'(published_offset[pdu] + i));
        if (i == data_bytes - 1 && published_bits[pdu] % 8 != 0) begin
          value &= byte_t'(8'hff << (8 - published_bits[pdu] % 8));
        end
        if (value != published_data[pdu][i]) begin
          fail("published", $sformatf("PDU %0d (%s) data byte %0d expected %02x seen %02x", pdu,
                                      expectation.label, i, published_data[pdu][i], value));
          break;
        end
      end
    end
  endfunction

  function automatic void completion(logic [63:0] data);
    pdcp_expectation expectation;
    logic [1:0] status = data[63:62];
    int tag = int'(data[61:55]);
    logic [31:0] maci = data[31:0];
    completions++;
    if (pending.size() == 0) begin
      fail("completion", $sformatf("unexpected completion %016x (status %0d tag %0d)", data, status,
                                   tag));
      return;
    end
    expectation = pending.pop_front();
    if (tag != expectation.tag || status != expectation.status) begin
      fail("completion", $sformatf("%s: expected tag %0d status %0d, seen tag %0d status %0d (%016x)",
                                   expectation.label, expectation.tag, expectation.status, tag,
                                   status, data));
    end
    if (data[54:32] != '0) begin
      fail("completion", $sformatf("%s: bits 54:32 not zero (%016x)", expectation.label, data));
    end
    if (expectation.check_maci && maci != expectation.maci) begin
      fail("completion", $sformatf("%s: expected MAC-I %08x seen %08x", expectation.label,
                                   expectation.maci, maci));
    end
    if (published_maci.exists(expectation.packet_id)) begin
      published_checks++;
    end
    if (published_maci.exists(expectation.packet_id) && maci != published_maci[expectation.packet_id]) begin
      fail("published", $sformatf("%s: published MAC-I %08x seen %08x", expectation.label,
                                  published_maci[expectation.packet_id], maci));
    end
    if (expectation.is_pdu) begin
      pdu_completions++;
      check_pdu_memory(expectation, expectation.status);
      pdu_state[expectation.packet_id] = PDU_COMPLETED;
    end
  endfunction

  function automatic bit completed(int pdu);
    return pdu_state.exists(pdu) && pdu_state[pdu] == PDU_COMPLETED;
  endfunction

  function automatic bit all_done();
    return pending.size() == 0;
  endfunction

  // A read-error PDU may complete before its last read beat, but every read must still be made.
  function automatic void final_check();
    int unread;
    if (pending.size() != 0) begin
      fail("end", $sformatf("%0d completions never arrived, first %s tag %0d", pending.size(),
                            pending[0].label, pending[0].tag));
    end
    foreach (expectation_of[pdu]) begin
      if (pdu_state[pdu] == PDU_COMPLETED && expectation_of[pdu].status == STATUS_READ_ERROR) begin
        unread = 0;
        foreach (segments[s]) begin
          if (segments[s].pdu == pdu) begin
            for (int i = 0; i < segments[s].length; i++) begin
              if (!source_read[segments[s].address + address_t'(i)]) begin
                unread++;
              end
            end
          end
        end
        if (unread > 0 || pdu_outstanding[pdu] != 0) begin
          fail("end", $sformatf("read-error PDU %0d (%s) left %0d source bytes unread", pdu,
                                expectation_of[pdu].label, unread));
        end
      end
    end
  endfunction

  // Steady-state production of one PDU, timed at the AW handshakes of its bursts
  function automatic real nanoseconds_per_byte(int pdu, output int window_bytes);
    production_t entries[$];
    int total = 0;
    int running = 0;
    int first = -1;
    int last = -1;
    window_bytes = 0;
    foreach (production[i]) begin
      if (production[i].pdu == pdu) begin
        if (entries.size() > 0 && entries[$].accepted_ns == production[i].accepted_ns) begin
          entries[$].bytes += production[i].bytes;
        end else begin
          entries.push_back(production[i]);
        end
        total += production[i].bytes;
      end
    end
    foreach (entries[i]) begin
      running += entries[i].bytes;
      if (first < 0 && running >= total * 15 / 100) begin
        first = i;
      end
      if (running <= total * 85 / 100) begin
        last = i;
      end
    end
    if (first < 0 || last - first < 3) begin
      return 0.0;
    end
    for (int i = first + 1; i <= last; i++) begin
      window_bytes += entries[i].bytes;
    end
    return (entries[last].accepted_ns - entries[first].accepted_ns) / real'(window_bytes);
  endfunction

  initial begin
    foreach (last_beat_id[i]) begin
      last_beat_id[i] = -1;
    end
  end

endmodule
