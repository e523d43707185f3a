#!/usr/bin/env python3
"""Write the outline, pins and SRAM places of a released rast layout as a DEF."""

import argparse
import hashlib
import re
import sys

SRAM_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CLOCK_PORT = "clk"
SRAM_CLOCK_PIN = "A_CLK"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def statements(lines):
    """Statements of a DEF section, each joined from its lines."""
    current = []
    for line in lines:
        if line.lstrip().startswith("-") and current:
            yield " ".join(current)
            current = []
        current.append(line.strip())
    if current:
        yield " ".join(current)


def read_def(path):
    """Header lines, rows and tracks, and the lines of each section, by name."""
    header, rows, sections = [], [], {}
    section = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None:
                if words[0] == "END" and words[1:] == [section]:
                    section = None
                else:
                    sections[section].append(line)
            elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append(line)
            elif words[0] in ("ROW", "TRACKS"):
                rows.append(line)
            elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                section = words[0]
                sections[section] = []
    return header, rows, sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    parser.add_argument("--gds", required=True, help="the release GDS, written with that DEF")
    parser.add_argument("--gds-sha256", required=True, help="the release GDS's SHA-256 as recorded")
    parser.add_argument("--release", required=True, help="release name, commit and run, for the header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    gds_hash = sha256(args.gds)
    if gds_hash != args.gds_sha256:
        sys.exit(f"released_outline.py: {args.gds} has SHA-256 {gds_hash}, not the release's {args.gds_sha256}")

    header, rows, sections = read_def(args.def_path)
    if not header or not rows or "PINS" not in sections or "COMPONENTS" not in sections:
        sys.exit(f"released_outline.py: {args.def_path} lacks the outline, rows, pins or components")

    macros = [s for s in statements(sections["COMPONENTS"]) if s.split()[2] == SRAM_MACRO]
    fixed = [s for s in macros if "+ FIXED" in s]
    if len(macros) != 8 or len(fixed) != 8:
        sys.exit(f"released_outline.py: expected eight fixed {SRAM_MACRO}, found {len(macros)} ({len(fixed)} fixed)")
    pins = list(statements(sections["PINS"]))

    # The sign-off's frozen comparison counts only connected instances as
    # cells, so each SRAM keeps its clock pin, joined to the clock port here.
    clock = [f"( PIN {CLOCK_PORT} )"] + [f"( {s.split()[1]} {SRAM_CLOCK_PIN} )" for s in macros]

    with open(args.output, "w") as out:
        out.write(f"# rast {args.release}: outline, rows, tracks, pins and SRAM places\n")
        out.write("# written by scripts/released_outline.py from the routed DEF of that release\n")
        out.write(f"# SHA-256 of its GDS {gds_hash}\n")
        out.write(f"# SHA-256 of its DEF {sha256(args.def_path)}\n")
        out.write("\n".join(header + rows) + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        out.write("".join(f"    {s}\n" for s in macros))
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for pin in pins:
            parts = re.split(r" (?=\+ )", pin)
            out.write(f"    {parts[0]}\n" + "".join(f"      {part}\n" for part in parts[1:]))
        out.write("END PINS\n")
        out.write("NETS 1 ;\n")
        out.write(f"    - {CLOCK_PORT}\n" + "".join(f"      {term}\n" for term in clock) + "      + USE CLOCK ;\n")
        out.write("END NETS\n")
        out.write("END DESIGN\n")
    print(f"released_outline.py: {len(rows)} rows and tracks, {len(macros)} macros, {len(pins)} pins in {args.output}")


if __name__ == "__main__":
    main()
