{
  "top": "pdcp_engine",
  "files": [
    "rtl/common/pdcp_pkg.sv",
    "rtl/common/pdcp_regfile.sv",
    "rtl/common/pdcp_sram_sp.sv",
    "rtl/common/pdcp_async_fifo.sv",
    "rtl/common/pdcp_reset_sync.sv",
    "rtl/common/pdcp_sync_bit.sv",
    "rtl/common/pdcp_sync_vector.sv",
    "rtl/lane/pdcp_lane_pkg.sv",
    "rtl/lane/pdcp_aes_core.sv",
    "rtl/lane/pdcp_aes_gf16_mul.sv",
    "rtl/lane/pdcp_aes_mix_column.sv",
    "rtl/lane/pdcp_aes_round_folded.sv",
    "rtl/lane/pdcp_aes_round_interleaved.sv",
    "rtl/lane/pdcp_aes_sbox_back.sv",
    "rtl/lane/pdcp_aes_sbox_front.sv",
    "rtl/lane/pdcp_aes_shift_mix.sv",
    "rtl/lane/pdcp_aes_slot.sv",
    "rtl/lane/pdcp_eia1_mac.sv",
    "rtl/lane/pdcp_lane.sv",
    "rtl/lane/pdcp_lane_framing.sv",
    "rtl/lane/pdcp_lane_in_buffer.sv",
    "rtl/lane/pdcp_lane_key_cache.sv",
    "rtl/lane/pdcp_lane_keystream.sv",
    "rtl/lane/pdcp_lane_mac.sv",
    "rtl/lane/pdcp_lane_output.sv",
    "rtl/lane/pdcp_lane_packer.sv",
    "rtl/lane/pdcp_lane_ports.sv",
    "rtl/lane/pdcp_lane_state_ram.sv",
    "rtl/lane/pdcp_seq_context_table.sv",
    "rtl/lane/pdcp_seq_control.sv",
    "rtl/lane/pdcp_snow3g.sv",
    "rtl/lane/pdcp_snow3g_div_alpha.sv",
    "rtl/lane/pdcp_snow3g_mul_alpha.sv",
    "rtl/lane/pdcp_snow3g_s1.sv",
    "rtl/lane/pdcp_snow3g_s2.sv",
    "rtl/lane/pdcp_snow3g_sq.sv",
    "rtl/lane/pdcp_snow3g_sr.sv",
    "rtl/top/pdcp_axi_read.sv",
    "rtl/top/pdcp_axi_write.sv",
    "rtl/top/pdcp_bearer_table.sv",
    "rtl/top/pdcp_command_ingress.sv",
    "rtl/top/pdcp_command_parser.sv",
    "rtl/top/pdcp_completion_egress.sv",
    "rtl/top/pdcp_completion_reorder.sv",
    "rtl/top/pdcp_control.sv",
    "rtl/top/pdcp_data_path.sv",
    "rtl/top/pdcp_descriptor_pool.sv",
    "rtl/top/pdcp_dispatcher.sv",
    "rtl/top/pdcp_engine.sv",
    "rtl/top/pdcp_fabric_side.sv",
    "rtl/top/pdcp_gather_engine.sv",
    "rtl/top/pdcp_io_done.sv",
    "rtl/top/pdcp_key_expander.sv",
    "rtl/top/pdcp_key_sbox.sv",
    "rtl/top/pdcp_read_distributor.sv",
    "rtl/top/pdcp_read_lane_buffer.sv",
    "rtl/top/pdcp_write_lane_buffer.sv",
    "rtl/top/pdcp_write_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcp_engine_tb",
    "files": [
      "tb/pdcp_ref_pkg.sv",
      "tb/pdcp_axi_memory.sv",
      "tb/pdcp_cmd_driver.sv",
      "tb/pdcp_cpl_monitor.sv",
      "tb/pdcp_engine_tb.sv",
      "tb/pdcp_scoreboard.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=errors",
      "+test=framing",
      "+test=keys",
      "+test=stalls",
      "+test=scatter",
      "+test=tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pdcp_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "pdcp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcp_engine/config.mk",
    "sdc": [
      "flow/constraints/pdcp_engine_func.sdc",
      "flow/constraints/pdcp_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aes_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Suwannee-PDCP block implementation specification",
      "Suwannee-PDCP interface"
    ]
  }
}
