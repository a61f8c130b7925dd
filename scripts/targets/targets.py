#!/usr/bin/env python3
"""Slice targets outside sign-off."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MEASURE = Path(__file__).resolve().with_name("measure.tcl")
SETTINGS = Path(__file__).resolve().with_name("targets.toml")
PARTITIONS = ("slc_bank", "slc_hub")
TOP = "slc_slice"
CORNERS = {"SS": "SS", "FF": "FF"}
CELL_GROUPS = ["AO_{vt}_{p}_nldm_211120.lib.gz", "INVBUF_{vt}_{p}_nldm_220122.lib.gz",
               "OA_{vt}_{p}_nldm_211120.lib.gz", "SIMPLE_{vt}_{p}_nldm_211120.lib.gz",
               "SEQ_{vt}_{p}_nldm_220123.lib"]


class CannotMeasure(Exception):
    pass


class Figures:

    def __init__(self):
        self.lines = []
        self.failed = False
        self.missing = False

    def add(self, name, value, target, verdict):
        if verdict == "FAIL":
            self.failed = True
        if verdict == "MISSING":
            self.missing = True
        line = f"FIGURE {name} {value} {target} {verdict}"
        self.lines.append(line)
        print(line, flush=True)

    def limit(self, name, value, high=None, low=None, digits=2):
        if high is not None and low is not None:
            target, ok = f"{low}..{high}", low <= value <= high
        elif high is not None:
            target, ok = f"<={high}", value <= high
        else:
            target, ok = f">={low}", value >= low
        self.add(name, f"{value:.{digits}f}", target, "PASS" if ok else "FAIL")

    def record(self, name, value, digits=2):
        text = f"{value:.{digits}f}" if isinstance(value, float) else str(value)
        self.add(name, text, "-", "RECORD")

    def lost(self, name, target, reason):
        print(f"targets: {name}: {reason}", flush=True)
        self.add(name, "-", target, "MISSING")


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def run_measure(tag, env, out, threads):
    log = out / f"{tag}.log"
    start = time.time()
    print(f"targets: {tag} started", flush=True)
    try:
        with open(log, "w") as stream:
            process = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                      str(MEASURE)], cwd=ROOT, env=dict(os.environ, MEASURE_THREADS=str(threads),
                                                                        **env),
                                     stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    except FileNotFoundError:
        raise CannotMeasure("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotMeasure(f"{tag} ran over 1800 s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    failures = [line[len("measure: FAIL "):] for line in lines if line.startswith("measure: FAIL")]
    if failures:
        raise CannotMeasure(f"{tag}: {failures[0]} (see {log})")
    errors = [line for line in lines if re.match(r"^\[ERROR", line) or line.startswith("Error")]
    if process.returncode != 0 or errors or "measure: done" not in lines:
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        raise CannotMeasure(f"{tag}: OpenROAD exited with {process.returncode}: {detail} (see {log})")
    print(f"targets: {tag} finished in {time.time() - start:.0f} s", flush=True)
    return [line.split()[1:] for line in lines if line.startswith("measure: ")]


def macro_masters(settings_file):
    match = re.search(r"^set macro_masters \{([^}]*)\}", settings_file.read_text(), re.M)
    if not match:
        raise CannotMeasure(f"{settings_file} sets no macro_masters")
    return match.group(1).split()


def liberty_files(corner, level):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = [platform / f"asap7sc7p5t_{group.format(vt=vt, p=CORNERS[corner])}"
             for vt in ("RVT", "LVT", "SLVT") for group in CELL_GROUPS]
    files += [platform / f"{macro}.lib" for macro in macro_masters(resolve(level["settings"]))]
    files += [resolve(path) for path in level.get("block_liberty", {}).get(corner, [])]
    return files


def cell_figures(name, level, out, threads, start):
    tag = f"{name}_{'start' if start else 'cells'}"
    database = resolve(level["start_database" if start else "database"])
    words = run_measure(tag, {"MEASURE_DATABASE": str(database), "MEASURE_WHAT": "cells"}, out, threads)
    counts = {word[1]: int(word[2]) for word in words if word[0] == "count"}
    areas = [word for word in words if word[0] == "area"]
    if len(areas) != 1 or set(counts) != {"logic", "R", "L", "SL", "other", "taps", "fill", "decap", "macros"}:
        raise CannotMeasure(f"{tag}: cell counts or areas could not be read")
    _, _, cells, _, taps, _, macros, _, core = areas[0]
    cells, taps, macros, core = float(cells), float(taps), float(macros), float(core)
    if core <= 0 or counts["logic"] == 0:
        raise CannotMeasure(f"{tag}: no core or no cells in {database}")

    # The starting utilization counts the netlist's cells and the macros, as the
    # floorplan check does. Later, taps count too, and fill and decap never, as in the
    # flow's reports and sign-off's utilisation.
    utilization = 100.0 * (cells + macros + (0.0 if start else taps)) / core
    print(f"targets: {name} {database.name}: {counts['logic']} cells, {counts['taps']} taps, {counts['macros']} macros,"
          f" {counts['fill']} fill, {counts['decap']} decap; cells {cells:.0f} um2, taps {taps:.0f} um2,"
          f" macros {macros:.0f} um2, core {core:.0f} um2")
    return counts, utilization


def block_figures(figures, name, level, targets, out, threads):
    database = resolve(level["database"])
    words = run_measure(f"{name}_blocks", {"MEASURE_DATABASE": str(database), "MEASURE_WHAT": "blocks",
                                           "MEASURE_BLOCKS": " ".join(level["blocks"])}, out, threads)
    boxes = {word[1]: tuple(float(value) for value in word[3:7]) for word in words if word[0] == "block"}
    if set(boxes) != set(level["blocks"]):
        raise CannotMeasure(f"{name}_blocks: read {len(boxes)} of {len(level['blocks'])} block boxes")
    stack = sorted(boxes, key=lambda block: -boxes[block][1])
    for upper, lower in zip(stack, stack[1:]):
        top_box, bottom_box = boxes[upper], boxes[lower]
        overlap = min(top_box[2], bottom_box[2]) - max(top_box[0], bottom_box[0])
        if overlap <= 0:
            raise CannotMeasure(f"{upper} and {lower} do not face each other")
        gap = top_box[1] - bottom_box[3]
        figures.limit(f"{name}.channel_{upper}_{lower}_um", gap, high=targets["channel_max_um"], low=0.0, digits=3)


def clock_figures(figures, name, level, out, threads):
    for corner in CORNERS:
        liberty = liberty_files(corner, level)
        lost = [str(path) for path in liberty + [resolve(level["database"]), resolve(level["spef"])]
                if not path.is_file()]
        if lost:
            raise CannotMeasure(f"clock at {corner}: missing {', '.join(lost)}")
        words = run_measure(f"{name}_clock_{corner}", {
            "MEASURE_DATABASE": str(resolve(level["database"])), "MEASURE_WHAT": "clock",
            "MEASURE_CORNER": corner, "MEASURE_LIBERTY": " ".join(str(path) for path in liberty),
            "MEASURE_SDC": str(resolve(level["sdc"])), "MEASURE_SPEF": str(resolve(level["spef"])),
            "MEASURE_CLOCKS": " ".join(level["clocks"]), "MEASURE_LISTING": str(out / f"{name}_skew_{corner}.txt")},
            out, threads)
        for clock in level["clocks"]:
            arrival = [word for word in words if word[0] == "arrival" and word[1] == clock and word[2] == corner]
            skew = [word for word in words if word[0] == "skew" and word[1] == clock and word[2] == corner]
            if len(arrival) != 1 or len(skew) != 1:
                raise CannotMeasure(f"clock {clock} at {corner}: arrival or skew line missing")
            values = dict(zip(arrival[0][4::2], arrival[0][5::2]))
            key = f"{name}.clock_{clock}_{corner}"
            figures.record(f"{key}_registers", int(values["registers"]))
            for statistic in ("min", "median", "max"):
                figures.record(f"{key}_arrival_{statistic}_ps", float(values[statistic]))
            figures.record(f"{key}_arrival_spread_ps", float(values["max"]) - float(values["min"]))
            figures.record(f"{key}_{skew[0][3]}_skew_ps", float(skew[0][4]))


def read_ir(log, reference=None):
    """Net, supply and worst drop in % of one rail's sign-off IR report."""
    text = log.read_text(errors="replace")
    section = re.search(r"^#+ IR report #+\n(.*?)^#+$", text, re.M | re.S)
    if not section:
        raise CannotMeasure(f"{log}: no IR report section")
    text = section.group(1)
    fields = {}
    for key, pattern in (("net", r"^Net\s*:\s*(\S+)"), ("supply", r"^Supply voltage\s*:\s*(\S+)\s*V"),
                         ("drop", r"^Worstcase IR drop\s*:\s*(\S+)\s*V"), ("percent", r"^Percentage drop\s*:\s*(\S+)\s*%")):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise CannotMeasure(f"{log}: {len(found)} lines of '{pattern}'")
        fields[key] = found[0]
    try:
        supply, drop, percent = float(fields["supply"]), float(fields["drop"]), float(fields["percent"])
    except ValueError:
        raise CannotMeasure(f"{log}: a figure is not a number")
    # A ground rail reports 0 V, so its drop is taken against the power rail's supply,
    # as the report's own percentage is
    base = supply if supply > 0 else reference
    if base is None or base <= 0 or drop < 0:
        raise CannotMeasure(f"{log}: supply {supply} V, drop {drop} V, no supply to take it against")
    share = 100.0 * drop / base
    # The report rounds its own percentage to two places, and prints the drop with three
    # significant digits (2.99e-02), whose rounding moves the share by up to half a unit
    # of its last digit against the supply: 0.007% at a drop of 30 mV
    mantissa = re.match(r"^-?\d+(?:\.(\d+))?(?:[eE]([-+]?\d+))?$", fields["drop"])
    if not mantissa:
        raise CannotMeasure(f"{log}: drop '{fields['drop']}' is not a decimal figure")
    digits = len(mantissa.group(1) or "")
    exponent = int(mantissa.group(2) or 0)
    drop_rounding = 0.5 * 10.0 ** (exponent - digits)
    tolerance = 0.005 + 100.0 * drop_rounding / base + 1e-9
    if abs(share - percent) > tolerance:
        raise CannotMeasure(f"{log}: drop {drop} V of {base} V is not its {percent}%")
    return fields["net"], supply, share


def ir_figures(figures, settings, targets, names):
    drops = {}
    for name in names:
        level = settings["levels"][name]
        limits = tomllib.loads(resolve(level["limits"]).read_text())
        share = limits.get("limits", {}).get("ir_drop_pct")
        reference = None
        for rail in ("VDD", "VSS"):
            key = f"{name}.ir_drop_{rail}_pct"
            log = resolve(level["signoff"]) / "ir" / f"{rail}.log"
            if not log.is_file():
                figures.lost(key, f"<={share}", f"no IR report {log}")
                continue
            try:
                net, supply, drop = read_ir(log, reference)
                reference = reference or supply
            except CannotMeasure as error:
                figures.lost(key, f"<={share}", str(error))
                continue
            if net != rail:
                figures.lost(key, f"<={share}", f"{log} reports net {net}")
                continue
            drops[(name, rail)] = drop
            if share is None:
                figures.lost(key, "-", f"{level['limits']} gives no ir_drop_pct")
            else:
                figures.limit(key, drop, high=share, digits=3)
    for rail in ("VDD", "VSS"):
        key = f"slice.ir_drop_{rail}_sum_pct"
        parts = [drops.get((name, rail)) for name in PARTITIONS if name in names]
        top = drops.get((TOP, rail))
        if TOP not in names or not parts or None in parts or top is None:
            figures.lost(key, f"<={targets['ir_drop_sum_max_pct']}", "a level's drop is missing")
            continue
        figures.limit(key, max(parts) + top, high=targets["ir_drop_sum_max_pct"], digits=3)


def read_settings(options):
    settings_file = resolve(options.settings)
    print(f"targets: settings {settings_file}")
    try:
        settings = tomllib.loads(settings_file.read_text())
        targets = settings["targets"]
        for key in ("utilization_start_pct", "utilization_tolerance_pct", "channel_max_um", "slvt_max_pct",
                    "ir_drop_sum_max_pct", "unmoved_min_pct"):
            targets[key]
        settings["levels"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CannotMeasure(f"settings {settings_file}: {error}")
    return settings_file, settings, targets


def levels_command(options):
    try:
        settings_file, settings, targets = read_settings(options)
    except CannotMeasure as error:
        print(f"targets: FAIL {error}")
        return 2
    for item in options.set:
        key, _, value = item.partition("=")
        name, _, field = key.partition(".")
        if name not in settings["levels"] or not field or not value:
            print(f"targets: FAIL --set {item} is not LEVEL.KEY=VALUE of a known level")
            return 2
        settings["levels"][name][field] = value
    names = options.levels.replace(",", " ").split()
    out = resolve(options.out)
    out.mkdir(parents=True, exist_ok=True)
    figures = Figures()

    for name in names:
        level = settings["levels"].get(name)
        if level is None:
            print(f"targets: FAIL no level {name} in {settings_file}")
            return 2
        print(f"targets: {name}")

        # Starting utilization of a partition
        if name in PARTITIONS:
            target = targets["utilization_start_pct"][name]
            tolerance = targets["utilization_tolerance_pct"]
            try:
                _, start = cell_figures(name, level, out, options.threads, start=True)
                figures.limit(f"{name}.utilization_start_pct", start, low=target - tolerance,
                              high=target + tolerance, digits=1)
            except CannotMeasure as error:
                figures.lost(f"{name}.utilization_start_pct", f"{target}+-{tolerance}", str(error))

        # Utilization and SLVT share of the level's database
        try:
            counts, utilization = cell_figures(name, level, out, options.threads, start=False)
            if counts["other"]:
                raise CannotMeasure(f"{counts['other']} cells of no known threshold voltage")
            if name in PARTITIONS:
                figures.record(f"{name}.utilization_pct", utilization, digits=1)
            figures.limit(f"{name}.slvt_pct", 100.0 * counts["SL"] / counts["logic"], high=targets["slvt_max_pct"])
        except CannotMeasure as error:
            figures.lost(f"{name}.slvt_pct", f"<={targets['slvt_max_pct']}", str(error))

        # Channels between the blocks
        if "blocks" in level:
            try:
                block_figures(figures, name, level, targets, out, options.threads)
            except CannotMeasure as error:
                figures.lost(f"{name}.channels_um", f"<={targets['channel_max_um']}", str(error))

        # Clock arrival and skew
        try:
            clock_figures(figures, name, level, out, options.threads)
        except CannotMeasure as error:
            figures.lost(f"{name}.clock", "-", str(error))

    # Static IR drop of every level and the sums
    ir_figures(figures, settings, targets, names)
    return finish(figures, out)


def eco_command(options):
    out = resolve(options.out)
    out.mkdir(parents=True, exist_ok=True)
    figures = Figures()
    listings = []
    try:
        _, _, targets = read_settings(options)
        for tag, database in (("before", options.before), ("after", options.after)):
            listing = out / f"eco_{tag}.tsv"
            words = run_measure(f"eco_{tag}", {"MEASURE_DATABASE": str(resolve(database)),
                                               "MEASURE_WHAT": "instances", "MEASURE_LISTING": str(listing)},
                                out, options.threads)
            written = [word for word in words if word[0] == "instances"]
            rows = {}
            for line in listing.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 7:
                    raise CannotMeasure(f"{listing}: unreadable line {line!r}")
                rows[fields[0]] = fields[1:]
            if len(written) != 1 or int(written[0][1]) != len(rows):
                raise CannotMeasure(f"{listing}: {len(rows)} instances, OpenROAD wrote {written}")
            listings.append(rows)
    except CannotMeasure as error:
        print(f"targets: FAIL {error}")
        return 2
    before, after = listings
    print(f"targets: before {options.before}, after {options.after}")

    # Logic cells, fill, decap and taps left out: same name, same place and orientation
    for kind in ("decap", "tap"):
        moved = [name for name, row in before.items() if row[1] == kind and after.get(name, [None] * 6)[2:5] != row[2:5]]
        figures.record(f"eco.{kind}_moved_or_removed", len(moved))
    cells_before = {name for name, row in before.items() if row[1] == "cell"}
    cells_after = {name for name, row in after.items() if row[1] == "cell"}
    kept = cells_before & cells_after
    unmoved = [name for name in kept if before[name][2:5] == after[name][2:5]]
    changed = sorted(name for name in kept if before[name][0] != after[name][0])
    macros_moved = [name for name, row in before.items() if row[1] == "macro"
                    and (name not in after or after[name][2:5] != row[2:5])]
    figures.record("eco.cells_before", len(cells_before))
    figures.record("eco.cells_after", len(cells_after))
    figures.record("eco.cells_removed", len(cells_before - cells_after))
    figures.record("eco.cells_added", len(cells_after - cells_before))
    figures.record("eco.cells_unmoved", len(unmoved))
    if not cells_before:
        figures.lost("eco.unmoved_pct", f">={targets['unmoved_min_pct']}", "no standard cell in the first database")
    else:
        figures.limit("eco.unmoved_pct", 100.0 * len(unmoved) / len(cells_before), low=targets["unmoved_min_pct"])
    figures.limit("eco.macros_moved", len(macros_moved), high=0, digits=0)

    # Instances whose master changed, for the equivalence record
    listing = out / "eco_master_changed.txt"
    listing.write_text("".join(f"{name} {before[name][0]} {after[name][0]}\n" for name in changed))
    figures.record("eco.master_changed", len(changed))
    for name in changed[:10]:
        print(f"targets: master changed {name}: {before[name][0]} -> {after[name][0]}")
    print(f"targets: every changed instance in {listing}")
    return finish(figures, out)


def finish(figures, out):
    (out / "figures.txt").write_text("\n".join(figures.lines) + "\n")
    print(f"targets: figures in {out / 'figures.txt'}")
    if figures.missing:
        print("targets: FAIL a figure is missing or could not be read")
        return 2
    if figures.failed:
        print("targets: FAIL a target is not met")
        return 1
    print("targets: every target met")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Slice targets that sign-off does not measure")
    parser.add_argument("--out", default=os.environ.get("TARGETS_OUT", "build/dev_measure/targets"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("TARGETS_THREADS", "4")))
    commands = parser.add_subparsers(dest="command", required=True)
    levels = commands.add_parser("levels", help="utilization, channels, SLVT, clock and IR drop of each level")
    levels.add_argument("--settings", default=os.environ.get("TARGETS_SETTINGS", str(SETTINGS)))
    levels.add_argument("--levels", default=os.environ.get("TARGETS_LEVELS", "slc_bank slc_hub slc_slice"))
    levels.add_argument("--set", action="append", default=os.environ.get("TARGETS_SET", "").split(),
                        help="LEVEL.KEY=VALUE, in place of a path in the settings")
    eco = commands.add_parser("eco", help="unmoved cells and changed masters between two databases")
    eco.add_argument("before")
    eco.add_argument("after")
    eco.add_argument("--settings", default=os.environ.get("TARGETS_SETTINGS", str(SETTINGS)))
    options = parser.parse_args()
    if options.threads > 4:
        print("targets: FAIL at most 4 threads")
        return 2
    return levels_command(options) if options.command == "levels" else eco_command(options)


if __name__ == "__main__":
    sys.exit(main())
