#!/usr/bin/env python3
"""Scan chain rebalance"""

import argparse
import glob
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_chains  # noqa: E402


# Grid of the nearest-flop search, in database units (5 um at 1000 units a micron)
GRID = 5000


def fail(message):
    print("scan rebalance: FAIL %s" % message, flush=True)
    sys.exit(1)


def tcl_word(text):
    return "{%s}" % text


def read_chains(design, count):
    faults = []
    reached = set()
    chains = []
    for index in range(count):
        chain = scan_chains.trace_chain(design, index, faults, reached)
        if chain is None:
            continue
        flops = [inst for inst, kind, tree in chain["elements"] if kind == "flop"]
        trees = sorted(set(tree for inst, kind, tree in chain["elements"] if kind == "flop"))
        if len(trees) != 1 or any(kind != "flop" for _, kind, _ in chain["elements"]):
            faults.append("chain %d holds %s and lockup latches, which the rebalance does not handle" % (index, "+".join(trees)))
            continue
        chains.append({"index": index, "tree": trees[0], "flops": flops})
    if faults:
        for fault in faults:
            print("scan rebalance: %s" % fault, flush=True)
        fail("%d chain faults" % len(faults))
    return chains


def link_net(design, flop):
    """The net on a flop's SI pin, and the one that the next element's SI takes from it."""
    return design.net_of.get((flop, "SI")), design.net_of.get((flop, "QN"))


def next_si(design, flop):
    """Pin that follows a flop on its chain: the next flop's SI, or the scan output port."""
    found = design.scan_loads(design.net_of.get((flop, "QN")))
    if len(found) != 1:
        fail("%s feeds %d scan loads" % (flop, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Move flops between the chains of a tree until its chains differ by one flop at most.")
    parser.add_argument("--def", dest="def_path", required=True, help="stitched DEF after the change's removals")
    parser.add_argument("--out", required=True, help="Tcl list of pin moves to write")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    print("scan rebalance: reading %s" % arguments.def_path, flush=True)
    design = scan_chains.Design(arguments.def_path, sorted(glob.glob(os.path.join(platform, "*.lef"))))
    chains = read_chains(design, arguments.chains)

    # Work out each tree's target lengths
    moves = []
    by_tree = {}
    for chain in chains:
        by_tree.setdefault(chain["tree"], []).append(chain)
    for tree, members in sorted(by_tree.items()):
        lengths = [len(chain["flops"]) for chain in members]
        total = sum(lengths)
        low = total // len(members)
        extra = total - low * len(members)
        print("scan rebalance: %s %d chains, %d flops, lengths %d to %d" % (tree, len(members), total, min(lengths), max(lengths)), flush=True)
        if max(lengths) - min(lengths) <= 1:
            continue

        # Give the longest chains the extra flop, so that the fewest flops move
        ranked = sorted(members, key=lambda chain: (-len(chain["flops"]), chain["index"]))
        target = {chain["index"]: low + (1 if rank < extra else 0) for rank, chain in enumerate(ranked)}

        # Move one flop at a time: of every donor flop, the one nearest a flop of a short chain, which it then
        # follows. The last flop of a chain stays, so that no scan output moves.
        while True:
            donors = [chain for chain in members if len(chain["flops"]) > target[chain["index"]]]
            takers = [chain for chain in members if len(chain["flops"]) < target[chain["index"]]]
            if not donors or not takers:
                break
            grid = {}
            for taker in takers:
                for after, other in enumerate(taker["flops"][:-1]):
                    x, y = design.places[other]
                    grid.setdefault((x // GRID, y // GRID), []).append((taker, after, x, y))
            best = None
            for donor in donors:
                for position, flop in enumerate(donor["flops"][:-1]):
                    x, y = design.places[flop]
                    cell_x, cell_y = x // GRID, y // GRID
                    for ring in range(0, 64):
                        found = False
                        for grid_x in range(cell_x - ring, cell_x + ring + 1):
                            for grid_y in range(cell_y - ring, cell_y + ring + 1):
                                if max(abs(grid_x - cell_x), abs(grid_y - cell_y)) != ring:
                                    continue
                                for taker, after, other_x, other_y in grid.get((grid_x, grid_y), ()):
                                    found = True
                                    distance = abs(x - other_x) + abs(y - other_y)
                                    if best is None or distance < best[0]:
                                        best = (distance, donor, position, taker, after)
                        if found or (best is not None and ring * GRID > best[0]):
                            break
            if best is None:
                fail("no flop of a long %s chain lies near a short one" % tree)
            distance, donor, position, taker, after = best
            flop = donor["flops"].pop(position)
            taker["flops"].insert(after + 1, flop)
            moves.append((flop, donor["index"], taker["index"], taker["flops"][after], distance))
        lengths = [len(chain["flops"]) for chain in members]
        print("scan rebalance: %s after %d moves, lengths %d to %d" % (tree, sum(1 for move in moves), min(lengths), max(lengths)), flush=True)

    # Write each chain's new links as pin moves: every SI pin whose driver changes, and the scan outputs
    units = None
    with open(arguments.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        fail("no UNITS line in %s" % arguments.def_path)
    original = {chain["index"]: chain for chain in read_chains(design, arguments.chains)}
    pin_moves = []
    for chain in chains:
        old = original[chain["index"]]["flops"]
        if old == chain["flops"]:
            continue
        start = design.net_of.get(("PIN", "scan_in[%d]" % chain["index"]))
        previous_net = start
        for flop in chain["flops"]:
            si_net, qn_net = link_net(design, flop)
            wanted = previous_net
            if si_net != wanted and not reaches_through_buffers(design, wanted, flop):
                pin_moves.append((flop, "SI", wanted))
            previous_net = qn_net
        port = "scan_out[%d]" % chain["index"]
        if not reaches_port(design, previous_net, port):
            fail("chain %d would need its scan output %s moved, which the rebalance does not do" % (chain["index"], port))
    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/scan_rebalance.py from %s; do not edit\n" % arguments.def_path)
        out.write("set scan_moves {\n")
        for inst, pin, net in pin_moves:
            out.write("  {%s %s %s}\n" % (tcl_word(inst), pin, tcl_word(net)))
        out.write("}\n")
    longest = max((move[4] for move in moves), default=0) / units
    print("scan rebalance: %d flops move between chains, %d SI pins change, the farthest %.1f um from its new neighbour"
          % (len(moves), len(pin_moves), longest), flush=True)
    print("scan rebalance: wrote %s" % arguments.out, flush=True)
    return 0


def reaches_through_buffers(design, net, flop):
    """Tell whether a net reaches a flop's SI through buffers alone, as a hold-fixed link does."""
    for inst, pin, inversions in design.scan_loads(net):
        if inst == flop and pin == "SI" and inversions % 2 == 0:
            return True
    return False


def reaches_port(design, net, port):
    for inst, pin, inversions in design.scan_loads(net):
        if inst == "PIN" and pin == port:
            return True
    return False


if __name__ == "__main__":
    sys.exit(main())
