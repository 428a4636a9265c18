{
  "top": "mob",
  "files": [
    "rtl/mob_icg.sv",
    "rtl/mob_sync.sv",
    "rtl/mob_lptram.sv",
    "rtl/mob_sbram.sv",
    "rtl/mob_lpt_bank.sv",
    "rtl/mob_lpt.sv",
    "rtl/mob_sb_search.sv",
    "rtl/mob_fwd.sv",
    "rtl/mob_wcb.sv",
    "rtl/mob_sb.sv",
    "rtl/mob_fill.sv",
    "rtl/mob_csr.sv",
    "rtl/mob_apb.sv",
    "rtl/mob.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mob_tb",
    "files": ["tb/mob_ref_pkg.sv", "tb/mob_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=directed", "+test=resets", "+test=apb", "+test=fill"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mob_ref_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
