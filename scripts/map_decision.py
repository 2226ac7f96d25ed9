#!/usr/bin/env python3
# ============================================================================
# map_decision.py
# Map decision latency of rbc_core in Verilator
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TB_DIR = "tests/mapdecision"
TB_FILES = ["map_decision_port.sv", "map_decision_tb.sv"]


def kit_models(design):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for macro in design["macros"]:
        models.append(f"{kit}/sg13g2_sram/verilog/{macro}.v")
    return models


# The bench drives rbc_core, so the pad ring stays out
def core_sources(design, root="."):
    top = design["top"] + ".v"
    return [os.path.join(root, path) for path in design["files"] if os.path.basename(path) != top]


def clock_parameters(design):
    periods = {clock["port"]: round(clock["period_ns"] * 1000) for clock in design["clocks"]}
    rx_periods = {periods.get(f"{port}_rx_clk") for port in ("host", "m0", "m1", "m2", "m3")}
    if "core_clk" not in periods or "io_clk" not in periods or None in rx_periods or len(rx_periods) != 1:
        raise SystemExit("MAP-DECISION FAIL: design.json lacks a clock of the bench")
    return [f"-GCORE_PERIOD_PS={periods['core_clk']}", f"-GIO_PERIOD_PS={periods['io_clk']}",
            f"-GRX_PERIOD_PS={rx_periods.pop()}"]


def build(name, sources, out_dir, design, timeout):
    os.makedirs(out_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(os.cpu_count() or 4),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "map_decision_tb", "-Mdir", os.path.join(out_dir, "obj"), "-o", "map_decision"]
    command += clock_parameters(design)
    command += [os.path.join(TB_DIR, path) for path in TB_FILES] + sources + kit_models(design)
    log = os.path.join(out_dir, "build.log")
    binary = os.path.join(out_dir, "obj", "map_decision")
    if os.path.exists(binary):
        os.remove(binary)
    start = time.time()
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{name}: Verilator build timed out after {timeout} s, see {log}")
        return None
    if result.returncode != 0 or not os.path.exists(binary):
        print(f"{name}: Verilator could not build the bench, see {log}")
        return None
    print(f"{name}: built in {time.time() - start:.0f} s")
    return binary


def run(name, binary, out_dir, timeout):
    log = os.path.join(out_dir, "run.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([binary], stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{name}: simulation timed out after {timeout} s, see {log}")
        return None, log
    text = open(log).read()
    errors = 0
    for line in text.splitlines():
        if line.startswith("ERROR") or "Assertion failed" in line or "%Error" in line:
            errors += 1
            if errors <= 10:
                print(f"{name}: {line}")
        elif line.startswith(("CATEGORY", "FIGURE", "steps", "map bit", "decision at most", "rebuild ran")):
            print(f"{name}: {line}")
    if errors > 10:
        print(f"{name}: {errors - 10} more errors in {log}")
    verdicts = re.findall(r"^MAP-DECISION (PASS|FAIL)$", text, re.M)
    figures = re.findall(r"^FIGURE map_decision_cycles (\d+)$", text, re.M)
    seconds = time.time() - start
    if result.returncode != 0 and not verdicts:
        print(f"{name}: simulator stopped (exit {result.returncode}) without a verdict, see {log}")
        return None, log
    if len(verdicts) != 1 or len(figures) != 1:
        print(f"{name}: no verdict or figure in the simulation output, see {log}")
        return None, log
    print(f"{name}: {verdicts[0]} in {seconds:.0f} s")
    return verdicts[0] == "PASS" and result.returncode == 0, log


def patched_rtl(design, patch, out_dir):
    copy = os.path.join(out_dir, "src")
    shutil.rmtree(copy, ignore_errors=True)
    for path in design["files"]:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=handle,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(f"{patch}: does not apply to the RTL\n{result.stdout}")
        return None
    return core_sources(design, copy)


def main():
    parser = argparse.ArgumentParser(description="Map decision latency of rbc_core")
    parser.add_argument("--out", default="build/fourstate/mapdecision")
    parser.add_argument("--case", help="patch of the RTL, which must make the check fail")
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            print(f"MAP-DECISION FAIL: {tool} not found")
            return 1
    if "PDK_ROOT" not in os.environ:
        print("MAP-DECISION FAIL: PDK_ROOT is not set")
        return 1
    design = json.load(open("design.json"))

    # A case runs the patched RTL, and must fail with its stated text.
    if args.case:
        name = os.path.splitext(os.path.basename(args.case))[0]
        out_dir = os.path.join(args.out, "cases", name)
        expect = re.search(r"^# expect: (.+)$", open(args.case).read(), re.M)
        sources = patched_rtl(design, args.case, out_dir)
        if expect is None or sources is None:
            print(f"{name}: case without an expect line or patch that does not apply")
            return 1
        binary = build(name, sources, out_dir, design, args.build_timeout)
        if binary is None:
            return 1
        passed, log = run(name, binary, out_dir, args.timeout)
        if passed is None:
            return 1
        if passed:
            print(f"{name}: the check passed a spoiled design")
            return 1
        if not re.search(expect.group(1), open(log).read()):
            print(f"{name}: the check failed without '{expect.group(1)}'")
            return 1
        print(f"{name}: failed as expected")
        return 0

    out_dir = os.path.join(args.out, "rtl")
    binary = build("rtl", core_sources(design), out_dir, design, args.build_timeout)
    passed = None
    if binary is not None:
        passed, log = run("rtl", binary, out_dir, args.timeout)
    if passed:
        print("MAP-DECISION PASS")
        return 0
    print("MAP-DECISION FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
