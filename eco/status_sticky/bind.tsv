# port or register pin	kind	pin of release 1.1
selected	net	u_north.u_status._1771_/Y
selected_n	net	u_north.u_status._1772_/Y
write_access	net	u_north._2066_/Y
valid	net	u_north.u_status._1860_/A2
write_n	net	u_north.u_status._1860_/A3
wdata_n	net	u_north.u_status.bus_wdata\[5\]$_DFF_P_/QN
pulse_n[0]	net	u_north.u_status.uncorrectable_seen\[0\]$_DFF_P_/QN
pulse_n[1]	net	u_north.u_status.uncorrectable_seen\[1\]$_DFF_P_/QN
pulse_n[2]	net	u_north.u_status.uncorrectable_seen\[2\]$_DFF_P_/QN
pulse_n[3]	net	u_north.u_status.uncorrectable_seen\[3\]$_DFF_P_/QN
pulse_n[4]	net	u_north.u_status.uncorrectable_seen\[4\]$_DFF_P_/QN
pulse_n[5]	net	u_north.u_status.uncorrectable_seen\[5\]$_DFF_P_/QN
pulse_n[6]	net	u_north.u_status.uncorrectable_seen\[6\]$_DFF_P_/QN
pulse_n[7]	net	u_north.u_status.uncorrectable_seen\[7\]$_DFF_P_/QN
in_reset	net	u_north.status_reset_n$_DFF_P_/QN
word_d	net	u_north.u_status.register_word\[5\]$_DFFE_PP_/D
word_d_new	pin	u_north.u_status.register_word\[5\]$_DFFE_PP_/D
register.D	port	sticky_d
register.QN	port	sticky_n
register.CLK	net	u_north.u_status.register_word\[5\]$_DFFE_PP_/CLK
register.SE	net	u_north.u_status.register_word\[5\]$_DFFE_PP_/SE
register.SI	net	u_north.u_status.register_word\[5\]$_DFFE_PP_/QN
register.QN	pin	u_north.u_status.uncorrectable_seen\[0\]$_DFF_P_/SI
