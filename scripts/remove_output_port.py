#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header_end = text.index(");")
    header = text[:header_end]
    listed = re.compile(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port))
    match = listed.search(header)
    if match is None:
        sys.exit(f"remove_output_port: {port} is not in the port list of {source}")
    keep = "," if match.group(1) and match.group(2) else ""
    header = header[:match.start()] + keep + header[match.end():]

    body = text[header_end:]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.MULTILINE)
    body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", body, count=1)
    if count != 1:
        sys.exit(f"remove_output_port: no output declaration of {port} in {source}")

    with open(target, "w") as out:
        out.write(header + body)


if __name__ == "__main__":
    main()
