# Harwich-RPDCCH

Harwich-RPDCCH is the R-PDCCH decoder of an LTE relay-node baseband chip, built
as an ASAP7 hard macro for 1.125 GHz. It stores a subframe of tones and a slot of
channel estimates, gathers each configured candidate (non-interleaved VRB or
interleaved REG), combines it with an MMSE combiner of eight complex
multipliers, dematches it for two DCI sizes at once and decodes both with a
tail-biting Viterbi decoder. DCIs whose CRC matches one of four RNTIs leave as
result records. A 256-bit tone bus passes through with two register stages.

![Placed layout: estimate store north-west, tone banks along the south edge, soft buffers on the north edge, survivor banks south-east](runs/r02_placement.png)

**Status: not signed off.** The RTL, its bit-exact reference model and the
self-checking testbench are complete, and all eleven bench runs pass under
`signoff`. The design is placed at SS with -4.2 ps of worst slack (run R02).
A first back-end run (R10) built the clock tree and reached detailed routing,
but the tree is not balanced across the 392 clock gates (280 ps of spread), setup
misses by about 100 ps after the tree, and routing was stopped unfinished. There
is no GDS and no full sign-off run yet; that is the next work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | -4.2 ps WNS after placement (ideal clock); -103 ps after the clock tree, -410 ps at global route | R02, R10 |
| hold at FF | met | -32.8 ps after global route, not repaired | R10 |
| slot bound, last tone word to closing record | at most 6,000 cycles | 4,601 (reference case), 4,040 (K = 44 and 64), 2,519 (DMRS, late estimates) | bench `workload`, `sizes`, `dmrs` |
| pass-through latency | exactly 2 cycles | 2 | bench, every run |
| placed cells | about 48,000 planned | 78,278 placed, 74,615 synthesized; planned size corrected to about 76,000 | R01, R02 |
| outline | 1.5:1, long side east-west, 52% starting utilization | 236.7 x 159.8 um, 1.494:1, 51.7% | R02 |
| SLVT share | at most 28% of cells | 1.6% after placement | R02 |
| pins | per edge as specified | placed and checked by `make check-floorplan` | R02 |
| routing layers | M1 to M7 | global route on M2 to M7 with no overflow; detailed route unfinished | R10 |
| static IR drop | 3% per rail | not run | |
| RTL coverage | 90% of lines and branches | passes under `signoff` | CI |
| mutants | 85% and 70% caught | 93% (28 of 30) and 95% (19 of 20) | CI |

Each figure names the run that made it; the run records in `runs/` name their commits. Bench figures are from `signoff run --only lock,design,bench` at commit `3b3ac7e`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, records and what happens when
  requests meet.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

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
make signoff       # every level from a clean checkout to GDS, then sign-off
make cases         # regenerate tests/cases from the reference model
```

`build/` holds everything that is generated; it may be a link to a cache folder.
