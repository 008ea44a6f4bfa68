"""Cells of a routed layout by kind, for the run records.

usage: cell_counts.py DEF

Fill and decap cells are left out. Taps, the clock tree, hold and repair
buffers, port buffers and spare cells are counted apart from the logic, which
holds the registers, clock gates, macros and the gates of synthesis.
"""
import re
import sys

KINDS = [
    ("taps", lambda leaf, master: master.startswith("TAPCELL")),
    ("spare cells", lambda leaf, master: leaf.startswith("spare_")),
    ("clock tree buffers", lambda leaf, master: leaf.startswith(("clkbuf_", "clkload", "clone_clk", "cts_"))),
    ("hold buffers", lambda leaf, master: leaf.startswith("hold")),
    ("repair buffers", lambda leaf, master: leaf.startswith(("rebuffer", "load_slew", "split", "wire", "max_length"))),
    ("port buffers", lambda leaf, master: leaf.startswith(("input", "output", "port_out_buffer")) and master.startswith("BUF")),
]


def main():
    text = open(sys.argv[1]).read()
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    counts = {name: 0 for name, _ in KINDS}
    counts["logic"] = 0
    fill = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        name, master = match.groups()
        if master.startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        leaf = re.split(r"[./]", name.replace("\\", ""))[-1]
        for kind, test in KINDS:
            if test(leaf, master):
                counts[kind] += 1
                break
        else:
            counts["logic"] += 1
    if not counts["logic"]:
        sys.exit("cell_counts: no cells read from " + sys.argv[1])
    total = sum(counts.values())
    print(f"cells with taps {total:,} (fill and decap {fill:,} left out)")
    print(f"cells without taps {total - counts['taps']:,}")
    for kind in [name for name, _ in KINDS] + ["logic"]:
        print(f"{kind} {counts[kind]:,} ({1000.0 * counts[kind] / total:.1f} per thousand cells with taps)")


if __name__ == "__main__":
    main()
