{
  "top": "oitc_tile",
  "files": [
    "rtl/oitc_clock_gate.sv",
    "rtl/oitc_transmittance.sv",
    "rtl/oitc_transmittance_bound.sv",
    "rtl/oitc_over.sv",
    "rtl/oitc_booth.sv",
    "rtl/oitc_merge_operands.sv",
    "rtl/oitc_merge_tail.sv",
    "rtl/oitc_bank_port.sv",
    "rtl/oitc_hold.sv",
    "rtl/oitc_frag_in.sv",
    "rtl/oitc_hazard.sv",
    "rtl/oitc_forward.sv",
    "rtl/oitc_sort.sv",
    "rtl/oitc_merge.sv",
    "rtl/oitc_writeback.sv",
    "rtl/oitc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oitc_tb",
    "files": [
      "rtl/oitc_sync.sv",
      "rtl/oitc_reset_sync.sv",
      "rtl/oitc_sram.sv",
      "rtl/oitc_bank_stage.sv",
      "rtl/oitc_bank_mux.sv",
      "rtl/oitc_bank_sched.sv",
      "rtl/oitc_flush_fifo.sv",
      "rtl/oitc_flush_merge.sv",
      "rtl/oitc_flush_group.sv",
      "rtl/oitc_flush.sv",
      "rtl/oitc_mbist_compare.sv",
      "rtl/oitc_mbist_group.sv",
      "rtl/oitc_mbist.sv",
      "rtl/oitc_ahb.sv",
      "rtl/oitc_regs.sv",
      "rtl/oitc_top.sv",
      "tb/models/fakeram7_fault.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/oitc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/oitc_vectors.txt"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.group[0].u_tile",
    "plusargs": [
      "+test=virus",
      "+test=repeat",
      "+test=bubbles",
      "+test=mixed",
      "+test=same_bank",
      "+test=random",
      "+test=flush_stream",
      "+test=registers",
      "+test=resets +domain=core",
      "+test=resets +domain=fabric",
      "+test=resets +domain=both",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oitc_model/culler.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/oitc_tile/settings.mk",
    "sdc": [
      "sdc/oitc_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
