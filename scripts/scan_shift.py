#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of the chip netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
BALANCE = 0.10
LEAD = 8
MARKER_GAP = 16
PATTERN_GAP = 32
REPEAT_LENGTH = 256
RANDOM_LENGTH = 512
TAIL = 64
TB_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan")


class CheckError(Exception):
    pass


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

REPORT_LINE = re.compile(r"chain\s+(\d+)\s+length\s+(\d+)\s+falling\s+(\d+)\s+first\s+\S+\s+last\s+\S+\s*$")


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, length, falling = (int(field) for field in match.groups())
            if chain in chains:
                raise CheckError(f"{path}:{number}: chain {chain} reported twice")
            chains[chain] = (length, falling)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)} reported, 0 to {CHAINS - 1} expected")
    return chains


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

def kit_dir(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref", *parts)


# Icarus cannot parse the kit's specify blocks (ifnone on edge-sensitive
# paths), so they are dropped on the way into the compiler and the delayed
# pins of the timing checks become the pins themselves. Every flop and latch
# also gets 100 ps from clock to output, so that a flop on a deeper clock
# branch never takes its neighbour's new value in the same time step.
def cell_models():
    verilog = kit_dir("sg13g2_stdcell", "verilog")
    with open(os.path.join(verilog, "sg13g2_stdcell.v")) as source:
        cells = source.read()
    cells = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", cells, flags=re.S | re.M)
    cells = re.sub(r"^\s*wire\s+delayed_[^;]*;", "", cells, flags=re.M)
    cells = cells.replace("delayed_", "")
    cells, storage = re.subn(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", r"\1 #0.1 (", cells, flags=re.M)
    if storage == 0 or "specify" in cells:
        raise CheckError("the kit's cell models no longer have the expected form")
    with open(os.path.join(verilog, "sg13g2_udp.v")) as source:
        return cells + source.read()


def macro_models(netlist):
    with open(netlist) as text:
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text.read(), flags=re.M)))
    sram = kit_dir("sg13g2_sram", "verilog")
    files = [os.path.join(sram, f"{master}.v") for master in masters]
    if any("_1P_" in master for master in masters):
        files.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in master for master in masters):
        files.append(os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    files.append(kit_dir("sg13g2_io", "verilog", "sg13g2_io.v"))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no kit model {path}")
    return files


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def prbs15(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


class Stimulus:
    """Shift cycles of all chains, with the drive phase of each cycle.

    Early cycles change the scan inputs 10 ns after the rising edge, as the
    tester does. Late ones change them after the falling edge, which makes a
    bit take exactly one shift cycle for each flop of the chain.
    """

    def __init__(self, longest):
        self.pattern_start = LEAD + PATTERN_GAP
        self.steps = self.pattern_start + REPEAT_LENGTH + RANDOM_LENGTH + longest + TAIL
        self.late = [False] * self.steps
        self.bits = [[0] * self.steps for _ in range(CHAINS)]

        for step in range(self.late_marker(0), self.late_marker(CHAINS) + 1):
            self.late[step] = True
        for chain in range(CHAINS):
            self.bits[chain][self.early_marker(chain)] = 1
            self.bits[chain][self.late_marker(chain)] = 1

            start = self.pattern_start
            for offset in range(REPEAT_LENGTH):
                self.bits[chain][start + offset] = 1 if (offset + chain) % 4 >= 2 else 0
            start += REPEAT_LENGTH
            for offset, bit in enumerate(prbs15(0x1ACE + 0x0F1 * chain, RANDOM_LENGTH)):
                self.bits[chain][start + offset] = bit

    def early_marker(self, chain):
        return LEAD + chain

    def late_marker(self, chain):
        return LEAD + MARKER_GAP + chain

    def write(self, path):
        with open(path, "w") as stimulus:
            for step in range(self.steps):
                word = sum(self.bits[chain][step] << chain for chain in range(CHAINS))
                stimulus.write(f"{word | (self.late[step] << 8):03x}\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, timeout, stdin_text=None):
    try:
        result = subprocess.run(command, input=stdin_text, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    with open(log, "w") as output:
        output.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}\n{tail}")
    return result.stdout


def simulate(netlist, stimulus, work, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    testbench = [os.path.join(TB_DIR, name) for name in ("scan_shift_tb.v", "bondpad_70x70.v")]
    for path in testbench:
        if not os.path.isfile(path):
            raise CheckError(f"no testbench file {path}")

    stimulus_file = os.path.join(work, "stimulus.hex")
    trace_file = os.path.join(work, "trace.txt")
    program = os.path.join(work, "scan_shift.vvp")
    stimulus.write(stimulus_file)
    for stale in (trace_file, program):
        if os.path.exists(stale):
            os.remove(stale)

    # The altered cell models reach the compiler only through its input.
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program,
                       *testbench, netlist, *macro_models(netlist), "/dev/stdin"]
    run(compile_command, os.path.join(work, "compile.log"), timeout, cell_models())

    output = run(["vvp", "-n", program, f"+stimulus={stimulus_file}", f"+trace={trace_file}",
                  f"+steps={stimulus.steps}"], os.path.join(work, "simulate.log"), timeout)
    if f"DONE: {stimulus.steps} steps" not in output:
        raise CheckError(f"the testbench did not finish, see {work}/simulate.log")

    trace = []
    with open(trace_file) as lines:
        for number, line in enumerate(lines, 1):
            value = line.strip()
            if not re.fullmatch(r"[01xzXZ]{8}", value):
                raise CheckError(f"{trace_file}:{number}: cannot parse '{value}'")
            trace.append(value.lower())
    if len(trace) != stimulus.steps:
        raise CheckError(f"{trace_file}: {len(trace)} shift cycles, {stimulus.steps} expected")
    return [[word[CHAINS - 1 - chain] for word in trace] for chain in range(CHAINS)]


# ----------------------------------------------------------------------------
# Chain results
# ----------------------------------------------------------------------------

def measure(chain, seen, stimulus):
    """Returns (length, shift cycles, problem) of one chain."""
    ones = [step for step in range(stimulus.steps) if seen[step] == "1"]
    if len(ones) < 2:
        return None, None, f"markers not seen on scan_out[{chain}]"
    cycles = ones[0] - stimulus.early_marker(chain)
    length = ones[1] - stimulus.late_marker(chain)
    markers = [step for step in ones if step < stimulus.pattern_start + cycles]
    if cycles <= 0 or length <= 0 or len(markers) != 2:
        return None, None, f"{len(markers)} ones on scan_out[{chain}] where two markers are expected"

    # The chain holds unknown values until the first bit sent comes out.
    unknown = [step for step in range(cycles, stimulus.steps) if seen[step] not in "01"]
    if unknown:
        return length, cycles, f"scan_out[{chain}] is {seen[unknown[0]]} in shift cycle {unknown[0]}"

    sent = stimulus.bits[chain]
    wrong = [step for step in range(stimulus.pattern_start + cycles, stimulus.steps)
             if int(seen[step]) != sent[step - cycles]]
    if wrong:
        return length, cycles, f"{len(wrong)} pattern bits wrong, first sent in shift cycle {wrong[0] - cycles}"
    return length, cycles, None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the chip netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the scan stitch")
    parser.add_argument("--work", default="build/scanshift")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    started = time.time()
    try:
        for path in (arguments.netlist, arguments.chains):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        os.makedirs(arguments.work, exist_ok=True)
        report = read_report(arguments.chains)
        stimulus = Stimulus(max(length for length, _ in report.values()))
        seen = simulate(arguments.netlist, stimulus, arguments.work, arguments.timeout)
    except (CheckError, OSError) as error:
        fail(error)

    # A chain that starts on a falling-edge flop takes a bit that the tester
    # drives after the rising edge in the same cycle, so it shifts in one
    # cycle less than its length.
    problems = 0
    lengths = []
    for chain in range(CHAINS):
        reported, falling = report[chain]
        expected_cycles = reported - 1 if falling else reported
        length, cycles, problem = measure(chain, seen[chain], stimulus)
        if problem is None and length != reported:
            problem = f"length {length} against {reported} in the report"
        if problem is None and cycles != expected_cycles:
            problem = f"{cycles} shift cycles against {expected_cycles} expected"
        if length is not None:
            lengths.append(length)
        shown_length = "-" if length is None else length
        shown_cycles = "-" if cycles is None else cycles
        verdict = "ok" if problem is None else f"FAIL {problem}"
        print(f"chain {chain}  length {shown_length:>5}  report {reported:>5}  falling {falling:>3}  "
              f"shift cycles {shown_cycles:>5}  {verdict}")
        problems += problem is not None

    seconds = time.time() - started
    if len(lengths) == CHAINS:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        if spread > BALANCE:
            print(f"chains from {min(lengths)} to {max(lengths)} flops differ by {spread:.1%}, "
                  f"more than {BALANCE:.0%}")
            problems += 1
    if problems:
        fail(f"{problems} failed checks in {stimulus.steps} shift cycles ({seconds:.0f} s)")
    print(f"scan shift PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({spread:.1%} apart), "
          f"{stimulus.steps} shift cycles without X ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
