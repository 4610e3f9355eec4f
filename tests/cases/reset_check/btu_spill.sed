# AWVALID keeps its register value through the mesh reset
/if (mesh_reset) begin/{
n
s/awvalid_q <= 1'b0;/awvalid_q <= awvalid_q;/
}
