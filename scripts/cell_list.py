# Cells of a placed level or a netlist

import gzip
import os
import re

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL", "COVER")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class InputError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    """Class and area of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open_text(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "area": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        masters[name]["area"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read the size of {name}: {line.strip()}")
                elif words[:2] == ["END", name]:
                    name = None
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters


def read_def(path):
    """(instance, master) of every component of a DEF file."""
    with open_text(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no COMPONENTS section")
    expected = int(match.group(1))
    instances = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        instances.append((words[1].replace("\\", ""), words[2]))
    if len(instances) != expected:
        raise InputError(f"{path} announces {expected} components and holds {len(instances)}")
    return instances


def read_netlist(path, top=None):
    """(hierarchical instance, master) of every leaf cell below the top module of a Verilog netlist."""
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        cells = []
        for statement in match.group(2).split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            found = re.match(rf"\s*({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\(", statement, re.S)
            if not found:
                raise InputError(f"{path}: cannot read the statement '{' '.join(words)[:80]}' of {match.group(1)}")
            cells.append((found.group(2).replace("\\", ""), found.group(1)))
        modules[match.group(1)] = cells
    if not modules:
        raise InputError(f"{path} holds no module")
    if top is None:
        used = {master for cells in modules.values() for _, master in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise InputError(f"{path}: give the top module, the candidates are {', '.join(roots) or 'none'}")
        top = roots[0]
    if top not in modules:
        raise InputError(f"{path} has no module {top}")
    instances = []

    def walk(module, prefix, depth):
        if depth > 50:
            raise InputError(f"{path}: the hierarchy below {top} is deeper than 50 levels")
        for name, master in modules[module]:
            if master in modules:
                walk(master, prefix + name + "/", depth + 1)
            else:
                instances.append((prefix + name, master))

    walk(top, "", 0)
    return instances


def read_instances(path, top=None):
    if re.search(r"\.def(\.gz)?$", path):
        return read_def(path)
    if re.search(r"\.(v|sv)(\.gz)?$", path):
        return read_netlist(path, top)
    raise InputError(f"{path} is neither a DEF file nor a Verilog netlist")


def kind(master, masters, blocks):
    """macro, physical or cell, by the LEF class of the master."""
    if master in blocks:
        return "macro"
    if master not in masters:
        raise InputError(f"no LEF macro for the master {master}")
    lef_class = masters[master]["class"]
    if lef_class.startswith(("BLOCK", "PAD", "RING")):
        return "macro"
    if lef_class.startswith(PHYSICAL_CLASSES):
        return "physical"
    if lef_class.startswith("CORE"):
        return "cell"
    raise InputError(f"the master {master} has the LEF class '{lef_class}', which is not counted")


def flavour(master):
    found = FLAVOUR.search(master)
    if not found:
        raise InputError(f"the cell {master} has no threshold-voltage suffix")
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[found.group(1)]


def leaf_name(instance):
    return re.split(r"(?<!\\)/", instance)[-1]
