#!/usr/bin/env python3
# ============================================================================
# group_boxes.py  Top with unit groups replaced by black boxes
# ============================================================================

import argparse
import json
import re
from pathlib import Path

IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
NUMBER = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|'[01xXzZ]")
DECLARATION = re.compile(r"^[ \t]*logic\b[^;\n]*;[ \t]*\n", re.M)
KEYWORDS = {"input", "output", "inout", "logic", "wire", "signed", "unsigned"}


def fail(message):
    raise SystemExit(f"group_boxes: {message}")


def blank_comments(text):
    # Comments become spaces, so that offsets into the source still hold
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", spaces, text, flags=re.S)


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    fail(f"unbalanced parentheses after offset {start}")


def width(range_text, name):
    if not range_text:
        return 1
    bounds = range_text.strip("[] ").split(":")
    if len(bounds) != 2 or not all(re.fullmatch(r"[\d\s+\-*]+", bound) for bound in bounds):
        fail(f"width of {name} is not a constant range: {range_text}")
    high, low = (eval(bound) for bound in bounds)
    if low != 0:
        fail(f"range of {name} does not end at 0: {range_text}")
    return high + 1


def packed(range_text, name):
    bits = width(range_text, name)
    return f"[{bits - 1}:0]" if bits > 1 else ""


# ----------------------------------------------------------------------------
# Module headers
# ----------------------------------------------------------------------------

def port_declarations(header, module):
    ports = {}
    direction = None
    for piece in header.split(","):
        piece = piece.strip()
        if not piece:
            continue
        match = re.match(r"(input|output|inout)\b", piece)
        if match:
            direction = match.group(1)
        if direction is None:
            fail(f"{module} has a port without a direction: {piece}")
        names = [word for word in IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", " ", piece)) if word not in KEYWORDS]
        if len(names) != 1:
            fail(f"{module} has a port declaration that is not understood: {piece}")
        range_match = re.search(r"\[[^\]]*\]", piece)
        ports[names[0]] = (direction, range_match.group(0) if range_match else "")
    return ports


def module_ports(sources, module):
    for path in sources:
        text = blank_comments(Path(path).read_text())
        match = re.search(rf"^\s*module\s+{module}\b\s*(#\s*\()?", text, re.M)
        if not match:
            continue
        position = match.end()
        if match.group(1):
            position = closing(text, match.end() - 1) + 1
        start = text.index("(", position)
        return port_declarations(text[start + 1:closing(text, start)], module)
    fail(f"module {module} is in none of the design's sources")


# ----------------------------------------------------------------------------
# Instances of a group in the top
# ----------------------------------------------------------------------------

def instances(text, module):
    found = []
    for match in re.finditer(rf"^[ \t]*{module}\b\s*(#\s*\()?", text, re.M):
        position = match.end()
        if match.group(1):
            position = closing(text, match.end() - 1) + 1
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if not name:
            fail(f"instance of {module} without a name at offset {match.start()}")
        start = position + name.end() - 1
        end = closing(text, start)
        if not re.match(r"\s*;", text[end + 1:]):
            fail(f"instance {name.group(1)} of {module} does not end with ');'")
        found.append((match.start(), text.index(";", end) + 1, name.group(1), text[start + 1:end]))
    return found


def connections(body, instance):
    if re.search(r"\.\*", body):
        fail(f"instance {instance} connects by .*, which hides its boundary")
    pairs = {}
    for piece in body.split("\n"):
        piece = piece.strip().rstrip(",")
        if not piece:
            continue
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", piece)
        if not match:
            fail(f"instance {instance} has a connection that is not one named port a line: {piece}")
        pairs[match.group(1)] = match.group(2).strip()
    return pairs


def enclosing_loop(text, start, end, instance):
    # An instance inside a generate loop goes with the loop, which must hold it alone
    before = re.search(r"for\s*\(\s*genvar\s+(\w+)\b[^)]*\)\s*begin\s*:\s*\w+\s*$", text[:start])
    after = re.match(r"\s*end\b", text[end:])
    depth = len(re.findall(r"\bbegin\b", text[:start])) - len(re.findall(r"\bend\b", text[:start]))
    if before and after and depth == 1:
        line_start = text.rfind("\n", 0, before.start()) + 1
        return line_start, end + after.end(), before.group(1)
    if depth != 0:
        fail(f"instance {instance} sits in a block that holds more than the instance")
    return start, end, None


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def signal_widths(text):
    widths = {}
    header = re.search(r"^\s*module\s+\w+\s*#\s*\(", text, re.M)
    start = text.index("(", closing(text, header.end() - 1) + 1) if header else text.index("(", text.index("module"))
    for name, (_, range_text) in port_declarations(text[start + 1:closing(text, start)], "top").items():
        widths[name] = range_text
    for line in DECLARATION.findall(text):
        match = re.match(r"\s*logic\s*(\[[^\]]*\])?\s*(\w+)\s*;", line)
        if match:
            widths[match.group(2)] = match.group(1) or ""
    return widths


def box_group(text, source, group, modules, sources, qualifiers, release):
    widths = signal_widths(source)
    spans = []
    driven = set()
    read = set()
    for module in modules:
        ports = module_ports(sources, module)
        found = instances(source, module)
        if not found:
            fail(f"no instance of {module} in the top, expected in group {group}")
        for start, end, instance, body in found:
            pairs = connections(body, instance)
            missing = sorted(set(ports) - set(pairs))
            unknown = sorted(set(pairs) - set(ports))
            if missing or unknown:
                fail(f"instance {instance} of {module}: ports {missing} not connected, {unknown} not declared")
            span_start, span_end, genvar = enclosing_loop(source, start, end, instance)
            spans.append((span_start, span_end))
            for port, expression in pairs.items():
                names = {name for name in IDENTIFIER.findall(NUMBER.sub(" ", expression)) if name != genvar}
                for name in names:
                    if name not in widths:
                        fail(f"{instance}.{port} reads {name}, which the top does not declare")
                    direction = ports[port][0]
                    if direction == "inout":
                        fail(f"{instance}.{port} is an inout")
                    (driven if direction == "output" else read).add(name)

    # A signal is on the boundary where the rest of the top names it
    spans.sort()
    rest = source
    for span_start, span_end in reversed(spans):
        rest = rest[:span_start] + rest[span_end:]
    outside = DECLARATION.sub("", rest)
    boundary = {name for name in driven | read if re.search(rf"\b{name}\b", outside)}
    outputs = sorted(boundary & driven)
    inputs = sorted(boundary - driven)
    undriven = sorted((read - driven) - boundary)
    if undriven:
        fail(f"group {group} reads {undriven}, which nothing outside drives")
    if not inputs or not outputs:
        fail(f"group {group} has no inputs or no outputs on its boundary")
    internal = sorted((driven | read) - boundary)

    # An output that the group proof compares only under a condition gets a
    # free twin, which the release side passes on in all other cycles
    qualified = {name: condition for name, condition in qualifiers.items() if name in outputs}
    for name, condition in qualified.items():
        if condition not in widths or width(widths[condition], condition) != 1:
            fail(f"condition {condition} of {name} is not a one-bit signal of the top")

    ports = [("input", name) for name in inputs] + [("output", name) for name in outputs]
    ports += [("output", f"unchecked_{name}") for name in sorted(qualified)]
    indent = re.match(r"[ \t]*", source[spans[0][0]:]).group(0)
    instance = [f"{indent}{group}_box u_{group} ("]
    column = max(len(name) for _, name in ports)
    for _, name in ports:
        net = name
        if name in qualified and release:
            net = f"checked_{name}"
        elif name.startswith("unchecked_") and not release:
            net = ""
        instance.append(f"{indent}    .{name:<{column}} ({net}),")
    instance[-1] = instance[-1].rstrip(",")
    instance.append(f"{indent});")

    # The selects go last, after every signal that they name is declared
    selects = []
    if qualified and release:
        for name in sorted(qualified):
            selects.append(f"    logic {packed(widths[name], name):<9} checked_{name};")
            selects.append(f"    logic {packed(widths[name], name):<9} unchecked_{name};")
        for name in sorted(qualified):
            selects.append(f"    assign {name} = {qualified[name]} ? checked_{name} : unchecked_{name};")

    declarations = []
    for direction, name in ports:
        range_text = packed(widths[name.removeprefix("unchecked_")], name)
        declarations.append(f"    {direction:<6} logic {range_text:<9} {name}")
    box = f"module {group}_box (\n" + ",\n".join(declarations) + "\n);\nendmodule\n"

    # The box goes where the group's first instance stood
    pieces = []
    last = 0
    for span_start, span_end in spans:
        pieces.append(text[last:span_start])
        if not last:
            pieces.append("\n".join(instance))
        last = span_end
    pieces.append(text[last:])
    boxed = "".join(pieces)
    if selects:
        end = boxed.rindex("endmodule")
        boxed = boxed[:end] + "\n".join(selects) + "\n\n" + boxed[end:]
    for name in internal:
        boxed = re.sub(rf"^[ \t]*logic\s*(\[[^\]]*\])?\s*{name}\s*;[ \t]*\n", "", boxed, flags=re.M)
    return re.sub(r"\n{3,}", "\n\n", boxed), box, inputs, outputs, internal, qualified


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="folder with design.json and the RTL it lists")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=MODULE,MODULE")
    parser.add_argument("--qualify", action="append", default=[], metavar="OUTPUT=CONDITION")
    parser.add_argument("--release", action="store_true", help="pass on qualified outputs only under their condition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    qualifiers = dict(item.partition("=")[::2] for item in arguments.qualify)
    if not all(qualifiers.values()):
        fail(f"qualifier not understood: {arguments.qualify}")

    design = Path(arguments.design)
    manifest = json.loads((design / "design.json").read_text())
    top_name = manifest["top"]
    sources = [design / path for path in manifest["files"]]
    top_path = next((path for path in sources if path.stem == top_name), None)
    if top_path is None:
        fail(f"no source of the top {top_name}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = top_path.read_text()
    boxes = []
    boxed_modules = set()
    for item in arguments.group:
        group, _, module_list = item.partition("=")
        modules = [module for module in module_list.split(",") if module]
        if not group or not modules:
            fail(f"group not understood: {item}")
        text, box, inputs, outputs, internal, qualified = box_group(text, blank_comments(text), group, modules,
                                                                    sources, qualifiers, arguments.release)
        boxes.append(box)
        for name in qualified:
            del qualifiers[name]
        boxed_modules.update(modules)
        print(f"{group}_box: {len(inputs)} inputs, {len(outputs)} outputs, internal {', '.join(internal) or 'none'}")
        print(f"  in  {' '.join(inputs)}")
        print(f"  out {' '.join(outputs)}")
        for name in sorted(qualified):
            print(f"  {name} compared only with {qualified[name]}")

    if qualifiers:
        fail(f"qualified outputs {sorted(qualifiers)} are outputs of no box")

    # Sources of the boxed modules drop out, and the boxes come in
    kept = []
    for path in sources:
        if path == top_path:
            continue
        module = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
        if module and module.group(1) in boxed_modules:
            continue
        kept.append(str(path.resolve()))
    (out / top_path.name).write_text(text)
    (out / "group_boxes.sv").write_text("\n".join(boxes))
    kept += [str((out / "group_boxes.sv").resolve()), str((out / top_path.name).resolve())]
    (out / "sources.txt").write_text("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
