# Equivalence job for eqcheck

import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--wall", type=int, default=3600)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

inputs = os.path.join(arguments.work, "in")
os.makedirs(inputs, exist_ok=True)

# Copy the netlist without the scan outputs, which the reference lacks too
text = open(arguments.netlist).read()
text, ports = re.subn(r"\s*output\s*\[15:0\]\s*scan_out\s*;", "\n  wire [15:0] scan_out;", text, count=1)
header = re.search(r"module\s+komatiite_mrg\s*\((.*?)\);", text, re.S)
port_list = [name.strip() for name in header.group(1).split(",") if name.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(port_list) + text[header.end(1):]
if ports != 1:
    raise SystemExit("eqcheck_job: the netlist declares no scan_out port")
open(os.path.join(inputs, "netlist.v"), "w").write(text)
print("eqcheck_job: netlist copied without scan_out")

# Hints from synthesis
shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

# Job
libraries = ", ".join(f"'{library}'" for library in arguments.lib)
job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'komatiite_mrg'
verilog_design2_top: 'komatiite_mrg'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk', 'tck']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
budget_wall_s: {arguments.wall}
threads: {arguments.threads}
report_json: 'report.json'
"""
open(os.path.join(arguments.work, "job.yaml"), "w").write(job)
print("eqcheck_job: job.yaml written")
