#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")

# yosys writes each flop of a Liberty cell as one of these blocks
FLOP = re.compile(r"always @\(posedge (\w+), posedge (\w+)\)\n(\s+)if \(\2\) (\w+) <= (1'h[01]);\n\s+else \4 <= (\w+);")


def four_state(match):
    clock, reset, indent, state, value, next_state = match.groups()
    return (f"always @(posedge {clock}, posedge {reset})\n"
            f"{indent}if ({reset} === 1'b1) {state} <= {value};\n"
            f"{indent}else if ({reset} !== 1'b0) {state} <= ({state} === {value} && {next_state} === {value}) ? {value} : 1'bx;\n"
            f"{indent}else if ({clock} === 1'b1) {state} <= {next_state};\n"
            f"{indent}else {state} <= ({state} === {next_state}) ? {state} : 1'bx;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("FLOW_BUILD", "build/flow"))
    parser.add_argument("--netlist", help="default: final.v in the build folder")
    parser.add_argument("--break-reset", metavar="NET", help="tie high the reset of the flop that drives this net, in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    options = parser.parse_args()

    build = options.build
    netlist = options.netlist or f"{build}/final.v"
    if not os.path.exists(netlist):
        sys.exit(f"RESET SIM FAIL: no netlist {netlist}")
    text = open(netlist).read()

    work = f"{build}/reset_sim"
    if options.break_reset is not None:
        work += "_broken_" + re.sub(r"\W+", "_", options.break_reset).strip("_")
    os.makedirs(work, exist_ok=True)
    platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2"

    # the flop behind the named net, through buffers and delay cells
    if options.break_reset is not None:
        drivers = {}
        for instance in INSTANCE.finditer(text):
            pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(instance.group(3))}
            for pin in ("X", "Y", "Q"):
                if pin in pins:
                    drivers[pins[pin]] = (instance, pins)
        net = options.break_reset
        while net in drivers and "RESET_B" not in drivers[net][1] and re.match(r"sg13g2_(buf|dlygate)", drivers[net][0].group(1)):
            net = drivers[net][1]["A"]
        if net not in drivers or "RESET_B" not in drivers[net][1]:
            sys.exit(f"RESET SIM FAIL: no flop with reset drives {options.break_reset} in {netlist}")
        instance = drivers[net][0]
        cell = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", instance.group(0))
        text = text[:instance.start()] + cell + text[instance.end():]
        netlist = f"{work}/broken.v"
        open(netlist, "w").write(text)
        print(f"reset of {instance.group(2).strip()} (drives {options.break_reset}) tied high in {netlist}")

    # cell models from the kit's Liberty
    cells = f"{work}/cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr {cells}"],
                   check=True)

    # The flops are made four-state: an unknown reset or clock edge leaves unknown every bit that it could change,
    # because the plain blocks from yosys load D on a clock edge from X and ignore an unknown reset.
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M))
    models = []
    for module in re.finditer(r"^module (\w+)\(.*?^endmodule\n", open(cells).read(), re.M | re.S):
        body, count = FLOP.subn(four_state, module.group(0))
        if module.group(1) in used and body.count("always") != count:
            sys.exit(f"RESET SIM FAIL: no four-state model for {module.group(1)}")
        models.append(body)
    open(cells, "w").write("".join(models))

    compile_run = ["iverilog", "-g2012", "-o", f"{work}/reset_sim", "-s", "reset_sim_tb", cells, "tests/cases/sg13g2_slgcp_1.v", netlist,
                   "tests/cases/reset_sim_tb.sv"]
    result = subprocess.run(compile_run, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        sys.exit("RESET SIM FAIL: iverilog did not build the bench")

    try:
        result = subprocess.run(["vvp", "-n", f"{work}/reset_sim"], capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"RESET SIM FAIL: simulation ran past {options.timeout} s")
    print(result.stdout, end="")
    open(f"{work}/reset_sim.log", "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or "RESET SIM PASS" not in result.stdout:
        if "RESET SIM" not in result.stdout:
            print(result.stderr, end="")
            print("RESET SIM FAIL: simulation ended without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
