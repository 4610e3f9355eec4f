# Metastability of the synchronizer flops

The synchronizers of the block are built from two kit flops after layout: the scan flop SDFHx1_ASAP7_75t_L (with SE low) and, in the two reset synchronizers, DFFASRHQNx1_ASAP7_75t_L (with RESETN and SETN high). We measure the resolution time constant tau and the window T_w of both from transient runs of the kit's extracted LVT cell netlist, so that the MTBF of the specification rests on measured figures.

`make metastability` writes the decks under build/metastability at run time, from the kit's netlist, models and compiled BSIM-CMG model where they lie (CELL_NETLIST, MODEL_DIR and BSIMCMG_OSDI move them). It prints one line per flop and corner and ends with METASTABILITY PASS only when every run and every fit succeeded. `make metastability-case` runs the bad decks under tests/cases/metastability, which must fail.

## Testbench

| Item | Setting |
| --- | --- |
| Clock | linear ramps of 40 ps (0 to 100 %), a first edge loads the old state and the second is measured |
| Data | linear ramp of 20 ps, rising and falling data in separate series |
| Load | 2 fF on QN |
| Corners | SS models at 0.63 V and 100 C (sign-off), TT models at 0.70 V and 25 C (reference) |
| Time step | at most 0.1 ps over the whole run |

The data offset dt is the time from the 50 % crossing of D to the 50 % crossing of the clock. The clock-to-output delay t_cq runs from the clock's 50 % crossing to the last 50 % crossing of QN. The normal delay is t_cq with the data 100 ps ahead of the clock.

## Method

The balance point dt0, at which the flop just fails to capture, is found by bisection down to an interval of 1e-17 s. The delay is then taken at 24 offsets dt - dt0 spaced evenly in logarithm from 1e-15 s to 1e-10 s on the captured side, and at the 20 of them up to 1e-11 s on the missed side. The bisection's runs inside that range are used as well.

Both sides are needed because QN does not always stay near its old level while the flop is unresolved. QN of DFFASRHQNx1 with rising data passes 50 % about 155 ps after the clock at SS and waits near 0.1 V until the flop resolves. On the captured side its 50 % delay then stops growing below 1e-15 s, and only the missed runs, in which QN comes back through 50 %, show how long the flop stays unresolved. A missed run whose QN never reaches 50 % has no delay.

In the metastable region the delay on each side follows t_cq = t_c0 - tau ln|dt - dt0|. The slope grows as the delay moves away from the normal delay, so each side is fitted twice by least squares. A first fit on every point more than 5 ps past the normal delay gives a rough tau, and the result comes from the points more than three of those past the normal delay. The captured side must keep at least 8 points.

The window is defined from the same lines. On each side, the offset at which the fitted line meets the normal delay is that side's share of the window, and T_w is the sum of both shares. Where no missed run crosses 50 %, the missed share is taken as equal to the captured one, which can only widen the window. The tau of a data direction is the larger of its two sides. The MTBF then is

    MTBF = exp(t_r / tau) / (T_w f_c f_d)

where t_r is the resolution time counted from the normal clock-to-output delay (the clock period less that delay and the setup time of the next stage), f_c the clock rate and f_d the rate of data changes. For each flop and corner the summary line gives the data direction with the larger tau, with the window and fit of that direction and side.

## Results

The figures below come from `make metastability` in build/metastability, which took 57 minutes with four runs at a time on a machine busy with other jobs.

| Flop | Corner | tau (ps) | T_w (ps) | Normal t_cq (ps) | Data | Points | Residual (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| SDFHx1_ASAP7_75t_L | SS | 11.5 | 4.8 | 73.9 | rise | 15 | 0.40 |
| SDFHx1_ASAP7_75t_L | TT | 7.0 | 2.5 | 51.2 | rise | 13 | 0.23 |
| DFFASRHQNx1_ASAP7_75t_L | SS | 14.6 | 7.2 | 77.9 | fall | 16 | 0.70 |
| DFFASRHQNx1_ASAP7_75t_L | TT | 9.1 | 5.2 | 55.4 | fall | 14 | 0.25 |

The fitted line is slightly curved, and the slope over the deepest decade (1e-15 s to 1e-14 s) is a little larger than the fit: 11.9 ps and 7.3 ps for SDFHx1, 15.8 ps and 9.4 ps for DFFASRHQNx1 (SS and TT). An MTBF budget should take those. For DFFASRHQNx1 with rising data the captured side gives only 7.9 ps at SS, because its 50 % delay stops growing, and the missed runs cross 50 % only within 1e-16 s of the balance point, too few for a fit. Those few points rise by about 15 ps for each factor e, as with falling data, so the falling figures stand for both directions.

## Limits

The kit's model cards are written for BSIM-CMG 107, while the compiled model is a later release, which ignores the cards' VERSION, COREMOD, CAPMOD and NSEG. ngspice integrates with its default trapezoidal rule, because the Gear method took steps of about 20 fs on the extracted netlist and did not finish a run in 30 minutes. Device mismatch, noise and supply droop are not modelled, and the 50 % level stands for the threshold of the next stage.
