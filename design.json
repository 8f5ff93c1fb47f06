{
 "top": "wisun_bb",
 "files": [
  "rtl/wisun_pkg.sv",
  "rtl/cca_decision.sv",
  "rtl/clock_gate.sv",
  "rtl/config_registers.sv",
  "rtl/demod_cic.sv",
  "rtl/demod_energy.sv",
  "rtl/demod_fir.sv",
  "rtl/demod_framer.sv",
  "rtl/demod_mixer.sv",
  "rtl/demod_nco.sv",
  "rtl/demod_slice.sv",
  "rtl/demod_timing.sv",
  "rtl/gfsk_modulator.sv",
  "rtl/gfsk_pulse_table.sv",
  "rtl/gfsk_sine_table.sv",
  "rtl/hop_engine.sv",
  "rtl/hop_hash.sv",
  "rtl/hop_reduce.sv",
  "rtl/hop_slot.sv",
  "rtl/hop_sweep.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_bridge.sv",
  "rtl/ring_node.sv",
  "rtl/rx_stream.sv",
  "rtl/rx_stream_output.sv",
  "rtl/rx_stream_sweep_fifo.sv",
  "rtl/slice_allocator.sv",
  "rtl/slice_allocator_lowest.sv",
  "rtl/slice_allocator_victim.sv",
  "rtl/slot_timer.sv",
  "rtl/sram_dp_512x32.sv",
  "rtl/sram_sp_512x32.sv",
  "rtl/sram_sp_64x64.sv",
  "rtl/sync_cell.sv",
  "rtl/tx_control.sv",
  "rtl/tx_ingest.sv",
  "rtl/wisun_bb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_bb",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "clk_ring",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_bb_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "wisun_bb_tb",
  "files": [
   "tb/bench_pkg.sv",
   "tb/wisun_bb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hop",
   "+test=tx",
   "+test=sweep",
   "+test=rxlong",
   "+test=reset_bb",
   "+test=reset_ring",
   "+test=reset_both",
   "+test=alloc",
   "+test=testmode"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/hop_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_tx_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
