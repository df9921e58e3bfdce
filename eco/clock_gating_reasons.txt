core[].u_port.open_count[]                          5 flops count every cycle on the ungated leaf of ready_q, since a gate that opens on a request or a response would lose the other
