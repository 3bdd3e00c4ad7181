#!/usr/bin/env python3

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")

# Offsets keep the nodes taken over from the block apart from the parent's own.
BLOCK_NODE_OFFSET = 1000000
JUNCTION_NODE_OFFSET = 2000000


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for raw in stream:
                line = raw.rstrip("\n")
                words = line.split()
                if not words:
                    continue
                if section in ("header", "names", "ports") and words[0] in ("*NAME_MAP", "*PORTS"):
                    section = "names" if words[0] == "*NAME_MAP" else "ports"
                    continue
                if words[0] == "*D_NET":
                    net = {"name": words[1], "cap": float(words[2]), "conn": [], "cap_lines": [], "res_lines": []}
                    section = "net"
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                    if words[0] in UNITS:
                        self.units[words[0]] = " ".join(words[1:])
                elif section == "names":
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    self.ports.append(line)
                elif section == "net":
                    if words[0] in ("*CONN", "*CAP", "*RES"):
                        part = words[0]
                    elif words[0] == "*END":
                        self.nets.append(net)
                        section = "between"
                    elif part == "*CONN":
                        net["conn"].append(words)
                    elif part == "*CAP":
                        net["cap_lines"].append(words[1:])
                    elif part == "*RES":
                        net["res_lines"].append(words[1:])
                    else:
                        sys.exit(f"{self.path}: unexpected line in {net['name']}: {line}")
        if section == "net":
            sys.exit(f"{self.path}: the last net has no *END")

    def name(self, reference):
        return self.names.get(reference, reference)


def split_node(node):
    """A node is PORT, NAME:PIN or NET:NUMBER."""
    if ":" in node:
        owner, _, leaf = node.rpartition(":")
        return owner, leaf
    return None, node


def main():
    parser = argparse.ArgumentParser(description="Join a block's SPEF into its parent's for a flat netlist.")
    parser.add_argument("--parent", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--edge", help="file for the block's pins on the joined nets")
    args = parser.parse_args()

    parent = Spef(args.parent)
    block = Spef(args.block)
    for key in UNITS:
        if parent.units.get(key) != block.units.get(key):
            sys.exit(f"{key} differs: {parent.units.get(key)} in {args.parent}, {block.units.get(key)} in {args.block}")

    # BOUNDARY PINS
    # Each pin of the instance in the parent becomes a junction node of the
    # parent's net, which the block's net on that port joins.
    instance_refs = {ref for ref, name in parent.names.items() if name == args.instance} | {args.instance}
    junction = {}
    junction_of_port = {}
    parent_net_of_port = {}
    for net in parent.nets:
        count = 0
        for words in net["conn"]:
            owner, leaf = split_node(words[1])
            if words[0] == "*I" and owner in instance_refs:
                count += 1
                junction[words[1]] = f"{net['name']}:{JUNCTION_NODE_OFFSET + count}"
                junction_of_port[leaf] = junction[words[1]]
                parent_net_of_port.setdefault(leaf, []).append(net)
    if not junction:
        sys.exit(f"{args.parent} has no pin of {args.instance}")

    # BLOCK NETS
    block_net_refs = {net["name"] for net in block.nets}
    port_nodes = {}
    for net in block.nets:
        for words in net["conn"]:
            if words[0] == "*P":
                port_nodes[words[1]] = net

    def block_net_name(reference):
        return f"{args.instance}/{block.name(reference)}"

    target = {}
    for net in block.nets:
        ports = [block.name(words[1]) for words in net["conn"] if words[0] == "*P"]
        parents = [parent_net for port in ports for parent_net in parent_net_of_port.get(port, [])]
        if len({id(parent_net) for parent_net in parents}) > 1:
            sys.exit(f"block net {block.name(net['name'])} reaches {len(parents)} nets of the parent")
        target[net["name"]] = parents[0] if parents else None

    def rename(node):
        owner, leaf = split_node(node)
        if owner is None:
            port = block.name(leaf)
            if port in junction_of_port:
                return junction_of_port[port]
            return f"{args.instance}/{port}"
        if owner in block_net_refs and leaf.isdigit():
            parent_net = target[owner]
            if parent_net is not None:
                return f"{parent_net['name']}:{BLOCK_NODE_OFFSET + int(leaf)}"
            return f"{block_net_name(owner)}:{leaf}"
        return f"{args.instance}/{block.name(owner)}:{leaf}"

    # MERGE
    for net in parent.nets:
        net["conn"] = [words for words in net["conn"] if words[1] not in junction]
        for lines in (net["cap_lines"], net["res_lines"]):
            for words in lines:
                for index in range(len(words) - 1):
                    words[index] = junction.get(words[index], words[index])
    joined = 0
    own_nets = []
    edge_pins = []
    for net in block.nets:
        conn = [[words[0], rename(words[1])] + words[2:] for words in net["conn"] if words[0] != "*P"]
        cap_lines = [[rename(word) for word in words[:-1]] + words[-1:] for words in net["cap_lines"]]
        res_lines = [[rename(word) for word in words[:-1]] + words[-1:] for words in net["res_lines"]]
        parent_net = target[net["name"]]
        if parent_net is None:
            own_nets.append({"name": block_net_name(net["name"]), "cap": net["cap"], "conn": conn,
                             "cap_lines": cap_lines, "res_lines": res_lines})
            continue
        edge_pins.extend(words[1] for words in conn if words[0] == "*I")
        parent_net["cap"] += net["cap"]
        parent_net["conn"].extend(conn)
        parent_net["cap_lines"].extend(cap_lines)
        parent_net["res_lines"].extend(res_lines)
        joined += 1

    # OUTPUT
    with open(args.output, "w") as stream:
        stream.write("\n".join(parent.header) + "\n\n")
        if parent.names:
            stream.write("*NAME_MAP\n")
            stream.writelines(f"{ref} {name}\n" for ref, name in parent.names.items())
            stream.write("\n")
        if parent.ports:
            stream.write("*PORTS\n" + "\n".join(parent.ports) + "\n\n")
        for net in parent.nets + own_nets:
            stream.write(f"*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
            stream.writelines(" ".join(words) + "\n" for words in net["conn"])
            stream.write("*CAP\n")
            stream.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(net["cap_lines"], 1))
            stream.write("*RES\n")
            stream.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(net["res_lines"], 1))
            stream.write("*END\n\n")
    if args.edge:
        with open(args.edge, "w") as stream:
            stream.writelines(re.sub(r"\\(.)", r"\1", pin).replace(":", "/") + "\n" for pin in edge_pins)
    print(f"stitch: {len(junction)} pins of {args.instance}, {joined} block nets joined to the parent's, "
          f"{len(own_nets)} kept as {args.instance}/NAME")


if __name__ == "__main__":
    main()
