// Command parser. Words pass a two-word buffer and are decoded one a cycle against the length that
// the opcode gives. A packet that breaks its framing or fails a check is dropped to its last word
// and leaves exactly one status-3 completion. PDUs and failed packets take their tag, and key loads
// wait for their slot to drain, in a finishing cycle after the last word, so every effect keeps
// stream order.
module pdcp_command_parser
  import pdcp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cmdq_valid,
  output logic            cmdq_ready,
  input  logic            cmdq_last,
  input  logic [63:0]     cmdq_data,

  // key expander
  output logic            key_word_valid,
  output logic            key_word_high,
  output logic [63:0]     key_word,
  output logic            key_start,
  output logic [3:0]      key_slot,
  input  logic            expander_idle,

  // dispatcher
  output logic            retire_valid,
  input  logic            retire_ready,
  input  logic [1:0]      release_valid,
  input  logic [1:0][3:0] release_slot,

  // descriptor pool
  input  logic            pool_alloc_ok,
  output logic            pool_header_reserve,
  output logic            pool_seg_valid,
  output logic            pool_seg_first,
  output logic [63:0]     pool_seg_data,
  input  logic            pool_seg_ready,
  output logic            pool_header_valid,
  output logic [127:0]    pool_header_data,
  input  logic            pool_header_ready,
  output logic            pool_abort,

  // completion reorder
  output logic            bad_valid,
  output logic [6:0]      bad_tag,
  input  logic            bad_ready,
  input  logic [3:0]      cpl_departed
);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_KEY,
    KIND_BEARER,
    KIND_PDU
  } kind_t;

  logic [64:0] buffer [2];
  logic        buffer_write;
  logic        buffer_write_index;
  logic        buffer_read_index;
  logic [1:0]  buffer_count;
  logic        head_valid;
  logic        head_last;
  logic [63:0] head_data;
  logic        take;

  logic        finishing;
  logic [3:0]  position;
  kind_t       kind_q;
  logic [3:0]  last_position_q;
  logic        bad_q;
  logic        first_word;
  kind_t       opcode_kind;
  logic [3:0]  opcode_last;
  kind_t       word_kind;
  logic [3:0]  expected_last;
  logic        at_end;
  logic        opcode_bad;
  logic        early;
  logic        late;
  logic        segment_word;
  logic        zero_segment;
  logic        word_bad;
  logic        word_good;
  logic        pdu_first;
  logic        key_word_take;
  logic        word_stall;
  logic        bearer_write;

  logic [6:0]  ctx_q;
  logic [31:0] count_q;
  logic [2:0]  nseg_m1_q;
  logic [39:0] dest_q;
  logic [16:0] length_q;
  logic [3:0]  slot_q;

  logic        bearer_read;
  logic        bearer_known;
  logic [63:0] bearer_data;
  logic [1:0]  cipher;
  logic [1:0]  integ;
  logic [3:0]  cipher_slot;
  logic [3:0]  integ_slot;
  logic [1:0]  hdr_len;
  logic        needs_cipher_key;
  logic        needs_integ_key;
  logic        shared_key;
  logic        pdu_ok;

  logic        packet_bad;
  logic        tag_available;
  logic        commit;
  logic        report_bad;
  logic [6:0]  next_tag;
  logic [7:0]  in_flight;
  logic [3:0]  cpl_seen;

  logic [KEY_SLOTS-1:0] slot_loaded;
  logic [7:0]           slot_uses [KEY_SLOTS];

  // two-word input buffer
  assign cmdq_ready = buffer_count != 2'd2;
  assign buffer_write = cmdq_valid && cmdq_ready;
  assign head_valid = buffer_count != 2'd0;
  assign head_last = buffer[buffer_read_index][64];
  assign head_data = buffer[buffer_read_index][63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_write} - {1'b0, take};
      if (buffer_write) begin
        buffer_write_index <= !buffer_write_index;
      end
      if (take) begin
        buffer_read_index <= !buffer_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer[buffer_write_index] <= {cmdq_last, cmdq_data};
    end
  end

  // opcode
  always_comb begin
    case (head_data[63:60])
      OP_KEY_LOAD: begin
        opcode_kind = KIND_KEY;
        opcode_last = 4'd2;
      end
      OP_BEARER: begin
        opcode_kind = KIND_BEARER;
        opcode_last = 4'd1;
      end
      OP_PDU: begin
        opcode_kind = KIND_PDU;
        opcode_last = {1'b0, head_data[42:40]} + 4'd2;
      end
      default: begin
        opcode_kind = KIND_NONE;
        opcode_last = 4'd0;
      end
    endcase
  end

  // framing and per-word checks
  assign first_word = position == 4'd0;

  always_comb begin
    if (first_word) begin
      word_kind = opcode_kind;
    end else begin
      word_kind = kind_q;
    end
  end

  assign expected_last = first_word ? opcode_last : last_position_q;
  assign at_end = position == expected_last;
  assign opcode_bad = first_word && opcode_kind == KIND_NONE;
  assign early = head_last && position < expected_last;
  assign late = at_end && !head_last;
  assign segment_word = word_kind == KIND_PDU && position >= 4'd2;
  assign zero_segment = segment_word && head_data[53:40] == 14'd0;
  assign word_bad = bad_q || opcode_bad || early || late || zero_segment;
  assign word_good = !word_bad;

  assign pdu_first = first_word && word_kind == KIND_PDU;
  assign key_word_take = word_kind == KIND_KEY && (position == 4'd1 || position == 4'd2);

  // stalls of a word that is still good
  always_comb begin
    word_stall = 1'b0;
    if (pdu_first && !pool_alloc_ok) begin
      word_stall = 1'b1;
    end
    if (segment_word && !position[0] && !pool_seg_ready) begin
      word_stall = 1'b1;
    end
    if (key_word_take && !expander_idle) begin
      word_stall = 1'b1;
    end
  end

  assign take = head_valid && !finishing && !(word_good && word_stall);

  // word effects
  assign pool_header_reserve = take && word_good && pdu_first;
  assign pool_seg_valid = take && word_good && segment_word;
  assign pool_seg_first = !position[0];
  assign pool_seg_data = head_data;
  assign key_word_valid = take && word_good && key_word_take;
  assign key_word_high = position == 4'd1;
  assign key_word = head_data;
  assign bearer_write = head_valid && !finishing && word_good && word_kind == KIND_BEARER && position == 4'd1;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      position <= 4'd0;
      kind_q <= KIND_NONE;
      last_position_q <= 4'd0;
      bad_q <= 1'b0;
    end else if (take) begin
      kind_q <= word_kind;
      last_position_q <= expected_last;
      if (head_last) begin
        finishing <= !bearer_write;
        position <= 4'd0;
        bad_q <= word_bad;
      end else begin
        position <= (position == 4'd15) ? 4'd15 : position + 4'd1;
        bad_q <= word_bad;
      end
    end else if (commit || report_bad || key_start) begin
      finishing <= 1'b0;
      bad_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && first_word) begin
      ctx_q <= head_data[54:48];
      slot_q <= head_data[51:48];
      count_q <= head_data[31:0];
      nseg_m1_q <= head_data[42:40];
      length_q <= 17'd0;
    end
    if (take && word_kind == KIND_PDU && position == 4'd1) begin
      dest_q <= head_data[39:0];
    end
    if (pool_seg_valid) begin
      length_q <= length_q + {3'd0, head_data[53:40]};
    end
  end

  // The context is read in the cycle after the PDU's first word and written as a bearer packet's
  // last word is taken, so the two never meet on the port and a PDU right behind a bearer write
  // reads the new context from the array. A PDU has at least three words, so its context is in the
  // RAM's output register by its finishing cycle and stays there until the next PDU's read lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bearer_read <= 1'b0;
    end else begin
      bearer_read <= pool_header_reserve;
    end
  end

  pdcp_bearer_table u_bearer_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (bearer_write),
    .write_ctx   (ctx_q),
    .write_data  (head_data),
    .read_valid  (bearer_read),
    .read_ctx    (ctx_q),
    .read_known  (bearer_known),
    .read_data   (bearer_data)
  );

  // PDU checks
  assign cipher = bearer_data[9:8];
  assign integ = bearer_data[13:12];
  assign cipher_slot = bearer_data[19:16];
  assign integ_slot = bearer_data[23:20];
  assign hdr_len = bearer_data[25:24];
  assign needs_cipher_key = cipher != CIPHER_EEA0;
  assign needs_integ_key = integ == INTEG_EIA1 || integ == INTEG_EIA2;
  assign shared_key = needs_cipher_key && cipher_slot == integ_slot;

  assign pdu_ok = bearer_known
               && cipher != 2'd3
               && (!needs_cipher_key || slot_loaded[cipher_slot])
               && (!needs_integ_key || slot_loaded[integ_slot])
               && length_q <= 17'(MAX_PDU_BYTES)
               && length_q >= {15'd0, hdr_len};

  // finishing
  assign packet_bad = bad_q || (kind_q == KIND_PDU && !pdu_ok);
  assign tag_available = !in_flight[7];

  assign pool_header_valid = finishing && kind_q == KIND_PDU && !packet_bad && tag_available;
  assign commit = pool_header_valid && pool_header_ready;
  assign pool_header_data = {12'd0, next_tag, count_q, dest_q, length_q[13:0], nseg_m1_q, bearer_data[4:0], bearer_data[5],
                             cipher, integ, cipher_slot, integ_slot, hdr_len};

  assign bad_valid = finishing && packet_bad && tag_available;
  assign bad_tag = next_tag;
  assign report_bad = bad_valid && bad_ready;
  assign pool_abort = report_bad;

  assign retire_valid = finishing && kind_q == KIND_KEY && !bad_q && slot_uses[slot_q] == 8'd0;
  assign key_start = retire_valid && retire_ready;
  assign key_slot = slot_q;

  // tags
  // A tag is free once its completion has left the port. The count of departures comes back from
  // the completion egress at the east end of the band, far from the parser, through a register, so
  // a PDU may wait for its tag one cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 7'd0;
      in_flight <= 8'd0;
      cpl_seen <= 4'd0;
    end else begin
      if (commit || report_bad) begin
        next_tag <= next_tag + 7'd1;
      end
      in_flight <= in_flight + {7'd0, commit || report_bad} - {4'd0, cpl_seen};
      cpl_seen <= cpl_departed;
    end
  end

  // key slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded <= '0;
      for (int s = 0; s < KEY_SLOTS; s++) begin
        slot_uses[s] <= 8'd0;
      end
    end else begin
      if (key_start) begin
        slot_loaded[slot_q] <= 1'b1;
      end
      for (int s = 0; s < KEY_SLOTS; s++) begin
        slot_uses[s] <= slot_uses[s]
                      + {7'd0, commit && needs_cipher_key && cipher_slot == 4'(s)}
                      + {7'd0, commit && needs_integ_key && !shared_key && integ_slot == 4'(s)}
                      - {7'd0, release_valid[0] && release_slot[0] == 4'(s)}
                      - {7'd0, release_valid[1] && release_slot[1] == 4'(s)};
      end
    end
  end

endmodule
