#!/usr/bin/env python3
# Reset four-state check in Icarus Verilog

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = "tb/tce_reset_xcheck.sv"
RTL_FOLDERS = {
    "slice": ["rtl/common", "rtl/models", "rtl/slice"],
    "top": ["rtl/common", "rtl/models", "rtl/slice", "rtl/core", "rtl/top"],
}
TIME_LIMIT = 300


def fail(level, message):
    print(f"FAIL reset X-check {level}: {message}")
    sys.exit(1)


def scopes_of(vcd_path):
    # Every clock gate holds its cell as u_cell, every SRAM wrapper its macro as u_macro
    stack = []
    found = {"u_cell": set(), "u_macro": set()}
    with open(vcd_path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
                if words[2] in found:
                    found[words[2]].add(".".join(stack[1:-1]))
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$enddefinitions":
                break
    return found


parser = argparse.ArgumentParser(description="Check that no control state is unknown after reset.")
parser.add_argument("level", choices=["slice", "top"])
parser.add_argument("plusargs", nargs="*", help="bench settings, for example +skip_reset=fab")
parser.add_argument("--must-fail", action="store_true",
                    help="a bad input: pass only when the bench finds unknown control state")
args = parser.parse_intermixed_args()

os.chdir(ROOT)
level = "tce_" + args.level
# Each run has its own folder, so that runs with other settings can go in parallel
run_name = re.sub(r"[^A-Za-z0-9]+", "_", "".join(args.plusargs)).strip("_") or "default"
work = os.path.join("build/xcheck", args.level, run_name)
os.makedirs(work, exist_ok=True)
start = time.time()

# Find the tools and sources
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(level, f"{tool} not found")
sources = [BENCH]
for folder in RTL_FOLDERS[args.level]:
    files = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not files:
        fail(level, f"no sources in {folder}")
    sources += files
sources.append(CELL_MODELS)
for source in sources:
    if not os.path.isfile(source):
        fail(level, f"missing file {source}")

# Compile
# The bench comes first, so that its timescale holds for the RTL. The cell models set their own.
print(f"{level}: compiling {len(sources)} files with Icarus Verilog")
image = os.path.join(work, "bench.vvp")
command = ["iverilog", "-g2012", "-s", "tce_reset_xcheck", "-o", image] + sources
if args.level == "top":
    command.insert(1, "-DXCHECK_TOP")
with open(os.path.join(work, "compile.log"), "w") as log:
    log.write(" ".join(command) + "\n")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(result.stdout)
if result.returncode != 0:
    errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
    for line in errors[:20]:
        print("  " + line)
    fail(level, f"compile failed with {len(errors)} errors, see {work}/compile.log")

# Compare the checked signals with the elaborated design
print(f"{level}: listing the checked signals and the design's clock gates and SRAMs")
vcd = os.path.join(work, "scopes.vcd")
result = subprocess.run(["timeout", str(TIME_LIMIT), "vvp", "-n", image, "+list", f"+scopes={vcd}"],
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(work, "signals.log"), "w") as log:
    log.write(result.stdout)
if result.returncode != 0 or not os.path.isfile(vcd):
    print(result.stdout[-2000:])
    fail(level, "the signal listing did not run")
checked = {line.split()[2] for line in result.stdout.splitlines() if line.startswith("signal ")}
design = scopes_of(vcd)
os.remove(vcd)
missing = []
for gate in sorted(design["u_cell"]):
    if gate + ".enable" not in checked or gate + ".gated_clk" not in checked:
        missing.append(f"clock gate {gate}")
for macro in sorted(design["u_macro"]):
    if not any(macro + "." + port in checked for port in ("enable", "write_enable", "read_enable")):
        missing.append(f"SRAM {macro}")
for name in missing:
    print(f"  not checked: {name}")
if missing:
    fail(level, f"{len(missing)} clock gates or SRAMs of the design are not in the bench's list")
print(f"{level}: {len(checked)} signals, covering all {len(design['u_cell'])} clock gates "
      f"and {len(design['u_macro'])} SRAMs")

# Simulate
print(f"{level}: simulating {' '.join(args.plusargs)}".rstrip())
lines = []
with open(os.path.join(work, "run.log"), "w") as log:
    process = subprocess.Popen(["timeout", str(TIME_LIMIT), "vvp", "-n", image] + args.plusargs,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        lines.append(line.rstrip("\n"))
        print("  " + line.rstrip("\n"), flush=True)
    process.wait()
if process.returncode == 124:
    fail(level, f"simulation timed out after {TIME_LIMIT} s")

# Judge
# RTL assertions that fire in the first cycles after reset count as unknown state too.
assertions = [line for line in lines if line.startswith("ERROR")]
verdict = [line for line in lines if re.match(r"(PASS|FAIL) reset X-check", line)]
seconds = time.time() - start
found_unknown = bool(verdict) and verdict[-1].startswith("FAIL") and process.returncode != 0
passed = process.returncode == 0 and bool(verdict) and verdict[-1].startswith("PASS") and not assertions

if args.must_fail:
    if found_unknown:
        print(f"PASS reset X-check {level} bad input: the check failed as it must ({seconds:.1f} s)")
        sys.exit(0)
    if not verdict:
        fail(level, f"bad input: the bench stopped before its verdict, see {work}/run.log")
    fail(level, "bad input: the check found no unknown state, so it is blind")
if assertions:
    fail(level, f"{len(assertions)} RTL assertions fired after reset")
if not passed:
    fail(level, f"simulation ended with code {process.returncode}, see {work}/run.log")
print(f"PASS reset X-check {level}: {len(checked)} signals are 0 or 1 after reset ({seconds:.1f} s)")
