#!/usr/bin/env python3
"""Traces the scan chains of a core netlist from scan_in to scan_out."""
import argparse
import re
import sys
from collections import defaultdict

import netlist

CHAINS = 4
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
LATCH = re.compile(r"sg13g2_dllrq_\d+$")


class Graph:
    def __init__(self, design):
        self.design = design
        outputs = netlist.cell_outputs([netlist.CELL_MODELS] + sorted(netlist.SRAM_MODELS.glob("RM_*.v")))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in design.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in design.aliases.items():
            self.loads[source].append((None, target))

    def fanout(self, net, inverted=False):
        """Loads behind buffers and inverters, with their polarity."""
        found = []
        seen = set()
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.design.ports.get(net) == "output":
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, ()):
                if name is None:
                    stack.append((pin, inverted))
                    continue
                cell, pins = self.design.instances[name]
                if BUFFER.match(cell):
                    stack.append((pins["X"], inverted))
                elif INVERTER.match(cell):
                    stack.append((pins["Y"], not inverted))
                elif AND_GATE.match(cell) and self.from_port(pins["B" if pin == "A" else "A"], "test_mode"):
                    stack.append((pins["X"], inverted))
                else:
                    found.append((name, pin, inverted))
        return found

    def from_port(self, net, port):
        """Whether net is the input port, straight or through buffers."""
        while net != port:
            driver = self.driver.get(net)
            if driver is None:
                return False
            cell, pins = self.design.instances[driver[0]]
            if not BUFFER.match(cell):
                return False
            net = pins["A"]
        return True

    def clock_edge(self, net):
        """Edge of clk at which a clock pin net rises in shift mode, or None."""
        inverted = False
        for _ in range(64):
            if net == "clk":
                return "fall" if inverted else "rise"
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            cell, pins = self.design.instances[name]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inverted = not inverted
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            elif MUX.match(cell):
                # test mode selects input 1 of every clock mux
                net = pins["A1"]
            else:
                return None
        return None

    def clock_root(self, net):
        """The first cell above a clock pin net that is no buffer or
        inverter (a clock gate or clock mux), or the port."""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, _ = self.driver[net]
            cell, pins = self.design.instances[name]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return name
            net = pins["A"]
        return None

    def reset_source(self, net):
        """Where a reset pin net comes from in shift mode: rst_n, a tie cell,
        or the first other cell met."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == "rst_n":
                return "rst_n"
            if net in ("1'b0", "1'b1"):
                return "tie"
            if net not in self.driver:
                return f"undriven net {net}"
            name, _ = self.driver[net]
            cell, pins = self.design.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif MUX.match(cell):
                net = pins["A1"]
            elif cell.startswith("sg13g2_tie"):
                return "tie"
            else:
                return f"{cell} {name}"
        return "a loop"


def trace(design):
    graph = Graph(design)
    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net, inverted = f"scan_in[{chain}]", False
        flops = []
        latches = []
        while True:
            loads = [load for load in graph.fanout(net, inverted)
                     if (load[0] == "port" and load[1].startswith("scan_out"))
                     or (load[0] != "port" and SCAN_FLOP.match(design.instances[load[0]][0]) and load[1] == "SCD")
                     or (load[0] != "port" and LATCH.match(design.instances[load[0]][0]) and load[1] == "D")]
            ends = [load for load in loads if load[0] == "port"]
            steps = [load for load in loads if load[0] != "port"]
            if ends and steps:
                problems.append(f"chain {chain}: {net} reaches both {ends[0][1]} and scan data inputs")
                break
            if ends:
                if len(ends) != 1 or ends[0][1] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends on {', '.join(end[1] for end in ends)}")
                chains.append({"chain": chain, "flops": flops, "latches": latches, "inverted": ends[0][2]})
                break
            if len(steps) != 1:
                problems.append(f"chain {chain}: {net} after {len(flops)} flops feeds {len(steps)} scan data inputs")
                break
            name, _, inverted = steps[0]
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is met twice")
                break
            on_chain.add(name)
            cell, pins = design.instances[name]
            if LATCH.match(cell):
                # a lock-up latch passes the bit on within the same pulse
                latches.append({"name": name, "after": flops[-1]["name"] if flops else None})
                net = pins["Q"]
                continue
            flops.append({"name": name, "edge": graph.clock_edge(pins["CLK"]), "inverted": inverted})
            net = pins["Q"]
    return graph, chains, problems


def check(design):
    graph, chains, problems = trace(design)
    scan_flops = {name for name, (cell, _) in design.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = [name for name, (cell, _) in design.instances.items()
                   if re.match(r"sg13g2_(dfrbp|dfrbpq|sdfbbp|dfbbp)\w*_\d+$", cell) and name not in scan_flops]
    stitched = {flop["name"] for chain in chains for flop in chain["flops"]}
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    missing = sorted(scan_flops - stitched)
    if len(chains) == CHAINS and missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    for chain in chains:
        edges = [flop["edge"] for flop in chain["flops"]]
        unknown = [flop["name"] for flop in chain["flops"] if flop["edge"] is None]
        if unknown:
            problems.append(f"chain {chain['chain']}: clock of {unknown[0]} does not trace to clk")
        chain["leading"] = edges.index("rise") if "rise" in edges else len(edges)
        late_falls = [flop["name"] for flop in chain["flops"][chain["leading"]:] if flop["edge"] == "fall"]
        if late_falls:
            problems.append(f"chain {chain['chain']}: falling-edge flop {late_falls[0]} after a rising-edge"
                            " flop, which needs a lock-up latch")
        if chain["flops"] and re.search(r"meta", chain["flops"][-1]["name"]):
            problems.append(f"chain {chain['chain']}: ends on the synchronizer stage {chain['flops'][-1]['name']}")

    # a lock-up latch is open while the launching flop's clock is low, so it
    # must share that flop's leaf or the net above it; its reset is tied high
    for chain in chains:
        for latch in chain["latches"]:
            pins = design.instances[latch["name"]][1]
            if latch["after"] is None:
                problems.append(f"chain {chain['chain']}: lock-up latch {latch['name']} has no launching flop")
                continue
            clock = design.instances[latch["after"]][1]["CLK"]
            leaf = graph.driver.get(clock)
            above = None
            if leaf and BUFFER.match(design.instances[leaf[0]][0]):
                above = design.instances[leaf[0]][1]["A"]
            if pins["GATE_N"] not in (clock, above):
                problems.append(f"chain {chain['chain']}: lock-up latch {latch['name']} is not on the clock of"
                                f" {latch['after']}")
            reset = graph.driver.get(pins["RESET_B"])
            if pins["RESET_B"] != "1'b1" and not (reset and design.instances[reset[0]][0].startswith("sg13g2_tiehi")):
                problems.append(f"chain {chain['chain']}: reset of lock-up latch {latch['name']} is not tied high")

    falling = sum(1 for chain in chains for flop in chain["flops"] if flop["edge"] == "fall")
    if chains and chains[0]["leading"] != falling:
        problems.append(f"chain 0 leads with {chains[0]['leading']} of the {falling} falling-edge flops")

    # in test mode every reset comes straight from rst_n, so that shifting
    # never resets a flop of a chain
    for chain in chains:
        for flop in chain["flops"]:
            source = graph.reset_source(design.instances[flop["name"]][1]["RESET_B"])
            if source not in ("rst_n", "tie"):
                problems.append(f"chain {chain['chain']}: reset of {flop['name']} comes from {source}, not rst_n")
    warnings = []
    for chain in chains:
        behind_latch = {latch["after"] for latch in chain["latches"]}
        open_links = [(launch["name"], capture["name"]) for launch, capture in zip(chain["flops"], chain["flops"][1:])
                      if launch["edge"] == capture["edge"] and launch["name"] not in behind_latch
                      and graph.clock_root(design.instances[launch["name"]][1]["CLK"])
                      != graph.clock_root(design.instances[capture["name"]][1]["CLK"])]
        if open_links:
            warnings.append(f"chain {chain['chain']}: {len(open_links)} links between clock subtrees without a lock-up"
                            f" latch, such as {open_links[0][0]} to {open_links[0][1]}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        warnings.append(f"chain lengths {lengths} differ by more than one flop")
    return chains, problems, warnings, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="core netlist (default: the latest stage that exists)")
    options = parser.parse_args()
    path = options.netlist or netlist.default_netlist()
    design = netlist.Netlist(path)
    chains, problems, warnings, flops = check(design)

    print(f"netlist {path}: {flops} scan flops")
    for chain in chains:
        falling = sum(1 for flop in chain["flops"] if flop["edge"] == "fall")
        print(f"chain {chain['chain']}: {len(chain['flops'])} flops, {falling} on the falling edge,"
              f" {len(chain['latches'])} lock-up latches, {'inverting' if chain['inverted'] else 'not inverting'},"
              f" last {chain['flops'][-1]['name'] if chain['flops'] else '-'}")
    for warning in warnings:
        print(f"WARNING {warning}")
    for problem in problems:
        print(f"ERROR {problem}")
    print("SCAN TRACE PASS" if not problems and len(chains) == CHAINS else "SCAN TRACE FAIL")
    return 1 if problems or len(chains) != CHAINS else 0


if __name__ == "__main__":
    sys.exit(main())
