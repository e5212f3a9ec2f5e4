# Harwich-RPDCCH

Harwich-RPDCCH is the R-PDCCH decoder of an LTE relay-node baseband chip, built
as an ASAP7 hard macro for 1.125 GHz. It stores a subframe of tones and a slot of
channel estimates, gathers each configured candidate (non-interleaved VRB or
interleaved REG), combines it with an MMSE combiner of eight complex
multipliers, dematches it for two DCI sizes at once and decodes both with a
tail-biting Viterbi decoder. DCIs whose CRC matches one of four RNTIs leave as
result records. A 256-bit tone bus passes through with two register stages.

![Routed layout, cells shaded by unit: estimate store north-west, tone banks along the south edge, soft buffers on the north edge, survivor banks south-east](runs/layout.png)

**Status: signed off (release 1.0.1, `doc/release.rst`).** Run R17 was built
from a clean checkout of commit `64208eb` with an empty build folder, its
routed ECO was run again at `1ee72da`, and `make signoff SIGNOFF_ARGS=--record`
ran in that checkout at `7deb1f5` (which adds only the views and pictures of
the build, so every stage was up to date): SIGNOFF PASS with every own check
passing and `signoff/pending` empty. Setup and hold are met at SS, TT and FF
in modes `func` and `shift`, every data pin is within its slew limit, the
static drop is within 3% on both rails, and every functional, layout and
equivalence check passes. The release run (`signoff run signoff/rpdcch.toml --release`, same checkout
and commit) then passed too, with all 27 planted faults failing their checks. Release 1.0 (R16) did not rebuild
from its own commit, because `optimize_mirroring` decided one register by the
checkout's path; the flow no longer mirrors cells, and two clean checkouts at
different paths give equal databases through global routing (R17). Sign-off
has not been run from an empty build folder at the release commit itself. The
RTL is frozen (`doc/plan.rst`, RTL freeze) with a die of 237.168 x 159.840 um
(37,909 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV | 889 ps | met at SS, TT and FF after routing, extracted (+2.8 ps at SS, +108.8 at TT, +152.2 at FF) | R17 |
| hold at FF (and SS) | met | met in modes func and shift (+5.4 ps at FF, +20.7 at TT, +36.2 at SS) | R17 |
| metric recursion in one cycle, no exception | met | +16.8 ps at SS, +32.5 ps hold at FF, no exception on 18,432 register pairs | R17 |
| slot bound, last tone word to closing record | at most 6,000 cycles | 4,601 (reference case), 4,040 (K = 44 and 64), 2,519 (DMRS, late estimates), 4,764 (REG worst case) | bench `workload`, `sizes`, `dmrs`, `reg_worst` |
| combiner size | 4 to 8 multipliers | 8; at 4 the REG worst case takes 6,047 cycles | R13 |
| pass-through latency | exactly 2 cycles | 2 | bench, every run |
| placed cells | about 48,000 planned | 84,538 placed, 74,887 synthesized; planned size corrected to about 76,000 | R01, R14 |
| outline | 1.5:1, long side east-west, 52% starting utilization, die at most 37,909 um2 | 237.168 x 159.840 um (37,909 um2), 1.484:1, 51.8% | R17 |
| SLVT share | at most 28% of cells | 2.6% | R17 |
| clock-pin slew at TT | at most 60 ps | 35.3 ps worst (sign-off `clocks`, 16 of 16 items) | R17 |
| data-pin slew | the cells' limit, 320 ps | within the limit at every corner and mode (289.9 ps worst at SS, 318.6 ps at FF); 392 ps on 8 pins in R15 | R17 |
| routing layers | M1 to M7 | M2 to M7, detailed route and routed ECO with no violation, 603,885 um | R17 |
| static IR drop | 3% per rail | 2.59% (18.1 mV) on VDD at the SRAM of soft buffer 1, 1.46% (10.2 mV) on VSS; 3.25% in R15, 2.78% in R14 | R17 |
| power (workload) | reported | 72.4 mW at TT (R17); 38.2 mW of it in the SRAMs (98.8 mW in R12, before the SRAM clocks were gated) | R17, R12 |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches (one line of `cand_gather` unreached) | R17 |
| mutants | 85% and 70% caught | 93% (28 of 30) and 95% (19 of 20); the three survivors are equivalent | R17 |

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
