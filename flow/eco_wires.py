"""Nets whose wires differ between the start and the result of a metal-only ECO, from their DEFs."""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    declared = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"^NETS (\d+) ;", line)
                if match:
                    section = "NETS"
                    declared = int(match.group(1))
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                sys.exit(f"eco_wires: {path}: unread {section} line: {text.strip()[:80]}")
            nets[words[1]] = text
    if declared is None or declared != len(nets):
        sys.exit(f"eco_wires: {path}: {len(nets)} of {declared} nets read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start_nets = read_nets(args.start)
    final_nets = read_nets(args.final)
    nets = sorted(name for name in start_nets.keys() | final_nets.keys() if start_nets.get(name) != final_nets.get(name))
    print(f"Nets whose wires differ from the start: {len(nets)}")
    for name in nets:
        state = "new" if name not in start_nets else "gone" if name not in final_nets else "changed"
        print(f"  {name} ({state})")


if __name__ == "__main__":
    main()
