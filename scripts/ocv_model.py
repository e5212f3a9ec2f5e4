import argparse
import math
import re
import sys
import textwrap
from collections import defaultdict

# ARC TABLES
# Setup and hold are moved by the change of the required time at the input, clock to output by
# the change of the arrival at the output at each load of the table. Transitions and clock-tree
# paths stay as written.
SHIFTS = {("setup_rising", "rise_constraint"): ("setup", "rise"),
          ("setup_rising", "fall_constraint"): ("setup", "fall"),
          ("hold_rising", "rise_constraint"): ("hold", "rise"),
          ("hold_rising", "fall_constraint"): ("hold", "fall"),
          ("rising_edge", "cell_rise"): ("late", "rise"),
          ("rising_edge", "cell_fall"): ("late", "fall")}
KEPT = {"rise_transition", "fall_transition"}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
# Figures and model agree within this, or the figures do not describe the model's arcs.
AGREEMENT_PS = 0.5
STEP_PS = 0.01

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{")
INDEX = re.compile(r'^(\s*)index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
ROW_RULE = re.compile(r"^=+( +=+)+$")


def fail(label, message):
    print(f"{label} FAIL: {message}")
    sys.exit(1)


def numbers(text):
    return [float(number) for number in text.split(",")]


def read_figures(path):
    figures = {}
    periods = {}
    for line in open(path).read().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            fail("OCV MODEL", f"unread line in {path}: {line}")
        figure, name, edge, load, plain, derated = fields
        if figure == "period":
            periods[name] = float(plain)
            continue
        load = None if load == "-" else round(float(load), 5)
        figures[(figure, name, edge, load)] = (float(plain), float(derated))
    if not figures:
        fail("OCV MODEL", f"no figures in {path}")
    return figures, periods


def difference(figure, plain, derated):
    # A setup figure is the capture edge less the required time, so it grows as the required time falls.
    if figure == "setup":
        return plain - derated
    return derated - plain


def round_up(value):
    return math.ceil(round(value / STEP_PS, 6)) * STEP_PS


def port_class(name):
    return re.sub(r"\[\d+\]$", "", name)


def apply(args):
    figures, periods = read_figures(args.figures)
    lines = open(args.model).read().split("\n")
    pin = related = kind = table = None
    index = None
    shifted = defaultdict(int)
    largest = defaultdict(float)
    hold_margin = defaultdict(dict)
    below = defaultdict(float)
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin, related, kind, table = match.group(1), None, None, None
        elif TIMING.match(line):
            related, kind, table = None, None, None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TYPE.match(line):
            kind = match.group(1)
        elif match := TABLE.match(line):
            table, index = match.group(1), None
        elif match := INDEX.match(line):
            index = numbers(match.group(2))
        elif "values(" in line:
            match = VALUES.match(line)
            if not match:
                fail("OCV MODEL", f"unread table in {args.model}, line {number + 1}: {line.strip()}")
            if kind in KEPT_TYPES or table in KEPT:
                continue
            if (kind, table) not in SHIFTS:
                fail("OCV MODEL", f"{pin}: no rule for a {table} table of a {kind} arc")
            figure, edge = SHIFTS[(kind, table)]
            values = numbers(match.group(2))
            if figure == "late":
                if index is None or len(index) != len(values):
                    fail("OCV MODEL", f"{pin}: clock to output {edge} is not a table over the load")
                loads = [round(load, 5) for load in index]
            else:
                if len(values) != 1:
                    fail("OCV MODEL", f"{pin}: {figure} {edge} is not a scalar")
                loads = [None]
            moved = []
            for value, load in zip(values, loads):
                key = (figure, pin, edge, load)
                if key not in figures:
                    at = "" if load is None else f" at {load} fF"
                    fail("OCV MODEL", f"{pin} has a {figure} {edge} arc to {related} but no figure{at}")
                plain, derated = figures[key]
                step = difference(figure, plain, derated)
                if figure == "late":
                    # Below the wire capacitance of the output net the table still lowers the driver's
                    # delay, while the block's timing never drives less than the wire. Such an entry is
                    # raised to the derated arrival itself.
                    below[port_class(pin)] = max(below[port_class(pin)], plain - value)
                    step = max(step, derated - value)
                    early = figures.get(("early", pin, edge, load))
                    if early is None:
                        fail("OCV MODEL", f"{pin} has no early arrival at {load} fF")
                    margins = hold_margin[port_class(pin)]
                    margins[load] = max(margins.get(load, -math.inf), value + round_up(step) - early[1])
                elif figure == "hold" or ("hold", pin, edge, None) in figures:
                    # A setup arc from a set_max_delay port counts the clock tree that the exception
                    # ignores, so only ports with input delays are held to the timing.
                    expected = plain if figure == "hold" else periods.get(related, math.nan) - plain
                    if not abs(value - expected) <= AGREEMENT_PS:
                        fail("OCV MODEL", f"{pin} {figure} {edge}: model {value:.2f} ps, timing without derates {expected:.2f} ps")
                step = round_up(step)
                largest[(port_class(pin), figure)] = max(largest[(port_class(pin), figure)], step)
                moved.append(value + step)
            lines[number] = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in moved)}");'
            shifted[figure] += len(moved)
    if not shifted:
        fail("OCV MODEL", f"no arc moved in {args.model}")

    # HEADER
    end = next(number for number, line in enumerate(lines) if line.rstrip().endswith("*/"))
    lines[end] = lines[end].rstrip()[:-2].rstrip()
    margins = ", ".join(f"{name} {margin[min(margin)]:.1f} to {margin[max(margin)]:.1f}" for name, margin in sorted(hold_margin.items()))
    note = ("The setup, hold and clock-to-output arcs carry the OCV derates of constraints/common.sdc. "
            "OpenSTA's write_timing_model sets derates aside, so each port was timed again with them and "
            "without, and each arc was moved up by the difference at its pin and edge, at each load of its "
            f"table, rounded up to {STEP_PS} ps. A clock-to-output entry at a load below the wire of its net "
            "was raised to the derated arrival. Clock-tree paths are without derates.\n"
            "Clock to output is the late figure, and a hold check at the chip reads it too. The earliest "
            "output under the derates comes sooner, by up to (ps, from the lightest load of the table to "
            f"the heaviest): {margins}.")
    wrapped = [row for paragraph in note.split("\n") for row in textwrap.wrap(paragraph, 93)]
    lines[end + 1:end + 1] = [f"   {row}" for row in wrapped[:-1]] + [f"   {wrapped[-1]} */"]
    with open(args.output, "w") as channel:
        channel.write("\n".join(lines))
    steps = ", ".join(f"{name} {figure} {step:.2f}" for (name, figure), step in sorted(largest.items()))
    print(f"largest steps (ps): {steps}")
    gaps = ", ".join(f"{name} {gap:.2f}" for name, gap in sorted(below.items()) if gap > 0)
    print(f"model below the timing without derates (ps): {gaps or 'none'}")
    print(f"OCV MODEL PASS: {sum(shifted.values())} values moved in {args.output}")


def check(args):
    rows = []
    rules = 0
    for line in open(args.report).read().splitlines():
        if ROW_RULE.match(line):
            rules += 1
            continue
        if rules != 2 or not line.strip():
            continue
        fields = re.split(r"\s{2,}", line.strip())
        try:
            rows.append((" ".join(fields[:3]), float(fields[-1])))
        except ValueError:
            fail("VIEWS OCV", f"unread row in {args.report}: {line}")
    if not rows:
        fail("VIEWS OCV", f"no rows in {args.report}")
    optimistic = [f"{name} by {-value:.1f} ps" for name, value in rows if value < -args.limit]
    if optimistic:
        print("\n".join(optimistic))
        fail("VIEWS OCV", f"{len(optimistic)} of {len(rows)} model figures optimistic against the derated block")
    print(f"VIEWS OCV PASS: {len(rows)} model figures, none optimistic by more than {args.limit} ps")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
applying = commands.add_parser("apply")
applying.add_argument("model")
applying.add_argument("figures")
applying.add_argument("output")
checking = commands.add_parser("check")
checking.add_argument("report")
checking.add_argument("--limit", type=float, default=0.5)
args = parser.parse_args()
try:
    {"apply": apply, "check": check}[args.command](args)
except OSError as error:
    fail("OCV MODEL" if args.command == "apply" else "VIEWS OCV", str(error))
