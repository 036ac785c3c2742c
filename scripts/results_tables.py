# ============================================================================
# results_tables.py    Hand-off results tables of one sign-off run
# ============================================================================

import argparse
import json
import os
import re
import sys
import textwrap

MODES = ("func", "shift", "mbist")
CORNER_ORDER = ("slow", "typ", "fast")
CLOCK_CORNERS = ("slow", "fast")
RAILS = ("VDD", "VSS")
POWER_GROUPS = (("Macros", "macro_power_mw"), ("Clock network", "clock_power_mw"),
                ("Registers", "sequential_power_mw"), ("Combinational logic", "combinational_power_mw"),
                ("Pads", "pad_power_mw"))


def fail(message):
    print(f"FAIL results_tables: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Remove the previous tables first, so that a failed run never leaves an
# earlier run's tables in place under the same name.
if os.path.exists(args.out):
    os.remove(args.out)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

report_path = os.path.join(args.signoff, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} not found")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except json.JSONDecodeError as error:
    fail(f"{report_path} unreadable ({error})")
for key in ("top", "verdict", "figures", "checks"):
    if key not in report:
        fail(f"{report_path} has no '{key}'")


def check(name):
    if name not in report["checks"]:
        fail(f"check '{name}' not in {report_path}")
    return report["checks"][name]


def items(check_name, prefix):
    return {entry["name"][len(prefix):]: entry for entry in check(check_name).get("items", [])
            if entry["name"].startswith(prefix)}


def find_item(check_name, name):
    for entry in check(check_name).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"item '{name}' not in the {check_name} check")


def figure(name):
    if name not in report["figures"]:
        fail(f"figure '{name}' not in {report_path}")
    return report["figures"][name]


def parse(pattern, entry, what):
    match = re.search(pattern, entry["text"])
    if not match:
        fail(f"{what}: no figure in '{entry['text']}'")
    return match


def read_report(name):
    path = os.path.join(args.reports, name)
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


def corner_label(corner):
    match = re.fullmatch(r"([a-z]+)_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        return corner
    kind, volts, decimals, minus, degrees = match.groups()
    return f"{kind} ({volts}.{decimals} V, {'-' if minus else ''}{degrees} C)"


def corner_key(corner):
    prefix = corner.split("_")[0]
    return (CORNER_ORDER.index(prefix) if prefix in CORNER_ORDER else len(CORNER_ORDER), corner)


def count(value, noun=None):
    if noun is None:
        return f"{int(value):,}"
    return f"{int(value):,} {noun}{'' if int(value) == 1 else 's'}"


# ----------------------------------------------------------------------------
# Document helpers
# ----------------------------------------------------------------------------

lines = []


def section(title):
    lines.extend([title, "=" * len(title), ""])


def paragraph(text):
    lines.extend(textwrap.wrap(text, 76) + [""])


def table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    cells = ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.extend([f".. table:: {title}", "", rule, cells[0], rule] + cells[1:] + [rule, ""])


# ----------------------------------------------------------------------------
# 1 Timing
# ----------------------------------------------------------------------------

SLACK = r"^(-?[\d.]+) ns"
MISS = r"(\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all"


def slack_cells(name):
    entry = find_item("slack", name)
    worst = float(parse(SLACK, entry, name)[1])
    miss = re.search(MISS, entry["text"])
    if miss:
        return [f"{worst:+.3f} ns", f"-{miss[3]} ns", f"{count(miss[1])} of {count(miss[2])}"]

    # A passing item names no misses, so its TNS and failing count are zero.
    if entry["status"] != "pass" or worst < 0:
        fail(f"{name}: failing endpoints and TNS not in '{entry['text']}'")
    return [f"{worst:+.3f} ns", "0 ns", "0"]


slack_items = items("slack", "")
output_rows = []
timing_tables = []
for mode in MODES:
    corners = sorted({name.split("/")[2] for name in slack_items
                      if name.startswith(f"setup/{mode}/")}, key=corner_key)
    if not corners:
        fail(f"no setup items of mode {mode} in the slack check")
    rows = [[corner_label(corner)] + slack_cells(f"setup/{mode}/{corner}")
            + slack_cells(f"hold/{mode}/{corner}") for corner in corners]
    timing_tables.append((mode, rows))
    for corner in corners:
        ends = [slack_items.get(f"{kind}/{mode}/{corner}") for kind in ("output_setup", "output_hold")]
        if all(ends):
            output_rows.append([mode, corner_label(corner)] +
                               [f"{float(parse(SLACK, end, end['name'])[1]):+.3f} ns" for end in ends])

skew_rows = []
if "clocks" in report["checks"]:
    for name, entry in items("clocks", "port_skew/").items():
        match = parse(r"^([\d.]+) ns \(at most ([\d.]+)\).*; (\d+) of (\d+) port registers over",
                      entry, entry["name"])
        mode, corner, clock = name.split("/")
        skew_rows.append([mode, corner_label(corner), clock, f"{float(match[1]):.3f} ns",
                          f"{match[2]} ns", f"{match[3]} of {match[4]}"])

clock_text = read_report("check_clocks.rpt")
clock_verdict = re.search(r"^clock report: (PASS|FAIL, (\d+) items|OPEN, (\d+) items \(listed in .*\))$",
                          clock_text, re.M)
if not clock_verdict:
    fail("check_clocks.rpt has no verdict line")
clock_rows = []
clock_corner = None
for line in clock_text.splitlines():
    header = re.fullmatch(r"corner (\S+)", line)
    if header:
        clock_corner = header[1]
    tree = re.match(r"\s+(\S+)\s+(\d+) registers\s+insertion min ([\d.]+) mean ([\d.]+) max ([\d.]+) ns"
                    r"\s+skew ([\d.]+) ns", line)
    if tree and clock_corner:
        clock_rows.append([tree[1], clock_corner, count(tree[2]), f"{tree[4]} ns",
                           f"{tree[3]} to {tree[5]} ns", f"{tree[6]} ns"])
for corner in CLOCK_CORNERS:
    if not any(row[1] == corner for row in clock_rows):
        fail(f"check_clocks.rpt has no clock lines for corner {corner}")

section("1 Timing")
paragraph("Setup and hold slack are those of the sign-off timing runs on the extracted layout, for "
          "register and input paths. TNS is the sum of the negative slacks, and the failing "
          "endpoints are counted against all endpoints timed at that corner.")
for mode, rows in timing_tables:
    paragraph(f"The {mode} mode gives the following slack at each corner.")
    table(f"Timing, {mode} mode", ["Corner", "Setup WNS", "Setup TNS", "Setup failing",
                                   "Hold WNS", "Hold TNS", "Hold failing"], rows)
if output_rows:
    paragraph("Paths to the output ports are timed against the output budgets of each mode's SDC.")
    table("Output paths", ["Mode", "Corner", "Setup slack", "Hold slack"], output_rows)
else:
    paragraph("The sign-off report holds no output path items.")
if skew_rows:
    paragraph("The clock skew between the registers at the ports is held to each mode's limit.")
    table("Port register skew", ["Mode", "Corner", "Clock", "Skew", "Limit", "Registers over"], skew_rows)
else:
    paragraph("The sign-off report holds no port skew items.")
if clock_verdict[1] == "PASS":
    clock_result = "passes"
elif clock_verdict[2]:
    clock_result = f"fails on {clock_verdict[2]} items"
else:
    clock_result = f"misses {clock_verdict[3]} items, an open item listed in signoff/pending"
paragraph(f"Insertion delay and skew of each clock are taken from the flow's clock report "
          f"(check_clocks.rpt), which {clock_result}.")
table("Clock trees", ["Clock", "Corner", "Registers", "Mean insertion", "Insertion range", "Skew"],
      clock_rows)

# ----------------------------------------------------------------------------
# 2 IR drop and power
# ----------------------------------------------------------------------------

drop_rows = []
for rail in RAILS:
    match = parse(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)(?: \(([^)]+)\))?",
                  find_item("ir", f"drop/{rail}"), f"drop/{rail}")
    place = f"``{match[4]}``" + (f" at {match[5]} um" if match[5] else "")
    drop_rows.append([rail, f"{float(match[3]):.1f} mV", f"{float(match[1]):.2f} %", f"{match[2]} %", place])

# Static analysis solves a resistive grid for fixed load currents, so the
# drop scales exactly with power. The requirement of 2% is set at 1.25 times
# the workload's power.
scaled_rows = []
for row, rail in zip(drop_rows, RAILS):
    match = parse(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", find_item("ir", f"drop/{rail}"), f"drop/{rail}")
    scaled_rows.append([rail, f"{1.25 * float(match[3]):.1f} mV", f"{1.25 * float(match[1]):.2f} %", "2 %"])

workload = None
total_power = report["figures"].get("power_mw")
if "power" in report["checks"]:
    for entry in check("power").get("items", []):
        if entry["name"] == "total":
            workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", entry["text"])

section("2 IR drop and power")
condition = "at the workload's power"
if total_power is not None and workload:
    condition += (f", {total_power:.2f} mW on ``{workload[1]}`` in the {workload[2]} mode at the "
                  f"{corner_label(workload[3])} corner")
paragraph(f"Static drop is computed by sign-off on each rail {condition}.")
table("Static drop", ["Rail", "Worst drop", "Of supply", "Limit", "At"], drop_rows)
paragraph("At 1.25 times the workload's power the drop scales by the same factor, since the "
          "static grid solution is linear in the load currents. The requirement of 2% applies there.")
table("Static drop at 1.25 times the workload's power", ["Rail", "Worst drop", "Of supply", "Limit"], scaled_rows)

if total_power is None:
    paragraph("The sign-off report holds no power figures.")
elif total_power <= 0:
    fail(f"power_mw is {total_power} in {report_path}")
else:
    power_rows = [[label, f"{report['figures'][key]:.2f} mW",
                   f"{100 * report['figures'][key] / total_power:.1f} %"]
                  for label, key in POWER_GROUPS if key in report["figures"]]
    power_rows.append(["Total", f"{total_power:.2f} mW", "100.0 %"])
    paragraph("Power at the same workload is split by group as the sign-off power run reports it.")
    table("Power", ["Group", "Power", "Share"], power_rows)
    absent = [label for label, key in POWER_GROUPS if key not in report["figures"]]
    if absent:
        paragraph(f"The sign-off report gives no power figure for {', '.join(absent).lower()}.")

# ----------------------------------------------------------------------------
# 3 Physical
# ----------------------------------------------------------------------------

antenna_nets = parse(r"^(\d+) nets", find_item("antenna", "nets"), "antenna nets")[1]
physical_rows = [
    ["Placed cells", count(figure("placed_cells"), "cell")],
    ["Die", f"{figure('die_width_um'):,.2f} x {figure('die_height_um'):,.2f} um, "
            f"{count(figure('die_area_um2'))} um2"],
    ["Core area", f"{count(figure('core_area_um2'))} um2"],
    ["Standard cell area", f"{count(figure('cell_area_um2'))} um2"],
    ["Macro area", f"{count(figure('macro_area_um2'))} um2"],
    ["Utilization", f"{figure('utilisation_pct'):.2f} %"],
    ["Router violations", count(figure("router_violations"), "violation")],
    ["DRC markers", count(figure("drc_violations"), "marker")],
    ["Antenna violations", count(antenna_nets, "net")],
]
rule_rows = [[name, count(parse(r"^(\d+) of", entry, entry["name"])[1], "marker"),
              entry["status"] + (", pending" if entry.get("pending") else "")]
             for name, entry in items("drc", "rule/").items() if entry["status"] != "pass"]

density_text = read_report("check_density.rpt")
density_verdict = re.search(r"^(PASS|FAIL) density:", density_text, re.M)
if not density_verdict:
    fail("check_density.rpt has no verdict line")
# Rows are split on runs of two or more spaces, as the window origin and
# the result each hold a single one.
layers = {}
for line in density_text.splitlines():
    fields = re.split(r"\s{2,}", line.strip())
    if len(fields) not in (6, 7) or fields[1] not in ("global", "window"):
        continue
    try:
        density, low, high = (float(field) for field in fields[-4:-1])
    except ValueError:
        fail(f"check_density.rpt: unreadable line '{line}'")
    layer = layers.setdefault(fields[0], {"global": None, "window": None})
    margin = min(density - low, high - density)
    if fields[1] == "global":
        layer["global"] = fields[-4:]
    elif layer["window"] is None or margin < layer["window"][0]:
        layer["window"] = (margin, fields[2:])
if not layers:
    fail("check_density.rpt lists no layer")
density_rows = []
for name, layer in layers.items():
    if layer["global"] is None:
        fail(f"check_density.rpt has no global line for {name}")
    density, low, high, result = layer["global"]
    row = [name, f"{density} %", f"{low} to {high} %"]
    results = [] if result == "pass" else [f"global {result}"]
    if layer["window"] is None:
        row += ["no window rule", "no window rule", "no window rule"]
    else:
        origin, density, low, high, result = layer["window"][1]
        row += [f"{origin} um", f"{density} %", f"{low} to {high} %"]
        results += [] if result == "pass" else [f"window {result}"]
    density_rows.append(row + [", ".join(results) or "pass"])

section("3 Physical")
paragraph("The layout figures are those of sign-off. Utilization counts standard cells and macros "
          "against the core area.")
table("Layout", ["Figure", "Value"], physical_rows)
if rule_rows:
    paragraph(f"The DRC check has the status {check('drc')['status']}, with markers of the following rules.")
    table("DRC rules with markers", ["Rule", "Markers", "Status"], rule_rows)
else:
    paragraph(f"The DRC check has the status {check('drc')['status']}, and no rule has markers.")
density_result = "passes" if density_verdict[1] == "PASS" else "fails"
paragraph(f"The worst window of each layer is the one nearest its limits in the flow's density "
          f"report (check_density.rpt), which {density_result}.")
table("Density", ["Layer", "Global", "Global limits", "Worst window origin", "Window density",
                  "Window limits", "Result"], density_rows)

# ----------------------------------------------------------------------------
# 4 BIST
# ----------------------------------------------------------------------------

gatesim = check("gatesim")
if not gatesim.get("items"):
    fail("the gatesim check has no items")
bist_rows = []
for entry in gatesim["items"]:
    netlist, _, test = entry["name"].partition("/")
    bist_rows.append([netlist, f"``{test.removeprefix('test=')}``", entry["status"], entry["text"]])

section("4 BIST")
paragraph(f"Sign-off simulates the bench's tests on the gate-level netlists, and its gatesim check "
          f"has the status {gatesim['status']}.")
table("Gate-level simulation", ["Netlist", "Test", "Status", "Result"], bist_rows)

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

title = f"{report['top']} results of run {args.run}"
banner = "..  " + "=" * 74
head = [banner, f"..  {os.path.basename(args.out):18s} Results tables of run {args.run}", banner, "",
        "=" * len(title), title, "=" * len(title), ""]
intro = (f"The {report['top']} block of run {args.run} is judged by the "
         f"sign-off command in the {', '.join(MODES[:-1])} and {MODES[-1]} modes, and its verdict is "
         f"{report['verdict']}. The clock tree and density figures come from the flow's reports of "
         f"the same run.")
text = "\n".join(head + textwrap.wrap(intro, 76) + [""] + lines).rstrip() + "\n"
with open(args.out, "w") as handle:
    handle.write(text)
print(f"results_tables: wrote {args.out}")
