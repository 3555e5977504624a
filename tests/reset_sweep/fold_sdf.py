"""Rewrites the timer's SDF into cell delays that Icarus can annotate, with the wire delays folded in."""
import re
import sys
from collections import defaultdict

# Icarus stops on COND and on triples without a typical value, and takes minutes a line to place an
# INTERCONNECT in a flat netlist. A wire's delay is therefore added to every path out of the pin that it
# drives, which is exact for gate inputs and for the asynchronous clears. A wire into a pin with no path of
# its own (D, scan and macro data pins) is dropped, and one into a clock pin moves the output but not the
# sampling instant. Both are listed with their largest delay. Icarus takes no bit of a bus in a path either,
# so the macro's read paths are merged into one for the whole bus.

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

VALUE = r"\(([-0-9.]*)(?::([-0-9.]*))?(?::([-0-9.]*))?\)"


def largest(fields):
    numbers = [float(field) for field in fields if field]
    return max(numbers) if numbers else None


# WIRES
wire = {}
for match in re.finditer(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)", text):
    load = match.group(2).replace("\\", "")
    if "/" not in load:
        continue
    delays = [largest(group) for group in re.findall(VALUE, match.group(3))]
    delays = [delay for delay in delays if delay is not None]
    wire[load] = max(delays) if delays else 0.0

# CELLS
cells = re.findall(r"\(CELL\s*\(CELLTYPE \"([^\"]+)\"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)\n \)", text, re.S)
output = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "ipoh_txf")', ' (DIVIDER /)', ' (TIMESCALE 1ns)']
used = set()
count = 0
for celltype, instance, body in cells:
    instance = instance.strip()
    if not instance:
        continue
    paths = {}
    order = []
    for source_pin, output_pin, values in re.findall(r"\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)", body):
        groups = re.findall(VALUE, values)
        delays = [largest(group) for group in groups]
        key = (source_pin, re.sub(r"\[\d+\]$", "", output_pin))
        if key not in paths:
            paths[key] = delays
            order.append(key)
        else:
            merged = paths[key]
            for index, delay in enumerate(delays):
                if index >= len(merged):
                    merged.append(delay)
                elif delay is not None:
                    merged[index] = delay if merged[index] is None else max(merged[index], delay)
    if not paths:
        continue
    output.append(' (CELL')
    output.append(f'  (CELLTYPE "{celltype}")')
    output.append(f'  (INSTANCE {instance})')
    output.append('  (DELAY')
    output.append('   (ABSOLUTE')
    for source_pin, output_pin in order:
        pin = f"{instance}/{source_pin}"
        extra = wire.get(pin, 0.0)
        used.add(pin)
        values = " ".join("()" if delay is None else f"({delay + extra:.4f}:{delay + extra:.4f}:{delay + extra:.4f})"
                          for delay in paths[(source_pin, output_pin)])
        output.append(f'    (IOPATH {source_pin} {output_pin} {values})')
    output.append('   )')
    output.append('  )')
    output.append(' )')
    count += 1
output.append(')')
open(target, "w").write("\n".join(output) + "\n")

# REPORT
dropped = defaultdict(lambda: [0, 0.0, ""])
for load, delay in wire.items():
    if load in used:
        continue
    pin = re.sub(r"\[\d+\]$", "", load.split("/")[1])
    entry = dropped[pin]
    entry[0] += 1
    if delay >= entry[1]:
        entry[1] = delay
        entry[2] = load
clock_pins = [(delay, load) for load, delay in wire.items() if load in used and load.endswith(("/CLK", "/A_CLK"))]
print(f"fold_sdf: {count} cells, {len(wire)} wire delays, {len(wire) - sum(e[0] for e in dropped.values())} folded")
for pin, (number, delay, load) in sorted(dropped.items(), key=lambda item: -item[1][1]):
    print(f"fold_sdf: dropped {number} wire delays into {pin} pins, largest {delay:.4f} ns at {load}")
if clock_pins:
    delay, load = max(clock_pins)
    print(f"fold_sdf: largest wire delay into a clock pin, folded into its output paths: {delay:.4f} ns at {load}")
