#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: break_chain.py NETLIST CHAIN_REPORT CHAIN OUTPUT")
    netlist, report, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

    members = None
    for line in open(report):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain" and int(words[1]) == chain:
            members = [word.replace("\\", "") for word in words[4:]]
    if not members:
        sys.exit(f"break_chain: chain {chain} is not in {report}")
    # The middle flop keeps its wiring but leaves shift mode, so the trace still passes and only the shift
    # simulation can see the broken chain.
    victim = members[len(members) // 2]

    text = open(netlist).read()
    pattern = re.compile(r"(\s\\%s\s+\((?:[^;])*?\.SE\()([^)]*)(\))" % re.escape(victim))
    text, count = pattern.subn(lambda found: found.group(1) + "1'b0" + found.group(3), text, count=1)
    if count != 1:
        pattern = re.compile(r"(\s%s\s+\((?:[^;])*?\.SE\()([^)]*)(\))" % re.escape(victim))
        text, count = pattern.subn(lambda found: found.group(1) + "1'b0" + found.group(3), text, count=1)
    if count != 1:
        sys.exit(f"break_chain: no scan enable found on {victim}")
    open(output, "w").write(text)
    print(f"break_chain: scan enable of {victim}, flop {len(members) // 2} of chain {chain}, tied low")


if __name__ == "__main__":
    main()
