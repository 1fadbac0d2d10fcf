#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit("module %s not found in %s" % (module, netlist))
    end = text.index("endmodule", start.end())
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text[start.end():end], re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def chain_lengths(listing):
    lengths = collections.Counter()
    for number, line in enumerate(open(listing), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit("%s:%d: not a chain line: %r" % (listing, number, line))
        lengths[int(fields[0])] += 1
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.tsv of this level")
parser.add_argument("--tile-chains", help="scan_chains.tsv of the tile, for chains that pass through tiles")
parser.add_argument("--tile-chain-count", type=int, default=4)
parser.add_argument("--tiles", type=int, default=0, help="tile instances, whose chains take ports 0 up")
parser.add_argument("--instance", required=True)
parser.add_argument("--lengths", required=True)
arguments = parser.parse_args()

ports = read_ports(arguments.netlist, arguments.module)
widths = {name: width for _, name, width in ports}
for name in ("scan_en", "scan_in", "scan_out"):
    if name not in widths:
        sys.exit("%s has no port %s" % (arguments.module, name))
chains = widths["scan_in"]

# chain lengths by port
lengths = chain_lengths(arguments.chains)
if arguments.tiles:
    tile_lengths = chain_lengths(arguments.tile_chains)
    for tile in range(arguments.tiles):
        for chain in range(arguments.tile_chain_count):
            lengths[tile * arguments.tile_chain_count + chain] += tile_lengths[chain]
missing = [str(chain) for chain in range(chains) if lengths[chain] == 0]
if missing:
    sys.exit("no flops listed for chain %s" % ", ".join(missing))
extra = [str(chain) for chain in lengths if chain >= chains]
if extra:
    sys.exit("chain %s listed but %s has only %d scan inputs" % (", ".join(extra), arguments.module, chains))
with open(arguments.lengths, "w") as output:
    for chain in range(chains):
        output.write("%x\n" % lengths[chain])

# instance with every clock on the shift clock, resets off and other inputs low
connections = []
for direction, name, width in ports:
    if name == "scan_en":
        value = "1'b1"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif direction == "output":
        value = ""
    elif name.endswith("clk"):
        value = "clock"
    elif name.endswith("rst_n"):
        value = "1'b1"
    else:
        value = "'0"
    connections.append("    .%s (%s)" % (name, value))
with open(arguments.instance, "w") as output:
    output.write("  %s dut (\n%s\n  );\n" % (arguments.module, ",\n".join(connections)))

print(" ".join(str(lengths[chain]) for chain in range(chains)))
