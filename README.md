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

Figures come from the run named in the last column, recorded in
[runs/](runs/README.rst). `signoff-3` is `make signoff` from a clean checkout
of commit 85942da with an empty build folder: the whole flow, the whole
sign-off (SIGNOFF PASS) and the project's own checks. `release-1.0` is the
sign-off with the release bars on the same layout (29 checks passed, nothing
open). Release 1.0 is the commit that adds the record of that run,
[runs/release-1.0.rst](runs/release-1.0.rst), and carries the tag `release-1.0`.

| target | limit (specification) | measured | run |
|---|---|---|---|
| setup, both modes, SS and FF, 5% OCV | met | +37.6 ps (func, SS) | signoff-3 |
| hold, both modes, SS and FF, 5% OCV | met | +8.9 ps (FF) | signoff-3 |
| scan_en settling in shift mode | one 10 ns shift cycle | 8.4 ns to spare | signoff-3 |
| insertion delay, clk_core / clk_cfg / clk_mesh | 350 / 420 / 350 ps | 186.7 / 188.9 / 170.3 ps (SS mean) | own clock report, signoff-3 |
| skew per domain | 80 ps, offsets at most 100 ps | 38.1 / 8.0 / 41.7 ps at SS against the schedule; 10 offsets of 45.8 to 84.4 ps | own clock report and skew schedule, signoff-3 |
| hold buffers | under 10% of standard-cell area | 4.81% | own check, signoff-3 |
| SLVT cells | at most 25% | 1.51% | own check, signoff-3 |
| retire to ring write | at most 8 core cycles | 5 | bench test=workload, signoff-3 |
| branches accepted a core cycle | 4.0 | 4.000 | bench test=workload, signoff-3 |
| spill drain while the ring has data | 32 bytes a mesh cycle | 32.000 | bench test=overload, signoff-3 |
| static IR drop per rail | 3% | 1.60% VDD, 1.44% VSS (estimate, see below) | signoff-3 |
| die area (outline fixed at RTL freeze) | at most 21,062 um2 | 21,061 um2, core 154.224 x 128.520 um | signoff-3 |
| starting utilization | 52%, 1.2:1 | 51.6% | own check, signoff-3 |
| standard cells | about 50,000 | 49,889 | own check, signoff-3 |
| line and branch coverage | 90% | 99.1% and 98.6% | signoff-3 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff-3 |
| DRC, LVS, routing, antennas | clean | clean (no antenna rules in the kit) | signoff-3 |
| hand-off timing models against the flat block | within the derived tolerance | all ports within 5.70 to 11.06 ps | own model check, signoff-3 |

## Status

Release 1.0 is signed off. The whole sign-off passed from a clean checkout
(run signoff-3, layout of commit 85942da, recorded by 605e405), in both modes
at SS, TT and FF, and so did the project's own checks on that layout: scan
flush through all eight chains, four-state reset check, hold-buffer and SLVT
shares, the skew schedule and clock report, and the hand-off models against
the flat block. The release bars passed on the same layout (run release-1.0).
CI (`make ci`) proves the synthesized and the placed netlists equal to the
RTL, runs the RTL's assertions in every bench run and proves them formally.
The RTL is frozen at commit 8ee4517.

What stays open: the macros have typical-only timing views with a 10%
derate, and their power is their Liberty figure plus the specification's
1.5 mW and 0.5 mW, so power (142.1 mW at TT) and IR drop are estimates. The
kit has no sign-off DRC deck of its own, and the sign-off runs the flow's deck
on 45 of 224 windows. Hold at FF has 8.9 ps of margin, and a top level that
reads the block flat may see a few picoseconds less. One mutant survives
(the packer's pad enable at a word-aligned flush), which changes no output a
test can see. The sign-off's own bench build does not enable the RTL's
assertions, which the project's bench and proofs run. `make lvs` of the stock
flow is not used; the sign-off's own LVS passed.

## Using it

The documents are in [doc/](doc/): the specification (units, packet format,
ring, spill, resets, clocks, floorplan), the interface (ports, registers and
what happens when requests meet), the design review table, and the integration
notes. Run records are in [runs/](runs/README.rst).

`build/` must be a link to a cache folder, made by hand, for example
`ln -s /var/cache/knapweed-btu/build build`.

| command | what it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off's lock, design, bench, coverage and mutant checks; the bench with the RTL's assertions, their proofs and their bad cases; the flow through placement with its checks; equivalence of the synthesized and the placed netlists with a bad case; the floorplan and reset checks with their bad cases; and the early sign-off on the placed design |
| `make bench` | the twelve testbench runs in Verilator, with the RTL's assertions |
| `make layout` | synthesis, floorplan, placement, clock tree, routing, finishing and the GDS |
| `make signoff` | the whole layout, the whole sign-off and the project's own checks on the final layout (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make handoff` | GDS, LEF, Liberty and standalone SDC per mode and corner, netlist and SPEF for integration |
| `make model-check` | the hand-off Liberty timed in a wrapper against the flat routed block, at SS and FF |
| `make skew-schedule` | signoff/skew_schedule.tsv from the final layout; `CHECK_LAYOUT_DIR` and `SKEW_SCHEDULE` name another routed layout and schedule, for it and `make clock-report` |

The project needs the installed `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD, KLayout and the ASAP7 kit in `$FLOW_HOME`, plus the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each one runs.
