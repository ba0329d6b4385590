#!/usr/bin/env python3
# ===========================================================================
# signoff_excerpts.py : reStructuredText excerpts of whole sign-off runs
# ===========================================================================
"""Copy the verdict lines of sign-off summaries into one document.

Usage:
    signoff_excerpts.py INTRO.txt TITLE SUMMARY.txt [TITLE SUMMARY.txt ...]

INTRO.txt holds the paragraph that opens the document. Each SUMMARY.txt is
the printed output of one 'signoff run'; of it, the first line, the line
of each check (PASS, FAIL, N/A, OPEN) and the verdict are kept, with the
folder of the logs given relative to the project. Notes are left out. A
summary without a verdict line is an error.
"""
import re
import sys

HEADER = """.. ===========================================================================
.. signoff_excerpts.rst : short excerpts of the whole sign-off runs
.. ===========================================================================
.. Written by scripts/signoff_excerpts.py from the runs' printed summaries.

=======================
Sign-off run excerpts
=======================
"""


def excerpt(path):
    kept = []
    verdict = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("signoff "):
                line = re.sub(r"logs in \S*/(build/signoff/\S+|signoff/\S+)", lambda m: "logs in " + (
                    m.group(1) if m.group(1).startswith("build/") else "build/" + m.group(1)), line)
                kept.append(line)
            elif re.match(r"^(PASS|FAIL|N/A|OPEN) ", line):
                kept.append(line)
            elif line.startswith("SIGNOFF "):
                kept.append(line)
                verdict = True
    if not verdict:
        sys.exit(f"{path}: no verdict line")
    return kept


def main(argv):
    if len(argv) < 4 or len(argv) % 2:
        sys.exit(__doc__)
    with open(argv[1]) as handle:
        intro = handle.read().strip()
    out = [HEADER, intro, ""]
    for number, (title, path) in enumerate(zip(argv[2::2], argv[3::2]), start=1):
        heading = f"{number} {title}"
        out += [heading, "=" * len(heading), "", "::", ""]
        out += ["    " + line for line in excerpt(path)]
        out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main(sys.argv)
