#!/usr/bin/env python3
"""Copy Verilog files, moving declarations that Icarus reports as used before
they are declared up to the top of their module. Only the Icarus runs of the
memory unit tests use the copies; Verilator and synthesis read the originals."""
import os
import re
import shutil
import subprocess
import sys


def unbound_names(files):
    result = subprocess.run(["iverilog", "-g2005", "-o", os.devnull] + files,
                            capture_output=True, text=True)
    return set(re.findall(r"Unable to bind wire/reg/memory `(\w+)'", result.stderr))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: reorder_declarations.py OUTPUT_DIR FILE...")
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    files = []
    for path in sys.argv[2:]:
        copy = os.path.join(output, os.path.basename(path))
        shutil.copy(path, copy)
        files.append(copy)

    for _ in range(10):
        names = unbound_names(files)
        if not names:
            return
        moved = False
        for path in files:
            text = open(path).read()
            for name in sorted(names):
                declaration = re.search(r"^[ \t]*(reg|wire)\b[^;=]*\b%s\s*;[ \t]*\n" % name, text, re.M)
                if not declaration:
                    continue
                line = declaration.group(0)
                text = text[:declaration.start()] + text[declaration.end():]
                header_end = re.search(r"\)\s*;[ \t]*\n", text)
                text = text[:header_end.end()] + line + text[header_end.end():]
                moved = True
            open(path, "w").write(text)
        if not moved:
            sys.exit("reorder_declarations.py: cannot place %s" % ", ".join(sorted(names)))
    sys.exit("reorder_declarations.py: declarations still out of order")


if __name__ == "__main__":
    main()
