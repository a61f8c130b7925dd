#!/usr/bin/env python3
# Pins and outline of two abstracts

import argparse
import re
import sys


def read_macro(path, name):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macro = None
    pin = None
    blocks = {"outline": [], "obstructions": []}
    pins = {}
    section = None
    for line in lines:
        if not line or line.startswith("#"):
            continue
        if macro is None:
            found = re.match(r"MACRO\s+(\S+)", line)
            if found and found.group(1) == name:
                macro = name
            continue
        if pin is not None:
            if line == f"END {pin}":
                pin = None
            else:
                pins[pin].append(" ".join(line.split()))
            continue
        if section == "obstructions":
            if line == "END":
                section = None
            else:
                blocks["obstructions"].append(" ".join(line.split()))
            continue
        found = re.match(r"PIN\s+(\S+)", line)
        if found:
            pin = found.group(1)
            if pin in pins:
                raise ValueError(f"{path}: pin {pin} given twice")
            pins[pin] = []
            continue
        if line == "OBS":
            section = "obstructions"
            continue
        if line == f"END {name}":
            return blocks, pins
        blocks["outline"].append(" ".join(line.split()))
    raise ValueError(f"{path}: no complete MACRO {name}")


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of two LEF abstracts")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", required=True, help="the signed-off abstract")
    parser.add_argument("--abstract", required=True, help="the abstract to check")
    args = parser.parse_args()
    try:
        reference_blocks, reference_pins = read_macro(args.reference, args.macro)
        blocks, pins = read_macro(args.abstract, args.macro)
    except (OSError, ValueError) as error:
        print(f"lef_compare: FAIL: {error}")
        return 1
    findings = []
    for key in ("outline", "obstructions"):
        if blocks[key] != reference_blocks[key]:
            findings.append(f"{key} differs: {blocks[key][:4]} against {reference_blocks[key][:4]}")
    for name in sorted(set(reference_pins) - set(pins)):
        findings.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        findings.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            findings.append(f"pin {name} differs: {' '.join(pins[name])}")
    print(f"lef_compare: {len(reference_pins)} pins in {args.reference}, {len(pins)} in {args.abstract}")
    for finding in findings[:20]:
        print(f"lef_compare: {finding}")
    if findings:
        print(f"lef_compare: FAIL: {len(findings)} differences in pins and outline")
        return 1
    print("lef_compare: PASS: pins, outline and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
