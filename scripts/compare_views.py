import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
          "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
          "clock_to_output": ("rising_edge", ("cell_rise", "cell_fall"))}
TABLE = re.compile(r'(timing_type|cell_rise|cell_fall|rise_constraint|fall_constraint)\s*(?::\s*(\w+)|\(\w+\)\s*\{\s*'
                   r'(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\))')


def fail(message):
    print(f"compare_views: {message}", file=sys.stderr)
    sys.exit(1)


def at_load(index, values, load):
    points = [float(number) for number in index.split(",")]
    delays = [float(number) for number in values.split(",")]
    if not points[0] <= load <= points[-1]:
        fail(f"load {load} fF outside the table {points[0]} to {points[-1]}")
    for low in range(len(points) - 1):
        if points[low] <= load <= points[low + 1]:
            share = (load - points[low]) / (points[low + 1] - points[low])
            return delays[low] + share * (delays[low + 1] - delays[low])


# The worst figure over every bit of a port and both edges of its data.
def liberty_figures(path, load):
    text = open(path).read()
    figures = {}
    for chunk in text.split('pin("')[1:]:
        port = re.sub(r"\[\d+\]$", "", chunk[:chunk.index('"')])
        kind = None
        for name, timing_type, index, values in TABLE.findall(chunk):
            if name == "timing_type":
                kind = timing_type
                continue
            for check, (wanted, tables) in CHECKS.items():
                if kind != wanted or name not in tables:
                    continue
                value = at_load(index, values, load) if index else float(values)
                key = (port, check)
                figures[key] = max(figures.get(key, value), value)
    return figures


views, reports, load = sys.argv[1], sys.argv[2], float(sys.argv[3])
rows = []
for corner, label in CORNERS.items():
    liberty = liberty_figures(f"{views}.{corner}.lib", load)
    lines = open(f"{reports}_{corner}.tsv").read().split("\n")
    lines = [line for line in lines if line]
    if not lines:
        fail(f"no routed figures for {corner}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != corner:
            fail(f"unread line in {reports}_{corner}.tsv: {line}")
        _, port, check, plain, derated = fields
        if (port, check) not in liberty:
            fail(f"{port} has no {check} arc in {views}.{corner}.lib")
        model = liberty[(port, check)]
        rows.append([label, f"``{port}``", check.replace("_", " "), f"{model:.1f}", f"{float(plain):.1f}",
                     f"{float(derated):.1f}", f"{model - float(derated):+.1f}"])

header = ["corner", "port", "figure", "Liberty", "routed", "routed, OCV", "difference"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)
