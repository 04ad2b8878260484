#!/usr/bin/env python3
# Loop unrolling for Icarus

import re
import sys

# Icarus rejects a select of a loop-indexed element of a packed array as the
# target of an assignment (a[i][0] = ...). Unroll every loop with constant
# bounds whose body holds such a target, which is the same code in the
# language with constant indices.
LOOP = re.compile(r"^(\s*)for \(int (\w+) = (\d+); \2 < (\d+); \2\+\+\) begin\s*$")


def target(body, name):
    """True when the body assigns a select of an element indexed by the loop variable."""
    pattern = re.compile(r"^\s*\{?[^=;]*\w+\[[^\]]*\b%s\b[^\]]*\]\[[^=;]*\}?\s*=[^=]" % name, re.M)
    return bool(pattern.search("".join(body)))


def unroll(lines):
    out = []
    count = 0
    index = 0
    while index < len(lines):
        match = LOOP.match(lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        depth = 0
        end = index
        for end in range(index, len(lines)):
            code = re.sub(r"//.*", "", lines[end])
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if depth == 0:
                break
        if depth != 0:
            raise SystemExit("unroll: no end for the loop at line %d" % (index + 1))
        body = lines[index + 1:end]
        indent, name, first, last = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        inner, inner_count = unroll(body)
        if not target(inner, name):
            out.append(lines[index])
            out.extend(inner)
            out.append(lines[end])
            count += inner_count
            index = end + 1
            continue
        for value in range(first, last):
            out.append("%sbegin\n" % indent)
            out.extend(re.sub(r"\b%s\b" % name, "(%d)" % value, line) for line in inner)
            out.append("%send\n" % indent)
        count += 1 + inner_count
        index = end + 1
    return out, count


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: unroll_loops.py SOURCE COPY")
    with open(sys.argv[1]) as stream:
        lines = stream.readlines()
    out, count = unroll(lines)
    if count:
        with open(sys.argv[2], "w") as stream:
            stream.writelines(out)
    print(count)


if __name__ == "__main__":
    main()
