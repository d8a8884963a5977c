#!/usr/bin/env python3
# ==============================================================================
# release_rtl.py : a unit's RTL from git history, modules renamed
# ==============================================================================
# Usage: release_rtl.py COMMIT TOP PREFIX OUT_FILE
# Reads rtl/TOP.sv at COMMIT and every module file that it instantiates, down
# to the kit's cells and SRAMs, and writes them as one file with each module
# name given PREFIX. A module without a file under rtl/ at COMMIT must have a
# model under tb/cells or tb/models of the current tree, which both designs
# then share. Fails when COMMIT is not in the repository.

import re
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^[ \t]*(\w+)\b\s*(?:#\s*\(|\w+\s*\()", re.M)
KEYWORDS = {"module", "if", "for", "else", "case", "assign", "always", "always_ff", "always_comb",
            "function", "begin", "end", "return", "logic", "input", "output", "localparam"}


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    return result.stdout if result.returncode == 0 else None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: release_rtl.py COMMIT TOP PREFIX OUT_FILE")
    commit, top, prefix, out_file = sys.argv[1:]

    check = subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if check.returncode != 0:
        sys.exit(f"release_rtl.py: commit {commit} is not in this repository's history "
                 "(a shallow clone or an export lacks it)")

    # module closure from the top
    sources = {}
    shared = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name in sources or name in shared:
            continue
        text = git_show(commit, f"rtl/{name}.sv")
        if text is None:
            if not any(Path(folder, f"{name}.v").exists() for folder in ("tb/cells", "tb/models")):
                sys.exit(f"release_rtl.py: {name} has no file rtl/{name}.sv at {commit} and no model")
            shared.add(name)
            continue
        declared = MODULE.findall(text)
        if declared != [name]:
            sys.exit(f"release_rtl.py: rtl/{name}.sv at {commit} declares {declared}")
        sources[name] = text
        for used in INSTANCE.findall(text):
            if used not in KEYWORDS and used not in sources:
                pending.append(used)

    # rename declarations and instances
    names = sorted(sources, key=len, reverse=True)
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    with open(out_file, "w") as out:
        out.write(f"// RTL of {', '.join(sorted(sources))} at {commit}, modules prefixed {prefix}\n")
        out.write(f"// written by tb/cosim/release_rtl.py, not to be edited\n")
        for name in sorted(sources):
            out.write(f"\n// rtl/{name}.sv at {commit}\n")
            out.write(pattern.sub(lambda match: prefix + match.group(1), sources[name]))

    print(f"release_rtl.py: {len(sources)} modules of {top} at {commit} with prefix {prefix}, "
          f"shared models {', '.join(sorted(shared)) or 'none'}")


if __name__ == "__main__":
    main()
