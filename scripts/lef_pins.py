#!/usr/bin/env python3
# LEF pin comparison

import argparse
import os
import re
import sys
import tempfile


def say(text):
    print(text, flush=True)


def read_abstract(path):
    """Outline and pins of the one macro in a LEF file."""
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    macro = {"size": None, "origin": None, "pins": {}}
    pin = None
    layer = None
    for line in lines:
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "SIZE" and pin is None:
            macro["size"] = (words[1], words[3])
        elif words[0] == "ORIGIN" and pin is None:
            macro["origin"] = (words[1], words[2])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in macro["pins"]:
            pin["shapes"].sort()
            pin = None
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise ValueError(f"{path}: a RECT of a pin without a LAYER: {line}")
            pin["shapes"].append((layer, tuple(f"{float(value):.4f}" for value in words[1:5])))
        elif pin is not None and words[0] not in ("PORT", "END", "CLASS", "SHAPE"):
            raise ValueError(f"{path}: unread line in a pin: {line}")
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no outline or no pins")
    return macro


def compare(reference_path, lef_path):
    reference = read_abstract(reference_path)
    built = read_abstract(lef_path)
    differences = []
    if reference["size"] != built["size"]:
        differences.append(f"outline {built['size']} against {reference['size']}")
    if reference["origin"] != built["origin"]:
        differences.append(f"origin {built['origin']} against {reference['origin']}")
    for name in sorted(set(reference["pins"]) - set(built["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(built["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} added")
    for name in sorted(set(reference["pins"]) & set(built["pins"])):
        old = reference["pins"][name]
        new = built["pins"][name]
        for key in ("direction", "use", "shapes"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key} {new[key]} against {old[key]}")
    return len(reference["pins"]), differences


def run(reference_path, lef_path):
    say(f"lef pins: {lef_path} against {reference_path}")
    count, differences = compare(reference_path, lef_path)
    for line in differences[:40]:
        say(f"  {line}")
    if differences:
        say(f"LEF PINS FAIL: {len(differences)} differences over {count} pins")
        return 1
    say(f"LEF PINS PASS: {count} pins, outline and origin equal")
    return 0


def selftest(reference_path, work):
    """Move one pin by a track and rename another in copies; both must fail."""
    os.makedirs(work, exist_ok=True)
    text = open(reference_path).read()
    moved = re.sub(r"(PIN (\S+)\n(?:.*\n)*?\s*RECT )([0-9.]+)", lambda match: match.group(1)
                   + f"{float(match.group(3)) + 0.048:.3f}", text, count=1)
    renamed = text.replace("PIN rgn_tdata", "PIN rgn_data", 1)
    status = 0
    for label, edited in (("a pin moved by one track", moved), ("a pin renamed", renamed)):
        if edited == text:
            say(f"self-test: could not make {label}")
            return 1
        path = os.path.join(work, "edited.lef")
        with open(path, "w") as handle:
            handle.write(edited)
        count, differences = compare(reference_path, path)
        if differences:
            say(f"self-test: {label} fails with {len(differences)} difference(s): {differences[0]}")
        else:
            say(f"self-test: {label} passes, which it must not")
            status = 1
    say("LEF PINS SELFTEST " + ("PASS" if status == 0 else "FAIL"))
    return status


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's outline and pins with a reference")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default=tempfile.gettempdir())
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.reference, args.work)
    if not args.lef:
        parser.error("--lef is needed")
    return run(args.reference, args.lef)


if __name__ == "__main__":
    sys.exit(main())
