# Harwich-RPDCCH

Harwich-RPDCCH is the R-PDCCH decoder of an LTE relay-node baseband chip, built
as an ASAP7 hard macro for 1.125 GHz. It stores a subframe of tones and a slot of
channel estimates, gathers each configured candidate (non-interleaved VRB or
interleaved REG), combines it with an MMSE combiner of eight complex
multipliers, dematches it for two DCI sizes at once and decodes both with a
tail-biting Viterbi decoder. DCIs whose CRC matches one of four RNTIs leave as
result records. A 256-bit tone bus passes through with two register stages.

LAYOUT_PICTURE

STATUS_PARAGRAPH

## Targets and results

RESULTS_TABLE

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
