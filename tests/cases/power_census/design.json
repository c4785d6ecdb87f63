{
  "top": "gully_stag",
  "macros": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 5.0}
  ]
}
