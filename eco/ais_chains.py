"""Write the scan chain report of release 1.2 from release 1.1's and the patched netlist.

Each spare flop that the patch uses is placed in its chain after the flop whose output reaches its
scan input through buffers alone, and the flop that followed that one must now take its scan input
from the spare. The run fails on anything else.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = {}
    for match in CELL.finditer(open(path).read()):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "L_LO", "L_HI"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def source_flop(net, cells, drivers):
    """The register whose output reaches the net through buffers, or None."""
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "Q":
            return name
        if not master.startswith(BUFFERS):
            return None
        net = pins["A"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    units = 1000
    places = {}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.match(r"\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            places[found.group(1)] = (int(found.group(3)) / units, int(found.group(4)) / units)

    # CHAINS OF RELEASE 1.1
    chains = []
    for line in open(args.report):
        if line.startswith("chain "):
            chains.append([line.rstrip("\n"), []])
        elif line.strip():
            chains[-1][1].append(line.rstrip("\n"))

    def entry_name(line):
        return line.split()[-1].replace("\\", "")

    # USED SPARE FLOPS
    used = []
    for name, (master, pins) in sorted(cells.items()):
        if name.startswith("spare_") and "SCD" in pins:
            scan_driver = drivers.get(pins["SCD"], ("", ""))[0]
            if not re.match(r"spare_\d+_tie", scan_driver):
                used.append(name)

    for spare in used:
        before = source_flop(cells[spare][1]["SCD"], cells, drivers)
        if before is None:
            raise SystemExit(f"ais_chains: the scan input of {spare} comes from no register")
        output = cells[spare][1]["Q"]
        for header_and_lines in chains:
            lines = header_and_lines[1]
            index = next((i for i, line in enumerate(lines) if entry_name(line) == before), None)
            if index is None:
                continue
            if index + 1 < len(lines) and not lines[index + 1].strip().startswith("lockup"):
                after = entry_name(lines[index + 1])
                scan_input = cells[after.replace("\\", "")][1]["SCD"]
                if source_flop(scan_input, cells, drivers) != spare:
                    raise SystemExit(f"ais_chains: {after} does not follow {spare}")
            elif not any(pin == "SCD" for _, pin in loads.get(output, [])):
                raise SystemExit(f"ais_chains: nothing follows {spare}")
            x, y = places[spare]
            lines.insert(index + 1, f"  tx_clk   {x:9.2f} {y:9.2f}  {spare}")
            header = header_and_lines[0]
            count = int(re.search(r", (\d+) flops", header).group(1))
            header = header.replace(f", {count} flops", f", {count + 1} flops")
            tx = int(re.search(r"tx_clk (\d+)", header).group(1))
            header_and_lines[0] = re.sub(r"tx_clk \d+", f"tx_clk {tx + 1}", header)
            print(f"ais_chains: {spare} after {before} in {header_and_lines[0].split(':')[0]}", file=sys.stderr)
            break
        else:
            raise SystemExit(f"ais_chains: {before} is on no chain of the report")

    for header, lines in chains:
        print(header)
        for line in lines:
            print(line)


if __name__ == "__main__":
    main()
