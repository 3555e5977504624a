"""Put the routed tie nets of the routing session into the DEF of the placed spares.

Only the statements of the routed nets change. Vias that the router generated and the placed DEF
lacks join its VIAS section.
"""

import argparse
import fnmatch
import re

from hold_nets import split_sections, statements


def via_blocks(body):
    blocks = {}
    name = None
    for line in body[1:-1]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            blocks[name] = [line]
        elif name is not None:
            blocks[name].append(line)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("routed_def")
    parser.add_argument("def_out")
    parser.add_argument("--route", action="append", required=True, help="pattern of the routed nets")
    args = parser.parse_args()

    routed_sections = split_sections(open(args.routed_def).read().splitlines())
    routed = {}
    new_vias = {}
    for name, body in routed_sections:
        if name == "NETS":
            for statement in statements(body):
                routed[statement.split()[1]] = statement
    for _, body in routed_sections:
        for index, line in enumerate(body):
            if line.startswith("VIAS "):
                end = next(i for i in range(index, len(body)) if body[i].startswith("END VIAS"))
                new_vias = via_blocks(body[index:end + 1])

    placed = open(args.placed_def).read().splitlines()
    sections = split_sections(placed)
    out = []
    replaced = 0
    for name, body in sections:
        if name != "NETS":
            out.extend(body)
            continue
        nets = statements(body)
        out.append(f"NETS {len(nets)} ;")
        for statement in nets:
            net = statement.split()[1]
            if any(fnmatch.fnmatchcase(net, pattern) for pattern in args.route):
                if net not in routed or "+ ROUTED" not in routed[net]:
                    raise SystemExit(f"splice_ties: {net} has no wires in {args.routed_def}")
                statement = routed[net]
                replaced += 1
            out.append(f"    {statement} ;")
        out.append("END NETS")

    # Generated vias that the routed nets use
    used = set()
    for net, statement in routed.items():
        if any(fnmatch.fnmatchcase(net, pattern) for pattern in args.route):
            used.update(word for word in statement.split() if word in new_vias)
    have = set()
    start = None
    for index, line in enumerate(out):
        if line.startswith("VIAS "):
            start = index
        elif start is not None and line.startswith("END VIAS"):
            have = set(via_blocks(out[start:index + 1]))
            break
    missing = sorted(used - have)
    if missing:
        if start is None:
            raise SystemExit("splice_ties: the placed DEF has no VIAS section")
        count = int(out[start].split()[1])
        block = [line for via in missing for line in new_vias[via]]
        out[start] = f"VIAS {count + len(missing)} ;"
        out[start + 1:start + 1] = block

    open(args.def_out, "w").write("\n".join(out) + "\n")
    print(f"splice_ties: {replaced} nets spliced, {len(missing)} generated vias added")
    if replaced != len([n for n in routed if any(fnmatch.fnmatchcase(n, p) for p in args.route)]):
        raise SystemExit("splice_ties: routed nets and placed nets differ")


if __name__ == "__main__":
    main()
