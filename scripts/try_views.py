#!/usr/bin/env python3
"""Times ssu from its hand-off views and compares the worst port slacks with
sign-off's timing run on the same database.

Usage: try_views.py VIEWS SIGNOFF WORK [--corners SS FF] [--tolerance PS]
"""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Bounded by set_max_delay -ignore_clock_latency, which a Liberty model cannot carry
RESETS = ("rst_core_n", "rst_ring_n")


def fail(message):
    print(f"TRY views_against_signoff error FAIL ({message})")
    sys.exit(1)


def worst(found, clock, kind, port, slack):
    if port.split("[")[0] in RESETS:
        return
    key = (clock, kind)
    if key not in found or slack < found[key][0]:
        found[key] = (slack, port)


def time_views(views, work, corner):
    """Worst slack per clock and check at the block's ports in the wrapper of scripts/try_views.tcl."""
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    files = {"TRY_LEF": views / "ssu.lef", "TRY_SDC": views / "ssu_func.sdc",
             "TRY_LIB": views / f"ssu_{corner.lower()}.lib", "TRY_LIB_EARLY": views / f"ssu_{corner.lower()}_early.lib"}
    for path in files.values():
        if not path.is_file():
            fail(f"{path} is missing")
    env = dict(os.environ, TRY_CORNER=corner, TRY_WORK=str(folder), **{key: str(path) for key, path in files.items()})
    log = folder / "try_views.log"
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "scripts/try_views.tcl"],
                              env=env, stdout=stream, stderr=subprocess.STDOUT)
    table = folder / "ports.tsv"
    if done.returncode or not table.is_file():
        fail(f"try_views.tcl exited {done.returncode} at {corner}; see {log}")
    found = {}
    for line in table.read_text().splitlines():
        row = line.split("\t")
        if len(row) != 5:
            fail(f"unread line in {table}: {line}")
        worst(found, row[1], row[2], row[3], float(row[4]))
    return files["TRY_LIB"], found


def signoff_ports(signoff, corner):
    """Worst slack per clock and check of the paths from input ports and to output ports, from sign-off's table."""
    table = signoff / "timing" / "func" / corner / "sta.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    rows = [line.split("\t") for line in table.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        fail(f"{table} did not finish")
    clocks = {}
    for row in rows:
        if row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
            clock = next(word.split(":", 1)[1] for word in row if word.startswith("clocks:"))
            clocks[row[-1].split(":", 1)[1]] = clock
    found = {}
    for row in rows:
        if row[0] != "slack":
            continue
        if len(row) != 7:
            fail(f"unread slack line in {table}: {row}")
        _, side, role, at_port, slack, end, start = row
        if at_port == "1":
            port, kind = end, "output_setup" if role == "output setup" else "output_hold"
        elif start in clocks:
            port, kind = start, "input_setup" if side == "max" else "input_hold"
        else:
            continue
        worst(found, clocks[port], kind, port, float(slack) * 1000)
    if not clocks or not found:
        fail(f"{table} holds no port delays or port paths")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()

    if not (args.signoff / "report.json").is_file():
        fail(f"{args.signoff}/report.json is missing")
    report = json.loads((args.signoff / "report.json").read_text())
    signed = [(path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith("6_final.odb")]
    if len(signed) != 1:
        fail(f"{args.signoff}/report.json names no routed database")
    signed_path, signed_digest = signed[0]
    items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}

    rows = []
    for corner in args.corners:
        lib, views = time_views(args.views, args.work, corner)
        header = re.search(r"from (\S+) \(([0-9a-f]{12})\)", lib.read_text()[:2000])
        if not header:
            fail(f"{lib} names no database in its header")
        database, digest = header.groups()
        if not signed_digest.startswith(digest) or not signed_path.endswith(database.split("build/", 1)[-1]):
            fail(f"{lib.name} is of {database} ({digest}), sign-off ran on {signed_path} ({signed_digest[:12]})")
        signoff = signoff_ports(args.signoff, corner)

        # The table must give the output figures that sign-off states
        for check in ("output_setup", "output_hold"):
            item = items.get(f"{check}/func/{corner}")
            table = min((value for (clock, kind), (value, port) in signoff.items() if kind == check), default=None)
            stated = float(item["text"].split()[0]) * 1000 if item else None
            if stated is None or table is None or abs(stated - table) > 0.5:
                fail(f"sign-off states {stated} ps for {check}/func/{corner}, its table {table} ps")

        for key in sorted(set(views) | set(signoff)):
            view, signed_off = views.get(key), signoff.get(key)
            difference = view[0] - signed_off[0] if view and signed_off else None
            verdict = "PASS" if difference is not None and abs(difference) <= args.tolerance else "FAIL"
            rows.append((corner, *key, view, signed_off, difference, verdict))
    if not rows:
        fail("nothing compared")

    def number(value, width):
        return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"

    lines = [f"{'corner':6} {'clock':9} {'check':13} {'views (ps)':>10} {'sign-off (ps)':>13} {'diff':>7}  ports (views / sign-off)"]
    for corner, clock, kind, view, signed_off, difference, verdict in rows:
        lines.append(f"{corner:6} {clock:9} {kind:13} {number(view and view[0], 10)} {number(signed_off and signed_off[0], 13)} "
                     f"{number(difference, 7)}  {view[1] if view else '-'} / {signed_off[1] if signed_off else '-'}  {verdict}")
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "compare.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    misses = sum(row[-1] == "FAIL" for row in rows)
    print(f"TRY views_against_signoff {len(rows) - misses} of {len(rows)} {'FAIL' if misses else 'PASS'} "
          f"(within {args.tolerance:g} ps)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
