# Harwich-RPDCCH

Harwich-RPDCCH is the R-PDCCH decoder of an LTE relay-node baseband chip, built
as an ASAP7 hard macro for 1.125 GHz. It stores a subframe of tones and a slot of
channel estimates, gathers each configured candidate (non-interleaved VRB or
interleaved REG), combines it with an MMSE combiner of eight complex
multipliers, dematches it for two DCI sizes at once and decodes both with a
tail-biting Viterbi decoder. DCIs whose CRC matches one of four RNTIs leave as
result records. A 256-bit tone bus passes through with two register stages.

![Routed layout, cells shaded by unit: estimate store north-west, tone banks along the south edge, soft buffers on the north edge, survivor banks south-east](runs/layout.png)

**Status: not signed off.** Run R14 (flow of commit `7a2a44d`) is routed and
has had a full `signoff` run in modes `func` and `shift` with the own checks.
Setup is met at every corner, the static drop and the clock slew are within
their limits, and every functional, layout and equivalence check passes. Open
are hold on a few scan inputs and SRAM data inputs (-6.8 ps at FF in mode
`func`, -16.0 ps at SS in mode `shift`), the data-pin slew limit on 39 to 65
pins (up to 358 ps against 320 ps) and the own port-register clock check at
FF (+40 ps against 30 ps on the estimate port registers). Every sign-off item
that is open stands in `signoff/pending` with its figure and cause. The RTL is
frozen (`doc/plan.rst`, RTL freeze) with a die of 237.168 x 159.840 um
(37,909 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | met at SS, TT and FF after routing, extracted (+7.0 ps in the flow) | R14 |
| hold at FF (and SS) | met | -6.8 ps on 4 of 21,063 endpoints at FF in mode func; -16.0 ps on one scan input in mode shift | R14 |
| metric recursion in one cycle, no exception | met | +26.9 ps at SS, +44.3 ps hold at FF, no exception on 18,432 register pairs | R14 |
| slot bound, last tone word to closing record | at most 6,000 cycles | 4,601 (reference case), 4,040 (K = 44 and 64), 2,519 (DMRS, late estimates), 4,764 (REG worst case) | bench `workload`, `sizes`, `dmrs`, `reg_worst` |
| combiner size | 4 to 8 multipliers | 8; at 4 the REG worst case takes 6,047 cycles | R13 |
| pass-through latency | exactly 2 cycles | 2 | bench, every run |
| placed cells | about 48,000 planned | 84,538 placed, 74,887 synthesized; planned size corrected to about 76,000 | R01, R14 |
| outline | 1.5:1, long side east-west, 52% starting utilization, die at most 37,909 um2 | 237.168 x 159.840 um (37,909 um2), 1.484:1, 51.8% | R14 |
| SLVT share | at most 28% of cells | 2.6% | R14 |
| clock-pin slew at TT | at most 60 ps | 43.3 ps worst | R14 |
| routing layers | M1 to M7 | M2 to M7, detailed route with no violation, 604,508 um | R14 |
| static IR drop | 3% per rail | 2.78% (19.5 mV) on VDD and 2.18% (15.3 mV) on VSS, with the chip's M8 crossing every M7 strap | R14 |
| power (workload) | reported | 72.3 mW at TT, 38.2 mW of it in the SRAMs (98.8 mW in R12, before the SRAM clocks were gated) | R14 |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches (one line of `cand_gather` unreached) | R14 |
| mutants | 85% and 70% caught | 90% (27 of 30) and 95% (19 of 20) | R14 |

Each figure names the run that made it; the run records in `runs/` name their
commits. The SRAMs have a typical view only, so every SRAM timing and power
figure is an estimate.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, the power grid,
  clocking and the RTL freeze.
- `doc/interface.rst`: ports, registers, records and what happens when
  requests meet.
- `doc/design_review.rst`: review findings, the test or run that covers each
  and the planted fault that shows it.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `views/`: the abstract and the timing models at SS and FF, written by
  `make views` and copied by `make handoff`.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every sign-off item that is still open, with its figure.

## Tools

Required: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11
and GNU make, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The
reference model uses the Python standard library only.

## Use

```
make ci            # the test command: cases, bench, flow to placement, checks
make sim TEST=workload
make place         # synthesis, floorplan, power grid, scan, placement
make final views   # clock tree, routing, routed ECO, GDS, pictures and hand-off views
make handoff       # copy the abstract and timing models into views/
make compare-views # timing models against the routed block at a few ports
make signoff       # everything from a clean checkout, the own checks and sign-off
make cases         # regenerate tests/cases from the reference model
```

`make signoff` runs the project's own checks (`four-state`, `scan-shift`,
`port-clock`, `review-paths`, `vt-mix`, `outline`) and then
`signoff run signoff/rpdcch.toml`, and fails if any of them fails. In R14 the
own checks passed except `port-clock`. A full rebuild takes about two and a
half hours on 8 threads, with detailed routing at about 30 GB. `build/` holds
everything that is generated; it may be a link to a cache folder. `make ci`
takes about 20 minutes.
