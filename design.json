{
  "top": "audio_decoder",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_input.sv",
    "rtl/frame_store.sv",
    "rtl/config_loader.sv",
    "rtl/frame_parser.sv",
    "rtl/exponent_decoder.sv",
    "rtl/allocation_lane.sv",
    "rtl/mantissa_dequantizer.sv",
    "rtl/inverse_transform.sv",
    "rtl/pcm_output.sv",
    "rtl/decoder_control.sv",
    "rtl/audio_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "transport_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "transport_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "audio_decoder_tb",
    "files": ["tb/audio_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stereo",
      "+test=surround",
      "+test=acmod +ready=random +gaps=25 +seed=3",
      "+test=blockswitch +ready=random +seed=4",
      "+test=unsupported +gaps=40 +seed=5",
      "+test=errors +ready=random +gaps=10 +seed=6",
      "+test=core_reset +pulse=mixed +ready=random +seed=7",
      "+test=transport_reset +pulse=mixed +gaps=20 +seed=8",
      "+test=region_stalls +case=regions +ready=stalls +gaps=20 +seed=9",
      "+test=backpressure +case=workload +ready=random +gaps=30 +seed=11",
      "+test=status_stalls +case=errors +ready=stalls +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ATSC A/52, Digital Audio Compression (AC-3) Standard", "Compressão de Sinais de Áudio para HDTV: Sistema DOLBY AC-3"]}
}
