# generated: make eco-frozen writes this table from the ECO run's record (scripts/eco_frozen.py)
[frozen]
start = "build/gully_stag/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_64237_",
  "_64238_",
  "_64239_",
  "_64240_",
  "_64241_",
  "_64242_",
  "_64243_",
  "_64244_",
  "_64245_",
  "_64246_",
  "_64247_",
  "_64248_",
  "_64249_",
  "_64250_",
  "_64251_",
  "_64252_",
  "_64253_",
  "_64254_",
  "_64255_",
  "_64256_",
  "_64257_",
  "_64258_",
  "_64259_",
  "_64260_",
  "_64261_",
  "_64262_",
  "_64263_",
  "_64264_",
  "_64265_",
  "_64266_",
  "_64267_",
  "_64268_",
  "_64269_",
  "_64270_",
  "_64271_",
  "_64272_",
  "_64273_",
  "_64274_",
  "_64275_",
  "_64276_",
  "_64277_",
  "_64278_",
  "_64279_",
  "_64280_",
  "_64281_",
  "_64282_",
  "_64283_",
  "_64284_",
  "_64285_",
  "_64286_",
  "_64287_",
  "_64288_",
  "_64289_",
  "_64290_",
  "_64291_",
  "_64292_",
  "rebuffer4733",
  "rebuffer6628",
  "rebuffer6640",
  "rebuffer6641",
  "rebuffer6642",
  "rebuffer6643",
  "rebuffer6644",
  "rebuffer6645",
  "u_cfg_port.rdata_hold[22]$_DFFE_PP__1151",
  "u_cfg_port.rdata_hold[23]$_DFFE_PP__1152",
  "u_cfg_port.rdata_hold[24]$_DFFE_PP__1153",
  "u_cfg_port.rdata_hold[25]$_DFFE_PP__1154",
  "u_cfg_port.rdata_hold[26]$_DFFE_PP__1155",
  "u_cfg_port.rdata_hold[27]$_DFFE_PP__1156",
  "u_cfg_port.rdata_hold[28]$_DFFE_PP__1157",
  "u_cfg_port.rdata_hold[29]$_DFFE_PP__1158",
  "u_cfg_port.rdata_hold[30]$_DFFE_PP__1159",
  "u_cfg_port.rdata_hold[31]$_DFFE_PP__1160",
  "result_set*",
  "error_side_seen*",
  "error_way_seen*",
  "error_set_seen*",
  "u_csr.err_line_*",
]
reason = "the removed cells are the old read multiplexer of the register port and its buffers, swept once the read data registers took their inputs from the new cone; the new registers are sinks that the ECO adds to existing leaf nets of their clocks"
