# Harwich-RPDCCH

Harwich-RPDCCH is the R-PDCCH decoder of an LTE relay-node baseband chip, built
as an ASAP7 hard macro for 1.125 GHz. It stores a subframe of tones and a slot of
channel estimates, gathers each configured candidate (non-interleaved VRB or
interleaved REG), combines it with an MMSE combiner of eight complex
multipliers, dematches it for two DCI sizes at once and decodes both with a
tail-biting Viterbi decoder. DCIs whose CRC matches one of four RNTIs leave as
result records. A 256-bit tone bus passes through with two register stages.

![Routed layout, cells shaded by unit: estimate store north-west, tone banks along the south edge, soft buffers on the north edge, survivor banks south-east](runs/layout.png)

**Status: release 1.1 is signed off and cut (`doc/release.rst`); the release
design under it is signed off too.** The release design is release 1.0.1's
RTL, bench and outline, laid out again with the SRAMs timed at the
specification's corner ratios (`doc/plan.rst`, SRAM input hold). Run R20
cloned commit `3140d2a`, which brought that change, at a new path with an
empty build folder and ran the steps of `make signoff` in turn: the build,
every own check, `signoff run signoff/rpdcch.toml --record`, the ECO, its own
checks and `signoff run signoff/rpdcch_eco.toml --record`. Every own check
passed, both sign-offs gave SIGNOFF PASS and `signoff/pending` is empty. The
release run on the ECO (`signoff run signoff/rpdcch_eco.toml --release`)
passed too. `make signoff` was not run as one command at the final commit,
and the release design had no `--release` run of its own. Setup and hold are
met at SS, TT and FF in modes `func` and `shift`, every data pin is within its
slew limit, the static drop is within 3% on both rails, and every functional,
layout and equivalence check passes. The RTL is frozen (`doc/plan.rst`, RTL
freeze) with a die of 237.168 x 159.840 um (37,909 um2).

Release 1.0.1 as cut (commit `77f9d5f`, runs R17 and R18) was signed off with
the SRAM arcs derated by 1.10 only, under which an SRAM read was timed 65 ps
short and an SRAM input's setup 20 ps short at SS. Its layout was not timed
under the new derates (R20 started from an empty cache). On R20's layout the
worst SRAM path, a survivor bank read, is met by 130.2 ps at SS.

Release 1.1 adds the antenna-selection mask of TS 36.212 section 5.3.3.2 as a
functional ECO on the release design's routed database (`doc/plan.rst`,
Release 1.1 ECO). Its patched RTL and bench pass every bench run, coverage and
mutants, and the own check `eco-compat` proves the patched CRC check with every
mask bit clear equal to the release's. In R20 the ECO added 427 cells, removed
173 and moved none, and both its recording and its release sign-off runs
passed.

## Targets and results

The release design, as built and signed off by R20 from an empty build folder
at commit `3140d2a`:

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | met at SS, TT and FF after routing, extracted (+3.0 ps at SS, +113.4 at TT, +157.5 at FF) | R20 |
| SRAM paths at SS | 889 ps, SRAMs at 1.40 of their typical views | met; survivor bank read +130.2 ps, the worst (+210.8 ps under the earlier derates) | R20 |
| hold at FF (and SS) | met | met in modes func and shift (+4.3 ps at FF, +14.1 at TT, +17.9 at SS) | R20 |
| metric recursion in one cycle, no exception | met | +8.8 ps at SS, +31.0 ps hold at FF, no exception on 18,432 register pairs | R20 |
| slot bound, last tone word to closing record | at most 6,000 cycles | 4,601 (reference case), 4,040 (K = 44 and 64), 2,519 (DMRS, late estimates), 4,764 (REG worst case) | bench `workload`, `sizes`, `dmrs`, `reg_worst` |
| combiner size | 4 to 8 multipliers | 8; at 4 the REG worst case takes 6,047 cycles | R13 |
| pass-through latency | exactly 2 cycles | 2 | bench, every run |
| placed cells | about 48,000 planned | 87,751 placed, 74,878 synthesized; planned size corrected to about 76,000 | R20, R14 |
| outline | 1.5:1, long side east-west, 52% starting utilization, die at most 37,909 um2 | 237.168 x 159.840 um (37,909 um2), 1.484:1, 51.8% | R20 |
| SLVT share | at most 28% of cells | 2.6% | R20 |
| clock-pin slew at TT | at most 60 ps | 38.3 ps worst (sign-off `clocks`, 16 of 16 items) | R20 |
| data-pin slew | the cells' limit, 320 ps | within the limit at every corner and mode (287.6 ps worst at SS, 306.7 ps at FF) | R20 |
| routing layers | M1 to M7 | M2 to M7, detailed route with no violation and nothing for the routed ECO to repair, 603,707 um | R20 |
| static IR drop | 3% per rail | 2.59% (18.1 mV) on VDD at the SRAM of soft buffer 1, 1.46% (10.2 mV) on VSS | R20 |
| power (workload) | reported | 72.5 mW at TT; 38.2 mW of it in the SRAMs | R20 |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches (one line of `cand_gather` unreached) | R20 |
| mutants | 85% and 70% caught | 93% (28 of 30) and 95% (19 of 20); the three survivors are equivalent | R20 |

Release 1.1, the ECO, as built and signed off by R20 on the release design's
database:

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | met at SS, TT and FF (+3.3 ps at SS, +108.9 at TT, +154.3 at FF) | R20 |
| SRAM paths at SS | 889 ps, SRAMs at 1.40 of their typical views | met; survivor bank read +129.6 ps, the worst | R20 |
| hold at FF (and SS) | met | met in modes func and shift (+4.3 ps at FF, +14.0 at TT, +17.9 at SS) | R20 |
| frozen layout | outline, pins and their order, release cells in place, clock tree | kept; 427 cells added, 173 removed, 0 moved or resized, 1,200 nets rerouted | R20 |
| outline | as the release design | 237.168 x 159.840 um, pins and abstract equal | R20 |
| SLVT share | at most 28% of cells | 2.6% | R20 |
| routing layers | M1 to M7 | M2 to M7, no violation, 605,346 um | R20 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | every run with the new cases; 99.8% of lines and branches; 93% and 95% | R20 |
| static IR drop | 3% per rail | 2.59% on VDD | R20 |
| power (workload) | reported | 72.6 mW at TT | R20 |
| DRC, LVS, gate-level bench, RTL match | clean | passed | R20 |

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
- `doc/release.rst`: releases 1.1, 1.0.1 and 1.0, what each signs off and its stated limitations.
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
make signoff       # everything from a clean checkout: the release design, then the 1.1 ECO
make signoff SIGNOFF_ARGS=--record   # the same, writing runs/signoff.csv
make release-signoff                 # the release design only: own checks and sign-off
make eco-src       # apply eco/*.patch to a copy of the RTL and bench in build/eco/src
make eco-bench     # the patched bench on the patched RTL
make eco-design    # resynthesise the patched RTL and run the ECO on the release database
make eco-signoff   # own checks and sign-off of the ECO (signoff/rpdcch_eco.toml)
make eco-handoff   # copy the ECO's abstract and timing models into views/eco/
make cases         # regenerate tests/cases from the reference model
```

`make signoff` runs the project's own checks (`four-state`, `scan-shift`,
`port-clock`, `review-paths`, `vt-mix`, `outline`) and then
`signoff run signoff/rpdcch.toml` on the release design, then builds the ECO
of release 1.1 and runs the same own checks, `eco-compat`, and
`signoff run signoff/rpdcch_eco.toml` on it (with `SIGNOFF_ARGS=--record`
both write `runs/signoff.csv`). It fails if any of them fails. In R20 every own
check passed. The build takes about two and a quarter hours on 8 threads and
the ECO about 40 minutes, each with a detailed route at about 30 GB, so
neither should run beside another large job. `build/` holds everything that
is generated; it may be a link to a cache folder. `make ci` takes about 20
minutes.

`review-paths` reports, beside the metric recursion, the best-state stages
and the pass-through, the worst setup at SS and hold at FF of each SRAM type's
reads and of the paths into its inputs. No script of an earlier ECO or metal
change is kept outside the build: the routed ECO (`flow/eco.tcl`) is a stage
that repairs only what it finds, and in R20 it found nothing.
