import argparse
import os
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser(description="Hold the power intent to the RTL of the top and its clamps.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--top", required=True, help="RTL of the top level")
    parser.add_argument("--partition", required=True, help="RTL of the switched partition")
    parser.add_argument("--clamp", required=True, help="RTL of the clamp wrapper")
    parser.add_argument("--instance", default="u_switched")
    return parser.parse_args()


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def main():
    args = parse_args()
    upf = open(args.upf).read()
    top = strip_comments(open(args.top).read())
    partition = strip_comments(open(args.partition).read())
    clamp = strip_comments(open(args.clamp).read())
    faults = []

    # DOMAIN
    module = re.search(r"^\s*module\s+(\w+)", partition, re.MULTILINE).group(1)
    domain = re.search(r"create_power_domain\s+(\S+)\s+-elements\s+\{([^}]*)\}", upf)
    if not domain or domain.group(2).split() != [args.instance]:
        faults.append(f"the switched domain is not exactly {args.instance}")
    instance = re.search(rf"\b{module}\s+{args.instance}\s*\((.*?)\);", top, re.DOTALL)
    if not instance:
        sys.exit(f"upf: no instance {args.instance} of {module} in {args.top}")
    connections = dict(re.findall(r"\.(\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)", instance.group(1)))

    # CLAMP GROUPS OF THE RTL
    # Each partition output is followed from its net at the instance through
    # any assign that packs it, into the data input of one clamp instance.
    packs = {name: body for name, body in re.findall(r"assign\s+(\w+)\s*=\s*\{([^;]*)\};", top)}
    # A group with several enables names the first of them. The others are
    # register copies of the same control, one for each slice of clamps.
    package = strip_comments(open(os.path.join(os.path.dirname(args.top), "hvn_pkg.sv")).read())
    group_values = {}
    for name, expression in re.findall(r"(?:local)?param(?:eter)?\s+int\s+(\w+)\s*=\s*([^;]+);", package + top):
        try:
            group_values[name] = int(eval(expression.replace("/", "//"), {}, dict(group_values)))
        except Exception:
            continue
    clamp_of_net = {}
    clamp_nets = {}
    for parameters, body in re.findall(r"hvn_clamp\s*#\s*\((.*?)\)\s*\w+\s*\((.*?)\);", top, re.DOTALL):
        data = re.search(r"\.data_in\((\w+)\)", body).group(1)
        width = re.search(r"\.WIDTH\(([^()]*(?:\([^()]*\))?[^()]*)\)", parameters)
        clamp_nets[data] = (width.group(1).strip() if width else "1",
                            re.findall(r"\w+", packs[data]) if data in packs else [data])
        enable = re.search(r"\.enable\(\w+\[(\w+)(?:\s*\+:\s*\w+)?\]\)", body)
        if not enable or enable.group(1) not in group_values:
            faults.append(f"the clamp on {data} has an enable that the check cannot resolve")
            continue
        index = group_values[enable.group(1)]
        clamp_of_net[data] = index
        for packed in re.findall(r"\w+", packs.get(data, "")):
            clamp_of_net[packed] = index

    # UPF GROUPS
    block = re.search(r"set isolation_groups \{(.*?)\n\}", upf, re.DOTALL)
    if not block:
        sys.exit("upf: no isolation_groups list")
    upf_index = {}
    for name, index, ports in re.findall(r"(\w+)\s+(\d+)\s+\{([^}]*)\}", block.group(1)):
        for port in ports.split():
            port = port.split("/", 1)[1] if "/" in port else port
            if port in upf_index:
                faults.append(f"{port} is in two isolation groups")
            upf_index[port] = int(index)

    declared = re.findall(r"^\s*output\s+logic\s*(?:\[([^\]:]*):([^\]]*)\])?\s*(\w+)", partition, re.MULTILINE)
    outputs = [port for _, _, port in declared]
    for port in outputs:
        if port not in upf_index:
            faults.append(f"output {port} has no isolation strategy")
            continue
        net = connections.get(port, "").strip()
        if net not in clamp_of_net:
            faults.append(f"output {port} (net {net or 'none'}) reaches no clamp in the RTL")
        elif clamp_of_net[net] != upf_index[port]:
            faults.append(f"output {port} is clamped by enable {clamp_of_net[net]} in the RTL, {upf_index[port]} in the UPF")
    for port in set(upf_index) - set(outputs):
        faults.append(f"{port} in the UPF is no output of {module}")

    # CLAMP WIDTHS
    # Each clamp group must be exactly as wide as the partition outputs packed
    # into it, so that no bit passes unclamped and no clamp is left over.
    def value(expression):
        return int(eval(expression.replace("/", "//"), {}, dict(group_values)))

    port_of_net = {net.strip(): port for port, net in connections.items()}
    output_width = {port: value(msb) - value(lsb) + 1 if msb else 1 for msb, lsb, port in declared}
    for data, (width, nets) in clamp_nets.items():
        carried = sum(output_width.get(port_of_net.get(net), 0) for net in nets)
        if value(width) != carried:
            faults.append(f"the clamp on {data} is {value(width)} bits wide for {carried} bits of {module} outputs")

    # STRATEGY SETTINGS
    strategy = re.search(r"set_isolation\s.*?(?=\n\s*use_interface_cell)", upf, re.DOTALL).group(0)
    for option, value in (("-clamp_value", "0"), ("-location", "parent"), ("-isolation_sense", "low"),
                          ("-applies_to", "outputs"), ("-isolation_power_net", "VDD")):
        if not re.search(rf"{option}\s+{value}\b", strategy):
            faults.append(f"the isolation strategies lack {option} {value}")
    cell = re.search(r"^\s*(\w+)\s+u_and\b", clamp, re.MULTILINE).group(1)
    if not cell.startswith("AND"):
        faults.append(f"the clamp cell {cell} is no AND gate, so it does not clamp to 0 on a low enable")
    mapped = re.search(r"-lib_cells\s+\{([^}]*)\}", upf)
    if not mapped or mapped.group(1).split() != [cell]:
        faults.append(f"the strategies are not mapped to the clamp cell {cell}")

    for fault in faults:
        print(f"upf: {fault}")
    print(f"upf: {len(outputs)} outputs of {module}, {len(set(upf_index.values()))} isolation groups, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
