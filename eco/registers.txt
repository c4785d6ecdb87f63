# registers whose next state the RTL patch adds or changes, as the layout
# names them; the ECO copies the fan-in cone of each one's data input

# tag error location, at the result stage and beside tag_error_seen
result_set*
error_side_seen*
error_way_seen*
error_set_seen*

# TAG_ERR_LINE
u_csr.err_line_*

# register read data, behind the read multiplexer that gains 0x1C
u_cfg_port.rdata_hold*
