#!/usr/bin/env python3
"""Copies a lane netlist with one scalar input port cut from its loads: scripts/boundary_slack.py must fail on it.

This is a lane whose port lost its register, so the port's group has no
path on the lane side.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="lane netlist, such as the lane's 6_final.v")
    parser.add_argument("target", help="netlist to write")
    parser.add_argument("--port", default="mbist_start", help="scalar input port to cut")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    declaration = f" input {args.port};\n"
    if declaration not in text:
        sys.exit(f"{args.source} declares no scalar input {args.port}")
    text = text.replace(declaration, f"{declaration} wire {args.port}_cut;\n", 1)

    # Instance pins name the port's net in parentheses, as .A(mbist_start).
    text, cut = re.subn(rf"\(\s*{re.escape(args.port)}\s*\)", f"({args.port}_cut)", text)
    if not cut:
        sys.exit(f"{args.port} drives no instance pin in {args.source}")
    Path(args.target).write_text(text)
    print(f"{args.target}: {args.port} cut from {cut} pins")


if __name__ == "__main__":
    main()
