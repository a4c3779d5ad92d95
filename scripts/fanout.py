import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

SINK_LIMIT = 32
SHOWN = 10
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# Flops of the execution pipes: align, decode, both files, the integer and media pipes,
# and the LSU's load result copies
SCOPE = re.compile(r"^u_exec\.|^u_lsu\.(w_result|lsu_w_data)")
FLOP = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
NOT_A_LOAD = re.compile(r"^sg13g2_(antenna|fill|decap)")

# The database lives as long as these two objects.
tech = Tech()
design = Design(tech)


def load(path):
    if path.suffix == ".odb":
        design.readDb(str(path))
        return design.getBlock()
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    tech.readLef(str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"))
    tech.readLef(str(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    tech.readLiberty(str(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    for macro in MACROS:
        tech.readLef(str(kit / f"sg13g2_sram/lef/{macro}.lef"))
        tech.readLiberty(str(kit / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib"))
    design.readVerilog(str(path))
    design.link("vdsp")
    return design.getBlock()


def sinks(net, seen):
    """Loads of the net, followed through buffers, inverters and delay cells."""
    count = len([bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"])
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        # The scan data pin of the next flop in the chain is left out. Its place is set by
        # stitching and it is not timed in functional mode, where the bound matters.
        if iterm.getMTerm().getName() == "SCD":
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if NOT_A_LOAD.match(master):
            continue
        if not PASS_THROUGH.match(master):
            count += 1
            continue
        if inst.getId() in seen:
            continue
        seen.add(inst.getId())
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                count += sinks(output.getNet(), seen)
    return count


def main():
    if len(sys.argv) != 2:
        raise RuntimeError("usage: fanout.py NETLIST.v|DATABASE.odb")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise RuntimeError(f"no netlist or database at {path}")
    block = load(path)
    if block is None:
        raise RuntimeError(f"{path} holds no design")

    counts = []
    for inst in block.getInsts():
        if not FLOP.match(inst.getMaster().getName()) or not SCOPE.match(inst.getName()):
            continue
        total = sum(sinks(iterm.getNet(), set()) for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None)
        counts.append((total, inst.getName().replace("\\", "")))
    if not counts:
        raise RuntimeError("no execution-pipe flops found")

    counts.sort(key=lambda item: (-item[0], item[1]))
    over = [item for item in counts if item[0] > SINK_LIMIT]
    print(f"{len(counts)} execution-pipe flops in {path.name}, worst {SHOWN}:")
    for total, name in counts[:SHOWN]:
        print(f"  {total:5d}  {name}")
    worst, name = counts[0]
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} fanout  {len(over)} flops over {SINK_LIMIT} sinks, worst {worst} ({name}; {path.name})")
    return 1 if over else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL fanout  cannot run: {error}")
    status = 1
sys.exit(status)
