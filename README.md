# Harwich-RPDCCH

Harwich-RPDCCH is the R-PDCCH decoder of an LTE relay-node baseband chip, built
as an ASAP7 hard macro for 1.125 GHz. It stores a subframe of tones and a slot of
channel estimates, gathers each configured candidate (non-interleaved VRB or
interleaved REG), combines it with an MMSE combiner of eight complex
multipliers, dematches it for two DCI sizes at once and decodes both with a
tail-biting Viterbi decoder. DCIs whose CRC matches one of four RNTIs leave as
result records. A 256-bit tone bus passes through with two register stages.

![Routed layout, cells shaded by unit: estimate store north-west, tone banks along the south edge, soft buffers on the north edge, survivor banks south-east](runs/layout.png)

**Status: release 1.0.1 is signed off (`doc/release.rst`); release 1.1, the
antenna-selection ECO on its database, is not.** Run R18 cloned the release
1.0.1 commit `77f9d5f` at a new path with an empty build folder and ran
`make signoff SIGNOFF_ARGS=--record`: every own check passed and sign-off gave
SIGNOFF PASS, with `signoff/pending` empty, and the release run
(`signoff run signoff/rpdcch.toml --release`) passed too. Its layout, netlist and parasitics
equal R17's, which release 1.0.1 was cut from, and its record and views equal
the committed ones. Setup and hold are met at SS, TT and FF in modes `func` and
`shift`, every data pin is within its slew limit, the static drop is within 3%
on both rails, and every functional, layout and equivalence check passes. The
RTL is frozen (`doc/plan.rst`, RTL freeze) with a die of 237.168 x 159.840 um
(37,909 um2).

Release 1.1 adds the antenna-selection mask of TS 36.212 section 5.3.3.2 as a
functional ECO on release 1.0.1's routed database (`doc/plan.rst`, Release
1.1 ECO). Its patched RTL and bench pass every bench run, coverage and
mutants, and the own check `eco-compat` proves the patched CRC check with every
mask bit clear equal to the release's.
Run R19 built the ECO (427 logic cells added, 173 removed, none moved) and
passed every own check and, over four partial sign-off runs, every sign-off
check on it, timing, equivalence and the frozen layout among them. No single
full sign-off run, record or release run has been made on it, so release 1.1
is not signed off and not cut.

## Targets and results

Release 1.0.1 (commit `77f9d5f`), as built by R17 and again by R18 from an
empty build folder at that commit:

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | met at SS, TT and FF after routing, extracted (+2.8 ps at SS, +108.8 at TT, +152.2 at FF) | R17, R18 |
| hold at FF (and SS) | met | met in modes func and shift (+5.4 ps at FF, +20.7 at TT, +36.2 at SS) | R17, R18 |
| metric recursion in one cycle, no exception | met | +16.8 ps at SS, +32.5 ps hold at FF, no exception on 18,432 register pairs | R17, R18 |
| slot bound, last tone word to closing record | at most 6,000 cycles | 4,601 (reference case), 4,040 (K = 44 and 64), 2,519 (DMRS, late estimates), 4,764 (REG worst case) | bench `workload`, `sizes`, `dmrs`, `reg_worst` |
| combiner size | 4 to 8 multipliers | 8; at 4 the REG worst case takes 6,047 cycles | R13 |
| pass-through latency | exactly 2 cycles | 2 | bench, every run |
| placed cells | about 48,000 planned | 84,538 placed, 74,887 synthesized; planned size corrected to about 76,000 | R01, R14 |
| outline | 1.5:1, long side east-west, 52% starting utilization, die at most 37,909 um2 | 237.168 x 159.840 um (37,909 um2), 1.484:1, 51.8% | R17, R18 |
| SLVT share | at most 28% of cells | 2.6% | R17, R18 |
| clock-pin slew at TT | at most 60 ps | 35.3 ps worst (sign-off `clocks`, 16 of 16 items) | R17, R18 |
| data-pin slew | the cells' limit, 320 ps | within the limit at every corner and mode (289.9 ps worst at SS, 318.6 ps at FF); 392 ps on 8 pins in R15 | R17, R18 |
| routing layers | M1 to M7 | M2 to M7, detailed route and routed ECO with no violation, 603,885 um | R17, R18 |
| static IR drop | 3% per rail | 2.59% (18.1 mV) on VDD at the SRAM of soft buffer 1, 1.46% (10.2 mV) on VSS; 3.25% in R15, 2.78% in R14 | R17, R18 |
| power (workload) | reported | 72.4 mW at TT (R17); 38.2 mW of it in the SRAMs (98.8 mW in R12, before the SRAM clocks were gated) | R17, R18, R12 |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches (one line of `cand_gather` unreached) | R17, R18 |
| mutants | 85% and 70% caught | 93% (28 of 30) and 95% (19 of 20); the three survivors are equivalent | R17, R18 |

Release 1.1 (the ECO, not signed off), as built by R19 at commit `e8f4d9f`
on release 1.0.1's database:

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | met at SS, TT and FF (+3.0 ps at SS, +104.1 at TT, +148.4 at FF) | R19 |
| hold at FF (and SS) | met | met in modes func and shift (+5.4 ps at FF, +20.7 at TT, +36.2 at SS) | R19 |
| frozen layout | outline, pins and their order, release cells in place, clock tree | kept; 427 logic cells and 8 hold cells added, 173 removed, 0 moved or resized, 1,160 nets rerouted | R19 |
| outline | as release 1.0.1 | 237.168 x 159.840 um, pins and abstract equal to 1.0.1's | R19 |
| SLVT share | at most 28% of cells | 2.6% | R19 |
| routing layers | M1 to M7 | M2 to M7, no violation, 605,464 um | R19 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | 12 of 12 runs with the new cases; coverage and mutants passed, run before the last bench change (AS-09) | bench on `eco/`, R19 |
| static IR drop | 3% per rail | 2.59% on VDD, 1.46% on VSS | R19 |
| power (workload) | reported | 72.4 mW at TT | R19 |
| DRC, LVS, gate-level bench, RTL match | clean | passed | R19 |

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
- `doc/release.rst`: releases 1.0.1 and 1.0, what each signs off and its stated limitations.
- `views/`: the abstract and the timing models at SS and FF, written by
  `make views` and copied by `make handoff`.
- `eco/`: the RTL and testbench patches of release 1.1 and the patched
  design's `design.json`. `views/eco/` holds the ECO's abstract and timing
  models, written by `make eco-design` and copied by `make eco-handoff`.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every sign-off item that is still open, with its figure.

## Tools

Required: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11,
GNU make and GNU patch, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The
reference model uses the Python standard library only.

## Use

```
make ci            # the test command: cases, bench, flow to placement, checks
make sim TEST=workload
make place         # synthesis, floorplan, power grid, scan, placement
make final views   # clock tree, routing, routed ECO, GDS, pictures and hand-off views
make handoff       # copy the abstract and timing models into views/
make compare-views # timing models against the routed block at a few ports
make signoff       # everything from a clean checkout: release 1.0.1, then the 1.1 ECO
make signoff SIGNOFF_ARGS=--record   # the same, writing runs/signoff.csv
make release-signoff                 # release 1.0.1 only: own checks and sign-off
make eco-src       # apply eco/*.patch to a copy of the RTL and bench in build/eco/src
make eco-bench     # the patched bench on the patched RTL
make eco-design    # resynthesise the patched RTL and run the ECO on 1.0.1's database
make eco-signoff   # own checks and sign-off of the ECO (signoff/rpdcch_eco.toml)
make eco-handoff   # copy the ECO's abstract and timing models into views/eco/
make cases         # regenerate tests/cases from the reference model
```

`make signoff` runs the project's own checks (`four-state`, `scan-shift`,
`port-clock`, `review-paths`, `vt-mix`, `outline`) and then
`signoff run signoff/rpdcch.toml` on release 1.0.1, then builds the ECO of
release 1.1 and runs the same own checks, `eco-compat`, and
`signoff run signoff/rpdcch_eco.toml` on it (with `SIGNOFF_ARGS=--record`
both write `runs/signoff.csv`). It fails if any of them fails. In R17 every own check
passed. A full rebuild takes about two and a
half hours on 8 threads, with detailed routing at about 30 GB. `build/` holds
everything that is generated; it may be a link to a cache folder. `make ci`
takes about 20 minutes.
