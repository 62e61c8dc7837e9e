{
  "top": "grunion_vru",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "grst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grunion_vru_tb",
    "files": [
      "tb/vru_reference.sv",
      "tb/vru_stimulus.sv",
      "tb/vru_testbench.sv",
      "tb/grunion_vru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=quarter +seed=1",
      "+test=idle +seed=1",
      "+test=formats +seed=1",
      "+test=errors +seed=1",
      "+test=stalls +seed=1",
      "+test=unique +seed=1",
      "+test=window +seed=1",
      "+test=resets +seed=1",
      "+test=registers +seed=1 +powerup=2",
      "+test=latency +seed=1",
      "+test=resets +seed=3 +powerup=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vru_reference.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
