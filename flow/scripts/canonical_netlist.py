#!/usr/bin/env python3
"""Give the synthesized netlist's port and feed-through buffers a fixed order.

Synthesis writes the same cells and nets in every run, but the buffers that it adds
last for feed-through wires and constant outputs (one sg13g2_buf_1 each, after the
tie cells) get their numbered names in an order that changes from run to run. The
placer takes its cells in that order, and its result then changes too. This script
gives those buffers their names in the order of the nets they drive, and changes
nothing else: every buffer keeps its input and output net, and the names used are
the same set.

It stops with an error, and writes nothing, where the netlist is not of that form:
no single tiehi and tielo cell, a cell after them that is not such a buffer, a
numbered instance after them anywhere else, or a buffer net driven twice.

Usage: canonical_netlist.py IN.v OUT.v
"""

import re
import sys

BUFFER = "sg13g2_buf_1"
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
NUMBERED = re.compile(r"^  (\S+) _(\d+)_ \($")
BUFFER_BLOCK = re.compile(
    r"^  " + BUFFER + r" _((\d+))_ \(\n    \.A\(([^\n]+)\),\n    \.X\(([^\n]+)\)\n  \);\n$")


def fail(message):
    sys.stderr.write("canonical_netlist: " + message + "\n")
    sys.exit(1)


def blocks_of(lines, start):
    """The text of the instance that starts at line start, and the line after it."""
    end = start
    while end < len(lines) and lines[end] != "  );\n":
        end += 1
    if end == len(lines):
        fail("instance at line %d has no end" % (start + 1))
    return "".join(lines[start:end + 1]), end + 1


def main():
    if len(sys.argv) != 3:
        fail("usage: canonical_netlist.py IN.v OUT.v")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()

    ties = [i for i, line in enumerate(lines)
            if NUMBERED.match(line) and NUMBERED.match(line).group(1) in TIES]
    kinds = sorted(NUMBERED.match(lines[i]).group(1) for i in ties)
    if kinds != sorted(TIES):
        fail("expected one %s and one %s cell, found %s" % (TIES[0], TIES[1], kinds or "none"))
    tie_numbers = [int(NUMBERED.match(lines[i]).group(2)) for i in ties]
    last_tie = max(ties)
    _, line = blocks_of(lines, last_tie)
    first = line

    # The buffers that follow the tie cells, up to the first instance of another form
    buffers = []
    while True:
        match = NUMBERED.match(lines[line]) if line < len(lines) else None
        if not match:
            break
        text, after = blocks_of(lines, line)
        block = BUFFER_BLOCK.match(text)
        if not block:
            fail("numbered instance after the tie cells is not a two-pin %s: %s"
                 % (BUFFER, lines[line].strip()))
        buffers.append((block.group(1), block.group(3), block.group(4)))
        line = after
    if not buffers:
        fail("no %s follows the tie cells" % BUFFER)
    last = line

    names = [name for name, _, _ in buffers]
    numbers = [int(name) for name in names]
    if numbers != list(range(max(tie_numbers) + 1, max(tie_numbers) + 1 + len(buffers))):
        fail("the buffers after the tie cells are not numbered on from them")
    for index, text in enumerate(lines):
        if first <= index < last:
            continue
        match = NUMBERED.match(text)
        if match and int(match.group(2)) > max(tie_numbers):
            fail("numbered instance %s at line %d lies outside the buffers after the tie cells"
                 % (match.group(2), index + 1))
    outputs = [x for _, _, x in buffers]
    if len(set(outputs)) != len(outputs):
        fail("two buffers after the tie cells drive one net")

    ordered = sorted(((x, a) for _, a, x in buffers))
    text = "".join("  %s _%s_ (\n    .A(%s),\n    .X(%s)\n  );\n" % (BUFFER, name, a, x)
                   for name, (x, a) in zip(names, ordered))
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(lines[:first]) + text + "".join(lines[last:]))
    print("canonical_netlist: %d buffers after the tie cells put in the order of their outputs"
          % len(buffers))


if __name__ == "__main__":
    main()
