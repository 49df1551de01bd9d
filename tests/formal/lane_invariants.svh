// Reachable-state facts of the original lane, asserted in lane_facts and again in lane_miter

  // sequencer state codes, in the order of seq_state_t
  localparam logic [3:0] SEQ_PREPARE      = 4'd1;
  localparam logic [3:0] SEQ_SUBKEY       = 4'd2;
  localparam logic [3:0] SEQ_F9_KEY       = 4'd4;
  localparam logic [3:0] SEQ_F8_WAIT      = 4'd8;
  localparam logic [3:0] SEQ_RESTORE      = 4'd9;
  localparam logic [3:0] SEQ_RESTORE_WAIT = 4'd10;
  localparam logic [3:0] SEQ_RUN          = 4'd11;
  localparam logic [3:0] SEQ_DRAIN        = 4'd12;
  localparam logic [3:0] SEQ_SAVE         = 4'd13;
  localparam logic [3:0] SEQ_FINISH       = 4'd14;

  // Short names are macros, so that no wire here renames a register of the lane.
`define SEQ_STATE  gold.u_sequencer.state
`define ACTIVE     gold.phase_active
`define RESUMED    gold.u_sequencer.resumed
`define SETUP      (`SEQ_STATE >= SEQ_SUBKEY && `SEQ_STATE <= SEQ_F8_WAIT)
`define RESTORING  (`SEQ_STATE == SEQ_RESTORE || `SEQ_STATE == SEQ_RESTORE_WAIT)
`define QUEUED     gold.u_packer.fifo_count
`define READ_SLOT  gold.u_packer.fifo_read
`define INPUT_DONE gold.u_packer.last_taken
`define PDU_FINAL  gold.pdu_final
`define EIA2       gold.u_mac.eia2

  always_comb begin
    // state codes
    code_prepare: assert (gold.prepare == (`SEQ_STATE == SEQ_PREPARE));
    code_run:     assert (gold.phase_run == (`SEQ_STATE == SEQ_RUN));
    code_drain:   assert (gold.phase_drain == (`SEQ_STATE == SEQ_DRAIN));
    code_finish:  assert (gold.phase_finish == (`SEQ_STATE == SEQ_FINISH));
    code_ram:     assert (gold.state_access == (`SEQ_STATE == SEQ_RESTORE || `SEQ_STATE == SEQ_SAVE));

    // what the mutant's phase_active would let through
    if (!`ACTIVE) begin
      idle_take:   assert (!(gold.word_valid && !`PDU_FINAL && gold.chunk_valid && gold.mac_can_take && gold.out_can_send));
      idle_cmac:   assert (!(`EIA2 && gold.u_mac.block_ready && gold.cmac_ready));
      idle_finish: assert (!(gold.u_mac.finish_pending && !gold.u_mac.eia1_pending && gold.eia1_ready));
    end

    // outside the phases
    if (!`ACTIVE) begin
      idle_queue_empty: assert (`QUEUED == 2'd0 && !gold.u_packer.flush);
      idle_block_empty: assert (!gold.u_mac.block_ready && !gold.u_mac.finish_pending);
    end

    // packer queue
    queue_depth:    assert (`QUEUED != 2'd3);
    queue_pointers: assert (gold.u_packer.fifo_write == (`READ_SLOT ^ `QUEUED[0]));
    if (`QUEUED == 2'd2) final_is_last: assert (!gold.u_packer.fifo_final[`READ_SLOT]);
    if (`QUEUED != 2'd0 && gold.u_packer.fifo_final[`READ_SLOT]) head_final_done: assert (`INPUT_DONE);
    if (`QUEUED == 2'd2 && gold.u_packer.fifo_final[!`READ_SLOT]) tail_final_done: assert (`INPUT_DONE);
    if (gold.u_packer.flush) begin
      flush_done:    assert (`INPUT_DONE);
      flush_running: assert (`SEQ_STATE == SEQ_RUN);
      flush_first:   assert (!(`QUEUED != 2'd0 && gold.u_packer.fifo_final[`READ_SLOT])
                             && !(`QUEUED == 2'd2 && gold.u_packer.fifo_final[!`READ_SLOT]));
    end

    // last word
    if (`SEQ_STATE == SEQ_FINISH) finish_final: assert (`PDU_FINAL);
    if (`PDU_FINAL) begin
      final_input_done: assert (`INPUT_DONE);
      final_queue_empty: assert (`QUEUED == 2'd0 && !gold.u_packer.flush);
    end
    if (`INPUT_DONE && !`PDU_FINAL) input_running: assert (`SEQ_STATE == SEQ_RUN);
    if (`SEQ_STATE == SEQ_DRAIN || `SEQ_STATE == SEQ_SAVE) drain_input_open: assert (!`INPUT_DONE);

    // integrity unit
    if (gold.u_mac.finish_pending) finish_pending_final: assert (`PDU_FINAL);
    if (gold.u_mac.block_ready) block_eia2: assert (`EIA2);
    if (gold.u_mac.last_started) started_block_sent: assert (!gold.u_mac.block_ready);
    if (`EIA2 && `ACTIVE && gold.u_mac.block_last) last_block_final: assert (`PDU_FINAL);
    if (`EIA2 && `ACTIVE && gold.u_mac.last_started) started_last: assert (gold.u_mac.block_last);
    if (`EIA2 && `ACTIVE && gold.u_mac.mac_ready) mac_ready_started: assert (gold.u_mac.last_started);

    // a fresh PDU starts cleared
    if (`SETUP && !`RESUMED) begin
      fresh_clear: assert (!gold.u_mac.last_started && !gold.u_mac.block_last && !`PDU_FINAL && !`INPUT_DONE);
      fresh_mac_clear: assert (!gold.u_mac.block_ready && !gold.u_mac.finish_pending);
      if (`EIA2) fresh_mac_ready: assert (!gold.u_mac.mac_ready);
    end
    if (`RESUMED) resumed_restores: assert (!(`SEQ_STATE >= SEQ_F9_KEY && `SEQ_STATE <= SEQ_F8_WAIT));

    // state RAM reads land before the run
    if (gold.u_state_ram.read_stage1) stage1_restoring: assert (`RESTORING);
    if (gold.u_state_ram.read_stage2) stage2_restoring: assert (`RESTORING);
    if (gold.u_state_ram.read_stage1) stage1_row: assert (gold.u_state_ram.row_stage1 <= gold.u_sequencer.last_row);
    if (gold.u_state_ram.read_stage2) stage2_row: assert (gold.u_state_ram.row_stage2 <= gold.u_sequencer.last_row);
    if (gold.u_state_ram.read_stage1 && gold.u_state_ram.read_stage2)
      stage_order: assert (gold.u_state_ram.row_stage2 < gold.u_state_ram.row_stage1);
    if (`SEQ_STATE == SEQ_RESTORE) restore_row: assert (gold.u_sequencer.state_row <= gold.u_sequencer.last_row);
    if (`SEQ_STATE == SEQ_RESTORE && gold.u_state_ram.read_stage1)
      restore_order: assert (gold.u_state_ram.row_stage1 < gold.u_sequencer.state_row);
  end
