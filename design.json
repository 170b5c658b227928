{
  "top": "rxfe",
  "files": [
    "rtl/rxfe_pkg.sv",
    "rtl/rxfe_sync.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_sram_2p_64x64.sv",
    "rtl/rxfe_sram_2p_128x64.sv",
    "rtl/rxfe_sram_1p_256x128.sv",
    "rtl/rxfe_sine_table.sv",
    "rtl/rxfe_mixer.sv",
    "rtl/rxfe_cic.sv",
    "rtl/rxfe_hb_product.sv",
    "rtl/rxfe_hb_sum.sv",
    "rtl/rxfe_hb1.sv",
    "rtl/rxfe_hb2.sv",
    "rtl/rxfe_halfband.sv",
    "rtl/rxfe_elastic.sv",
    "rtl/rxfe_farrow.sv",
    "rtl/rxfe_resampler.sv",
    "rtl/rxfe_outbuf.sv",
    "rtl/rxfe_stream.sv",
    "rtl/rxfe_output.sv",
    "rtl/rxfe_lane.sv",
    "rtl/rxfe_async_fifo.sv",
    "rtl/rxfe_ring.sv",
    "rtl/rxfe_regs.sv",
    "rtl/rxfe_schedule.sv",
    "rtl/rxfe_control.sv",
    "rtl/rxfe_transit.sv",
    "rtl/rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=adc_early",
      "+test=epoch_sweep,epoch_start,epoch_restart",
      "+test=ring,test_mode +seed=3",
      "+test=resets,reset_answers +seed=4",
      "+test=drift",
      "+test=enable,quick_restart,flush",
      "+test=segment,reset_answers +seed=5",
      "+test=rounding",
      "+test=cadence",
      "+test=stream,flush +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxfe_func.sdc",
      "constraints/rxfe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}