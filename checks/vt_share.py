#!/usr/bin/env python3
"""Share of SLVT cells in the final layout."""

import argparse
import re
import sys
from collections import Counter

from layout import read_text

LIMIT_PCT = 35.0
SLVT_SUFFIX = "_SL"

# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) are left
# out of both counts. They carry no logic, and their number follows the free area
# rather than the netlist, so counting them would let empty rows dilute the share.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = " ".join(words[1:])
                master = None
    return classes


def components(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lef)
        masters = components(args.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("VT FAIL")
        return 1

    unknown = sorted({m for m in masters if m not in classes})
    if unknown:
        print(f"FAIL inputs: {len(unknown)} masters not in the LEF, such as {unknown[0]}")
        print("VT FAIL")
        return 1

    kinds = Counter()
    for master in masters:
        cls = classes[master]
        if cls.startswith("BLOCK"):
            kinds["macro"] += 1
        elif cls.startswith(PHYSICAL_CLASSES):
            kinds["physical"] += 1
        elif master.endswith(SLVT_SUFFIX):
            kinds["slvt"] += 1
        else:
            kinds["other"] += 1
    cells = kinds["slvt"] + kinds["other"]
    if cells == 0:
        print("FAIL vt_share: no standard cells in the layout")
        print("VT FAIL")
        return 1
    share = 100.0 * kinds["slvt"] / cells
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} vt_share: {kinds['slvt']} SLVT of {cells} cells, "
          f"{share:.1f}% (limit {LIMIT_PCT:.0f}%; {kinds['physical']} fill, decap and tap cells "
          f"and {kinds['macro']} macros not counted)")
    print("VT PASS" if passed else "VT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
