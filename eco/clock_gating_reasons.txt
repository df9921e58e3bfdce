core[].u_port.deltas_held[]                         5 flops count every cycle on the ungated leaf of ready_q, since a gate that opens on a request or on a delta leaving the buffer would lose the other
