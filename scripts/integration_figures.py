#!/usr/bin/env python3
"""Tables of the integration notes, from the hand-off LEF, the routed database and sign-off's outputs."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SECTIONS = ("pins", "clocks", "scan", "latency", "power", "macros", "pending")
CLUSTERS = 4
EDGE_ORDER = ("north", "south", "east", "west")
BUS = re.compile(r"^(.*)\[(\d+)\]$")
REPORTS = {}


class FigureError(Exception):
    pass


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for position, cell in enumerate(row):
            print(f"   {'*' if position == 0 else ' '} - {cell}")
    print()


def literal(name):
    return f"``{name}``"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# Pins from the LEF

def read_lef(path):
    """Outline and every pin's direction, use and rectangles by layer."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise FigureError(f"{path}: no SIZE line")
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = found.group(1), found.group(2)
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            opened = re.match(r"\s*LAYER (\S+)\s*;", line)
            if opened:
                layer = opened.group(1)
            box = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if box:
                if layer is None:
                    raise FigureError(f"{path}: RECT of pin {name} before any LAYER")
                shapes.append((layer, tuple(float(value) for value in box.groups())))
            elif re.match(r"\s*(RECT|POLYGON)\b", line):
                raise FigureError(f"{path}: pin {name}: line not understood: {line.strip()}")
        if not shapes or not use or not direction:
            raise FigureError(f"{path}: pin {name} lacks a shape, USE or DIRECTION")
        pins[name] = {"use": use.group(1), "direction": direction.group(1), "shapes": shapes}
    declared = len(re.findall(r"^\s*PIN \S+\s*$", text, re.M))
    if declared != len(pins) or not pins:
        raise FigureError(f"{path}: {declared} PIN lines, {len(pins)} pins read")
    return float(size.group(1)), float(size.group(2)), pins


def pin_places(width, height, pins):
    """(edge, layer, position along the edge, name) of every signal pin."""
    places = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise FigureError(f"pin {name} has {len(pin['shapes'])} shapes, the table takes one")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width),
                                            ("south", y0 == 0), ("north", y1 == height)) if touches]
        if len(edges) != 1:
            raise FigureError(f"pin {name} at {x0} {y0} {x1} {y1} is on {len(edges)} edges")
        along = (x0 + x1) / 2 if edges[0] in ("north", "south") else (y0 + y1) / 2
        places.append((edges[0], layer, round(along, 4), name))
    return places


def runs_of(names):
    """Consecutive bits of one bus, in edge order, as [first, last, count, step]."""
    runs = []
    for name in names:
        bus = BUS.match(name)
        if runs and bus:
            run = runs[-1]
            last = BUS.match(run[1])
            if last and last.group(1) == bus.group(1):
                step = int(bus.group(2)) - int(last.group(2))
                if step in (1, -1) and run[3] in (0, step):
                    run[1], run[2], run[3] = name, run[2] + 1, step
                    continue
        runs.append([name, name, 1, 0])
    return runs


def run_label(first, last, count, _step=0):
    if count == 1:
        return literal(first)
    return literal(f"{BUS.match(first).group(1)}[{BUS.match(first).group(2)}:{BUS.match(last).group(2)}]")


def pitches(positions):
    steps = [round(b - a, 4) for a, b in zip(positions, positions[1:])]
    if not steps:
        return "one pin"
    if min(steps) <= 0:
        raise FigureError("two pins share a place")
    if max(steps) - min(steps) < 0.0005:
        return f"{steps[0]:.3f}"
    return f"{min(steps):.3f} to {max(steps):.3f} (mean {sum(steps) / len(steps):.4f})"


def cluster_of(name, counts):
    """Cluster of a cluster-port bit, by the interface's bit layout."""
    bus = BUS.match(name)
    base, index = bus.group(1), int(bus.group(2))
    lane_width = counts["cl_uop"] // counts["cl_uop_valid"]
    width = {"cl_uop_valid": 4, "cl_uop": 4 * lane_width, "cl_copy_valid": 2, "cl_copy": 22,
             "cl_uop_credit": 3, "cl_copy_credit": 2, "cl_empty": counts["cl_empty"] // CLUSTERS}
    if base not in width:
        raise FigureError(f"{name} is not a cluster port")
    return index // width[base]


def pins_section(args, run, lef):
    width, height, pins = lef
    digest = hashlib.sha256(Path(args.lef).read_bytes()).hexdigest()
    places = pin_places(width, height, pins)
    groups = defaultdict(list)
    for edge, layer, along, name in places:
        groups[(edge, layer)].append((along, name))
    for key in groups:
        groups[key].sort()

    rows = []
    detail = []
    for edge in EDGE_ORDER:
        for layer in sorted({layer for (side, layer) in groups if side == edge}):
            entries = groups[(edge, layer)]
            positions = [along for along, _name in entries]
            runs = runs_of([name for _along, name in entries])
            order = ", ".join(run_label(*entry) for entry in runs) if len(runs) <= 12 \
                else f"{len(runs)} groups, see below"
            rows.append([edge, layer, str(len(entries)), f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                         pitches(positions), order])
            if len(runs) > 12:
                detail.append((edge, layer, entries, runs))
    print(f"Signal pins of {Path(args.lef).name} (run {run}, sha256 {digest}), outline {width:.3f} x {height:.3f} um.")
    print("Pins run west to east on the north and south edges and south to north on the east and west edges;")
    print("a range name[a:b] runs from bit a to bit b in that direction.\n")
    table(f"Pins by edge and layer, run {run}",
          ["edge", "layer", "pins", "first (um)", "last (um)", "pitch (um)", "order"], rows)

    for edge, layer, entries, runs in detail:
        position = {name: along for along, name in entries}
        rows = [[run_label(*entry), str(entry[2]), f"{position[entry[0]]:.3f}", f"{position[entry[1]]:.3f}"]
                for entry in runs]
        table(f"{edge.capitalize()} edge, {layer}, in order, run {run}",
              ["pins", "count", "first (um)", "last (um)"], rows)

    # Cluster blocks on the south edge must not interleave
    counts = defaultdict(int)
    for name in pins:
        bus = BUS.match(name)
        if bus:
            counts[bus.group(1)] += 1
    south = [(along, name) for (edge, _layer), entries in groups.items() if edge == "south"
             for along, name in entries if name.startswith("cl_")]
    south.sort()
    blocks = []
    for along, name in south:
        cluster = cluster_of(name, counts)
        if blocks and blocks[-1][0] == cluster:
            blocks[-1][2] = along
            blocks[-1][3] += 1
        else:
            blocks.append([cluster, along, along, 1])
    if sorted(block[0] for block in blocks) != list(range(CLUSTERS)):
        raise FigureError(f"cluster pins on the south edge fall into {len(blocks)} blocks, not one a cluster")
    table(f"Cluster pin blocks on the south edge, run {run}",
          ["cluster", "pins", "first (um)", "last (um)"],
          [[str(cluster), str(count), f"{first:.3f}", f"{last:.3f}"] for cluster, first, last, count in blocks])

    # Pass-through bit i straight across
    place = {name: (edge, along) for edge, _layer, along, name in places}
    offsets = []
    for name in pins:
        bus = BUS.match(name)
        if bus and bus.group(1) == "pt_in":
            partner = f"pt_out[{bus.group(2)}]"
            if partner not in place:
                raise FigureError(f"{name} has no {partner}")
            offsets.append(abs(place[name][1] - place[partner][1]))
    if not offsets or max(offsets) > 0.0005:
        raise FigureError(f"pt_in[i] and pt_out[i] are up to {max(offsets, default=0):.3f} um apart in x")
    print(f"pt_in[i] straight above pt_out[i] for all {len(offsets)} bits\n")

    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _box in pin["shapes"]})
            xs = sorted(box[0] for _layer, box in pin["shapes"])
            ys = {(box[1], box[3]) for _layer, box in pin["shapes"]}
            strap = {round(box[2] - box[0], 4) for _layer, box in pin["shapes"]}
            supplies.append([literal(name), ", ".join(layers), str(len(pin["shapes"])),
                             ", ".join(f"{value:.3f}" for value in sorted(strap)),
                             f"{xs[0]:.3f} to {xs[-1]:.3f}", "; ".join(f"{a:.3f} to {b:.3f}" for a, b in sorted(ys))])
    table(f"Supply pins, run {run}", ["net", "layer", "straps", "width (um)", "left edges x (um)", "y (um)"],
          supplies)


# OpenROAD sessions on the routed database

def openroad(args, environment, label):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "scripts/integration_figures.tcl"]
    settings = dict(os.environ, FIGURES_DB=args.database, **environment)
    if args.spef:
        settings["FIGURES_SPEF"] = args.spef
    try:
        done = subprocess.run(command, env=settings, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise FigureError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise FigureError(f"openroad session {label} ran over {args.timeout} s")
    if args.logs:
        Path(args.logs).mkdir(parents=True, exist_ok=True)
        (Path(args.logs) / f"{label}.log").write_text(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    if done.returncode != 0 or "FIGURES done" not in lines:
        tail = "\n".join((done.stdout + done.stderr).splitlines()[-15:])
        raise FigureError(f"openroad session {label} failed (exit {done.returncode}):\n{tail}")
    return [line.split()[1:] for line in lines if line.startswith("FIGURE ")]


def sdc_periods():
    periods = []
    for mode, path in (("functional", "constraints/ssu_func.sdc"), ("shift", "constraints/ssu_shift.sdc")):
        found = re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", Path(path).read_text(), re.M)
        if not found:
            raise FigureError(f"{path}: no create_clock")
        periods += [(mode, clock, float(period)) for clock, period in found]
    return periods


def clocks_section(args, run):
    table(f"Clock periods, from the SDC of each mode", ["mode", "clock", "period (ns)", "frequency (MHz)"],
          [[mode, literal(clock), f"{period / 1000:g}", f"{1e6 / period:g}"] for mode, clock, period in sdc_periods()])

    latency_rows = []
    enable_rows = []
    for corner in ("SS", "FF"):
        figures = openroad(args, {"FIGURES_TABLE": "clocks", "FIGURES_CORNER": corner}, f"clocks_{corner}")
        kinds = [figure for figure in figures if figure[0] == "latency"]
        if not any(figure[1] == "core_clk" and figure[3] == "registers" for figure in kinds) \
                or not any(figure[1] == "ring_clk" for figure in kinds):
            raise FigureError(f"session clocks_{corner} gave no latency of both clocks")
        for _kind, clock, _corner, sinks, count, low, mean, high, earliest, latest in kinds:
            latency_rows.append([literal(clock), corner, f"{sinks}, {count}", low, mean, high,
                                 literal(earliest), literal(latest)])
        enables = [figure for figure in figures if figure[0] == "scan_en"]
        if len(enables) != 1:
            raise FigureError(f"session clocks_{corner} gave {len(enables)} scan_en figures")
        _kind, _corner, count, low, high, latest = enables[0]
        enable_rows.append([corner, count, low, high, literal(latest)])
    table(f"Clock insertion delay, port to clock pin, run {run}, routed database with its SPEF, no derate",
          ["clock", "corner", "sinks", "min (ps)", "mean (ps)", "max (ps)", "earliest", "latest"], latency_rows)
    table(f"scan_en from the port to the scan enables, run {run}, no derate",
          ["corner", "pins", "min (ps)", "max (ps)", "latest"], enable_rows)


def scan_section(args, run):
    figures = openroad(args, {"FIGURES_TABLE": "scan"}, "scan")
    rows = []
    macro_paths = None
    for figure in figures:
        if figure[0] == "macro_paths" and len(figure) == 5:
            macro_paths = [int(value) for value in figure[1:]]
            continue
        if figure[0] != "chain" or len(figure) != 9:
            raise FigureError(f"scan session line not understood: {' '.join(figure)}")
        _kind, chain, clock, flops, falling, cells, inversions, head, tail = figure
        polarity = "inverted" if int(inversions) % 2 else "true"
        rows.append([chain, literal(clock), flops, falling, cells, polarity,
                     literal(head.replace("\\", "")), literal(tail.replace("\\", ""))])
    if not rows:
        raise FigureError("scan session traced no chain")
    table(f"Scan chains traced in the routed database, run {run}",
          ["chain", "clock", "flops", "falling-edge", "buffers on links", "at scan_out", "head", "tail"], rows)
    print(f"{sum(int(row[2]) for row in rows)} scan flops in {len(rows)} chains\n")
    if macro_paths is None:
        raise FigureError("scan session gave no macro path count")
    inputs, input_nets, outputs, output_nets = macro_paths
    print(f"Macro pins reached from an input port with no register between: {inputs} "
          f"({input_nets} nets searched); driving an output port with no register between: {outputs} "
          f"({output_nets} nets searched)\n")
    report = read_report(args)
    shift = [item for item in report["checks"]["slack"]["items"] if "/shift/" in item["name"]
             and item["name"].split("/")[0] in ("setup", "hold")]
    table(f"Shift mode in sign-off, run {run}", ["check", "result"],
          [[item["name"], f"{item['status']}: {item['text']}"] for item in shift])


# Sign-off's outputs

def read_report(args):
    path = Path(args.signoff) / "report.json"
    if path in REPORTS:
        return REPORTS[path]
    if not path.exists():
        raise FigureError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    judged = report.get("inputs", {}).get(args.database)
    if judged is None:
        raise FigureError(f"{path} did not judge {args.database}")
    digest = hashlib.sha256()
    with open(args.database, "rb") as database:
        for block in iter(lambda: database.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != judged:
        raise FigureError(f"{args.database} has changed since {path} judged it")
    if report.get("not_run"):
        raise FigureError(f"{path} is a partial run, without {', '.join(report['not_run'])}")
    REPORTS[path] = report
    return report


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    raise FigureError(f"sign-off report has no item {check}/{name}")


def figure(report, name):
    if name not in report["figures"]:
        raise FigureError(f"sign-off report has no figure {name}")
    return report["figures"][name]


def latency_section(report, run):
    rows = [[name, number(figure(report, name), 0)] for name in
            ("bench_groups_per_cycle", "bench_max_port_latency_cycles", "bench_max_recovery_cycles")]
    table(f"Bench figures in sign-off, run {run}", ["figure", "value"], rows)
    rows = [[f"{clock}, {corner}", f"{1000 * figure(report, f'clock_arrival_{clock}_func_{corner}_ns'):.1f}"]
            for clock in ("core_clk", "ring_clk") for corner in ("SS", "TT", "FF")]
    table(f"Mean clock arrival at the registers in sign-off, run {run}, functional mode", ["clock", "ps"], rows)
    skew = [[entry["name"], f"{entry['status']}: {entry['text']}"] for entry in report["checks"]["clocks"]["items"]
            if entry["name"].startswith("port_skew/func/")]
    table(f"Port-register skew in sign-off, run {run}", ["item", "result"], skew)
    ports = [[entry["name"], f"{entry['status']}: {entry['text']}"] for entry in report["checks"]["slack"]["items"]
             if entry["name"].split("/")[0] in ("setup", "hold", "output_setup", "output_hold")
             and "/func/" in entry["name"]]
    table(f"Functional-mode slack in sign-off, run {run}", ["item", "result"], ports)


def power_section(args, run, report, pins):
    text = Path(args.config).read_text()
    block = re.search(r"# bump map begin\n(.*?)# bump map end", text, re.S)
    if not block:
        raise FigureError(f"{args.config}: no bump map block")
    source = re.search(r"# Generated by (\S+) from (\S+);", block.group(1))
    pads = []
    net = None
    for line in block.group(1).splitlines():
        opened = re.match(r"\s*sources\.(\w+)\s*=", line)
        if opened:
            net = opened.group(1)
        box = re.match(r"\s*# pad ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\s*$", line)
        if box:
            pads.append([net, [float(value) for value in box.groups()], set()])
        for layer, x, y in re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', line):
            if not pads or pads[-1][0] != net:
                raise FigureError(f"{args.config}: feed point before its pad")
            pads[-1][2].add((layer, float(x), float(y)))
    if not pads:
        raise FigureError(f"{args.config}: no pads in the bump map")

    # Each feed point must lie on a supply pin of its own net in the LEF
    rows = []
    for net, (x0, y0, x1, y1), points in pads:
        shapes = pins.get(net, {"shapes": []})["shapes"]
        for layer, x, y in points:
            if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for shape_layer, box in shapes):
                raise FigureError(f"feed point {layer} {x} {y} of a {net} pad lies on no {net} pin of the LEF")
        straps = sorted({x for _layer, x, _y in points})
        rows.append([net, f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}", f"{x1 - x0:g} x {y1 - y0:g}",
                     ", ".join(f"{x:.3f}" for x in straps), str(len(points))])
    rows.sort(key=lambda row: (float(row[2]), float(row[1])))
    origin = f"{source.group(1)} from {source.group(2)}" if source else "unnamed generator"
    table(f"Bump pads over the block ({origin}), checked against the LEF of run {run}",
          ["net", "centre x (um)", "centre y (um)", "pad (um)", "M9 strap centres fed (um)", "feed points"], rows)

    grid = []
    for line in Path(args.pdn).read_text().splitlines():
        stripe = re.match(r"add_pdn_stripe -grid (\S+) -layer (\S+)(.*)$", line)
        if stripe:
            options = dict(re.findall(r"-(\w+) ([\d.]+)", stripe.group(3)))
            grid.append([stripe.group(2), options.get("width", ""), options.get("spacing", ""),
                         options.get("pitch", ""), options.get("offset", ""),
                         "rails" if "-followpins" in stripe.group(3) else "straps"])
    if not grid:
        raise FigureError(f"{args.pdn}: no add_pdn_stripe")
    table(f"Power grid, from {args.pdn}", ["layer", "width (um)", "spacing (um)", "pitch (um)", "offset (um)", "kind"],
          grid)

    rows = []
    for rail in ("VDD", "VSS"):
        entry = item(report, "ir", f"drop/{rail}")
        log = Path(args.signoff) / "ir" / f"{rail}.log"
        supply = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text()) if log.exists() else None
        current = re.search(r"Maximum current\s*:\s*(\S+) A", log.read_text()) if log.exists() else None
        if not supply or not current:
            raise FigureError(f"{log}: no supply voltage or current")
        rows.append([rail, f"{entry['status']}: {entry['text']}", f"{float(supply.group(1)):g}",
                     f"{1000 * float(current.group(1)):.2f}"])
    table(f"Static IR drop in sign-off, run {run}", ["rail", "result", "supply (V)", "largest current (mA)"], rows)
    total = item(report, "power", "total")
    rows = [[name, number(figure(report, name), 2)] for name in
            ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw")]
    table(f"Power in sign-off, run {run} ({total['text']})", ["figure", "mW"], rows)


def macros_section(report, run):
    rows = []
    for check in ("slack", "power", "ir", "macros"):
        for note in report["checks"][check].get("notes", []):
            if "fakeram7_64x256" in note or "typical" in note:
                rows.append([check, "note", note])
        for entry in report["checks"][check]["items"]:
            if "u_macro" in entry["text"]:
                rows.append([check, entry["name"], f"{entry['status']}: {entry['text']}"])
    if not rows:
        raise FigureError("sign-off report names no macro figure")
    table(f"Sign-off figures that rest on the macro's typical view, run {run}", ["check", "item", "text"], rows)


def verdicts(args, run):
    rows = []
    for folder in [args.signoff] + ([args.followup] if args.followup else []):
        path = Path(folder) / "report.json"
        report = read_report(args) if folder == args.signoff else json.loads(path.read_text())
        if report.get("inputs", {}).get(args.database) != read_report(args)["inputs"][args.database]:
            raise FigureError(f"{path} judged another database than {args.database}")
        counts = defaultdict(list)
        for name, check in report["checks"].items():
            counts[check["status"]].append(name)
        summary = "; ".join(f"{status} {len(names)}" + (f" ({', '.join(names)})" if status in ("fail", "open") else "")
                            for status, names in sorted(counts.items()))
        rows.append([str(path), report["verdict"], summary])
    table(f"Sign-off verdicts on the database of run {run}", ["report", "verdict", "checks"], rows)


def pending_section(args, run):
    verdicts(args, run)
    rows = []
    for line in Path(args.pending).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.match(r"^(\S+)\s+(.+)$", line)
        if not found:
            raise FigureError(f"{args.pending}: line not understood: {line}")
        rows.append([literal(found.group(1)), found.group(2)])
    table(f"Pending rows of {args.pending}", ["row", "figure and cause"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="name of the run that made the database, such as r13")
    parser.add_argument("--lef", default="build/views/ssu.lef")
    parser.add_argument("--database", default="build/flow/results/asap7/ssu/base/6_final.odb")
    parser.add_argument("--spef", help="parasitics of the database; its .spef twin when not given")
    parser.add_argument("--signoff", default="build/signoff/ssu", help="output folder of sign-off's whole run")
    parser.add_argument("--followup", help="output folder of a later partial sign-off run on the same database")
    parser.add_argument("--config", default="signoff/ssu.toml")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--only", default=",".join(SECTIONS))
    parser.add_argument("--logs", help="folder for the openroad sessions' logs")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each openroad session")
    args = parser.parse_args()

    chosen = [name for name in args.only.split(",") if name]
    unknown = [name for name in chosen if name not in SECTIONS]
    if unknown or not chosen:
        parser.error(f"sections are {', '.join(SECTIONS)}")
    run = args.run

    spef = args.spef or str(Path(args.database).with_suffix(".spef"))
    followup = f" --followup {args.followup}" if args.followup else ""
    print(f"Generated by scripts/integration_figures.py --run {run}{followup} --only {','.join(chosen)}")
    print(f"Database {args.database}, SPEF {spef}, sign-off {args.signoff}\n")
    try:
        lef = read_lef(args.lef) if "pins" in chosen or "power" in chosen else None
        if "pins" in chosen:
            pins_section(args, run, lef)
        if "clocks" in chosen:
            clocks_section(args, run)
        if "scan" in chosen:
            scan_section(args, run)
        if "latency" in chosen:
            latency_section(read_report(args), run)
        if "power" in chosen:
            power_section(args, run, read_report(args), lef[2])
        if "macros" in chosen:
            macros_section(read_report(args), run)
        if "pending" in chosen:
            pending_section(args, run)
    except (FigureError, OSError, KeyError, ValueError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
