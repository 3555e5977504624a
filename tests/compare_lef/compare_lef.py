
import argparse
import sys


def read_macro(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if in_macro:
                raise SystemExit(f"{path}: more than one MACRO")
            in_macro = True
        elif keyword == "SIZE":
            size = (words[1], words[3])
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif keyword == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif keyword == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(words[1:5])
            if pin is not None:
                pins[pin]["shapes"].append((layer, rect))
            elif in_obs:
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise SystemExit(f"{path}: RECT outside a pin or the obstructions: {line.strip()}")
    if size is None or not pins:
        raise SystemExit(f"{path}: no SIZE or no PIN read")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("new")
    args = parser.parse_args()

    size_a, pins_a, obs_a = read_macro(args.released)
    size_b, pins_b, obs_b = read_macro(args.new)
    differences = []
    if size_a != size_b:
        differences.append(f"size {size_a[0]} by {size_a[1]} became {size_b[0]} by {size_b[1]}")
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append(f"pin {name} removed")
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append(f"pin {name} added")
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for field in ("direction", "use"):
            if a[field] != b[field]:
                differences.append(f"pin {name} {field} {a[field]} became {b[field]}")
        layers_a = sorted({layer for layer, _ in a["shapes"]})
        layers_b = sorted({layer for layer, _ in b["shapes"]})
        if layers_a != layers_b:
            differences.append(f"pin {name} layers {layers_a} became {layers_b}")
        elif sorted(a["shapes"]) != sorted(b["shapes"]):
            differences.append(f"pin {name} shapes {sorted(a['shapes'])} became {sorted(b['shapes'])}")
    # Obstructions follow the routing inside the block, so they are listed and not held equal
    notes = []
    for layer in sorted(set(obs_a) | set(obs_b)):
        rects_a = sorted(obs_a.get(layer, []))
        rects_b = sorted(obs_b.get(layer, []))
        if rects_a != rects_b:
            notes.append(f"obstruction on {layer}: {len(rects_a)} rectangles became {len(rects_b)}")

    shapes = sum(len(pin["shapes"]) for pin in pins_a.values())
    print(f"released: {args.released}, size {size_a[0]} by {size_a[1]}, {len(pins_a)} pins, {shapes} pin shapes, "
          f"obstructions on {len(obs_a)} layers")
    print(f"new: {args.new}")
    for note in notes:
        print(f"not compared: {note}")
    for difference in differences:
        print(f"difference: {difference}")
    if differences:
        print(f"COMPARE LEF FAIL: {len(differences)} differences")
        return 1
    print(f"COMPARE LEF PASS: size, {len(pins_a)} pins, their directions, layers and shapes identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
