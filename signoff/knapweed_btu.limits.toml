# knapweed-btu limits, from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_32x46 = 0.5

# functional clocks: 1.06 GHz core, its divide-by-2, 800 MHz mesh
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.0566]

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: retire bus in, stall out
[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.520]

# L2 fill bus across the block
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# east: AXI4 write master
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

# north: AXI4-Lite control port
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# retire-to-ring latency, in core cycles
[[goal]]
figure = "bench_retire_to_ring_cycles"
max = 8

# four branches a core cycle with no stall below 24 bytes a core cycle
[[goal]]
figure = "bench_branches_per_cycle"
min = 4.0

# spill drain rate while the ring has data
[[goal]]
figure = "bench_drain_bytes_per_mesh_cycle"
min = 32.0

# outline fixed at RTL freeze: 52% starting utilization at 1.2:1,
# die 158.544 x 132.840 um
[[goal]]
figure = "die_area_um2"
max = 21062
