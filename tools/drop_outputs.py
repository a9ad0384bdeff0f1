#!/usr/bin/env python3
# ======================================================================
# drop_outputs.py
# Turns output ports of a netlist into wires
# ======================================================================

import re
import sys


def drop(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_outputs: no module {top}")
    end = text.index(");", start.end())
    header = text[start.end():end]
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        listed = re.compile(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?")
        found = listed.search(header)
        if not found:
            sys.exit(f"drop_outputs: {port} is no port of {top}")
        keep = ", " if found.group(1) and found.group(2) else ""
        header = header[:found.start()] + keep + header[found.end():]
        declared = re.compile(r"\boutput(\s+wire)?(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
        if not declared.search(body):
            sys.exit(f"drop_outputs: {port} is no output of {top}")
        body = declared.sub(lambda match: "wire" + (match.group(2) or "") + " " + port + ";", body, count=1)
    return text[:start.end()] + header + body + text[body_end:]


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py IN OUT TOP PORT...")
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, top, ports))
