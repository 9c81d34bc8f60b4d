#!/usr/bin/env python3
# ============================================================================
# drop_output.py
# Copy of a gate netlist without one output port
# ============================================================================
"""usage: drop_output.py NETLIST COPY MODULE PORT"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    source, copy, module, port = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        sys.exit(f"{source}: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: {port} is not a port of {module}")
    names.remove(port)
    ports = ", ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    start = header.start(1) + len(ports) + header.end() - header.end(1)

    # The declaration becomes a wire, so the cells that drive it stay connected.
    declaration = re.compile(
        r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+\\?" + re.escape(port) + r"\s*;",
        re.M)
    end = text.find("endmodule", start)
    body, count = declaration.subn(r"\1wire\3 " + port + ";", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port} in {module}")

    with open(copy, "w") as out:
        out.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
