{
  "top": "molalla_pru",
  "files": [
    "build/eco/source/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rpt_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rpt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "molalla_pru_tb",
    "files": [
      "build/eco/source/tb/molalla_pru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_steps",
      "+test=report_latency",
      "+test=tables",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=mute",
      "+test=bursts",
      "+test=averaging",
      "+test=model",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/molalla_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
