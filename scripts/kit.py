# Kit files and simulation runs

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
MACRO_LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_128x64.lib")
MACRO_MODEL = os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv")
SIMULATE = os.path.join(ROOT, "tools", "simulate")


def say(text):
    print(text, flush=True)


class CannotRun(Exception):
    pass


# Cell families of each threshold, with the release that the flow reads
FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
THRESHOLDS = ("LVT", "RVT", "SLVT")


def corner_liberty(corner):
    # Liberty of one corner for the three thresholds, and the macro's view
    files = []
    for threshold in THRESHOLDS:
        for family, release in FAMILIES:
            stem = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{release}.lib")
            found = [path for path in (stem, stem + ".gz") if os.path.exists(path)]
            if len(found) != 1:
                raise CannotRun(f"no single Liberty file for {family} {threshold} at {corner} ({stem}[.gz])")
            files.append(found[0])
    if not os.path.exists(MACRO_LIBERTY):
        raise CannotRun(f"macro Liberty {MACRO_LIBERTY} is missing")
    return files + [MACRO_LIBERTY]


def slow_liberty():
    # Slow corner Liberty of the three thresholds the flow uses
    files = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")))
    if len(files) != 15:
        raise FileNotFoundError(f"expected 15 slow corner Liberty files in {PLATFORM}, found {len(files)}")
    return files


def power_up_state(text, value):
    # Give the state of each flop and latch primitive an initial value, so
    # that every register powers up at 0 or at 1. The error-tracking
    # primitives (*_err) stay unknown until their first clock edge.
    def initialize(match):
        block = match.group(0)
        name = match.group(1)
        if name.endswith("_err"):
            return block
        output = re.search(r"\boutput\s+(\w+)\s*;", block).group(1)
        return re.sub(r"(\n\s*)(table\b)", r"\1initial " + output + f" = 1'b{value};" + r"\1\2", block, count=1)
    return re.sub(r"\bprimitive\s+(\w+)\b.*?\bendprimitive\b", initialize, text, flags=re.S)


def cell_models(folder, power_up=None):
    # The kit ships Verilog models for RVT alone. Copy them with the L and SL
    # names, leaving the shared primitives in the RVT copies only, and list
    # the RVT copies first, because a primitive must be defined before use.
    # With power_up 0 or 1, every register starts at that value instead of
    # unknown.
    sources = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(CELL_MODELS, "empty.v"))
    if len(sources) < 6:
        raise FileNotFoundError(f"kit cell models missing in {CELL_MODELS}")
    os.makedirs(folder, exist_ok=True)
    written = []
    for threshold in ("R", "L", "SL"):
        for source in sources:
            text = open(source).read()
            if power_up is not None:
                text = power_up_state(text, power_up)
            shared_free = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            body = text if threshold == "R" else shared_free.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
            path = os.path.join(folder, f"{threshold}_{os.path.basename(source)}")
            with open(path, "w") as handle:
                handle.write(body)
            written.append(path)
    return written


def write_file_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            if not os.path.exists(name):
                raise FileNotFoundError(name)
            handle.write(os.path.abspath(name) + "\n")


def simulate(top, file_list, log, plusargs=(), activity=None, simulator=SIMULATE):
    # Run one simulation through the project's simulator hook. Returns the
    # exit status and the lines that the bench printed.
    command = [simulator, "--top", top, "--files", file_list, "--log", log]
    if activity:
        command += ["--activity", activity]
    command += list(plusargs)
    say("run: " + " ".join(command))
    try:
        status = subprocess.run(command, cwd=ROOT).returncode
    except OSError as error:
        say(f"the simulator could not be started: {error}")
        return 127, []
    lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    return status, lines


def finish(name, failures):
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        say(f"{name} FAIL ({len(failures)} failures)")
        sys.exit(1)
    say(f"{name} PASS")
    sys.exit(0)
