{
  "top": "ide_tx",
  "files": [
    "rtl/ide_pkg.sv",
    "rtl/aes_ring.sv",
    "rtl/aes_round_unit.sv",
    "rtl/aes_sbox.sv",
    "rtl/clock_gate.sv",
    "rtl/ide_cipher.sv",
    "rtl/ide_ctrgen.sv",
    "rtl/ide_egress.sv",
    "rtl/ide_framer.sv",
    "rtl/ide_ghash.sv",
    "rtl/ide_holdoff.sv",
    "rtl/ide_keyexp.sv",
    "rtl/ide_keyslot.sv",
    "rtl/ide_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_cdc.sv",
    "rtl/ring_node.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ide_tx_tb",
    "files": [
      "tb/ide_tx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=back3dw",
      "+test=mixed +seed=1",
      "+test=wrap",
      "+test=refresh",
      "+test=regerr",
      "+test=resets +seed=2",
      "+test=crossing +verilator+rand+reset+2 +verilator+seed+5",
      "+test=murphi",
      "+test=counts"
    ]
  },
  "spec": "doc/ide_tx.rst",
  "model": "model/ide_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ide_tx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
