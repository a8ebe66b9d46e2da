#!/usr/bin/env python3
"""usage: merge_spef.py TOP_SPEF SLICE_SPEF FLAT_SPEF INSTANCE...

OpenSTA replaces a corner's parasitics at each read_spef, and it times a net that crosses into a
slice only as one network from its driver to every load. The top and every slice copy therefore
go into one flat file: each copy's name map is renumbered after the top's with the instance's
prefix, and the parasitics of a slice port's net join the top net that reaches that port, at the
instance pin that both name.
"""
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
INDEX = re.compile(r"\*(\d+)")


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    header, _, rest = text.partition("\n*NAME_MAP\n")
    names, _, rest = rest.partition("\n*PORTS\n")
    ports, _, nets = rest.partition("\n*D_NET ")
    if not nets:
        sys.exit(f"{path} has no name map, ports or nets")
    units = [line for line in header.splitlines() if line.startswith(HEADER_KEYS)]
    blocks = []
    for chunk in ("*D_NET " + nets).split("\n*D_NET ")[0:]:
        chunk = chunk if chunk.startswith("*D_NET ") else "*D_NET " + chunk
        lines = chunk.strip().splitlines()
        block = {"name": lines[0].split()[1], "cap": float(lines[0].split()[2]),
                 "conn": [], "caps": [], "res": []}
        section = None
        for line in lines[1:]:
            words = line.split()
            if not words or words[0] == "*END":
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section == "*CONN":
                block["conn"].append(words)
            elif section == "*CAP":
                block["caps"].append(words[1:])
            elif section == "*RES":
                block["res"].append(words[1:])
        blocks.append(block)
    return header, names.strip().splitlines(), ports, blocks, units


def write_block(flat, block):
    flat.write(f"*D_NET {block['name']} {block['cap']:g}\n*CONN\n")
    for words in block["conn"]:
        flat.write(" ".join(words) + "\n")
    flat.write("*CAP\n")
    for number, words in enumerate(block["caps"], 1):
        flat.write(f"{number} {' '.join(words)}\n")
    flat.write("*RES\n")
    for number, words in enumerate(block["res"], 1):
        flat.write(f"{number} {' '.join(words)}\n")
    flat.write("*END\n\n")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top_spef, slice_spef, flat_spef, *instances = sys.argv[1:]
    top_header, top_names, top_ports, top_blocks, top_units = read_spef(top_spef)
    _, slice_names, slice_ports, slice_blocks, slice_units = read_spef(slice_spef)
    if top_units != slice_units:
        sys.exit(f"units differ: {top_units} against {slice_units}")

    index_of = {line.split(" ", 1)[1]: line.split(" ", 1)[0] for line in top_names}
    missing = [instance for instance in instances if instance not in index_of]
    if missing:
        sys.exit(f"the top SPEF names no {' '.join(missing)}")
    port_names = {line.split()[0] for line in slice_ports.splitlines() if line.strip()}
    reaching = {}
    for block in top_blocks:
        for words in block["conn"]:
            if words[0] == "*I":
                reaching[words[1]] = block

    offset = max(int(line.split()[0][1:]) for line in top_names)
    count = max(int(line.split()[0][1:]) for line in slice_names)
    joined = 0
    copies = []
    for copy, instance in enumerate(instances):
        base = offset + copy * count
        pin = index_of[instance]

        def node(token):
            if token.startswith("*"):
                return INDEX.sub(lambda match: f"*{int(match.group(1)) + base}", token, count=1)
            if token in port_names:
                return f"{pin}:{token}"
            return token

        for block in slice_blocks:
            conn = [[words[0], node(words[1])] + words[2:] for words in block["conn"] if words[0] != "*P"]
            caps = [[node(word) for word in words[:-1]] + words[-1:] for words in block["caps"]]
            res = [[node(word) for word in words[:-1]] + words[-1:] for words in block["res"]]
            ports = [words[1] for words in block["conn"] if words[0] == "*P"]
            target = reaching.get(f"{pin}:{ports[0]}") if ports else None
            if target is not None:
                target["conn"] += conn
                target["caps"] += caps
                target["res"] += res
                target["cap"] += block["cap"]
                joined += 1
                continue
            conn += [["*I", f"{pin}:{port}", "I"] for port in ports]
            copies.append({"name": node(block["name"]), "cap": block["cap"],
                           "conn": conn, "caps": caps, "res": res})

    with open(flat_spef, "w") as flat:
        flat.write(top_header + "\n*NAME_MAP\n" + "\n".join(top_names) + "\n")
        for copy, instance in enumerate(instances):
            base = offset + copy * count
            for line in slice_names:
                index, name = line.split(" ", 1)
                flat.write(f"*{int(index[1:]) + base} {instance}/{name}\n")
        flat.write("\n*PORTS\n" + top_ports.strip("\n") + "\n\n")
        for block in top_blocks + copies:
            write_block(flat, block)
    print(f"{flat_spef}: top and {len(instances)} copies of the slice, {joined} port nets joined")


if __name__ == "__main__":
    main()
