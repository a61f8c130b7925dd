#!/usr/bin/env python3
"""Flat timing of the slice across its levels."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().with_name("flat_timing.tcl")
SLICE_BLOCKS = "u_hub=slc_hub u_bank0=slc_bank u_bank1=slc_bank u_bank2=slc_bank u_bank3=slc_bank"
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
MODES = ("func", "shift")
PROCESSES = {"SS": "SS", "FF": "FF"}
CELL_GROUPS = ["AO_{vt}_{p}_nldm_211120.lib.gz", "INVBUF_{vt}_{p}_nldm_220122.lib.gz",
               "OA_{vt}_{p}_nldm_211120.lib.gz", "SIMPLE_{vt}_{p}_nldm_211120.lib.gz",
               "SEQ_{vt}_{p}_nldm_220123.lib"]
RESULT = re.compile(r"^flat: result (\S+) (\S+) (setup|hold) worst (-?[\d.]+) tns (-?[\d.]+) failing (\d+)$")
KNOWN_WARNINGS = set()


class CannotRun(Exception):
    pass


def pairs(text, what):
    result = []
    for item in text.replace(",", " ").split():
        if "=" not in item:
            raise CannotRun(f"{what} entry '{item}' is not KEY=VALUE")
        key, value = item.split("=", 1)
        result.append((key, value))
    return result


def arguments():
    env = os.environ.get
    parser = argparse.ArgumentParser(description="Flat timing of a top and its hardened blocks in OpenSTA")
    parser.add_argument("--top", default=env("FLAT_TIMING_TOP", "slc_slice"))
    parser.add_argument("--blocks", default=env("FLAT_TIMING_BLOCKS"),
                        help="INSTANCE=MODULE list; default the slice's five blocks, or none for another top")
    parser.add_argument("--signoff-dir", default=env("FLAT_TIMING_SIGNOFF_DIR", "build/signoff"),
                        help="sign-off output folder; LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef")
    parser.add_argument("--netlist", action="append", default=env("FLAT_TIMING_NETLISTS", "").split(),
                        help="LEVEL=FILE, in place of the sign-off netlist")
    parser.add_argument("--spef", action="append", default=env("FLAT_TIMING_SPEFS", "").split(),
                        help="LEVEL=FILE for every corner, or LEVEL:CORNER=FILE, in place of the sign-off SPEF")
    parser.add_argument("--sdc", default=env("FLAT_TIMING_SDC"), help="default constraints/TOP.sdc")
    parser.add_argument("--settings", action="append", default=env("FLAT_TIMING_SETTINGS", "").split(),
                        help="settings.tcl that names macro_masters; default flow/LEVEL/settings.tcl of each level")
    parser.add_argument("--modes", default=env("FLAT_TIMING_MODES", "func shift"),
                        help="func and shift; a list that leaves one out fails at the summary")
    parser.add_argument("--corners", default=env("FLAT_TIMING_CORNERS", "SS FF"),
                        help="SS for setup and hold, FF for hold; a list that leaves one out fails at the summary")
    parser.add_argument("--out", default=env("FLAT_TIMING_OUT", "build/dev_measure/flat_timing"))
    parser.add_argument("--paths", type=int, default=int(env("FLAT_TIMING_PATHS", "5")))
    parser.add_argument("--max-unannotated", type=int, default=int(env("FLAT_TIMING_MAX_UNANNOTATED", "10")))
    parser.add_argument("--jobs", type=int, default=int(env("FLAT_TIMING_JOBS", "2")))
    parser.add_argument("--threads", type=int, default=int(env("FLAT_TIMING_THREADS", "2")))
    parser.add_argument("--timeout", type=int, default=int(env("FLAT_TIMING_TIMEOUT", "1800")),
                        help="seconds for each session")
    parser.add_argument("--allow-warning", action="append", default=[],
                        help="a warning number of OpenSTA that does not fail the run")
    return parser.parse_args()


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def macro_masters(settings_file):
    text = settings_file.read_text()
    match = re.search(r"^set macro_masters \{([^}]*)\}", text, re.M)
    if not match:
        raise CannotRun(f"{settings_file} sets no macro_masters")
    return match.group(1).split()


def liberty_files(corner, macros):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = [platform / f"asap7sc7p5t_{group.format(vt=vt, p=PROCESSES[corner])}"
             for vt in ("RVT", "LVT", "SLVT") for group in CELL_GROUPS]
    files += [platform / f"{macro}.lib" for macro in macros]
    return files


def plan(options):
    top = options.top
    if options.blocks is None:
        options.blocks = SLICE_BLOCKS if top == "slc_slice" else ""
    blocks = pairs(options.blocks, "block")
    levels = [top] + sorted({module for _, module in blocks})
    corners = options.corners.split()
    modes = options.modes.split()
    if len(set(corners)) != len(corners) or len(set(modes)) != len(modes):
        raise CannotRun(f"corners '{options.corners}' or modes '{options.modes}' name one twice")
    for corner in corners:
        if corner not in CHECKS:
            raise CannotRun(f"corner {corner} is not one of {' '.join(CHECKS)}")
    for mode in modes:
        if mode not in MODES:
            raise CannotRun(f"mode {mode} is not one of {' '.join(MODES)}")

    signoff = resolve(options.signoff_dir)
    netlists = {level: signoff / level / "layout/final.v" for level in levels}
    for level, path in pairs(" ".join(options.netlist), "netlist"):
        if level not in netlists:
            raise CannotRun(f"netlist given for {level}, which is neither the top nor a block")
        netlists[level] = resolve(path) if path != "none" else None
    spefs = {(level, corner): signoff / level / f"parasitics/{corner}.spef" for level in levels for corner in corners}
    for key, path in pairs(" ".join(options.spef), "SPEF"):
        level, _, corner = key.partition(":")
        if level not in levels:
            raise CannotRun(f"SPEF given for {level}, which is neither the top nor a block")
        for one in [corner] if corner else corners:
            spefs[(level, one)] = resolve(path) if path != "none" else None

    missing = []
    for level in levels:
        if netlists[level] is None:
            print(f"flat_timing: no netlist read for {level}")
        elif not netlists[level].is_file():
            missing.append(f"netlist of {level}: {netlists[level]}")
    for (level, corner), path in spefs.items():
        if path is None:
            print(f"flat_timing: no SPEF read for {level} at {corner}")
        elif not path.is_file():
            missing.append(f"SPEF of {level} at {corner}: {path}")

    sdc = resolve(options.sdc or f"constraints/{top}.sdc")
    if not sdc.is_file():
        missing.append(f"constraints: {sdc}")
    settings = [resolve(path) for path in options.settings] or \
        [ROOT / "flow" / level / "settings.tcl" for level in levels]
    for path in settings:
        if not path.is_file():
            missing.append(f"settings: {path}")
    if missing:
        raise CannotRun("missing input\n  " + "\n  ".join(missing))
    macros = sorted({macro for path in settings for macro in macro_masters(path)})

    sessions = []
    for corner in corners:
        liberty = liberty_files(corner, macros)
        for path in liberty:
            if not path.is_file():
                raise CannotRun(f"missing Liberty {path}")
        spef_list = []
        if spefs[(top, corner)] is not None:
            spef_list += ["-", str(spefs[(top, corner)])]
        for instance, module in blocks:
            if spefs[(module, corner)] is not None:
                spef_list += [instance, str(spefs[(module, corner)])]
        for mode in modes:
            sessions.append({
                "FLAT_TOP": top,
                "FLAT_CORNER": corner,
                "FLAT_MODE": mode,
                "FLAT_CHECKS": " ".join(CHECKS[corner]),
                "FLAT_LIBERTY": " ".join(str(path) for path in liberty),
                "FLAT_NETLISTS": " ".join(str(netlists[level]) for level in levels if netlists[level]),
                "FLAT_BLOCKS": " ".join(f"{instance} {module}" for instance, module in blocks),
                "FLAT_SPEFS": " ".join(spef_list),
                "FLAT_SDC": str(sdc),
            })
    print(f"flat_timing: top {top}, blocks {options.blocks or 'none'}, macros {' '.join(macros) or 'none'}")
    for level in levels:
        print(f"flat_timing: {level} netlist {netlists[level]}")
        for corner in corners:
            print(f"flat_timing: {level} {corner} SPEF {spefs[(level, corner)]}")
    return sessions


def run_session(session, options, out):
    name = f"{session['FLAT_MODE']}_{session['FLAT_CORNER']}"
    log = out / f"{name}.log"
    env = dict(os.environ, FLAT_PATHS=str(options.paths), FLAT_OUTPUT=str(out / name),
               FLAT_MAX_UNANNOTATED=str(options.max_unannotated), FLAT_THREADS=str(options.threads), **session)
    for stale in out.glob(f"{name}_*.rpt"):
        stale.unlink()
    print(f"flat_timing: {name} started")
    start = time.time()
    try:
        with open(log, "w") as stream:
            process = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT, env=env,
                                     stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except FileNotFoundError:
        raise CannotRun("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name} ran over {options.timeout} s, see {log}")
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()

    problems = [f"{name}: {line[len('flat: FAIL '):]}" for line in lines if line.startswith("flat: FAIL")]
    allowed = KNOWN_WARNINGS | set(options.allow_warning)
    notes = [line for line in lines if re.match(r"^(Warning|Error)", line)
             and not any(re.match(rf"^Warning {number}\b", line) for number in allowed)]
    if notes:
        problems.append(f"{name}: {len(notes)} warnings or errors from sta, first: {notes[0]}")
    if process.returncode != 0 and not problems:
        tail = "\n  ".join(lines[-5:])
        problems.append(f"{name}: sta exited with {process.returncode}\n  {tail}")
    if problems:
        raise CannotRun("\n".join(problems) + f"\n  see {log}")
    if "flat: done" not in lines:
        raise CannotRun(f"{name}: the session did not finish, see {log}")

    # Read one result line and one report for each check of the corner
    expected = session["FLAT_CHECKS"].split()
    found = {}
    for line in lines:
        if not line.startswith("flat: result"):
            continue
        match = RESULT.match(line)
        if match is None:
            raise CannotRun(f"{name}: result line '{line}' could not be read, see {log}")
        mode, corner, check, worst, tns, failing = match.groups()
        if mode != session["FLAT_MODE"] or corner != session["FLAT_CORNER"] or check not in expected \
                or check in found:
            raise CannotRun(f"{name}: unexpected result of {mode} {corner} {check} in {log}")
        found[check] = (worst, tns, failing)
    absent = [check for check in expected if check not in found]
    if absent:
        raise CannotRun(f"{name}: no {' or '.join(absent)} result in {log}")
    unannotated = next((line for line in lines if line.startswith("flat: unannotated")), "")
    results = []
    for check in expected:
        worst, tns, failing = found[check]
        report = out / f"{name}_{check}.rpt"
        if not report.is_file() or report.stat().st_size == 0:
            raise CannotRun(f"{name}: {check} paths report {report} is missing or empty")
        print(f"flat_timing: {name} {check} worst {worst} ps, tns {tns} ps, {failing} failing, {seconds:.0f} s")
        results.append({"mode": session["FLAT_MODE"], "corner": session["FLAT_CORNER"], "check": check,
                        "worst": float(worst), "tns": float(tns), "failing": int(failing), "seconds": seconds,
                        "report": report, "annotation": unannotated})
    return results


def main():
    options = arguments()
    out = resolve(options.out)
    out.mkdir(parents=True, exist_ok=True)
    if options.jobs * options.threads > 4:
        print(f"flat_timing: FAIL {options.jobs} jobs of {options.threads} threads is over 4 threads")
        return 2
    try:
        sessions = plan(options)
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            futures = [pool.submit(run_session, session, options, out) for session in sessions]
            results = []
            errors = []
            for future in futures:
                try:
                    results.extend(future.result())
                except CannotRun as error:
                    errors.append(str(error))
        if errors:
            raise CannotRun("\n".join(errors))
    except CannotRun as error:
        print(f"flat_timing: FAIL {error}")
        return 2

    # Summary, one figure a line, for every check of every mode and corner
    by_key = {(result["mode"], result["corner"], result["check"]): result for result in results}
    lines = []
    missing = []
    for mode in MODES:
        for corner, checks in CHECKS.items():
            for check in checks:
                key = f"flat_{check}_{mode}_{corner}"
                result = by_key.get((mode, corner, check))
                if result is None:
                    missing.append(f"{check} in {mode} at {corner}")
                    lines += [f"FIGURE {key}_worst_ps - >=0 MISSING", f"FIGURE {key}_tns_ps - >=0 MISSING",
                              f"FIGURE {key}_failing_endpoints - 0 MISSING"]
                    continue
                verdict = "PASS" if result["worst"] >= 0 else "FAIL"
                lines.append(f"FIGURE {key}_worst_ps {result['worst']:.2f} >=0 {verdict}")
                lines.append(f"FIGURE {key}_tns_ps {result['tns']:.2f} >=0 {verdict}")
                lines.append(f"FIGURE {key}_failing_endpoints {result['failing']} 0 {verdict}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Status 1 is a negative slack, and 2 a run that could not be made or read, or one
    # whose modes or corners leave a check out
    print(f"flat_timing: worst paths in {out}/MODE_CORNER_CHECK.rpt, summary in {out / 'summary.txt'}")
    negative = any(result["worst"] < 0 for result in results)
    if negative:
        print("flat_timing: negative slack")
    if missing:
        print(f"flat_timing: FAIL not timed: {', '.join(missing)}")
        return 2
    if negative:
        return 1
    print("flat_timing: met in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
