#!/usr/bin/env python3
"""Write the gates of the obeyed-frame-start signal, copied from the netlist
synthesized from the changed RTL, for the ECO script to build."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
CHANGED = [f"u_input_stage.{name}[{bit}]" for name in ("stat_error", "error_q") for bit in range(4)]
# Registers that an obeyed frame start may read, and nothing else
SUPPORT = re.compile(r"u_input_stage\.(u_frame_control\.frame_q\[\d\]|valid_q\[0\]|cfg_q|offered_ready_q|event_cluster\[[67]\])$")


def fail(message):
    sys.exit(f"obeyed_cone: {message}")


def read_functions(liberty):
    """{cell: {output pin: Python expression}} from the Liberty file."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
            cell = match[1]
        elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pin = match[1]
        elif match := re.match(r'\s*function\s*:\s*"(.*)"', line):
            expression = match[1].replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
            functions[cell][pin] = expression
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist synthesized from the changed RTL")
    parser.add_argument("liberty", help="cell library, for the gates' functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    masters, driver, inputs = {}, {}, defaultdict(dict)
    for master, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.replace("\\", "").strip()
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            elif net:
                inputs[name][pin] = net
    registers = {re.sub(r"\$_\w+_$", "", name): name for name, master in masters.items() if "__df" in master}

    # CONES OF THE CHANGED REGISTERS
    def cone(net, nets):
        if net in nets or net not in driver:
            return nets
        nets.add(net)
        gate = driver[net][0]
        if "__df" not in masters[gate]:
            for other in inputs[gate].values():
                cone(other, nets)
        return nets

    missing = [name for name in CHANGED if name not in registers]
    if missing:
        fail(f"the netlist has no register {', '.join(missing)}")
    shared = set.intersection(*(cone(inputs[registers[name]]["D"], set()) for name in CHANGED))

    def support(net):
        return {re.sub(r"\$_\w+_$", "", driver[other][0]) for other in cone(net, set()) if "__df" in masters[driver[other][0]]}

    candidates = [net for net in shared if "__df" not in masters[driver[net][0]]
                  and all(SUPPORT.match(name) for name in support(net))
                  and any("frame_q" in name for name in support(net)) and "u_input_stage.valid_q[0]" in support(net)]
    if not candidates:
        fail("no net shared by the changed registers reads only the frame state and the packet registers")
    top = max(candidates, key=lambda net: (len(cone(net, set())), net))

    # GATES, BUFFERS BYPASSED
    gates = []
    names = {}

    def source(net):
        gate, pin = driver[net]
        if "__df" in masters[gate]:
            return ("register", re.sub(r"\$_\w+_$", "", gate))
        if re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", masters[gate]):
            return source(inputs[gate]["A"])
        if net not in names:
            for other in inputs[gate].values():
                source(other)
            names[net] = f"eco1_obeyed_net_{len(names)}"
            gates.append((gate, masters[gate], pin, net))
        return ("net", names[net])

    source(top)
    functions = read_functions(args.liberty)

    def evaluate(net, values):
        kind, name = source(net)
        if kind == "register":
            return values[name]
        gate, pin = driver[net]
        while re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", masters[gate]):
            gate, pin = driver[inputs[gate]["A"]]
        scope = {p: evaluate(other, values) for p, other in inputs[gate].items()}
        return bool(eval(functions[masters[gate]][pin], {}, scope))

    # POLARITY
    # With no valid word on lane 0 there is no frame start.
    read = sorted(support(top))
    idle = {evaluate(top, dict(zip(read, bits)) | {"u_input_stage.valid_q[0]": False})
            for bits in itertools.product([False, True], repeat=len(read))}
    if len(idle) != 1:
        fail(f"{top} is not constant without a valid lane 0 word")
    inverted = idle.pop()

    with open(args.out, "w") as out:
        out.write(f"# obeyed frame start from {args.netlist}: net {top}, {len(gates)} gates\n")
        out.write(f"polarity {'low' if inverted else 'high'} {names[top]}\n")
        for gate, master, pin, net in gates:
            connections = [f"{pin}={names[net]}"]
            for other_pin, other in sorted(inputs[gate].items()):
                kind, name = source(other)
                connections.append(f"{other_pin}={kind}:{name}")
            out.write(f"gate {master} {' '.join(connections)}\n")
    print(f"obeyed_cone: {top} ({'active low' if inverted else 'active high'}), {len(gates)} gates, reads {', '.join(read)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
