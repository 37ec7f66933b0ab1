#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from scan_in to scan_out."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_tools  # noqa: E402
from sim_tools import CheckError  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
LOCKUP_LATCH = re.compile(r"^sg13g2_dll\w+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*gcp_\d+$")


def pin_directions():
    """Output pins of every standard cell, read from the Liberty."""
    outputs = defaultdict(set)
    cell = pin = None
    with open(sim_tools.LIBERTY) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        outputs = pin_directions()
        outputs.update({master: {"A_DOUT"} for master in set(re.findall(r"\bRM_IHPSG13_\w+", text))})
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}

        match = re.search(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", text, re.M)
        if not match:
            raise CheckError(f"{path} has no scan_in bus")
        self.chains = int(match.group(1)) - int(match.group(2)) + 1

        for lhs, rhs in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", text, re.M):
            self.join(net_name(lhs), net_name(rhs))

        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = net_name(name)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                value = value.strip()
                if not value or value.startswith("{"):
                    continue
                net = self.find(net_name(value))
                pins[pin] = net
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.master[name] = master
            self.pins[name] = pins

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def through(self, net):
        """Loads of a net through any buffers and inverters, with their polarity."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, ()):
                master = self.master[inst]
                if BUFFER.match(master) or INVERTER.match(master):
                    for output, driven in self.pins[inst].items():
                        if self.driver.get(driven) == (inst, output):
                            pending.append((driven, inverted ^ bool(INVERTER.match(master))))
                else:
                    found.append((inst, pin, inverted))
        return found, seen

    def source(self, net, through_gates):
        """The port or cell behind a net, through buffers, inverters and, if asked, clock gates."""
        gates = []
        for _ in range(200):
            if net not in self.driver:
                return net, gates
            inst, _pin = self.driver[net]
            master = self.master[inst]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[inst]["A"]
            elif through_gates and CLOCK_GATE.match(master):
                gates.append(inst)
                net = self.pins[inst]["CLK"]
            else:
                return f"{master} {inst}", gates
        raise CheckError(f"no source found for net {net}")


def trace(netlist):
    port_nets = {netlist.find(f"scan_out[{i}]"): i for i in range(netlist.chains)}
    scan_flops = [name for name, master in netlist.master.items() if SCAN_FLOP.match(master)]
    on_chain = set()
    chains = []
    problems = []

    for index in range(netlist.chains):
        net = netlist.find(f"scan_in[{index}]")
        inverted = False
        elements = []
        while True:
            loads, nets = netlist.through(net)
            steps = [(inst, polarity) for inst, pin, polarity in loads
                     if (SCAN_FLOP.match(netlist.master[inst]) and pin == "SCD")
                     or (LOCKUP_LATCH.match(netlist.master[inst]) and pin == "D")]
            ends = [port_nets[n] for n in nets if n in port_nets]
            if elements and ends:
                if ends != [index] or steps:
                    problems.append(f"chain {index} ends at scan_out{ends} with {len(steps)} more scan loads")
                break
            if len(steps) != 1:
                where = elements[-1] if elements else f"scan_in[{index}]"
                problems.append(f"chain {index} has {len(steps)} scan loads after {where}")
                break
            inst, polarity = steps[0]
            if inst in on_chain:
                problems.append(f"chain {index} reaches {inst} a second time")
                break
            inverted ^= polarity
            on_chain.add(inst)
            elements.append(inst)
            net = netlist.pins[inst].get("Q")
            if net is None:
                problems.append(f"chain {index} stops at {inst}, whose Q is open")
                break

        flops = [inst for inst in elements if SCAN_FLOP.match(netlist.master[inst])]
        latches = []
        changes = []
        previous = None
        for position, inst in enumerate(elements):
            if LOCKUP_LATCH.match(netlist.master[inst]):
                latches.append(inst)
                continue
            root, _gates = netlist.source(netlist.pins[inst]["CLK"], True)
            if previous is not None and root != previous:
                change = {"after": elements[position - 1], "from": previous, "to": root, "lockup_latch": None,
                          "flops_before": sum(1 for inst in elements[:position]
                                              if SCAN_FLOP.match(netlist.master[inst]))}
                # The latch should take the launching flop's own clock net ("Robust timing closure in
                # scan shift", section "Different cases", case 1), which we report but do not enforce.
                before = elements[position - 1]
                if LOCKUP_LATCH.match(netlist.master[before]) and position >= 2:
                    launching = elements[position - 2]
                    change["lockup_latch"] = {
                        "name": before, "master": netlist.master[before],
                        "launching_clock": netlist.pins[before].get("GATE_N") == netlist.pins[launching]["CLK"]}
                changes.append(change)
            previous = root
        chains.append({"chain": index, "length": len(flops), "inverted": inverted,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                       "lockup_latches": latches, "clock_changes": changes})

    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    wrong_enable = []
    for name in scan_flops:
        root, _gates = netlist.source(netlist.pins[name].get("SCE", ""), False)
        if root != netlist.find("scan_en"):
            wrong_enable.append(name)
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops take SCE from elsewhere than scan_en, "
                        f"for example {wrong_enable[0]}")
    return {"scan_flops": len(scan_flops), "chains": chains, "problems": problems}


def write_header(result, path):
    lengths = ", ".join(str(chain["length"]) for chain in result["chains"])
    inverted = ", ".join(str(int(chain["inverted"])) for chain in result["chains"])
    Path(path).write_text(
        f"localparam int CHAINS = {len(result['chains'])};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--header", type=Path)
    args = parser.parse_args()
    try:
        result = trace(Netlist(args.netlist))
    except CheckError as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
    args.json.write_text(json.dumps(result, indent=1) + "\n")
    if args.header:
        write_header(result, args.header)
    for chain in result["chains"]:
        print(f"chain {chain['chain']}: {chain['length']} flops, {len(chain['lockup_latches'])} lockup latches, "
              f"{len(chain['clock_changes'])} clock changes")
    for problem in result["problems"]:
        print(f"problem: {problem}")
    sys.exit(1 if result["problems"] else 0)


if __name__ == "__main__":
    main()
