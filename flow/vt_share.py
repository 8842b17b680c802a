#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit("no COMPONENTS section in the DEF")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_database(path):
    # The database is read by OpenROAD itself, one master name a line.
    script = (f"read_db {{{path}}}\n"
              "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                                capture_output=True, text=True, check=True)
    finally:
        os.unlink(handle.name)
    return re.findall(r"^MASTER (\S+)", result.stdout, re.M)


def read_masters(path):
    if path.endswith(".odb"):
        return masters_from_database(path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    if path.endswith(".def"):
        return masters_from_def(text)
    return masters_from_verilog(text)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances at one level")
    parser.add_argument("design", help="netlist (.v), DEF (.def) or OpenROAD database (.odb)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    for master in read_masters(args.design):
        flavour = STANDARD_CELL.search(master)
        if flavour and not PHYSICAL_ONLY.match(master):
            counts[FLAVOURS[flavour.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.design}: no ASAP7 standard cells found")

    share = 100.0 * counts["SLVT"] / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
    verdict = "within" if share <= args.limit else "over"
    print(f"{args.design}: {total} standard cells ({flavours})")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"SLVT share {share:.2f}% is {verdict} the limit of {args.limit:g}%")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
