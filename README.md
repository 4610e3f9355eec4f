# knapweed-btu

knapweed-btu is the branch-trace unit of one server core. Every core cycle it
takes up to four retired taken branches, compresses each into a packet of 1 to
9 bytes, packs the packets into 32-byte words of a 16 KB on-block ring of
sixteen register-file macros, and spills the ring over an AXI4 write master
into a ring in memory. Retirement is stalled above a watermark, so no record is
dropped. The block also keeps the latest 16 records in a last-branch record,
has its registers behind an AXI4-Lite port, and carries the 288-bit L2 fill bus
across in two register stages. It is built flat in ASAP7 for 1.06 GHz at SS
0.63 V 100 C, with three clocks (clk_core, its divide-by-2 clk_cfg, and the
asynchronous clk_mesh) and two modes (func and scan shift).

![Final layout](doc/layout.png)

The picture shows the routed block, 158.5 x 132.8 um: the ring macros in two
bands along the north and south edges with their pin channels, the return-stack
macros in the south-west corner, and the logic in between (drawn by
`make readme-picture`).

## Targets and results

Figures come from the run named in the last column; `signoff-2` is the whole
sign-off on commit 0f7e8ba, recorded in [runs/](runs/README.rst).

| target | limit (specification) | measured | run |
|---|---|---|---|
| setup, both modes, SS and FF, 5% OCV | met | +33.8 ps (func, SS) | signoff-2 |
| hold, both modes, SS and FF, 5% OCV | met | +6.3 ps (FF) | signoff-2 |
| insertion delay, clk_core / clk_cfg / clk_mesh | 350 / 420 / 350 ps | 206.3 / 198.3 / 166.0 ps (SS mean) | own clock report, signoff-2 layout |
| skew per domain | 80 ps, offsets at most 100 ps | 29.0 / 3.4 / 31.9 ps, no offset used | own clock report, signoff-2 layout |
| hold buffers | under 10% of standard-cell area | 3.41% | own check, signoff-2 layout |
| SLVT cells | at most 25% | 0.86% | own check, signoff-2 layout |
| retire to ring write | at most 8 core cycles | 5 | bench test=workload, signoff-2 |
| branches accepted a core cycle | 4.0 | 4.000 | bench test=workload, signoff-2 |
| spill drain while the ring has data | 32 bytes a mesh cycle | 32.000 | bench test=overload, signoff-2 |
| static IR drop per rail | 3% | 2.94% (estimate, see below) | signoff-2 |
| starting utilization, outline | 52%, 1.2:1 | 51.6%, core 154.224 x 128.520 um | place-2 |
| placed cells | about 50,000 | 48,297 | signoff-2 |
| line and branch coverage | 90% | 99.1% and 98.6% | signoff-2 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-2 |
| DRC, LVS, routing, antennas | clean | clean (no antenna rules in the kit) | signoff-2 |

## Status

The block is signed off: the whole sign-off gave SIGNOFF PASS on the layout
of commit 0f7e8ba (run signoff-2), in both modes at SS, TT and FF, and the
project's own checks pass on that layout (scan flush through all eight
chains, four-state reset check, hold-buffer and SLVT shares, clock insertion
and skew). The RTL is frozen at commit 8ee4517.

Caveats: the macros have typical-only timing views with a 10% derate, and
their power is their Liberty figure plus the specification's 1.5 mW and
0.5 mW, so power (141.7 mW at TT) and IR drop are estimates. The kit has no
sign-off DRC deck of its own; the sign-off runs the flow's deck on 45 of 224
windows. Hold at FF has 6.3 ps of margin. Two mutants survive (a pad enable
that ring control never drives and an idle ring read) that change no output
a test can see. `make lvs` of the stock flow is not used; the sign-off's own
LVS passed. No useful-skew offset is used, so the skew schedule
(signoff/skew_schedule.tsv) lists none, and the constraints set no clock-path
slew limit of their own, which the sign-off's 60 ps clock-pin limit covers.

## Using it

The documents are in [doc/](doc/): the specification (units, packet format,
ring, spill, resets, clocks, floorplan), the interface (ports, registers and
what happens when requests meet), the design review table, and the integration
notes. Run records are in [runs/](runs/README.rst).

`build/` must be a link to a cache folder, made by hand, for example
`ln -s /var/cache/knapweed-btu/build build`.

| command | what it does |
|---|---|
| `make ci` | the test command (about 16 minutes): sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the synthesized netlist, the floorplan and reset checks with their bad cases, and the early sign-off on the placed design |
| `make bench` | the twelve testbench runs in Verilator |
| `make layout` | synthesis, floorplan, placement, clock tree, routing, finishing and the GDS |
| `make signoff` | the whole sign-off and the project's own checks on the final layout |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF and SDC for integration |

The project needs the installed `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD, KLayout and the ASAP7 kit in `$FLOW_HOME`, plus the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each one runs.
