#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Four-state reset simulation of rbc_chip in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TB_DIR = "tests/fourstate"
PORTS = ["host", "m0", "m1", "m2", "m3"]

# ----------------------------------------------------------------------------
# Control outputs
# ----------------------------------------------------------------------------

# Every output and pad enable of the Pennant-RBC Interface Specification,
# section 1, that is not pure data. Each entry is a name, a Verilog
# expression in four_state_tb, the rule it must meet and, for a pin, the
# enable of its pad:
#   known     0 or 1 in every sample
#   enable    a pad drive enable, 0 in reset and never X or Z
#   frame     the pin is 0 or 1 wherever its pad drives it
#   scan_out  noted if unknown in test mode, where the m2 data pads carry
#             scan_out, but not judged
# The host port never drives first, so its enables stay 0 in an idle run.
# In test mode the m0 data pads only receive and the m2 data pads always
# drive. The scan outputs are data of the chains, which a tester compares
# only after a shift, so a chain ending on a flop without reset may show X
# before that.
def control_outputs():
    controls = [("alert", "alert", "known", None)]
    for port in PORTS:
        controls.append((f"{port}_tx_clk", f"{port}_tx_clk", "known", None))
    for port in PORTS:
        enable = f"dut.u_pad_{port}_frame.c2p_en"
        controls.append((f"{port}_frame enable", enable, "enable", None))
        controls.append((f"{port}_frame", f"{port}_frame", "frame", enable))
    for port in PORTS:
        for bit in range(8):
            controls.append((f"{port}_data[{bit}] enable", f"dut.u_pad_{port}_data{bit}.c2p_en", "enable", None))
    for bit in range(8):
        controls.append((f"scan_out[{bit}] (m2_data[{bit}])", f"m2_data[{bit}]", "scan_out", None))
    return controls


def check_line(index, name, expression, rule, enable):
    if rule == "known":
        return f'check_known({index}, "{name}", {expression});'
    if rule == "frame":
        return f'check_driven({index}, "{name}", {enable}, {expression});'
    if rule == "scan_out":
        return f'if (test_mode) note_known({index}, "{name}", {expression});'
    port = name.split("_")[0]
    data = "_data[" in name
    if port == "host":
        return f'check_value({index}, "{name}", {expression}, 1\'b0);'
    if port == "m0" and data:
        return (f'if (test_mode | in_reset) check_value({index}, "{name}", {expression}, 1\'b0); '
                f'else check_known({index}, "{name}", {expression});')
    if port == "m2" and data:
        return (f'if (test_mode) check_value({index}, "{name}", {expression}, 1\'b1); '
                f'else if (in_reset) check_value({index}, "{name}", {expression}, 1\'b0); '
                f'else check_known({index}, "{name}", {expression});')
    return (f'if (in_reset) check_value({index}, "{name}", {expression}, 1\'b0); '
            f'else check_known({index}, "{name}", {expression});')


def write_controls(path):
    controls = control_outputs()
    if len(controls) > 128:
        raise SystemExit("FOUR-STATE FAIL: more control outputs than four_state_tb has room for")
    lines = [
        "// ============================================================================",
        "// four_state_controls.vh",
        "// Control output checks, written by scripts/four_state.py",
        "// ============================================================================",
        "",
        f"localparam CONTROL_COUNT = {len(controls)};",
        "",
        "task check_controls;",
        "  begin",
    ]
    for index, control in enumerate(controls):
        lines.append("    " + check_line(index, *control))
    lines += ["  end", "endtask", ""]

    # A member port that never took its token leaves its drive values unchecked.
    lines += ["task check_coverage;", "  begin"]
    for index, (name, expression, rule, enable) in enumerate(controls):
        if rule == "enable" and name.endswith("_frame enable") and not name.startswith("host"):
            lines.append(f"    if (!seen_high[{index}]) begin")
            lines.append(f'      $display("COVER {name} never went high");')
            lines.append("      missing = missing + 1;")
            lines.append("    end")
    lines += ["  end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(controls)

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

def kit_models(design):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for macro in design["macros"]:
        models.append(f"{kit}/sg13g2_sram/verilog/{macro}.v")
    return models

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def clock_parameters(design):
    names = {
        "core_clk": "CORE_PERIOD_PS",
        "io_clk": "IO_PERIOD_PS",
        "host_rx_clk": "HOST_RX_PERIOD_PS",
        "m0_rx_clk": "M0_RX_PERIOD_PS",
        "m1_rx_clk": "M1_RX_PERIOD_PS",
        "m2_rx_clk": "M2_RX_PERIOD_PS",
        "m3_rx_clk": "M3_RX_PERIOD_PS",
    }
    parameters = []
    for clock in design["clocks"]:
        parameter = names.pop(clock["port"], None)
        if parameter is None:
            raise SystemExit(f"FOUR-STATE FAIL: clock {clock['port']} of design.json has no tb parameter")
        parameters.append(f"-Pfour_state_tb.{parameter}={round(clock['period_ns'] * 1000)}")
    if names:
        raise SystemExit(f"FOUR-STATE FAIL: design.json lacks clocks {', '.join(sorted(names))}")
    return parameters


def compile_bench(name, sources, out_dir, design, idle_cycles):
    os.makedirs(out_dir, exist_ok=True)
    count = write_controls(os.path.join(out_dir, "four_state_controls.vh"))
    image = os.path.join(out_dir, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", "-I", out_dir,
               f"-Pfour_state_tb.IDLE_CORE_CYCLES={idle_cycles}"]
    command += clock_parameters(design)
    command += sources + kit_models(design) + [os.path.join(TB_DIR, "four_state_tb.v")]
    log = os.path.join(out_dir, "compile.log")
    start = time.time()
    if os.path.exists(image):
        os.remove(image)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(image):
        print(f"{name}: Icarus could not compile the bench, see {log}")
        return None
    print(f"{name}: {count} control outputs, compiled in {time.time() - start:.1f} s")
    return image


def run_bench(name, image, out_dir, test_mode, timeout):
    label = f"{name} {'test mode' if test_mode else 'functional'}"
    log = os.path.join(out_dir, f"run_{'test' if test_mode else 'func'}.log")
    command = ["vvp", "-n", image] + (["+test_mode"] if test_mode else [])
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{label}: timed out after {timeout} s, see {log}")
        return False
    seconds = time.time() - start
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "WRONG", "COVER", "NOTE", "samples")):
            print(f"{label}: {line}")
    verdicts = re.findall(r"^FOUR-STATE RUN (PASS|FAIL)$", text, re.M)
    if result.returncode != 0 or len(verdicts) != 1:
        print(f"{label}: no verdict from the simulator (exit {result.returncode}), see {log}")
        return False
    print(f"{label}: {verdicts[0]} in {seconds:.1f} s")
    return verdicts[0] == "PASS"


def write_netlist(db, netlist, out_dir):
    if not os.path.exists(db):
        print(f"netlist: placed database {db} not found")
        return False
    os.makedirs(out_dir, exist_ok=True)
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, FOURSTATE_PLACED_DB=db, FOURSTATE_NETLIST=netlist)
    log = os.path.join(out_dir, "netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/four_state_netlist.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(f"netlist: OpenROAD could not write {netlist}, see {log}")
        return False
    return True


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
    return [os.path.join(copy, path) for path in design["files"]]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of rbc_chip")
    parser.add_argument("--out", default="build/fourstate")
    parser.add_argument("--netlist-db", help="placed database whose netlist is simulated as well")
    parser.add_argument("--case", help="patch of the RTL, which must make the check fail")
    parser.add_argument("--idle-cycles", type=int, default=1500)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            print(f"FOUR-STATE FAIL: {tool} not found")
            return 1
    if "PDK_ROOT" not in os.environ:
        print("FOUR-STATE FAIL: PDK_ROOT is not set")
        return 1
    design = json.load(open("design.json"))

    # A case runs the patched RTL alone, and must fail with its stated text.
    if args.case:
        name = os.path.splitext(os.path.basename(args.case))[0]
        out_dir = os.path.join(args.out, "cases", name)
        expect = re.search(r"^# expect: (.+)$", open(args.case).read(), re.M)
        sources = patched_rtl(design, args.case, out_dir)
        if expect is None or sources is None:
            print(f"{name}: case without an expect line or patch that does not apply")
            return 1
        image = compile_bench(name, sources, out_dir, design, args.idle_cycles)
        if image is None:
            return 1
        if run_bench(name, image, out_dir, False, args.timeout):
            print(f"{name}: the check passed a spoiled design")
            return 1
        text = open(os.path.join(out_dir, "run_func.log")).read()
        if not re.search(expect.group(1), text):
            print(f"{name}: the check failed without '{expect.group(1)}'")
            return 1
        print(f"{name}: failed as expected")
        return 0

    results = []
    image = compile_bench("rtl", list(design["files"]), os.path.join(args.out, "rtl"), design, args.idle_cycles)
    results.append(image is not None)
    if image:
        for test_mode in (False, True):
            results.append(run_bench("rtl", image, os.path.join(args.out, "rtl"), test_mode, args.timeout))

    if args.netlist_db:
        out_dir = os.path.join(args.out, "netlist")
        netlist = os.path.join(out_dir, "rbc_chip_placed.v")
        results.append(write_netlist(args.netlist_db, netlist, out_dir))
        if results[-1]:
            image = compile_bench("netlist", [netlist], out_dir, design, args.idle_cycles)
            results.append(image is not None)
            if image:
                for test_mode in (False, True):
                    results.append(run_bench("netlist", image, out_dir, test_mode, args.timeout))

    if all(results):
        print("FOUR-STATE PASS")
        return 0
    print("FOUR-STATE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
