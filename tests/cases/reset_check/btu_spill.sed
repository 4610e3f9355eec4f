# AWVALID's port register keeps its value through the mesh reset
s/awvalid_port_q <= 1'b0;/awvalid_port_q <= awvalid_port_q;/
