# ============================================================================
# scan_hold_leaves.py
# Hold buffers on scan paths, by the clock leaves of their flops
# ============================================================================
#
# Run: openroad -exit -no_init -python flow/diag/scan_hold_leaves.py DB
#
# For each scan flop, the scan input is traced back through hold buffers
# (instances named holdN) to the cell that drives it. Flop-to-flop links
# are split by whether both flops hang on the same clock net, and by
# whether hold repair put buffers on the link.

import collections
import re
import sys

HOLD = re.compile(r"(^|/)hold[0-9]+$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_net(inst):
    iterm = inst.findITerm("CLK")
    return iterm.getNet() if iterm is not None else None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_hold_leaves.py DB")
    from openroad import Design, Tech

    # The technology must outlive the design, or the database is freed
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()

    links = collections.Counter()
    buffers = collections.Counter()
    flops = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        flops += 1
        scan_in = inst.findITerm("SI")
        if scan_in is None or scan_in.getNet() is None:
            links["scan input unconnected"] += 1
            continue
        count = 0
        source = driver(scan_in.getNet())
        while source is not None and HOLD.search(source.getInst().getName()):
            count += 1
            buffer_input = source.getInst().findITerm("A")
            source = driver(buffer_input.getNet()) if buffer_input and buffer_input.getNet() else None
        if source is None:
            links["from a port"] += 1
            continue
        master = source.getInst().getMaster().getName()
        if not master.startswith("SDFH"):
            kind = "from " + re.sub(r"_ASAP7.*", "", master)
        elif clock_net(source.getInst()) == clock_net(inst):
            kind = "flop to flop, same clock net"
        else:
            kind = "flop to flop, other clock net"
        links[(kind, "with hold buffers" if count else "without")] += 1
        buffers[kind] += count

    if flops == 0:
        sys.exit(f"scan_hold_leaves: {sys.argv[1]} holds no scan flop")
    print(f"scan_hold_leaves: {flops} scan flops")
    for key, value in sorted(links.items(), key=lambda item: -item[1]):
        print(f"  {' / '.join(key) if isinstance(key, tuple) else key:60} {value:6d}")
    for kind, value in buffers.items():
        print(f"  hold buffers on links {kind:37} {value:6d}")


if __name__ == "__main__":
    main()
