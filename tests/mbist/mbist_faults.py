#!/usr/bin/env python3
# ============================================================================
# mbist_faults.py
# MBIST against planted SRAM faults, in Verilator
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT_SRAM = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
KIT_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
OWN_MODELS = "tb/rbc_sram_models.sv"
FAULT_PACKAGE = "tb/rbc_fault.sv"
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]

# Every macro and port, each with a stuck-at bit and a coupling fault
FAULT_CASES = 2 * (9 + 6)


def kit_path(name):
    return os.path.join(os.environ["PDK_ROOT"], KIT_SRAM, name)


# Cells and pads that the RTL instantiates
def kit_cells(root):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(root, "tests", "mbist", "pad_cells.v")]


def verilate(name, top, sources, out_dir, jobs, timeout, defines=()):
    os.makedirs(out_dir, exist_ok=True)
    binary = os.path.join(out_dir, "obj", "sim")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs), *WARNINGS,
               "-DFUNCTIONAL", *defines, "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "-Mdir", os.path.join(out_dir, "obj"), "-o", "sim", *sources]
    log = os.path.join(out_dir, "build.log")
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
        print(f"{name}: Verilator could not build, see {log}")
        return None
    print(f"{name}: built in {time.time() - start:.0f} s")
    return binary


def simulate(name, binary, args, out_dir, timeout):
    log = os.path.join(out_dir, "run.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([binary, *args], stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{name}: simulation timed out after {timeout} s, see {log}")
        return None, ""
    text = open(log).read()
    for line in text.splitlines():
        if "check failed" in line or "%Error" in line:
            print(f"{name}: {line}")
    print(f"{name}: ran in {time.time() - start:.0f} s, exit {result.returncode}")
    return result.returncode, text


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def check_models(root, out_dir, args):
    sources = [os.path.join(root, FAULT_PACKAGE), os.path.join(root, "tests/mbist/sram_model_tb.sv"),
               os.path.join(root, OWN_MODELS)] + [kit_path(name) for name in KIT_CORES]
    binary = verilate("models", "sram_model_tb", sources, os.path.join(out_dir, "models"), args.jobs,
                      args.build_timeout)
    if binary is None:
        return False
    code, text = simulate("models", binary, [], os.path.join(out_dir, "models"), args.timeout)
    summary = re.search(r"^\d+ output samples compared.*$", text, re.M)
    if summary:
        print(f"models: {summary.group(0)}")
    return code == 0 and re.search(r"^SRAM MODELS PASS$", text, re.M) is not None


def chip_sources(root, design):
    return [os.path.join(root, path) for path in design["files"]] + kit_cells(root)


def bench_sources(root, design):
    return [os.path.join(root, path) for path in design["bench"]["files"]]


def table_rows(text, tag):
    return [[field.strip() for field in line.split("|")[1:]] for line in text.splitlines()
            if line.startswith(tag + " |")]


def check_own_faults(root, design, out_dir, args):
    sources = [os.path.join(root, FAULT_PACKAGE), os.path.join(root, OWN_MODELS)]
    sources += chip_sources(root, design) + [path for path in bench_sources(root, design)
                                             if not path.endswith(FAULT_PACKAGE)]
    binary = verilate("faults", "rbc_tb", sources, os.path.join(out_dir, "faults"), args.jobs,
                      args.build_timeout)
    if binary is None:
        return False
    code, text = simulate("faults", binary, ["+test=mbist_each", "+period_ns=7.299"],
                          os.path.join(out_dir, "faults"), args.timeout)
    rows = table_rows(text, "MBIST_CASE")
    print("faults: macro      | port | fault                                            | detected | MBIST_RESULT")
    for row in rows:
        print(f"faults: {row[0]:<10} | {row[1]:<4} | {row[2]:<48} | {row[3]:<8} | {row[4]}")
    faulty = [row for row in rows if row[0] != "none"]
    missed = [row for row in faulty if row[3] != "yes"]
    if len(faulty) != FAULT_CASES or len(rows) != FAULT_CASES + 1:
        print(f"faults: {len(faulty)} fault cases and {len(rows) - len(faulty)} clean passes reported, "
              f"expected {FAULT_CASES} and 1")
        return False
    if missed:
        print(f"faults: {len(missed)} of {FAULT_CASES} faults not reported for their macro")
    return code == 0 and not missed and re.search(r"^BENCH PASS$", text, re.M) is not None


def check_kit_faults(root, design, out_dir, args):
    sources = chip_sources(root, design) + bench_sources(root, design)
    sources += [os.path.join(root, "tests/mbist/kit_fault_top.sv")]
    sources += [kit_path(name) for name in KIT_CORES] + [kit_path(f"{macro}.v") for macro in design["macros"]]
    binary = verilate("kit", "kit_fault_top", sources, os.path.join(out_dir, "kit"), args.jobs,
                      args.build_timeout)
    if binary is None:
        return False
    code, text = simulate("kit", binary, ["+test=mbist_kit", "+period_ns=7.299"], os.path.join(out_dir, "kit"),
                          args.timeout)
    rows = table_rows(text, "MBIST_KIT")
    for row in rows:
        print(f"kit: {row[0]:<10} | {row[1]:<48} | {row[2]:<3} | {row[3]}")
    if len(rows) != 10:
        print(f"kit: {len(rows)} passes reported, expected 10")
        return False
    return code == 0 and all(row[2] in ("yes", "-") for row in rows) and \
        re.search(r"^BENCH PASS$", text, re.M) is not None


def run_all(root, design, out_dir, args):
    passed = check_models(root, out_dir, args)
    passed = check_own_faults(root, design, out_dir, args) and passed
    passed = check_kit_faults(root, design, out_dir, args) and passed
    return passed


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def patched_copy(design, patch, out_dir):
    copy = os.path.join(out_dir, "src")
    shutil.rmtree(copy, ignore_errors=True)
    paths = design["files"] + design["bench"]["files"] + [OWN_MODELS, "tests/mbist/sram_model_tb.sv",
                                                          "tests/mbist/kit_fault_top.sv", "tests/mbist/pad_cells.v"]
    for path in dict.fromkeys(paths):
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=handle, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(f"{patch}: does not apply\n{result.stdout}")
        return None
    return copy


def main():
    parser = argparse.ArgumentParser(description="MBIST against planted SRAM faults")
    parser.add_argument("--out", default="build/mbist")
    parser.add_argument("--case", help="patch of the RTL or the models, which must make the check fail")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            print(f"MBIST-FAULTS FAIL: {tool} not found")
            return 1
    if "PDK_ROOT" not in os.environ:
        print("MBIST-FAULTS FAIL: PDK_ROOT is not set")
        return 1
    design = json.load(open("design.json"))

    # A case runs on a patched copy, and must fail with its stated text.
    if args.case:
        name = os.path.splitext(os.path.basename(args.case))[0]
        out_dir = os.path.join(args.out, "cases", name)
        expect = re.search(r"^# expect: (.+)$", open(args.case).read(), re.M)
        copy = patched_copy(design, args.case, out_dir)
        if expect is None or copy is None:
            print(f"{name}: case without an expect line, or a patch that does not apply")
            return 1
        if run_all(copy, design, out_dir, args):
            print(f"{name}: the check passed a spoiled copy")
            return 1
        logs = "".join(open(os.path.join(folder, "run.log")).read()
                       for folder in (os.path.join(out_dir, step) for step in ("models", "faults", "kit"))
                       if os.path.exists(os.path.join(folder, "run.log")))
        if not re.search(expect.group(1), logs):
            print(f"{name}: the check failed without '{expect.group(1)}'")
            return 1
        print(f"{name}: failed as expected")
        return 0

    if run_all(".", design, args.out, args):
        print("MBIST-FAULTS PASS")
        return 0
    print("MBIST-FAULTS FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
