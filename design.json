{
  "top": "iad",
  "files": ["rtl/iad_pkg.sv", "rtl/iad_sram_256x128.sv", "rtl/iad_sram_256x64.sv", "rtl/iad_clock_gate.sv", "rtl/iad_sync.sv", "rtl/iad_reset_sync.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6896, "target_ns": 0.6896},
    {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {"top": "iad_tb", "files": ["tb/iad_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=basic"]},
  "spec": "doc/specification.rst",
  "model": "model/iad_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
