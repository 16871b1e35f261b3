#!/usr/bin/env python3
import argparse
import collections
import re
import sys

DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON"}


def read_def(path):
    masters = {}
    nets = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                masters[fields[1]] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = []
                    text = text[len("- " + name):]
                if name is not None:
                    nets[name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
    if not masters or not nets:
        sys.exit(f"buffer_roots.py: no components or nets in {path}")
    return masters, nets


def is_buffer(masters, inst):
    return re.match(r"(BUF|HB)", masters.get(inst, "")) is not None


# Each repair buffer is traced up through other buffers to the port, register, macro or gate that drives the
# tree it belongs to.
def classify(masters, nets):
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            input_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets[net]:
            if inst != "PIN" and (pin in DRIVER_PINS or pin.startswith("rd_out")):
                return inst, pin
        for inst, pin in nets[net]:
            if inst == "PIN":
                return "PIN", pin
        return None, None

    kinds = collections.Counter()
    for inst in masters:
        if not is_buffer(masters, inst):
            continue
        if inst.startswith("input") or inst.startswith("output"):
            kinds["port buffers"] += 1
            continue
        if not inst.startswith("load_slew"):
            kinds["synthesis buffers"] += 1
            continue
        net = input_net.get((inst, "A"))
        root = None
        for _ in range(100):
            if net is None:
                break
            root, pin = driver(net)
            if root and root != "PIN" and is_buffer(masters, root) and not root.startswith("input"):
                net = input_net.get((root, "A"))
                continue
            if root and root.startswith("input"):
                net = input_net.get((root, "A"))
                root, pin = driver(net) if net else (None, None)
            break
        master = masters.get(root, "")
        if root == "PIN":
            kinds["scan_en tree" if pin == "scan_en" else "other input ports"] += 1
        elif root is None:
            kinds["untraced"] += 1
        elif master.startswith(("SDFH", "DFF", "ASYNC")):
            kinds["register outputs"] += 1
        elif master.startswith("fakeram"):
            kinds["SRAM outputs"] += 1
        elif master.startswith(("FAx", "HAx")):
            kinds["adder outputs (multiplier)"] += 1
        elif master.startswith("ICG"):
            kinds["clock gate outputs"] += 1
        elif re.search(r"xp\d+_", master):
            kinds["gates of the smallest sizes (xp33 to xp67)"] += 1
        else:
            kinds["gates of size x1 and up"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="buffers of a placed DEF by what drives their tree")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    tables = [classify(*read_def(path)) for path in args.defs]
    kinds = sorted(set().union(*tables), key=lambda kind: -tables[0][kind])
    width = max(len(kind) for kind in kinds)
    print(f"{'driver':{width}}  " + "  ".join(f"{path:>12.12}" for path in args.defs))
    for kind in kinds + ["total"]:
        counts = [sum(table.values()) if kind == "total" else table[kind] for table in tables]
        print(f"{kind:{width}}  " + "  ".join(f"{count:12d}" for count in counts))


if __name__ == "__main__":
    main()
