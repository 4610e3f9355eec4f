# knapweed-btu

knapweed-btu is the branch-trace unit of one server core. Every core cycle it
takes up to four retired taken branches, compresses each into a packet of 1 to
9 bytes, packs the packets into 32-byte words of a 16 KB on-block ring of
sixteen register-file macros, and spills the ring over an AXI4 write master
into a ring in memory. Retirement is stalled above a watermark, so no record is
dropped. The block also keeps the latest 16 records in a last-branch record,
has its registers behind an AXI4-Lite port, and carries the 288-bit L2 fill bus
across in two register stages. It is built flat in ASAP7 for 1.2 GHz at SS
0.63 V 100 C (release 3.3; the same layout also meets release 2.0's 1.06 GHz),
with three clocks (clk_core, its divide-by-2 clk_cfg, and the asynchronous
clk_mesh) and two modes (func and scan shift).

![Final layout](doc/layout.png)

The picture shows the routed block, 158.5 x 132.8 um: the ring macros in two
bands along the north and south edges with their pin channels, the return-stack
macros in the south-west corner, and the logic in between (drawn by
`make readme-picture`, release 3.3). Since release 3.1 the logic holds a
field of spare cells for metal-only changes, 108 clusters in release 3.3;
[runs/spare-field.png](runs/spare-field.png) draws release 3.1's.

## Releases

| release | what | how to build and sign it off | record |
|---|---|---|---|
| 1.0 | the block as specified | commit 14fbafb, `make signoff` | [signoff-3](runs/signoff-3.rst), [release-1.0](runs/release-1.0.rst), rebuilt in [signoff-4](runs/signoff-4.rst) |
| 1.1 | 1.0 with one functional ECO on its routed database: the idle timeout fires at or above a lowered `TIMEOUT` (interface document, section Flush and pad) | commit d6ac150, `make signoff-eco` | [eco-1](runs/eco-1.rst), [release-1.1](runs/release-1.1.rst) |
| 2.0 | 1.1's function re-implemented from RTL for power: a circular LBR, clock gates on the register banks that idle and a gate at every macro clock pin, with a power-recovery stage after routing | commit a516a30, `make signoff` | [power-1](runs/power-1.rst), [power-2](runs/power-2.rst), [signoff-6](runs/signoff-6.rst), [release-2.0](runs/release-2.0.rst) |
| 3.0 | 2.0's function at a 1.2 GHz grade (clk_core 0.833 ns, clk_mesh 1.110 ns): the return stacks' push registered ahead of the macro, one-hot lane starts and a new byte-pointer add in the packer, one-hot LBR read selects, a registered carry in the cycle counter, port registers for `retire_stall` and `cfg_phase`, and the flow's repair aimed at +30 ps | commit e2028d2, `make signoff` | [speed-1](runs/speed-1.rst), [speed-2](runs/speed-2.rst), [signoff-8](runs/signoff-8.rst), [release-3.0](runs/release-3.0.rst) |
| 3.1 | 3.0's function, outline, pins, grid and clocks with a field of 1,802 spare cells (106 clusters of 17: gates, buffers, a scan flop and ties) for metal-only changes, scan chains balanced within one flop, and a metal-only ECO stage tried with two changes | commit aba6e24, `make signoff` | [signoff-9](runs/signoff-9.rst), [spare-1](runs/spare-1.rst), [release-3.1](runs/release-3.1.rst) |
| 3.2 | 3.1 with its resets and crossings mended, laid out again from synthesis in 3.1's outline, pins and grid: domain resets asserted on a clock edge, AXI4 outputs low from the fall of `rst_mesh_n`, handshakes that never start against a stale acknowledge, status taken only while the core side is settled, the lost-word count taken steady and added after a window, two pad words after a mesh reset, the settings armed by a core reset; and a clock-tree stage that keeps macro gates and far spare flops off late branches | commit 5f1b8dd, `make signoff` | [resets-1](runs/resets-1.rst), [signoff-10](runs/signoff-10.rst), [signoff-11](runs/signoff-11.rst), [release-3.2](runs/release-3.2.rst) |
| 3.3 | 3.2 with two reset faults mended, laid out again from synthesis in 3.1's outline, pins and grid: a core reset that began with the settings key not armed adds no count from the mesh side, and a mesh reset that meets a core reset's handshake, lost-word window or settle writes no pad words (the interface document, section Stream in memory, gives the line); and placement and clock-tree stages that put each synchronizer's first stage beside its second stage on one clock net | commit 56d4799, `make signoff` | [resets-2](runs/resets-2.rst), [signoff-12](runs/signoff-12.rst), [signoff-13](runs/signoff-13.rst), [release-3.3](runs/release-3.3.rst) |

Each release is rebuilt from its own commit in a clean checkout with an empty
build folder. Release 1.1 was an ECO: its RTL, model and bench changes were one
patch, applied by the Makefile to a copy of 1.0's sources, and its layout an
ECO stage on 1.0's final database, signed off with a frozen table against it.
The idle-timeout change is part of the sources since 2.0. The ECO rules stay
for the next change on the release database: `make signoff-eco` takes the
patch, the registers it may change and its sign-off configuration as
`ECO_PATCH`, `ECO_REGISTERS` and `ECO_SIGNOFF_CONFIG`. Releases 3.2 and 3.3
were laid out again from synthesis, so no ECO is part of their build or of
CI. The
functional ECO of release 1.1 runs at commit d6ac150, and the metal-only ECO
stage with its trials (`eco/spare_a.patch`, `eco/spare_b.patch`,
`signoff/knapweed_btu_eco_metal.toml`), whose patches are against release
3.1's RTL and database, runs at commit 58eaf22.

## Targets and results

Figures come from the run named in each column, recorded in
[runs/](runs/README.rst). `signoff-3` is `make signoff` from a clean checkout
of commit 85942da with an empty build folder: the whole flow, the whole
sign-off (SIGNOFF PASS) and the project's own checks; `signoff-4` repeated it
beside release 1.1 with the same layout and figures. `eco-1` is `make
signoff-eco` with `--record` from a clean checkout of commit 502c31c:
1.0 rebuilt, the ECO and its whole sign-off (SIGNOFF PASS) with the own checks
on the ECO layout. `signoff-6` is `make signoff` with `--record` from a clean
checkout of commit 06b6cc8, release 2.0: the whole sign-off (SIGNOFF PASS)
and every own check passed. `signoff-5` was 2.0 before its macro gates.
`signoff-8` is `make signoff` with `--record` from a clean checkout of commit
013838e, release 3.0 at the 1.2 GHz grade: the whole sign-off (SIGNOFF PASS)
and every own check passed. `signoff-9` is the same for commit 28fe049,
release 3.1 with the spare field. `signoff-11` is the same for commit
5f1b8dd, release 3.2: the whole sign-off passed (SIGNOFF PASS) and every own
check but the synchronizer check, which failed on the core reset's sampling
stage. `signoff-13` is the same for commit 56d4799, release 3.3: the whole
sign-off and every own check passed.

| target | limit (specification) | 1.0 (signoff-3) | 1.1 (eco-1) | 2.0 (signoff-6) | 3.0 (signoff-8) | 3.1 (signoff-9) | 3.2 (signoff-11) | 3.3 (signoff-13) |
|---|---|---|---|---|---|---|---|---|
| power on the workload, TT (goal of 2.0) | at most 90.0 mW | 142.13 mW (signoff-4) | 142.14 mW | **70.95 mW** (estimate) | **76.98 mW** (estimate, at both grade clocks) | **77.35 mW** (estimate, at both grade clocks) | **77.71 mW** (estimate, at both grade clocks) | **77.25 mW** (estimate, at both grade clocks) |
| setup, both modes, SS and FF, 5% OCV | met | +37.6 ps (func, SS) | +37.3 ps (func, SS) | +33.4 ps (func, SS) | **+63.3 ps** (func, SS, at 0.833 ns; goal +30 ps) | **+55.0 ps** (func, SS, at 0.833 ns; goal +30 ps) | **+59.1 ps** (func, SS, at 0.833 ns; goal +30 ps) | **+43.0 ps** (func, SS, at 0.833 ns; goal +30 ps) |
| hold, both modes, SS and FF, 5% OCV | met | +8.9 ps (FF) | +8.9 ps (FF) | +10.3 ps (FF, func and shift) | +9.7 ps (FF, func and shift) | +11.4 ps (FF, func and shift) | +10.9 ps (FF, func and shift) | +9.5 ps (FF, func and shift) |
| scan_en settling in shift mode | one 10 ns shift cycle | 8.4 ns to spare | 8.4 ns to spare | 8.2 ns to spare | 8.3 ns to spare | 8.2 ns to spare | 8.2 ns to spare | 8.2 ns to spare |
| insertion delay, clk_core / clk_cfg / clk_mesh | 350 / 420 / 350 ps | 186.7 / 188.9 / 170.3 ps (SS mean) | 186.7 / 188.9 / 170.3 ps (SS mean) | 205.0 / 207.3 / 191.8 ps (SS mean) | 199.8 / 206.7 / 165.6 ps (SS mean) | 202.6 / 211.8 / 161.1 ps (SS mean) | 219.7 / 221.8 / 170.1 ps (SS mean) | 208.6 / 221.0 / 171.4 ps (SS mean) |
| skew per domain, against the skew schedule | 80 ps, offsets at most 100 ps | 38.1 / 8.0 / 41.7 ps at SS, 24.5 / 6.7 / 27.2 ps at FF (signoff-4) | 38.3 / 8.1 / 41.8 ps at SS, 24.6 / 6.7 / 27.3 ps at FF | 47.6 / 12.6 / 55.1 ps at SS, 37.1 / 8.9 / 34.5 ps at FF | 31.3 / 24.6 / 52.2 ps at SS, 25.5 / 16.2 / 48.6 ps at FF | 25.0 / 19.0 / 58.0 ps at SS, 20.6 / 11.7 / 56.1 ps at FF | 37.9 / 12.5 / 44.8 ps at SS, 24.6 / 11.7 / 38.1 ps at FF | 26.2 / 19.4 / 69.9 ps at SS, 21.9 / 11.6 / 55.0 ps at FF |
| macro clock pins | own gate only, 60 ps slew | not checked | not checked | 34 of 34 behind their own gate, 36.8 ps at worst (SS) | 34 of 34 behind their own gate, 37.1 ps at worst (SS) | 34 of 34 behind their own gate, 37.3 ps at worst (SS) | 34 of 34 behind their own gate, 36.7 ps at worst (SS) | 34 of 34 behind their own gate, 38.4 ps at worst (SS) |
| hold buffers | under 10% of standard-cell area | 4.81% | 4.81% | 8.22% | 8.24% | 8.48% | 8.79% | 7.60% |
| SLVT cells | at most 25% | 1.51% | 1.66% | 0.46% | 0.74% | 0.78% | 0.91% | 0.89% |
| retire to ring write | at most 8 core cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| branches accepted a core cycle | 4.0 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 |
| spill drain while the ring has data | 32 bytes a mesh cycle | 32.000 | 32.000 | 32.000 | 32.000 | 32.000 | 32.000 | 32.000 |
| static IR drop per rail | 3% | 1.60% VDD, 1.44% VSS (estimate) | 1.60% VDD, 1.44% VSS (estimate) | 0.92%, the worse rail (estimate) | 0.90%, the worse rail (estimate) | 0.91%, the worse rail (estimate) | 0.90%, the worse rail (estimate) | 0.90%, the worse rail (estimate) |
| die area (outline fixed at RTL freeze) | at most 21,062 um2 | 21,061 um2 | 21,061 um2 (frozen) | 21,061 um2 (1.0's outline, ports and grid) | 21,061 um2 (1.0's outline, ports and grid) | 21,061 um2 (1.0's outline, ports and grid) | 21,061 um2 (1.0's outline, ports and grid) | 21,061 um2 (1.0's outline, ports and grid) |
| starting utilization | 52%, 1.2:1 | 51.6% | 51.6% (1.0 floorplan) | 50.5% in 1.0's outline | 51.1% in 1.0's outline | 51.1% in 1.0's outline | 51.3% in 1.0's outline | 51.2% in 1.0's outline |
| standard cells | about 50,000 | 49,889 | 49,947 | 51,909 | 50,038 | 52,330 (50,528 without the 1,802 spares) | 53,333 (51,429 without the 1,904 spares) | 52,052 (50,216 without the 1,836 spares) |
| line and branch coverage | 90% | 99.1% and 98.6% | 99.1% and 98.6% | 99.3% and 95.7% | 99.3% and 95.7% | 99.3% and 95.7% | 99.4% and 97.5% | 99.4% and 97.5% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| DRC, LVS, routing, antennas | clean | clean (no antenna rules in the kit) | clean (no antenna rules in the kit) | clean (no antenna rules in the kit) | clean (no antenna rules in the kit) | clean (no antenna rules in the kit) | clean (no antenna rules in the kit) | clean (no antenna rules in the kit) |
| hand-off timing models against the flat block | within the derived tolerance | all ports within 5.70 to 11.06 ps | all ports within 5.69 to 11.07 ps | all ports within 4.98 to 5.61 ps | all ports within 7.82 ps | all ports within 8.74 ps | all ports within 6.96 ps | all ports within 11.28 ps |
| least synchronizer resolution time, SS | 664.3 ps, the time the MTBF rests on | not measured | not measured | not measured | 664.3 ps | not read (0 of 42 under 500 ps) | **594.8 ps** (the core reset's sampling stage; data synchronizers 666.9 ps) | **689.6 ps** (0 of 44 first stages under the limit) |
| ECO: frozen against 1.0 | ports, pins, pin order, outline, clock tree, placement | not applicable | unchanged but for the 79 replaced cells | not applicable | not applicable | not applicable | not applicable | not applicable |
| ECO: cells added (goal) | at most 200 | not applicable | 137 (87 from the patch, 50 from repairs) | not applicable | not applicable | not applicable | not applicable | not applicable |
| ECO: nets rerouted (goal) | at most 600 | not applicable | 464 | not applicable | not applicable | not applicable | not applicable | not applicable |

## Status

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 are signed off (runs signoff-3, eco-1,
signoff-6, signoff-8 and signoff-9, release bars in release-1.0,
release-1.1, release-2.0, release-3.0 and release-3.1), and each rebuilds
from its own commit. Release 3.2 is signed off by run signoff-11 (SIGNOFF
PASS, 28 passed, goals 8 of 8) and passed the release bars on the same
layout (release-3.2: SIGNOFF PASS, 29 passed, record 18 of 18); the
project's synchronizer check failed on it, as below. Release 3.3 is signed
off by run signoff-13 (SIGNOFF PASS, 28 passed, goals 8 of 8), every one
of the project's own checks passed on it, and it passed the release bars on
the same layout (release-3.3: SIGNOFF PASS, 29 passed, record 18 of 18).

Release 3.3 mends two reset faults of release 3.2 (record
[resets-2](runs/resets-2.rst)), each first a failing test on 3.2's RTL.
After a power-up with the core reset first, a mesh side that was never
reset but read as configured answered the core reset's handshake with a
count, and `LOST_WORDS` read 984; the core side now drops the count of a
core reset that began with the settings key not armed. A mesh reset that
met a core reset's handshake could write two pad words at offset 0; they now
start only once the core side's handshake, lost-word window and settle are
over (the interface document, section Stream in memory, says where that line
lies against the stall). The configured
power-up state is set by a module bound into the bench in the project's own
runs (`make bench`, `make powerup-random`), because it names RTL registers
that the netlists do not keep and the sign-off runs the bench on them too;
the pad-word sweep is a part of run `dr5`. Nothing else changes at the
ports. The first layout of the mended RTL (run signoff-12) passed the
sign-off but two synchronizer first stages had less than 664.3 ps (528.3 ps
for the core reset's sampling stage, 639.3 ps for a handshake stage). The
placement stage now puts each first stage beside its second stage, and the
clock-tree stage clocks both from one net: in run signoff-13 every first
stage has 689.6 ps or more, and the block's MTBF by the specification's
measured figures is 4.7e9 years. Setup at SS is +43.0 ps (goal +30 ps),
hold +9.5 ps, clk_mesh skew 69.9 ps of 80 ps. At release 2.0's 1.06 GHz
clocks (`make other-grade-timing`) the same layout passed the sign-off's
slack, clocks and electrical checks with +153.0 ps of setup.

Release 3.2 mends release 3.1's resets and crossings (record
[resets-1](runs/resets-1.rst)). Each fault was first a failing test on 3.1's
RTL: a decoder that loses the stream after a mesh reset alone, power-up with
one reset before the other (8 of 400 random starts wrong), a reset whose
asynchronous assertion can reset a register group in part (a structural
check of the synthesized netlist, `make reset-structure`), AXI4 valids still
high after `rst_mesh_n` fell, a core reset's count left in `LOST_WORDS`
when a mesh reset meets its handshake (with a crossing fault shown by a
property), and `STATUS.mesh_ready` and the error registers wrong during
handshakes. The mend keeps every port, cycle and register of 3.1 but where
the interface document now states new ones: two pad words after a mesh
reset, `retire_stall` from the third core edge of a core reset and a core
reset's handshake 12 cycles longer, the AXI4 outputs low at the fall of
`rst_mesh_n`, and no burst before the first core reset. After it every test
passes, and `make powerup-random` passed 500 random starts in each order.
The first layout of the mended RTL (run signoff-10) passed the sign-off but
failed the project's clock report (clk_mesh skew 99.3 ps against 80 ps), from
a late branch that the tree builder made for four spare flops and ten macro
gates fed from one net; the clock-tree stage now moves such leaves up a
level and spreads the macro gates, and run signoff-11 has 37.9, 12.5 and
44.8 ps of skew at SS, setup +59.1 ps and hold +10.9 ps. At release 2.0's
1.06 GHz clocks (`make other-grade-timing`) the same layout passed the
sign-off's slack, clocks and electrical checks with +169.1 ps of setup. The synchronizer
check now holds every first stage to 664.3 ps, the time on which the
specification's MTBF rests. All 40 data synchronizers meet it (666.9 ps at
least, 1.4e9 years for the block), but the core reset's new sampling stage
has 594.8 ps, so `make sync-resolution` fails on it; that stage changes only
with the pin, and the specification restates the figures and lists the miss.

Release 3.1 is 3.0's function, outline, pins, grid and clocks with a field
of spare cells, so that a change found after the base layers are made
costs only metal and via masks (the specification, section Spare cells,
and the integration notes, section Spare field). The placement stage lays
106 clusters of 17 cells on a 14 um grid over the standard-cell area and a
7 um grid over the control region: two NAND2, two NOR2, two inverters,
AOI22, OAI22, XOR2, XNOR2, AO22, three buffers, a scan flop on the clock
tree and a scan chain of its domain, and the cluster's own ties. The
spares are 3.44% of the cells and 2.68% of the cell area; utilization ends
at 60.88% against 59.87% without them, and no standard cell is more than
15.4 um from a cluster. `make spare-report` checks every spare at each
stage's database and runs in the sign-off and, on the placed design, in CI.
The whole sign-off from a clean checkout (signoff-9) passed every check and
goal: setup +55.0 ps at SS against the goal of +30 ps, hold +11.4 ps at FF,
77.35 mW on the workload. Every own check passed, the LEF is 3.0's byte for
byte, and the scan chains are within one flop in each domain, which closes
3.0's scan item.

The metal-only ECO stage (`make signoff-eco-metal`, `flow/eco_metal.tcl`)
was tried with two scratch changes on the release's database (record
[spare-1](runs/spare-1.rst)). A sticky status bit in the LBR read by the
control port (trial B) went onto a spare flop in the 14 um field and 20
spare gates, rerouted 89 nets, and passed every check of its ECO
configuration (frozen base layers and placement, equivalence with the
resynthesized and the patched RTL, slack, electrical, routing, DRC, LVS)
with +40.8 ps of setup, and the clock report and scan flush. Taking the
idle timeout's compare back to release 1.0's (trial A) needs about 120
spare gates around the ring controller. It took the field from a 10 um to a
7 um pitch over the control region and an XNOR2 into each cluster, and the
miss from over 2 ns to 373 ps, but it still misses setup at SS after five
attempts and stays a listed miss; every other check of its configuration
passed.

Release 3.0 is the 1.2 GHz grade (clk_core 0.833 ns, clk_cfg 1.666 ns,
clk_mesh 1.110 ns, both rounded down so that the drain stays at 24.01 bytes a
core cycle) and the default build. It has 2.0's function, packets and port
cycles, in 2.0's outline, pins and grid. A trial of 2.0's RTL at these
clocks (record [speed-1](runs/speed-1.rst)) met by +15.0 ps; record
[speed-2](runs/speed-2.rst) gives each failing class, its change and its
slack before and after: the return address and the push registered ahead of
the return stacks with a bypass for a return in the next cycle, the stacks'
late clock taken out, one-hot lane starts and a new pointer add in the
packer, one-hot LBR read selects, a registered carry in the cycle counter,
a register of its own for `retire_stall` and `cfg_phase` at their pins, scan
chains that end by their `scan_out` pins, hold repair that keeps 30 ps of
setup, and synthesis for a 10% late derate. No stage was added between
retirement and the ring (5 edges, as the locked bench checks). The whole
sign-off from a clean checkout (signoff-8) passed every check and goal: setup
+63.3 ps at SS against the goal of +30 ps, hold +9.7 ps at FF, 76.98 mW on
the workload at both grade clocks against 90.0 mW. Every own check passed:
the four-state reset check (which now also holds `retire_stall` high through
each core reset), the scan flush, the layout shares, the skew schedule, the
clock report, the hand-off models (within 7.82 ps of the flat block), the
path reports, the view comparison (the LEF is 1.1's and 2.0's byte for
byte) and the synchronizers' resolution times. The same layout also passed
the sign-off's slack, clocks and electrical checks at 2.0's 1.06 GHz clocks,
with +173.3 ps of setup.

The grade's new structures have their own checks in CI: a proof that the
return stacks with the pending push give release 2.0's packets for every
sequence of calls, returns, discontinuities and resets on both threads
(`make stack-proof`), a proof that the cycle counter equals 2.0's through
reset and wrap (`make counter-proof`), a directed unit bench of call and
return sequences against 2.0's compressor (`make stack-unit-bench`), and
eight mutants of the new structures run against the locked bench (`make
mutant-cases`), each with its bad cases.

Release 3.0's placement misses one of the project's own scan rules: its
clk_core chains are 1,002 and 1,008 flops long, and the floorplan check,
which CI runs, allows 2 flops between the chains of a domain (record
signoff-8), so CI failed on 3.0's release commit. Release 3.1's chains are
1,018 and 1,019 (clk_core), 1,004 (clk_mesh) and 418 (clk_cfg) flops long.

CI runs 31 steps: release 3.1's 28, the reset structure check and its cases,
and the power-up runs from 200 random starts in each order and 200 in the
configured phase. On commit 56d4799, `.ci/run` in a fresh clone with an
empty HOME passed all of them ("ci: 31 passed, 0 failed") in 19 min 54 s
from the first step to the last, beside the sign-off of run signoff-13
(trial ci-28). Its longest steps were the sign-off's function checks
(1,153 s), the mutant cases (ending at 1,194 s) and the LBR window proof
(1,039 s). On the README's commit ac9b774 it passed again in 22 min 57 s
beside the release run (trial ci-29).

What stays open: the macros have typical-only timing views with a 10%
derate, and their power is their Liberty figure plus the specification's
1.5 mW and 0.5 mW, so the grade's margin, power and IR drop are estimates.
The synchronizers' MTBF rests on the flops' resolution time constant, which
the kit does not give (the specification, section Synchronizers at the
grade, states the figures used). The hold-buffer share is 7.60%. The kit has no sign-off DRC
deck of its own, and the sign-off runs the flow's deck on 45 of 224 windows.
Two mutants survive in the sign-off's draw (the packer's pad enable at a
word-aligned flush, and, new in 3.2, the spill's ready status without its
configured and own-handshake terms, which lets `STATUS.mesh_ready` read 1 a
few nanoseconds early after a core reset and was not told apart by any
test), and one of the project's own mutants survives the bench (the stall
register's reset value), which the four-state reset check catches. Branch
coverage is 97.5%, since the non-loading branch of a gated bank needs
`scan_en` high. A random power-up state that already holds the settings key
or its opening value can still arm at power-up and then take a count from a
mesh side that was never reset (about once in 60,000 power-ups for the key).
The configured power-up run names RTL registers, so the sign-off does not run
it, and it has no four-state form. clk_mesh's skew is 69.9 ps of the 80 ps
allowed, with its macro read-clock gates eight to a feed net. The LBR accepts only depths that are powers of
two. `make lvs` of the stock flow is not used; the sign-off's own LVS is.
The metal-only ECO of a change of trial A's size (about 120 gates around
the ring controller) does not meet timing on the field: it would need
stronger or closer spares, or a new placement. The ECO stage maps cells
onto spares by distance and slack and repairs only with spare buffers; it
never pads hold, and cells that a change leaves without use stay on live
nets. The trials were signed off by their ECO configuration's checks alone
(the sign-off calls that partial), not by the function, power and area
checks. Releases 1.0 to 3.2 were not rebuilt in this round.

## Using it

The documents are in [doc/](doc/): the specification (units, packet format,
ring, spill, resets, clocks, floorplan), the interface (ports, registers and
what happens when requests meet), the design review table, and the integration
notes. Run records are in [runs/](runs/README.rst).

`build/` must be a link to a cache folder, made by hand, for example
`ln -s /var/cache/knapweed-btu/build build`.

| command | what it does |
|---|---|
| `make ci` | the test command (19 min 54 s beside a sign-off in trial ci-28): sign-off's lock, design, bench, coverage and mutant checks; the bench with the RTL's assertions, their proofs, the LBR window proof and their bad cases; the flow through placement with its checks; equivalence of the synthesized and the placed netlists with a bad case; the floorplan and reset checks and the spare report on the placed design, with their bad cases; the enable-share table's bad logs; the grade table's check and its bad cases; the early sign-off on the placed design; the grade's return-stack and cycle-counter proofs, the return-stack unit bench and the mutant cases, each with its bad cases; the reset structure check and its cases; and the power-up runs from random starts. `CI_TIMES_LOG=FILE .ci/run` logs each step's time, which `flow/ci_times.py FILE --steps tools/ci_steps.tsv` tabulates |
| `make bench` | the twelve testbench runs of design.json in Verilator, with the RTL's assertions, and the project's own run that sets a configured mesh side's power-up state from `tb/btu_powerup_state.sv` (`BENCH_STATE_RUNS`; a netlist keeps none of the registers it names, so the sign-off does not run it); each run takes `+mesh_period_ns` from its plusargs (1.110 ns at the default grade), or the bench's own 1.25 ns |
| `make grade-check`, `make grade GRADE=1.06 GRADE_GOALS='...'` | the committed files hold the default grade's (1.2) periods of `constraints/clock_periods.tsv`; a copy of the committed files at another grade's periods, built in `build/grade-GRADE/build` |
| `make other-grade-timing` | the sign-off's slack, clocks and electrical checks on this build's routed layout at another grade's clocks (`OTHER_GRADE`, 1.06 by default) |
| `make tree-clock-checks` | the skew schedule and the clock report at the clock-tree stage, on estimated wires, before routing |
| `make reset-structure`, `make reset-structure-case` | the synthesized netlist's resets: flops with asynchronous set or clear only where allowed, the reset pins and the asynchronous chains reaching only their synchronizers and allowed clears, the AXI4 port copies driving only their ports; the case target runs five bad cases that must fail |
| `make powerup-random` | the bench's power-up phase from `POWERUP_STATES` (200) random start states of the block in each reset order and in the configured phase (core reset first, with a configured mesh side's registers set over the random state), in the simulator named in tools/ |
| `make sync-resolution` | each synchronizer's resolution time at SS with the sign-off's parasitics, against the specification's least time; `sync-resolution-case` must fail |
| `make stack-proof`, `make counter-proof`, `make stack-unit-bench`, `make mutant-cases` | the grade's return stacks and cycle counter against release 2.0 (proofs and a directed unit bench), and the project's mutants of the grade's new structures against the bench; each with a `-case` target where it has bad cases |
| `make speed-report`, `make speed-signoff` | at a stage of a build (`SPEED_STAGE`, up to `6_final`), setup slack by clock, the paths below `SPEED_SLACK_PS` by class and the worst path of each named risk (`flow/speed_paths.tsv`); sign-off's timing checks alone on the routed layout |
| `make assertion-proofs`, `make lbr-window-proof` | the proofs of the RTL's assertions (one for each clock gate among them), and of the circular LBR's reads against release 1.1's shifting LBR |
| `make layout` | synthesis, floorplan, placement, clock tree, routing, power recovery, the ECO stage, finishing and the GDS |
| `make signoff` | the whole layout, the whole sign-off and the project's own checks on the final layout, the path reports and the comparison of views among them (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make spare-report`, `make spare-report-place` | the spare field at each stage's database from placement to the final layout (`CHECK_LAYOUT_DIR` names another layout), or on the placed design alone: clusters, spares by master and flop domain, their share of cells and area, the farthest cell from a cluster, ties, open outputs, the spare flops' clocks and chains, and each spare's master, place and FIRM status against the placement's `spares.tsv`; `spare-report-case` and `spare-report-place-case` run the bad cases of `tests/cases/spare_report`, which must fail |
| `make signoff-eco-metal`, `make eco-metal-layout`, `make eco-metal-case`, `make eco-metal-patch-case` | a metal-only change on the release's final database: synthesis onto the spare masters, the proved patch, the spares wired in and the touched nets routed on metal and via layers, then the ECO configuration's sign-off (`signoff/knapweed_btu_eco_metal.toml`, frozen base layers) and the clock report and scan flush on its layout; `ECO_PATCH`, `ECO_REGISTERS`, `ECO_SIGNOFF_CONFIG` and `ECO_DIR` name the change (trials `eco/spare_a.patch` and `eco/spare_b.patch`, record spare-1); the case targets run bad cases that must fail |
| `make spare-table` | the integration notes' table of spare clusters (`doc/spare_clusters.rst`) from the placement |
| `make handoff` | GDS, LEF, Liberty and standalone SDC per mode and corner, netlist and SPEF for integration |
| `make model-check` | the hand-off Liberty timed in a wrapper against the flat routed block, at SS and FF |
| `make power-breakdown` | the sign-off's power by class, unit, register bank and clock gate (`POWER_RUN_DIR`, `POWER_NETLIST` name another run) |
| `make path-report`, `make path-reports` | the worst setup path between two groups of pins on the final layout, by default the LBR's read word into the control port; `path-reports` adds the enables of each clock's macro gates |
| `make compare-release-views` | the hand-off views against release 1.1's digests (`signoff/handoff_views_1.1.tsv`): the LEF must be the same byte for byte and every Liberty view keep its arcs; `compare-release-views-case` moves a pin and must fail |
| `make enable-shares` | the share of workload cycles in which each of the 34 macro clock pins is enabled, from the RTL bench |
| `make skew-schedule` | signoff/skew_schedule.tsv from the final layout; `CHECK_LAYOUT_DIR` and `SKEW_SCHEDULE` name another routed layout and schedule, for it and `make clock-report` |
| `make signoff-eco`, `make eco-bench`, `make handoff-eco`, `make compare-views` | a functional ECO on the release's final database, with `ECO_PATCH`, `ECO_REGISTERS` and `ECO_SIGNOFF_CONFIG` naming the change (release 1.1 is an example at commit d6ac150) |

The project needs the installed `signoff` command (the project's sign-off),
Verilator, Yosys, OpenROAD, KLayout and the ASAP7 kit in `$FLOW_HOME`, plus the
team's synthesis, place-and-route, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions and the step each one runs.
The proofs need SymbiYosys with ABC and Yices. The ECO rules also need GNU
patch, which applies a change's patch, and Z3, which proves the patch netlist.
