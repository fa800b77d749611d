"""Registers whose next state differs between the frozen and the changed netlist, by eqcheck.

python3 tools/eco_compare.py FROZEN_DIR CHANGED_DIR WORK_DIR REGISTERS.txt
"""

import glob
import json
import os
import shutil
import subprocess
import sys

frozen, changed, work, output = sys.argv[1:5]

# The checker refuses links in a path and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below.
work = os.path.realpath(work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "in"))
shutil.copy(os.path.join(frozen, "synth.v"), os.path.join(work, "in", "frozen.v"))
shutil.copy(os.path.join(changed, "synth.v"), os.path.join(work, "in", "changed.v"))
shutil.copytree(os.path.join(frozen, "stages"), os.path.join(work, "in", "stages_frozen"))
shutil.copytree(os.path.join(changed, "stages"), os.path.join(work, "in", "stages_changed"))

# Job file
# Every SS library is listed with the level's macros, as for the
# equivalence with the RTL, and registers are paired by name.
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
with open(os.path.join(changed, "libraries.txt")) as channel:
    libraries += [line.strip() for line in channel if line.strip() and "asap7sc7p5t_" not in line]
job = [
    "input_paths: ['in/frozen.v', 'in/changed.v']",
    "verilog_design1_top: 'strip_unit'",
    "verilog_design2_top: 'strip_unit'",
    "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
    "mode: strict",
    "registers: paired",
    "clock: [clk]",
    "hints: ['in/stages_frozen', 'in/stages_changed']",
    "max_reported_differences: 100000",
    "budget_wall_s: 1800",
    "threads: 4",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
with open(os.path.join(work, "job.yaml"), "w") as channel:
    channel.write("\n".join(job) + "\n")

# Exit 1, a difference, is the verdict we expect. Every point that differs
# must be a register's data input, and the list must be whole.
with open(os.path.join(work, "eqcheck.out"), "w") as log:
    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
if status == 0:
    sys.exit("eco compare: the netlists are equivalent, so the change reaches no register")
if status != 1:
    sys.exit(f"eco compare: eqcheck ended with {status}; see {work}/eqcheck.out")

with open(os.path.join(work, "report.json")) as channel:
    report = json.load(channel)
comparison = report["comparison"]
if comparison.get("differences_truncated"):
    sys.exit("eco compare: the list of differences is cut short")
registers = []
for difference in comparison["differences"]:
    point = difference["candidate"]
    if not point.endswith(":data") or point != difference["golden"]:
        sys.exit(f"eco compare: {point} is no register's data input")
    registers.append(point[: -len(":data")])
if len(registers) != comparison["differences_found"]:
    sys.exit("eco compare: the report lists fewer differences than it found")

with open(output, "w") as channel:
    channel.write(f"# Registers whose next state differs, from eqcheck in {work}\n")
    channel.write("".join(f"{register}\n" for register in sorted(registers)))
print(f"eco compare: {comparison['compare_points_compared']} points compared, "
      f"{len(registers)} register(s) differ: {', '.join(sorted(registers))}")
