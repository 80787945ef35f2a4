#!/usr/bin/env python3
"""Build the testbench with the RTL's assertions on and run every bench run of design.json."""
import json
import os
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
design = json.loads((root / "design.json").read_text())
bench = design["bench"]
build = root / "build" / "bench_assert"
build.mkdir(parents=True, exist_ok=True)

# the kit's ICG and reset-synchronizer flops need behavioural models outside signoff
files = [root / "tb/sim/kit_cells.sv"] + [root / name for name in design["files"] + bench["files"]]
include = [f"-I{root / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", bench["top"], "-Mdir", str(build / "obj"), "-o", "bench", *include, *map(str, files)]
result = subprocess.run(command, cwd=root, capture_output=True, text=True)
if result.returncode:
    print(result.stdout[-4000:], result.stderr[-4000:])
    sys.exit("bench build failed")

period = design["clocks"][0]["period_ns"]
failed = []
for plusargs in bench["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    run = subprocess.run([str(build / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"],
                         cwd=root, capture_output=True, text=True, timeout=120)
    # verilator's own report lines start with "- " and follow the bench's last line
    lines = [line for line in (run.stdout + run.stderr).strip().splitlines() if not line.startswith("- ")]
    (build / f"{name}.log").write_text("\n".join(lines) + "\n")
    bad = [line for line in lines if "Assertion failed" in line or "BENCH FAIL" in line or "%Error" in line]
    passed = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not bad
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + ("" if passed else f": {(bad or lines[-1:] or ['no output'])[0]}"))
    if not passed:
        failed.append(name)

if failed:
    sys.exit(f"{len(failed)} of {len(bench['plusargs'])} runs failed with assertions on")
print(f"all {len(bench['plusargs'])} runs passed with assertions on")
