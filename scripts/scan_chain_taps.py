#!/usr/bin/env python3
# usage: scan_chain_taps.py CHAIN_REPORT NETLIST OUTPUT
import re
import sys

HEADER = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops$")
MEMBER = re.compile(r"^  (\S+)(?: (\S+))?$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
PORTS = 16


def fail(message):
    sys.exit(f"scan_chain_taps: {message}")


def read_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                if int(header.group(1)) != len(chains):
                    fail(f"{path}:{number}: chain {header.group(1)} out of order")
                chains.append({"domain": header.group(2), "count": int(header.group(3)), "flops": [], "spares": set()})
            elif member and chains:
                if member.group(2) not in (None, "spare"):
                    fail(f"{path}:{number}: unknown tag '{member.group(2)}' on {member.group(1)}")
                # the report keeps the database's escapes, the netlist drops them
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", member.group(1)))
                if member.group(2):
                    chains[-1]["spares"].add(len(chains[-1]["flops"]) - 1)
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
    return chains


def read_instances(path):
    instances = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2)
                instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    return instances


def identifier(name):
    return name if PLAIN.match(name) else f"\\{name} "


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chain_taps.py CHAIN_REPORT NETLIST OUTPUT")
    report, netlist, output = sys.argv[1:]

    chains = read_report(report)
    if len(chains) != PORTS:
        fail(f"{report} has {len(chains)} chains, the block has {PORTS} scan ports")
    instances = read_instances(netlist)

    seen = set()
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["count"] or chain["count"] == 0:
            fail(f"chain {index} lists {len(chain['flops'])} flops, its header says {chain['count']}")
        for position, flop in enumerate(chain["flops"]):
            if flop in seen:
                fail(f"{flop} is listed twice")
            seen.add(flop)
            cell = instances.get(flop)
            if cell is None:
                fail(f"chain {index} flop {flop} is not in {netlist}")
            # the expected inversion counts one per flop, which holds for the QN-only scan flop and for a
            # spare QN flop whose scan mux and scan input inverter the ECO added
            if position in chain["spares"]:
                if not cell.startswith("DFFHQN"):
                    fail(f"chain {index} flop {flop} is tagged spare but is a {cell}, not a DFFHQN flop")
            elif not cell.startswith("SDFH"):
                fail(f"chain {index} flop {flop} is a {cell}, not a scan flop")

    lengths = [chain["count"] for chain in chains]
    firsts = [sum(lengths[:index]) for index in range(len(chains))]
    with open(output, "w") as header:
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int FLOPS = {sum(lengths)};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam int FIRST [CHAINS] = '{{{', '.join(map(str, firsts))}}};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(length % 2) for length in lengths)}}};\n")
        header.write("logic tap [FLOPS];\n")
        position = 0
        for chain in chains:
            for flop in chain["flops"]:
                header.write(f"assign tap[{position}] = dut.{identifier(flop)}.QN;\n")
                position += 1
    print(f"scan_chain_taps: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
