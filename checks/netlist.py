# Netlist and DEF readers for the checks

import gzip
import re


class ParseError(Exception):
    pass


KEYWORDS = {
    "wire", "input", "output", "inout", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "logic", "parameter", "localparam", "defparam",
    "specify", "endspecify", "initial", "always", "genvar", "timeunit",
    "timeprecision", "function", "task", "integer",
}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def is_standard_cell(master):
    return re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master) is not None


def cell_threshold(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


def is_physical_only(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = []
        self.assigns = []


def split_bits(text):
    """Expand a net expression into single-bit names where it is a plain name or part-select."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in split_top_level(text[1:-1]):
            bits.extend(split_bits(part))
        return bits
    return [text]


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_verilog(path):
    """Read a structural Verilog netlist into modules of instances with pin-to-net maps."""
    with open_text(path) as handle:
        text = handle.read()

    # Protect escaped names, then drop comments and attributes
    escaped = []

    def protect(match):
        escaped.append(match.group(0).rstrip())
        return f" @ESC{len(escaped) - 1}@ "

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+\s", protect, text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    def restore(word):
        return re.sub(r"@ESC(\d+)@", lambda m: escaped[int(m.group(1))], word).strip()

    modules = {}
    for body in re.finditer(r"\bmodule\s+([^\s(;#]+)\s*(#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(restore(body.group(1)))
        module.ports = [restore(p) for p in split_top_level(body.group(4) or "") if p.strip()]
        ansi_ports = module.ports
        module.ports = []
        for port in ansi_ports:
            words = port.split()
            module.ports.append(words[-1])
            if words[0] in ("input", "output", "inout"):
                module.directions[words[-1]] = (words[0], None)

        for statement in body.group(5).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(wire|reg|logic)?\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                if match is None:
                    raise ParseError(f"{path}: port declaration not understood: {statement[:80]}")
                span = (int(match.group(4)), int(match.group(5))) if match.group(3) else None
                for name in match.group(6).split(","):
                    module.directions[restore(name)] = (match.group(1), span)
                continue
            if head == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
                if match is None:
                    raise ParseError(f"{path}: assignment not understood: {statement[:80]}")
                left = [restore(b) for b in split_bits(match.group(1))]
                right = [restore(b) for b in split_bits(match.group(2))]
                module.assigns.append((left, right))
                continue
            if head in KEYWORDS:
                continue
            match = re.match(r"(\S+)\s+(#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if match is None:
                raise ParseError(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = restore(match.group(1)), restore(match.group(3)), match.group(4)
            pins = {}
            for connection in split_top_level(connections):
                pin = re.match(r"\s*\.\s*(\S+?)\s*\((.*)\)\s*$", connection, flags=re.S)
                if pin is None:
                    raise ParseError(f"{path}: connection not understood in {name}: {connection[:80]}")
                net = pin.group(2).strip()
                pins[pin.group(1)] = restore(net) if net else None
            module.instances.append((master, name, pins))
        modules[module.name] = module

    if not modules:
        raise ParseError(f"{path}: no module found")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise ParseError(f"module {name} not found")
        return modules[name]
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {[m.name for m in tops]}")
    return tops[0]


def flat_masters(modules, top):
    """Count leaf masters below a top module, expanding every submodule instance."""
    counts = {}

    def walk(module, weight):
        for master, _, _ in module.instances:
            if master in modules:
                walk(modules[master], weight)
            else:
                counts[master] = counts.get(master, 0) + weight

    walk(top, 1)
    return counts


def read_def_components(path):
    """Read the COMPONENTS section of a DEF: name, master and placement status."""
    components = []
    declared = None
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if section is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        words = record.split()
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: component not understood: {record[:80]}")
        status = None
        for keyword in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if f"+ {keyword}" in record:
                status = keyword
        location = None
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if match:
            location = (int(match.group(2)), int(match.group(3)), match.group(4))
        components.append({"name": words[1], "master": words[2], "status": status, "location": location})
    if len(components) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components, text
