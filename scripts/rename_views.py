#!/usr/bin/env python3
# Hand-off views under another cell name

import argparse
import itertools
import os
import re
import struct
import sys

# View, file suffix and format, in the order they are written and checked
VIEWS = [
    ("lef", ".lef", "lef"),
    ("lib_ss", "_ss.lib", "liberty"),
    ("lib_ff", "_ff.lib", "liberty"),
    ("sdc_ss", "_ss.sdc", "sdc"),
    ("sdc_ff", "_ff.sdc", "sdc"),
    ("netlist", ".v", "verilog"),
    ("spef", ".spef", "spef"),
    ("gds", ".gds", "gds"),
]


class Mismatch(Exception):
    pass


def say(message):
    print(f"rename: {message}", flush=True)


# Statements that name the cell, per format: (key, pattern with the name in group "name", required)
# Only these are renamed. Every other occurrence of the old name, such as a prefix of an instance or
# library name, stays as it is. Liberty's library name is the cell name with the corner's suffix.
def name_rules(text_format, suffix):
    corner = re.escape(suffix[:-len(".lib")]) if text_format == "liberty" else ""
    rules = {
        "lef": [
            ("MACRO", r"^(?P<head>MACRO\s+)(?P<name>\S+)(?P<tail>\s*)$", True),
            ("FOREIGN", r"^(?P<head>\s+FOREIGN\s+)(?P<name>\S+)(?P<tail>(\s.*)?)$", True),
            ("END", r"^(?P<head>END\s+)(?P<name>\S+)(?P<tail>\s*)$", True),
        ],
        "liberty": [
            ("library", r'^(?P<head>\s*library\s*\(\s*"?)(?P<name>[^\s")]+)(?P<tail>' + corner + r'"?\s*\)\s*\{?\s*)$', True),
            ("cell", r'^(?P<head>\s*cell\s*\(\s*"?)(?P<name>[^\s")]+)(?P<tail>"?\s*\)\s*\{?\s*)$', True),
        ],
        "verilog": [
            ("module", r"^(?P<head>\s*module\s+)(?P<name>[A-Za-z_][\w$]*)(?P<tail>(\s*[(#;].*)?\s*)$", True),
        ],
        "spef": [
            ("*DESIGN", r'^(?P<head>\*DESIGN\s+")(?P<name>[^"]+)(?P<tail>"\s*)$', True),
        ],
        "sdc": [
            ("current_design", r"^(?P<head>\s*current_design\s+\{?)(?P<name>[^\s}]+)(?P<tail>\}?\s*)$", False),
        ],
    }[text_format]
    return [(key, re.compile(pattern, re.S), required) for key, pattern, required in rules]


# Match a line against the rules and return the key and the name it gives, if it is one of them
def keyed_name(rules, line):
    for key, pattern, _ in rules:
        match = pattern.match(line)
        if match:
            return key, match
    return None, None


def rename_text(source, output, rules, old, new):
    counts = {key: 0 for key, _, _ in rules}
    with open(source, encoding="latin-1", newline="") as reader, \
            open(output, "w", encoding="latin-1", newline="") as writer:
        for line in reader:
            if old in line:
                key, match = keyed_name(rules, line)
                if key and match.group("name") == old:
                    line = match.group("head") + new + match.group("tail")
                    counts[key] += 1
            writer.write(line)
    return counts


# Compare line by line: a line may differ only where it names the cell, and maps back to the source's
# line once the new name is replaced by the old one
def check_text(view, source, output, rules, old, new):
    counts = {key: 0 for key, _, _ in rules}
    lines = 0
    kept = 0
    with open(source, encoding="latin-1", newline="") as first, open(output, encoding="latin-1", newline="") as second:
        while True:
            source_line = first.readline()
            output_line = second.readline()
            if not source_line and not output_line:
                break
            lines += 1
            if not source_line or not output_line:
                raise Mismatch(f"{view}: {'the source' if not source_line else 'the renamed view'} ends at line {lines}")
            if source_line == output_line:
                if old in output_line:
                    key, match = keyed_name(rules, output_line)
                    if key and match.group("name") == old:
                        raise Mismatch(f"{view}: line {lines} still names {old} in its {key} statement: "
                                       f"{output_line.strip()[:120]}")
                    kept += 1
                continue
            key, match = keyed_name(rules, output_line) if new in output_line else (None, None)
            if key and match.group("name") == new and match.group("head") + old + match.group("tail") == source_line:
                counts[key] += 1
                continue
            raise Mismatch(f"{view}: line {lines} differs in more than the name: source "
                           f"'{source_line.strip()[:120]}', renamed '{output_line.strip()[:120]}'")
    for key, _, required in rules:
        if required and counts[key] == 0:
            raise Mismatch(f"{view}: no {key} statement renamed")
    return counts, lines, kept


# GDS records that carry a cell name (STRNAME, SNAME), and the stamped headers (BGNLIB, BGNSTR)
STRNAME, SNAME = 0x0606, 0x1206
STAMPED = {0x0102, 0x0502}
END_LIBRARY = 0x0400


def gds_records(data, path):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Mismatch(f"gds: {path} ends inside a record header")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise Mismatch(f"gds: {path} has a bad record length at byte {position}")
        yield position, length, kind
        position += length
        if kind == END_LIBRARY:
            return
    raise Mismatch(f"gds: {path} has no end of library record")


def gds_string(data, position, length):
    return bytes(data[position + 4:position + length]).rstrip(b"\0").decode("latin-1")


def gds_name_record(kind, name):
    body = name.encode("latin-1")
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HH", len(body) + 4, kind) + body


def rename_gds(source, output, old, new):
    data = memoryview(open(source, "rb").read())
    pieces = []
    start = 0
    counts = {"STRNAME": 0, "SNAME": 0}
    for position, length, kind in gds_records(data, source):
        end = position + length
        if kind in (STRNAME, SNAME) and gds_string(data, position, length) == old:
            pieces.append(data[start:position])
            pieces.append(gds_name_record(kind, new))
            start = end
            counts["STRNAME" if kind == STRNAME else "SNAME"] += 1
    pieces.append(data[start:])
    with open(output, "wb") as writer:
        for piece in pieces:
            writer.write(piece)
    return counts


# Walk both streams together: records are equal apart from time stamps and the cell's own name
def check_gds(source, output, old, new):
    first = memoryview(open(source, "rb").read())
    second = memoryview(open(output, "rb").read())
    counts = {"STRNAME": 0, "SNAME": 0}
    records = 0
    cells = 0
    defined = set()
    referenced = set()
    pairs = itertools.zip_longest(gds_records(first, source), gds_records(second, output))
    end_a = end_b = 0
    for record_a, record_b in pairs:
        records += 1
        if record_a is None or record_b is None:
            raise Mismatch(f"gds: the {'source' if record_a is None else 'renamed view'} ends at record {records}")
        (position_a, length_a, kind_a), (position_b, length_b, kind_b) = record_a, record_b
        end_a, end_b = position_a + length_a, position_b + length_b
        if kind_a != kind_b:
            raise Mismatch(f"gds: record {records} at byte {position_a} is of type {kind_a:04x} in the source "
                           f"and {kind_b:04x} in the renamed view")
        if kind_a in STAMPED:
            continue
        if kind_a in (STRNAME, SNAME):
            name_a = gds_string(first, position_a, length_a)
            name_b = gds_string(second, position_b, length_b)
            key = "STRNAME" if kind_a == STRNAME else "SNAME"
            if kind_a == STRNAME:
                cells += 1
                defined.add(name_b)
            else:
                referenced.add(name_b)
            if name_a == name_b:
                if name_b == old:
                    raise Mismatch(f"gds: record {records} ({key}) still names {old}")
                continue
            if name_a == old and name_b == new:
                counts[key] += 1
                continue
            raise Mismatch(f"gds: record {records} ({key}) names {name_a} in the source and {name_b} in the renamed view")
        if first[position_a:position_a + length_a] != second[position_b:position_b + length_b]:
            raise Mismatch(f"gds: record {records} at byte {position_a} (type {kind_a:04x}) differs")
    if first[end_a:] != second[end_b:]:
        raise Mismatch("gds: the padding after the end of library differs")
    if counts["STRNAME"] != 1:
        raise Mismatch(f"gds: {counts['STRNAME']} cells renamed, not one")
    tops = sorted(defined - referenced)
    if tops != [new]:
        raise Mismatch(f"gds: top cells of the renamed view are {', '.join(tops) or 'none'}, not {new} alone")
    return counts, records, cells


# Read the renamed GDS back as a layout tool does
def read_back_gds(output, new, cells):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Mismatch(f"gds: cannot read the renamed view back, {error}")
    layout = db.Layout()
    layout.read(output)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [new] or layout.cells() != cells:
        raise Mismatch(f"gds: read back with top cells {tops} and {layout.cells()} cells, "
                       f"expected {new} alone and {cells} cells")
    box = layout.top_cell().dbbox()
    return f"read back: {layout.cells()} cells, top {new} {box.width():.3f} x {box.height():.3f} um"


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views under another cell name and check "
                                                 "that they differ from the source in that name only")
    parser.add_argument("--source", required=True, help="folder of the views to rename")
    parser.add_argument("--out", required=True, help="folder of the renamed views")
    parser.add_argument("--cell", required=True, help="the new cell name")
    parser.add_argument("--source-cell", default="mattock_cvd")
    parser.add_argument("--check", action="store_true", help="check the renamed views that stand in --out, write none")
    parser.add_argument("--only", action="append", choices=[view for view, _, _ in VIEWS],
                        help="the view to take, all of them when not given")
    args = parser.parse_args()
    old, new = args.source_cell, args.cell
    if old == new or not re.fullmatch(r"[A-Za-z_]\w*", new):
        sys.exit(f"rename: the new cell name must be a plain identifier other than {old}, not '{new}'")
    os.makedirs(args.out, exist_ok=True)

    failures = 0
    for view, suffix, text_format in VIEWS:
        if args.only and view not in args.only:
            continue
        source = os.path.join(args.source, old + suffix)
        output = os.path.join(args.out, new + suffix)
        try:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise Mismatch(f"{view}: {source} is missing or empty")
            if text_format == "gds":
                if not args.check:
                    written = rename_gds(source, output, old, new)
                    say(f"gds: wrote {output}, {written['STRNAME']} cell definitions and {written['SNAME']} references renamed")
                if not os.path.isfile(output):
                    raise Mismatch(f"gds: {output} is missing")
                counts, records, cells = check_gds(source, output, old, new)
                say(f"gds: {records} records of {cells} cells equal apart from time stamps and "
                    f"{counts['STRNAME']} STRNAME, {counts['SNAME']} SNAME renamed")
                say(f"gds: {read_back_gds(output, new, cells)}")
                continue
            rules = name_rules(text_format, suffix)
            if not args.check:
                written = rename_text(source, output, rules, old, new)
                say(f"{view}: wrote {output}, renamed " + ", ".join(f"{key} {count}" for key, count in written.items()))
            if not os.path.isfile(output):
                raise Mismatch(f"{view}: {output} is missing")
            counts, lines, kept = check_text(view, source, output, rules, old, new)
            say(f"{view}: {lines} lines equal apart from " + ", ".join(f"{key} {count}" for key, count in counts.items())
                + f"; {kept} other lines hold {old} within other names and are unchanged")
        except Mismatch as error:
            failures += 1
            say(f"FAIL {error}")

    if failures:
        say(f"FAIL {failures} views differ from the source in more than the cell name")
        return 1
    say(f"PASS every view in {args.out} differs from {args.source} in the cell name only ({old} to {new})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
