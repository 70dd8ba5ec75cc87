{
  "top": "amagasaki_scr",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.05007, "target_ns": 1.05007},
    {"port": "s_axi_aclk", "period_ns": 2.10014, "target_ns": 2.10014}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "amagasaki_scr_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/scr_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/amagasaki_scr.func.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
