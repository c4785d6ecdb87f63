# generated: make eco-frozen writes this table from the ECO run's record (scripts/eco_frozen.py)
[frozen]
start = "build/gully_stag/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_64377_",
  "_64378_",
  "_64379_",
  "_64380_",
  "_64381_",
  "_64382_",
  "_64383_",
  "_64384_",
  "_64385_",
  "_64386_",
  "_64387_",
  "_64388_",
  "_64389_",
  "_64390_",
  "_64391_",
  "_64392_",
  "_64393_",
  "_64394_",
  "_64395_",
  "_64396_",
  "_64397_",
  "_64398_",
  "_64399_",
  "_64400_",
  "_64401_",
  "_64402_",
  "_64403_",
  "_64404_",
  "_64405_",
  "_64406_",
  "_64407_",
  "_64408_",
  "_64409_",
  "_64410_",
  "_64411_",
  "_64412_",
  "_64413_",
  "_64414_",
  "_64415_",
  "_64416_",
  "_64417_",
  "_64418_",
  "_64419_",
  "_64420_",
  "_64421_",
  "_64422_",
  "_64423_",
  "_64424_",
  "_64425_",
  "_64426_",
  "_64427_",
  "_64428_",
  "_64429_",
  "_64430_",
  "_64431_",
  "_64432_",
  "rebuffer2992",
  "rebuffer2995",
  "rebuffer2996",
  "rebuffer2997",
  "rebuffer2998",
  "rebuffer4421",
  "rebuffer5574",
  "rebuffer5575",
  "rebuffer5577",
  "rebuffer5578",
  "rebuffer5579",
  "rebuffer5580",
  "rebuffer5581",
  "rebuffer5766",
  "rebuffer5767",
  "rebuffer5768",
  "rebuffer5769",
  "rebuffer5770",
  "rebuffer5771",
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
