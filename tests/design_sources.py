# Source files of a design file, in its order, for the tests that build the RTL themselves
#   python3 tests/design_sources.py DESIGN.json [--bench]
# A pattern that matches nothing fails, and so does a module defined twice, because the
# builds silence duplicate modules and would keep one of them without a word.
import glob
import json
import re
import sys

design = json.load(open(sys.argv[1]))
patterns = design["files"] + (design["bench"]["files"] if "--bench" in sys.argv[2:] else [])
sources = []
defined = {}
for pattern in patterns:
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"{pattern} matches no file (the ECO's copy is written by make eco-rtl)")
    for name in files:
        if name in sources:
            continue
        for module in re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M):
            if module in defined:
                sys.exit(f"module {module} is defined in both {defined[module]} and {name}")
            defined[module] = name
        sources.append(name)
print(" ".join(sources))
