"""Which nets' wiring differs between two DEFs, and on which layers: the record of what an ECO's router moved.

Usage: route_diff.py START.def FINAL.def [--expect NAMES_FILE]
Prints one line for each net whose wiring or connections differ, then the count of nets by layer. With --expect, the
run fails if a net outside the file's list (one name a line, or a line 'eco1: nets touched (N): NAME ...') changed, or
if a listed net did not change: an ECO's router may not move wires of nets that the ECO did not touch."""
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"route_diff: no NETS section in {path}")
    found = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        found[block.split()[0]] = block
    if not found:
        sys.exit(f"route_diff: no net read from {path}")
    return found


def segments(block):
    return {line.strip() for line in re.findall(r"(?:ROUTED|NEW) ([^\n]*)", block or "")}


def layers(lines):
    names = set()
    for line in lines:
        names.add(line.split()[0])
        names.update(re.findall(r"\b(VIA\d\d)\b", line))
    return names


def expected(path):
    """The nets of an ECO log's 'nets touched' line, or else of a list of one name a line."""
    text = open(path).read()
    touched = re.findall(r"nets touched \(\d+\): (.*)", text)
    if touched:
        names = set(touched[-1].split())
    else:
        names = {line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")}
    if not names:
        sys.exit(f"route_diff: {path} lists no net")
    return names


def main():
    arguments = sys.argv[1:]
    expect = None
    if "--expect" in arguments:
        index = arguments.index("--expect")
        expect = expected(arguments[index + 1])
        del arguments[index:index + 2]
    before, after = (nets(path) for path in arguments)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    by_layer = {}
    for name in changed:
        old, new = segments(before.get(name)), segments(after.get(name))
        touched = layers(old ^ new)
        for layer in touched:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        state = "new" if name not in before else "removed" if name not in after else "changed"
        print(f"{name}: {state}, {len(old - new)} segments gone, {len(new - old)} new, layers {' '.join(sorted(touched))}")
    print(f"route_diff: {len(changed)} of {len(after)} nets differ; nets by layer: "
          + " ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    if expect is not None:
        unexpected = sorted(set(changed) - expect)
        unmoved = sorted(expect - set(changed))
        if unexpected:
            print(f"FAIL route_diff: {len(unexpected)} nets changed that the ECO did not touch, such as {unexpected[:5]}")
        if unmoved:
            print(f"FAIL route_diff: {len(unmoved)} touched nets kept their wiring, such as {unmoved[:5]}")
        if unexpected or unmoved:
            sys.exit(1)
        print(f"route_diff: only the {len(expect)} nets that the ECO touched changed")


if __name__ == "__main__":
    main()
