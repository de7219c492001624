#!/usr/bin/env python3
"""One simulation model file for the kit's cells in every threshold flavour."""

import argparse
import re
import sys

# The kit ships models for the RVT cells only. The LVT and SLVT cells have the same
# logic, so their models are copies with the flavour suffix changed, and each UDP
# is written once although several of the kit's files repeat it.
SOURCE_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
PHYSICAL = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
            "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        print("no cell models found")
        return 1

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            handle.write(body + "\n\n")
        for suffix in SUFFIXES:
            for module, body in modules.items():
                if module.endswith(SOURCE_SUFFIX):
                    handle.write(body.replace(SOURCE_SUFFIX, suffix) + "\n\n")
            for cell in PHYSICAL:
                if cell + SOURCE_SUFFIX not in modules:
                    handle.write(f"module {cell}{suffix};\nendmodule\n\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
