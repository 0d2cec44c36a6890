#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "bench_depths"
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    LIBS / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    LIBS / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
INSTANCE = "dornie_tmx dut ("
DEPTHS = (1, 2, 3)
RUNS = {"+test=workload": "triggers_per_kcycle", "+test=depth_pattern": "pattern_triggers_per_kcycle"}
GOAL = 2000


def sources(design_file):
    design = json.loads(design_file.read_text())
    rtl = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"] if ROOT / name not in rtl]
    period = design["clocks"][0]["period_ns"]
    return rtl, bench, period


# The bench may not override parameters, so each depth gets a copy of it with the parameter set.
def bench_copy(bench, depth, folder):
    top = next(path for path in bench if INSTANCE in path.read_text())
    text = top.read_text()
    if text.count(INSTANCE) != 1:
        sys.exit(f"{top}: expected one '{INSTANCE}'")
    copy = folder / top.name
    copy.write_text(text.replace(INSTANCE, f"dornie_tmx #(.STAGE_DEPTH({depth})) dut ("))
    return [copy if path == top else path for path in bench]


def build(rtl, bench, folder):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "-j", "4", "--MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", "dornie_tmx_tb", "--Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, MODELS), *map(str, rtl), *map(str, bench)]
    log = folder / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"build failed, see {log}")
    return folder / "obj" / "bench"


def run(program, plusarg, period, log):
    done = subprocess.run([str(program), plusarg, f"+period_ns={period:g}"], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)
    log.write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", done.stdout, re.M))
    passed = done.returncode == 0 and lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in done.stdout
    return passed, figures


def main():
    rtl, bench, period = sources(Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "design.json")
    failures = 0
    print("depth  run                  figure                        value  verdict")
    for depth in DEPTHS:
        folder = BUILD / f"depth_{depth}"
        folder.mkdir(parents=True, exist_ok=True)
        program = build(rtl, bench_copy(bench, depth, folder), folder)
        for plusarg, figure in RUNS.items():
            passed, figures = run(program, plusarg, period, folder / f"{plusarg[1:].replace('=', '_')}.log")
            value = float(figures.get(figure, "nan"))
            verdict = "pass" if passed and value >= GOAL else "FAIL"
            failures += verdict == "FAIL"
            print(f"{depth:<6} {plusarg:<20} {figure:<28} {value:>6g}  {verdict}")
    if failures:
        sys.exit(f"{failures} runs failed; logs in {BUILD}")


if __name__ == "__main__":
    main()
