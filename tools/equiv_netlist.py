import argparse
import re
import sys


# Removed ports become plain wires, as the reference leaves them out.
def remove_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        pattern = re.compile(r"(,\s*%s\b|\b%s\s*,\s*)" % (port, port))
        header, count = pattern.subn("", header, count=1)
        if count != 1:
            sys.exit("port %s is not in the module header" % port)
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % port, re.MULTILINE)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("port %s has no output declaration" % port)
    return header + text[header_end:]


# Cells without pins, such as tap cells, leave the copy.
def drop_cells(text, cells):
    for cell in cells:
        pattern = re.compile(r"^[ \t]*%s\s+\S+\s*\(\s*\);\n" % re.escape(cell), re.MULTILINE)
        text, count = pattern.subn("", text)
        if re.search(r"^\s*%s\s" % re.escape(cell), text, re.MULTILINE):
            sys.exit("an instance of %s has connections" % cell)
        print("dropped %d instances of %s" % (count, cell))
    return text


# The gate that drives one pin of an instance takes the opposite function,
# for the bad case. All these cells have pins A, B and Y.
OPPOSITE = {"NAND2": "NOR2", "NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
DRIVES = {"NAND2": ["x1", "x1p5", "x2", "xp33", "xp5", "xp67"], "NOR2": ["x1", "x1p5", "x2", "xp33", "xp67"], "AND2": ["x2", "x4", "x6"], "OR2": ["x2", "x4", "x6"], "XOR2": ["x1", "x2", "xp5"], "XNOR2": ["x1", "x2", "xp5"]}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def flip_driver(text, instance, pin):
    instances = {match.group(2).strip().lstrip("\\"): match for match in INSTANCE.finditer(text)}
    if instance not in instances:
        sys.exit("no instance %s" % instance)
    connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instances[instance].group(3)))
    if pin not in connections:
        sys.exit("instance %s has no pin %s" % (instance, pin))
    net = connections[pin].strip()
    for match in instances.values():
        if re.search(r"\.Y\(%s\)" % re.escape(net), match.group(3)):
            break
    else:
        sys.exit("no gate drives %s" % net)
    cell = match.group(1)
    found = re.match(r"^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2)(x\w+?)(_ASAP7_75t_\w+)$", cell)
    if found is None:
        sys.exit("the driver %s of %s is a %s, which has no opposite here" % (match.group(2).strip(), net, cell))
    function, drive, flavour = found.groups()
    opposite = OPPOSITE[function]
    if drive not in DRIVES[opposite]:
        drive = DRIVES[opposite][0]
    replacement = opposite + drive + flavour
    print("flipped %s from %s to %s" % (match.group(2).strip(), cell, replacement))
    return text[:match.start(1)] + replacement + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--flip-driver", nargs=2, metavar=("INSTANCE", "PIN"))
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit("%s must hold exactly one module" % options.source)
    text = remove_ports(text, options.remove_port)
    text = drop_cells(text, options.drop_cell)
    if options.flip_driver:
        text = flip_driver(text, *options.flip_driver)
    with open(options.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
